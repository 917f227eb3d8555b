module ctx_core import ct_pkg::*; #(
  parameter bit METER = 0,
  parameter int CYCLES_PER_SECOND = 93_750_000,
  parameter int TAG_CLEAR_SETS = 32768
) (
  input  logic clk,
  input  logic reset,
  input  logic register_reset,
  input  logic [3:0] request_valid,
  output logic [3:0] request_ready,
  input  request_t request [4],
  input  logic [3:0][4:0] request_count,
  input  logic [3:0] port_held,
  output logic [3:0] verdict_valid,
  input  logic [3:0] verdict_ready,
  output verdict_t verdict [4],
  input  logic [3:0][EPOCH_BITS-1:0] port_epoch,
  input  config_t settings,
  input  logic flush_start,
  output logic flush_busy,
  output logic engine_fault,
  input  logic fault_clear,
  input  logic tags_kept,
  output logic tag_clear_done,
  input  logic [23:0] age_interval,
  input  logic age_position_write,
  input  logic [SET_BITS-1:0] age_position_value,
  output logic [SET_BITS-1:0] age_position,
  output logic aged_pulse,
  output logic [3:0][15:0] oldest_unresolved_age,
  output logic [3:0] late_verdict_pulse,
  output logic [3:0] stale_epoch_pulse,
  output logic sdram_command_valid,
  input  logic sdram_command_ready,
  output sdram_command_t sdram_command,
  input  logic sdram_read_valid,
  output logic sdram_read_ready,
  input  sdram_read_t sdram_read,
  input  logic sdram_write_done_valid,
  input  logic [SDRAM_ID_BITS-1:0] sdram_write_done_id,
  output logic [3:0] trace_valid,
  output request_t trace_request [4],
  output verdict_t trace_verdict [4],
  output logic [31:0] trace_now,
  output logic trace_policy_valid,
  output verdict_t trace_policy_verdict,
  output request_t trace_policy_request,

  // variant register window
  input  logic ext_request,
  input  logic ext_write,
  input  logic [9:0] ext_address,
  input  logic [31:0] ext_write_data,
  output logic ext_acknowledge,
  output logic ext_refused,
  output logic [31:0] ext_read_data,
  output logic ext_event
);

  // timebase
  // the last cycle of a second is flagged a cycle ahead, so the count compare
  // stays off the enables of both counts
  logic [15:0] now_cycles;
  logic [31:0] now_seconds;
  logic [$clog2(CYCLES_PER_SECOND)-1:0] second_cycles;
  logic second_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      now_cycles <= '0;
      now_seconds <= '0;
      second_cycles <= '0;
      second_end <= 1'b0;
    end else begin
      now_cycles <= now_cycles + 1'b1;
      second_end <= !second_end && second_cycles == $bits(second_cycles)'(CYCLES_PER_SECOND - 2);
      if (second_end) begin
        second_cycles <= '0;
        now_seconds <= now_seconds + 1'b1;
      end else begin
        second_cycles <= second_cycles + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset)
      assert (second_end == (second_cycles == $bits(second_cycles)'(CYCLES_PER_SECOND - 1)))
        else $error("timebase: end of second flag out of step");
`endif

  // the meter's time in units of 1,024 cycles
  logic [23:0] now_units;
  always_ff @(posedge clk)
    if (reset) now_units <= '0;
    else if (now_cycles[9:0] == 10'h3FF) now_units <= now_units + 1'b1;

  // engines sample the seconds in stage 3, four cycles before the write
  // stage reports them, so the trace copy is delayed to match
  logic [3:0][31:0] seconds_delay;
  always_ff @(posedge clk) seconds_delay <= {seconds_delay[2:0], now_seconds};

  // epoch changes restart the port's reorder
  // the core works with the epoch of the cycle before and restarts the
  // reorder from a register, so in the cycle of a change only request_ready
  // and verdict_valid see the new epoch; they are held low in that cycle, and
  // an allocation or class verdict taken before the restart is dropped with it
  // a port whose frame path is in reset holds its restart, so its intake and
  // reorder stay empty until the new epoch begins
  logic [3:0][EPOCH_BITS-1:0] epoch_seen;
  logic [3:0] epoch_change;
  logic [3:0] restart;
  always_ff @(posedge clk) begin
    epoch_seen <= port_epoch;
    for (int p = 0; p < 4; p++) restart[p] <= reset || epoch_change[p] || port_held[p];
  end
  always_comb for (int p = 0; p < 4; p++) epoch_change[p] = epoch_seen[p] != port_epoch[p];

  // round-robin pick with a one-hot turn: a request wins when no request
  // between the turn and itself is set, which keeps the pick two LUTs deep
  function automatic logic [4:0] round_robin(logic [4:0] requests, logic [4:0] turn, int count);
    logic [4:0] grant;
    grant = '0;
    for (int winner = 0; winner < count; winner++) begin
      for (int start = 0; start < count; start++) begin
        logic blocked;
        blocked = 1'b0;
        for (int offset = 0; offset < count; offset++) begin
          int between;
          between = (start + offset) % count;
          if (between == winner) break;
          blocked = blocked | requests[between];
        end
        if (turn[start] && requests[winner] && !blocked) grant[winner] = 1'b1;
      end
    end
    return grant;
  endfunction

  // the meter also counts IPv4 frames of other protocols
  function automatic logic looked_up(logic [2:0] frame_class);
    return frame_class == CLASS_TCP || (METER && frame_class == CLASS_NOT_TCP);
  endfunction

  function automatic logic class_policy(config_t config_value, logic [2:0] frame_class);
    if (frame_class >= 3'd1 && frame_class <= 3'd5) return config_value.class_pass[frame_class];
    return 1'b0;
  endfunction

  // reorder allocation
  // a request takes its reorder slot as soon as its port's request count
  // shows it, so its deadline also covers the wait in the request FIFO and in
  // the intake, and a request is taken from the port only once it has a slot
  // the count is a register one cycle behind the FIFO and sees an accept two
  // cycles late, so the allocations are also kept as the count sees them, and
  // the arrival is the cycle before the count first shows the request
  logic [3:0] allocate_ready;
  logic [3:0] allocate_valid;
  logic [3:0][SEQUENCE_BITS-1:0] allocate_sequence;
  logic [3:0][15:0] allocate_arrival;
  logic [3:0] allocate_take;
  logic [3:0] request_accept;
  logic [3:0][4:0] allocations_held;
  logic [3:0] allocation_ahead;
  logic [3:0][4:0] allocations_shown;
  logic [3:0] unallocated;
  logic [3:0] unallocated_seen;
  logic [3:0][15:0] shown_since;
  logic [15:0] now_before;
  logic [3:0][4:0] held_up;
  logic [3:0][4:0] held_down;
  logic [3:0][4:0] held_next;
  logic [3:0] held_zero;
  logic [3:0] held_one;
  logic [3:0] held_last;

  // the take comes from the port's reorder, which the placer may put far
  // from the counts, so the counts are formed for each outcome from their
  // registers and the take only selects among them in the last level
  always_comb
    for (int p = 0; p < 4; p++) begin
      request_accept[p] = request_valid[p] && request_ready[p];
      unallocated[p] = request_count[p] > allocations_shown[p];
      allocate_take[p] = unallocated[p] && allocate_ready[p] && !allocate_valid[p] && !restart[p]
          && !epoch_change[p];
      held_up[p] = allocations_held[p] + 5'd1;
      held_down[p] = allocations_held[p] - 5'd1;
      held_zero[p] = allocations_held[p] == '0;
      held_one[p] = allocations_held[p] == 5'd1;
      held_last[p] = allocations_held[p] == '1;
      case ({allocate_take[p], request_accept[p]})
        2'b10: held_next[p] = held_up[p];
        2'b01: held_next[p] = held_down[p];
        default: held_next[p] = allocations_held[p];
      endcase
    end

  always_ff @(posedge clk) begin
    now_before <= now_cycles;
    for (int p = 0; p < 4; p++) begin
      allocate_valid[p] <= allocate_take[p];
      allocate_arrival[p] <= unallocated_seen[p] ? shown_since[p] : now_before;
      shown_since[p] <= unallocated_seen[p] ? shown_since[p] : now_before;
      unallocated_seen[p] <= unallocated[p] && !allocate_take[p];
      allocations_held[p] <= held_next[p];
      allocation_ahead[p] <= allocate_take[p] ? (request_accept[p] ? !held_zero[p] : !held_last[p])
          : (request_accept[p] ? !held_one[p] : !held_zero[p]);
      allocations_shown[p] <= allocate_take[p] ? held_up[p] : allocations_held[p];
      if (allocate_valid[p]) allocate_sequence[p] <= allocate_sequence[p] + 1'b1;
      if (reset || restart[p]) begin
        allocate_valid[p] <= 1'b0;
        allocate_sequence[p] <= '0;
        unallocated_seen[p] <= 1'b0;
        allocations_held[p] <= '0;
        allocation_ahead[p] <= 1'b0;
        allocations_shown[p] <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  // the head of the port's FIFO is the oldest allocation not yet accepted
  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++)
      if (!reset && !restart[p] && request_accept[p])
        assert (request[p].sequence_number == allocate_sequence[p] - SEQUENCE_BITS'(allocations_held[p])
                + SEQUENCE_BITS'(allocate_valid[p]))
          else $error("port %0d: accepted sequence %0d is not the oldest allocation", p,
                      request[p].sequence_number);
`endif

  // request intake
  // each port's requests pass a buffer of two places, so request_ready comes
  // from its count and stops at the port boundary; the class policy is read
  // as the request is accepted, as it was before the buffer
  logic [3:0] intake_valid;
  logic [3:0] intake_room;
  logic [3:0] intake_take;
  logic [3:0][1:0] intake_count;
  logic [3:0][1:0] intake_tag_count;
  logic [3:0] intake_tag_room;
  logic [3:0] intake_tag_valid;
  logic [3:0] intake_policy_pass;
  logic [3:0] intake_tcp;
  logic [3:0][EPOCH_BITS-1:0] intake_epoch;
  request_t intake [4];

  for (genvar p = 0; p < 4; p++) begin : intakes
    request_t sampled;
    always_comb begin
      sampled = request[p];
      sampled.pickup = settings.pickup_enable;
    end

    ctx_fifo #(.WIDTH($bits(request_t)), .DEPTH_LOG2(1), .FLAG_REGISTERS(1)) u_intake (
      .clk,
      .reset(reset || restart[p]),
      .write_valid(request_valid[p] && request_ready[p]),
      .write_ready(intake_room[p]),
      .write_data(sampled),
      .read_valid(intake_valid[p]),
      .read_ready(intake_take[p]),
      .read_data(intake[p]),
      .count(intake_count[p])
    );

    // the fields that decide the pick are kept in flip-flops beside it
    ctx_fifo #(.WIDTH(EPOCH_BITS + 2), .DEPTH_LOG2(1), .OUTPUT_REGISTER(1)) u_intake_tags (
      .clk,
      .reset(reset || restart[p]),
      .write_valid(request_valid[p] && request_ready[p]),
      .write_ready(intake_tag_room[p]),
      .write_data({class_policy(settings, request[p].frame_class), looked_up(request[p].frame_class),
                   request[p].epoch}),
      .read_valid(intake_tag_valid[p]),
      .read_ready(intake_take[p]),
      .read_data({intake_policy_pass[p], intake_tcp[p], intake_epoch[p]}),
      .count(intake_tag_count[p])
    );
    assign request_ready[p] = intake_room[p] && !reset && !restart[p] && !epoch_change[p] && allocation_ahead[p];
  end

  // the lookup register is refilled only after it has emptied, so the
  // cold unit's lookup_ready reaches no further than its own valid bit
  // the pick over the ports is registered and loads the lookup register in
  // the next cycle, when the granted intake is also popped
  // lookup_busy repeats the pick so that the wide pick bits drive only the
  // load, and the turn moves in the pick cycle, when no grant can be made
  logic lookup_valid;
  logic lookup_ready;
  request_t lookup;
  request_t lookup_picked;
  logic [3:0] lookup_turn;
  logic [3:0] lookup_pick;
  logic lookup_busy;
  logic [3:0] stale_request;
  logic [3:0] intake_open;
  logic [3:0] lookup_candidate;
  logic [3:0] lookup_grant;
  logic [3:0] policy_accept;
  logic [3:0] policy_valid;
  logic [3:0] policy_pass;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stale_request[p] = intake_epoch[p] != epoch_seen[p];
      intake_open[p] = intake_valid[p] && !stale_request[p] && !restart[p];
      lookup_candidate[p] = intake_open[p] && intake_tcp[p] && !lookup_valid && !lookup_busy;
      policy_accept[p] = intake_open[p] && !intake_tcp[p];
    end

    lookup_grant = 4'(round_robin({1'b0, lookup_candidate}, {1'b0, lookup_turn}, 4));

    lookup_picked = '0;
    for (int p = 0; p < 4; p++) begin
      if (lookup_pick[p]) lookup_picked = lookup_picked | intake[p];
      intake_take[p] = lookup_pick[p] || policy_accept[p] || (intake_valid[p] && stale_request[p]);
    end
  end

  always_ff @(posedge clk) begin
    lookup_pick <= lookup_grant;
    lookup_busy <= lookup_grant != '0;
    if (lookup_pick != '0) lookup_turn <= {lookup_pick[2:0], lookup_pick[3]};

    if (lookup_ready) lookup_valid <= 1'b0;
    if ((lookup_pick & ~restart) != '0) lookup_valid <= 1'b1;
    if (lookup_pick != '0) begin
      lookup <= lookup_picked;
      lookup.arrival <= now_cycles;
    end

    for (int p = 0; p < 4; p++) begin
      policy_valid[p] <= policy_accept[p];
      policy_pass[p] <= intake_policy_pass[p];
    end

    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_pick <= '0;
      lookup_busy <= 1'b0;
      lookup_turn <= 4'b0001;
      policy_valid <= '0;
    end
  end

  // banks
  logic [3:0] bank_op_valid;
  logic [3:0] bank_op_ready;
  bank_op_t bank_op [4];
  logic [3:0] bank_hold;
  logic [3:0] bank_verdict_valid;
  verdict_t bank_verdict [4];
  request_t bank_verdict_request [4];
  logic [3:0] bank_miss_valid;
  request_t bank_miss [4];
  logic [3:0] bank_evict_valid;
  eviction_t bank_evict [4];
  logic [3:0] bank_done_valid;
  bank_op_kind_t bank_done_kind [4];
  logic [3:0] bank_age_valid;
  logic [3:0] bank_age_present;
  logic [3:0] bank_age_expired;
  logic [3:0] bank_move_placed;
  logic [3:0] bank_move_valid;
  meter_move_t bank_move [4];
  logic [3:0] bank_move_taken;
  logic record_push_valid;
  logic [3:0] record_push_index;
  logic [31:0] record_push_word;
  logic record_push_last;
  logic record_room;
  logic record_hold;
  meter_config_t meter_settings;

  logic [4:0] source_valid;
  logic [4:0] source_pop;
  verdict_t source [5];
  logic [4:0][3:0] source_port;
  logic [3:0][1:0] head_count;

  for (genvar b = 0; b < 4; b++) begin : banks
    logic [4:0] queue_count;
    logic queue_room;
    logic queue_valid;
    logic queue_pop;
    verdict_t queue_head;

    // each bank takes its own copy of the settings, so the register block's
    // fan-out is a route between flip-flops and a change arrives a cycle later
    config_t bank_settings;
    meter_config_t bank_meter_settings;
    always_ff @(posedge clk) begin
      bank_settings <= settings;
      bank_meter_settings <= meter_settings;
    end

    bank #(.BANK(2'(b)), .METER(METER)) u_bank (
      .clk,
      .reset,
      .op_valid(bank_op_valid[b]),
      .op_ready(bank_op_ready[b]),
      .op(bank_op[b]),
      .hold(bank_hold[b]),
      .settings(bank_settings),
      .now_seconds(now_seconds[15:0]),
      .now_units,
      .meter_settings(bank_meter_settings),
      .verdict_valid(bank_verdict_valid[b]),
      .verdict(bank_verdict[b]),
      .verdict_request(bank_verdict_request[b]),
      .miss_valid(bank_miss_valid[b]),
      .miss(bank_miss[b]),
      .evict_valid(bank_evict_valid[b]),
      .evict(bank_evict[b]),
      .done_valid(bank_done_valid[b]),
      .done_kind(bank_done_kind[b]),
      .age_valid(bank_age_valid[b]),
      .age_present(bank_age_present[b]),
      .age_expired(bank_age_expired[b]),
      .move_placed(bank_move_placed[b]),
      .move_valid(bank_move_valid[b]),
      .move(bank_move[b]),
      .move_taken(bank_move_taken[b])
    );

    // the bank stops issuing with room left for every op already in flight
    ctx_fifo #(.WIDTH($bits(verdict_t)), .DEPTH_LOG2(4), .FLAG_REGISTERS(1)) u_queue (
      .clk,
      .reset,
      .write_valid(bank_verdict_valid[b]),
      .write_ready(queue_room),
      .write_data(bank_verdict[b]),
      .read_valid(queue_valid),
      .read_ready(queue_pop),
      .read_data(queue_head),
      .count(queue_count)
    );

    // the head buffer takes the merge's pop, so no pop reaches the queue
    // pointers in the cycle of the grant; it sits behind the queue and does
    // not change the room the hold leaves
    // the port of each verdict is stored decoded and reads as zero while the
    // buffer is empty, so each of the merge's requests is a flip-flop
    ctx_fifo #(.WIDTH($bits(verdict_t) + 4), .DEPTH_LOG2(1), .OUTPUT_REGISTER(1), .FLAG_REGISTERS(1),
               .CLEAR_BITS(4)) u_head (
      .clk,
      .reset,
      .write_valid(queue_valid),
      .write_ready(queue_pop),
      .write_data({queue_head, 4'(1 << queue_head.port)}),
      .read_valid(source_valid[b]),
      .read_ready(source_pop[b]),
      .read_data({source[b], source_port[b]}),
      .count(head_count[b])
    );

    always_ff @(posedge clk) bank_hold[b] <= queue_count >= 5'd8;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!reset && bank_verdict_valid[b])
        assert (queue_room) else $error("bank %0d: verdict queue overflow", b);
    end
`endif

  end

  // cold tier
  logic cold_verdict_valid;
  logic cold_verdict_ready;
  verdict_t cold_verdict;
  request_t cold_verdict_request;

  config_t cold_settings;
  always_ff @(posedge clk) cold_settings <= settings;

  cold_unit #(.TAG_CLEAR_SETS(TAG_CLEAR_SETS), .METER(METER)) u_cold (
    .clk,
    .reset,
    .lookup_valid,
    .lookup_ready,
    .lookup,
    .bank_op_valid,
    .bank_op_ready,
    .bank_op,
    .bank_miss_valid,
    .bank_miss,
    .bank_evict_valid,
    .bank_evict,
    .bank_done_valid,
    .bank_done_kind,
    .bank_age_valid,
    .bank_age_present,
    .bank_age_expired,
    .verdict_valid(cold_verdict_valid),
    .verdict_ready(cold_verdict_ready),
    .verdict(cold_verdict),
    .verdict_request(cold_verdict_request),
    .settings(cold_settings),
    .now_seconds(now_seconds[15:0]),
    .now_seconds32(now_seconds),
    .age_interval,
    .meter_idle_timeout(meter_settings.idle_timeout),
    .age_position_write,
    .age_position_value,
    .age_position,
    .aged_pulse,
    .flush_start,
    .flush_busy,
    .engine_fault,
    .fault_clear,
    .tags_kept,
    .tag_clear_done,
    .sdram_command_valid,
    .sdram_command_ready,
    .sdram_command,
    .sdram_read_valid,
    .sdram_read_ready,
    .sdram_read,
    .sdram_write_done_valid,
    .sdram_write_done_id,
    .move_valid(bank_move_valid),
    .move(bank_move),
    .move_placed(bank_move_placed),
    .move_taken(bank_move_taken),
    .record_push_valid,
    .record_push_index,
    .record_push_word,
    .record_push_last,
    .record_room,
    .record_hold
  );

  // The trace ports serve the testbench alone. They are tied off in
  // synthesis because the context core is mapped as a module of its own,
  // where unread outputs are not trimmed.
`ifdef SYNTHESIS
  assign trace_valid = '0;
  assign trace_now = '0;
  assign trace_policy_valid = 1'b0;
  assign trace_policy_verdict = '0;
  assign trace_policy_request = '0;

  for (genvar b = 0; b < 4; b++) begin : traces
    assign trace_request[b] = '0;
    assign trace_verdict[b] = '0;
  end
`else
  for (genvar b = 0; b < 4; b++) begin : traces
    assign trace_valid[b] = bank_verdict_valid[b];
    assign trace_request[b] = bank_verdict_request[b];
    assign trace_verdict[b] = bank_verdict[b];
  end

  assign trace_now = seconds_delay[3];
  assign trace_policy_valid = cold_verdict_valid && cold_verdict_ready;
  assign trace_policy_verdict = cold_verdict;
  assign trace_policy_request = cold_verdict_request;
`endif

  logic [1:0] cold_count;
  ctx_fifo #(.WIDTH($bits(verdict_t) + 4), .DEPTH_LOG2(1), .OUTPUT_REGISTER(1), .FLAG_REGISTERS(1),
             .CLEAR_BITS(4)) u_cold_verdicts (
    .clk,
    .reset,
    .write_valid(cold_verdict_valid),
    .write_ready(cold_verdict_ready),
    .write_data({cold_verdict, 4'(1 << cold_verdict.port)}),
    .read_valid(source_valid[4]),
    .read_ready(source_pop[4]),
    .read_data({source[4], source_port[4]}),
    .count(cold_count)
  );

  // merge into the reorder of each port: class policy first, then the banks
  // and the cold tier in turn
  // every source is a buffer output and every result is registered, so the
  // grant runs from flip-flops to flip-flops
  // the turn is kept as the set of sources ahead of each source, which keeps
  // a grant two LUTs deep, and the result is an and-or of the sources
  logic [3:0] result_valid;
  logic [3:0][SEQUENCE_BITS-1:0] result_sequence;
  logic [3:0] result_pass;
  reason_t result_reason [4];
  logic [3:0][4:0][4:0] merge_ahead;
  logic [3:0][4:0] merge_grant;
  verdict_t merge_pick [4];
  logic [3:0] merge_stale;
  request_t policy_request [4];

  // the two-place buffers are read through their valid and ready only, the
  // tag buffers move with the intake buffers beside them, and the merge sees
  // a head's valid bit through its port bits
  logic unused_counts;
  assign unused_counts = ^{intake_count, intake_tag_count, intake_tag_room, intake_tag_valid, head_count,
                           cold_count, source_valid, merge_pick[0].port, merge_pick[1].port, merge_pick[2].port,
                           merge_pick[3].port, merge_pick[0].epoch, merge_pick[1].epoch, merge_pick[2].epoch,
                           merge_pick[3].epoch};

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) if (policy_accept[p]) policy_request[p] <= intake[p];
  end

  // sources ahead of each source when the turn follows the given source
  function automatic logic [4:0][4:0] ahead_after(int granted);
    logic [4:0][4:0] ahead;
    for (int winner = 0; winner < 5; winner++)
      for (int s = 0; s < 5; s++)
        ahead[winner][s] = (s - granted + 4) % 5 < (winner - granted + 4) % 5;
    return ahead;
  endfunction

  always_comb begin
    source_pop = '0;
    for (int p = 0; p < 4; p++) begin
      logic [4:0] requests;
      for (int s = 0; s < 5; s++) requests[s] = source_port[s][p];
      for (int s = 0; s < 5; s++)
        merge_grant[p][s] = !policy_valid[p] && requests[s] && (requests & merge_ahead[p][s]) == '0;
      source_pop = source_pop | merge_grant[p];

      merge_pick[p] = '0;
      merge_stale[p] = 1'b0;
      for (int s = 0; s < 5; s++) begin
        merge_pick[p] = merge_pick[p] | (source[s] & {$bits(verdict_t){merge_grant[p][s]}});
        merge_stale[p] = merge_stale[p] | (merge_grant[p][s] && source[s].epoch != epoch_seen[p]);
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 5; s++)
      if (!reset)
        assert (source_port[s] == (source_valid[s] ? 4'(1 << source[s].port) : 4'b0000))
          else $error("merge source %0d: port bits differ from its head", s);
  end
`endif

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (policy_valid[p]) begin
        result_valid[p] <= !restart[p];
        result_sequence[p] <= policy_request[p].sequence_number;
        result_pass[p] <= policy_pass[p];
        result_reason[p] <= REASON_POLICY_CLASS;
      end else begin
        result_valid[p] <= merge_grant[p] != '0 && !merge_stale[p];
        result_sequence[p] <= merge_pick[p].sequence_number;
        result_pass[p] <= merge_pick[p].pass;
        result_reason[p] <= merge_pick[p].reason;
      end
      for (int s = 0; s < 5; s++) if (merge_grant[p][s]) merge_ahead[p] <= ahead_after(s);
      stale_epoch_pulse[p] <= merge_stale[p];
    end
    if (reset) begin
      result_valid <= '0;
      stale_epoch_pulse <= '0;
      merge_ahead <= {4{ahead_after(4)}};
    end
  end

  // reorder per port
  logic [15:0] deadline_cycles;
  logic deadline_pass;
  always_ff @(posedge clk) begin
    deadline_cycles <= settings.deadline_cycles;
    deadline_pass <= settings.deadline_pass;
  end

  logic [3:0] reorder_valid;
  assign verdict_valid = reorder_valid & ~epoch_change & {4{!reset}};

  // verdict_ready goes to the reorder ungated, because it comes from the full
  // compare of the port's verdict FIFO; a take the reorder counts in the cycle
  // of an epoch change or a reset is undone by the restart that follows
  for (genvar p = 0; p < 4; p++) begin : ports
    verdict_reorder #(.PORT(2'(p))) u_reorder (
      .clk,
      .reset,
      .restart(restart[p]),
      .epoch(epoch_seen[p]),
      .now_cycles,
      .deadline_cycles,
      .deadline_pass,
      .allocate_valid(allocate_valid[p]),
      .allocate_ready(allocate_ready[p]),
      .allocate_sequence(allocate_sequence[p]),
      .allocate_arrival(allocate_arrival[p]),
      .result_valid(result_valid[p]),
      .result_sequence(result_sequence[p]),
      .result_pass(result_pass[p]),
      .result_reason(result_reason[p]),
      .verdict_valid(reorder_valid[p]),
      .verdict_ready(verdict_ready[p]),
      .verdict(verdict[p]),
      .late_pulse(late_verdict_pulse[p]),
      .oldest_age(oldest_unresolved_age[p])
    );
  end

  // variant registers
  if (METER) begin : meter
    logic [2:0] moves_started;
    always_ff @(posedge clk)
      moves_started <= reset ? 3'd0 : 3'(bank_move_placed[0]) + 3'(bank_move_placed[1])
                                     + 3'(bank_move_placed[2]) + 3'(bank_move_placed[3]);

    meter_registers u_registers (
      .clk,
      .register_reset,
      .ext_request,
      .ext_write,
      .ext_address,
      .ext_write_data,
      .ext_acknowledge,
      .ext_refused,
      .ext_read_data,
      .ext_event,
      .moves_started,
      .meter_settings,
      .record_push_valid,
      .record_push_index,
      .record_push_word,
      .record_push_last,
      .record_room,
      .record_hold
    );
  end else begin : firewall
    // the firewall has no variant registers: reads give zero and writes are refused
    always_ff @(posedge clk)
      if (register_reset) begin
        ext_acknowledge <= 1'b0;
        ext_refused <= 1'b0;
      end else begin
        ext_acknowledge <= ext_request;
        ext_refused <= ext_write;
      end

    assign ext_read_data = '0;
    assign ext_event = 1'b0;
    assign meter_settings = '0;
    assign record_room = 1'b0;
  end

endmodule
