module tb_firewall_engine;
  import ct_pkg::*;
  import firewall_reference::*;

  localparam int CASES = 200000;

  logic clk = 0;
  always #5 clk = ~clk;

  request_t request;
  sector_t sector;
  sector_t forward_sector;
  logic context_present, allocate_allowed;
  logic [15:0] now_seconds;
  config_t settings;
  logic pass, write;
  reason_t reason;
  sector_t new_sector;

  firewall_engine dut (
    .clk, .request, .forward_sector, .sector, .context_present, .allocate_allowed, .now_seconds, .settings,
    .pass, .reason, .write, .new_sector
  );

  typedef struct {
    request_t request;
    sector_t sector;
    bit present;
    bit allocate;
    logic [15:0] now;
  } case_t;

  case_t cases [CASES];
  int errors = 0;
  int reason_count [16];
  int state_count [16];

  function automatic logic [31:0] near(logic [31:0] base);
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0: return $urandom;
      1: return base + 32'($urandom_range(0, 70000));
      2: return base - 32'($urandom_range(0, 70000));
      3: return base + 32'h7fff_fff0 + 32'($urandom_range(0, 32));
      default: return base + 32'($urandom_range(0, 3000)) - 32'd1500;
    endcase
  endfunction

  function automatic case_t make_case();
    case_t c;
    firewall_sector_t h;
    logic [7:0] flags;
    int pick;

    h = '0;
    h.tag_high = 27'($urandom);
    h.tag_vlan = 12'($urandom);
    pick = $urandom_range(0, 19);
    h.state = (pick < 16) ? 4'($urandom_range(1, 9)) : 4'($urandom_range(0, 15));
    h.initiator = 1'($urandom);
    c.now = 16'($urandom);
    pick = $urandom_range(0, 9);
    h.last_seen = (pick == 0) ? 16'($urandom) : c.now - 16'($urandom_range(0, 40));
    h.wscale0 = ($urandom_range(0, 3) == 0) ? 4'd15 : 4'($urandom_range(0, 15));
    h.wscale1 = ($urandom_range(0, 3) == 0) ? 4'd15 : 4'($urandom_range(0, 15));
    h.side0.end_seq = $urandom;
    h.side1.end_seq = $urandom;
    h.side0.maxwin = ($urandom_range(0, 4) == 0) ? 30'd0 : 30'($urandom_range(1, 70000));
    h.side1.maxwin = ($urandom_range(0, 4) == 0) ? 30'd0 : 30'($urandom_range(1, 70000));
    if ($urandom_range(0, 5) == 0) h.side0.maxwin = 30'($urandom);
    h.side0.maxend = h.side0.end_seq + 32'($urandom_range(0, 90000)) - 32'd1000;
    h.side1.maxend = h.side1.end_seq + 32'($urandom_range(0, 90000)) - 32'd1000;

    c.request = '0;
    c.request.side = 1'($urandom);
    c.request.mkey = {$urandom, $urandom, $urandom, $urandom};
    c.request.frame_class = CLASS_TCP;
    c.request.pickup = 1'($urandom);
    pick = $urandom_range(0, 11);
    case (pick)
      0: flags = 8'h02;
      1: flags = 8'h12;
      2: flags = 8'h11;
      3: flags = 8'h04;
      4: flags = 8'h14;
      5: flags = 8'($urandom);
      6: flags = 8'h19;
      default: flags = 8'h10 | (8'($urandom) & 8'he8);
    endcase
    c.request.tcp_flags = flags;
    if (c.request.side) begin
      c.request.tcp_seq = near(h.side1.end_seq);
      c.request.tcp_ack = near(h.side0.end_seq);
    end else begin
      c.request.tcp_seq = near(h.side0.end_seq);
      c.request.tcp_ack = near(h.side1.end_seq);
    end
    if ($urandom_range(0, 7) == 0) c.request.tcp_ack = c.request.side ? h.side0.end_seq : h.side1.end_seq;
    c.request.tcp_window = ($urandom_range(0, 9) == 0) ? 16'd0 : 16'($urandom);
    c.request.segment_length = 16'($urandom_range(0, 1500));
    c.request.wscale_present = 1'($urandom);
    c.request.wscale = 4'($urandom_range(0, 14));
    c.request.sequence_number = 8'($urandom);
    c.present = $urandom_range(0, 9) != 0;
    c.allocate = $urandom_range(0, 5) != 0;
    c.sector = h;
    return c;
  endfunction

  initial begin
    settings = '0;
    settings.pickup_enable = 1'b1;
    for (int s = 1; s < 10; s++) settings.timeout[s] = 15'($urandom_range(1, 60));
    settings.timeout[4] = 15'h7fff;

    for (int i = 0; i < CASES; i++) cases[i] = make_case();

    request = '0;
    sector = '0;
    forward_sector = '0;
    context_present = 0;
    allocate_allowed = 0;
    now_seconds = 0;

    for (int cycle = 0; cycle < CASES + 5; cycle++) begin
      @(negedge clk);
      if (cycle >= 5) begin
        outcome_t expected;
        case_t c;
        c = cases[cycle - 5];
        expected = evaluate(c.request, c.sector, c.present, c.allocate, c.now, settings);
        reason_count[expected.reason]++;
        state_count[c.sector[30:27]]++;
        if (pass !== expected.pass || reason !== expected.reason || write !== expected.write
            || (expected.write && new_sector !== expected.sector)) begin
          errors++;
          if (errors <= 10)
            $display("mismatch case %0d: pass %b/%b reason %0d/%0d write %b/%b sector\n  %h\n  %h",
                     cycle - 5, pass, expected.pass, reason, expected.reason, write, expected.write,
                     new_sector, expected.sector);
        end
      end
      if (cycle >= 2 && cycle - 2 < CASES) forward_sector = cases[cycle - 2].sector;
      if (cycle >= 3 && cycle - 3 < CASES) begin
        sector = cases[cycle - 3].sector;
        context_present = cases[cycle - 3].present;
        allocate_allowed = cases[cycle - 3].allocate;
        now_seconds = cases[cycle - 3].now;
      end
      if (cycle < CASES) request = cases[cycle].request;
    end

    for (int r = 0; r < 6; r++) begin
      $display("reason %0d: %0d cases", r, reason_count[r]);
      if (reason_count[r] < 100) begin
        $display("reason %0d is not covered well enough", r);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("firewall engine: %0d cases", CASES);
      $display("1 passed, 0 failed");
    end else begin
      $display("firewall engine: %0d mismatches", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
