package firewall_reference;
  import ct_pkg::*;

  typedef struct packed {
    logic pass;
    reason_t reason;
    logic write;
    sector_t sector;
  } outcome_t;

  function automatic bit after(logic [31:0] a, logic [31:0] b);
    logic signed [31:0] difference;
    difference = a - b;
    return difference > 0;
  endfunction

  function automatic bit after_eq(logic [31:0] a, logic [31:0] b);
    logic signed [31:0] difference;
    difference = a - b;
    return difference >= 0;
  endfunction

  function automatic bit before_eq(logic [31:0] a, logic [31:0] b);
    logic signed [31:0] difference;
    difference = a - b;
    return difference <= 0;
  endfunction

  function automatic logic [31:0] at_least_one(logic [31:0] value);
    return (value == 0) ? 32'd1 : value;
  endfunction

  // straight reading of the firewall chapter, one step after another
  function automatic outcome_t evaluate(request_t request, sector_t stored, bit present,
                                        bit allocate, logic [15:0] now, config_t settings);
    outcome_t out;
    firewall_sector_t h;
    bit syn, ack, fin, rst;
    int segment;   // 0 syn, 1 synack, 2 fin, 3 ack, 4 rst, 5 invalid
    int state;
    bit expired, no_context, role_o;
    side_state_t s, q;
    logic [3:0] s_wscale, q_wscale;
    logic [31:0] end_seq, ack_value, win, floor_win;
    int new_state;
    bit rebuild, pickup;

    h = stored;
    out.pass = 0;
    out.write = 0;
    out.sector = stored;
    syn = request.tcp_flags[1];
    ack = request.tcp_flags[4];
    fin = request.tcp_flags[0];
    rst = request.tcp_flags[2];
    if (syn && !ack && !fin && !rst) segment = 0;
    else if (syn && ack && !fin && !rst) segment = 1;
    else if (!syn && ack && fin && !rst) segment = 2;
    else if (!syn && ack && !fin && !rst) segment = 3;
    else if (!syn && !fin && rst) segment = 4;
    else segment = 5;

    if (segment == 5) begin
      out.reason = REASON_INVALID_FLAGS;
      return out;
    end

    state = h.state;
    if (state >= 10) state = 0;
    expired = 0;
    if (state != 0) expired = 16'(now - h.last_seen) > settings.timeout[state];
    no_context = !present || state == 0 || expired;

    end_seq = request.tcp_seq + 32'(request.segment_length);
    rebuild = 0;
    pickup = 0;
    new_state = state;

    if (no_context) begin
      if (allocate && segment == 0) rebuild = 1;
      else if (allocate && segment == 3 && request.pickup) pickup = 1;
      else begin
        out.reason = REASON_NO_CONTEXT;
        return out;
      end
    end else begin
      role_o = request.side == h.initiator;
      new_state = -1;
      case (state)
        1: case (segment)
             0: new_state = role_o ? 1 : 2;
             1: if (!role_o) new_state = 3;
             4: new_state = 9;
             default: ;
           endcase
        2: case (segment)
             0: new_state = 2;
             1: new_state = 3;
             4: new_state = 9;
             default: ;
           endcase
        3: case (segment)
             1: if (!role_o) new_state = 3;
             3: new_state = 4;
             2: new_state = request.side ? 6 : 5;
             4: new_state = 9;
             default: ;
           endcase
        4: case (segment)
             3: new_state = 4;
             2: new_state = request.side ? 6 : 5;
             4: new_state = 9;
             default: ;
           endcase
        5, 6: case (segment)
             3: new_state = state;
             2: new_state = (int'(request.side) == state - 5) ? state : 7;
             4: new_state = 9;
             default: ;
           endcase
        7: case (segment)
             2, 3: new_state = (request.tcp_ack == (request.side ? h.side0.end_seq : h.side1.end_seq)) ? 8 : 7;
             4: new_state = 9;
             default: ;
           endcase
        8: case (segment)
             0: rebuild = 1;
             2, 3: new_state = 8;
             4: new_state = 9;
             default: ;
           endcase
        9: case (segment)
             0: rebuild = 1;
             4: new_state = 9;
             default: ;
           endcase
        default: ;
      endcase
      if (!rebuild && new_state < 0) begin
        out.reason = REASON_INVALID_STATE;
        return out;
      end
    end

    if (request.side) begin
      s = h.side1; q = h.side0; s_wscale = h.wscale1; q_wscale = h.wscale0;
    end else begin
      s = h.side0; q = h.side1; s_wscale = h.wscale0; q_wscale = h.wscale1;
    end

    if (rebuild) begin
      h.initiator = request.side;
      h.state = 4'd1;
      q = '0;
      q_wscale = 4'd15;
      s = '0;
      win = 32'(request.tcp_window);
      floor_win = at_least_one(win);
      s.end_seq = end_seq;
      s.maxwin = floor_win[29:0];
      s.maxend = end_seq + floor_win;
      s_wscale = request.wscale_present ? request.wscale : 4'd15;
      out.reason = REASON_ACCEPTED;
    end else if (pickup) begin
      h.initiator = request.side;
      h.state = 4'd4;
      s_wscale = 4'd14;
      q_wscale = 4'd14;
      q = '0;
      s = '0;
      win = 32'(request.tcp_window) << 14;
      floor_win = at_least_one(win);
      s.end_seq = end_seq;
      s.maxwin = floor_win[29:0];
      s.maxend = end_seq + floor_win;
      out.reason = REASON_PICKED_UP;
    end else begin
      ack_value = ack ? request.tcp_ack : q.end_seq;
      if (syn) win = 32'(request.tcp_window);
      else if (s_wscale != 15 && q_wscale != 15) win = 32'(request.tcp_window) << s_wscale;
      else win = 32'(request.tcp_window);
      floor_win = at_least_one(win);

      if (s.maxwin == 0) begin
        s.end_seq = end_seq;
        s.maxwin = floor_win[29:0];
        s.maxend = end_seq + floor_win;
        if (segment <= 1) s_wscale = request.wscale_present ? request.wscale : 4'd15;
        if (q.maxwin != 0 && ack) begin
          if (!before_eq(ack_value, q.end_seq) ||
              !after_eq(ack_value, q.end_seq - ((32'(s.maxwin) > 66000) ? 32'(s.maxwin) : 32'd66000))) begin
            out.reason = REASON_OUT_OF_WINDOW;
            return out;
          end
        end
      end else begin
        if (!before_eq(end_seq, s.maxend)) begin
          out.reason = REASON_OUT_OF_WINDOW;
          return out;
        end
        if (q.maxwin != 0) begin
          if (!after_eq(end_seq, s.end_seq - 32'(q.maxwin))) begin
            out.reason = REASON_OUT_OF_WINDOW;
            return out;
          end
          if (ack && !before_eq(ack_value, q.end_seq)) begin
            out.reason = REASON_OUT_OF_WINDOW;
            return out;
          end
          if (ack && !after_eq(ack_value, q.end_seq - ((32'(s.maxwin) > 66000) ? 32'(s.maxwin) : 32'd66000))) begin
            out.reason = REASON_OUT_OF_WINDOW;
            return out;
          end
        end
        if (after(end_seq, s.end_seq)) s.end_seq = end_seq;
        if (win > 32'(s.maxwin)) s.maxwin = win[29:0];
      end
      if (q.maxwin != 0 && ack && after(ack_value + floor_win, q.maxend))
        q.maxend = ack_value + floor_win;
      h.state = 4'(new_state);
      out.reason = REASON_ACCEPTED;
    end

    h.last_seen = now;
    if (request.side) begin
      h.side1 = s; h.side0 = q; h.wscale1 = s_wscale; h.wscale0 = q_wscale;
    end else begin
      h.side0 = s; h.side1 = q; h.wscale0 = s_wscale; h.wscale1 = q_wscale;
    end
    out.pass = 1;
    out.write = 1;
    out.sector = h;
    return out;
  endfunction

endpackage
