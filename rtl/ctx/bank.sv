module bank import ct_pkg::*; #(
  parameter logic [1:0] BANK = 2'd0,
  parameter bit METER = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic op_valid,
  output logic op_ready,
  input  bank_op_t op,
  input  logic hold,
  input  config_t settings,
  input  logic [15:0] now_seconds,
  input  logic [23:0] now_units,
  input  meter_config_t meter_settings,
  output logic verdict_valid,
  output verdict_t verdict,
  output request_t verdict_request,
  output logic miss_valid,
  output request_t miss,
  output logic evict_valid,
  output eviction_t evict,
  output logic done_valid,
  output bank_op_kind_t done_kind,
  output logic age_valid,
  output logic age_present,
  output logic age_expired,
  output logic move_placed,
  output logic move_valid,
  output meter_move_t move,
  input  logic move_taken
);

  // stages: 0 address, 1 block RAM read, 2 output register and forward,
  // 3 tag compare and first engine stage, 4 and 5 engine, 6 result, 7 write

  typedef struct packed {
    logic valid;
    bank_op_kind_t kind;
    logic [ENTRY_BITS-1:0] index;
  } stage_t;

  typedef struct packed {
    logic valid;
    logic [ENTRY_BITS-1:0] index;
  } written_t;

  typedef struct packed {
    logic valid;
    bank_op_kind_t kind;
    logic [ENTRY_BITS-1:0] index;
    logic write;
    hot_entry_t result;
    logic verdict_pass;
    reason_t verdict_reason;
    logic hit;
    logic expired;
    logic evict;
    eviction_t eviction;
    logic move;
    meter_move_t move_counts;
  } commit_t;

  typedef struct packed {
    logic [HOT_TAG_MID_BITS-1:0] tag_mid;
    sector_t sector;
    logic [1:0] way;
    logic dirty;
  } fill_t;

  function automatic logic tag_match(hot_entry_t entry, key_t mkey);
    logic [116:0] wide;
    firewall_sector_t hot;
    wide = 117'(mkey);
    hot = entry.sector;
    return entry.valid && entry.tag_mid == wide[77:12] && hot.tag_high == wide[104:78]
        && hot.tag_vlan == wide[116:105];
  endfunction

  stage_t stage_0, stage_1, stage_2, stage_3, stage_4, stage_5, stage_6;
  request_t request_0;
  key_t key_1, key_2, key_3;
  logic [1:0] way_0, way_1, way_2, way_3;
  logic age_3;
  hot_entry_t entry_3, entry_4, entry_5;
  logic hit_4, hit_5;
  logic expired_4, expired_5;
  logic lookup_5;
  logic other_write_5, evict_5;
  hot_entry_t result_6, outcome_6;
  logic hit_6, expired_6, other_write_6, evict_6;
  logic engine_commit_6;
  logic engine_pass_6;
  reason_t engine_reason_6;
  commit_t commit;
  written_t written_1;

  // clear sweep after reset
  logic clearing;
  logic clear_tail;
  logic [ENTRY_BITS-1:0] clear_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_tail <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == '1) clearing <= 1'b0;
    end else begin
      clear_tail <= 1'b0;
    end
  end

  // issue and interlock
  // an op waits in the address stage while an earlier op to its entry is in
  // stages 1 to 4, so that at its forward stage the newest copy is either in
  // the write stage or among the last two writes; settles neither wait nor
  // cause a wait because they never read or write the entry
  function automatic logic conflicts(stage_t younger, stage_t older);
    return older.valid && older.kind != OP_SETTLE && younger.kind != OP_SETTLE
        && older.index == younger.index;
  endfunction

  // the compares are made as an op enters the address stage and then shift
  // with the pipeline, so the stall comes straight from flip-flops
  logic [4:1] conflict_0;
  logic advance;
  assign advance = stage_0.valid && conflict_0 == '0 && !hold;
  assign op_ready = !clear_tail && (!stage_0.valid || advance);

  stage_t incoming;
  always_comb begin
    incoming.valid = op_valid && op_ready;
    incoming.kind = op.kind;
    incoming.index = (op.kind == OP_FLUSH) ? op.flush_entry : op.request.mkey[11:2];
  end

  // an op can enter past a valid address stage only as that stage advances,
  // so the compare with stage 0 needs no term for the advance
  // kept as a net so that the compares are not merged behind op_ready
  (* keep *) logic [4:1] conflict_incoming;
  assign conflict_incoming = {conflicts(incoming, stage_3), conflicts(incoming, stage_2),
                              conflicts(incoming, stage_1), conflicts(incoming, stage_0)};

  always_ff @(posedge clk) begin
    if (reset) conflict_0 <= '0;
    else conflict_0 <= op_ready ? conflict_incoming : {conflict_0[3:1], 1'b0};
  end

  // the address stage keeps only the request fields of the engine and the key
  always_ff @(posedge clk) begin
    if (op_ready) begin
      stage_0 <= incoming;
      request_0 <= op.request;
      way_0 <= op.fill_way;
    end
    key_1 <= request_0.mkey;
    key_2 <= key_1;
    key_3 <= key_2;
    way_1 <= way_0;
    way_2 <= way_1;
    way_3 <= way_2;
    age_3 <= stage_2.kind == OP_AGE;
    stage_1 <= stage_0;
    stage_1.valid <= advance;
    stage_2 <= stage_1;
    stage_3 <= stage_2;
    stage_4 <= stage_3;
    stage_5 <= stage_4;
    stage_6 <= stage_5;
    if (reset) begin
      stage_0.valid <= 1'b0;
      stage_1.valid <= 1'b0;
      stage_2.valid <= 1'b0;
      stage_3.valid <= 1'b0;
      stage_4.valid <= 1'b0;
      stage_5.valid <= 1'b0;
      stage_6.valid <= 1'b0;
    end
  end

  // op store
  // ops retire in issue order with at most eight in flight, so a slot written
  // at issue is read back by a counter in the result stage; the request is
  // registered into the write stage, so the bank outputs come from flip-flops.
  // The next free slot is written whenever an op is offered, accepted or not,
  // which keeps op_ready off the write enables; with eight in flight it is
  // never a slot that is still to be read
  request_t request_memory [16];
  fill_t fill_memory [16];
  logic [3:0] issue_slot;
  logic [3:0] result_slot;

  always_ff @(posedge clk) begin
    if (op_valid) begin
      request_memory[issue_slot] <= op.request;
      fill_memory[issue_slot] <= {op.request.mkey[77:12], op.fill_sector, op.fill_way, op.fill_dirty};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_slot <= '0;
      result_slot <= '0;
    end else begin
      if (incoming.valid) issue_slot <= issue_slot + 1'b1;
      if (stage_6.valid) result_slot <= result_slot + 1'b1;
    end
  end

  // entry store
  fill_t fill;
  hot_entry_t final_6;
  hot_entry_t read_entry;
  logic write_enable;
  logic [ENTRY_BITS-1:0] write_index;
  hot_entry_t write_entry;

  assign fill = fill_memory[result_slot];
  assign final_6 = (stage_6.kind == OP_FILL) ? {1'b1, fill.dirty, fill.way, fill.tag_mid, fill.sector}
                                             : outcome_6;

  // the result is held at zero during the clear sweep
  assign write_enable = clearing || (commit.valid && commit.write);
  assign write_index = clearing ? clear_index : commit.index;
  assign write_entry = commit.result;

  entry_ram u_ram (
    .clk,
    .read_index(stage_0.index),
    .read_data(read_entry),
    .write_enable,
    .write_index,
    .write_data(write_entry)
  );

  // forward the newest copy: write stage, then the two writes the read missed
  // every result enters a four-place history as it moves to the write stage,
  // so the three copies are read from one small memory by place, chosen by
  // index compares made a cycle ahead against the ops that will hold them
  hot_entry_t history [4];
  logic [1:0] history_place;
  logic forward_hit;
  logic [1:0] forward_place;

  always_ff @(posedge clk) begin
    history[history_place] <= final_6;
    history_place <= reset ? 2'd0 : history_place + 1'b1;
  end

  always_ff @(posedge clk) begin
    logic match_commit, match_written_1, match_written_2;
    match_commit = stage_6.valid && (engine_commit_6 || other_write_6)
        && stage_6.index == stage_1.index;
    match_written_1 = commit.valid && commit.write && commit.index == stage_1.index;
    match_written_2 = written_1.valid && written_1.index == stage_1.index;
    forward_hit <= match_commit || match_written_1 || match_written_2;
    if (match_commit) forward_place <= history_place;
    else if (match_written_1) forward_place <= history_place - 2'd1;
    else forward_place <= history_place - 2'd2;
  end

  hot_entry_t forwarded;
  assign forwarded = forward_hit ? history[forward_place] : read_entry;

  always_ff @(posedge clk) begin
    entry_3 <= forwarded;
    written_1.valid <= commit.valid && commit.write;
    written_1.index <= commit.index;
    if (reset) begin
      written_1.valid <= 1'b0;
    end
  end

  // tag compare. OP_AGE knows its key only up to bit 77 from the tag sector,
  // so it names the context by its way instead of the high tag
  always_ff @(posedge clk) begin
    entry_4 <= entry_3;
    hit_4 <= age_3 ? entry_3.valid && entry_3.tag_mid == key_3[77:12] && entry_3.way == way_3
        : tag_match(entry_3, key_3);
    entry_5 <= entry_4;
    hit_5 <= hit_4;
    expired_5 <= expired_4;
    lookup_5 <= stage_4.kind == OP_LOOKUP;
  end

  // engine
  logic engine_pass;
  reason_t engine_reason;
  logic engine_write;
  sector_t engine_sector_6;

  logic engine_move_valid;
  meter_move_t engine_move;
  logic move_full;
  meter_move_t move_held;

  if (METER) begin : meter
    logic engine_move_claim;
    logic move_busy;
    logic lookup_4;

    // the engine takes the tag compare from hit_4, so that no engine path
    // starts at the compare
    always_ff @(posedge clk) lookup_4 <= stage_3.valid && stage_3.kind == OP_LOOKUP;

    meter_engine u_engine (
      .clk,
      .request(request_0),
      .forward_sector(forwarded.sector),
      .sector(entry_3.sector),
      .now_seconds,
      .now_units,
      .meter_settings,
      .context_present(lookup_4 && hit_4),
      .expired(expired_4),
      .pass(engine_pass),
      .reason(engine_reason),
      .write(engine_write),
      .new_sector(engine_sector_6),
      .move_free(!move_busy),
      .move_claim(engine_move_claim),
      .move_valid(engine_move_valid),
      .move(engine_move)
    );

    // move register
    // the credit is taken in stage 5, where the move is decided, and covers
    // the move on its way to the register, so two moves never meet in it
    always_ff @(posedge clk) begin
      if (reset) begin
        move_busy <= 1'b0;
        move_full <= 1'b0;
      end else begin
        if (engine_move_claim) move_busy <= 1'b1;
        else if (move_taken && move_full) move_busy <= 1'b0;
        if (move_placed) move_full <= 1'b1;
        else if (move_taken) move_full <= 1'b0;
      end
      if (move_placed) move_held <= commit.move_counts;
    end
  end else begin : firewall
    sector_t engine_sector;

    firewall_engine u_engine (
      .clk,
      .request(request_0),
      .forward_sector(forwarded.sector),
      .sector(entry_3.sector),
      .context_present(stage_3.kind == OP_LOOKUP && tag_match(entry_3, key_3)),
      .allocate_allowed(stage_3.kind == OP_LOOKUP),
      .now_seconds,
      .settings,
      .expired(expired_4),
      .pass(engine_pass),
      .reason(engine_reason),
      .write(engine_write),
      .new_sector(engine_sector)
    );
    always_ff @(posedge clk) engine_sector_6 <= engine_sector;
    assign engine_move_valid = 1'b0;
    assign engine_move = '0;
    assign move_full = 1'b0;
    assign move_held = '0;
  end

  // write and eviction decisions of fill, flush and age
  always_ff @(posedge clk) begin
    other_write_5 <= 1'b0;
    evict_5 <= 1'b0;
    unique case (stage_4.kind)
      OP_FILL: begin
        other_write_5 <= 1'b1;
        evict_5 <= entry_4.valid && entry_4.dirty;
      end
      OP_FLUSH: begin
        other_write_5 <= entry_4.valid && entry_4.dirty;
        evict_5 <= entry_4.valid && entry_4.dirty;
      end
      OP_AGE: begin
        other_write_5 <= hit_4 && expired_4;
        evict_5 <= hit_4 && expired_4 && entry_4.dirty;
      end
      default: ;
    endcase
  end

  // result stage
  // one result per op, and the engine decision reaches only the write enable
  // the engine returns the sector unchanged for every op it does not update,
  // and a fill keeps the entry it replaces for its eviction and takes its new
  // entry from the op store
  logic engine_commit;
  assign engine_commit = lookup_5 && hit_5 && engine_write;

  always_ff @(posedge clk) begin
    hit_6 <= hit_5;
    expired_6 <= expired_5;
    other_write_6 <= other_write_5;
    evict_6 <= evict_5;
    engine_commit_6 <= engine_commit;
    engine_pass_6 <= engine_pass;
    engine_reason_6 <= engine_reason;
    result_6 <= entry_5;
    if (lookup_5) begin
      result_6.valid <= 1'b1;
      result_6.dirty <= 1'b1;
    end else begin
      if (stage_5.kind == OP_AGE) result_6.valid <= 1'b0;
      if (stage_5.kind != OP_FILL) result_6.dirty <= 1'b0;
    end
  end

  // the firewall engine's sector is registered here, the meter engine's comes
  // from its own stage 6
  always_comb begin
    outcome_6 = result_6;
    outcome_6.sector = engine_sector_6;
  end

  // write stage
  always_ff @(posedge clk) begin
    commit.valid <= stage_6.valid && !reset;
    commit.kind <= stage_6.kind;
    commit.index <= stage_6.index;
    commit.hit <= hit_6;
    commit.expired <= expired_6;
    commit.verdict_pass <= engine_pass_6;
    commit.verdict_reason <= engine_reason_6;
    commit.evict <= evict_6;
    commit.write <= engine_commit_6 || other_write_6;
    commit.result <= final_6;
    if (reset || clearing) commit.result <= '0;
    commit.eviction.set_index <= {result_6.tag_mid[2:0], stage_6.index, BANK};
    commit.eviction.way <= result_6.way;
    commit.eviction.sector <= outcome_6.sector;
    commit.move <= engine_commit_6 && engine_move_valid;
    commit.move_counts <= engine_move;
    commit.move_counts.set_index <= {result_6.tag_mid[2:0], stage_6.index, BANK};
    commit.move_counts.way <= result_6.way;
  end

  // outputs
  // key bits 11:2 of a lookup, settle or age are its entry index
  request_t request_7;
  always_ff @(posedge clk) begin
    request_7 <= request_memory[result_slot];
    request_7.mkey[11:2] <= stage_6.index;
  end

  always_comb begin
    logic evaluated;
    evaluated = (commit.kind == OP_LOOKUP && commit.hit) || commit.kind == OP_SETTLE;
    verdict_valid = commit.valid && evaluated;
    verdict.epoch = request_7.epoch;
    verdict.sequence_number = request_7.sequence_number;
    verdict.port = request_7.port;
    verdict.reason = commit.verdict_reason;
    verdict.pass = commit.verdict_pass;
    verdict_request = request_7;
    miss_valid = commit.valid && commit.kind == OP_LOOKUP && !commit.hit;
    miss = request_7;
    evict_valid = commit.valid && commit.evict;
    evict = commit.eviction;
    done_valid = commit.valid;
    done_kind = commit.kind;
    age_valid = commit.valid && commit.kind == OP_AGE;
    age_present = commit.hit;
    age_expired = commit.expired;
    move_placed = commit.valid && commit.move;
    move_valid = move_full;
    move = move_held;
  end

`ifndef SYNTHESIS
  // no earlier op to the same entry may sit in stages 3 to 6 at the forward stage
  always_ff @(posedge clk) begin
    if (!reset && stage_2.valid) begin
      assert (!conflicts(stage_2, stage_3) && !conflicts(stage_2, stage_4)
              && !conflicts(stage_2, stage_5) && !conflicts(stage_2, stage_6))
        else $error("bank %0d: entry %0d forwarded from an engine stage", BANK, stage_2.index);
    end
  end

  // the slot written on every offer must not hold an op still in flight
  always_ff @(posedge clk) begin
    if (!reset && op_valid) begin
      assert (4'(issue_slot - result_slot) < 4'd8)
        else $error("bank %0d: op store slot %0d written while in flight", BANK, issue_slot);
    end
  end
`endif

endmodule
