module verdict_reorder import ct_pkg::*; #(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic clk,
  input  logic reset,
  input  logic restart,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic [15:0] now_cycles,
  input  logic [15:0] deadline_cycles,
  input  logic deadline_pass,
  input  logic allocate_valid,
  output logic allocate_ready,
  input  logic [SEQUENCE_BITS-1:0] allocate_sequence,
  input  logic [15:0] allocate_arrival,
  input  logic result_valid,
  input  logic [SEQUENCE_BITS-1:0] result_sequence,
  input  logic result_pass,
  input  reason_t result_reason,
  output logic verdict_valid,
  input  logic verdict_ready,
  output verdict_t verdict,
  output logic late_pulse,
  output logic [15:0] oldest_age
);

  localparam int SLOTS = 1 << SEQUENCE_BITS;

  typedef logic [SEQUENCE_BITS-1:0] slot_t;
  typedef logic [SEQUENCE_BITS:0] pointer_t;

  // slot states: free, waiting (pending in the window), resolved (resolved in
  // the window), late (pending behind the head)
  // a pending slot behind the head has had its deadline verdict, so lateness
  // follows from the pointers and needs no bit of its own
  localparam int GROUPS = SLOTS / 16;

  logic [4:0] result_store [SLOTS];
  logic [15:0] arrival_head_copy [SLOTS];
  logic [15:0] arrival_age_copy [SLOTS];

  // head is the next verdict out, tail the next allocation, oldest the
  // oldest slot that may still be pending
  pointer_t head;
  pointer_t tail;
  pointer_t oldest;
  logic [SEQUENCE_BITS:0] window_count;
  logic [SEQUENCE_BITS:0] span_count;
  logic [SEQUENCE_BITS:0] occupied_count;
  logic window_filled;
  logic span_filled;
  logic [15:0] age_arrival;
  logic [15:0] age_arrival_copy;

  slot_t head_slot;
  slot_t tail_slot;
  slot_t oldest_slot;
  assign head_slot = head[SEQUENCE_BITS-1:0];
  assign tail_slot = tail[SEQUENCE_BITS-1:0];
  assign oldest_slot = oldest[SEQUENCE_BITS-1:0];

  // the state bits of the head and oldest slots are kept in flip-flops of
  // their own and updated with every write to those slots
  logic head_resolved_bit;
  logic oldest_pending_bit;

  // allocation
  // a slot is held from its allocation until its verdict leaves the output
  // buffer, or until its late verdict arrives; every pending slot lies in
  // [oldest, tail), so the tail slot is taken exactly when 256 slots are
  // held or oldest is pending 256 slots back
  // allocate_ready is a register loaded from the next state, so it already
  // counts the allocation of the cycle before
  logic allocate_fire;
  assign allocate_fire = allocate_valid && !restart;

  // slot flags
  // each slot keeps two lap bits in distributed RAM, written only by the
  // result check: the lap in which its pending state was cleared, and the lap
  // in which it was resolved; the lap of a slot is the top pointer bit of its
  // latest allocation, so a slot is pending while its free lap differs from
  // it, and resolved while both bits equal it
  // the RAM has no reset, so after a reset or restart every word is set to
  // lap 1 over 16 cycles, one word in all groups at a time, and no slot is
  // taken until the last word is written
  logic clearing;
  logic [3:0] clear_word;
  logic [GROUPS-1:0] flag_write;
  logic [3:0] flag_word;
  logic [1:0] flag_data;
  logic [GROUPS-1:0] flag_at_result;
  logic [GROUPS-1:0][1:0] flag_at_head;
  logic [GROUPS-1:0] flag_at_oldest;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      clearing <= 1'b1;
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 1'b1;
      if (clear_word == 4'd15) clearing <= 1'b0;
    end
  end

  // output buffer of three places, the head always in the first, so the
  // verdict is a flip-flop. verdict_ready comes from the full compare of the
  // port's verdict FIFO beside its pins, so it reaches only the place
  // enables, the count and the taken flag. The room flag and the occupancy
  // count a take a cycle late, which holds the third place in reserve and
  // still passes one verdict a cycle
  logic [1:0] output_count;
  verdict_t output_place [3];
  logic output_take;
  logic output_room;
  logic emit;
  verdict_t emitted;

  // head and deadline
  // the head's arrival is read a cycle ahead and copied from the block RAM
  // output into a register, because the RAM's clock-to-output leaves no time
  // for the subtract and compare; the compare waits two cycles after the head
  // moves or its slot is written, and otherwise follows the deadline by one
  logic deadline_passed;
  logic [15:0] head_arrival;
  logic [15:0] head_arrival_copy;
  logic head_arrival_fresh;
  logic head_arrival_settled;
  logic head_arrival_next;
  logic [15:0] head_elapsed;
  logic head_present;
  logic head_deadline;
  assign head_elapsed = now_cycles - head_arrival_copy;
  assign head_arrival_next = !emit && !(allocate_fire && tail_slot == head_slot);
  assign head_present = window_filled;
  assign head_deadline = head_present && !head_resolved_bit && deadline_passed;
  assign emit = output_room && head_present && (head_resolved_bit || deadline_passed);

  always_comb begin
    emitted.epoch = epoch;
    emitted.sequence_number = head_slot;
    emitted.port = PORT;
    if (head_resolved_bit) begin
      emitted.pass = result_store[head_slot][0];
      emitted.reason = reason_t'(result_store[head_slot][4:1]);
    end else begin
      emitted.pass = deadline_pass;
      emitted.reason = REASON_POLICY_DEADLINE;
    end
  end

  // results, in two steps: the pending bit is read, then the slot is written
  // a verdict that meets its slot's deadline verdict in the same cycle is late
  // the result's place in the window, against the head, and its lap are found
  // in the read step for the pointers of the write step, so the write step
  // starts from flip-flops
  logic check_valid;
  slot_t check_sequence;
  logic check_pass;
  reason_t check_reason;
  logic check_pending;
  logic check_window;
  logic check_at_head;
  logic check_after_head;
  logic check_late;
  logic check_resolves;
  logic check_frees;

  assign check_frees = check_valid && check_pending;
  assign check_late = !check_window || (emit && head_deadline && check_at_head);
  assign check_resolves = check_frees && !check_late;

  // lap of a slot taken in the last 256 allocations
  function automatic logic slot_lap(slot_t slot, pointer_t last);
    return slot < last[SEQUENCE_BITS-1:0] ? last[SEQUENCE_BITS] : !last[SEQUENCE_BITS];
  endfunction

  logic result_lap;
  logic result_free_lap;
  logic check_lap;
  slot_t result_distance;
  logic [SEQUENCE_BITS:0] result_offset;
  assign result_lap = slot_lap(result_sequence, tail);
  assign result_free_lap = flag_at_result[result_sequence[SEQUENCE_BITS-1:4]];
  assign result_distance = result_sequence - head_slot;
  assign result_offset = {1'b0, result_distance};

  // a slot emitted in this cycle leaves the window, and the window is never
  // full while a slot is allocated, so the distance never wraps past it
  always_ff @(posedge clk) begin
    check_sequence <= result_sequence;
    check_pass <= result_pass;
    check_reason <= result_reason;
    check_pending <= (result_free_lap != result_lap && !(check_frees && check_sequence == result_sequence))
        || (allocate_fire && tail_slot == result_sequence);
    check_window <= (!emit || result_distance != '0)
        && (result_offset < window_count || (allocate_fire && result_offset == window_count));
    check_at_head <= result_distance == slot_t'(emit);
    check_after_head <= result_distance == slot_t'(emit) + 1'b1;
    check_lap <= allocate_fire && tail_slot == result_sequence ? tail[SEQUENCE_BITS] : result_lap;
    if (reset || restart) check_valid <= 1'b0;
    else check_valid <= result_valid;
  end

  always_comb begin
    flag_write = '0;
    flag_word = check_sequence[3:0];
    flag_data = {check_resolves ? check_lap : !check_lap, check_lap};
    if (check_frees) flag_write[check_sequence[SEQUENCE_BITS-1:4]] = 1'b1;
    if (clearing) begin
      flag_write = '1;
      flag_word = clear_word;
      flag_data = 2'b11;
    end
  end

  // slot and pointer state
  // the pointers after head and oldest are registers of their own, so the
  // flag reads for the next slot start from flip-flops
  pointer_t head_next;
  pointer_t oldest_next;
  slot_t head_next_slot;
  slot_t oldest_next_slot;
  logic oldest_advance;
  assign head_next_slot = head_next[SEQUENCE_BITS-1:0];
  assign oldest_next_slot = oldest_next[SEQUENCE_BITS-1:0];
  assign oldest_advance = span_filled && !oldest_pending_bit;

  // full spans and occupancy after this cycle, from the counts and a flag
  // for one short of full; neither count exceeds 256
  logic span_almost;
  logic occupied_almost;
  logic output_taken;
  logic span_full_next;
  logic occupied_full_next;
  assign span_full_next = span_count[SEQUENCE_BITS] ? !(oldest_advance && !allocate_fire)
      : span_almost && allocate_fire && !oldest_advance;
  assign occupied_full_next = occupied_count[SEQUENCE_BITS] ? !(output_taken && !allocate_fire)
      : occupied_almost && allocate_fire && !output_taken;

  always_ff @(posedge clk) begin
    if (allocate_fire) begin
      arrival_head_copy[tail_slot] <= allocate_arrival;
      arrival_age_copy[tail_slot] <= allocate_arrival;
    end
    head_arrival <= arrival_head_copy[head_slot];
    head_arrival_copy <= head_arrival;
    age_arrival <= arrival_age_copy[oldest_slot];
    age_arrival_copy <= age_arrival;
    if (check_resolves) result_store[check_sequence] <= {check_reason, check_pass};
  end

  // every read address is a register, and synthesis would otherwise merge all
  // of them into the memory and build it from flip-flops
  for (genvar g = 0; g < GROUPS; g++) begin : flag_groups
    (* ram_style = "distributed" *) logic [1:0] memory [16];

    always_ff @(posedge clk) begin
      if (flag_write[g]) memory[flag_word] <= flag_data;
    end

    assign flag_at_result[g] = memory[result_sequence[3:0]][0];
    assign flag_at_head[g] = memory[head_next_slot[3:0]];
    assign flag_at_oldest[g] = memory[oldest_next_slot[3:0]][0];
  end

  logic [1:0] head_next_flags;
  logic oldest_next_free_lap;
  assign head_next_flags = flag_at_head[head_next_slot[SEQUENCE_BITS-1:4]];
  assign oldest_next_free_lap = flag_at_oldest[oldest_next_slot[SEQUENCE_BITS-1:4]];

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      head <= '0;
      tail <= '0;
      oldest <= '0;
      head_next <= pointer_t'(1);
      oldest_next <= pointer_t'(1);
      span_almost <= 1'b0;
      occupied_almost <= 1'b0;
      window_count <= '0;
      span_count <= '0;
      occupied_count <= '0;
      window_filled <= 1'b0;
      span_filled <= 1'b0;
      head_resolved_bit <= 1'b0;
      oldest_pending_bit <= 1'b0;
      late_pulse <= 1'b0;
      deadline_passed <= 1'b0;
      head_arrival_fresh <= 1'b0;
      head_arrival_settled <= 1'b0;
      allocate_ready <= 1'b0;
    end else begin
      logic [SEQUENCE_BITS:0] occupied_next;
      logic [SEQUENCE_BITS:0] span_next;
      logic [SEQUENCE_BITS:0] window_next;
      logic [SEQUENCE_BITS-1:0] head_look;
      logic head_bit;
      logic [SEQUENCE_BITS-1:0] oldest_look;
      logic oldest_bit;

      head <= head + pointer_t'(emit);
      tail <= tail + pointer_t'(allocate_fire);
      oldest <= oldest + pointer_t'(oldest_advance);
      head_next <= head_next + pointer_t'(emit);
      oldest_next <= oldest_next + pointer_t'(oldest_advance);
      window_next = window_count + (SEQUENCE_BITS + 1)'(allocate_fire) - (SEQUENCE_BITS + 1)'(emit);
      window_count <= window_next;
      window_filled <= window_next != '0;
      span_next = span_count + (SEQUENCE_BITS + 1)'(allocate_fire) - (SEQUENCE_BITS + 1)'(oldest_advance);
      span_filled <= span_next != '0;
      occupied_next = occupied_count + (SEQUENCE_BITS + 1)'(allocate_fire) - (SEQUENCE_BITS + 1)'(output_taken);
      span_count <= span_next;
      occupied_count <= occupied_next;
      span_almost <= span_next == (SEQUENCE_BITS + 1)'(SLOTS - 1);
      occupied_almost <= occupied_next == (SEQUENCE_BITS + 1)'(SLOTS - 1);

      // resolved bit of the next head slot, after this cycle's writes
      head_look = emit ? head_next_slot : head_slot;
      head_bit = emit ? head_next_flags == {2{head_next[SEQUENCE_BITS]}} : head_resolved_bit;
      if (check_resolves && (emit ? check_after_head : check_at_head)) head_bit = 1'b1;
      if (allocate_fire && tail_slot == head_look) head_bit = 1'b0;
      head_resolved_bit <= head_bit;

      // pending bit of the next oldest slot, after this cycle's writes
      oldest_look = oldest_advance ? oldest_next_slot : oldest_slot;
      oldest_bit = oldest_advance ? oldest_next_free_lap != oldest_next[SEQUENCE_BITS] : oldest_pending_bit;
      if (check_frees && check_sequence == oldest_look) oldest_bit = 1'b0;
      if (allocate_fire && tail_slot == oldest_look) oldest_bit = 1'b1;
      oldest_pending_bit <= oldest_bit;
      allocate_ready <= !occupied_full_next && !(span_full_next && oldest_bit)
          && !(clearing && clear_word != 4'd15);

      late_pulse <= check_frees && check_late;
      head_arrival_fresh <= head_arrival_next;
      head_arrival_settled <= head_arrival_fresh && head_arrival_next;
      deadline_passed <= head_present && !emit && head_arrival_settled && head_elapsed >= deadline_cycles;
    end
  end

  // output buffer
  // a place is written on a take, from the place behind it, or while it is
  // free, with the emitted verdict; the place behind is held exactly when
  // the select below picks it, so verdict_ready reaches only the enables.
  // The count is written as logic, not as an add, to keep it off a carry
  // chain
  logic output_up;
  logic output_down;

  assign verdict_valid = output_count != 2'd0 && !restart;
  assign verdict = output_place[0];
  assign output_take = verdict_ready && output_count != 2'd0;
  assign output_up = emit && !output_take;
  assign output_down = output_take && !emit;

  always_ff @(posedge clk) begin
    if (verdict_ready || output_count == 2'd0)
      output_place[0] <= output_count[1] ? output_place[1] : emitted;
    if (verdict_ready || !output_count[1])
      output_place[1] <= output_count == 2'd3 ? output_place[2] : emitted;
    if (verdict_ready || output_count != 2'd3)
      output_place[2] <= emitted;
    if (reset || restart) begin
      output_count <= '0;
      output_taken <= 1'b0;
      output_room <= 1'b1;
    end else begin
      output_count[0] <= output_count[0] ^ (output_up || output_down);
      output_count[1] <= output_count[1]
          ^ ((output_up && output_count[0]) || (output_down && !output_count[0]));
      output_taken <= output_take;
      output_room <= !(output_count == 2'd3 || (output_count == 2'd2 && emit));
    end
  end

  // oldest unresolved lookup, deadline verdicts included
  // the arrival of a new oldest slot is read in the cycle after the move and
  // copied into a register in the next, then used, which gives the same age
  // as a read in the first cycle; a slot allocated in the read cycle counts
  // its age from zero instead
  logic oldest_waiting;
  logic oldest_moved;
  logic oldest_read;
  logic oldest_copied;
  assign oldest_waiting = span_filled && oldest_pending_bit;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      oldest_moved <= 1'b1;
      oldest_read <= 1'b0;
      oldest_copied <= 1'b0;
      oldest_age <= '0;
    end else begin
      oldest_moved <= oldest_advance;
      oldest_read <= oldest_moved && !oldest_advance && !(allocate_fire && tail_slot == oldest_slot);
      oldest_copied <= oldest_read && oldest_waiting && !oldest_advance;
      if (!oldest_waiting || oldest_moved) oldest_age <= '0;
      else if (oldest_copied) oldest_age <= now_cycles - age_arrival_copy;
      else if (oldest_age != 16'hffff) oldest_age <= oldest_age + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // flag vectors as the RAM is meant to give them, for the checks below
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] resolved;

  always_ff @(posedge clk) begin
    if (check_frees) pending[check_sequence] <= 1'b0;
    if (check_resolves) resolved[check_sequence] <= 1'b1;
    if (allocate_fire) begin
      pending[tail_slot] <= 1'b1;
      resolved[tail_slot] <= 1'b0;
    end
    if (reset || restart) begin
      pending <= '0;
      resolved <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && !restart) begin
      if (allocate_fire) begin
        assert (allocate_ready)
          else $error("port %0d: allocation %0d without room", PORT, allocate_sequence);
        assert (allocate_sequence == tail_slot)
          else $error("port %0d: sequence %0d arrived, %0d expected", PORT, allocate_sequence, tail_slot);
      end
      assert (head_resolved_bit == resolved[head_slot] || !head_present)
        else $error("port %0d: head resolved bit differs from slot %0d", PORT, head_slot);
      assert (oldest_pending_bit == pending[oldest_slot] || span_count == '0)
        else $error("port %0d: oldest pending bit differs from slot %0d", PORT, oldest_slot);
      assert (allocate_ready == (!clearing && !pending[tail_slot] && !occupied_count[SEQUENCE_BITS]))
        else $error("port %0d: allocation ready differs from slot %0d", PORT, tail_slot);
      assert (span_full_next == (span_count + (SEQUENCE_BITS + 1)'(allocate_fire)
              - (SEQUENCE_BITS + 1)'(oldest_advance) == (SEQUENCE_BITS + 1)'(SLOTS)))
        else $error("port %0d: span flag differs from the count", PORT);
      assert (occupied_full_next == (occupied_count + (SEQUENCE_BITS + 1)'(allocate_fire)
              - (SEQUENCE_BITS + 1)'(output_taken) == (SEQUENCE_BITS + 1)'(SLOTS)))
        else $error("port %0d: occupancy flag differs from the count", PORT);
      assert (!check_valid || check_pending == pending[check_sequence])
        else $error("port %0d: pending bit of result %0d differs", PORT, check_sequence);
      assert (!check_valid
              || (check_window == ({1'b0, slot_t'(check_sequence - head_slot)} < window_count)
                  && check_at_head == (check_sequence == head_slot)
                  && check_after_head == (check_sequence == head_next_slot)
                  && check_lap == slot_lap(check_sequence, tail)))
        else $error("port %0d: place of result %0d differs from the pointers", PORT, check_sequence);
      assert (window_filled == (window_count != '0) && span_filled == (span_count != '0))
        else $error("port %0d: count flags differ from the counts", PORT);
      assert (!output_room || output_count != 2'd3)
        else $error("port %0d: output room with every place held", PORT);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : flag_checks
    always_ff @(posedge clk) begin
      if (!reset && !restart && !clearing) begin
        for (int w = 0; w < 16; w++) begin
          logic lap;
          lap = slot_lap(slot_t'(g * 16 + w), tail);
          assert ((flag_groups[g].memory[w][0] != lap) == pending[g * 16 + w])
            else $error("port %0d: pending flag of slot %0d differs", PORT, g * 16 + w);
          assert ((flag_groups[g].memory[w] == {2{lap}}) == resolved[g * 16 + w]
                  || {1'b0, slot_t'(slot_t'(g * 16 + w) - head_slot)} >= window_count)
            else $error("port %0d: resolved flag of slot %0d differs", PORT, g * 16 + w);
        end
      end
    end
  end
`endif

endmodule
