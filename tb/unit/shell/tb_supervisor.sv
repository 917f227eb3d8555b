`timescale 1ns / 1ps

module tb_supervisor;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // oscillator, receive and context clocks
  logic osc = 1'b0;
  logic osc_reset = 1'b1;
  logic pll_locked = 1'b0;
  logic [3:0] rx_clk = '0;
  logic [3:0] rx_run = '1;
  realtime rx_half [4] = '{4.0, 4.0, 4.0, 4.0};
  logic ctx_clk = 1'b0;
  logic ctx_run = 1'b1;

  always #20.0 osc = ~osc;
  always #(1000.0 / 93.75 / 2) if (ctx_run) ctx_clk = ~ctx_clk;

  for (genvar p = 0; p < 4; p++) begin : receive
    always begin
      #(rx_half[p]);
      if (rx_run[p]) rx_clk[p] = ~rx_clk[p];
    end
  end

  logic [3:0][15:0] age = '0;
  logic engine_fault = 1'b0;
  logic [15:0] holdoff_ms = 16'd20;
  logic [15:0] probe_window_ms = 16'd5;
  logic command_request = 1'b0;
  logic [1:0] command_probe = '0;
  logic command_acknowledge;
  logic domain_hold;
  logic [3:0] rx_hold;
  logic engine_restart;
  logic [3:0] phy_reset_n;
  logic pll_locked_status;
  logic [3:0] rx_in_range;
  logic [1:0] link_in_service;
  logic engine_fault_hold;
  logic heartbeat_a;
  logic heartbeat_b;

  // one hold-off millisecond is shortened to 10 us, the heartbeat keeps its 10 kHz
  supervisor #(
    .MILLISECOND_CYCLES(250),
    .PHY_RESET_CYCLES(100)
  ) u_supervisor (
    .osc_clk(osc),
    .osc_reset(osc_reset),
    .pll_locked(pll_locked),
    .rx_clk(rx_clk),
    .ctx_clk(ctx_clk),
    .oldest_unresolved_age(age),
    .engine_fault(engine_fault),
    .holdoff_ms(holdoff_ms),
    .probe_window_ms(probe_window_ms),
    .command_request(command_request),
    .command_probe(command_probe),
    .command_acknowledge(command_acknowledge),
    .domain_hold(domain_hold),
    .rx_hold(rx_hold),
    .engine_restart(engine_restart),
    .phy_reset_n(phy_reset_n),
    .pll_locked_status(pll_locked_status),
    .rx_in_range(rx_in_range),
    .link_in_service(link_in_service),
    .engine_fault_hold(engine_fault_hold),
    .heartbeat_a(heartbeat_a),
    .heartbeat_b(heartbeat_b)
  );

  realtime last_edge [2] = '{0.0, 0.0};
  int edges [2] = '{0, 0};
  int restarts = 0;

  always @(heartbeat_a) begin
    last_edge[0] = $realtime;
    edges[0]++;
  end
  always @(heartbeat_b) begin
    last_edge[1] = $realtime;
    edges[1]++;
  end
  always @(posedge engine_restart) restarts++;

  task automatic wait_service(input logic [1:0] expected, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (link_in_service != expected && $realtime - start < limit) #100.0;
    check(link_in_service == expected, $sformatf("%s: links %b after %0.1f us", what, link_in_service,
                                                 ($realtime - start) / 1000.0));
  endtask

  // a stopped heartbeat shows no edge after the fault is seen, up to the end of the hold-off
  task automatic check_stopped(input logic [1:0] links, input realtime fault_time, input string what);
    #(fault_time + 150000.0 - $realtime);
    for (int l = 0; l < 2; l++)
      if (links[l])
        check(last_edge[l] - fault_time < 11000.0,
              $sformatf("%s: link %0d heartbeat edge %0.1f us after the fault", what, l,
                        (last_edge[l] - fault_time) / 1000.0));
  endtask

  realtime fault_time;
  int edges_before;

  initial begin
    #200.0;
    @(posedge osc);
    osc_reset <= 1'b0;
    #1000.0;
    pll_locked = 1'b1;

    // start-up: hold, first window, probe, service
    #30000.0;
    check(domain_hold, "domains held for 1,024 cycles after lock");
    check(phy_reset_n == 4'hF, "phy resets released");
    wait_service(2'b11, 200000.0, "start-up");
    check(!domain_hold && rx_hold == 4'h0 && rx_in_range == 4'hF && pll_locked_status, "all clocks in range");
    edges_before = edges[0] + edges[1];
    #210000.0;
    check(edges[0] + edges[1] - edges_before >= 6, $sformatf("%0d heartbeat edges in 210 us", edges[0] + edges[1] - edges_before));

    // receive clock 1 stops: link A bypassed, port 1 held in reset, link B untouched
    fault_time = $realtime;
    rx_run[1] = 1'b0;
    edges_before = edges[1];
    wait_service(2'b10, 25000.0, "rx1 stopped");
    check(rx_hold == 4'b0010, $sformatf("receive holds %b", rx_hold));
    check_stopped(2'b01, fault_time, "rx1 stopped");
    check(edges[1] > edges_before, "link B heartbeat kept running");

    // clock returns: probe after the hold-off, then service
    rx_run[1] = 1'b1;
    wait_service(2'b11, 350000.0, "rx1 back");
    edges_before = edges[0];
    #120000.0;
    check(edges[0] > edges_before, "link A heartbeat restarted");

    // receive clock 2 three percent fast
    fault_time = $realtime;
    rx_half[2] = 4.0 / 1.03;
    wait_service(2'b01, 25000.0, "rx2 off frequency");
    check_stopped(2'b10, fault_time, "rx2 off frequency");
    rx_half[2] = 4.0 / 1.01;
    wait_service(2'b11, 350000.0, "rx2 one percent fast");

    // oldest lookup too old on port 0, cleared within the hold-off
    fault_time = $realtime;
    @(posedge ctx_clk);
    age[0] <= 16'd9376;
    wait_service(2'b10, 1000.0, "age fault");
    #10000.0;
    @(posedge ctx_clk);
    age[0] <= 16'd9375;
    check_stopped(2'b01, fault_time, "age fault");
    wait_service(2'b11, 350000.0, "age cleared");
    check(restarts == 0, "no engine restart for an age fault that cleared");

    // engine fault: both links, restart, return after the fault clears
    fault_time = $realtime;
    @(posedge ctx_clk);
    engine_fault <= 1'b1;
    wait_service(2'b00, 1000.0, "engine fault");
    check(restarts == 0 && engine_fault_hold, "links held at once, restart delayed");
    #(fault_time + 19000.0 - $realtime);
    check(restarts == 0, "no engine restart before the 20 us delay");
    #2000.0;
    check(restarts == 1 && engine_fault_hold, "engine restart 20 us after a fault");
    @(posedge ctx_clk);
    engine_fault <= 1'b0;
    check_stopped(2'b11, fault_time, "engine fault");
    wait_service(2'b11, 350000.0, "engine fault cleared");

    // an age fault that outlives the hold-off restarts the engine
    @(posedge ctx_clk);
    age[3] <= 16'hFFFF;
    wait_service(2'b01, 1000.0, "lost lookup");
    wait (engine_restart);
    #1.0;
    check(restarts == 2, $sformatf("engine restart for a lost lookup, %0d restarts", restarts));
    @(posedge ctx_clk);
    age[3] <= 16'd0;
    wait_service(2'b11, 350000.0, "lost lookup cleared");

    // probe command during a long hold-off
    holdoff_ms = 16'd60000;
    #1000.0;
    rx_run[3] = 1'b0;
    wait_service(2'b01, 25000.0, "rx3 stopped");
    rx_run[3] = 1'b1;
    #100000.0;
    check(link_in_service == 2'b01, "link B waits for its hold-off");
    command_probe = 2'b10;
    command_request = 1'b1;
    wait (command_acknowledge);
    command_request = 1'b0;
    wait (!command_acknowledge);
    wait_service(2'b11, 100000.0, "probe command");

    // pll loss
    pll_locked = 1'b0;
    wait_service(2'b00, 1000.0, "pll loss");
    check(domain_hold, "domains held after a pll loss");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #5_000_000.0;
    $display("FAIL: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
