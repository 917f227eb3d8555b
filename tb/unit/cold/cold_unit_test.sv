`timescale 1ns / 1ps

// cold unit against four behavioural banks and an in-order sdram responder
module cold_unit_test import ct_pkg::*; #(
  parameter int SEED = 1,
  parameter int REQUESTS = 3000,
  parameter int TAG_SETS = 64,
  parameter bit METER = 0
);

  localparam int BANK_LATENCY = 5;
  localparam int KEY_COUNT = 24;
  localparam int PAIR_KEYS = 16;
  localparam int ALL_KEYS = KEY_COUNT + PAIR_KEYS;

  logic clk = 0;
  logic reset = 1;
  always #(32.0 / 6.0) clk = ~clk;

  logic lookup_valid = 0;
  logic lookup_ready;
  request_t lookup;
  logic [3:0] bank_op_valid;
  logic [3:0] bank_op_ready;
  bank_op_t bank_op [4];
  logic [3:0] bank_miss_valid;
  request_t bank_miss [4];
  logic [3:0] bank_evict_valid;
  eviction_t bank_evict [4];
  logic [3:0] bank_done_valid;
  bank_op_kind_t bank_done_kind [4];
  logic [3:0] bank_age_valid;
  logic [3:0] bank_age_present;
  logic [3:0] bank_age_expired;
  logic [23:0] age_interval = '0;
  logic [14:0] meter_idle_timeout = '0;
  logic age_position_write = 0;
  logic [14:0] age_position_value = '0;
  logic [14:0] age_position;
  logic aged_pulse;
  logic verdict_valid;
  logic verdict_ready;
  verdict_t verdict;
  request_t verdict_request;
  config_t settings;
  logic flush_start = 0;
  logic flush_busy;
  logic engine_fault;
  logic fault_clear = 0;
  logic sdram_command_valid;
  logic sdram_command_ready;
  sdram_command_t sdram_command;
  logic sdram_read_valid;
  logic sdram_read_ready;
  sdram_read_t sdram_read;
  logic sdram_write_done_valid;
  logic [SDRAM_ID_BITS-1:0] sdram_write_done_id;
  logic [31:0] now_seconds32 = 32'h1234_0000;
  logic [3:0] move_valid = '0;
  meter_move_t move [4];
  logic [3:0] move_placed = '0;
  logic [3:0] move_taken;
  logic record_push_valid;
  logic [3:0] record_push_index;
  logic [31:0] record_push_word;
  logic record_push_last;
  logic record_room = 1;
  logic record_hold;

  cold_unit #(.TAG_CLEAR_SETS(TAG_SETS), .METER(METER)) u_dut (
    .clk, .reset,
    .lookup_valid, .lookup_ready, .lookup,
    .bank_op_valid, .bank_op_ready, .bank_op,
    .bank_miss_valid, .bank_miss, .bank_evict_valid, .bank_evict,
    .bank_done_valid, .bank_done_kind,
    .bank_age_valid, .bank_age_present, .bank_age_expired,
    .verdict_valid, .verdict_ready, .verdict, .verdict_request,
    .settings, .now_seconds(now_seconds32[15:0]), .now_seconds32,
    .age_interval, .meter_idle_timeout, .age_position_write, .age_position_value, .age_position, .aged_pulse,
    .flush_start, .flush_busy, .engine_fault, .fault_clear, .tags_kept(1'b0), .tag_clear_done(),
    .sdram_command_valid, .sdram_command_ready, .sdram_command,
    .sdram_read_valid, .sdram_read_ready, .sdram_read,
    .sdram_write_done_valid, .sdram_write_done_id,
    .move_valid, .move, .move_placed, .move_taken,
    .record_push_valid, .record_push_index, .record_push_word, .record_push_last, .record_room, .record_hold
  );

  int errors = 0;
  int errors_shown = 19;
  function automatic void fail(string message);
    errors++;
    if (errors <= errors_shown) $display("ERROR %0t: %s", $time, message);
  endfunction

  // ------------------------------------------------------------------
  // keys: a few hot indices and sets shared by several keys

  key_t keys [ALL_KEYS];
  int key_of [key_t];

  function automatic key_t make_key(int index);
    key_t value;
    logic [14:0] set_index;
    value = {$urandom, $urandom, $urandom, $urandom};
    // keys 0..11 on six sets over three hot indices, the rest spread
    case (index % 4)
      0: set_index = 15'h0015;
      1: set_index = 15'h1015;
      2: set_index = 15'h0226 + 15'(index / 4 % 2);
      default: set_index = 15'(index * 911);
    endcase
    value[14:0] = set_index;
    return value;
  endfunction

  // ------------------------------------------------------------------
  // banks: effects apply at acceptance, outputs leave BANK_LATENCY cycles later

  typedef struct {
    bit valid;
    bit dirty;
    logic [1:0] way;
    logic [HOT_TAG_MID_BITS-1:0] tag_mid;
    sector_t sector;
  } hot_t;

  hot_t hot [4][1024];

  typedef struct {
    bit done;
    bank_op_kind_t kind;
    bit miss;
    request_t request;
    bit evict;
    eviction_t eviction;
    bit age_present;
    bit age_expired;
  } outcome_t;

  outcome_t pipe [4][BANK_LATENCY];

  // commits: one engine evaluation per hit or settle, in bank order
  typedef struct {
    int key;
    int port;
    int sequence_number;
    bit settle;
  } commit_t;

  commit_t commits [$];
  int outcome_count [4][256];
  int hits_of [ALL_KEYS];
  int policy_count [16];

  function automatic bit request_allocates(request_t request);
    return request.tcp_flags == 8'h02 || (request.pickup && request.tcp_flags == 8'h10);
  endfunction

  // the engine's expiry rule; the meter keeps its in-use bit where the
  // firewall keeps the initiator
  function automatic bit sector_expired(sector_t data);
    automatic firewall_sector_t sector = firewall_sector_t'(data);
    automatic logic [15:0] elapsed = now_seconds32[15:0] - sector.last_seen;
    if (METER) return sector.initiator && elapsed > {1'b0, meter_idle_timeout};
    if (sector.state == 4'd0 || sector.state > 4'd9) return 0;
    return elapsed > {1'b0, settings.timeout[sector.state]};
  endfunction

  int age_operations = 0;

  function automatic void note_outcome(request_t request);
    outcome_count[request.port][request.sequence_number]++;
  endfunction

  function automatic outcome_t execute(int bank, bank_op_t op);
    outcome_t result;
    int index;
    hot_t entry;
    result.done = 1;
    result.kind = op.kind;
    result.miss = 0;
    result.evict = 0;
    result.age_present = 0;
    result.age_expired = 0;
    result.request = op.request;
    index = (op.kind == OP_FLUSH) ? int'(op.flush_entry) : int'(op.request.mkey[11:2]);
    entry = hot[bank][index];
    if (op.kind != OP_FLUSH && int'(op.request.mkey[1:0]) != bank) begin
      $error("op for bank %0d sent to bank %0d", op.request.mkey[1:0], bank);
      errors++;
    end
    case (op.kind)
      OP_LOOKUP: begin
        automatic firewall_sector_t sector = firewall_sector_t'(entry.sector);
        if (entry.valid && entry.tag_mid == op.request.mkey[77:12] && sector.tag_high == op.request.mkey[104:78]
            && sector.tag_vlan == op.request.mkey[116:105]) begin
          sector.side0.end_seq = sector.side0.end_seq + 1;
          sector.state = 4'd4;
          entry.sector = sector_t'(sector);
          entry.dirty = 1;
          hot[bank][index] = entry;
          commits.push_back('{key_of[op.request.mkey], op.request.port,
                              full_number[op.request.port][op.request.sequence_number], 0});
          hits_of[key_of[op.request.mkey]]++;
          note_outcome(op.request);
        end else begin
          result.miss = 1;
        end
      end
      OP_SETTLE: begin
        pending_miss.delete(op.request.mkey);
        settles_of[key_of[op.request.mkey]]++;
        check_no_context(op.request.mkey, "settled");
        commits.push_back('{key_of[op.request.mkey], op.request.port,
                            full_number[op.request.port][op.request.sequence_number], 1});
        note_outcome(op.request);
      end
      OP_FILL: begin
        check_fill(op);
        if (entry.valid && entry.dirty) begin
          result.evict = 1;
          result.eviction.set_index = {entry.tag_mid[2:0], 10'(index), 2'(bank)};
          result.eviction.way = entry.way;
          result.eviction.sector = entry.sector;
        end
        if (entry.valid && entry.tag_mid == op.request.mkey[77:12]
            && high_tag(entry.sector) == op.request.mkey[116:78]) begin
          $error("fill over its own key %0d", key_of[op.request.mkey]);
          errors++;
        end
        entry.valid = 1;
        entry.dirty = op.fill_dirty;
        entry.way = op.fill_way;
        entry.tag_mid = op.request.mkey[77:12];
        entry.sector = op.fill_sector;
        hot[bank][index] = entry;
      end
      OP_FLUSH: begin
        if (entry.valid && entry.dirty) begin
          result.evict = 1;
          result.eviction.set_index = {entry.tag_mid[2:0], 10'(index), 2'(bank)};
          result.eviction.way = entry.way;
          result.eviction.sector = entry.sector;
          entry.dirty = 0;
          hot[bank][index] = entry;
        end
      end
      // the way names the context, since the key above bit 77 is not known
      OP_AGE: begin
        age_operations++;
        age_operations_of[op.request.mkey[14:0]] = (age_operations_of.exists(op.request.mkey[14:0])
                                                    ? age_operations_of[op.request.mkey[14:0]] : 0) + 1;
        if (op.request.mkey[KEY_BITS-1:78] != '0) fail("OP_AGE carries key bits above the tag sector's");
        if (entry.valid && entry.tag_mid == op.request.mkey[77:12] && entry.way == op.fill_way) begin
          result.age_present = 1;
          result.age_expired = sector_expired(entry.sector);
          if (result.age_expired) begin
            if (entry.dirty) begin
              result.evict = 1;
              result.eviction.set_index = {entry.tag_mid[2:0], 10'(index), 2'(bank)};
              result.eviction.way = entry.way;
              result.eviction.sector = entry.sector;
            end
            entry.valid = 0;
            entry.dirty = 0;
            hot[bank][index] = entry;
          end
        end
      end
      default: begin
        $error("unexpected op kind %0d", op.kind);
        errors++;
      end
    endcase
    return result;
  endfunction

  int stall_percent = 10;

  function automatic outcome_t no_outcome();
    outcome_t result;
    result.done = 0;
    result.kind = OP_LOOKUP;
    result.miss = 0;
    result.request = '0;
    result.evict = 0;
    result.eviction = '0;
    result.age_present = 0;
    result.age_expired = 0;
    return result;
  endfunction

  initial for (int bank = 0; bank < 4; bank++) for (int stage = 0; stage < BANK_LATENCY; stage++)
    pipe[bank][stage] = no_outcome();

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      automatic outcome_t leaving = pipe[bank][BANK_LATENCY-1];
      for (int stage = BANK_LATENCY - 1; stage > 0; stage--) pipe[bank][stage] <= pipe[bank][stage-1];
      pipe[bank][0] <= no_outcome();
      if (!reset && bank_op_valid[bank] && bank_op_ready[bank]) pipe[bank][0] <= execute(bank, bank_op[bank]);
      bank_done_valid[bank] <= leaving.done;
      bank_done_kind[bank] <= leaving.kind;
      bank_miss_valid[bank] <= leaving.done && leaving.miss;
      bank_miss[bank] <= leaving.request;
      bank_evict_valid[bank] <= leaving.done && leaving.evict;
      bank_evict[bank] <= leaving.eviction;
      bank_age_valid[bank] <= leaving.done && leaving.kind == OP_AGE;
      bank_age_present[bank] <= leaving.age_present;
      bank_age_expired[bank] <= leaving.age_expired;
      bank_op_ready[bank] <= $urandom_range(99) >= stall_percent;
    end
  end

  // ------------------------------------------------------------------
  // sdram: writes in order, reads in order, and reads may pass writes, so a
  // refetch can overtake its own write-back
  sector_t image [logic [19:0]];
  sdram_command_t write_queue [$];
  longint write_at [$];
  sdram_command_t read_queue [$];
  longint read_at [$];
  longint cycle = 0;
  bit drop_reads = 0;
  bit hold_reads = 0;
  bit hold_writes = 0;
  // reads of one sector are set aside while the others go on
  bit hold_sector = 0;
  logic [SECTOR_NUMBER_BITS-1:0] held_sector;
  sdram_command_t set_aside [$];
  longint victim_done;
  int reads_served = 0;
  int writes_served = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk)
    sdram_command_ready <= (hold_writes ? 0 : write_queue.size()) + read_queue.size() < 7 && $urandom_range(9) != 0;

  always @(posedge clk) begin
    automatic bit read_free = !sdram_read_valid || sdram_read_ready;
    if (read_free) sdram_read_valid <= 0;
    sdram_write_done_valid <= 0;
    if (sdram_command_valid && sdram_command_ready) begin
      if (sdram_command.write) begin
        note_write(sdram_command.sector_number, sdram_command.data);
        write_queue.push_back(sdram_command);
        write_at.push_back(cycle + 20 + ($urandom_range(3) == 0 ? 150 : $urandom_range(12)));
      end else if (hold_sector && sdram_command.sector_number == held_sector) begin
        set_aside.push_back(sdram_command);
      end else begin
        read_queue.push_back(sdram_command);
        read_at.push_back(cycle + 20 + $urandom_range(12));
      end
    end
    if (!hold_sector && set_aside.size() != 0) begin
      read_queue.push_back(set_aside.pop_front());
      read_at.push_back(cycle + 20);
    end
    if (write_queue.size() != 0 && write_at[0] <= cycle && !hold_writes) begin
      automatic sdram_command_t command = write_queue.pop_front();
      void'(write_at.pop_front());
      image[command.sector_number] = command.data;
      if (copies_of(command.sector_number) != 0) copies[command.sector_number]--;
      sdram_write_done_valid <= 1;
      sdram_write_done_id <= command.id;
      writes_served++;
    end else if (read_queue.size() != 0 && read_at[0] <= cycle && read_free && !hold_reads) begin
      automatic sdram_command_t command = read_queue.pop_front();
      void'(read_at.pop_front());
      if (!drop_reads) begin
        // reads of the aging scan do not count towards a fill's source
        if (command.id[SDRAM_ID_BITS-1])
          sdram_reads_since_fill[command.sector_number] = sdram_reads_of(command.sector_number) + 1;
        sdram_read_valid <= 1;
        sdram_read.id <= command.id;
        sdram_read.data <= image.exists(command.sector_number) ? image[command.sector_number] : '0;
      end
      reads_served++;
    end
  end

  // fill data against the newest copy of its sector

  typedef struct {
    logic [SECTOR_NUMBER_BITS-1:0] number;
    sector_t data;
  } copy_t;

  sector_t newest [logic [SECTOR_NUMBER_BITS-1:0]];
  copy_t unwritten [$];
  sector_t allocation_unwritten [logic [SECTOR_NUMBER_BITS-1:0]];
  int sdram_reads_since_fill [logic [SECTOR_NUMBER_BITS-1:0]];
  int copies [logic [SECTOR_NUMBER_BITS-1:0]];
  int superseded_answers = 0;
  int buffer_fills = 0;
  int sdram_fills = 0;
  int no_context_checked = 0;
  int wrong_fills = 0;
  int wrong_outcomes = 0;

  // keys that share a low tag
  sector_t zero_written [logic [SECTOR_NUMBER_BITS-1:0]];
  bit pending_miss [key_t];
  int tag_writes_checked = 0;
  int allocations_ordered = 0;
  int shared_tag_writes = 0;
  int pair_fills = 0;
  int searches_past_first = 0;
  int racing_evictions = 0;
  int misses_together = 0;
  int full_refusals = 0;

  function automatic logic [38:0] high_tag(sector_t data);
    return {data[255:244], data[26:0]};
  endfunction

  function automatic sector_t cleared_sector(key_t key);
    automatic sector_t result = '0;
    result[255:244] = key[116:105];
    result[26:0] = key[104:78];
    return result;
  endfunction

  function automatic sector_t newest_tag(logic [SET_BITS-1:0] set_index);
    return newest.exists(tag_sector(set_index)) ? newest[tag_sector(set_index)] : '0;
  endfunction

  function automatic sector_t newest_sector(logic [SECTOR_NUMBER_BITS-1:0] number);
    return newest.exists(number) ? newest[number] : '0;
  endfunction

  // valid ways of a set below the given one that hold the key's low tag
  function automatic int low_tag_ways_below(key_t key, int limit);
    automatic sector_t tag = newest_tag(key[14:0]);
    automatic int count = 0;
    for (int way = 0; way < limit; way++)
      if (tag[64 * way + 63] && tag[64 * way +: 63] == key[77:15]) count++;
    return count;
  endfunction

  // an eviction of the sector by a key with another high tag, not yet written
  function automatic bit other_unwritten(logic [SECTOR_NUMBER_BITS-1:0] number, logic [38:0] tag_high);
    foreach (unwritten[index])
      if (unwritten[index].number == number && high_tag(unwritten[index].data) != tag_high) return 1;
    return 0;
  endfunction

  // checked as the sdram takes a tag sector. A way that turns valid must
  // have had its cleared sector 0 written since the set's last tag write, no
  // two valid ways may hold one key, and the set's hot context keeps its way
  function automatic void check_tag_write(logic [SET_BITS-1:0] set_index, sector_t data);
    automatic sector_t earlier = newest_tag(set_index);
    automatic key_t held [4];
    automatic hot_t entry = hot[int'(set_index[1:0])][int'(set_index[11:2])];
    automatic bit shared = 0;
    tag_writes_checked++;
    for (int way = 0; way < 4; way++) begin
      automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(set_index, 2'(way), 2'd0);
      if (!data[64 * way + 63]) continue;
      if (!earlier[64 * way + 63] || earlier[64 * way +: 63] != data[64 * way +: 63]) begin
        if (!zero_written.exists(number))
          fail($sformatf("tag sector of set %04h makes way %0d valid with no sector 0 written before it",
                         set_index, way));
        else if (zero_written[number] != cleared_sector({high_tag(zero_written[number]), data[64 * way +: 63],
                                                         set_index}))
          fail($sformatf("tag sector of set %04h makes way %0d valid over sector 0 %h", set_index, way,
                         zero_written[number]));
        else allocations_ordered++;
        if (zero_written.exists(number) && other_unwritten(number, high_tag(zero_written[number])))
          fail($sformatf("tag sector of set %04h makes way %0d valid with an older eviction unwritten", set_index,
                         way));
      end
      held[way] = {high_tag(newest_sector(number)), data[64 * way +: 63], set_index};
      for (int other = 0; other < way; other++)
        if (data[64 * other + 63] && data[64 * other +: 63] == data[64 * way +: 63]) begin
          shared = 1;
          if (held[other] == held[way])
            fail($sformatf("tag sector of set %04h holds key %h in ways %0d and %0d", set_index, held[way], other,
                           way));
        end
    end
    shared_tag_writes += int'(shared);
    if (entry.valid && entry.tag_mid[2:0] == set_index[14:12]
        && (!data[64 * entry.way + 63] || data[64 * entry.way +: 63] != entry.tag_mid[65:3]))
      fail($sformatf("tag sector of set %04h drops way %0d while its context is hot", set_index, entry.way));
    for (int way = 0; way < 4; way++) zero_written.delete(context_sector(set_index, 2'(way), 2'd0));
  endfunction

  function automatic int copies_of(logic [SECTOR_NUMBER_BITS-1:0] number);
    return copies.exists(number) ? copies[number] : 0;
  endfunction

  function automatic int sdram_reads_of(logic [SECTOR_NUMBER_BITS-1:0] number);
    return sdram_reads_since_fill.exists(number) ? sdram_reads_since_fill[number] : 0;
  endfunction

  always @(posedge clk)
    for (int bank = 0; bank < 4; bank++)
      if (!reset && bank_evict_valid[bank]) begin
        automatic eviction_t eviction = bank_evict[bank];
        automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(eviction.set_index, eviction.way, 2'd0);
        newest[number] = eviction.sector;
        unwritten.push_back('{number, eviction.sector});
        copies[number] = copies_of(number) + 1;
      end

  // misses of keys with one low tag in flight together
  always @(posedge clk)
    for (int bank = 0; bank < 4; bank++)
      if (!reset && bank_miss_valid[bank]) begin
        automatic key_t key = bank_miss[bank].mkey;
        automatic bit together = 0;
        foreach (pending_miss[other]) if (other != key && other[77:0] == key[77:0]) together = 1;
        misses_together += int'(together);
        pending_miss[key] = 1;
      end

  // a write of a sector with evictions still unwritten must carry the oldest
  // of them, and only the unit's own writes (tag, key and zero sectors) are
  // new data
  // the allocation's hot sector is placed in the buffer before its fill, so
  // it goes out ahead of every eviction of the new context
  function automatic void note_write(logic [SECTOR_NUMBER_BITS-1:0] number, sector_t data);
    if (number[SECTOR_NUMBER_BITS-1]) check_tag_write(number[SET_BITS-1:0], data);
    else if (number[1:0] == 2'd0) zero_written[number] = data;
    if (allocation_unwritten.exists(number)) begin
      if (allocation_unwritten[number] != data)
        fail($sformatf("sector %05h written with %h, allocation's hot sector %h unwritten", number, data,
                       allocation_unwritten[number]));
      if (other_unwritten(number, high_tag(data)))
        fail($sformatf("allocation's hot sector %05h written ahead of another key's eviction", number));
      allocation_unwritten.delete(number);
      return;
    end
    for (int index = 0; index < unwritten.size(); index++)
      if (unwritten[index].number == number) begin
        if (unwritten[index].data != data)
          fail($sformatf("sector %05h written with %h, oldest unwritten eviction %h", number, data,
                         unwritten[index].data));
        unwritten.delete(index);
        return;
      end
    newest[number] = data;
  endfunction

  // a key is settled, allocated or refused only when no way of its newest tag
  // sector holds it with a hot sector carrying its high tag
  // the allocation's own way is left out while it holds the cleared sector,
  // since its hot and tag sectors are written ahead of the fill
  function automatic void check_no_context(key_t key, string outcome, int own_way = -1);
    automatic logic [SET_BITS-1:0] set_index = key[14:0];
    automatic sector_t tag = newest.exists(tag_sector(set_index)) ? newest[tag_sector(set_index)] : '0;
    no_context_checked++;
    for (int way = 0; way < 4; way++) begin
      automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(set_index, 2'(way), 2'd0);
      automatic firewall_sector_t sector = firewall_sector_t'(newest.exists(number) ? newest[number] : '0);
      if ((way != own_way || sector_t'(sector) != cleared_sector(key)) && tag[64 * way + 63]
          && tag[64 * way +: 63] == key[77:15] && sector.tag_high == key[104:78] && sector.tag_vlan == key[116:105])
      begin
        wrong_outcomes++;
        fail($sformatf("key %0d %s with its context in way %0d (sector %05h, %s reads since its last fill)",
                       key_of[key], outcome, way, number, sdram_reads_of(number) != 0 ? "sdram" : "no sdram"));
      end
    end
  endfunction

  // a fill with no sdram read of its sector since the last fill was answered
  // by the write-back buffer
  function automatic void check_fill(bank_op_t op);
    automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(op.request.mkey[14:0], op.fill_way, 2'd0);
    automatic firewall_sector_t fresh = '0;
    automatic sector_t expected = newest.exists(number) ? newest[number] : '0;
    automatic string source = "write-back buffer";
    automatic key_t key = op.request.mkey;
    automatic sector_t tag = newest_tag(key[14:0]);
    automatic bit way_held = tag[64 * op.fill_way + 63] && tag[64 * op.fill_way +: 63] == key[77:15];
    pending_miss.delete(key);
    if (op.fill_dirty) begin
      fresh.tag_high = op.request.mkey[104:78];
      fresh.tag_vlan = op.request.mkey[116:105];
      expected = sector_t'(fresh);
      source = "allocation";
      check_no_context(op.request.mkey, "allocated", int'(op.fill_way));
      if (tag[64 * op.fill_way + 63] && (!way_held || newest_sector(number) != expected))
        fail($sformatf("key %0d allocated way %0d of set %04h, which holds another context", key_of[key],
                       op.fill_way, key[14:0]));
      if (!newest.exists(number) || newest[number] != expected) allocation_unwritten[number] = expected;
      newest[number] = expected;
    end else if (sdram_reads_of(number) != 0) begin
      source = "sdram";
      sdram_fills++;
    end else begin
      buffer_fills++;
      if (copies_of(number) > 1) superseded_answers++;
    end
    if (!op.fill_dirty) begin
      if (high_tag(op.fill_sector) != key[116:78])
        fail($sformatf("key %0d filled from way %0d of set %04h with the context of high tag %h", key_of[key],
                       op.fill_way, key[14:0], high_tag(op.fill_sector)));
      if (!way_held)
        fail($sformatf("key %0d filled from way %0d of set %04h, which its tag sector does not hold", key_of[key],
                       op.fill_way, key[14:0]));
      if (low_tag_ways_below(key, 4) > 1) begin
        pair_fills++;
        if (low_tag_ways_below(key, int'(op.fill_way)) != 0) searches_past_first++;
        for (int way = 0; way < 4; way++)
          if (way != int'(op.fill_way) && tag[64 * way + 63] && tag[64 * way +: 63] == key[77:15]
              && copies_of(context_sector(key[14:0], 2'(way), 2'd0)) != 0) begin
            racing_evictions++;
            break;
          end
      end
    end
    sdram_reads_since_fill[number] = 0;
    if (op.fill_sector != expected) begin
      wrong_fills++;
      fail($sformatf("key %0d fill of sector %05h from the %s: data %h, expected %h", key_of[op.request.mkey],
                     number, source, op.fill_sector, expected));
    end
  endfunction

  // ------------------------------------------------------------------
  // policy verdicts

  always @(posedge clk) begin
    verdict_ready <= $urandom_range(3) != 0;
    if (verdict_valid && verdict_ready) begin
      policy_count[verdict.reason]++;
      pending_miss.delete(verdict_request.mkey);
      if (verdict.reason == REASON_POLICY_TABLE_FULL) begin
        automatic sector_t tag = newest_tag(verdict_request.mkey[14:0]);
        check_no_context(verdict_request.mkey, "refused for a full set");
        if (!(tag[63] && tag[127] && tag[191] && tag[255]))
          fail($sformatf("key %0d refused for a full set with tag sector %h", key_of[verdict_request.mkey], tag));
        if (low_tag_ways_below(verdict_request.mkey, 4) == 4) full_refusals++;
      end
      note_outcome(verdict_request);
      if (verdict.port != verdict_request.port || verdict.sequence_number != verdict_request.sequence_number)
        fail("policy verdict does not match its request");
    end
  end

  // ------------------------------------------------------------------
  // stimulus

  int sent [4];
  int full_number [4][256];
  int key_requests [ALL_KEYS];
  int initial_count [ALL_KEYS];
  bit preloaded [ALL_KEYS];

  task automatic send(int key, int port, logic [7:0] flags);
    request_t request;
    request = '0;
    request.mkey = keys[key];
    request.port = 2'(port);
    request.side = port[0];
    request.sequence_number = 8'(sent[port]);
    full_number[port][sent[port] % 256] = sent[port];
    request.frame_class = CLASS_TCP;
    request.tcp_flags = flags;
    sent[port]++;
    key_requests[key]++;
    @(negedge clk);
    lookup = request;
    lookup_valid = 1;
    do @(posedge clk); while (!lookup_ready);
    @(negedge clk);
    lookup_valid = 0;
  endtask

  function automatic void preload(int key, int way, int count);
    firewall_sector_t sector;
    sector_t tag;
    logic [14:0] set_index;
    set_index = keys[key][14:0];
    tag = image.exists(tag_sector(set_index)) ? image[tag_sector(set_index)] : '0;
    tag[64 * way +: 64] = {1'b1, keys[key][77:15]};
    image[tag_sector(set_index)] = tag;
    sector = '0;
    sector.tag_high = keys[key][104:78];
    sector.tag_vlan = keys[key][116:105];
    sector.state = 4'd4;
    sector.side0.end_seq = 32'(count);
    image[context_sector(set_index, 2'(way), 2'd0)] = sector_t'(sector);
    newest[tag_sector(set_index)] = tag;
    newest[context_sector(set_index, 2'(way), 2'd0)] = sector_t'(sector);
    initial_count[key] = count;
    preloaded[key] = 1;
  endfunction

  task automatic wait_idle(int limit);
    int quiet = 0;
    int guard = 0;
    while (quiet < 200 && guard < limit) begin
      @(posedge clk);
      guard++;
      if (u_dut.entry_valid == 0 && write_queue.size() == 0 && read_queue.size() == 0 && bank_op_valid == 0 && !verdict_valid) quiet++;
      else quiet = 0;
    end
    if (guard >= limit) fail("unit did not settle");
  endtask

  task automatic flush();
    int guard = 0;
    @(negedge clk);
    flush_start = 1;
    @(negedge clk);
    flush_start = 0;
    while (flush_busy && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    if (flush_busy) fail("flush did not complete");
  endtask

  // every request has exactly one outcome
  task automatic check_outcomes();
    for (int port = 0; port < 4; port++)
      for (int number = 0; number < 256; number++) begin
        automatic int expected = sent[port] / 256 + (number < sent[port] % 256 ? 1 : 0);
        if (outcome_count[port][number] != expected)
          fail($sformatf("port %0d sequence %0d: %0d outcomes, expected %0d", port, number,
                         outcome_count[port][number], expected));
      end
  endtask

  // per key and port, commits follow arrival order
  task automatic check_order();
    int last [ALL_KEYS][4];
    for (int key = 0; key < ALL_KEYS; key++) for (int port = 0; port < 4; port++) last[key][port] = -1;
    foreach (commits[index]) begin
      automatic commit_t c = commits[index];
      if (c.sequence_number <= last[c.key][c.port])
        fail($sformatf("key %0d port %0d: sequence %0d committed after %0d", c.key, c.port, c.sequence_number,
                       last[c.key][c.port]));
      last[c.key][c.port] = c.sequence_number;
    end
  endtask

  // after a flush every context holds every update, in exactly one way; a
  // way of another key with the same low tag is told apart by its hot sector
  task automatic check_image(int first = 0, int last = KEY_COUNT - 1);
    for (int key = first; key <= last; key++) begin
      automatic logic [14:0] set_index = keys[key][14:0];
      automatic sector_t tag = image.exists(tag_sector(set_index)) ? image[tag_sector(set_index)] : '0;
      automatic int found = 0;
      automatic int low_found = 0;
      automatic int way_found = 0;
      automatic bit shared = 0;
      for (int other = 0; other < ALL_KEYS; other++)
        if (keys[other][77:0] == keys[key][77:0] && keys[other] != keys[key]) shared = 1;
      for (int way = 0; way < 4; way++) begin
        automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(set_index, 2'(way), 2'd0);
        if (tag[64 * way + 63] && tag[64 * way +: 63] == keys[key][77:15]) begin
          low_found++;
          if (high_tag(image.exists(number) ? image[number] : '0) == keys[key][116:78]) begin
            found++;
            way_found = way;
          end
        end
      end
      if (!shared && low_found != found) fail($sformatf("key %0d hot sector carries another tag", key));
      if (found > 1) fail($sformatf("key %0d in %0d ways", key, found));
      if (found == 0 && (hits_of[key] != 0 || preloaded[key]))
        fail($sformatf("key %0d has %0d hits and no way", key, hits_of[key]));
      if (found == 1) begin
        automatic firewall_sector_t sector = firewall_sector_t'(image[context_sector(set_index, 2'(way_found), 2'd0)]);
        automatic sector_t key_data = image.exists(context_sector(set_index, 2'(way_found), 2'd1))
            ? image[context_sector(set_index, 2'(way_found), 2'd1)] : '0;
        if (int'(sector.side0.end_seq) != initial_count[key] + hits_of[key])
          fail($sformatf("key %0d count %0d, expected %0d + %0d hits", key, sector.side0.end_seq,
                         initial_count[key], hits_of[key]));
        if (!preloaded[key] && (key_data[KEY_BITS-1:0] != keys[key] || key_data[159:128] != now_seconds32))
          fail($sformatf("key %0d key sector wrong", key));
        if (!preloaded[key] && (image[context_sector(set_index, 2'(way_found), 2'd2)] != '0
                                || image[context_sector(set_index, 2'(way_found), 2'd3)] != '0))
          fail($sformatf("key %0d variant sectors not cleared", key));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // meter: the banks' move registers, the totals they must add up to, and
  // the flow records

  typedef logic [63:0] totals_t [4];

  totals_t expected_totals [logic [SECTOR_NUMBER_BITS-1:0]];
  int taken_order [$];
  int moves_taken = 0;

  initial for (int bank = 0; bank < 4; bank++) move[bank] = '0;

  always @(posedge clk)
    for (int bank = 0; bank < 4; bank++)
      if (!reset && move_taken[bank]) begin
        if (!move_valid[bank]) fail($sformatf("move_taken of bank %0d with its register empty", bank));
        move_valid[bank] <= 1'b0;
        taken_order.push_back(bank);
        moves_taken++;
      end

  function automatic totals_t totals_of(sector_t data);
    totals_t result;
    for (int count = 0; count < 4; count++) result[count] = data[64 * count +: 64];
    return result;
  endfunction

  function automatic sector_t sector_of(totals_t totals);
    sector_t result;
    for (int count = 0; count < 4; count++) result[64 * count +: 64] = totals[count];
    return result;
  endfunction

  function automatic totals_t totals_now(logic [SECTOR_NUMBER_BITS-1:0] number);
    return expected_totals.exists(number) ? expected_totals[number] : totals_of('0);
  endfunction

  // a context's key sector and sector 2 in the sdram image
  function automatic void place_meter_sectors(key_t key, int way, logic [31:0] creation, totals_t totals);
    automatic logic [14:0] set_index = key[14:0];
    automatic sector_t key_data = '0;
    key_data[KEY_BITS-1:0] = key;
    key_data[159:128] = creation;
    image[context_sector(set_index, 2'(way), 2'd1)] = key_data;
    newest[context_sector(set_index, 2'(way), 2'd1)] = key_data;
    image[context_sector(set_index, 2'(way), 2'd2)] = sector_of(totals);
    newest[context_sector(set_index, 2'(way), 2'd2)] = sector_of(totals);
    expected_totals[context_sector(set_index, 2'(way), 2'd2)] = totals;
  endfunction

  function automatic totals_t random_totals();
    totals_t result;
    // near a carry out of the low word, so the serial sums carry
    for (int count = 0; count < 4; count++) result[count] = {$urandom_range(255), 32'hFFFF_FF00 | $urandom_range(255)};
    return result;
  endfunction

  // hand a move to bank register; it is placed in one cycle and held from the next
  task automatic place_move(int bank, logic [14:0] set_index, int way, logic [31:0] packets, logic [39:0] bytes,
                            logic [15:0] yellow, logic [15:0] red);
    automatic meter_move_t value;
    automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(set_index, 2'(way), 2'd2);
    automatic totals_t totals = totals_now(number);
    while (move_valid[bank] || move_placed[bank]) @(negedge clk);
    value.set_index = set_index;
    value.way = 2'(way);
    value.packets = packets;
    value.bytes = bytes;
    value.yellow = yellow;
    value.red = red;
    totals[0] += 64'(packets);
    totals[1] += 64'(bytes);
    totals[2] += 64'(yellow);
    totals[3] += 64'(red);
    expected_totals[number] = totals;
    move[bank] = value;
    move_placed[bank] = 1'b1;
    @(negedge clk);
    move_placed[bank] = 1'b0;
    move_valid[bank] = 1'b1;
  endtask

  // places moves on several banks in one cycle
  task automatic place_moves_together(logic [3:0] banks, logic [14:0] sets [4], int way);
    for (int bank = 0; bank < 4; bank++)
      if (banks[bank]) begin
        automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(sets[bank], 2'(way), 2'd2);
        automatic totals_t totals = totals_now(number);
        move[bank].set_index = sets[bank];
        move[bank].way = 2'(way);
        move[bank].packets = 32'(100 + bank);
        move[bank].bytes = 40'(6400 + bank);
        move[bank].yellow = 16'(10 + bank);
        move[bank].red = 16'(bank);
        totals[0] += 64'(100 + bank);
        totals[1] += 64'(6400 + bank);
        totals[2] += 64'(10 + bank);
        totals[3] += 64'(bank);
        expected_totals[number] = totals;
      end
    move_placed = banks;
    @(negedge clk);
    move_placed = '0;
    move_valid = move_valid | banks;
  endtask

  task automatic wait_moves(int limit);
    int guard = 0;
    while (!u_dut.moves_quiet && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= limit) fail("moves not taken");
  endtask

  function automatic void check_totals(logic [14:0] set_index, int way, string where);
    automatic logic [SECTOR_NUMBER_BITS-1:0] number = context_sector(set_index, 2'(way), 2'd2);
    automatic sector_t found = image.exists(number) ? image[number] : '0;
    if (found != sector_of(totals_now(number)))
      fail($sformatf("%s: sector 2 of set %04h way %0d is %h, expected %h", where, set_index, way, found,
                     sector_of(totals_now(number))));
  endfunction

  // the record of a freed way from its key sector, totals and hot sector
  typedef logic [511:0] record_t;
  record_t expected_records [$];
  int records_checked = 0;
  int record_hold_cycles = 0;

  function automatic record_t make_record(sector_t key_data, totals_t totals, sector_t hot_data);
    automatic record_t result = '0;
    automatic meter_sector_t hot = meter_sector_t'(hot_data);
    automatic logic [127:0] key_bits = 128'(key_data[116:0]);
    automatic logic [63:0] sums [4];
    automatic logic [15:0] idle = now_seconds32[15:0] - hot.last_seen;
    sums[0] = totals[0] + 64'(hot.packets);
    sums[1] = totals[1] + 64'(hot.bytes);
    sums[2] = totals[2] + 64'(hot.yellow);
    sums[3] = totals[3] + 64'(hot.red);
    result[127:0] = key_bits;
    result[159:128] = key_data[159:128];
    result[191:160] = now_seconds32 - {16'd0, idle};
    for (int count = 0; count < 4; count++) result[192 + 64 * count +: 64] = sums[count];
    return result;
  endfunction

  // the expected record of a way, from the newest key sector, the totals
  // the moves add up to and the hot sector given
  function automatic void expect_record(logic [14:0] set_index, int way, sector_t hot_data);
    automatic logic [SECTOR_NUMBER_BITS-1:0] key_number = context_sector(set_index, 2'(way), 2'd1);
    expected_records.push_back(make_record(newest.exists(key_number) ? newest[key_number] : '0,
                                           totals_now(context_sector(set_index, 2'(way), 2'd2)), hot_data));
  endfunction

  record_t record_words;
  int record_next = 0;
  always @(posedge clk)
    if (!reset) begin
      record_hold_cycles += int'(record_hold);
      if (record_push_valid) begin
        if (int'(record_push_index) != record_next)
          fail($sformatf("record word %0d pushed, expected word %0d", record_push_index, record_next));
        if (record_push_last != (record_push_index == 4'd15)) fail("record last flag not with word 15");
        record_words[32 * record_push_index +: 32] = record_push_word;
        record_next = (record_next + 1) % 16;
        if (record_push_last) begin
          if (expected_records.size() == 0) fail("record pushed with none expected");
          else begin
            automatic record_t wanted = expected_records.pop_front();
            for (int word = 0; word < 16; word++)
              if (record_words[32 * word +: 32] != wanted[32 * word +: 32])
                fail($sformatf("record %0d word %0d is %h, expected %h", records_checked, word,
                               record_words[32 * word +: 32], wanted[32 * word +: 32]));
          end
          records_checked++;
        end
      end
    end

  int move_buffer_answers = 0;
  always @(posedge clk)
    if (!reset) move_buffer_answers += int'(u_dut.read_answer && u_dut.read_moving);

  int seed;

  // aging tag writes and removals
  int aged_count = 0;
  int age_writes = 0;
  logic [14:0] age_write_set;
  logic [3:0] age_write_ways;
  int age_buffer_answers = 0;
  always @(posedge clk)
    if (!reset) begin
      aged_count += int'(aged_pulse);
      age_buffer_answers += int'(u_dut.read_answer && u_dut.read_aging);
      if (u_dut.age_insert) begin
        age_writes++;
        age_write_set = u_dut.age_tag_write_set;
        age_write_ways = u_dut.age_tag_write_expired;
      end
    end

  task automatic move_scan(logic [14:0] set_index);
    @(negedge clk);
    age_position_value = set_index;
    age_position_write = 1;
    @(negedge clk);
    age_position_write = 0;
  endtask

  // scans exactly one set: the position moves past it, then the scan stops
  // and the hold ends
  task automatic age_one_set(logic [14:0] set_index);
    int guard = 0;
    move_scan(set_index);
    @(negedge clk);
    age_interval = 24'd100;
    while (age_position == set_index && guard < 1000) begin
      @(posedge clk);
      guard++;
    end
    @(negedge clk);
    age_interval = '0;
    while (int'(u_dut.age_state) != 0 && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) fail($sformatf("scan of set %04h did not finish", set_index));
  endtask

  function automatic sector_t hot_sector(key_t key, logic [3:0] state, logic [15:0] last_seen, int count);
    firewall_sector_t sector;
    sector = '0;
    sector.tag_high = key[104:78];
    sector.tag_vlan = key[116:105];
    sector.state = state;
    sector.last_seen = last_seen;
    // a meter context in use has profile 0, which reads as NONE, and one
    // whose first packet was never marked has profile 9
    if (METER) begin
      sector.initiator = state != 4'd0;
      sector.state = state != 4'd0 ? 4'd0 : 4'd9;
    end
    sector.side0.end_seq = 32'(count);
    return sector_t'(sector);
  endfunction

  // a way of the sdram image, with its hot sector
  function automatic void place_way(key_t key, int way, sector_t sector);
    automatic logic [14:0] set_index = key[14:0];
    automatic sector_t tag = image.exists(tag_sector(set_index)) ? image[tag_sector(set_index)] : '0;
    tag[64 * way +: 64] = {1'b1, key[77:15]};
    image[tag_sector(set_index)] = tag;
    newest[tag_sector(set_index)] = tag;
    image[context_sector(set_index, 2'(way), 2'd0)] = sector;
    newest[context_sector(set_index, 2'(way), 2'd0)] = sector;
  endfunction

  // ------------------------------------------------------------------
  // keys that share mkey[77:0]

  int settles_of [ALL_KEYS];
  int age_operations_of [logic [14:0]];
  int scan_wait_cycles = 0;

  // the scan in its check step (AGE_CHECK) with a miss of its set past tag-ready
  always @(posedge clk)
    if (!reset) scan_wait_cycles += int'(int'(u_dut.age_state) == 2 && u_dut.age_entries_busy != '0);

  function automatic void name_key(int slot, key_t key);
    keys[slot] = key;
    key_of[key] = slot;
  endfunction

  function automatic key_t random_key(logic [14:0] set_index);
    automatic key_t key = {$urandom, $urandom, $urandom, $urandom};
    key[14:0] = set_index;
    return key;
  endfunction

  // counters of one phase, taken as differences
  typedef struct {
    int fills;
    int past_first;
    int racing;
    int together;
    int ordered;
    int shared;
    int refusals;
  } pair_counts_t;

  function automatic pair_counts_t pair_counts();
    return '{pair_fills, searches_past_first, racing_evictions, misses_together, allocations_ordered,
             shared_tag_writes, full_refusals};
  endfunction

  function automatic pair_counts_t pair_delta(pair_counts_t start);
    automatic pair_counts_t now = pair_counts();
    return '{now.fills - start.fills, now.past_first - start.past_first, now.racing - start.racing,
             now.together - start.together, now.ordered - start.ordered, now.shared - start.shared,
             now.refusals - start.refusals};
  endfunction

  function automatic void report_pairs(string phase, pair_counts_t counted, bit refusals_expected);
    $write("%s: %0d fills beside another key of the low tag, %0d searches past the first way, ", phase,
           counted.fills, counted.past_first);
    $write("%0d with another key's eviction still unwritten, %0d misses in flight together, ", counted.racing,
           counted.together);
    $display("%0d allocations with sector 0 ahead of the tag sector, %0d tag writes with a shared low tag, %0d refusals of a fifth key",
             counted.ordered, counted.shared, counted.refusals);
    if (counted.fills == 0 || counted.past_first == 0 || counted.racing == 0 || counted.together == 0
        || counted.ordered == 0 || counted.shared == 0 || (counted.refusals == 0) == refusals_expected)
      fail($sformatf("%s: a count is zero", phase));
  endfunction

  // lookups of the keys in random order, often two keys back to back;
  // writes are held for every other block of ten, so a search reads the
  // other keys' evictions from the buffer. A neighbour of another set on
  // the same hot entry evicts them all, so both keys of a pair can miss
  task automatic pair_traffic(int first, int count, int lookups, int neighbour = -1);
    for (int index = 0; index < lookups; index++) begin
      automatic int pick = $urandom_range(count - 1);
      if (index % 10 == 0) hold_writes = index % 20 == 0;
      if (neighbour >= 0 && $urandom_range(3) == 0) send(neighbour, $urandom_range(3), 8'h10);
      send(first + pick, $urandom_range(3), 8'h10);
      if ($urandom_range(1) == 0)
        send(first + (pick + 1 + $urandom_range(count - 2)) % count, $urandom_range(3), 8'h10);
      repeat ($urandom_range(80)) @(posedge clk);
    end
    hold_writes = 0;
    wait_idle(40000);
  endtask

  // two keys of one set that differ only in the vlan bits or only in
  // mkey[104:78]; both open together, so the second allocation reads the
  // tag sector again and searches the first key's way
  task automatic pair_phase(string phase, int first, logic [14:0] set_index, bit vlan);
    automatic pair_counts_t start = pair_counts();
    automatic key_t twin;
    name_key(first, random_key(set_index));
    twin = keys[first];
    if (vlan) twin[116:105] = ~twin[116:105];
    else twin[104:78] = twin[104:78] ^ 27'($urandom_range(1, 2 ** 20));
    name_key(first + 1, twin);
    twin[14:12] = ~twin[14:12];
    name_key(first + 2, twin);

    send(first, 0, 8'h02);
    send(first + 1, 1, 8'h02);
    send(first + 2, 2, 8'h02);
    wait_idle(20000);

    pair_traffic(first, 2, 60, first + 2);

    // a syn of the second key after the neighbour took the hot entry must
    // find its way, not open a second one
    send(first + 2, 0, 8'h10);
    send(first + 1, 3, 8'h02);
    wait_idle(20000);
    flush();
    check_image(first, first + 2);
    if (hits_of[first] == 0 || hits_of[first + 1] == 0) fail($sformatf("%s: a key has no hits", phase));
    report_pairs(phase, pair_delta(start), 0);
  endtask

  // four keys of one low tag take the four ways, and a fifth is refused
  task automatic four_keys_phase(int first, logic [14:0] set_index);
    automatic pair_counts_t start = pair_counts();
    automatic int refused = policy_count[REASON_POLICY_TABLE_FULL];
    name_key(first, random_key(set_index));
    for (int index = 1; index < 5; index++) begin
      automatic key_t other = keys[first];
      if (index != 2) other[104:78] = 27'({$urandom} + 1);
      if (index >= 2) other[116:105] = 12'(index * 1000 + 7);
      name_key(first + index, other);
    end

    for (int index = 0; index < 4; index++) send(first + index, index, 8'h02);
    wait_idle(20000);
    send(first + 4, 0, 8'h02);
    wait_idle(20000);

    pair_traffic(first, 5, 60);
    send(first + 4, 2, 8'h02);
    wait_idle(20000);

    flush();
    check_image(first, first + 4);
    if (policy_count[REASON_POLICY_TABLE_FULL] - refused != 2 || hits_of[first + 4] != 0)
      fail($sformatf("four keys: %0d table-full verdicts and %0d hits of the fifth key, expected 2 and 0",
                     policy_count[REASON_POLICY_TABLE_FULL] - refused, hits_of[first + 4]));
    if (settles_of[first + 4] == 0) fail("four keys: the fifth key's lookups were never settled");
    report_pairs("pairs, four keys and a fifth", pair_delta(start), 1);
  endtask

  // a way freed by the scan is taken by a key of its low tag while the
  // writes are held, and the freed key returns behind it: it must be settled,
  // then opens again in a way of its own
  task automatic freed_way_phase(int first, logic [14:0] set_index);
    automatic pair_counts_t start = pair_counts();
    automatic int aged_before = aged_count;
    automatic int bank = int'(set_index[1:0]);
    automatic int index = int'(set_index[11:2]);
    automatic sector_t tag_after;
    name_key(first, random_key(set_index));
    for (int offset = 1; offset < 3; offset++) begin
      automatic key_t other = keys[first];
      other[116:78] = {$urandom, $urandom};
      name_key(first + offset, other);
    end
    settings.timeout[4] = 15'd50;
    place_way(keys[first], 0, hot_sector(keys[first], 4'd4, 16'hFF00, 0));
    place_way(keys[first + 2], 1, hot_sector(keys[first + 2], 4'd4, 16'hFFF0, 0));
    preloaded[first + 2] = 1;
    hot[bank][index].valid = 1;
    hot[bank][index].dirty = 1;
    hot[bank][index].way = 2'd0;
    hot[bank][index].tag_mid = keys[first][77:12];
    hot[bank][index].sector = hot_sector(keys[first], 4'd4, 16'hFF00, 5);

    age_one_set(set_index);
    wait_idle(20000);
    settings.timeout[4] = 15'd0;
    if (aged_count - aged_before != 1 || image[tag_sector(set_index)][63])
      fail($sformatf("freed way: %0d ways aged, tag sector %h", aged_count - aged_before,
                     image[tag_sector(set_index)]));

    hold_writes = 1;
    send(first + 1, 0, 8'h02);
    repeat (150) @(posedge clk);
    send(first, 1, 8'h10);
    repeat (300) @(posedge clk);
    hold_writes = 0;
    wait_idle(20000);
    tag_after = image[tag_sector(set_index)];
    if (!tag_after[63] || tag_after[62:0] != keys[first][77:15] || hits_of[first] != 0 || settles_of[first] != 1)
      fail($sformatf("freed way: key %0d has %0d hits and %0d settles, tag sector %h", first, hits_of[first],
                     settles_of[first], tag_after));

    send(first, 2, 8'h02);
    wait_idle(20000);
    pair_traffic(first, 3, 40);
    flush();
    check_image(first, first + 2);
    report_pairs("pairs, freed way", pair_delta(start), 0);
  endtask

  // a miss of the set waits for its hot sector while the scan reaches the
  // set; the scan must wait for it, so the key is evaluated on its context
  // before OP_AGE and the scan then removes the hot context it left
  task automatic scan_wait_phase(int first, logic [14:0] set_index);
    automatic int aged_before = aged_count;
    automatic int guard = 0;
    automatic int operations_at_hit = -1;
    automatic int waited = scan_wait_cycles;
    automatic key_t twin;
    name_key(first, random_key(set_index));
    twin = keys[first];
    twin[116:78] = {$urandom, $urandom};
    name_key(first + 1, twin);
    settings.timeout[4] = 15'd50;
    place_way(keys[first], 0, hot_sector(keys[first], 4'd4, 16'hFF00, 0));
    place_way(keys[first + 1], 1, hot_sector(keys[first + 1], 4'd4, 16'hFFF0, 0));

    held_sector = context_sector(set_index, 2'd0, 2'd0);
    hold_sector = 1;
    send(first, 0, 8'h10);
    while (set_aside.size() == 0 && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (set_aside.size() == 0) fail("scan wait: the miss never read its hot sector");

    fork
      age_one_set(set_index);
      begin
        repeat (300) @(posedge clk);
        hold_sector = 0;
      end
      begin
        while (hits_of[first] == 0 && guard < 20000) begin
          @(posedge clk);
          guard++;
        end
        operations_at_hit = age_operations_of.exists(set_index) ? age_operations_of[set_index] : 0;
      end
    join
    wait_idle(20000);
    settings.timeout[4] = 15'd0;

    waited = scan_wait_cycles - waited;
    $display("scan wait: %0d cycles waited for the miss, %0d OP_AGE of the set before its evaluation, %0d ways aged",
             waited, operations_at_hit, aged_count - aged_before);
    if (operations_at_hit != 0) fail("scan took a set with a miss past its tag read");
    if (waited == 0) fail("scan wait: the scan never met the miss");
    if (aged_count - aged_before != 1 || image[tag_sector(set_index)][63])
      fail($sformatf("scan wait: %0d ways aged, tag sector %h", aged_count - aged_before,
                     image[tag_sector(set_index)]));
  endtask

  // paths the random phase must reach
  int racing_parks = 0;
  int dispatch_parks = 0;
  int buffer_answers = 0;
  int allocations = 0;
  int settles = 0;
  int requeues = 0;
  always @(posedge clk) begin
    racing_parks += int'(u_dut.handler_inserting);
    dispatch_parks += int'(u_dut.dispatch_park);
    buffer_answers += int'(u_dut.read_answer);
    allocations += int'(u_dut.sequencer_allocate);
    settles += int'(u_dut.sequencer_settle);
    requeues += int'(u_dut.sequencer_requeue);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = SEED;
    void'($value$plusargs("errors_shown=%d", errors_shown));
    void'($urandom(seed));
    settings = '0;
    settings.miss_bound = 5'd16;
    settings.sdram_timeout_cycles = 16'd2000;
    settings.miss_full_pass = 1;
    settings.table_full_pass = 0;
    settings.engine_fault_pass = 1;
    settings.pickup_enable = 0;
    lookup = '0;
    for (int key = 0; key < KEY_COUNT; key++) begin
      keys[key] = make_key(key);
      key_of[keys[key]] = key;
      initial_count[key] = 0;
      preloaded[key] = 0;
      hits_of[key] = 0;
    end
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 1024; index++) begin
        hot[bank][index].valid = 0;
        hot[bank][index].dirty = 0;
        hot[bank][index].way = '0;
        hot[bank][index].tag_mid = '0;
        hot[bank][index].sector = '0;
      end

    repeat (5) @(posedge clk);
    reset = 0;

    // tag clear before the first lookup
    while (!lookup_ready) @(posedge clk);
    for (int set_index = 0; set_index < TAG_SETS; set_index++)
      if (!image.exists(tag_sector(15'(set_index))) || image[tag_sector(15'(set_index))] != '0)
        fail($sformatf("tag sector %0d not cleared", set_index));
    if (image.size() != TAG_SETS) fail($sformatf("tag clear wrote %0d sectors", image.size()));
    $display("tag clear: %0d sectors at cycle %0d", image.size(), cycle);

    if (METER) begin
      automatic logic [14:0] move_sets [4] = '{15'h0404, 15'h0405, 15'h0406, 15'h0407};
      automatic logic [14:0] race_set = 15'h0A10;

      // moves of four banks, taken in the order they were placed while the
      // first one waits for its read; banks 0 and 1 place in one cycle
      for (int bank = 0; bank < 4; bank++) begin
        automatic key_t owner = keys[0];
        owner[14:0] = move_sets[bank];
        place_meter_sectors(owner, 1, 32'h1233_0000, random_totals());
      end
      hold_reads = 1;
      taken_order.delete();
      place_move(2, move_sets[2], 1, 32'd5, 40'd320, 16'd1, 16'd0);
      repeat (3) @(negedge clk);
      place_move(3, move_sets[3], 1, 32'd7, 40'd448, 16'd0, 16'd2);
      repeat (3) @(negedge clk);
      place_moves_together(4'b0011, move_sets, 1);
      repeat (200) @(posedge clk);
      hold_reads = 0;
      wait_moves(20000);
      if (taken_order.size() != 4 || taken_order[0] != 2 || taken_order[1] != 3 || taken_order[2] != 0
          || taken_order[3] != 1)
        fail($sformatf("moves taken in the order %p, placed as 2, 3, then 0 and 1 together", taken_order));
      flush();
      for (int bank = 0; bank < 4; bank++) check_totals(move_sets[bank], 1, "moves of four banks");

      // a second move of one context, with the first sum still in the
      // write-back buffer, adds to that sum
      begin
        automatic int answers_before = move_buffer_answers;
        hold_writes = 1;
        place_move(0, move_sets[0], 1, 32'h8000_0001, 40'h80_0000_0040, 16'h8000, 16'h8001);
        place_move(0, move_sets[0], 1, 32'h8000_0000, 40'h80_0000_0000, 16'h8000, 16'h8000);
        wait_moves(20000);
        if (move_buffer_answers == answers_before) fail("second move of a context not answered by the buffer");
        hold_writes = 0;
        flush();
        check_totals(move_sets[0], 1, "second move from the buffer");
      end

      // the flush waits for a move whose read is held
      hold_reads = 1;
      place_move(1, move_sets[1], 1, 32'd3, 40'd192, 16'd0, 16'd0);
      fork
        flush();
        begin
          automatic int guard = 0;
          repeat (10) @(posedge clk);
          while (!(u_dut.flush_next[0][ENTRY_BITS] && u_dut.flush_next[1][ENTRY_BITS]
                   && u_dut.flush_next[2][ENTRY_BITS] && u_dut.flush_next[3][ENTRY_BITS]) && guard < 100000) begin
            @(posedge clk);
            guard++;
          end
          repeat (300) @(posedge clk);
          if (!flush_busy) fail("flush completed with a move waiting for its read");
          hold_reads = 0;
        end
      join
      check_totals(move_sets[1], 1, "move across a flush");

      // a move of a hot context while a fill evicts it, then a refetch and a
      // second move
      begin
        automatic key_t other = keys[0];
        keys[12] = keys[0];
        keys[12][104:15] = {$urandom, $urandom, $urandom};
        keys[12][14:0] = race_set;
        key_of[keys[12]] = 12;
        other[104:15] = {$urandom, $urandom, $urandom};
        other[14:0] = race_set | 15'h1000;
        keys[13] = other;
        key_of[other] = 13;
        preload(12, 0, 50);
        place_meter_sectors(keys[12], 0, 32'h1233_0001, random_totals());
        send(12, 0, 8'h10);
        send(12, 1, 8'h10);
        wait_idle(20000);
        hold_reads = 1;
        place_move(0, race_set, 0, 32'd40, 40'd2560, 16'd4, 16'd1);
        send(13, 1, 8'h10);
        repeat (100) @(posedge clk);
        hold_reads = 0;
        wait_idle(20000);
        send(12, 2, 8'h10);
        place_move(0, race_set, 0, 32'd9, 40'd576, 16'd0, 16'd3);
        wait_idle(20000);
        wait_moves(20000);
        flush();
        check_totals(race_set, 0, "moves beside an eviction and a refetch");
        begin
          automatic firewall_sector_t settled = firewall_sector_t'(image[context_sector(race_set, 2'd0, 2'd0)]);
          if (settled.side0.end_seq != 32'(50 + hits_of[12])) fail("context moved beside its eviction lost an update");
        end
      end
      $display("moves: %0d taken, %0d sums read from the write-back buffer", moves_taken, move_buffer_answers);
    end

    if (!METER) begin
      // three keys known to the sdram, the first of them in way 2
      preload(0, 2, 100);
      preload(5, 0, 200);
      preload(9, 1, 300);

      // one key filled from the sdram, with requests parked behind its miss
      for (int index = 0; index < 6; index++) send(0, index % 2, 8'h10);
      wait_idle(20000);
      if (hits_of[0] != 6) fail($sformatf("key 0: %0d hits after its fill, expected 6", hits_of[0]));

      // random traffic: new keys open with a syn, some keys never do. The scan
      // runs meanwhile and is moved to the sets of the keys now and then; with
      // every timeout zero and the seconds standing still nothing expires
      age_interval = 24'd40;
      for (int index = 0; index < REQUESTS; index++) begin
        automatic int key = $urandom_range(KEY_COUNT - 1);
        automatic int port = $urandom_range(3);
        automatic logic [7:0] flags = key_requests[key] == 0 && key % 7 != 3 ? 8'h02 : 8'h10;
        send(key, port, flags);
        if ($urandom_range(3) == 0) repeat ($urandom_range(20)) @(posedge clk);
        if ($urandom_range(15) == 0) move_scan(keys[$urandom_range(KEY_COUNT - 1)][14:0]);
      end
      age_interval = '0;
      wait_idle(200000);
      $display("aging beside random traffic: %0d OP_AGE, %0d tag writes", age_operations, age_writes);
      if (age_operations == 0 || age_writes != 0) fail("aging beside random traffic sent no OP_AGE or wrote a tag");
      flush();
      check_outcomes();
      check_order();
      check_image();
      $display("paths: racing parks %0d, dispatch parks %0d, buffer answers %0d, allocations %0d, settles %0d, requeues %0d",
               racing_parks, dispatch_parks, buffer_answers, allocations, settles, requeues);
      if (racing_parks == 0 || dispatch_parks == 0 || buffer_answers == 0 || allocations == 0 || settles == 0)
        fail("random phase missed a path");
      $display("random phase: %0d commits, policy verdicts miss full %0d, table full %0d, fault %0d",
               commits.size(), policy_count[REASON_POLICY_MISS_FULL], policy_count[REASON_POLICY_TABLE_FULL],
               policy_count[REASON_POLICY_ENGINE_FAULT]);

      // two keys of one hot entry evict each other while the sdram holds its
      // writes, so each refetch finds older copies of its sector in the buffer
      begin
        automatic int answered = buffer_fills;
        hold_writes = 1;
        for (int index = 0; index < 8; index++) begin
          send(index % 2 == 0 ? 5 : 0, index % 4, 8'h10);
          repeat (300) @(posedge clk);
        end
        hold_writes = 0;
        wait_idle(20000);
        $display("refetch with writes held: %0d answers from the write-back buffer, %0d of them with an older copy",
                 buffer_fills - answered, superseded_answers);
      end

      // a full set refuses a syn for a new key
      begin
        automatic int refused = policy_count[REASON_POLICY_TABLE_FULL];
        automatic key_t crowd [5];
        for (int index = 0; index < 5; index++) begin
          crowd[index] = keys[0];
          crowd[index][104:15] = {$urandom, $urandom, $urandom};
          crowd[index][14:0] = 15'h3333;
        end
        for (int index = 0; index < 5; index++) begin
          keys[KEY_COUNT - 5 + index] = crowd[index];
          key_of[crowd[index]] = KEY_COUNT - 5 + index;
        end
        for (int index = 0; index < 5; index++) begin
          send(KEY_COUNT - 5 + index, 0, 8'h02);
          wait_idle(20000);
        end
        if (policy_count[REASON_POLICY_TABLE_FULL] - refused != 1)
          fail($sformatf("full set gave %0d table-full verdicts, expected 1",
                         policy_count[REASON_POLICY_TABLE_FULL] - refused));
      end

      // miss table bound of one
      settings.miss_bound = 5'd1;
      begin
        automatic int refused = policy_count[REASON_POLICY_MISS_FULL];
        flush();
        for (int bank = 0; bank < 4; bank++) for (int index = 0; index < 1024; index++) hot[bank][index].valid = 0;
        for (int index = 0; index < 12; index++) send(index, index % 4, 8'h10);
        wait_idle(20000);
        if (policy_count[REASON_POLICY_MISS_FULL] == refused) fail("no miss-full verdict with a bound of one");
      end
      settings.miss_bound = 5'd16;

      // a lost read response faults the engine
      drop_reads = 1;
      settings.sdram_timeout_cycles = 16'd300;
      for (int bank = 0; bank < 4; bank++) for (int index = 0; index < 1024; index++) hot[bank][index].valid = 0;
      send(5, 1, 8'h10);
      send(5, 2, 8'h10);
      repeat (600) @(posedge clk);
      if (!engine_fault) fail("no engine fault after a lost read");
      if (policy_count[REASON_POLICY_ENGINE_FAULT] != 2)
        fail($sformatf("%0d engine-fault verdicts, expected 2", policy_count[REASON_POLICY_ENGINE_FAULT]));
      drop_reads = 0;
      @(negedge clk);
      fault_clear = 1;
      @(negedge clk);
      fault_clear = 0;
      if (engine_fault) fail("engine fault not cleared");

      wait_idle(20000);

      // the last miss-table entry is served while lower entries keep turning
      // over; fresh keys without a context settle, so each of them misses again
      settings.sdram_timeout_cycles = 16'd2000;
      for (int bank = 0; bank < 4; bank++) for (int index = 0; index < 1024; index++) hot[bank][index].valid = 0;
      begin
        automatic int victim = 15;
        automatic int victim_sequence;
        automatic int victim_before;
        automatic longint victim_sent;
        for (int index = 0; index < 16; index++) begin
          automatic key_t fresh = keys[0];
          fresh[104:15] = {$urandom, $urandom, $urandom};
          fresh[14:0] = 15'(index * 1237 + 100);
          keys[index] = fresh;
          key_of[fresh] = index;
        end
        // reads held, so entries 0 to 14 stay in use and the victim takes entry 15
        hold_reads = 1;
        for (int index = 0; index < 15; index++) send(index, index % 4, 8'h10);
        repeat (100) @(posedge clk);
        victim_sequence = sent[0] % 256;
        victim_before = outcome_count[0][victim_sequence];
        send(victim, 0, 8'h10);
        repeat (50) @(posedge clk);
        if (u_dut.entry_valid != 16'hFFFF) fail("miss table not full before the turnover");
        victim_sent = cycle;
        victim_done = -1;
        hold_reads = 0;
        fork
          begin
            while (outcome_count[0][victim_sequence] == victim_before) @(posedge clk);
            victim_done = cycle;
          end
        join_none
        for (int index = 0; index < 1500; index++) send($urandom_range(14), $urandom_range(3), 8'h10);
        wait_idle(20000);
        if (victim_done < 0 || victim_done - victim_sent > 2000)
          fail($sformatf("last miss-table entry served after %0d cycles of turnover",
                         victim_done < 0 ? cycle - victim_sent : victim_done - victim_sent));
        else $display("turnover: last entry served after %0d cycles", victim_done - victim_sent);
      end

      // keys that share mkey[77:0]
      pair_phase("pairs, vlan bits", KEY_COUNT, 15'h4A51, 1);
      pair_phase("pairs, mkey[104:78]", KEY_COUNT + 3, 15'h4A52, 0);
      four_keys_phase(KEY_COUNT + 6, 15'h4A53);
      freed_way_phase(KEY_COUNT + 11, 15'h4A54);
      scan_wait_phase(KEY_COUNT + 14, 15'h4A55);
      $display("tag writes checked: %0d, %0d allocations with sector 0 ahead of the tag sector", tag_writes_checked,
               allocations_ordered);

      flush();
      check_outcomes();
      check_order();
    end

    // aging, with a state timeout of 50 s at a seconds count of 0: last seen
    // at ff00 has lapsed 256 s and expires, at fff0 it has lapsed 16 s
    settings.timeout[4] = 15'd50;
    meter_idle_timeout = 15'd50;
    begin
      automatic key_t aged_keys [6];
      automatic logic [14:0] first_set = 15'h2469;
      automatic logic [14:0] second_set = 15'h5312;
      automatic int index_of_first = int'(first_set[11:2]);
      automatic int bank_of_first = int'(first_set[1:0]);
      automatic int operations_before;
      automatic int aged_before;
      automatic int writes_before;
      automatic sector_t tag_before;
      automatic sector_t present_copy;
      for (int index = 0; index < 6; index++) begin
        aged_keys[index] = keys[0];
        aged_keys[index][104:15] = {$urandom, $urandom, $urandom};
        aged_keys[index][14:0] = index < 4 ? first_set : second_set;
        keys[16 + index] = aged_keys[index];
        key_of[aged_keys[index]] = 16 + index;
      end

      // first set: way 0 lapsed in the sdram, way 1 live in the sdram, way 2
      // hot, dirty and lapsed over a live sdram copy, way 3 in state NONE in
      // the sdram, as an allocation cut short by an engine restart leaves it
      place_way(aged_keys[0], 0, hot_sector(aged_keys[0], 4'd4, 16'hFF00, 1));
      place_way(aged_keys[1], 1, hot_sector(aged_keys[1], 4'd4, 16'hFFF0, 2));
      place_way(aged_keys[2], 2, hot_sector(aged_keys[2], 4'd4, 16'hFFF0, 3));
      place_way(aged_keys[3], 3, hot_sector(aged_keys[3], 4'd0, 16'h8000, 4));
      present_copy = hot_sector(aged_keys[2], 4'd4, 16'hFF00, 33);
      if (METER) begin
        for (int way = 0; way < 4; way++)
          place_meter_sectors(aged_keys[way], way, 32'h1200_0000 + way, random_totals());
        expect_record(first_set, 0, hot_sector(aged_keys[0], 4'd4, 16'hFF00, 1));
        expect_record(first_set, 2, present_copy);
        expect_record(first_set, 3, hot_sector(aged_keys[3], 4'd0, 16'h8000, 4));

        // no room in the record queue: the scan waits and counts the cycles
        begin
          automatic int hold_before = record_hold_cycles;
          automatic int operations_waiting = age_operations;
          record_room = 0;
          move_scan(first_set);
          @(negedge clk);
          age_interval = 24'd100;
          repeat (500) @(posedge clk);
          @(negedge clk);
          age_interval = '0;
          if (age_operations != operations_waiting || int'(u_dut.age_state) != 0)
            fail("scan took a set with no room for its records");
          if (record_hold_cycles - hold_before < 350)
            fail($sformatf("record_hold high for %0d cycles of about 400 waited", record_hold_cycles - hold_before));
          repeat (5) @(posedge clk);
          record_room = 1;
        end
      end
      hot[bank_of_first][index_of_first].valid = 1;
      hot[bank_of_first][index_of_first].dirty = 1;
      hot[bank_of_first][index_of_first].way = 2'd2;
      hot[bank_of_first][index_of_first].tag_mid = aged_keys[2][77:12];
      hot[bank_of_first][index_of_first].sector = present_copy;
      tag_before = image[tag_sector(first_set)];
      operations_before = age_operations;
      aged_before = aged_count;
      writes_before = age_writes;
      age_one_set(first_set);
      wait_idle(20000);
      if (age_operations - operations_before != 4)
        fail($sformatf("%0d OP_AGE for four valid ways", age_operations - operations_before));
      if (age_writes - writes_before != 1 || age_write_set != first_set || age_write_ways != 4'b1101)
        fail($sformatf("aging tag writes %0d, last of set %04h ways %b, expected one of set %04h ways 1101",
                       age_writes - writes_before, age_write_set, age_write_ways, first_set));
      if (aged_count - aged_before != 3) fail($sformatf("%0d contexts counted as aged, expected 3", aged_count - aged_before));
      for (int way = 0; way < 4; way++)
        if (image[tag_sector(first_set)][64 * way +: 64]
            != (way != 1 ? {1'b0, tag_before[64 * way +: 63]} : tag_before[64 * way +: 64]))
          fail($sformatf("aged tag sector way %0d is %h", way, image[tag_sector(first_set)][64 * way +: 64]));
      if (hot[bank_of_first][index_of_first].valid) fail("lapsed hot context still present");
      if (image[context_sector(first_set, 2'd2, 2'd0)] != present_copy)
        fail("lapsed dirty hot context not written back");
      if (METER && (records_checked != 3 || expected_records.size() != 0))
        fail($sformatf("first set: %0d records, expected 3", records_checked));

      // a lapsed way with a move of its totals waiting for its read: the scan
      // waits for the move, and records the sum before its tag write, while a
      // new key of the set waits for the tag write and then takes the way
      if (METER) begin
        automatic logic [14:0] moved_set = 15'h3C4D;
        automatic sector_t lapsed = hot_sector(keys[0], 4'd4, 16'hFF00, 0);
        automatic int operations_waiting;
        automatic int records_before = records_checked;
        keys[14] = keys[0];
        keys[14][104:15] = {$urandom, $urandom, $urandom};
        keys[14][14:0] = moved_set;
        key_of[keys[14]] = 14;
        keys[15] = keys[14];
        keys[15][104:15] = {$urandom, $urandom, $urandom};
        key_of[keys[15]] = 15;
        lapsed = hot_sector(keys[14], 4'd4, 16'hFF00, 0);
        lapsed[79:48] = 32'hFFFF_FFF0;
        place_way(keys[14], 0, lapsed);
        place_meter_sectors(keys[14], 0, 32'h1230_0000, random_totals());
        held_sector = context_sector(moved_set, 2'd0, 2'd2);
        hold_sector = 1;
        place_move(int'(moved_set[1:0]), moved_set, 0, 32'd77, 40'd4928, 16'd5, 16'd6);
        expect_record(moved_set, 0, lapsed);
        operations_waiting = age_operations;
        fork
          age_one_set(moved_set);
          begin
            while (int'(u_dut.age_state) == 0) @(posedge clk);
            send(15, 3, 8'h10);
            repeat (300) @(posedge clk);
            if (age_operations != operations_waiting) fail("scan took a set with a move of it waiting");
            hold_sector = 0;
          end
        join
        wait_idle(20000);
        flush();
        if (records_checked - records_before != 1) fail("no record of the way freed behind a move");
        if (image[tag_sector(moved_set)][63:0] != {1'b1, keys[15][77:15]})
          fail("new key did not take the way freed behind a move");
        if (image[context_sector(moved_set, 2'd0, 2'd2)] != '0) fail("way freed behind a move kept its totals");
      end

      // the meter image runs the first set only
      if (!METER) begin
        // second set: way 0 lapsed in the sdram with a live copy in the
        // write-back buffer, way 1 hot and live over a lapsed sdram copy; no
        // way expires and the set is not written
        place_way(aged_keys[4], 0, hot_sector(aged_keys[4], 4'd4, 16'hFF00, 5));
        place_way(aged_keys[5], 1, hot_sector(aged_keys[5], 4'd4, 16'hFF00, 6));
        hot[int'(second_set[1:0])][int'(second_set[11:2])].valid = 1;
        hot[int'(second_set[1:0])][int'(second_set[11:2])].dirty = 1;
        hot[int'(second_set[1:0])][int'(second_set[11:2])].way = 2'd0;
        hot[int'(second_set[1:0])][int'(second_set[11:2])].tag_mid = aged_keys[4][77:12];
        hot[int'(second_set[1:0])][int'(second_set[11:2])].sector = hot_sector(aged_keys[4], 4'd4, 16'hFFF8, 55);
        initial_count[20] = 5;
        initial_count[21] = 6;
        hold_writes = 1;
        // a lookup of way 1's key evicts way 0's live copy into the buffer
        send(21, 0, 8'h10);
        repeat (1500) @(posedge clk);
        if (hot[int'(second_set[1:0])][int'(second_set[11:2])].tag_mid != aged_keys[5][77:12])
          fail("second set: way 1 not filled");
        hot[int'(second_set[1:0])][int'(second_set[11:2])].sector = hot_sector(aged_keys[5], 4'd4, 16'hFFF8, 66);
        operations_before = age_operations;
        aged_before = aged_count;
        writes_before = age_writes;
        begin
          automatic int answers_before = age_buffer_answers;
          age_one_set(second_set);
          if (age_buffer_answers == answers_before) fail("second set: no hot sector answered by the write-back buffer");
        end
        hold_writes = 0;
        wait_idle(20000);
        if (age_operations - operations_before != 2)
          fail($sformatf("%0d OP_AGE for two valid ways", age_operations - operations_before));
        if (age_writes != writes_before || aged_count != aged_before)
          fail($sformatf("second set: %0d aging tag writes and %0d removals, expected none",
                         age_writes - writes_before, aged_count - aged_before));
        if (image[tag_sector(second_set)][63] != 1'b1 || image[tag_sector(second_set)][127] != 1'b1)
          fail("second set lost a live way");
        // third set, aged while its keys are looked up: way 0 has lapsed in the
        // sdram and way 1 is live. Whichever way a lookup meets the scan, way 0
        // is removed and way 1 stays, and every lookup gets one outcome
        begin
          automatic logic [14:0] third_set = 15'h1A2B;
          automatic int writes_earlier = age_writes;
          automatic sector_t tag_after;
          for (int index = 0; index < 2; index++) begin
            automatic key_t fresh = keys[0];
            fresh[104:15] = {$urandom, $urandom, $urandom};
            fresh[14:0] = third_set;
            keys[22 + index] = fresh;
            key_of[fresh] = 22 + index;
          end
          place_way(keys[22], 0, hot_sector(keys[22], 4'd4, 16'hFF00, 7));
          place_way(keys[23], 1, hot_sector(keys[23], 4'd4, 16'hFFF0, 8));
          move_scan(third_set);
          fork
            for (int index = 0; index < 24; index++) begin
              send(22 + index % 2, index % 4, 8'h10);
              repeat ($urandom_range(120)) @(posedge clk);
            end
            begin
              repeat ($urandom_range(600)) @(posedge clk);
              age_one_set(third_set);
            end
          join
          wait_idle(20000);
          tag_after = image[tag_sector(third_set)];
          if (age_writes - writes_earlier != 1 || age_write_set != third_set || age_write_ways != 4'b0001)
            fail($sformatf("third set: %0d aging tag writes, last of set %04h ways %b", age_writes - writes_earlier,
                           age_write_set, age_write_ways));
          if (tag_after[63] || !tag_after[127]) fail($sformatf("third set tag sector %h after aging", tag_after));
          // another key of the set takes the freed way with a syn
          keys[19] = keys[22];
          keys[19][104:15] = {$urandom, $urandom, $urandom};
          key_of[keys[19]] = 19;
          send(19, 0, 8'h02);
          wait_idle(20000);
          tag_after = image[tag_sector(third_set)];
          if (!tag_after[63] || tag_after[62:0] != keys[19][77:15]) fail("new key did not allocate the freed way");
        end

        // fourth set: a syn of a new key has read the tags, with way 0 lapsed,
        // when the scan reaches the set. The scan waits for the miss to be
        // released, so the allocation of way 1 and the removal of way 0 both
        // stay in the tag sector
        begin
          automatic logic [14:0] fourth_set = 15'h0B3C;
          automatic sector_t tag_after;
          automatic int guard = 0;
          for (int index = 0; index < 2; index++) begin
            automatic key_t fresh = keys[0];
            fresh[104:15] = {$urandom, $urandom, $urandom};
            fresh[14:0] = fourth_set;
            keys[17 + index] = fresh;
            key_of[fresh] = 17 + index;
          end
          place_way(keys[17], 0, hot_sector(keys[17], 4'd4, 16'hFF00, 9));
          move_scan(fourth_set);
          fork
            send(18, 1, 8'h02);
            begin
              while (!(sdram_command_valid && sdram_command_ready && !sdram_command.write
                       && sdram_command.sector_number == tag_sector(fourth_set)) && guard < 5000) begin
                @(posedge clk);
                guard++;
              end
              hold_reads = 1;
              fork
                age_one_set(fourth_set);
                begin
                  repeat (200) @(posedge clk);
                  hold_reads = 0;
                end
              join
            end
          join
          wait_idle(20000);
          tag_after = image[tag_sector(fourth_set)];
          if (tag_after[63] || !tag_after[127] || tag_after[126:64] != keys[18][77:15])
            fail($sformatf("fourth set tag sector %h after a syn met the scan", tag_after));
        end
      end

      $display("aging: %0d OP_AGE, %0d tag writes, %0d contexts removed, %0d hot sectors from the buffer",
               age_operations, age_writes, aged_count, age_buffer_answers);
    end
    settings.timeout[4] = 15'd0;
    check_outcomes();
    check_order();

    $display("requests %0d, commits %0d, sdram reads %0d writes %0d", sent[0] + sent[1] + sent[2] + sent[3],
             commits.size(), reads_served, writes_served);
    $display("fills checked: %0d answered by the write-back buffer, %0d by the sdram, %0d wrong",
             buffer_fills, sdram_fills, wrong_fills);
    $display("outcomes without a context checked: %0d, %0d with a context", no_context_checked, wrong_outcomes);
    if (!METER && (buffer_fills == 0 || sdram_fills == 0 || superseded_answers == 0))
      fail("fills answered by the write-back buffer, by the sdram or with an older copy not checked");
    if (unwritten.size() != 0) fail($sformatf("%0d evictions never written to the sdram", unwritten.size()));
    if (METER) begin
      $display("records: %0d checked, record_hold high for %0d cycles", records_checked, record_hold_cycles);
      if (expected_records.size() != 0) fail($sformatf("%0d records expected and never pushed", expected_records.size()));
    end
    if (errors == 0) $display("PASS cold_unit_test seed %0d", seed);
    else $display("FAIL cold_unit_test seed %0d: %0d errors", seed, errors);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL cold_unit_test: time-out");
    $finish;
  end

endmodule
