module firewall_engine import ct_pkg::*; (
  input  logic clk,
  input  request_t request,
  input  sector_t forward_sector,
  input  sector_t sector,
  input  logic context_present,
  input  logic allocate_allowed,
  input  logic [15:0] now_seconds,
  input  config_t settings,
  output logic expired,
  output logic pass,
  output reason_t reason,
  output logic write,
  output sector_t new_sector
);

  // request arrives with the op at the address stage and the sector three
  // cycles later at the first engine stage; the request work is done in the
  // shadow of the block RAM read, and the window shift is taken from the
  // forwarded sector one stage early

  typedef enum logic [2:0] {
    SEGMENT_SYN,
    SEGMENT_SYNACK,
    SEGMENT_FIN,
    SEGMENT_ACK,
    SEGMENT_RST,
    SEGMENT_INVALID
  } segment_t;

  typedef struct packed {
    segment_t segment;
    logic side;
    logic ack_flag;
    logic [3:0] wscale_new;
    logic [15:0] window;
    logic [31:0] tcp_ack;
    logic [31:0] end_seq;
    logic pickup;
  } prepare_t;

  typedef struct packed {
    prepare_t base;
    logic window_zero;
  } prepared_t;

  typedef struct packed {
    prepared_t request;
    firewall_sector_t sector;
    logic [15:0] now;
    logic context_present;
    logic [15:0] elapsed;
    logic [14:0] timeout;
    logic allocate_allowed;
    logic [3:0] state;
    logic role_initiator;
    logic [29:0] sender_maxwin;
    logic [29:0] receiver_maxwin;
    logic sender_uninit;
    logic receiver_uninit;
    logic [31:0] end_minus_sender_maxend;
    logic [31:0] end_minus_sender_end;
    logic [31:0] ack_minus_receiver_end;
    logic [31:0] ack_minus_receiver_maxend;
    logic [29:0] window_scaled;
    logic sender_maxwin_above;
  } first_t;

  typedef struct packed {
    prepared_t request;
    firewall_sector_t sector;
    logic [15:0] now;
    logic no_context;
    logic sender_uninit;
    logic receiver_uninit;
    logic check_end;
    logic check_lower;
    logic check_ack_upper;
    logic check_ack_lower;
    logic advance_end;
    logic window_above;
    logic [29:0] window_scaled;
    logic [29:0] window_floor;
    logic [31:0] receiver_maxend_margin;
    logic [31:0] ack_plus_window;
    logic [31:0] end_plus_window;
    logic [31:0] end_plus_pickup;
    logic invalid_state;
    logic rebuild;
    logic pickup;
    logic [3:0] next_state;
  } second_t;

  function automatic segment_t classify(logic [7:0] flags);
    logic syn, ack, fin, rst;
    syn = flags[FLAG_SYN];
    ack = flags[FLAG_ACK];
    fin = flags[FLAG_FIN];
    rst = flags[FLAG_RST];
    if (syn && !ack && !fin && !rst) return SEGMENT_SYN;
    if (syn && ack && !fin && !rst) return SEGMENT_SYNACK;
    if (!syn && ack && fin && !rst) return SEGMENT_FIN;
    if (!syn && ack && !fin && !rst) return SEGMENT_ACK;
    if (!syn && !fin && rst) return SEGMENT_RST;
    return SEGMENT_INVALID;
  endfunction

  // sign of a 32-bit difference
  function automatic logic not_positive(logic [31:0] difference);
    return difference[31] || difference == 32'd0;
  endfunction

  function automatic logic positive(logic [31:0] difference);
    return !difference[31] && difference != 32'd0;
  endfunction

  // request stage
  prepare_t prepare_next;
  prepare_t prepare_1;
  prepared_t prepared_2, prepared_3;

  always_comb begin
    prepare_next.segment = classify(request.tcp_flags);
    prepare_next.side = request.side;
    prepare_next.ack_flag = request.tcp_flags[FLAG_ACK];
    prepare_next.wscale_new = request.wscale_present ? request.wscale : 4'd15;
    prepare_next.window = request.tcp_window;
    prepare_next.tcp_ack = request.tcp_ack;
    prepare_next.end_seq = request.tcp_seq + 32'(request.segment_length);
    prepare_next.pickup = request.pickup;
  end

  // window shift, zero for a segment with SYN set or while either side has
  // sent no scale
  logic [3:0] shift_3;
  always_ff @(posedge clk) begin
    firewall_sector_t early;
    logic [3:0] sender_scale;
    logic [3:0] receiver_scale;
    early = forward_sector;
    sender_scale = prepared_2.base.side ? early.wscale1 : early.wscale0;
    receiver_scale = prepared_2.base.side ? early.wscale0 : early.wscale1;
    if (sender_scale == 4'd15 || receiver_scale == 4'd15 || prepared_2.base.segment == SEGMENT_SYN
        || prepared_2.base.segment == SEGMENT_SYNACK)
      shift_3 <= 4'd0;
    else
      shift_3 <= sender_scale;
  end

  always_ff @(posedge clk) begin
    prepare_1 <= prepare_next;
    prepared_2.base <= prepare_1;
    prepared_2.window_zero <= prepare_1.window == 16'd0;
    prepared_3 <= prepared_2;
  end

  // first engine stage: differences against the stored sides
  first_t first_next, first;

  always_comb begin
    firewall_sector_t stored;
    logic [3:0] state;
    side_state_t sender;
    side_state_t receiver;

    stored = sector;
    state = (stored.state > 4'd9) ? TCP_NONE : stored.state;

    first_next.request = prepared_3;
    first_next.sector = stored;
    first_next.now = now_seconds;
    first_next.context_present = context_present;
    first_next.elapsed = now_seconds - stored.last_seen;
    first_next.timeout = settings.timeout[state];
    first_next.allocate_allowed = allocate_allowed;
    first_next.state = state;
    first_next.role_initiator = prepared_3.base.side == stored.initiator;

    if (prepared_3.base.side) begin
      sender = stored.side1;
      receiver = stored.side0;
    end else begin
      sender = stored.side0;
      receiver = stored.side1;
    end

    first_next.sender_maxwin = sender.maxwin;
    first_next.receiver_maxwin = receiver.maxwin;
    first_next.sender_uninit = sender.maxwin == 30'd0;
    first_next.receiver_uninit = receiver.maxwin == 30'd0;

    first_next.end_minus_sender_maxend = prepared_3.base.end_seq - sender.maxend;
    first_next.end_minus_sender_end = prepared_3.base.end_seq - sender.end_seq;
    first_next.ack_minus_receiver_end = prepared_3.base.tcp_ack - receiver.end_seq;
    first_next.ack_minus_receiver_maxend = prepared_3.base.tcp_ack - receiver.maxend;

    first_next.window_scaled = 30'({14'd0, prepared_3.base.window} << shift_3);

    first_next.sender_maxwin_above = sender.maxwin > 30'd66000;
  end

  always_ff @(posedge clk) first <= first_next;

  // expiry is compared in the second stage to keep the timeout select and the
  // subtraction of the first stage apart, and state NONE never expires
  logic lapsed;
  assign lapsed = first.elapsed > {1'b0, first.timeout};
  assign expired = first.state != TCP_NONE && lapsed;

  // second engine stage: window checks and transition
  second_t second_next, second;

  always_comb begin
    logic [31:0] lower_margin;
    logic [31:0] ack_lower_margin;
    logic [31:0] ack_lower_scaled;
    logic [31:0] ack_lower_fixed;
    logic ack_equal;
    logic [29:0] window_floor;
    segment_t segment;
    logic initiator;
    logic reopen;

    second_next.request = first.request;
    second_next.sector = first.sector;
    second_next.now = first.now;
    second_next.no_context = !first.context_present || first.state == TCP_NONE || lapsed;
    second_next.sender_uninit = first.sender_uninit;
    second_next.receiver_uninit = first.receiver_uninit;
    second_next.check_end = not_positive(first.end_minus_sender_maxend);

    lower_margin = first.end_minus_sender_end + 32'(first.receiver_maxwin);
    second_next.check_lower = !lower_margin[31];
    second_next.advance_end = positive(first.end_minus_sender_end);
    second_next.check_ack_upper = not_positive(first.ack_minus_receiver_end);
    // an initializing segment checks against its own new maximum window
    ack_lower_margin = first.ack_minus_receiver_end + 32'(first.sender_maxwin);
    ack_lower_scaled = first.ack_minus_receiver_end + 32'(first.window_scaled);
    ack_lower_fixed = first.ack_minus_receiver_end + 32'd66000;
    if (!first.sender_uninit && first.sender_maxwin_above)
      second_next.check_ack_lower = !ack_lower_margin[31];
    else if (first.sender_uninit && first.window_scaled > 30'd66000)
      second_next.check_ack_lower = !ack_lower_scaled[31];
    else
      second_next.check_ack_lower = !ack_lower_fixed[31];
    ack_equal = first.ack_minus_receiver_end == 32'd0;

    // a zero window is zero before and after scaling, so max(win, 1) is an or
    // a SYN is never scaled, so the same sums also serve a new context
    window_floor = {first.window_scaled[29:1], first.window_scaled[0] | first.request.window_zero};
    second_next.window_scaled = first.window_scaled;
    second_next.window_floor = window_floor;
    second_next.window_above = first.window_scaled > first.sender_maxwin;
    second_next.receiver_maxend_margin = first.ack_minus_receiver_maxend + 32'(window_floor);
    second_next.ack_plus_window = first.request.base.tcp_ack + 32'(window_floor);
    second_next.end_plus_window = first.request.base.end_seq + 32'(window_floor);
    second_next.end_plus_pickup = first.request.base.end_seq
        + (first.request.window_zero ? 32'd1 : {2'b00, first.request.base.window, 14'd0});

    segment = first.request.base.segment;
    initiator = first.role_initiator;
    second_next.invalid_state = 1'b0;
    reopen = 1'b0;
    second_next.next_state = first.state;
    unique case (first.state)
      TCP_SYN_SENT: begin
        if (segment == SEGMENT_SYN) second_next.next_state = initiator ? TCP_SYN_SENT : TCP_SYN_SENT2;
        else if (segment == SEGMENT_SYNACK && !initiator) second_next.next_state = TCP_SYN_RECV;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      TCP_SYN_SENT2: begin
        if (segment == SEGMENT_SYN) second_next.next_state = TCP_SYN_SENT2;
        else if (segment == SEGMENT_SYNACK) second_next.next_state = TCP_SYN_RECV;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      TCP_SYN_RECV: begin
        if (segment == SEGMENT_SYNACK && !initiator) second_next.next_state = TCP_SYN_RECV;
        else if (segment == SEGMENT_ACK) second_next.next_state = TCP_ESTABLISHED;
        else if (segment == SEGMENT_FIN)
          second_next.next_state = first.request.base.side ? TCP_FIN_WAIT_1 : TCP_FIN_WAIT_0;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      TCP_ESTABLISHED: begin
        if (segment == SEGMENT_ACK) second_next.next_state = TCP_ESTABLISHED;
        else if (segment == SEGMENT_FIN)
          second_next.next_state = first.request.base.side ? TCP_FIN_WAIT_1 : TCP_FIN_WAIT_0;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      TCP_FIN_WAIT_0, TCP_FIN_WAIT_1: begin
        if (segment == SEGMENT_ACK) second_next.next_state = first.state;
        else if (segment == SEGMENT_FIN)
          second_next.next_state = (first.request.base.side == (first.state == TCP_FIN_WAIT_1))
              ? first.state : TCP_LAST_ACK;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      TCP_LAST_ACK: begin
        if (segment == SEGMENT_ACK || segment == SEGMENT_FIN)
          second_next.next_state = ack_equal ? TCP_TIME_WAIT : TCP_LAST_ACK;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      TCP_TIME_WAIT: begin
        if (segment == SEGMENT_SYN) reopen = 1'b1;
        else if (segment == SEGMENT_ACK || segment == SEGMENT_FIN) second_next.next_state = TCP_TIME_WAIT;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      TCP_CLOSE: begin
        if (segment == SEGMENT_SYN) reopen = 1'b1;
        else if (segment == SEGMENT_RST) second_next.next_state = TCP_CLOSE;
        else second_next.invalid_state = 1'b1;
      end
      default: second_next.invalid_state = 1'b1;
    endcase

    second_next.rebuild = segment != SEGMENT_INVALID
        && (second_next.no_context ? first.allocate_allowed && segment == SEGMENT_SYN
                                   : reopen);
    second_next.pickup = segment != SEGMENT_INVALID && second_next.no_context
        && first.allocate_allowed && segment == SEGMENT_ACK && first.request.base.pickup;
  end

  always_ff @(posedge clk) second <= second_next;

  // third engine stage: decision and new sector
  always_comb begin
    firewall_sector_t updated;
    logic window_ok;
    logic ack_ok;
    logic modify;
    logic receiver_advance;
    logic sender_new;
    prepared_t prepared;

    prepared = second.request;
    pass = 1'b0;
    write = 1'b0;

    ack_ok = !prepared.base.ack_flag || (second.check_ack_upper && second.check_ack_lower);
    if (second.sender_uninit)
      window_ok = second.receiver_uninit || ack_ok;
    else
      window_ok = second.check_end && (second.receiver_uninit || (second.check_lower && ack_ok));

    if (prepared.base.segment == SEGMENT_INVALID) begin
      reason = REASON_INVALID_FLAGS;
    end else if (second.rebuild) begin
      reason = REASON_ACCEPTED;
    end else if (second.pickup) begin
      reason = REASON_PICKED_UP;
    end else if (second.no_context) begin
      reason = REASON_NO_CONTEXT;
    end else if (second.invalid_state) begin
      reason = REASON_INVALID_STATE;
    end else if (!window_ok) begin
      reason = REASON_OUT_OF_WINDOW;
    end else begin
      reason = REASON_ACCEPTED;
      write = 1'b1;
    end

    if (second.rebuild || second.pickup) begin
      pass = 1'b1;
      write = 1'b1;
    end else if (write) begin
      pass = 1'b1;
    end

    // a sector the engine cannot write leaves unchanged, so the bank passes
    // the entry of every other op through the engine
    modify = second.rebuild || second.pickup || !second.no_context;
    updated = second.sector;
    if (modify) updated.last_seen = second.now;
    if (second.rebuild) begin
      updated.state = TCP_SYN_SENT;
      updated.initiator = prepared.base.side;
    end else if (second.pickup) begin
      updated.state = TCP_ESTABLISHED;
      updated.initiator = prepared.base.side;
    end else if (modify) begin
      updated.state = second.next_state;
    end

    // each side is updated in place as sender or receiver, so the sides are
    // never swapped into copies
    sender_new = second.rebuild || second.pickup || (modify && second.sender_uninit);
    receiver_advance = modify && !second.receiver_uninit && prepared.base.ack_flag
        && positive(second.receiver_maxend_margin);
    for (int k = 0; k < 2; k++) begin
      side_state_t side_value;
      logic [3:0] scale;
      side_value = (k == 1) ? second.sector.side1 : second.sector.side0;
      scale = (k == 1) ? second.sector.wscale1 : second.sector.wscale0;
      if (prepared.base.side == 1'(k)) begin
        if (sender_new) begin
          side_value.end_seq = prepared.base.end_seq;
          side_value.maxwin = second.pickup ? {prepared.base.window, 13'd0, prepared.window_zero}
                                            : second.window_floor;
          side_value.maxend = second.pickup ? second.end_plus_pickup : second.end_plus_window;
        end else if (modify) begin
          if (second.advance_end) side_value.end_seq = prepared.base.end_seq;
          if (second.window_above) side_value.maxwin = second.window_scaled;
        end
        if (second.pickup) scale = 4'd14;
        else if (second.rebuild || (sender_new && (prepared.base.segment == SEGMENT_SYN
                 || prepared.base.segment == SEGMENT_SYNACK)))
          scale = prepared.base.wscale_new;
      end else begin
        if (second.rebuild || second.pickup) side_value = '0;
        else if (receiver_advance) side_value.maxend = second.ack_plus_window;
        if (second.rebuild) scale = 4'd15;
        else if (second.pickup) scale = 4'd14;
      end
      if (k == 1) begin
        updated.side1 = side_value;
        updated.wscale1 = scale;
      end else begin
        updated.side0 = side_value;
        updated.wscale0 = scale;
      end
    end

    new_sector = updated;
  end

endmodule
