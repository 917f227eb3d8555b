module cold_unit import ct_pkg::*; #(
  parameter int TAG_CLEAR_SETS = 32768,
  parameter bit METER = 0,
  parameter int MISS_ENTRIES = 16,
  parameter int POOL_SLOTS = 64,
  parameter int WRITE_BACK_SLOTS = 16,
  parameter int BANK_IN_FLIGHT = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic lookup_valid,
  output logic lookup_ready,
  input  request_t lookup,

  output logic [3:0] bank_op_valid,
  input  logic [3:0] bank_op_ready,
  output bank_op_t bank_op [4],
  input  logic [3:0] bank_miss_valid,
  input  request_t bank_miss [4],
  input  logic [3:0] bank_evict_valid,
  input  eviction_t bank_evict [4],
  input  logic [3:0] bank_done_valid,
  input  bank_op_kind_t bank_done_kind [4],
  input  logic [3:0] bank_age_valid,
  input  logic [3:0] bank_age_present,
  input  logic [3:0] bank_age_expired,

  output logic verdict_valid,
  input  logic verdict_ready,
  output verdict_t verdict,
  output request_t verdict_request,

  input  config_t settings,
  input  logic [15:0] now_seconds,
  input  logic [31:0] now_seconds32,

  input  logic [23:0] age_interval,
  input  logic [14:0] meter_idle_timeout,
  input  logic age_position_write,
  input  logic [SET_BITS-1:0] age_position_value,
  output logic [SET_BITS-1:0] age_position,
  output logic aged_pulse,

  input  logic flush_start,
  output logic flush_busy,
  output logic engine_fault,
  input  logic fault_clear,
  input  logic tags_kept,
  output logic tag_clear_done,

  output logic sdram_command_valid,
  input  logic sdram_command_ready,
  output sdram_command_t sdram_command,
  input  logic sdram_read_valid,
  output logic sdram_read_ready,
  input  sdram_read_t sdram_read,
  input  logic sdram_write_done_valid,
  input  logic [SDRAM_ID_BITS-1:0] sdram_write_done_id,

  input  logic [3:0] move_valid,
  input  meter_move_t move [4],
  input  logic [3:0] move_placed,
  output logic [3:0] move_taken,

  output logic record_push_valid,
  output logic [3:0] record_push_index,
  output logic [31:0] record_push_word,
  output logic record_push_last,
  input  logic record_room,
  output logic record_hold
);

  localparam int ENTRY_INDEX_BITS = $clog2(MISS_ENTRIES);
  localparam int SLOT_BITS = $clog2(POOL_SLOTS);
  localparam int TRACK_COUNT_BITS = $clog2(BANK_IN_FLIGHT + 1);
  localparam int WRITE_BACK_COUNT_BITS = $clog2(WRITE_BACK_SLOTS + 1);
  localparam int RESERVE_BITS = WRITE_BACK_COUNT_BITS + 2;
  localparam int CLEAR_BITS = $clog2(TAG_CLEAR_SETS + 1) + 1;

  typedef logic [ENTRY_INDEX_BITS-1:0] entry_index_t;
  typedef logic [SLOT_BITS-1:0] slot_t;

  // lowest set bit, isolated by the carry chain and encoded by or trees, to
  // keep the priority picks shallow
  function automatic logic [5:0] lowest_one(logic [63:0] bits);
    logic [63:0] isolated;
    logic [5:0] index;
    isolated = bits & (~bits + 64'd1);
    index = '0;
    for (int position = 0; position < 64; position++)
      if (isolated[position]) index = index | 6'(position);
    return index;
  endfunction

  function automatic entry_index_t lowest_entry(logic [MISS_ENTRIES-1:0] bits);
    logic [MISS_ENTRIES-1:0] isolated;
    entry_index_t index;
    isolated = bits & (~bits + 1'b1);
    index = '0;
    for (int position = 0; position < MISS_ENTRIES; position++)
      if (isolated[position]) index = index | entry_index_t'(position);
    return index;
  endfunction

  // a sector has at most one live buffer entry that is not superseded
  function automatic logic [$clog2(WRITE_BACK_SLOTS)-1:0] encode_slot(logic [WRITE_BACK_SLOTS-1:0] bits);
    logic [$clog2(WRITE_BACK_SLOTS)-1:0] index;
    index = '0;
    for (int position = 0; position < WRITE_BACK_SLOTS; position++)
      if (bits[position]) index = index | $clog2(WRITE_BACK_SLOTS)'(position);
    return index;
  endfunction

  function automatic logic [1:0] lowest_of_four(logic [3:0] bits);
    return bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
  endfunction

  // lowest set bit above the last index taken, wrapping, so that no entry
  // of the miss table waits behind lower ones for ever; the entries above
  // the last are kept as a registered mask
  function automatic logic [MISS_ENTRIES-1:0] entries_above(entry_index_t last);
    return {MISS_ENTRIES{1'b1}} << last << 1;
  endfunction

  // formed from groups of four with no carry chain, the lowest entry of each
  // group and then the lowest group, which keeps the pick a few levels deep
  localparam int PICK_GROUPS = MISS_ENTRIES / 4;

  function automatic entry_index_t next_entry(logic [MISS_ENTRIES-1:0] bits, logic [MISS_ENTRIES-1:0] above);
    logic [MISS_ENTRIES-1:0] upper;
    logic [PICK_GROUPS-1:0] upper_any;
    logic [PICK_GROUPS-1:0] any;
    logic [1:0] upper_low [PICK_GROUPS];
    logic [1:0] low [PICK_GROUPS];
    logic use_upper;
    logic [PICK_GROUPS-1:0] groups;
    logic [ENTRY_INDEX_BITS-3:0] group;
    upper = bits & above;
    for (int index = 0; index < PICK_GROUPS; index++) begin
      upper_any[index] = upper[4 * index +: 4] != '0;
      any[index] = bits[4 * index +: 4] != '0;
      upper_low[index] = lowest_of_four(upper[4 * index +: 4]);
      low[index] = lowest_of_four(bits[4 * index +: 4]);
    end

    use_upper = upper_any != '0;
    groups = use_upper ? upper_any : any;
    group = '0;
    for (int index = PICK_GROUPS - 1; index >= 0; index--)
      if (groups[index]) group = (ENTRY_INDEX_BITS - 2)'(index);
    return {group, use_upper ? upper_low[group] : low[group]};
  endfunction

  function automatic logic [4:0] count_ones(logic [15:0] bits);
    logic [2:0] nibble [4];
    for (int group = 0; group < 4; group++)
      nibble[group] = 3'(bits[4*group]) + 3'(bits[4*group+1]) + 3'(bits[4*group+2]) + 3'(bits[4*group+3]);
    return 5'(nibble[0]) + 5'(nibble[1]) + 5'(nibble[2]) + 5'(nibble[3]);
  endfunction

  function automatic logic may_allocate(request_t request, logic pickup_enable);
    logic syn;
    logic ack;
    logic fin;
    logic rst;
    syn = request.tcp_flags[FLAG_SYN];
    ack = request.tcp_flags[FLAG_ACK];
    fin = request.tcp_flags[FLAG_FIN];
    rst = request.tcp_flags[FLAG_RST];
    return request.frame_class == CLASS_TCP && !fin && !rst && ((syn && !ack) || (!syn && ack && pickup_enable));
  endfunction

  function automatic logic [11:0] request_tag(request_t request);
    return {request.epoch, request.sequence_number, request.port};
  endfunction

  function automatic verdict_t policy_verdict(request_t request, reason_t reason, logic pass);
    verdict_t result;
    result.pass = pass;
    result.reason = reason;
    result.port = request.port;
    result.sequence_number = request.sequence_number;
    result.epoch = request.epoch;
    return result;
  endfunction

  // the hot sector of a new context holds only the key bits that the hot entry lacks
  function automatic sector_t allocation_sector(key_t mkey);
    firewall_sector_t sector;
    sector = '0;
    sector.tag_high = mkey[COLD_TAG_HIGH_LSB +: 27];
    if (KEY_BITS > 105) sector.tag_vlan = 12'(mkey >> 105);
    return sector_t'(sector);
  endfunction

  function automatic sector_t key_sector(key_t mkey, logic [31:0] seconds);
    sector_t sector;
    sector = '0;
    sector[KEY_BITS-1:0] = mkey;
    sector[159:128] = seconds;
    return sector;
  endfunction

  function automatic logic high_tag_match(sector_t sector, key_t mkey);
    firewall_sector_t hot;
    hot = firewall_sector_t'(sector);
    if (KEY_BITS > 105 && hot.tag_vlan != 12'(mkey >> 105)) return 1'b0;
    return hot.tag_high == mkey[COLD_TAG_HIGH_LSB +: 27];
  endfunction

  // the key compare of dispatch and of the miss handler looks at a 16-bit
  // fold of the key first, and confirms a candidate from the key memory
  function automatic logic [15:0] key_hash(key_t mkey);
    logic [16*((KEY_BITS+15)/16)-1:0] wide;
    logic [15:0] hash;
    wide = '0;
    wide[KEY_BITS-1:0] = mkey;
    hash = '0;
    for (int chunk = 0; chunk < (KEY_BITS + 15) / 16; chunk++) hash = hash ^ wide[16*chunk +: 16];
    return hash;
  endfunction

  // the key confirm compares 16-bit pieces as the key memory is read, and
  // ands the pieces in the next cycle
  localparam int KEY_PIECES = (KEY_BITS + 15) / 16;

  function automatic logic [KEY_PIECES-1:0] key_pieces_equal(key_t left, key_t right);
    logic [16*KEY_PIECES-1:0] left_wide;
    logic [16*KEY_PIECES-1:0] right_wide;
    logic [KEY_PIECES-1:0] equal;
    left_wide = '0;
    right_wide = '0;
    left_wide[KEY_BITS-1:0] = left;
    right_wide[KEY_BITS-1:0] = right;
    for (int piece = 0; piece < KEY_PIECES; piece++)
      equal[piece] = left_wide[16*piece +: 16] == right_wide[16*piece +: 16];
    return equal;
  endfunction

  // ------------------------------------------------------------------
  // state declared ahead of use

  typedef enum logic [2:0] {
    ENTRY_IDLE,
    ENTRY_TAG_READY,
    ENTRY_TAG_WAIT,
    ENTRY_HOT_READY,
    ENTRY_HOT_WAIT,
    ENTRY_READY,
    ENTRY_FAULT
  } entry_state_t;

  entry_state_t entry_state [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] entry_ready;
  logic [MISS_ENTRIES-1:0] entry_read_ready;
  logic [MISS_ENTRIES-1:0] entry_tag_wait;
  logic [15:0] entry_hash [MISS_ENTRIES];
  logic [SET_BITS-1:0] entry_set [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [MISS_ENTRIES-1:0] entry_match;
  logic [MISS_ENTRIES-1:0] entry_free_way_valid;
  logic [MISS_ENTRIES-1:0] entry_kept_stale;
  logic [MISS_ENTRIES-1:0] entry_orphan;
  logic [MISS_ENTRIES-1:0] entry_read_blocked;
  logic [MISS_ENTRIES-1:0] entry_fenced;
  logic [1:0] entry_way [MISS_ENTRIES];
  logic [1:0] entry_free_way [MISS_ENTRIES];
  logic [3:0] entry_ways_left [MISS_ENTRIES];
  logic [15:0] entry_timer [MISS_ENTRIES];
  slot_t queue_head [MISS_ENTRIES];
  slot_t queue_tail [MISS_ENTRIES];
  slot_t queue_bank_tail [MISS_ENTRIES];
  logic [SLOT_BITS:0] queue_count [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] queue_empty;
  slot_t slot_next [POOL_SLOTS];

  // keys and kept sectors live in distributed RAM, one write port each
  key_t key_memory [MISS_ENTRIES];
  sector_t entry_data [MISS_ENTRIES];

  logic [POOL_SLOTS-1:0] slot_free;
  logic [POOL_SLOTS-1:0] slot_release;
  slot_t free_slot;
  logic free_slot_found;

  request_t lookup_register;
  entry_index_t sequencer_entry;
  logic [MISS_ENTRIES-1:0] entry_expired;
  logic handler_allocate;
  entry_index_t handler_free_entry;
  logic [MISS_ENTRIES-1:0] allocate_mask;
  request_t head_request;
  sector_t sequencer_data;
  slot_t head_slot;
  logic response_valid;
  logic sequencer_release;
  logic [MISS_ENTRIES-1:0] release_bits;
  logic sequencer_pop;
  logic pop_pending;
  logic sequencer_acting;
  logic act_fault;
  logic act_match;
  logic act_filled;
  logic act_allocated;
  logic act_stale;
  logic act_free_way;
  logic act_tag_read;

  assign allocate_mask = handler_allocate ? MISS_ENTRIES'(1) << handler_free_entry : '0;

  // aging scan
  typedef enum logic [3:0] {
    AGE_IDLE,
    AGE_CLAIM,
    AGE_CHECK,
    AGE_TAG_READ,
    AGE_TAG_WAIT,
    AGE_WAY,
    AGE_SEND,
    AGE_RETIRE,
    AGE_HOT_READ,
    AGE_HOT_WAIT,
    AGE_ELAPSE,
    AGE_JUDGE,
    AGE_WRITE,
    AGE_WRITE_DONE
  } age_state_t;

  // aging reads use an sdram id with the top bit clear, which no entry read
  // carries; write-done tokens travel apart from read responses
  localparam logic [SDRAM_ID_BITS-1:0] AGE_READ_ID = '0;

  age_state_t age_state;
  logic [SET_BITS-1:0] age_set;
  logic [1:0] age_way;
  logic [1:0] age_bank;
  request_t age_request;
  logic age_sending;
  logic age_word;
  logic age_load;
  logic age_loaded;
  logic [2:0] age_settle;
  logic age_read_want;
  logic age_read_blocked;
  logic age_read_issued;
  logic age_response;
  logic age_blocks_room;
  logic age_insert;
  logic age_insert_last;
  logic age_write_ready;
  sector_t age_write_data;
  logic [3:0] age_expired_ways;
  logic [$clog2(WRITE_BACK_SLOTS)-1:0] wb_insert_slot;
  logic age_released;
  logic age_timed_out;

  // meter totals moves and flow records, driven by the meter's own logic
  // further down and constant in the firewall image
  localparam logic [SDRAM_ID_BITS-1:0] MOVE_READ_ID = SDRAM_ID_BITS'(1);

  logic move_read_want;
  logic read_moving;
  logic move_response;
  logic move_reserve;
  logic move_reserved;
  logic move_insert_want;
  logic move_insert;
  logic [SET_BITS-1:0] move_set;
  logic [1:0] move_way;
  sector_t move_sum;
  logic moves_quiet;
  logic age_move_busy;
  logic move_fault;
  logic record_read_want;
  logic [1:0] record_way;
  logic [1:0] record_sector;
  logic records_done;
  logic record_fault;
  logic age_room;

  assign age_bank = age_set[1:0];
  assign age_sending = age_state == AGE_SEND;
  assign age_read_want = (age_state == AGE_TAG_READ || age_state == AGE_HOT_READ || record_read_want)
      && !age_read_blocked && !age_read_issued;

  // ------------------------------------------------------------------
  // request store, one write port (dispatch) and one read port; its output
  // feeds flip-flops only, since the block RAM is slow from the clock

  logic store_write;
  slot_t store_write_slot;
  slot_t store_read_slot;
  request_t store_data;

  cold_request_store #(.SLOTS(POOL_SLOTS)) u_store (
    .clk,
    .write_enable(store_write), .write_slot(store_write_slot), .write_request(lookup_register),
    .read_slot(store_read_slot), .read_request(store_data)
  );

  // the free slot is found in two registered steps, within each quarter of
  // the pool and then among the quarters
  logic [3:0] quarter_found;
  logic [3:0] quarter_slot [4];
  always_ff @(posedge clk)
    if (reset) begin
      quarter_found <= '0;
      free_slot <= '0;
      free_slot_found <= 1'b0;
    end else begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        quarter_found[quarter] <= slot_free[16 * quarter +: 16] != '0;
        quarter_slot[quarter] <= 4'(lowest_one(64'(slot_free[16 * quarter +: 16])));
      end
      free_slot_found <= quarter_found != '0;
      free_slot <= quarter_found[0] ? {2'd0, quarter_slot[0]} : quarter_found[1] ? {2'd1, quarter_slot[1]}
          : quarter_found[2] ? {2'd2, quarter_slot[2]} : {2'd3, quarter_slot[3]};
    end

  // ------------------------------------------------------------------
  // bank output: one operation register shared by the four banks

  logic out_valid;
  logic [1:0] out_bank;
  bank_op_kind_t out_kind;
  request_t out_request;
  logic [1:0] out_fill_way;
  logic out_fill_dirty;
  logic [ENTRY_BITS-1:0] out_flush_entry;
  sector_t fill_sector;

  for (genvar bank = 0; bank < 4; bank++) begin : bank_output
    assign bank_op_valid[bank] = out_valid && out_bank == 2'(bank);
    assign bank_op[bank].kind = out_kind;
    assign bank_op[bank].request = out_request;
    assign bank_op[bank].fill_sector = fill_sector;
    assign bank_op[bank].fill_way = out_fill_way;
    assign bank_op[bank].fill_dirty = out_fill_dirty;
    assign bank_op[bank].flush_entry = out_flush_entry;
  end

  logic [3:0] bank_loadable;
  logic [3:0] bank_open_next;
  logic [3:0] lookup_open;
  logic [3:0] lookup_open_next;
  logic [3:0] evict_busy_now;
  logic [3:0] push_here;
  logic push_evicting;
  logic load_sequencer;
  logic load_dispatch;
  logic load_flush;
  logic load;
  logic [1:0] load_bank;
  bank_op_kind_t load_kind;
  slot_t load_slot;
  logic [ENTRY_BITS-1:0] flush_entry_next;

  logic [TRACK_COUNT_BITS-1:0] track_count [4];
  logic [3:0] evict_in_flight;
  logic [3:0] retire_lookup;
  logic [3:0] retire_missed;
  slot_t retire_slot [4];
  logic [7:0] issued_count [4];
  logic [7:0] done_count [4];

  // the register is loaded only when empty, which keeps bank_op_ready out of
  // the load decisions; one operation every two cycles is ample. The
  // tracking push follows the load by a cycle, within that spacing
  logic push_pending;
  logic [1:0] push_bank;
  bank_op_kind_t push_kind;
  slot_t push_slot;
  logic [11:0] push_tag;

  always_ff @(posedge clk) begin
    push_pending <= load && !reset;
    push_bank <= load_bank;
    push_kind <= load_kind;
    push_slot <= load_slot;
    push_tag <= sequencer_acting ? request_tag(head_request) : request_tag(lookup_register);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : bank_stream
    assign bank_loadable[bank] = !out_valid && lookup_open[bank];

    cold_bank_track #(.DEPTH(BANK_IN_FLIGHT), .SLOT_BITS(SLOT_BITS)) u_track (
      .clk, .reset,
      .push(push_here[bank]), .push_kind(push_kind), .push_slot(push_slot), .push_tag(push_tag),
      .miss_valid(bank_miss_valid[bank]), .miss_tag(request_tag(bank_miss[bank])),
      .done_valid(bank_done_valid[bank]), .done_kind(bank_done_kind[bank]),
      .count(track_count[bank]), .evict_in_flight(evict_in_flight[bank]),
      .retire_lookup(retire_lookup[bank]), .retire_missed(retire_missed[bank]),
      .retire_slot(retire_slot[bank])
    );

    always_ff @(posedge clk)
      if (reset) begin
        issued_count[bank] <= '0;
        done_count[bank] <= '0;
      end else begin
        if (push_here[bank]) issued_count[bank] <= issued_count[bank] + 1'b1;
        if (bank_done_valid[bank]) done_count[bank] <= done_count[bank] + 1'b1;
      end
  end

  // the operation word follows its source while the register is empty, so
  // its enable and select come straight from flip-flops; dispatch does not
  // send while the sequencer acts
  always_ff @(posedge clk)
    if (!out_valid) begin
      out_request <= sequencer_acting ? head_request
          : age_word ? age_request : lookup_register;
      fill_sector <= act_allocated ? allocation_sector(head_request.mkey) : sequencer_data;
      out_bank <= load_bank;
      out_kind <= load_kind;
      out_fill_way <= !sequencer_acting && age_word ? age_way : entry_way[sequencer_entry];
      out_fill_dirty <= act_allocated;
      out_flush_entry <= flush_entry_next;
    end

  // every load term requires an empty register, so the load sets only the
  // valid flag
  always_ff @(posedge clk)
    if (reset) out_valid <= 1'b0;
    else begin
      if (bank_op_ready[out_bank]) out_valid <= 1'b0;
      if (load) out_valid <= 1'b1;
    end

  // misses waiting for the handler, one queue of slots per bank
  logic [3:0] miss_queue_push;
  logic [3:0] miss_queue_pop;
  logic [3:0] miss_queue_valid;
  slot_t miss_queue_slot [4];
  logic [TRACK_COUNT_BITS-1:0] miss_queue_count [4];

  for (genvar bank = 0; bank < 4; bank++) begin : miss_queue
    assign miss_queue_push[bank] = retire_lookup[bank] && retire_missed[bank];

    cold_queue #(.WIDTH(SLOT_BITS), .DEPTH(BANK_IN_FLIGHT)) u_queue (
      .clk, .reset,
      .write_valid(miss_queue_push[bank]), .write_data(retire_slot[bank]),
      .read_valid(miss_queue_valid[bank]), .read_ready(miss_queue_pop[bank]), .read_data(miss_queue_slot[bank]),
      .count(miss_queue_count[bank])
    );
  end

  // evictions, captured per bank since up to four arrive in one cycle
  logic [3:0] evict_held;
  eviction_t evict_register [4];
  logic [3:0] evict_merge;

  always_ff @(posedge clk)
    for (int bank = 0; bank < 4; bank++)
      if (reset) begin
        evict_held[bank] <= 1'b0;
      end else begin
        if (evict_merge[bank]) evict_held[bank] <= 1'b0;
        if (bank_evict_valid[bank]) begin
          evict_held[bank] <= 1'b1;
          evict_register[bank] <= bank_evict[bank];
        end
      end

  // per-bank load flags, registered; a load reaches the tracking list a
  // cycle later, so a pending push is counted, and a load in the cycle
  // before a decision leaves out_valid set, which holds that decision
  assign push_evicting = push_kind == OP_FILL || push_kind == OP_FLUSH || push_kind == OP_AGE;

  always_comb
    for (int bank = 0; bank < 4; bank++) begin
      push_here[bank] = push_pending && push_bank == 2'(bank);
      evict_busy_now[bank] = evict_in_flight[bank] || evict_held[bank] || (push_here[bank] && push_evicting);
      bank_open_next[bank] = (TRACK_COUNT_BITS + 1)'(track_count[bank]) + (TRACK_COUNT_BITS + 1)'(push_here[bank])
          < (TRACK_COUNT_BITS + 1)'(BANK_IN_FLIGHT);
      lookup_open_next[bank] = (TRACK_COUNT_BITS + 1)'(track_count[bank]) + (TRACK_COUNT_BITS + 1)'(push_here[bank])
          + (TRACK_COUNT_BITS + 1)'(miss_queue_count[bank]) < (TRACK_COUNT_BITS + 1)'(BANK_IN_FLIGHT);
    end

  // Every lookup in a bank may retire as a miss, so dispatch also counts the
  // misses that already wait in the bank's queue. Fills, replays and the scan
  // leave that count out, because the handler drains the queue through them.
  always_ff @(posedge clk)
    if (reset) lookup_open <= '0;
    else lookup_open <= lookup_open_next;

  // ------------------------------------------------------------------
  // write-back buffer

  logic wb_insert;
  logic [SECTOR_NUMBER_BITS-1:0] wb_insert_number;
  sector_t wb_insert_data;
  logic [SECTOR_NUMBER_BITS-1:0] wb_search_number;
  logic [WRITE_BACK_SLOTS-1:0] wb_search_match;
  logic [WRITE_BACK_SLOTS-1:0] wb_search_live;
  logic [WRITE_BACK_SLOTS-1:0] answer_candidates;
  logic [$clog2(WRITE_BACK_SLOTS)-1:0] wb_answer_slot;
  sector_t wb_answer_data;
  logic wb_issue_valid;
  logic wb_issue_ready;
  logic [SECTOR_NUMBER_BITS-1:0] wb_issue_number;
  logic [SDRAM_ID_BITS-1:0] wb_issue_id;
  sector_t wb_issue_data;
  logic [WRITE_BACK_COUNT_BITS-1:0] wb_used;
  logic buffer_half;

  // inserts are registered on their way into the buffer
  logic buffer_insert;
  logic [SECTOR_NUMBER_BITS-1:0] buffer_insert_number;
  sector_t buffer_insert_data;

  always_ff @(posedge clk) begin
    buffer_insert <= wb_insert && !reset;
    buffer_insert_number <= wb_insert_number;
    buffer_insert_data <= wb_insert_data;
  end

  cold_write_back #(.SLOTS(WRITE_BACK_SLOTS)) u_write_back (
    .clk, .reset,
    .insert_valid(buffer_insert), .insert_sector_number(buffer_insert_number), .insert_data(buffer_insert_data),
    .insert_slot(wb_insert_slot),
    .search_sector_number(wb_search_number), .search_match(wb_search_match),
    .search_live(wb_search_live),
    .answer_slot(wb_answer_slot), .answer_data(wb_answer_data),
    .issue_valid(wb_issue_valid), .issue_ready(wb_issue_ready), .issue_sector_number(wb_issue_number),
    .issue_id(wb_issue_id), .issue_data(wb_issue_data),
    .done_valid(sdram_write_done_valid), .done_id(sdram_write_done_id),
    .used(wb_used), .half(buffer_half)
  );

  // room is reserved before any operation that can evict, since evictions
  // have no back-pressure
  logic [2:0] sequencer_reserved;
  logic [RESERVE_BITS-1:0] reserved_base;
  logic [2:0] evict_busy_count;
  logic move_held;
  logic [RESERVE_BITS-1:0] reserved;
  logic room_one;
  logic room_six;
  assign reserved_base = RESERVE_BITS'(wb_used) + RESERVE_BITS'(sequencer_reserved) + RESERVE_BITS'(buffer_insert);
  assign evict_busy_count = 3'(evict_busy_now[0]) + 3'(evict_busy_now[1]) + 3'(evict_busy_now[2])
      + 3'(evict_busy_now[3]);
  assign move_held = move_reserve || move_reserved;
  assign reserved = reserved_base + RESERVE_BITS'(move_held) + RESERVE_BITS'(evict_busy_count);

  // the room flags are registered and keep one entry spare for the evicting
  // operation loaded in the cycle they lag by; loads are two cycles apart.
  // The base is compared with each threshold while the evictions are
  // counted, and the move's entry, reserved in the same cycle, picks between
  // two sets of compares at the end
  logic [7:0] base_one;
  logic [7:0] base_six;
  logic [7:0] moving_one;
  logic [7:0] moving_six;
  always_comb
    for (int count = 0; count < 8; count++) begin
      base_one[count] = reserved_base + RESERVE_BITS'(count + 2) <= RESERVE_BITS'(WRITE_BACK_SLOTS);
      base_six[count] = reserved_base + RESERVE_BITS'(count + 7) <= RESERVE_BITS'(WRITE_BACK_SLOTS);
      moving_one[count] = reserved_base + RESERVE_BITS'(count + 3) <= RESERVE_BITS'(WRITE_BACK_SLOTS);
      moving_six[count] = reserved_base + RESERVE_BITS'(count + 8) <= RESERVE_BITS'(WRITE_BACK_SLOTS);
    end

  always_ff @(posedge clk)
    if (reset) begin
      room_one <= 1'b0;
      room_six <= 1'b0;
    end else begin
      room_one <= move_held ? moving_one[evict_busy_count] : base_one[evict_busy_count];
      room_six <= move_held ? moving_six[evict_busy_count] : base_six[evict_busy_count];
    end

  // ------------------------------------------------------------------
  // dispatch: hash compare, key confirm, then park or send to the bank

  typedef enum logic [2:0] {
    DISPATCH_EMPTY,
    DISPATCH_COMPARE,
    DISPATCH_PICK,
    DISPATCH_KEY,
    DISPATCH_CONFIRM,
    DISPATCH_CHECK,
    DISPATCH_DECIDE
  } dispatch_state_t;

  dispatch_state_t dispatch_state;
  logic [15:0] lookup_hash;
  logic [KEY_PIECES-1:0] dispatch_key_equal;
  logic [MISS_ENTRIES-1:0] dispatch_candidates;
  logic [MISS_ENTRIES-1:0] dispatch_changed;
  entry_index_t dispatch_entry;
  logic dispatch_found;
  logic dispatch_hit;
  logic dispatch_empty;
  logic dispatch_empty_now;
  logic dispatch_last;
  logic park_here;
  logic [1:0] dispatch_bank;
  logic dispatch_park;
  logic dispatch_send;
  logic handler_inserting;
  logic handler_linking;
  logic handler_queueing;
  logic handler_at_tail;
  slot_t handler_bank_tail;
  logic dispatch_for_sequencer;
  logic [MISS_ENTRIES-1:0] dispatch_compare;

  assign lookup_ready = dispatch_state == DISPATCH_EMPTY && tag_clear_done;
  assign dispatch_bank = lookup_register.mkey[1:0];

  always_comb
    for (int entry = 0; entry < MISS_ENTRIES; entry++)
      dispatch_compare[entry] = entry_valid[entry] && entry_hash[entry] == lookup_hash;

  // a pop decided in the check cycle reaches the queue in the decide cycle
  assign dispatch_empty = dispatch_empty_now || (dispatch_last && pop_pending);

  // the free slot is sampled in the check cycle. A take decided in cycle t
  // is written to the free mask in t + 1 and reaches free_slot in t + 4,
  // after the two pick steps. The next decision is at t + 5 at the earliest
  // (empty, compare, pick and check between), so its check in t + 4 never
  // samples the slot just taken
  logic dispatch_slot_found;
  slot_t dispatch_slot;

  assign dispatch_park = dispatch_state == DISPATCH_DECIDE && dispatch_hit && dispatch_slot_found
      && !handler_queueing;
  assign dispatch_send = dispatch_state == DISPATCH_DECIDE && !dispatch_hit && dispatch_slot_found
      && bank_loadable[dispatch_bank] && !sequencer_acting;

  assign store_write = dispatch_park || dispatch_send;
  assign store_write_slot = dispatch_slot;

  always_ff @(posedge clk)
    if (reset) begin
      dispatch_state <= DISPATCH_EMPTY;
      dispatch_candidates <= '0;
      dispatch_changed <= '0;
      dispatch_entry <= '0;
      dispatch_found <= 1'b0;
      dispatch_hit <= 1'b0;
      dispatch_slot_found <= 1'b0;
    end else begin
      dispatch_changed <= (dispatch_state == DISPATCH_COMPARE ? '0 : dispatch_changed) | allocate_mask;
      case (dispatch_state)
        DISPATCH_EMPTY:
          if (lookup_valid && lookup_ready) begin
            lookup_register <= lookup;
            lookup_hash <= key_hash(lookup.mkey);
            dispatch_state <= DISPATCH_COMPARE;
          end
        DISPATCH_COMPARE: begin
          dispatch_candidates <= dispatch_compare;
          dispatch_state <= DISPATCH_PICK;
        end
        DISPATCH_PICK:
          if (dispatch_candidates == '0) begin
            dispatch_found <= 1'b0;
            dispatch_state <= DISPATCH_CHECK;
          end else begin
            dispatch_entry <= lowest_entry(dispatch_candidates);
            dispatch_state <= DISPATCH_KEY;
          end
        DISPATCH_KEY: begin
          dispatch_key_equal <= key_pieces_equal(key_memory[dispatch_entry], lookup_register.mkey);
          dispatch_state <= DISPATCH_CONFIRM;
        end
        DISPATCH_CONFIRM:
          if (&dispatch_key_equal) begin
            dispatch_found <= 1'b1;
            dispatch_state <= DISPATCH_CHECK;
          end else begin
            dispatch_candidates[dispatch_entry] <= 1'b0;
            dispatch_state <= DISPATCH_PICK;
          end
        // an entry allocated after the compare may hold another key under
        // the same index, and one released now or a cycle ago is gone at the
        // decision. An allocation in this cycle takes an entry that is not
        // valid, so the valid flag covers it
        DISPATCH_CHECK: begin
          dispatch_hit <= dispatch_found && entry_valid[dispatch_entry] && !dispatch_changed[dispatch_entry]
              && !(sequencer_release && sequencer_entry == dispatch_entry) && !release_bits[dispatch_entry];
          dispatch_for_sequencer <= dispatch_entry == sequencer_entry;
          dispatch_empty_now <= queue_count[dispatch_entry] == '0
              || (queue_count[dispatch_entry] == 1 && pop_pending && dispatch_entry == sequencer_entry);
          dispatch_last <= queue_count[dispatch_entry] == 1 && dispatch_entry == sequencer_entry;
          dispatch_slot_found <= free_slot_found;
          dispatch_slot <= free_slot;
          dispatch_state <= DISPATCH_DECIDE;
        end
        default:
          // a stalled decision compares again, since the table may have moved
          if (dispatch_park || dispatch_send) dispatch_state <= DISPATCH_EMPTY;
          else dispatch_state <= DISPATCH_COMPARE;
      endcase
    end

  // ------------------------------------------------------------------
  // miss handler: park a miss on its key's entry, allocate one, or refuse

  typedef enum logic [3:0] {
    HANDLER_IDLE,
    HANDLER_READ,
    HANDLER_LATCH,
    HANDLER_HASH,
    HANDLER_COMPARE,
    HANDLER_PICK,
    HANDLER_KEY,
    HANDLER_CONFIRM,
    HANDLER_CHECK,
    HANDLER_DECIDE,
    HANDLER_LINK
  } handler_state_t;

  handler_state_t handler_state;
  logic [1:0] handler_bank;
  logic [1:0] handler_turn;
  slot_t handler_slot;
  request_t handler_request;
  logic [15:0] handler_hash;
  logic [KEY_PIECES-1:0] handler_key_equal;
  logic [MISS_ENTRIES-1:0] handler_candidates;
  logic [MISS_ENTRIES-1:0] handler_compare;
  entry_index_t handler_entry;
  logic handler_found;
  logic handler_hit;
  logic handler_free_found;
  logic handler_room;
  logic [ENTRY_INDEX_BITS:0] entries_used;
  logic [4:0] miss_bound;
  logic handler_refuse;
  logic handler_done;
  logic handler_store_read;
  logic sequencer_verdict;
  logic verdict_room;

  always_comb
    for (int entry = 0; entry < MISS_ENTRIES; entry++)
      handler_compare[entry] = entry_valid[entry] && entry_hash[entry] == handler_hash;

  // the busy flags, the free entry, the use count and the room are
  // registered in turn, since only the handler allocates and its decisions
  // are several cycles apart
  logic [MISS_ENTRIES-1:0] entries_idle;

  always_ff @(posedge clk)
    if (reset) begin
      entries_idle <= '1;
      handler_free_entry <= '0;
      handler_free_found <= 1'b0;
      handler_room <= 1'b0;
      entries_used <= '0;
      miss_bound <= 5'd1;
    end else begin
      // a release is counted in the cycle that writes it to the table
      entries_idle <= ~((entry_valid & ~release_bits) | entry_orphan);
      handler_free_entry <= lowest_entry(entries_idle);
      handler_free_found <= entries_idle != '0;
      entries_used <= (ENTRY_INDEX_BITS + 1)'(count_ones(16'(~entries_idle)));
      handler_room <= handler_free_found && 5'(entries_used) < miss_bound;
      miss_bound <= settings.miss_bound == '0 ? 5'd1 : settings.miss_bound > 5'(MISS_ENTRIES) ? 5'(MISS_ENTRIES)
          : settings.miss_bound;
    end

  assign handler_inserting = handler_state == HANDLER_DECIDE && handler_hit;
  // the allocation is a flip-flop armed in the cycle before the decision
  // (handler_allocate_armed below), since it drives the key memory's write
  // enables, the entry table and the queue pops across the unit; the room it
  // takes is one cycle older, which is safe because entries become busy only
  // by the handler's own allocations, eight or more cycles apart
  logic handler_allocate_armed;
  assign handler_allocate = handler_allocate_armed;
  assign handler_refuse = handler_state == HANDLER_DECIDE && !handler_inserting && !handler_allocate
      && verdict_room && !sequencer_acting;
  assign handler_done = handler_inserting || handler_allocate || handler_refuse;
  // the read step has its own flag, which selects the store address
  always_ff @(posedge clk)
    handler_store_read <= !reset && handler_state == HANDLER_IDLE && miss_queue_valid != '0;
  assign handler_linking = handler_state == HANDLER_LINK;

  // dispatch does not park from the handler's check to its link, since the
  // tail compared at the check must hold until the insert
  assign handler_queueing = handler_state == HANDLER_CHECK || handler_state == HANDLER_DECIDE || handler_linking;

  always_comb begin
    miss_queue_pop = '0;
    if (handler_done) miss_queue_pop[handler_bank] = 1'b1;
  end

  always_ff @(posedge clk)
    if (reset) begin
      handler_state <= HANDLER_IDLE;
      handler_bank <= '0;
      handler_turn <= '0;
      handler_slot <= '0;
      handler_candidates <= '0;
      handler_entry <= '0;
      handler_found <= 1'b0;
      handler_hit <= 1'b0;
      handler_allocate_armed <= 1'b0;
    end else begin
      handler_allocate_armed <= 1'b0;
      case (handler_state)
        HANDLER_IDLE: begin
          for (int step = 3; step >= 0; step--)
            if (miss_queue_valid[2'(handler_turn + step)]) begin
              handler_bank <= 2'(handler_turn + step);
              handler_slot <= miss_queue_slot[2'(handler_turn + step)];
              handler_state <= HANDLER_READ;
            end
        end
        HANDLER_READ: handler_state <= HANDLER_LATCH;
        HANDLER_LATCH: begin
          handler_request <= store_data;
          handler_state <= HANDLER_HASH;
        end
        HANDLER_HASH: begin
          handler_hash <= key_hash(handler_request.mkey);
          handler_state <= HANDLER_COMPARE;
        end
        HANDLER_COMPARE: begin
          handler_candidates <= handler_compare;
          handler_state <= HANDLER_PICK;
        end
        HANDLER_PICK:
          if (handler_candidates == '0) begin
            handler_found <= 1'b0;
            handler_state <= HANDLER_CHECK;
          end else begin
            handler_entry <= lowest_entry(handler_candidates);
            handler_state <= HANDLER_KEY;
          end
        HANDLER_KEY: begin
          handler_key_equal <= key_pieces_equal(key_memory[handler_entry], handler_request.mkey);
          handler_state <= HANDLER_CONFIRM;
        end
        HANDLER_CONFIRM:
          if (&handler_key_equal) begin
            handler_found <= 1'b1;
            handler_state <= HANDLER_CHECK;
          end else begin
            handler_candidates[handler_entry] <= 1'b0;
            handler_state <= HANDLER_PICK;
          end
        // an entry with racing misses to come is not yet fenced, so it is
        // not released before the decision
        HANDLER_CHECK: begin
          handler_hit <= handler_found && entry_valid[handler_entry];
          handler_allocate_armed <= !(handler_found && entry_valid[handler_entry]) && handler_room;
          handler_at_tail <= queue_tail[handler_entry] == queue_bank_tail[handler_entry];
          handler_bank_tail <= queue_bank_tail[handler_entry];
          handler_state <= HANDLER_DECIDE;
        end
        HANDLER_DECIDE:
          if (handler_done) begin
            handler_turn <= handler_bank + 1'b1;
            handler_state <= handler_inserting ? HANDLER_LINK : HANDLER_IDLE;
          end else begin
            handler_allocate_armed <= !handler_hit && handler_room;
          end
        default: handler_state <= HANDLER_IDLE;
      endcase
    end

  // ------------------------------------------------------------------
  // sequencer: completes one entry at a time, so the fill and the replays of
  // one key reach the bank with no other fill between them

  typedef enum logic [3:0] {
    SEQUENCER_IDLE,
    SEQUENCER_SYNC,
    SEQUENCER_FENCE,
    SEQUENCER_DRAIN,
    SEQUENCER_FETCH,
    SEQUENCER_LATCH,
    SEQUENCER_ACT,
    SEQUENCER_ALLOCATE,
    SEQUENCER_STAMP,
    SEQUENCER_REQUEUE
  } sequencer_state_t;

  sequencer_state_t sequencer_state;
  logic [SET_BITS-1:0] sequencer_set;
  logic [1:0] sequencer_bank;
  logic [7:0] sequencer_fence;
  logic [TRACK_COUNT_BITS-1:0] sequencer_drain;
  logic [2:0] allocate_step;
  logic sequencer_store_read;
  logic fetch_empty;
  logic fetch_parked;
  logic sequencer_requeue;
  logic sequencer_table_full;
  logic sequencer_fault;
  logic sequencer_settle;
  logic sequencer_replay;
  logic sequencer_fill;
  logic sequencer_allocate;
  logic sequencer_stamp;
  logic stamp_owed;
  logic stamp_retired;
  logic [31:0] creation_seconds;
  logic sequencer_insert;
  logic [SECTOR_NUMBER_BITS-1:0] sequencer_insert_number;
  sector_t sequencer_insert_data;
  logic [MISS_ENTRIES-1:0] tag_read_on_set;
  logic [MISS_ENTRIES-1:0] same_set;
  entry_index_t sequencer_pick;
  logic [MISS_ENTRIES-1:0] sequencer_entry_bit;
  logic sequencer_pick_found;
  logic head_may_allocate;

  assign sequencer_bank = sequencer_set[1:0];

  // flags of the sequencer's bank, registered; the bank is fixed from the
  // entry's selection on
  logic sequencer_bank_open;
  logic sequencer_bank_evicting;
  always_ff @(posedge clk) begin
    sequencer_bank_open <= bank_open_next[sequencer_bank];
    sequencer_bank_evicting <= evict_busy_now[sequencer_bank];
  end
  assign sequencer_acting = sequencer_state == SEQUENCER_ACT;

  // the bank's next done count is registered for the fence
  logic [7:0] fence_done_count;
  always_ff @(posedge clk)
    fence_done_count <= done_count[sequencer_bank] + 8'(bank_done_valid[sequencer_bank]);

  // the way and tag lane of an allocation are registered with the allocation
  logic [1:0] act_way;
  logic [1:0] allocate_way;
  logic [3:0] allocate_lane;
  always_ff @(posedge clk)
    if (sequencer_allocate) begin
      allocate_way <= act_way;
      allocate_lane <= 4'b0001 << act_way;
    end

  // the key sector is written once the allocating request's replay retires,
  // with the seconds that the engine read for it four cycles before its done
  // pulse, so the creation time is the second of the allocating evaluation
  logic [3:0][31:0] engine_seconds;
  always_ff @(posedge clk) engine_seconds <= {engine_seconds[2:0], now_seconds32};

  always_ff @(posedge clk) begin
    stamp_retired <= sequencer_state == SEQUENCER_STAMP && !stamp_retired && !reset
        && retire_lookup[sequencer_bank] && retire_slot[sequencer_bank] == head_slot;
    if (sequencer_state == SEQUENCER_STAMP && !stamp_retired) creation_seconds <= engine_seconds[3];
  end
  assign sequencer_stamp = sequencer_state == SEQUENCER_STAMP && stamp_retired;

  // the pick is registered from the ready flags; only the sequencer takes an
  // entry out of that set, so its own entry is masked until the end of the
  // first idle cycle after it, when a release reaches the entry's state
  logic [MISS_ENTRIES-1:0] ready_candidates;
  logic [MISS_ENTRIES-1:0] sequencer_mask;
  logic [MISS_ENTRIES-1:0] sequencer_above;
  assign ready_candidates = entry_ready & ~sequencer_mask;
  always_ff @(posedge clk) begin
    sequencer_pick <= next_entry(ready_candidates, sequencer_above);
    sequencer_pick_found <= ready_candidates != '0;
  end
  assign sequencer_data = entry_data[sequencer_entry];

  always_comb
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      same_set[entry] = entry_valid[entry] && entry_set[entry] == sequencer_set
          && entry_index_t'(entry) != sequencer_entry;
      tag_read_on_set[entry] = same_set[entry] && entry_tag_wait[entry];
    end

  // tag reads of the set are seen a cycle later still, well before the
  // earliest allocation, and no tag read of the set starts meanwhile
  logic [MISS_ENTRIES-1:0] tag_read_seen;
  always_ff @(posedge clk) tag_read_seen <= tag_read_on_set;

  // the entry's flags are registered; only the sequencer's own actions
  // change them while it works on the entry, and those update the copy at
  // once, and tag reads of the set do not start meanwhile
  always_ff @(posedge clk) begin
    act_fault <= entry_state[sequencer_entry] == ENTRY_FAULT;
    act_match <= entry_match[sequencer_entry] || act_allocated || sequencer_allocate;
    act_stale <= entry_kept_stale[sequencer_entry];
    act_free_way <= entry_free_way_valid[sequencer_entry];
    act_way <= entry_free_way[sequencer_entry];
    act_tag_read <= tag_read_seen != '0;
  end

  // the fill and allocation flags belong to the entry in hand, since after
  // either the sequencer leaves the entry only by its release
  always_ff @(posedge clk)
    if (reset || sequencer_state == SEQUENCER_IDLE) begin
      act_filled <= 1'b0;
      act_allocated <= 1'b0;
    end else begin
      if (sequencer_fill) act_filled <= 1'b1;
      if (sequencer_allocate) act_allocated <= 1'b1;
    end

  // the table writes of an allocation and of a requeue follow the decision
  // by a cycle, to keep the decision off the table enables
  logic allocate_first;
  logic sequencer_requeued;
  logic [MISS_ENTRIES-1:0] requeue_bits;
  always_ff @(posedge clk) begin
    allocate_first <= sequencer_allocate && !reset;
    requeue_bits <= sequencer_requeue && !reset ? sequencer_entry_bit : '0;
  end
  assign sequencer_requeued = sequencer_state == SEQUENCER_REQUEUE;

  // a park into the entry waits for no pop, and a pop waits for no park
  assign park_here = dispatch_state == DISPATCH_DECIDE && dispatch_hit && dispatch_for_sequencer;

  always_comb begin
    sequencer_store_read = 1'b0;
    sequencer_release = 1'b0;
    sequencer_requeue = 1'b0;
    sequencer_table_full = 1'b0;
    sequencer_fault = 1'b0;
    sequencer_settle = 1'b0;
    sequencer_replay = 1'b0;
    sequencer_fill = 1'b0;
    sequencer_allocate = 1'b0;
    case (sequencer_state)
      SEQUENCER_FETCH: sequencer_store_read = !handler_store_read;
      SEQUENCER_LATCH: sequencer_release = fetch_empty && !fetch_parked && !dispatch_park;
      SEQUENCER_ACT:
        if (park_here) begin
        end else if (act_fault) begin
          sequencer_fault = verdict_room;
        end else if (act_match) begin
          if (!act_filled)
            sequencer_fill = !out_valid && sequencer_bank_open && !sequencer_bank_evicting
                && (act_allocated || (room_one && !age_blocks_room));
          else
            sequencer_replay = !out_valid && sequencer_bank_open;
        end else if (!head_may_allocate) begin
          sequencer_settle = !out_valid && sequencer_bank_open;
        end else if (act_stale) begin
          sequencer_requeue = 1'b1;
        end else if (!act_free_way) begin
          sequencer_table_full = verdict_room;
        end else begin
          sequencer_allocate = !act_tag_read && room_six && !age_blocks_room;
        end
      default: ;
    endcase
  end

  assign sequencer_pop = sequencer_fault || sequencer_replay || sequencer_settle || sequencer_table_full;

  // the pop reaches the queue a cycle after the decision, so its wide enables
  // start at a flip-flop
  always_ff @(posedge clk) pop_pending <= sequencer_pop && !reset;

  // the fetch in the cycle of a pop's write takes the next slot from the
  // links, and the queue empties if the head was its last request; no park
  // into the queue can meet the pop decision, so the count is still current
  logic head_last;
  slot_t fetch_slot;
  always_ff @(posedge clk) head_last <= queue_count[sequencer_entry] == 1;
  // the head of the sequencer's queue has a register of its own, taken at
  // the pick and written with the table's head from then on, so the store
  // address starts at flip-flops. The picked entry is ready with requests
  // parked, and no head write meets its pick
  slot_t sequencer_head;
  always_ff @(posedge clk)
    if (sequencer_state == SEQUENCER_IDLE) sequencer_head <= queue_head[sequencer_pick];
    else begin
      if (pop_pending) sequencer_head <= slot_next[head_slot];
      if (dispatch_park && dispatch_empty && dispatch_entry == sequencer_entry) sequencer_head <= dispatch_slot;
    end
  assign fetch_slot = pop_pending ? slot_next[head_slot] : sequencer_head;

  // a head that leaves without a replay frees its slot with the pop
  logic head_done;
  always_ff @(posedge clk) head_done <= (sequencer_settle || sequencer_table_full || sequencer_fault) && !reset;
  assign sequencer_verdict = sequencer_fault || sequencer_table_full;
  assign load_sequencer = sequencer_fill || sequencer_replay || sequencer_settle;

  // allocation writes: the hot sector and the two variant sectors ahead of
  // the tag sector, so that sector 0 of a valid way never holds a freed
  // key's context; the key sector follows the replay. The sector number and
  // the data selects of each step are registered in the cycle before it
  logic insert_hot;
  logic insert_tag;
  logic insert_key;
  always_ff @(posedge clk) begin
    insert_hot <= sequencer_allocate && !reset;
    insert_tag <= sequencer_insert && allocate_step == 3'd2 && !reset;
    insert_key <= sequencer_stamp && !reset;
    if (sequencer_insert)
      sequencer_insert_number <= allocate_step == 3'd0 ? context_sector(sequencer_set, allocate_way, 2'd2)
          : allocate_step == 3'd1 ? context_sector(sequencer_set, allocate_way, 2'd3) : tag_sector(sequencer_set);
    else if (sequencer_state == SEQUENCER_STAMP)
      sequencer_insert_number <= context_sector(sequencer_set, allocate_way, 2'd1);
    else
      sequencer_insert_number <= context_sector(sequencer_set, act_way, 2'd0);
  end

  always_comb begin
    sequencer_insert_data = '0;
    if (insert_hot) sequencer_insert_data = allocation_sector(head_request.mkey);
    if (insert_key) sequencer_insert_data = key_sector(head_request.mkey, creation_seconds);
    if (insert_tag)
      for (int way = 0; way < 4; way++)
        sequencer_insert_data[64 * way +: 64] = allocate_lane[way]
            ? {1'b1, head_request.mkey[COLD_TAG_LOW_LSB +: COLD_TAG_LOW_BITS]} : sequencer_data[64 * way +: 64];
  end

  always_ff @(posedge clk)
    if (reset) begin
      sequencer_state <= SEQUENCER_IDLE;
      sequencer_entry <= '0;
      sequencer_entry_bit <= MISS_ENTRIES'(1);
      sequencer_mask <= '0;
      sequencer_above <= entries_above('0);
      sequencer_set <= '0;
      sequencer_fence <= '0;
      sequencer_drain <= '0;
      sequencer_reserved <= '0;
      allocate_step <= '0;
      stamp_owed <= 1'b0;
      head_may_allocate <= 1'b0;
    end else begin
      case (sequencer_state)
        SEQUENCER_IDLE:
          if (sequencer_pick_found) begin
            sequencer_entry <= sequencer_pick;
            sequencer_entry_bit <= MISS_ENTRIES'(1) << sequencer_pick;
            sequencer_mask <= MISS_ENTRIES'(1) << sequencer_pick;
            sequencer_above <= entries_above(sequencer_pick);
            sequencer_set <= entry_set[sequencer_pick];
            sequencer_state <= SEQUENCER_SYNC;
          end else begin
            sequencer_mask <= '0;
          end
        // a lookup compared before the entry existed may still be placed,
        // so the fence count is taken once no compare result is pending
        SEQUENCER_SYNC:
          if (dispatch_state == DISPATCH_EMPTY || dispatch_state == DISPATCH_COMPARE) begin
            sequencer_fence <= issued_count[sequencer_bank] + 8'(push_pending && push_bank == sequencer_bank);
            sequencer_state <= SEQUENCER_FENCE;
          end
        // every operation sent to the bank before now has finished, and
        // every miss it produced is parked, before the first replay
        SEQUENCER_FENCE:
          if ($signed(fence_done_count - sequencer_fence) >= 0) begin
            sequencer_drain <= miss_queue_count[sequencer_bank] - TRACK_COUNT_BITS'(miss_queue_pop[sequencer_bank]);
            sequencer_state <= SEQUENCER_DRAIN;
          end
        SEQUENCER_DRAIN: begin
          if (sequencer_drain == '0) sequencer_state <= SEQUENCER_FETCH;
          else if (miss_queue_pop[sequencer_bank]) sequencer_drain <= sequencer_drain - 1'b1;
        end
        // the head stays in place until the sequencer's own pop, since a park
        // into the queue then goes to its tail. The head is read before the
        // empty flag is looked at, and a park in the fetch cycle repeats it
        SEQUENCER_FETCH:
          if (sequencer_store_read) begin
            head_slot <= fetch_slot;
            fetch_empty <= pop_pending ? head_last : queue_empty[sequencer_entry];
            fetch_parked <= dispatch_park;
            sequencer_state <= SEQUENCER_LATCH;
          end
        SEQUENCER_LATCH:
          if (sequencer_release) begin
            sequencer_state <= SEQUENCER_IDLE;
          end else if (fetch_empty) begin
            sequencer_state <= SEQUENCER_FETCH;
          end else begin
            head_request <= store_data;
            head_may_allocate <= METER || may_allocate(store_data, store_data.pickup);
            sequencer_state <= SEQUENCER_ACT;
          end
        SEQUENCER_ACT:
          if (sequencer_requeue) begin
            sequencer_state <= SEQUENCER_REQUEUE;
          end else if (sequencer_allocate) begin
            sequencer_reserved <= 3'd6;
            allocate_step <= '0;
            stamp_owed <= 1'b1;
            sequencer_state <= SEQUENCER_ALLOCATE;
          end else if (sequencer_fill) begin
            // the fill's victim is counted as an eviction from here on
            if (act_allocated) sequencer_reserved <= 3'd1;
          end else if (sequencer_pop) begin
            sequencer_state <= sequencer_replay && stamp_owed ? SEQUENCER_STAMP : SEQUENCER_FETCH;
          end
        SEQUENCER_ALLOCATE: begin
          allocate_step <= allocate_step + 1'b1;
          sequencer_reserved <= sequencer_reserved - 1'b1;
          if (allocate_step == 3'd3) sequencer_state <= SEQUENCER_ACT;
          if (allocate_step == 3'd4) sequencer_state <= SEQUENCER_FETCH;
        end
        SEQUENCER_STAMP:
          if (sequencer_stamp) begin
            allocate_step <= 3'd4;
            stamp_owed <= 1'b0;
            sequencer_state <= SEQUENCER_ALLOCATE;
          end
        default: sequencer_state <= SEQUENCER_IDLE;
      endcase
    end

  // ------------------------------------------------------------------
  // bank loads, sequencer first, then dispatch, then the flush

  logic flush_active;
  logic [ENTRY_BITS:0] flush_next [4];
  logic [1:0] flush_turn;
  logic flush_bank_ready;
  logic flush_lane_left;
  logic flush_lane_open;
  logic flush_lane_busy;

  // the flags of the next bank in turn are registered a cycle ahead; the
  // flush yields to every cycle in which the sequencer or dispatch may load
  always_ff @(posedge clk) begin
    flush_lane_left <= flush_start || !flush_next[2'(flush_turn + 1'b1)][ENTRY_BITS];
    flush_lane_open <= bank_open_next[2'(flush_turn + 1'b1)];
    flush_lane_busy <= evict_busy_now[2'(flush_turn + 1'b1)];
  end

  assign flush_bank_ready = flush_active && flush_lane_left && !out_valid && flush_lane_open && !flush_lane_busy
      && room_one;
  assign load_dispatch = dispatch_send;

  // OP_AGE can evict, so it follows the fill's rules for room
  logic age_bank_open;
  logic age_bank_evicting;
  always_ff @(posedge clk) begin
    age_bank_open <= bank_open_next[age_bank];
    age_bank_evicting <= evict_busy_now[age_bank];
  end

  assign age_word = age_sending && dispatch_state != DISPATCH_DECIDE;
  assign age_load = age_sending && !out_valid && age_bank_open && !age_bank_evicting && room_one
      && !sequencer_acting && dispatch_state != DISPATCH_DECIDE && sequencer_state != SEQUENCER_ALLOCATE;
  assign load_flush = flush_bank_ready && !sequencer_acting && dispatch_state != DISPATCH_DECIDE
      && sequencer_state != SEQUENCER_ALLOCATE && !age_sending && !age_blocks_room;
  assign load = load_sequencer || load_dispatch || load_flush || age_load;
  // the word loaded follows flip-flops only; dispatch, aging and the flush
  // never load while the sequencer acts, and the sequencer's kind follows its
  // flags
  assign load_bank = sequencer_acting ? sequencer_bank : dispatch_state == DISPATCH_DECIDE ? dispatch_bank
      : age_sending ? age_bank : flush_turn;
  assign load_kind = sequencer_acting ? (!act_match ? OP_SETTLE : act_filled ? OP_LOOKUP : OP_FILL)
      : dispatch_state == DISPATCH_DECIDE ? OP_LOOKUP : age_sending ? OP_AGE : OP_FLUSH;
  assign load_slot = sequencer_acting ? head_slot : dispatch_slot;
  assign flush_entry_next = flush_next[flush_turn][ENTRY_BITS-1:0];

  always_ff @(posedge clk)
    if (reset) begin
      flush_turn <= '0;
      for (int bank = 0; bank < 4; bank++) flush_next[bank] <= '0;
    end else begin
      flush_turn <= flush_turn + 1'b1;
      for (int bank = 0; bank < 4; bank++)
        if (flush_start) flush_next[bank] <= '0;
        else if (load_flush && flush_turn == 2'(bank)) flush_next[bank] <= flush_next[bank] + 1'b1;
    end

  // ------------------------------------------------------------------
  // sdram reads: tag sector, then hot sector, answered by the write-back
  // buffer when it holds the sector; pick, search, check and decide take a
  // cycle each, and a decision waits in place for the command port

  typedef enum logic [1:0] {
    READ_PICK,
    READ_SEARCH,
    READ_CHECK,
    READ_DECIDE
  } read_stage_t;

  read_stage_t read_stage;
  logic [MISS_ENTRIES-1:0] read_wanted;
  entry_index_t read_pick;
  entry_index_t read_entry;
  logic [MISS_ENTRIES-1:0] read_entry_bit;
  logic read_tag;
  logic read_aging;
  logic [SET_BITS-1:0] read_set;
  logic [MISS_ENTRIES-1:0] read_set_busy;
  logic set_busy;
  logic sequencer_on_set;
  logic search_hit;
  logic [WRITE_BACK_SLOTS-1:0] search_freed;
  logic read_hold;
  logic read_hold_other;
  logic [3:0] pending_groups;
  logic search_stale;
  logic read_ready;
  logic read_blocked;
  logic read_answer;
  logic read_issue;
  logic [MISS_ENTRIES-1:0] issue_bits;
  logic issue_tag;
  logic command_loadable;
  logic command_write;
  logic unblock;

  // the set compares are registered. The read set changes only as the
  // issuer leaves its pick step and an entry's set only at its allocation,
  // and set_busy is sampled in the search step, so a compare of the cycle
  // before always holds
  logic [MISS_ENTRIES-1:0] read_set_equal;
  always_ff @(posedge clk)
    for (int entry = 0; entry < MISS_ENTRIES; entry++)
      read_set_equal[entry] <= entry_set[entry] == read_set;

  always_comb
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      read_wanted[entry] = entry_read_ready[entry] && !entry_read_blocked[entry];
      read_set_busy[entry] = entry_tag_wait[entry] && read_set_equal[entry];
    end

  // the pick is registered from the wanted flags; only the issuer takes an
  // entry out of that set, so its own entry is masked from the search stage
  // to the end of the cycle after the decision, when the issue reaches its
  // state. The picked entry's state and set are read from the pick register
  // itself, as the entry register is loaded
  logic [MISS_ENTRIES-1:0] read_candidates;
  logic [MISS_ENTRIES-1:0] read_mask;
  logic [MISS_ENTRIES-1:0] read_above;
  logic read_pick_found;
  logic [MISS_ENTRIES-1:0] read_pick_bit;
  assign read_candidates = read_wanted & ~read_mask;
  always_ff @(posedge clk) begin
    read_pick <= next_entry(read_candidates, read_above);
    read_pick_found <= read_candidates != '0;
  end

  // the picked entry's set, read kind and sector number, as and-or selects
  // over the pick decoded after its register, which is shallower than a
  // 16-way select
  assign read_pick_bit = MISS_ENTRIES'(1) << read_pick;
  logic [SET_BITS-1:0] pick_set;
  logic pick_tag;
  logic [SECTOR_NUMBER_BITS-1:0] pick_number;
  always_comb begin
    pick_set = '0;
    pick_tag = 1'b0;
    pick_number = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++)
      if (read_pick_bit[entry]) begin
        pick_set = pick_set | entry_set[entry];
        pick_tag = pick_tag | (entry_state[entry] == ENTRY_TAG_READY);
        pick_number = pick_number | (entry_state[entry] == ENTRY_TAG_READY ? tag_sector(entry_set[entry])
            : context_sector(entry_set[entry], entry_way[entry], 2'd0));
      end
  end

  // only the issuer starts tag reads, and the sequencer needs several cycles
  // from its pick to an allocation, so both holds may lag by a cycle
  logic sequencer_on_set_next;
  logic age_on_set;
  logic age_on_set_next;
  assign sequencer_on_set_next = sequencer_state != SEQUENCER_IDLE && sequencer_set == read_set;
  assign age_on_set_next = age_state != AGE_IDLE && age_set == read_set && !read_aging;

  always_ff @(posedge clk) begin
    set_busy <= read_set_busy != '0;
    sequencer_on_set <= sequencer_on_set_next;
    age_on_set <= age_on_set_next;
  end

  // a write placed in the buffer after the search makes its result stale
  always_ff @(posedge clk)
    if (reset) begin
      read_stage <= READ_PICK;
      read_entry <= '0;
      read_entry_bit <= MISS_ENTRIES'(1);
      read_mask <= '0;
      read_above <= entries_above('0);
      read_tag <= 1'b0;
      read_aging <= 1'b0;
      read_moving <= 1'b0;
      read_set <= '0;
      search_hit <= 1'b0;
      search_freed <= '0;
      read_hold <= 1'b0;
      read_hold_other <= 1'b0;
      pending_groups <= '0;
      search_stale <= 1'b0;
      wb_answer_slot <= '0;
    end else begin
      case (read_stage)
        // aging goes first, then the totals move
        READ_PICK:
          if (age_read_want) begin
            read_aging <= 1'b1;
            read_moving <= 1'b0;
            read_mask <= '0;
            read_tag <= age_state == AGE_TAG_READ;
            read_set <= age_set;
            wb_search_number <= age_state == AGE_TAG_READ ? tag_sector(age_set)
                : record_read_want ? context_sector(age_set, record_way, record_sector)
                : context_sector(age_set, age_way, 2'd0);
            read_stage <= READ_SEARCH;
          end else if (move_read_want) begin
            read_aging <= 1'b0;
            read_moving <= 1'b1;
            read_mask <= '0;
            read_tag <= 1'b0;
            read_set <= move_set;
            wb_search_number <= context_sector(move_set, move_way, 2'd2);
            read_stage <= READ_SEARCH;
          end else if (read_pick_found) begin
            read_aging <= 1'b0;
            read_moving <= 1'b0;
            read_entry <= read_pick;
            read_entry_bit <= read_pick_bit;
            read_mask <= read_pick_bit;
            read_above <= entries_above(read_pick);
            read_tag <= pick_tag;
            read_set <= pick_set;
            wb_search_number <= pick_number;
            read_stage <= READ_SEARCH;
          end else begin
            read_mask <= '0;
          end
        READ_SEARCH: begin
          for (int group = 0; group < 4; group++)
            pending_groups[group] <= wb_search_match[4 * group +: 4] != '0;
          answer_candidates <= wb_search_live;
          search_freed <= sdram_write_done_valid && !sdram_write_done_id[SDRAM_ID_BITS-1]
              ? WRITE_BACK_SLOTS'(1) << sdram_write_done_id[$clog2(WRITE_BACK_SLOTS)-1:0] : '0;
          read_hold_other <= read_tag ? set_busy || sequencer_on_set || sequencer_on_set_next
              || (age_on_set && !read_aging) || age_on_set_next : evict_held != '0 || bank_evict_valid != '0;
          search_stale <= buffer_insert;
          read_stage <= READ_CHECK;
        end
        // the hold and the hit are single flip-flops at the decision, which
        // keeps the search's or trees out of the command register's enables.
        // A slot freed in the search cycle can take an insert before the
        // answer reads it, so it answers nothing and the sdram, which has
        // its write by then, answers instead
        READ_CHECK: begin
          read_hold <= read_hold_other || (read_tag && (pending_groups != '0 || sequencer_on_set_next || age_on_set_next));
          search_hit <= (answer_candidates & ~search_freed) != '0;
          answer_candidates <= answer_candidates & ~search_freed;
          search_stale <= search_stale || buffer_insert;
          read_stage <= READ_DECIDE;
        end
        // the answered slot is encoded here and read a cycle after the decision
        default: begin
          wb_answer_slot <= encode_slot(answer_candidates);
          if (search_stale || (buffer_insert && !read_blocked && !read_answer && !read_issue)) read_stage <= READ_SEARCH;
          else if (read_blocked || read_answer || read_issue) read_stage <= READ_PICK;
          if (read_tag && (sequencer_on_set_next || age_on_set_next)) read_hold <= 1'b1;
        end
      endcase
    end

  // a tag read waits for a tag write of its set still in the buffer, for a
  // tag read of the set in flight, and for an allocation on the set; the
  // hold takes the sequencer's set in every cycle of the decision
  logic read_clear;
  logic read_want;
  assign read_ready = read_stage == READ_DECIDE && !search_stale;
  assign read_clear = read_ready && !read_hold;
  assign read_blocked = read_ready && read_hold;
  assign read_answer = read_clear && !read_tag && search_hit;
  assign read_want = read_clear && !search_hit;
  assign command_loadable = !sdram_command_valid || sdram_command_ready;
  assign command_write = wb_issue_valid && (buffer_half || !read_want);
  assign read_issue = read_want && command_loadable && !(wb_issue_valid && buffer_half);
  assign wb_issue_ready = command_loadable && command_write;

  // the read issue and the release reach the entry states a cycle after
  // their decisions, so the wide state enables start at flip-flops. Both
  // picks mask the entry in that cycle
  // The decision and the entry are registered apart, so that the decision's
  // register can sit beside the read stage and the entry states take its
  // long wire from a flip-flop
  logic issue_fire;
  logic [MISS_ENTRIES-1:0] issue_entry;
  assign issue_bits = issue_fire ? issue_entry : '0;

  always_ff @(posedge clk) begin
    issue_fire <= (read_issue || read_answer) && !read_aging && !read_moving && !reset;
    issue_entry <= read_entry_bit;
    issue_tag <= read_tag;
    release_bits <= sequencer_release && !reset ? sequencer_entry_bit : '0;
  end

  // the data follows the buffer's oldest write whenever the register can
  // load, so read commands carry it too, and the sdram ignores it there
  always_ff @(posedge clk)
    if (command_loadable) sdram_command.data <= wb_issue_data;

  always_ff @(posedge clk)
    if (reset) begin
      sdram_command_valid <= 1'b0;
    end else begin
      if (sdram_command_ready) sdram_command_valid <= 1'b0;
      if (wb_issue_valid && wb_issue_ready) begin
        sdram_command_valid <= 1'b1;
        sdram_command.write <= 1'b1;
        sdram_command.sector_number <= wb_issue_number;
        sdram_command.id <= wb_issue_id;
      end else if (read_issue) begin
        sdram_command_valid <= 1'b1;
        sdram_command.write <= 1'b0;
        sdram_command.sector_number <= wb_search_number;
        sdram_command.id <= read_aging ? AGE_READ_ID : read_moving ? MOVE_READ_ID
            : {1'b1, (SDRAM_ID_BITS-1)'(read_entry)};
      end
    end

  // responses, from the sdram or from the buffer: captured, then the ways
  // compared, then applied
  entry_index_t response_entry;
  sector_t response_data;
  key_t response_key;
  logic applied_valid;
  entry_index_t applied_entry;
  sector_t applied_data;
  logic [3:0] applied_way_valid;
  logic [3:0] applied_way_match;
  logic applied_high_match;
  logic applied_write;
  logic applied_expected;
  logic applied_tag_wait;
  logic [3:0] applied_ways_left;
  logic response_expected;
  logic [3:0] search_ways;
  logic [1:0] search_way;
  logic search_on;
  logic [1:0] response_free_way;
  logic response_free_found;

  // an answer from the buffer enters the response stages a cycle after the
  // decision, which keeps the decision off the wide capture select. A slot
  // freed after its search cannot be written again before then
  logic answer_pending;
  logic answer_aging;
  logic answer_moving;
  entry_index_t answer_entry;
  always_ff @(posedge clk) begin
    answer_pending <= read_answer && !reset;
    answer_aging <= read_aging;
    answer_moving <= read_moving;
    answer_entry <= read_entry;
  end

  // the move read is the only other read with the top id bit clear
  logic move_read_id;
  assign move_read_id = METER && sdram_read.id == MOVE_READ_ID;

  assign sdram_read_ready = !answer_pending;

  // one key memory read port serves both sources
  entry_index_t response_source;
  assign response_source = answer_pending ? answer_entry : entry_index_t'(sdram_read.id);

  always_ff @(posedge clk)
    if (reset) begin
      response_valid <= 1'b0;
      age_response <= 1'b0;
      move_response <= 1'b0;
      response_entry <= '0;
      applied_valid <= 1'b0;
      applied_entry <= '0;
      applied_way_valid <= '0;
      applied_way_match <= '0;
      applied_high_match <= 1'b0;
      applied_expected <= 1'b0;
      applied_tag_wait <= 1'b0;
      applied_ways_left <= '0;
    end else begin
      // an sdram response waits while the buffer answers
      response_valid <= answer_pending ? !answer_aging && !answer_moving
          : sdram_read_valid && sdram_read.id[SDRAM_ID_BITS-1];
      age_response <= answer_pending ? answer_aging
          : sdram_read_valid && !sdram_read.id[SDRAM_ID_BITS-1] && !move_read_id;
      move_response <= answer_pending ? answer_moving : sdram_read_valid && move_read_id;
      response_entry <= response_source;
      response_data <= answer_pending ? wb_answer_data : sdram_read.data;
      response_key <= key_memory[response_source];
      applied_valid <= response_valid;
      applied_entry <= response_entry;
      applied_expected <= response_expected;
      applied_tag_wait <= entry_state[response_entry] == ENTRY_TAG_WAIT;
      applied_ways_left <= entry_ways_left[response_entry];
      applied_data <= response_data;
      applied_high_match <= high_tag_match(response_data, response_key);
      for (int way = 0; way < 4; way++) begin
        applied_way_valid[way] <= response_data[64 * way + 63];
        applied_way_match[way] <= response_data[64 * way + 63]
            && response_data[64 * way +: 63] == response_key[COLD_TAG_LOW_LSB +: COLD_TAG_LOW_BITS];
      end
    end

  always_comb begin
    response_free_way = '0;
    response_free_found = 1'b0;
    for (int way = 3; way >= 0; way--) begin
      if (!applied_way_valid[way]) begin
        response_free_way = 2'(way);
        response_free_found = 1'b1;
      end
    end
  end

  // a hot sector with another key's high tag sends the search on to the
  // next way with the key's low tag
  always_comb begin
    search_ways = applied_tag_wait ? applied_way_match : applied_ways_left;
    search_way = '0;
    for (int way = 3; way >= 0; way--)
      if (search_ways[way]) search_way = 2'(way);
    search_on = search_ways != '0 && (applied_tag_wait || !applied_high_match);
  end

  // whether the entry takes the response is decided in the capture stage,
  // since an entry with a response in either stage does not expire and
  // nothing else moves an entry out of its wait state
  assign applied_write = applied_expected && (applied_tag_wait || applied_high_match);

  assign response_expected = response_valid && entry_valid[response_entry] && !entry_orphan[response_entry]
      && !entry_expired[response_entry]
      && (entry_state[response_entry] == ENTRY_TAG_WAIT || entry_state[response_entry] == ENTRY_HOT_WAIT);

  // blocked reads are tried again after any event that can unblock them, and
  // every 16 cycles in any case. The event is registered, so the retry comes
  // a cycle after it, which keeps the wide or off the blocked flags
  logic [3:0] unblock_timer;
  always_ff @(posedge clk)
    if (reset) unblock_timer <= '0;
    else unblock_timer <= unblock_timer + 1'b1;

  always_ff @(posedge clk)
    unblock <= !reset && (applied_valid || sdram_write_done_valid || evict_merge != '0 || sequencer_release
        || sequencer_requeued || entry_expired != '0 || unblock_timer == '0 || age_response || age_released);

  // ------------------------------------------------------------------
  // miss table

  always_ff @(posedge clk)
    if (handler_allocate) key_memory[handler_free_entry] <= handler_request.mkey;

  always_ff @(posedge clk)
    if (applied_write) entry_data[applied_entry] <= applied_data;

  logic [MISS_ENTRIES-1:0] queue_grow;
  logic [MISS_ENTRIES-1:0] queue_shrink;
  always_comb
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      queue_grow[entry] = (dispatch_park && dispatch_entry == entry_index_t'(entry))
          || (handler_inserting && handler_entry == entry_index_t'(entry));
      queue_shrink[entry] = pop_pending && sequencer_entry_bit[entry];
    end

  // expiry is registered; an entry with a response in the capture or the
  // apply stage takes that response instead
  always_ff @(posedge clk)
    if (reset) entry_expired <= '0;
    else
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        entry_expired[entry] <= entry_valid[entry] && !entry_expired[entry]
            && (entry_state[entry] == ENTRY_TAG_WAIT || entry_state[entry] == ENTRY_HOT_WAIT)
            && entry_timer[entry] >= settings.sdram_timeout_cycles
            && !(applied_valid && applied_entry == entry_index_t'(entry))
            && !(response_valid && response_entry == entry_index_t'(entry))
            && !(answer_pending && answer_entry == entry_index_t'(entry));

  // entry states, with the pick and set flags registered from the same next
  // state so that they start at flip-flops. Later writes below take priority
  entry_state_t entry_state_next [MISS_ENTRIES];
  always_comb
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      entry_state_next[entry] = entry_state[entry];
      if (entry_expired[entry]) entry_state_next[entry] = ENTRY_FAULT;
      if (issue_bits[entry]) entry_state_next[entry] = issue_tag ? ENTRY_TAG_WAIT : ENTRY_HOT_WAIT;
      if (applied_expected && applied_entry == entry_index_t'(entry))
        entry_state_next[entry] = search_on ? ENTRY_HOT_READY : ENTRY_READY;
      if (allocate_mask[entry] || requeue_bits[entry]) entry_state_next[entry] = ENTRY_TAG_READY;
      if (release_bits[entry]) entry_state_next[entry] = ENTRY_IDLE;
    end

  always_ff @(posedge clk)
    for (int entry = 0; entry < MISS_ENTRIES; entry++)
      if (reset) begin
        entry_state[entry] <= ENTRY_IDLE;
        entry_ready[entry] <= 1'b0;
        entry_read_ready[entry] <= 1'b0;
        entry_tag_wait[entry] <= 1'b0;
      end else begin
        entry_state[entry] <= entry_state_next[entry];
        entry_tag_wait[entry] <= entry_state_next[entry] == ENTRY_TAG_WAIT;
        entry_ready[entry] <= entry_state_next[entry] == ENTRY_READY || entry_state_next[entry] == ENTRY_FAULT;
        entry_read_ready[entry] <= entry_state_next[entry] == ENTRY_TAG_READY
            || entry_state_next[entry] == ENTRY_HOT_READY;
      end

  always_ff @(posedge clk)
    if (reset) begin
      entry_valid <= '0;
      entry_match <= '0;
      entry_free_way_valid <= '0;
      entry_kept_stale <= '0;
      entry_orphan <= '0;
      entry_read_blocked <= '0;
      entry_fenced <= '0;
      engine_fault <= 1'b0;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        queue_count[entry] <= '0;
        queue_empty[entry] <= 1'b1;
      end
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        if (entry_timer[entry] != 16'hFFFF) entry_timer[entry] <= entry_timer[entry] + 1'b1;

      if (unblock) entry_read_blocked <= '0;
      if (read_blocked && !read_aging && !read_moving) entry_read_blocked[read_entry] <= 1'b1;

      // a read that outlives its timeout faults the entry; its late response is dropped
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        if (entry_expired[entry]) begin
          entry_orphan[entry] <= 1'b1;
          engine_fault <= 1'b1;
        end
      if (age_timed_out || move_fault || record_fault) engine_fault <= 1'b1;
      if (fault_clear) begin
        engine_fault <= 1'b0;
        entry_orphan <= '0;
      end

      // read timeout count
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        if (issue_bits[entry]) entry_timer[entry] <= '0;

      // response
      if (applied_valid && !applied_expected) entry_orphan[applied_entry] <= 1'b0;
      if (applied_expected) begin
        if (applied_tag_wait) begin
          entry_free_way_valid[applied_entry] <= response_free_found;
          entry_kept_stale[applied_entry] <= 1'b0;
          entry_match[applied_entry] <= 1'b0;
        end else begin
          // a sector whose high tag differs belongs to another key with the
          // same low tag, so the kept tag sector stays
          if (applied_high_match) entry_match[applied_entry] <= 1'b1;
        end
      end

      // queue lengths; dispatch does not park while the handler inserts
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        if (queue_grow[entry] && !queue_shrink[entry]) begin
          queue_count[entry] <= queue_count[entry] + 1'b1;
          queue_empty[entry] <= 1'b0;
        end else if (queue_shrink[entry] && !queue_grow[entry]) begin
          queue_count[entry] <= queue_count[entry] - 1'b1;
          queue_empty[entry] <= queue_count[entry] == 1;
        end

      // dispatch park at the tail
      if (dispatch_park) queue_tail[dispatch_entry] <= dispatch_slot;

      // a racing miss joins behind the earlier misses of its key and ahead of
      // requests parked at dispatch, which all arrived later
      if (handler_inserting) begin
        queue_bank_tail[handler_entry] <= handler_slot;
        if (handler_at_tail) queue_tail[handler_entry] <= handler_slot;
      end

      if (handler_allocate) begin
        entry_valid[handler_free_entry] <= 1'b1;
        entry_hash[handler_free_entry] <= handler_hash;
        entry_set[handler_free_entry] <= handler_request.mkey[SET_BITS-1:0];
        entry_match[handler_free_entry] <= 1'b0;
        entry_kept_stale[handler_free_entry] <= 1'b0;
        entry_read_blocked[handler_free_entry] <= 1'b0;
        queue_head[handler_free_entry] <= handler_slot;
        queue_tail[handler_free_entry] <= handler_slot;
        queue_bank_tail[handler_free_entry] <= handler_slot;
        queue_count[handler_free_entry] <= 1;
        queue_empty[handler_free_entry] <= 1'b0;
        entry_fenced[handler_free_entry] <= 1'b0;
      end

      // sequencer; a park into a queue that is emptying becomes its head
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        if (queue_shrink[entry]) queue_head[entry] <= slot_next[head_slot];
      if (dispatch_park && dispatch_empty) queue_head[dispatch_entry] <= dispatch_slot;
      if (sequencer_state == SEQUENCER_DRAIN && sequencer_drain == '0) entry_fenced[sequencer_entry] <= 1'b1;
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (requeue_bits[entry]) entry_read_blocked[entry] <= 1'b0;
        // kept results of the set no longer show this way as free
        if (allocate_first && same_set[entry]) entry_kept_stale[entry] <= 1'b1;
        if (release_bits[entry]) entry_valid[entry] <= 1'b0;
      end
    end

  // ways of the entries, with no reset. A response's way and free way reach
  // them a cycle after the apply stage, so their enables start at
  // flip-flops. The entry's next read is picked two cycles after the apply
  // at the earliest, and the sequencer does not take an entry in a wait
  // state, so no reader sees the delay
  logic [MISS_ENTRIES-1:0] search_bits;
  logic [MISS_ENTRIES-1:0] tag_result_bits;
  logic [1:0] search_way_last;
  logic [3:0] ways_left_last;
  logic [1:0] free_way_last;

  always_ff @(posedge clk) begin
    search_bits <= applied_expected && search_on && !reset ? MISS_ENTRIES'(1) << applied_entry : '0;
    tag_result_bits <= applied_expected && applied_tag_wait && !reset ? MISS_ENTRIES'(1) << applied_entry : '0;
    search_way_last <= search_way;
    ways_left_last <= search_ways & (search_ways - 1'b1);
    free_way_last <= response_free_way;
  end

  always_ff @(posedge clk)
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      if (search_bits[entry]) begin
        entry_way[entry] <= search_way_last;
        entry_ways_left[entry] <= ways_left_last;
      end
      if (tag_result_bits[entry]) entry_free_way[entry] <= free_way_last;
      if (allocate_first && sequencer_entry_bit[entry]) entry_way[entry] <= entry_free_way[entry];
    end

  // ------------------------------------------------------------------
  // park links in distributed RAM with one write a cycle, so a racing miss
  // is linked in over two cycles and dispatch does not park meanwhile

  logic link_write;
  slot_t link_slot;
  slot_t link_next;
  slot_t link_after;

  always_comb begin
    link_write = dispatch_park || handler_inserting || handler_linking;
    link_slot = link_after;
    link_next = handler_slot;
    if (dispatch_park) begin
      link_slot = queue_tail[dispatch_entry];
      link_next = dispatch_slot;
    end else if (handler_inserting) begin
      link_slot = handler_slot;
      link_next = slot_next[handler_bank_tail];
    end
  end

  always_ff @(posedge clk)
    if (link_write) slot_next[link_slot] <= link_next;

  always_ff @(posedge clk)
    if (reset) link_after <= '0;
    else if (handler_inserting) link_after <= handler_bank_tail;

  // ------------------------------------------------------------------
  // pool slots

  // a lookup that hit frees its slot a cycle after it retires, which keeps
  // the tracking memories off the wide free mask
  logic [3:0] retire_free;
  slot_t retire_free_slot [4];
  always_ff @(posedge clk)
    for (int bank = 0; bank < 4; bank++) begin
      retire_free[bank] <= retire_lookup[bank] && !retire_missed[bank] && !reset;
      retire_free_slot[bank] <= retire_slot[bank];
    end

  always_comb begin
    slot_release = '0;
    for (int bank = 0; bank < 4; bank++)
      if (retire_free[bank]) slot_release[retire_free_slot[bank]] = 1'b1;
    if (head_done) slot_release[head_slot] = 1'b1;
    if (handler_refuse) slot_release[handler_slot] = 1'b1;
  end

  // the take is registered, which keeps the dispatch decision off the
  // 64 free-bit enables
  logic slot_take;
  slot_t slot_take_slot;
  always_ff @(posedge clk) begin
    slot_take <= store_write && !reset;
    slot_take_slot <= dispatch_slot;
  end

  always_ff @(posedge clk)
    if (reset) slot_free <= '1;
    else begin
      slot_free <= slot_free | slot_release;
      if (slot_take) slot_free[slot_take_slot] <= 1'b0;
    end

  assign store_read_slot = handler_store_read ? handler_slot : fetch_slot;

  // ------------------------------------------------------------------
  // write-back inserts: allocation writes, then evictions, then the tag clear

  logic [CLEAR_BITS-1:0] tag_clear_next;
  logic tag_clear_insert;
  logic tag_clear_last;
  logic merge_found;

  // the insert selects steer 256 data bits, so they are registered from
  // their next values. The sequencer inserts in its allocation state, and
  // otherwise the lowest bank that holds an eviction merges
  logic allocating_next;
  logic [3:0] evict_held_next;
  logic [3:0] evict_merge_next;
  always_comb begin
    allocating_next = sequencer_allocate || sequencer_stamp || (sequencer_insert && allocate_step < 3'd3);
    evict_held_next = bank_evict_valid | (evict_held & ~evict_merge);
    evict_merge_next = allocating_next ? '0 : evict_held_next & (~evict_held_next + 1'b1);
  end

  always_ff @(posedge clk)
    if (reset) begin
      sequencer_insert <= 1'b0;
      evict_merge <= '0;
      merge_found <= 1'b0;
    end else begin
      sequencer_insert <= allocating_next;
      evict_merge <= evict_merge_next;
      merge_found <= evict_held_next != '0;
    end

  always_comb begin
    age_insert = age_write_ready && !sequencer_insert && !merge_found && room_one;
    tag_clear_insert = !sequencer_insert && !merge_found && !age_insert
        && tag_clear_next < CLEAR_BITS'(TAG_CLEAR_SETS) && room_one && !tag_clear_last;

    // the move's entry was reserved before its read, and its sum goes ahead
    // of the scan's tag write and the tag clear
    move_insert = 1'b0;
    if (METER) begin
      move_insert = move_insert_want && !sequencer_insert && !merge_found;
      age_insert = age_insert && !move_insert_want;
      tag_clear_insert = tag_clear_insert && !move_insert_want;
    end

    wb_insert = sequencer_insert || merge_found || tag_clear_insert || age_insert || move_insert;
    wb_insert_number = sequencer_insert_number;
    if (!sequencer_insert && !merge_found)
      wb_insert_number = tag_sector(age_insert ? age_set : SET_BITS'(tag_clear_next));
    if (!sequencer_insert && merge_found) begin
      wb_insert_number = '0;
      for (int bank = 0; bank < 4; bank++)
        if (evict_merge[bank])
          wb_insert_number = wb_insert_number
              | context_sector(evict_register[bank].set_index, evict_register[bank].way, 2'd0);
    end
    if (METER && !sequencer_insert && !merge_found && move_insert_want)
      wb_insert_number = context_sector(move_set, move_way, 2'd2);

    // one-hot and-or select, zero for the tag clear
    wb_insert_data = sequencer_insert ? sequencer_insert_data : age_insert ? age_write_data : '0;
    if (METER && move_insert) wb_insert_data = wb_insert_data | move_sum;
    for (int bank = 0; bank < 4; bank++)
      if (evict_merge[bank]) wb_insert_data = wb_insert_data | evict_register[bank].sector;
  end

  // after an engine restart the SDRAM still holds valid tag sectors, and the
  // clear is skipped so that every connection keeps its context
  always_ff @(posedge clk)
    if (reset) begin
      tag_clear_next <= tags_kept ? CLEAR_BITS'(TAG_CLEAR_SETS) : '0;
      tag_clear_done <= 1'b0;
      tag_clear_last <= 1'b0;
    end else begin
      tag_clear_last <= tag_clear_insert;
      if (tag_clear_insert) tag_clear_next <= tag_clear_next + 1'b1;
      if (tag_clear_next == CLEAR_BITS'(TAG_CLEAR_SETS) && wb_used == '0 && !buffer_insert && !tag_clear_last)
        tag_clear_done <= 1'b1;
    end

  // ------------------------------------------------------------------
  // policy verdicts, one held at a time

  always_ff @(posedge clk)
    if (reset) begin
      verdict_valid <= 1'b0;
      verdict <= '0;
    end else begin
      if (verdict_ready) verdict_valid <= 1'b0;
      if (sequencer_verdict || handler_refuse) verdict_valid <= 1'b1;
      if (!verdict_valid)
        if (!sequencer_acting)
          verdict <= policy_verdict(handler_request, REASON_POLICY_MISS_FULL, settings.miss_full_pass);
        else if (act_fault)
          verdict <= policy_verdict(head_request, REASON_POLICY_ENGINE_FAULT, settings.engine_fault_pass);
        else
          verdict <= policy_verdict(head_request, REASON_POLICY_TABLE_FULL, settings.table_full_pass);
    end

  // the verdict follows its source while the register is empty; the handler
  // refuses only while the sequencer does not act
  always_ff @(posedge clk)
    if (!verdict_valid) verdict_request <= sequencer_acting ? head_request : handler_request;
  assign verdict_room = !verdict_valid;

  // ------------------------------------------------------------------
  // aging: one set at a time, held from before its tag read to the
  // write-done token of its tag write

  logic [23:0] age_timer;
  logic age_start;
  logic age_set_busy;
  sector_t age_tag;
  logic [3:0] age_ways_left;
  logic [COLD_TAG_LOW_BITS-1:0] age_tag_low;
  logic [3:0] age_hot_state;
  logic age_hot_in_use;
  logic [15:0] age_last_seen;
  logic [15:0] age_elapsed;
  logic [14:0] age_timeout;
  logic age_hot_started;
  logic [15:0] age_read_timer;
  logic age_orphan;
  logic [$clog2(WRITE_BACK_SLOTS)-1:0] age_write_slot;
  logic [3:0] age_pulse_ways;
  logic age_read_taken;
  logic [MISS_ENTRIES-1:0] age_entries_busy;
  firewall_sector_t response_hot;

  assign response_hot = firewall_sector_t'(response_data);
  logic [1:0] age_next_way;

  always_comb begin
    age_request = '0;
    age_request.mkey[COLD_TAG_LOW_LSB +: COLD_TAG_LOW_BITS] = age_tag_low;
    age_request.mkey[SET_BITS-1:0] = age_set;
  end

  // a miss of the set that has read its tags, or the sequencer on the set,
  // keeps the set from being taken. The set compares are registered per
  // entry and ored in the check step
  logic age_sequencer_busy;
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++)
      age_entries_busy[entry] <= entry_valid[entry] && entry_set[entry] == age_set
          && entry_state[entry] != ENTRY_TAG_READY;
    age_sequencer_busy <= sequencer_state != SEQUENCER_IDLE && sequencer_set == age_set;
  end
  assign age_set_busy = age_entries_busy != '0 || age_sequencer_busy || age_move_busy;

  always_comb begin
    age_next_way = '0;
    for (int way = 3; way >= 0; way--)
      if (age_ways_left[way]) age_next_way = 2'(way);
  end

  always_comb begin
    age_write_data = age_tag;
    for (int way = 0; way < 4; way++)
      if (age_expired_ways[way]) age_write_data[64 * way + 63] = 1'b0;
  end

  // the interval is taken a cycle late, which keeps its subtraction and its
  // zero compare out of the timer's reset, since the register block is
  // placed far from the unit
  logic [23:0] age_interval_last;
  logic age_enabled;
  always_ff @(posedge clk) begin
    age_interval_last <= age_interval - 24'd1;
    age_enabled <= age_interval != '0;
  end

  // the timer's compare is registered, so the scan starts a cycle after the
  // interval is reached; it is cleared with the start to keep the cycle after
  // it from starting again
  logic age_reached;
  always_ff @(posedge clk)
    age_reached <= !reset && !age_start && age_enabled && age_timer >= age_interval_last;

  logic age_due;
  assign age_due = age_state == AGE_IDLE && tag_clear_done && age_enabled && !age_orphan && age_reached;
  assign age_start = age_due && age_room;
  assign age_read_taken = read_aging && (read_issue || read_answer);
  assign age_timed_out = (age_state == AGE_TAG_WAIT || age_state == AGE_HOT_WAIT) && !age_response
      && age_read_timer >= settings.sdram_timeout_cycles;

  // the scan keeps evicting loads and allocations out from just before its
  // tag write until that write is counted in the room flags
  assign age_blocks_room = age_state == AGE_WRITE || age_insert_last;

  // the tag write is due from the fifth cycle of the write step until its
  // insert, registered from the next step and settle count to keep the scan
  // state off the insert's data select
  always_ff @(posedge clk)
    age_write_ready <= !reset && age_state == AGE_WRITE && !age_insert
        && (age_settle == 3'd3 || (age_settle == 3'd4 && !age_insert_last));

  always_ff @(posedge clk)
    if (reset) begin
      age_state <= AGE_IDLE;
      age_set <= '0;
      age_way <= '0;
      age_position <= '0;
      age_timer <= '0;
      age_settle <= '0;
      age_ways_left <= '0;
      age_expired_ways <= '0;
      age_read_blocked <= 1'b0;
      age_read_issued <= 1'b0;
      age_loaded <= 1'b0;
      age_read_timer <= '0;
      age_orphan <= 1'b0;
      age_insert_last <= 1'b0;
      age_pulse_ways <= '0;
      aged_pulse <= 1'b0;
      age_released <= 1'b0;
    end else begin
      age_released <= 1'b0;
      age_insert_last <= age_insert;
      age_read_issued <= age_read_taken;
      age_loaded <= age_load;

      if (!age_enabled || age_start) age_timer <= '0;
      else if (age_timer != '1) age_timer <= age_timer + 1'b1;

      if (age_start) age_position <= (age_position_write ? age_position_value : age_position) + 1'b1;
      else if (age_position_write) age_position <= age_position_value;

      if (unblock) age_read_blocked <= 1'b0;
      if (read_blocked && read_aging) age_read_blocked <= 1'b1;

      if (age_state == AGE_TAG_WAIT || age_state == AGE_HOT_WAIT) begin
        if (age_read_timer != 16'hFFFF) age_read_timer <= age_read_timer + 1'b1;
      end else begin
        age_read_timer <= '0;
      end

      // a response that outlived its timeout is dropped
      if (age_timed_out) age_orphan <= 1'b1;
      if ((age_response && age_state != AGE_TAG_WAIT && age_state != AGE_HOT_WAIT) || fault_clear)
        age_orphan <= 1'b0;

      // one pulse for each context removed
      if (age_insert) age_pulse_ways <= age_expired_ways;
      else age_pulse_ways <= age_pulse_ways & (age_pulse_ways - 1'b1);
      aged_pulse <= age_pulse_ways != '0;

      if (age_insert_last) age_write_slot <= wb_insert_slot;

      case (age_state)
        AGE_IDLE:
          if (age_start) begin
            age_set <= age_position_write ? age_position_value : age_position;
            age_settle <= '0;
            age_state <= AGE_CLAIM;
          end
        // tag reads of the set decided before the hold reach their entries'
        // states within three cycles
        AGE_CLAIM: begin
          age_settle <= age_settle + 1'b1;
          if (age_settle == 3'd4) age_state <= AGE_CHECK;
        end
        AGE_CHECK:
          if (!age_set_busy) age_state <= AGE_TAG_READ;
        // the state leaves its read and send steps a cycle after the issue or
        // the load, which keeps those decisions out of the state register's
        // enable. A buffer answer or a bank result comes no earlier
        AGE_TAG_READ:
          if (age_read_issued) age_state <= AGE_TAG_WAIT;
        AGE_TAG_WAIT:
          if (age_response) begin
            age_tag <= response_data;
            for (int way = 0; way < 4; way++) age_ways_left[way] <= response_data[64 * way + 63];
            age_expired_ways <= '0;
            age_state <= AGE_WAY;
          end else if (age_timed_out) begin
            age_released <= 1'b1;
            age_state <= AGE_IDLE;
          end
        AGE_WAY:
          if (age_ways_left == '0) begin
            age_settle <= '0;
            if (age_expired_ways != '0) begin
              if (records_done) age_state <= AGE_WRITE;
            end else begin
              age_released <= 1'b1;
              age_state <= AGE_IDLE;
            end
          end else begin
            age_way <= age_next_way;
            age_tag_low <= age_tag[64 * age_next_way +: COLD_TAG_LOW_BITS];
            age_ways_left[age_next_way] <= 1'b0;
            age_state <= AGE_SEND;
          end
        AGE_SEND:
          if (age_loaded) age_state <= AGE_RETIRE;
        AGE_RETIRE:
          if (bank_age_valid[age_bank])
            if (bank_age_present[age_bank]) begin
              age_expired_ways[age_way] <= bank_age_expired[age_bank];
              age_state <= AGE_WAY;
            end else begin
              age_state <= AGE_HOT_READ;
            end
        AGE_HOT_READ:
          if (age_read_issued) age_state <= AGE_HOT_WAIT;
        AGE_HOT_WAIT:
          if (age_response) begin
            age_hot_state <= response_hot.state;
            age_hot_in_use <= response_hot.initiator;
            age_last_seen <= response_hot.last_seen;
            age_state <= AGE_ELAPSE;
          end else if (age_timed_out) begin
            age_released <= 1'b1;
            age_state <= AGE_IDLE;
          end
        // a hot sector read here in state NONE was never written by the
        // engine, because the allocating segment leaves another state before
        // the new entry can be evicted. Its allocation was cut short by an
        // engine restart, so the way is freed. A state above CLOSE counts as
        // NONE. The meter keeps its profile in the state field and its in-use
        // bit in bit 31, which the allocation fill leaves clear in the same way
        AGE_ELAPSE: begin
          age_elapsed <= now_seconds - age_last_seen;
          if (METER) begin
            age_timeout <= meter_idle_timeout;
            age_hot_started <= age_hot_in_use;
          end else begin
            age_timeout <= settings.timeout[age_hot_state > 4'd9 ? 4'd0 : age_hot_state];
            age_hot_started <= age_hot_state != TCP_NONE && age_hot_state <= 4'd9;
          end
          age_state <= AGE_JUDGE;
        end
        AGE_JUDGE: begin
          age_expired_ways[age_way] <= !age_hot_started || age_elapsed > {1'b0, age_timeout};
          age_state <= AGE_WAY;
        end
        AGE_WRITE:
          if (age_settle != 3'd4) age_settle <= age_settle + 1'b1;
          // the state follows the insert a cycle later, which keeps the buffer's
          // room out of the state register's enable
          else if (age_insert_last) age_state <= AGE_WRITE_DONE;
        default:
          if (!age_insert_last && sdram_write_done_valid
              && sdram_write_done_id == SDRAM_ID_BITS'(age_write_slot)) begin
            age_released <= 1'b1;
            age_state <= AGE_IDLE;
          end
      endcase
    end

  // the end of a set's scan, for the testbench: its tag write, or the cycle
  // in which a scan that expired no way releases the set without one
  logic age_tag_write_valid;
  logic [SET_BITS-1:0] age_tag_write_set;
  logic [3:0] age_tag_write_expired;
  assign age_tag_write_valid = age_insert || (age_state == AGE_WAY && age_ways_left == '0 && age_expired_ways == '0);
  assign age_tag_write_set = age_set;
  assign age_tag_write_expired = age_expired_ways;

  // ------------------------------------------------------------------
  // meter: totals moves and flow records

  if (METER) begin : meter
    typedef enum logic [2:0] {
      MOVE_IDLE,
      MOVE_RESERVE,
      MOVE_READ,
      MOVE_WAIT,
      MOVE_PLACE,
      MOVE_TAKE
    } move_state_t;

    typedef enum logic [2:0] {
      RECORD_IDLE,
      RECORD_NEXT,
      RECORD_READ,
      RECORD_WAIT,
      RECORD_PUSH
    } record_state_t;

    // placement order: each bank keeps the banks whose moves are older than
    // its own; of moves placed in one cycle the lower bank counts as older
    logic [3:0] older [4];
    logic [3:0] oldest;
    logic [1:0] move_pick;
    logic move_pick_found;

    always_ff @(posedge clk)
      for (int bank = 0; bank < 4; bank++)
        if (reset) older[bank] <= '0;
        else if (move_placed[bank]) older[bank] <= (move_valid | (move_placed & ((4'b0001 << bank) - 1'b1)))
            & ~(4'b0001 << bank);
        else older[bank] <= older[bank] & ~move_placed;

    always_comb
      for (int bank = 0; bank < 4; bank++)
        oldest[bank] = move_valid[bank] && (older[bank] & move_valid) == '0;

    always_ff @(posedge clk) begin
      move_pick <= lowest_of_four(oldest);
      move_pick_found <= oldest != '0;
    end

    // one move at a time: reserve a buffer entry, read sector 2, add the
    // counts and place the sum, then empty the bank's register
    move_state_t move_state;
    logic [1:0] move_bank;
    meter_move_t move_counts;
    logic move_read_blocked;
    logic move_read_issued;
    logic [15:0] move_timer;
    logic move_late;

    assign move_set = move_counts.set_index;
    assign move_way = move_counts.way;
    assign move_read_want = move_state == MOVE_READ && !move_read_blocked && !move_read_issued;
    assign move_insert_want = move_state == MOVE_PLACE;
    assign moves_quiet = move_state == MOVE_IDLE && move_valid == '0 && move_placed == '0;
    assign move_fault = move_state == MOVE_WAIT && !move_response && !move_late
        && move_timer >= settings.sdram_timeout_cycles;

    // the reservation is counted in the room flags of the next cycle. It is
    // never made while the sequencer can allocate or fill, whose room checks
    // lag, which the sequencer's state of the cycle before rules out: only
    // the latch and allocation steps lead to the act step, and only the act
    // and stamp steps to the allocation step
    logic move_clear;
    always_ff @(posedge clk)
      move_clear <= sequencer_state != SEQUENCER_LATCH && sequencer_state != SEQUENCER_ACT
          && sequencer_state != SEQUENCER_ALLOCATE && sequencer_state != SEQUENCER_STAMP;

    assign move_reserve = move_state == MOVE_RESERVE && room_six && move_clear;

    always_ff @(posedge clk)
      if (reset) begin
        move_state <= MOVE_IDLE;
        move_bank <= '0;
        move_reserved <= 1'b0;
        move_read_blocked <= 1'b0;
        move_read_issued <= 1'b0;
        move_taken <= '0;
        move_timer <= '0;
        move_late <= 1'b0;
      end else begin
        move_read_issued <= read_moving && (read_issue || read_answer);
        move_taken <= move_state == MOVE_TAKE ? 4'b0001 << move_bank : '0;

        if (unblock) move_read_blocked <= 1'b0;
        if (read_blocked && read_moving) move_read_blocked <= 1'b1;

        // a late response still completes the move, after the fault
        if (move_state == MOVE_WAIT) begin
          if (move_timer != 16'hFFFF) move_timer <= move_timer + 1'b1;
        end else begin
          move_timer <= '0;
        end
        if (move_fault) move_late <= 1'b1;

        case (move_state)
          // a pick made before the last move's register emptied names that
          // register again, so the bank's flag is checked once more
          MOVE_IDLE:
            if (move_pick_found && move_valid[move_pick] && move_taken == '0) begin
              move_bank <= move_pick;
              move_counts <= move[move_pick];
              move_state <= MOVE_RESERVE;
            end
          MOVE_RESERVE:
            if (move_reserve) begin
              move_reserved <= 1'b1;
              move_state <= MOVE_READ;
            end
          MOVE_READ:
            if (move_read_issued) move_state <= MOVE_WAIT;
          MOVE_WAIT:
            if (move_response) begin
              move_sum[63:0] <= response_data[63:0] + 64'(move_counts.packets);
              move_sum[127:64] <= response_data[127:64] + 64'(move_counts.bytes);
              move_sum[191:128] <= response_data[191:128] + 64'(move_counts.yellow);
              move_sum[255:192] <= response_data[255:192] + 64'(move_counts.red);
              move_late <= 1'b0;
              move_state <= MOVE_PLACE;
            end
          MOVE_PLACE:
            if (move_insert) begin
              move_reserved <= 1'b0;
              move_state <= MOVE_TAKE;
            end
          default: move_state <= MOVE_IDLE;
        endcase
      end

    // the scan waits for every move of its set: in the bank's register,
    // arriving there, or under way here
    always_ff @(posedge clk)
      age_move_busy <= move_placed[age_bank] || (move_valid[age_bank] && move[age_bank].set_index == age_set)
          || (move_state != MOVE_IDLE && move_set == age_set);

    // flow records: every way that the scan frees is recorded before its tag
    // write, from its key sector, sector 2 and hot sector in that order
    record_state_t record_state;
    logic [3:0] record_ways;
    logic [191:0] record_front;
    sector_t record_totals;
    meter_sector_t response_meter;
    logic [15:0] record_idle;
    logic [31:0] record_packets;
    logic [39:0] record_bytes;
    logic [15:0] record_yellow;
    logic [15:0] record_red;
    logic [3:0] record_index;
    logic record_carry;
    logic [15:0] record_timer;
    logic record_late;
    logic [31:0] record_count;
    logic [32:0] record_sum;

    assign record_read_want = record_state == RECORD_READ;
    assign record_fault = record_state == RECORD_WAIT && !age_response && !record_late
        && record_timer >= settings.sdram_timeout_cycles;

    assign response_meter = meter_sector_t'(response_data);

    // the idle time is taken modulo 2^16, as the expiry takes it
    assign record_idle = now_seconds32[15:0] - response_meter.last_seen;

    // packets, bytes, yellow and red as the 32-bit words of sector 2
    always_comb begin
      case (3'(record_index - 4'd6))
        3'd0: record_count = record_packets;
        3'd2: record_count = record_bytes[31:0];
        3'd3: record_count = 32'(record_bytes[39:32]);
        3'd4: record_count = 32'(record_yellow);
        3'd6: record_count = 32'(record_red);
        default: record_count = '0;
      endcase
      record_sum = 33'(record_totals[31:0]) + 33'(record_count) + 33'(record_carry && record_index[0]);
    end

    always_ff @(posedge clk)
      if (reset) begin
        record_state <= RECORD_IDLE;
        record_ways <= '0;
        records_done <= 1'b0;
        record_way <= '0;
        record_sector <= '0;
        record_push_valid <= 1'b0;
        record_push_index <= '0;
        record_push_word <= '0;
        record_push_last <= 1'b0;
        record_timer <= '0;
        record_late <= 1'b0;
      end else begin
        record_push_valid <= 1'b0;
        record_push_last <= 1'b0;
        if (age_state != AGE_WAY) records_done <= 1'b0;

        if (record_state == RECORD_WAIT) begin
          if (record_timer != 16'hFFFF) record_timer <= record_timer + 1'b1;
        end else begin
          record_timer <= '0;
        end
        if (record_fault) record_late <= 1'b1;

        case (record_state)
          RECORD_IDLE:
            if (age_state == AGE_WAY && age_ways_left == '0 && age_expired_ways != '0 && !records_done) begin
              record_ways <= age_expired_ways;
              record_state <= RECORD_NEXT;
            end
          RECORD_NEXT:
            if (record_ways == '0) begin
              records_done <= 1'b1;
              record_state <= RECORD_IDLE;
            end else begin
              record_way <= lowest_of_four(record_ways);
              record_ways <= record_ways & (record_ways - 1'b1);
              record_sector <= 2'd1;
              record_state <= RECORD_READ;
            end
          RECORD_READ:
            if (age_read_issued) record_state <= RECORD_WAIT;
          RECORD_WAIT:
            if (age_response) begin
              record_late <= 1'b0;
              unique case (record_sector)
                2'd1: begin
                  record_front[127:0] <= {11'd0, response_data[116:0]};
                  record_front[159:128] <= response_data[159:128];
                  record_sector <= 2'd2;
                  record_state <= RECORD_READ;
                end
                2'd2: begin
                  record_totals <= response_data;
                  record_sector <= 2'd0;
                  record_state <= RECORD_READ;
                end
                default: begin
                  record_packets <= response_meter.packets;
                  record_bytes <= response_meter.bytes;
                  record_yellow <= response_meter.yellow;
                  record_red <= response_meter.red;
                  record_front[191:160] <= now_seconds32 - {16'd0, record_idle};
                  record_index <= '0;
                  record_carry <= 1'b0;
                  record_state <= RECORD_PUSH;
                end
              endcase
            end
          // words 0 to 5 from the front, 6 to 13 the sums with the carry
          // kept between the halves of each count, 14 and 15 zero
          RECORD_PUSH: begin
            record_push_valid <= 1'b1;
            record_push_index <= record_index;
            record_push_last <= record_index == 4'd15;
            if (record_index < 4'd6) begin
              record_push_word <= record_front[31:0];
              record_front <= record_front >> 32;
            end else if (record_index < 4'd14) begin
              record_push_word <= record_sum[31:0];
              record_carry <= record_sum[32];
              record_totals <= record_totals >> 32;
            end else begin
              record_push_word <= '0;
            end
            record_index <= record_index + 1'b1;
            if (record_index == 4'd15) record_state <= RECORD_NEXT;
          end
          default: record_state <= RECORD_IDLE;
        endcase
      end

    // a set is taken only with room for every record it can free
    always_ff @(posedge clk) begin
      age_room <= record_room && !reset;
      record_hold <= age_due && !age_room && !reset;
    end
  end else begin : firewall
    assign move_read_want = 1'b0;
    assign move_insert_want = 1'b0;
    assign move_reserve = 1'b0;
    assign move_reserved = 1'b0;
    assign move_set = '0;
    assign move_way = '0;
    assign move_sum = '0;
    assign moves_quiet = 1'b1;
    assign age_move_busy = 1'b0;
    assign move_fault = 1'b0;
    assign move_taken = '0;
    assign record_read_want = 1'b0;
    assign record_way = '0;
    assign record_sector = '0;
    assign records_done = 1'b1;
    assign record_fault = 1'b0;
    assign age_room = 1'b1;
    assign record_push_valid = 1'b0;
    assign record_push_index = '0;
    assign record_push_word = '0;
    assign record_push_last = 1'b0;
    assign record_hold = 1'b0;
  end

  // ------------------------------------------------------------------
  // flush

  logic flush_quiet;
  always_comb begin
    flush_quiet = entry_valid == '0 && wb_used == '0 && !buffer_insert && handler_state == HANDLER_IDLE
        && sequencer_state == SEQUENCER_IDLE && evict_held == '0 && !out_valid && !push_pending
        && age_state == AGE_IDLE && moves_quiet;
    for (int bank = 0; bank < 4; bank++)
      flush_quiet = flush_quiet && flush_next[bank][ENTRY_BITS] && track_count[bank] == '0
          && miss_queue_count[bank] == '0;
  end

  assign flush_active = flush_busy;

  always_ff @(posedge clk)
    if (reset) flush_busy <= 1'b0;
    else if (flush_start) flush_busy <= 1'b1;
    else if (flush_quiet) flush_busy <= 1'b0;

  logic unused;
  assign unused = &{1'b0, bank_miss[0], bank_miss[1], bank_miss[2], bank_miss[3], response_hot,
                    age_tag_write_valid, age_tag_write_set, age_tag_write_expired};

`ifndef SYNTHESIS
  // the set-busy flag as first formed, from the states and compares of the
  // cycle before
  logic [MISS_ENTRIES-1:0] read_set_busy_direct;
  always_ff @(posedge clk)
    for (int entry = 0; entry < MISS_ENTRIES; entry++)
      read_set_busy_direct[entry] <= entry_valid[entry] && entry_state[entry] == ENTRY_TAG_WAIT
          && entry_set[entry] == read_set;

  // slots in use, set by the take decision itself rather than by the free
  // mask, which lags the decision
  logic [POOL_SLOTS-1:0] slot_held;
  logic [POOL_SLOTS-1:0] slot_take_mask;
  assign slot_take_mask = slot_take ? POOL_SLOTS'(1) << slot_take_slot : '0;
  always_ff @(posedge clk)
    if (reset) slot_held <= '0;
    else begin
      slot_held <= slot_held & ~slot_release;
      if (store_write) slot_held[dispatch_slot] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (!reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(bank_evict_valid[bank] && evict_held[bank] && !evict_merge[bank]))
          else $error("eviction of bank %0d arrived with its register full", bank);
        assert (!(bank_evict_valid[bank] && !evict_in_flight[bank]))
          else $error("eviction of bank %0d with no evicting operation in flight", bank);
        assert (!(miss_queue_push[bank] && miss_queue_count[bank] == TRACK_COUNT_BITS'(BANK_IN_FLIGHT)))
          else $error("miss queue of bank %0d overrun", bank);
      end
      assert (!(handler_allocate && entry_valid[handler_free_entry]))
        else $error("allocation of valid entry %0d", handler_free_entry);
      assert (sequencer_insert == (sequencer_state == SEQUENCER_ALLOCATE))
        else $error("insert select out of step");
      assert (evict_merge == (sequencer_insert ? '0 : evict_held & (~evict_held + 1'b1)))
        else $error("eviction merge select out of step");
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        assert (entry_valid[entry] == (entry_state[entry] != ENTRY_IDLE))
          else $error("entry %0d valid flag out of step", entry);
      assert (!(buffer_insert && reserved > RESERVE_BITS'(WRITE_BACK_SLOTS)))
        else $error("write-back reservation overrun");
      assert (!(handler_inserting && entry_fenced[handler_entry]))
        else $error("miss joined a key whose replay has started");
      assert (!((sequencer_verdict || handler_refuse) && !verdict_room)) else $error("verdict register overrun");
      assert (!(store_write && slot_held[dispatch_slot])) else $error("request slot %0d taken twice", dispatch_slot);
      assert (slot_free == ~(slot_held & ~slot_take_mask)) else $error("request slot free mask out of step");
      assert (!(bank_age_valid != '0 && age_state != AGE_RETIRE)) else $error("aging result outside the retire step");
      assert (!(read_stage == READ_PICK && !age_read_want && !move_read_want && read_pick_found
                && !read_wanted[read_pick]))
        else $error("read issuer picked entry %0d, not waiting", read_pick);
      assert (sequencer_entry_bit == MISS_ENTRIES'(1) << sequencer_entry) else $error("sequencer entry copy out of step");
      assert (!(sequencer_state == SEQUENCER_SYNC && !entry_ready[sequencer_entry]))
        else $error("sequencer picked entry %0d, not ready", sequencer_entry);
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        assert (queue_empty[entry] == (queue_count[entry] == '0)) else $error("queue %0d empty flag out of step", entry);

      // registered copies and selects against their sources
      // an emptied queue's head is an unwritten link, unknown in both
      assert (sequencer_state == SEQUENCER_IDLE || sequencer_head === queue_head[sequencer_entry])
        else $error("sequencer head copy out of step");
      assert (handler_store_read == (handler_state == HANDLER_READ)) else $error("handler read flag out of step");
      for (int entry = 0; entry < MISS_ENTRIES; entry++)
        assert (entry_tag_wait[entry] == (entry_state[entry] == ENTRY_TAG_WAIT))
          else $error("entry %0d tag-wait flag out of step", entry);
      assert (read_stage != READ_SEARCH || set_busy == (read_set_busy_direct != '0))
        else $error("set-busy flag out of step");
      assert (merge_found == (evict_held != '0)) else $error("merge flag out of step");
      assert (age_write_ready == (age_state == AGE_WRITE && age_settle == 3'd4 && !age_insert_last))
        else $error("scan write flag out of step");
      assert (insert_hot == (sequencer_insert && allocate_step == 3'd0)
              && insert_tag == (sequencer_insert && allocate_step == 3'd3)
              && insert_key == (sequencer_insert && allocate_step == 3'd4))
        else $error("allocation data select out of step");
      assert (!sequencer_insert || sequencer_insert_number == (allocate_step == 3'd3 ? tag_sector(sequencer_set)
              : context_sector(sequencer_set, allocate_way, allocate_step == 3'd0 ? 2'd0 : allocate_step == 3'd1 ? 2'd2
                : allocate_step == 3'd2 ? 2'd3 : 2'd1)))
        else $error("allocation sector number out of step");
    end
`endif

endmodule
