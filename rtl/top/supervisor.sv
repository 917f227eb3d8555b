module supervisor #(
  parameter int WINDOW_CYCLES = 250,
  parameter int RX_EDGES_MIN = 1225,
  parameter int RX_EDGES_MAX = 1275,
  parameter int CTX_EDGES_MIN = 919,
  parameter int CTX_EDGES_MAX = 956,
  parameter int AGE_LIMIT_CYCLES = 9375,
  parameter int MILLISECOND_CYCLES = 25000,
  parameter int HEARTBEAT_HALF_CYCLES = 1250,
  parameter int PHY_RESET_CYCLES = 250000,
  parameter int SETTLE_CYCLES = 1024,
  parameter int RESTART_CYCLES = 16,
  parameter int RESTART_DELAY_CYCLES = 500
) (
  input  logic osc_clk,
  input  logic osc_reset,
  input  logic pll_locked,

  // monitored clocks
  input  logic [3:0] rx_clk,
  input  logic ctx_clk,

  // context domain
  input  logic [3:0][15:0] oldest_unresolved_age,
  input  logic engine_fault,
  input  logic [15:0] holdoff_ms,
  input  logic [15:0] probe_window_ms,
  input  logic command_request,
  input  logic [1:0] command_probe,
  output logic command_acknowledge,

  // resets
  output logic domain_hold,
  output logic [3:0] rx_hold,
  output logic engine_restart,
  output logic [3:0] phy_reset_n,

  // oscillator domain status
  output logic pll_locked_status,
  output logic [3:0] rx_in_range,
  output logic [1:0] link_in_service,
  output logic engine_fault_hold,

  output logic heartbeat_a,
  output logic heartbeat_b
);

  localparam int COUNT_BITS = 12;
  localparam int WINDOW_BITS = $clog2(WINDOW_CYCLES);
  localparam int MILLISECOND_BITS = $clog2(MILLISECOND_CYCLES);
  localparam int HEARTBEAT_BITS = $clog2(HEARTBEAT_HALF_CYCLES);
  localparam int PHY_RESET_BITS = $clog2(PHY_RESET_CYCLES + 1);
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam int RESTART_BITS = $clog2(RESTART_CYCLES + 1);
  localparam int DELAY_BITS = $clog2(RESTART_DELAY_CYCLES + 1);

  typedef logic [COUNT_BITS-1:0] count_t;

  function automatic count_t gray_to_binary(count_t gray);
    count_t binary;
    binary[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // edge counters in the monitored clocks, never reset so that a port held in reset is still measured
  logic [4:0] monitored_clock;
  count_t source_gray [5];

  assign monitored_clock = {ctx_clk, rx_clk};

  for (genvar c = 0; c < 5; c++) begin : monitor
    count_t binary = '0;
    count_t gray = '0;

    always_ff @(posedge monitored_clock[c]) begin
      binary <= binary + 1'b1;
      gray <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
    end

    assign source_gray[c] = gray;
  end

  // age check in the context clock
  logic [3:0] age_over = '0;

  always_ff @(posedge ctx_clk)
    for (int p = 0; p < 4; p++) age_over[p] <= oldest_unresolved_age[p] > 16'(AGE_LIMIT_CYCLES);

  // synchronizers into the oscillator clock
  logic locked_sync;
  logic fault_sync;
  logic request_sync;
  logic [3:0] age_over_sync;

  sync_bit u_locked_sync (.clk(osc_clk), .reset(osc_reset), .data_in(pll_locked), .data_out(locked_sync));
  sync_bit u_fault_sync (.clk(osc_clk), .reset(osc_reset), .data_in(engine_fault), .data_out(fault_sync));
  sync_bit u_request_sync (.clk(osc_clk), .reset(osc_reset), .data_in(command_request), .data_out(request_sync));

  for (genvar p = 0; p < 4; p++) begin : age
    sync_bit u_age_sync (.clk(osc_clk), .reset(osc_reset), .data_in(age_over[p]), .data_out(age_over_sync[p]));
  end

  // gray samples are taken on every oscillator cycle, so a bit caught mid-change costs at most one edge
  count_t gray_meta [5];
  count_t gray_sync [5];
  count_t previous [5];

  always_ff @(posedge osc_clk) begin
    gray_meta <= source_gray;
    gray_sync <= gray_meta;
  end

  // measurement windows
  logic [WINDOW_BITS-1:0] window_count;
  logic window_end;
  logic [4:0] in_range;

  assign window_end = window_count == WINDOW_BITS'(WINDOW_CYCLES - 1);

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      window_count <= '0;
      in_range <= '0;
      for (int c = 0; c < 5; c++) previous[c] <= '0;
    end else begin
      window_count <= window_end ? '0 : window_count + 1'b1;
      if (window_end)
        for (int c = 0; c < 5; c++) begin
          count_t edges;
          edges = gray_to_binary(gray_sync[c]) - previous[c];
          previous[c] <= gray_to_binary(gray_sync[c]);
          if (c < 4) in_range[c] <= edges >= COUNT_BITS'(RX_EDGES_MIN) && edges <= COUNT_BITS'(RX_EDGES_MAX);
          else in_range[c] <= edges >= COUNT_BITS'(CTX_EDGES_MIN) && edges <= COUNT_BITS'(CTX_EDGES_MAX);
        end
    end

  assign rx_in_range = in_range[3:0];
  assign rx_hold = ~in_range[3:0];

  // settings, taken only when two successive samples agree
  logic [31:0] settings_meta;
  logic [31:0] settings_sync;
  logic [31:0] settings_last;
  logic [15:0] holdoff;
  logic [15:0] probe_window;

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      settings_meta <= '0;
      settings_sync <= '0;
      settings_last <= '0;
      holdoff <= 16'd1000;
      probe_window <= 16'd5000;
    end else begin
      settings_meta <= {probe_window_ms, holdoff_ms};
      settings_sync <= settings_meta;
      settings_last <= settings_sync;
      if (settings_sync == settings_last) {probe_window, holdoff} <= settings_sync;
    end

  // start-up hold and phy reset
  logic [SETTLE_BITS-1:0] settle_count;
  logic [PHY_RESET_BITS-1:0] phy_count;

  always_ff @(posedge osc_clk)
    if (osc_reset || !locked_sync) begin
      settle_count <= '0;
      domain_hold <= 1'b1;
    end else if (settle_count != SETTLE_BITS'(SETTLE_CYCLES)) begin
      settle_count <= settle_count + 1'b1;
    end else begin
      domain_hold <= 1'b0;
    end

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      phy_count <= '0;
      phy_reset_n <= '0;
    end else if (phy_count != PHY_RESET_BITS'(PHY_RESET_CYCLES)) begin
      phy_count <= phy_count + 1'b1;
    end else begin
      phy_reset_n <= '1;
    end

  // timebase
  logic [MILLISECOND_BITS-1:0] millisecond_count;
  logic [HEARTBEAT_BITS-1:0] heartbeat_count;
  logic millisecond_tick;
  logic heartbeat_tick;

  assign millisecond_tick = millisecond_count == MILLISECOND_BITS'(MILLISECOND_CYCLES - 1);
  assign heartbeat_tick = heartbeat_count == HEARTBEAT_BITS'(HEARTBEAT_HALF_CYCLES - 1);

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      millisecond_count <= '0;
      heartbeat_count <= '0;
    end else begin
      millisecond_count <= millisecond_tick ? '0 : millisecond_count + 1'b1;
      heartbeat_count <= heartbeat_tick ? '0 : heartbeat_count + 1'b1;
    end

  // probe commands, four-phase with the register block
  logic [1:0] probe_request;
  logic [1:0] probe_taken;

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      command_acknowledge <= 1'b0;
      probe_request <= '0;
    end else begin
      probe_request <= probe_request & ~probe_taken;
      if (request_sync && !command_acknowledge) begin
        command_acknowledge <= 1'b1;
        probe_request <= (probe_request & ~probe_taken) | command_probe;
      end else if (!request_sync) begin
        command_acknowledge <= 1'b0;
      end
    end

  // engine fault: hold the links at once, restart the context core and sdram
  // after the delay, then wait for the fault to clear. The restart resets the
  // ports, so it waits out the 20 us crossing bound of the frames already
  // buffered, whose requests on the timed-out read take the fault verdict.
  logic fault_seen;
  logic [1:0] age_restart;
  logic [RESTART_BITS-1:0] restart_count;
  logic restart_waiting;
  logic [DELAY_BITS-1:0] delay_count;
  logic fault_rise;
  logic delay_done;
  logic global_fault;

  assign fault_rise = !domain_hold && fault_sync && !fault_seen && !restart_waiting;
  assign delay_done = restart_waiting && delay_count == DELAY_BITS'(RESTART_DELAY_CYCLES - 1);

  always_ff @(posedge osc_clk)
    if (osc_reset) begin
      fault_seen <= 1'b0;
      engine_fault_hold <= 1'b0;
      engine_restart <= 1'b0;
      restart_count <= '0;
      restart_waiting <= 1'b0;
      delay_count <= '0;
    end else begin
      fault_seen <= fault_sync;

      if (!fault_sync && !engine_restart && !restart_waiting) engine_fault_hold <= 1'b0;

      if (engine_restart) begin
        restart_count <= restart_count + 1'b1;
        if (restart_count == RESTART_BITS'(RESTART_CYCLES - 1)) engine_restart <= 1'b0;
      end

      if (restart_waiting) delay_count <= delay_count + 1'b1;
      if (delay_done) restart_waiting <= 1'b0;

      if (fault_rise) begin
        engine_fault_hold <= 1'b1;
        restart_waiting <= 1'b1;
        delay_count <= '0;
      end

      if (delay_done || (!domain_hold && age_restart != 2'b00)) begin
        engine_fault_hold <= 1'b1;
        engine_restart <= 1'b1;
        restart_count <= '0;
      end
    end

  assign global_fault = domain_hold || !locked_sync || !in_range[4] || engine_fault_hold;
  assign pll_locked_status = locked_sync;

  // links: bypass, probe, service
  typedef enum logic [1:0] {
    LINK_BYPASS,
    LINK_PROBE,
    LINK_SERVICE
  } link_state_t;

  link_state_t link_state [2];
  logic [15:0] link_timer [2];
  logic [1:0] heartbeat;

  for (genvar l = 0; l < 2; l++) begin : link
    logic age_fault;
    logic clock_fault;
    logic timer_done;

    assign age_fault = age_over_sync[2*l] || age_over_sync[2*l+1];
    assign clock_fault = !in_range[2*l] || !in_range[2*l+1];
    assign timer_done = link_timer[l] == '0;
    assign link_in_service[l] = link_state[l] == LINK_SERVICE;
    assign probe_taken[l] = link_state[l] != LINK_BYPASS || (!global_fault && !age_fault && probe_request[l]);

    // an age fault that outlives the hold-off means a lookup is lost, so the engine is restarted
    assign age_restart[l] = link_state[l] == LINK_BYPASS && timer_done && age_fault && !engine_fault_hold;

    always_ff @(posedge osc_clk)
      if (osc_reset) begin
        link_state[l] <= LINK_BYPASS;
        link_timer[l] <= '0;
      end else begin
        case (link_state[l])
          LINK_SERVICE:
            if (global_fault || age_fault || clock_fault) begin
              link_state[l] <= LINK_BYPASS;
              link_timer[l] <= holdoff;
            end
          LINK_PROBE:
            if (global_fault || age_fault || (timer_done && clock_fault)) begin
              link_state[l] <= LINK_BYPASS;
              link_timer[l] <= holdoff;
            end else if (timer_done) begin
              link_state[l] <= LINK_SERVICE;
            end else if (millisecond_tick) begin
              link_timer[l] <= link_timer[l] - 1'b1;
            end
          default:
            if (!global_fault && !age_fault && (timer_done || probe_request[l])) begin
              link_state[l] <= LINK_PROBE;
              link_timer[l] <= probe_window;
            end else if (millisecond_tick && !timer_done) begin
              link_timer[l] <= link_timer[l] - 1'b1;
            end
        endcase
      end

    // the next half period starts only while the link is up
    always_ff @(posedge osc_clk)
      if (osc_reset) heartbeat[l] <= 1'b0;
      else if (heartbeat_tick && link_state[l] != LINK_BYPASS) heartbeat[l] <= ~heartbeat[l];
  end

  assign heartbeat_a = heartbeat[0];
  assign heartbeat_b = heartbeat[1];

endmodule
