module statistics #(
  parameter int PORTS = 4,
  parameter int SINGLES = 10,
  parameter int GROUP = 14,
  parameter int LANES = 2,
  localparam int COUNTERS = SINGLES + GROUP,
  localparam int PORT_BITS = $clog2(PORTS),
  localparam int SINGLE_BITS = $clog2(SINGLES),
  localparam int GROUP_BITS = $clog2(GROUP)
) (
  input  logic clk,
  input  logic reset,

  // counters 0 to SINGLES-1 of each port, then a group of which one counts at a time
  input  logic [PORTS-1:0][SINGLES-1:0] increment,
  input  logic [PORTS-1:0][SINGLES-1:0] clear,
  input  logic [PORTS-1:0] group_increment,
  input  logic [PORTS-1:0][GROUP_BITS-1:0] group_index,

  input  logic snapshot_request,

  input  logic [PORT_BITS-1:0] read_port,
  input  logic [4:0] read_counter,
  output logic [63:0] read_value,
  output logic read_taken,

  // a count passed 2^63
  output logic near_wrap
);

  // Port p is folded by lane p % LANES. A counter is folded once a round,
  // so its pre-counter must hold a whole round of increments, one a cycle,
  // without wrapping.
  localparam int LANE_PORTS = PORTS / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int LOCAL_BITS = $clog2(LANE_PORTS);
  localparam int ROUND = LANE_PORTS * COUNTERS;
  localparam int DELTA_BITS = $clog2(ROUND + 1);
  localparam int ADDRESS_BITS = LOCAL_BITS + 5;

  if (LANES < 2 || LANE_PORTS < 2 || PORTS != LANES * LANE_PORTS) begin : g_lane_check
    $error("statistics needs at least two lanes of at least two ports each");
  end

  // fold round and snapshot sweep
  logic [LOCAL_BITS-1:0] fold_local;
  logic [4:0] fold_counter;
  logic [GROUP_BITS-1:0] fold_group;
  logic first_round;
  logic [$clog2(ROUND + 1)-1:0] sweep_remaining;
  logic sweep_pending;
  logic sweep_start;

  assign fold_group = GROUP_BITS'(fold_counter - 5'(SINGLES));
  assign sweep_start = sweep_remaining == '0 && (snapshot_request || sweep_pending);

  always_ff @(posedge clk)
    if (reset) begin
      fold_local <= '0;
      fold_counter <= '0;
      first_round <= 1'b1;
      sweep_remaining <= '0;
      sweep_pending <= 1'b0;
    end else begin
      if (fold_counter == 5'(COUNTERS - 1)) begin
        fold_counter <= '0;
        fold_local <= fold_local + 1'b1;
        if (fold_local == LOCAL_BITS'(LANE_PORTS - 1)) first_round <= 1'b0;
      end else begin
        fold_counter <= fold_counter + 1'b1;
      end

      if (sweep_start) begin
        sweep_remaining <= $bits(sweep_remaining)'(ROUND);
        sweep_pending <= 1'b0;
      end else begin
        if (sweep_remaining != '0) sweep_remaining <= sweep_remaining - 1'b1;
        if (snapshot_request) sweep_pending <= 1'b1;
      end
    end

  // single pre-counters
  // While a counter is cleared, the pre-counter value is kept as the base
  // of its next fold, which then starts the count again from zero.
  logic [DELTA_BITS-1:0] single_count [PORTS][SINGLES];
  logic [DELTA_BITS-1:0] clear_base [PORTS][SINGLES];
  logic [PORTS-1:0][SINGLES-1:0] cleared;
  logic [PORTS-1:0][SINGLES-1:0] fold_take;

  always_comb
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < SINGLES; i++)
        fold_take[p][i] = fold_counter == 5'(i) && int'(fold_local) == p / LANES;

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < SINGLES; i++)
        if (reset) begin
          single_count[p][i] <= '0;
          cleared[p][i] <= 1'b0;
        end else begin
          if (increment[p][i]) single_count[p][i] <= single_count[p][i] + 1'b1;
          if (clear[p][i]) begin
            clear_base[p][i] <= single_count[p][i];
            cleared[p][i] <= 1'b1;
          end else if (fold_take[p][i]) begin
            cleared[p][i] <= 1'b0;
          end
        end

  // Group pre-counters sit in distributed ram, one read-modify-write a cycle.
  // The ram cannot be cleared at reset, so an entry reads as zero until its
  // first increment after the reset.
  logic [PORTS-1:0][DELTA_BITS-1:0] group_sample;

  for (genvar p = 0; p < PORTS; p++) begin : group
    logic [DELTA_BITS-1:0] count [2 ** GROUP_BITS];
    logic [2**GROUP_BITS-1:0] written;
    logic [DELTA_BITS-1:0] current;

    assign current = written[group_index[p]] ? count[group_index[p]] : '0;

    always_ff @(posedge clk)
      if (group_increment[p]) count[group_index[p]] <= current + 1'b1;

    always_ff @(posedge clk)
      if (reset) written <= '0;
      else if (group_increment[p]) written[group_index[p]] <= 1'b1;

    assign group_sample[p] = written[fold_group] ? count[fold_group] : '0;
  end

  // sweep control, shared by the lanes
  logic read_valid;
  logic read_capture;
  logic read_end;
  logic add_valid;
  logic add_capture;
  logic add_end;
  logic bank;
  logic bank_next;
  logic snapshot_taken;

  always_ff @(posedge clk)
    if (reset) begin
      read_valid <= 1'b0;
      read_capture <= 1'b0;
      read_end <= 1'b0;
      add_valid <= 1'b0;
      add_capture <= 1'b0;
      add_end <= 1'b0;
    end else begin
      read_valid <= 1'b1;
      read_capture <= sweep_remaining != '0;
      read_end <= sweep_remaining == $bits(sweep_remaining)'(1);
      add_valid <= read_valid;
      add_capture <= read_valid && read_capture;
      add_end <= read_valid && read_end;
    end

  assign bank_next = add_end ? ~bank : bank;

  always_ff @(posedge clk)
    if (reset) begin
      bank <= 1'b0;
      snapshot_taken <= 1'b0;
    end else if (add_end) begin
      bank <= ~bank;
      snapshot_taken <= 1'b1;
    end

  // host read
  logic [LANES-1:0][63:0] lane_value;
  logic [LANES-1:0] lane_near_wrap;
  logic [LANE_BITS-1:0] read_lane;

  always_ff @(posedge clk) read_lane <= LANE_BITS'(read_port);

  assign read_value = lane_value[read_lane];

  always_ff @(posedge clk)
    if (reset) read_taken <= 1'b0;
    else read_taken <= snapshot_taken;

  always_ff @(posedge clk)
    if (reset) near_wrap <= 1'b0;
    else near_wrap <= |lane_near_wrap;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [PORT_BITS-1:0] fold_port;

    assign fold_port = PORT_BITS'(int'(fold_local) * LANES + l);

    // live counts: pre-counter value at the last fold, and the count
    (* no_rw_check *) logic [DELTA_BITS+63:0] live [2 ** ADDRESS_BITS];
    logic [DELTA_BITS+63:0] live_read;

    // stage 1: read the live count and sample the pre-counter
    logic [ADDRESS_BITS-1:0] read_address;
    logic [DELTA_BITS-1:0] read_sample;
    logic read_cleared;
    logic [DELTA_BITS-1:0] read_base;

    // the first round after a reset finds no count in the ram and reads zero
    always_ff @(posedge clk)
      if (first_round) live_read <= '0;
      else live_read <= live[{fold_local, fold_counter}];

    always_ff @(posedge clk) begin
      read_address <= {fold_local, fold_counter};
      read_sample <= fold_counter < 5'(SINGLES) ? single_count[fold_port][SINGLE_BITS'(fold_counter)]
          : group_sample[fold_port];
      read_cleared <= fold_counter < 5'(SINGLES) && cleared[fold_port][SINGLE_BITS'(fold_counter)];
      read_base <= clear_base[fold_port][SINGLE_BITS'(fold_counter)];
    end

    // stage 2: increments since the last fold, or since the clear
    logic [ADDRESS_BITS-1:0] add_address;
    logic [DELTA_BITS-1:0] add_sample;
    logic [DELTA_BITS-1:0] add_delta;
    logic [63:0] add_count;
    logic [63:0] sum;

    always_ff @(posedge clk) begin
      add_address <= read_address;
      add_sample <= read_sample;
      add_delta <= read_sample - (read_cleared ? read_base : live_read[DELTA_BITS+63:64]);
      add_count <= read_cleared ? '0 : live_read[63:0];
    end

    // stage 3: write back, and into the idle snapshot bank during a sweep
    assign sum = add_count + 64'(add_delta);
    assign lane_near_wrap[l] = add_valid && sum[63] && !add_count[63];

    always_ff @(posedge clk)
      if (add_valid) live[add_address] <= {add_sample, sum};

    (* no_rw_check *) logic [63:0] snapshot [2 ** (ADDRESS_BITS + 1)];

    always_ff @(posedge clk)
      if (add_capture) snapshot[{~bank, add_address}] <= sum;

    // Read the ram a cycle before the capture edge, so that its output
    // reaches a flip-flop before the selects. The host address is held from
    // the request, so the word is the same. The read takes the bank that
    // the capture edge will see, and the last fold of a sweep, written into
    // that bank in the same cycle, is taken around the ram.
    logic [ADDRESS_BITS-1:0] host_address;
    logic [63:0] early;
    logic bypass;
    logic [63:0] bypass_value;
    logic [63:0] value;

    assign host_address = {LOCAL_BITS'(read_port >> LANE_BITS), read_counter};

    always_ff @(posedge clk) begin
      early <= snapshot[{bank_next, host_address}];
      bypass <= add_end && add_address == host_address;
      bypass_value <= sum;
      value <= bypass ? bypass_value : early;
    end

    assign lane_value[l] = value;
  end

endmodule
