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
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] resolved;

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
  logic [15:0] age_arrival;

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

  // output buffer of two places, so that verdict_ready stops here
  logic [1:0] output_count;
  verdict_t output_place [2];
  logic output_read;
  logic output_write;
  logic output_take;
  logic output_room;
  logic emit;
  verdict_t emitted;

  // head and deadline
  // the head's arrival is read a cycle ahead, and the compare waits a cycle
  // after the head moves or its slot is written, so the deadline verdict
  // follows the deadline by one or two cycles
  logic deadline_passed;
  logic [15:0] head_arrival;
  logic head_arrival_fresh;
  logic [15:0] head_elapsed;
  logic head_present;
  logic head_deadline;
  assign head_elapsed = now_cycles - head_arrival;
  assign head_present = window_count != '0;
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
  logic check_valid;
  slot_t check_sequence;
  logic check_pass;
  reason_t check_reason;
  logic check_pending;
  logic check_window;
  logic check_late;
  logic check_resolves;
  logic check_frees;

  assign check_window = {1'b0, slot_t'(check_sequence - head_slot)} < window_count;
  assign check_frees = check_valid && check_pending;
  assign check_late = !check_window || (emit && head_deadline && head_slot == check_sequence);
  assign check_resolves = check_frees && !check_late;

  always_ff @(posedge clk) begin
    check_sequence <= result_sequence;
    check_pass <= result_pass;
    check_reason <= result_reason;
    check_pending <= (pending[result_sequence] && !(check_frees && check_sequence == result_sequence))
        || (allocate_fire && tail_slot == result_sequence);
    if (reset || restart) check_valid <= 1'b0;
    else check_valid <= result_valid;
  end

  // slot and pointer state
  slot_t head_next_slot;
  slot_t oldest_next_slot;
  logic oldest_advance;
  assign head_next_slot = head_slot + 1'b1;
  assign oldest_next_slot = oldest_slot + 1'b1;
  assign oldest_advance = span_count != '0 && !oldest_pending_bit;

  always_ff @(posedge clk) begin
    if (allocate_fire) begin
      arrival_head_copy[tail_slot] <= allocate_arrival;
      arrival_age_copy[tail_slot] <= allocate_arrival;
    end
    head_arrival <= arrival_head_copy[head_slot];
    age_arrival <= arrival_age_copy[oldest_slot];
    if (check_resolves) result_store[check_sequence] <= {check_reason, check_pass};
  end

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
    if (reset || restart) begin
      head <= '0;
      tail <= '0;
      oldest <= '0;
      window_count <= '0;
      span_count <= '0;
      occupied_count <= '0;
      head_resolved_bit <= 1'b0;
      oldest_pending_bit <= 1'b0;
      late_pulse <= 1'b0;
      deadline_passed <= 1'b0;
      head_arrival_fresh <= 1'b0;
      allocate_ready <= 1'b1;
    end else begin
      logic [SEQUENCE_BITS:0] occupied_next;
      logic [SEQUENCE_BITS:0] span_next;
      logic [SEQUENCE_BITS-1:0] head_look;
      logic head_bit;
      logic [SEQUENCE_BITS-1:0] oldest_look;
      logic oldest_bit;

      head <= head + pointer_t'(emit);
      tail <= tail + pointer_t'(allocate_fire);
      oldest <= oldest + pointer_t'(oldest_advance);
      window_count <= window_count + (SEQUENCE_BITS + 1)'(allocate_fire) - (SEQUENCE_BITS + 1)'(emit);
      span_next = span_count + (SEQUENCE_BITS + 1)'(allocate_fire) - (SEQUENCE_BITS + 1)'(oldest_advance);
      occupied_next = occupied_count + (SEQUENCE_BITS + 1)'(allocate_fire) - (SEQUENCE_BITS + 1)'(output_take);
      span_count <= span_next;
      occupied_count <= occupied_next;

      // resolved bit of the next head slot, after this cycle's writes
      head_look = emit ? head_next_slot : head_slot;
      head_bit = emit ? resolved[head_next_slot] : head_resolved_bit;
      if (check_resolves && check_sequence == head_look) head_bit = 1'b1;
      if (allocate_fire && tail_slot == head_look) head_bit = 1'b0;
      head_resolved_bit <= head_bit;

      // pending bit of the next oldest slot, after this cycle's writes
      oldest_look = oldest_advance ? oldest_next_slot : oldest_slot;
      oldest_bit = oldest_advance ? pending[oldest_next_slot] : oldest_pending_bit;
      if (check_frees && check_sequence == oldest_look) oldest_bit = 1'b0;
      if (allocate_fire && tail_slot == oldest_look) oldest_bit = 1'b1;
      oldest_pending_bit <= oldest_bit;
      allocate_ready <= !occupied_next[SEQUENCE_BITS] && !(span_next[SEQUENCE_BITS] && oldest_bit);

      late_pulse <= check_frees && check_late;
      head_arrival_fresh <= !emit && !(allocate_fire && tail_slot == head_slot);
      deadline_passed <= head_present && !emit && head_arrival_fresh && head_elapsed >= deadline_cycles;
    end
  end

  // output buffer
  assign output_room = output_count != 2'd2;
  assign verdict_valid = output_count != 2'd0 && !restart;
  assign verdict = output_place[output_read];
  assign output_take = verdict_valid && verdict_ready;

  always_ff @(posedge clk) begin
    if (emit) output_place[output_write] <= emitted;
    if (reset || restart) begin
      output_count <= '0;
      output_read <= 1'b0;
      output_write <= 1'b0;
    end else begin
      output_count <= output_count + 2'(emit) - 2'(output_take);
      if (emit) output_write <= !output_write;
      if (output_take) output_read <= !output_read;
    end
  end

  // oldest unresolved lookup, deadline verdicts included
  // the arrival of a new oldest slot is read in the cycle after the move and
  // used in the next, which gives the same age as a read in the first cycle;
  // a slot allocated in the read cycle counts its age from zero instead
  logic oldest_waiting;
  logic oldest_moved;
  logic oldest_read;
  assign oldest_waiting = span_count != '0 && oldest_pending_bit;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      oldest_moved <= 1'b1;
      oldest_read <= 1'b0;
      oldest_age <= '0;
    end else begin
      oldest_moved <= oldest_advance;
      oldest_read <= oldest_moved && !oldest_advance && !(allocate_fire && tail_slot == oldest_slot);
      if (!oldest_waiting || oldest_moved) oldest_age <= '0;
      else if (oldest_read) oldest_age <= now_cycles - age_arrival;
      else if (oldest_age != 16'hffff) oldest_age <= oldest_age + 1'b1;
    end
  end

`ifndef SYNTHESIS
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
      assert (allocate_ready == (!pending[tail_slot] && !occupied_count[SEQUENCE_BITS]))
        else $error("port %0d: allocation ready differs from slot %0d", PORT, tail_slot);
    end
  end
`endif

endmodule
