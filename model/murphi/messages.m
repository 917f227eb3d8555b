-- two ports, two keys on one hot index, one cold set and one low tag, one hot entry, two ways

const
  PORT_COUNT: 2;
  BUDGET: 2;
  SECOND_BUDGET: 1;
  QUEUE_DEPTH: 4;
  WB_DEPTH: 4;
  COMMAND_DEPTH: 4;
  RESPONSE_DEPTH: 4;
  MAX_COUNT: 6;
  MAX_TOTAL: 12;
  AGING_PASSES: 2;
  MOVES: 2;
  TIMEOUTS: 1;
  FLUSHES: 1;
  CHECK_LIVENESS: true;

  -- meter image: bank move register, ordered moves, flow records
  METER: false;
  RECORD_DEPTH: 1;
  COVER_MOVES: false;
  COVER_RECORDS: false;

  -- keys that share a low tag
  COVER_SEARCH: false;
  COVER_FREED_WAY: false;

  -- known faults, selected by run.sh
  WB_RELEASED_AT_ISSUE: 1;
  PARK_ENDS_AT_INSTALL: 2;
  AGING_CHECK_APART: 3;
  AGING_BESIDE_MISS: 4;
  SETTLE_HEAD_ONLY: 5;
  NO_STALE_MARK: 6;
  AGING_BESIDE_MOVE: 7;
  MOVE_MARK_IN_HOT_SECTOR: 8;
  MOVE_READS_SDRAM: 9;
  RECORD_AFTER_TAG_WRITE: 10;
  SCAN_WITH_FULL_QUEUE: 11;
  FLUSH_BESIDE_MOVE: 12;
  LOWEST_WAY_ONLY: 13;
  NO_HOT_WRITE: 14;
  FAULT: 0;

type
  Port: 0..PORT_COUNT-1;
  Key: 0..2;
  LowTag: 0..1;
  Requested: 0..1;
  Way: 0..1;
  Seq: 0..BUDGET-1;
  Mark: 0..BUDGET;
  Count: 0..MAX_COUNT;
  Total: 0..MAX_TOTAL;

  Request: record
    port: Port;
    seq: Seq;
    allocate: boolean;
  end;

  HotSector: record
    key: Key;
    count: Count;
    stale: boolean;
    moving: boolean;
  end;

  TotalsSector: record
    key: Key;
    total: Total;
  end;

  -- the tag sector holds the low tag only, sector 0 carries the whole key
  TagWay: record
    valid: boolean;
    low: LowTag;
  end;

  TagSector: array [Way] of TagWay;

  OwnerWay: record
    valid: boolean;
    key: Key;
  end;

  MissState: enum {M_IDLE, M_TAG_WAIT, M_TAG_READ, M_KEPT,
                   M_CONTEXT_READ, M_FILL, M_REPLAY};

  MissEntry: record
    state: MissState;
    kept: TagSector;
    left: array [Way] of boolean;
    way: Way;
    fill: HotSector;
    fresh: boolean;
    kept_stale: boolean;
    queue: array [0..QUEUE_DEPTH-1] of Request;
    length: 0..QUEUE_DEPTH;
  end;

  Sector: enum {S_HOT, S_TOTALS, S_KEY};

  WriteBack: record
    sector: Sector;
    way: Way;
    hot: HotSector;
    totals: TotalsSector;
    owner: Key;
    issued: boolean;
  end;

  Agent: enum {BY_MISS, BY_AGING, BY_MOVE, BY_WRITE_BACK};

  MessageKind: enum {READ_TAG, READ_HOT, READ_TOTALS,
                     WRITE_TAG, WRITE_HOT, WRITE_TOTALS,
                     READ_RECORD, WRITE_KEY,
                     TAG_DATA, HOT_DATA, TOTALS_DATA, RECORD_DATA,
                     TAG_DONE, WRITE_DONE};

  Message: record
    kind: MessageKind;
    agent: Agent;
    index: 0..1;
    sector: Sector;
    way: Way;
    tag: TagSector;
    hot: HotSector;
    totals: TotalsSector;
    owner: Key;
  end;

  Hold: enum {H_FREE, H_MISS_READ, H_MISS_WRITE, H_AGING};

  AgingState: enum {G_IDLE, G_TAG_READ, G_CHECK, G_HOT_READ,
                    G_RECORD, G_RECORD_READ, G_FREE, G_TAG_WRITE};

  MoveState: enum {T_IDLE, T_PENDING, T_READ};

var
  -- hot entry of the shared index
  hot: record
    valid: boolean;
    key: Key;
    way: Way;
    dirty: boolean;
    data: HotSector;
  end;

  -- sdram image of the shared set
  sdram_tag: TagSector;
  sdram_hot: array [Way] of HotSector;
  sdram_totals: array [Way] of TotalsSector;
  sdram_key: array [Way] of Key;

  miss: array [Requested] of MissEntry;
  write_back: array [0..WB_DEPTH-1] of WriteBack;
  write_back_length: 0..WB_DEPTH;
  write_back_reserved: 0..WB_DEPTH;
  commands: array [0..COMMAND_DEPTH-1] of Message;
  command_length: 0..COMMAND_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of Message;
  response_length: 0..RESPONSE_DEPTH;

  hold: Hold;
  hold_key: Key;

  aging: record
    state: AgingState;
    way: Way;
    key: Key;
    tag: TagSector;
    hot_count: Count;
    owner: Key;
    totals: TotalsSector;
    expected: Count;
  end;

  move: array [Way] of record
    state: MoveState;
    key: Key;
    delta: Count;
  end;

  -- meter: the bank's move register is its credit, the cold-tier unit does one move at a time
  move_register: record
    valid: boolean;
    key: Key;
    way: Way;
    delta: Count;
    behind_refetch: boolean;
  end;
  move_active: record
    state: MoveState;
    key: Key;
    way: Way;
    delta: Count;
    refetched: boolean;
  end;
  record_length: 0..RECORD_DEPTH;
  host_draining: boolean;
  freed_way_taken: boolean;
  second_sum_after_refetch: boolean;

  flushing: boolean;
  timeouts: 0..TIMEOUTS;
  flushes: 0..FLUSHES;
  installs: 0..BUDGET + SECOND_BUDGET;
  aging_passes: 0..AGING_PASSES;
  moves: 0..MOVES;

  -- reference state
  issued: array [Port] of Mark;
  answered: array [Port] of Mark;
  last: array [Port] of array [Key] of Mark;
  context_exists: array [Key] of boolean;
  context_count: array [Key] of Count;
  context_stale: array [Key] of boolean;
  logical_tag: array [Way] of OwnerWay;

  -- a way freed by aging, taken by the other key, and searched by the freed key
  freed_from: array [Way] of Key;
  freed_taken: array [Way] of boolean;
  freed_key_searched: boolean;

-- queues

-- the sdram serves its queue in any order, so the queue is kept sorted
function rank(m: Message): 0..255;
var r: 0..255;
begin
  switch m.kind
  case READ_TAG: r := 0;
  case READ_HOT: r := 1;
  case READ_TOTALS: r := 2;
  case WRITE_TAG: r := 3;
  case WRITE_HOT: r := 4;
  case WRITE_TOTALS: r := 5;
  case READ_RECORD: r := 6;
  case WRITE_KEY: r := 7;
  else r := 8;
  endswitch;
  r := r * 4;
  switch m.agent
  case BY_MISS: r := r + 0;
  case BY_AGING: r := r + 1;
  case BY_MOVE: r := r + 2;
  case BY_WRITE_BACK: r := r + 3;
  endswitch;
  r := r * 4 + m.index * 2;
  if !isundefined(m.way) then
    r := r + m.way;
  end;
  return r;
end;

procedure send(m: Message);
var i: 0..COMMAND_DEPTH;
begin
  assert command_length < COMMAND_DEPTH "command queue overflow";
  i := command_length;
  while i > 0 & rank(commands[i - 1]) > rank(m) do
    commands[i] := commands[i - 1];
    i := i - 1;
  end;
  commands[i] := m;
  command_length := command_length + 1;
end;

procedure respond(m: Message);
begin
  assert response_length < RESPONSE_DEPTH "response queue overflow";
  responses[response_length] := m;
  response_length := response_length + 1;
end;

function command_room(): boolean;
begin
  return command_length < COMMAND_DEPTH;
end;

-- write-back buffer, newest entry last

function write_back_find(s: Sector; w: Way): 0..WB_DEPTH;
var found: 0..WB_DEPTH;
begin
  found := WB_DEPTH;
  for i: 0..WB_DEPTH-1 do
    if i < write_back_length then
      if write_back[i].sector = s & write_back[i].way = w then
        found := i;
      end;
    end;
  end;
  return found;
end;

function write_back_pending(s: Sector; w: Way): boolean;
begin
  return exists i: 0..WB_DEPTH-1 do
    i < write_back_length & write_back[i].sector = s & write_back[i].way = w
      & !write_back[i].issued
  end;
end;

function write_back_in_flight(s: Sector; w: Way): boolean;
begin
  return exists i: 0..WB_DEPTH-1 do
    i < write_back_length & write_back[i].sector = s & write_back[i].way = w
      & write_back[i].issued
  end;
end;

function write_back_room(s: Sector; w: Way): boolean;
begin
  return write_back_pending(s, w) | write_back_length + write_back_reserved < WB_DEPTH;
end;

procedure write_back_remove(i: 0..WB_DEPTH-1);
begin
  for j: 0..WB_DEPTH-2 do
    if j >= i & j + 1 < write_back_length then
      write_back[j] := write_back[j + 1];
    end;
  end;
  write_back_length := write_back_length - 1;
  undefine write_back[write_back_length];
end;

-- a newer write to an address that is not yet issued replaces the older data
procedure write_back_put(s: Sector; w: Way; h: HotSector; t: TotalsSector);
var i: 0..WB_DEPTH;
begin
  i := WB_DEPTH;
  for j: 0..WB_DEPTH-1 do
    if j < write_back_length then
      if write_back[j].sector = s & write_back[j].way = w & !write_back[j].issued then
        i := j;
      end;
    end;
  end;
  if i = WB_DEPTH then
    assert write_back_length < WB_DEPTH "write-back buffer overflow";
    i := write_back_length;
    write_back_length := write_back_length + 1;
  end;
  undefine write_back[i];
  write_back[i].sector := s;
  write_back[i].way := w;
  write_back[i].issued := false;
  if s = S_HOT then
    write_back[i].hot := h;
  elsif s = S_TOTALS then
    write_back[i].totals := t;
  else
    write_back[i].owner := t.key;
  end;
end;

procedure write_back_hot(w: Way; h: HotSector);
var t: TotalsSector;
begin
  undefine t;
  write_back_put(S_HOT, w, h, t);
end;

procedure write_back_totals(w: Way; t: TotalsSector);
var h: HotSector;
begin
  undefine h;
  write_back_put(S_TOTALS, w, h, t);
end;

procedure write_back_key(w: Way; k: Key);
var h: HotSector;
    t: TotalsSector;
begin
  undefine h;
  undefine t;
  t.key := k;
  write_back_put(S_KEY, w, h, t);
end;

-- room for sector 0, the zero totals and, in the meter, the key sector of an allocation
function write_back_room_for_allocation(w: Way): boolean;
var needed: 0..3;
begin
  needed := 0;
  if FAULT != NO_HOT_WRITE & !write_back_pending(S_HOT, w) then
    needed := needed + 1;
  end;
  if !write_back_pending(S_TOTALS, w) then
    needed := needed + 1;
  end;
  if METER & !write_back_pending(S_KEY, w) then
    needed := needed + 1;
  end;
  return write_back_length + write_back_reserved + needed <= WB_DEPTH;
end;

function budget(p: Port): Mark;
begin
  if p = 0 then
    return BUDGET;
  end;
  return SECOND_BUDGET;
end;

-- miss table

function parked(k: Requested): boolean;
begin
  if FAULT = PARK_ENDS_AT_INSTALL & miss[k].state = M_REPLAY then
    return !(hot.valid & hot.key = k);
  end;
  return miss[k].state != M_IDLE;
end;

procedure park(k: Requested; r: Request);
begin
  assert miss[k].length < QUEUE_DEPTH "park queue overflow";
  miss[k].queue[miss[k].length] := r;
  miss[k].length := miss[k].length + 1;
end;

procedure pop(k: Requested);
begin
  for j: 0..QUEUE_DEPTH-2 do
    if j + 1 < miss[k].length then
      miss[k].queue[j] := miss[k].queue[j + 1];
    end;
  end;
  miss[k].length := miss[k].length - 1;
  undefine miss[k].queue[miss[k].length];
end;

procedure release(k: Requested);
begin
  undefine miss[k];
  miss[k].state := M_IDLE;
  miss[k].length := 0;
end;

function low_tag(k: Key): LowTag;
begin
  if k = 2 then
    return 1;
  end;
  return 0;
end;

-- valid ways of the kept tag sector with the key's low tag, not yet searched
function searching(k: Requested): boolean;
begin
  return exists w: Way do miss[k].left[w] end;
end;

function next_way(k: Requested): Way;
begin
  if miss[k].left[0] then
    return 0;
  end;
  return 1;
end;

function has_kept(s: MissState): boolean;
begin
  return s = M_KEPT | s = M_CONTEXT_READ | s = M_FILL | s = M_REPLAY;
end;

-- commit points

procedure answer(r: Request; k: Key);
begin
  assert last[r.port][k] <= r.seq "per-port order";
  last[r.port][k] := r.seq + 1;
  answered[r.port] := answered[r.port] + 1;
end;

-- meter: the packet's own bank operation hands the counts over and zeroes them
procedure hand_over();
begin
  if FAULT = MOVE_MARK_IN_HOT_SECTOR then
    if !isundefined(hot.data.moving) then
      if hot.data.moving then
        return;
      end;
    end;
    hot.data.moving := true;
  end;
  move_register.valid := true;
  move_register.key := hot.key;
  move_register.way := hot.way;
  move_register.delta := hot.data.count;
  move_register.behind_refetch := false;
  if COVER_MOVES & move_active.state != T_IDLE then
    move_register.behind_refetch := move_active.key = hot.key & move_active.refetched;
  end;
  hot.data.count := 0;
  moves := moves + 1;
end;

procedure update(r: Request; k: Key);
begin
  assert hot.valid & hot.key = k "update without the hot entry";
  assert context_exists[k] & hot.data.key = k "request evaluated on another context";
  answer(r, k);
  hot.data.count := hot.data.count + 1;
  hot.data.stale := false;
  hot.dirty := true;
  context_count[k] := context_count[k] + 1;
  context_stale[k] := false;
  if METER & !move_register.valid & moves < MOVES then
    hand_over();
  end;
end;

function hot_holds(k: Key): boolean;
begin
  return hot.valid & hot.key = k;
end;

function quiet(): boolean;
begin
  return (forall p: Port do answered[p] = issued[p] end)
    & (forall k: Requested do miss[k].state = M_IDLE end)
    & aging.state = G_IDLE
    & (forall w: Way do move[w].state = T_IDLE end);
end;

procedure set_hot_stale(var h: HotSector);
begin
  if !isundefined(h.stale) then
    h.stale := true;
  end;
end;

-- steps of a miss that follow from its kept tag result, taken as far as resources allow

function first_free_way(k: Requested): Way;
begin
  if !miss[k].kept[0].valid then
    return 0;
  end;
  return 1;
end;

function allocation_ready(k: Requested): boolean;
begin
  return hold = H_FREE & command_room()
    & write_back_room_for_allocation(first_free_way(k));
end;

function may_advance(k: Requested): boolean;
begin
  if searching(k) then
    return write_back_find(S_HOT, next_way(k)) < WB_DEPTH | command_room();
  end;
  if !miss[k].queue[0].allocate | miss[k].kept_stale
     | (forall v: Way do miss[k].kept[v].valid end) then
    return true;
  end;
  return allocation_ready(k);
end;

procedure allocate_way(k: Requested);
var m: Message;
    t: TotalsSector;
    f: Way;
begin
  f := first_free_way(k);
  assert !context_exists[k] "allocation for a key that has a context";
  miss[k].way := f;
  miss[k].fill.key := k;
  miss[k].fill.count := 0;
  miss[k].fill.stale := false;
  miss[k].fresh := true;

  -- sector 0 and the zero totals go into the write-back buffer ahead of the tag sector,
  -- behind any older write of a freed context
  if FAULT != NO_HOT_WRITE then
    write_back_hot(f, miss[k].fill);
  end;
  t.key := k;
  t.total := 0;
  write_back_totals(f, t);
  if METER then
    if COVER_RECORDS then
      if write_back_find(S_KEY, f) < WB_DEPTH | !isundefined(sdram_key[f]) then
        freed_way_taken := true;
      end;
    end;
    write_back_key(f, k);
  end;

  miss[k].kept[f].valid := true;
  miss[k].kept[f].low := low_tag(k);
  undefine m;
  m.kind := WRITE_TAG;
  m.agent := BY_MISS;
  m.index := k;
  m.tag := miss[k].kept;
  send(m);
  hold := H_MISS_WRITE;
  hold_key := k;
  for v: Way do
    if v = f then
      logical_tag[v].valid := true;
      logical_tag[v].key := k;
    elsif !miss[k].kept[v].valid then
      undefine logical_tag[v];
      logical_tag[v].valid := false;
    end;
  end;
  if COVER_FREED_WAY then
    if !isundefined(freed_from[f]) then
      freed_taken[f] := freed_from[f] != k;
    end;
  end;

  -- other kept results of the set are stale from here on
  for j: Requested do
    if j != k & has_kept(miss[j].state) & FAULT != NO_STALE_MARK then
      miss[j].kept_stale := true;
    end;
  end;

  context_exists[k] := true;
  context_count[k] := 0;
  context_stale[k] := false;
  miss[k].state := M_FILL;
end;

-- sector 0 of a searched way: the key's own high tag ends the search
procedure search_result(k: Requested; w: Way; h: HotSector);
begin
  miss[k].left[w] := false;
  if h.key = k then
    for v: Way do
      miss[k].left[v] := false;
    end;
    miss[k].fill := h;
    miss[k].fresh := false;
    miss[k].state := M_FILL;
  else
    if FAULT = LOWEST_WAY_ONLY then
      for v: Way do
        miss[k].left[v] := false;
      end;
    end;
    miss[k].state := M_KEPT;
  end;
end;

-- the allocation itself is a later sequencer step, so other tag reads of the set may come between
function wants_allocation(k: Requested): boolean;
begin
  return !searching(k) & miss[k].queue[0].allocate & !miss[k].kept_stale
    & (exists v: Way do !miss[k].kept[v].valid end);
end;

procedure advance(k: Requested);
var m: Message;
    w: Way;
begin
  while miss[k].state = M_KEPT & may_advance(k) & !wants_allocation(k) do
    if searching(k) then
      w := next_way(k);
      miss[k].way := w;
      if COVER_FREED_WAY then
        if freed_taken[w] & freed_from[w] = k then
          freed_key_searched := true;
        end;
      end;
      if write_back_find(S_HOT, w) < WB_DEPTH then
        search_result(k, w, write_back[write_back_find(S_HOT, w)].hot);
      else
        undefine m;
        m.kind := READ_HOT;
        m.agent := BY_MISS;
        m.index := k;
        m.way := w;
        send(m);
        miss[k].state := M_CONTEXT_READ;
      end;
    elsif miss[k].queue[0].allocate & miss[k].kept_stale then
      -- another key allocated in the set since the tag read
      undefine miss[k].kept;
      undefine miss[k].left;
      miss[k].kept_stale := false;
      miss[k].state := M_TAG_WAIT;
    elsif !miss[k].queue[0].allocate | (forall v: Way do miss[k].kept[v].valid end) then
      -- no context for the head, or a full set: the kept result answers it
      assert !context_exists[k] "request settled although its key has a context";
      answer(miss[k].queue[0], k);
      pop(k);
      if miss[k].length = 0 | FAULT = SETTLE_HEAD_ONLY then
        release(k);
      end;
    end;
  end;
end;

-- start states

procedure clear_common();
begin
  undefine hot;
  hot.valid := false;
  for k: Requested do
    release(k);
  end;
  undefine write_back;
  write_back_length := 0;
  write_back_reserved := 0;
  undefine commands;
  command_length := 0;
  undefine responses;
  response_length := 0;
  hold := H_FREE;
  undefine hold_key;
  undefine aging;
  aging.state := G_IDLE;
  for w: Way do
    undefine move[w];
    move[w].state := T_IDLE;
  end;
  undefine sdram_key;
  undefine move_register;
  move_register.valid := false;
  undefine move_active;
  move_active.state := T_IDLE;
  record_length := 0;
  host_draining := true;
  freed_way_taken := false;
  second_sum_after_refetch := false;
  undefine freed_from;
  for w: Way do
    freed_taken[w] := false;
  end;
  freed_key_searched := false;
  flushing := false;
  timeouts := 0;
  flushes := 0;
  installs := 0;
  aging_passes := 0;
  moves := 0;
  for p: Port do
    issued[p] := 0;
    answered[p] := 0;
    for k: Key do
      last[p][k] := 0;
    end;
  end;
  for k: Key do
    context_stale[k] := true;
  end;
end;

startstate "no contexts"
begin
  clear_common();
  -- a cleared sdram holds no requested key's high tag
  for w: Way do
    undefine sdram_tag[w].low;
    sdram_tag[w].valid := false;
    undefine logical_tag[w].key;
    logical_tag[w].valid := false;
    sdram_hot[w].key := 2;
    sdram_hot[w].count := 0;
    sdram_hot[w].stale := true;
    sdram_totals[w].key := 2;
    sdram_totals[w].total := 0;
  end;
  for k: Key do
    context_exists[k] := false;
    context_count[k] := 0;
  end;
end;

-- key 0 in way 0 is hot with one unwritten update and one count moved to its totals
startstate "two contexts, key 0 hot and dirty"
begin
  clear_common();
  for w: Way do
    sdram_tag[w].valid := true;
    sdram_tag[w].low := low_tag(w);
    logical_tag[w].valid := true;
    logical_tag[w].key := w;
    sdram_hot[w].key := w;
    sdram_hot[w].count := 0;
    sdram_hot[w].stale := true;
    sdram_totals[w].key := w;
    sdram_totals[w].total := 0;
    if METER then
      sdram_key[w] := w;
    end;
  end;
  sdram_totals[0].total := 1;
  hot.valid := true;
  hot.key := 0;
  hot.way := 0;
  hot.dirty := true;
  hot.data.key := 0;
  hot.data.count := 1;
  hot.data.stale := true;
  context_exists[0] := true;
  context_count[0] := 2;
  context_exists[1] := true;
  context_count[1] := 0;
  context_exists[2] := false;
  context_count[2] := 0;
end;

-- way 0 holds key 1 and way 1 a connection that is never requested
startstate "full set"
begin
  clear_common();
  for w: Way do
    sdram_tag[w].valid := true;
    sdram_tag[w].low := low_tag(w + 1);
    logical_tag[w].valid := true;
    logical_tag[w].key := w + 1;
    sdram_hot[w].key := w + 1;
    sdram_hot[w].count := 0;
    sdram_hot[w].stale := true;
    sdram_totals[w].key := w + 1;
    sdram_totals[w].total := 0;
    if METER then
      sdram_key[w] := w + 1;
    end;
  end;
  for k: Key do
    context_exists[k] := k != 0;
    context_count[k] := 0;
  end;
end;

-- ports

ruleset p: Port; k: Requested; allocate: boolean do
  rule "request arrives at the bank"
    !flushing & issued[p] < budget(p)
  ==>
  var r: Request;
  begin
    r.port := p;
    r.seq := issued[p];
    r.allocate := allocate;
    issued[p] := issued[p] + 1;
    if parked(k) then
      park(k, r);
    elsif hot_holds(k) then
      update(r, k);
    else
      assert miss[k].state = M_IDLE "second miss entry for one key";
      miss[k].state := M_TAG_WAIT;
      park(k, r);
    end;
  end;
end;

-- miss table

ruleset k: Requested do
  rule "miss reads the tag sector"
    miss[k].state = M_TAG_WAIT & hold = H_FREE & command_room()
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := READ_TAG;
    m.agent := BY_MISS;
    m.index := k;
    send(m);
    hold := H_MISS_READ;
    hold_key := k;
    miss[k].state := M_TAG_READ;
  end;

  rule "miss proceeds from its kept tag result"
    miss[k].state = M_KEPT & may_advance(k)
  ==>
  begin
    if wants_allocation(k) then
      allocate_way(k);
    else
      advance(k);
    end;
  end;

  -- bank operation: victim chosen and read at install
  -- the sequencer finishes one entry before it starts the next
  rule "bank installs a fill"
    miss[k].state = M_FILL & (forall j: Requested do miss[j].state != M_REPLAY end)
    & (!(hot.valid & hot.dirty) | write_back_room(S_HOT, hot.way))
  ==>
  begin
    if hot.valid then
      assert hot.key != k "install over its own key";
      if hot.dirty then
        write_back_hot(hot.way, hot.data);
      end;
    end;
    if COVER_MOVES & move_active.state = T_READ then
      if move_active.key = k & !miss[k].fresh then
        move_active.refetched := true;
      end;
    end;
    hot.valid := true;
    hot.key := k;
    hot.way := miss[k].way;
    hot.dirty := miss[k].fresh;
    hot.data := miss[k].fill;
    undefine miss[k].fill;
    undefine miss[k].fresh;

    -- the head of the queue replays in the next bank cycle, so every install answers a request
    assert installs < BUDGET + SECOND_BUDGET "installs without progress";
    installs := installs + 1;
    update(miss[k].queue[0], k);
    pop(k);
    if miss[k].length = 0 then
      release(k);
    else
      miss[k].state := M_REPLAY;
    end;
  end;

  rule "bank replays a parked request"
    miss[k].state = M_REPLAY
  ==>
  begin
    assert miss[k].length > 0 "replay with an empty queue";
    assert hot_holds(k) "replay finds its key evicted";
    update(miss[k].queue[0], k);
    pop(k);
    if miss[k].length = 0 then
      release(k);
    end;
  end;
end;

-- meter totals move

rule "bank moves the hot count to the totals"
  !METER & !flushing & hot.valid & hot.data.count > 0 & move[hot.way].state = T_IDLE
  & moves < MOVES
==>
begin
  moves := moves + 1;
  move[hot.way].state := T_PENDING;
  move[hot.way].key := hot.key;
  move[hot.way].delta := hot.data.count;
  hot.data.count := 0;
  hot.dirty := true;
end;

ruleset w: Way do
  rule "totals move answered by the write-back buffer"
    !METER & move[w].state = T_PENDING & write_back_find(S_TOTALS, w) < WB_DEPTH
    & write_back_room(S_TOTALS, w)
  ==>
  var t: TotalsSector;
  begin
    t := write_back[write_back_find(S_TOTALS, w)].totals;
    assert t.key = move[w].key "totals sector of another context";
    t.total := t.total + move[w].delta;
    write_back_totals(w, t);
    undefine move[w];
    move[w].state := T_IDLE;
  end;

  -- the read reserves its write-back entry, so its data never waits in the response queue
  rule "totals move reads the totals sector"
    !METER & move[w].state = T_PENDING & write_back_find(S_TOTALS, w) = WB_DEPTH & command_room()
    & write_back_length + write_back_reserved < WB_DEPTH
  ==>
  var m: Message;
  begin
    write_back_reserved := write_back_reserved + 1;
    undefine m;
    m.kind := READ_TOTALS;
    m.agent := BY_MOVE;
    m.index := w;
    m.way := w;
    send(m);
    move[w].state := T_READ;
  end;
end;

-- meter: the cold-tier unit takes the bank's register and does one move at a time

procedure move_placed(k: Key);
begin
  if FAULT = MOVE_MARK_IN_HOT_SECTOR & hot_holds(k) then
    hot.data.moving := false;
  end;
end;

function move_answered_by_buffer(w: Way): boolean;
begin
  return FAULT != MOVE_READS_SDRAM & write_back_find(S_TOTALS, w) < WB_DEPTH;
end;

rule "move starts from the bank's register"
  METER & move_register.valid & move_active.state = T_IDLE
  & (move_answered_by_buffer(move_register.way)
     -> write_back_room(S_TOTALS, move_register.way))
  & (!move_answered_by_buffer(move_register.way)
     -> (command_room() & write_back_length + write_back_reserved < WB_DEPTH))
==>
var t: TotalsSector;
    m: Message;
    w: Way;
begin
  w := move_register.way;
  if move_answered_by_buffer(w) then
    t := write_back[write_back_find(S_TOTALS, w)].totals;
    assert t.key = move_register.key "totals sector of another context";
    t.total := t.total + move_register.delta;
    write_back_totals(w, t);
    if COVER_MOVES & move_register.behind_refetch then
      second_sum_after_refetch := true;
    end;
    move_placed(move_register.key);
  else
    write_back_reserved := write_back_reserved + 1;
    undefine m;
    m.kind := READ_TOTALS;
    m.agent := BY_MOVE;
    m.index := 0;
    m.way := w;
    send(m);
    move_active.state := T_READ;
    move_active.key := move_register.key;
    move_active.way := w;
    move_active.delta := move_register.delta;
    move_active.refetched := false;
  end;
  undefine move_register;
  move_register.valid := false;
end;

-- aging

function aging_may_start(): boolean;
begin
  return aging.state = G_IDLE & !flushing & hold = H_FREE & command_room()
    & aging_passes < AGING_PASSES
    & (FAULT = AGING_BESIDE_MISS
       | forall k: Requested do miss[k].state = M_IDLE | miss[k].state = M_TAG_WAIT end)
    & (!METER | FAULT = AGING_BESIDE_MOVE
       | (!move_register.valid & move_active.state = T_IDLE))
    & (!METER | FAULT = SCAN_WITH_FULL_QUEUE | record_length < RECORD_DEPTH);
end;

function move_blocks_aging(): boolean;
begin
  if FAULT = AGING_BESIDE_MOVE then
    return false;
  end;
  if METER then
    return (move_register.valid & move_register.way = aging.way)
      | (move_active.state != T_IDLE & move_active.way = aging.way);
  end;
  return move[aging.way].state != T_IDLE;
end;

-- meter: the record is read while the set is still held
procedure aging_expired(c: Count);
begin
  if METER then
    aging.hot_count := c;
    aging.expected := context_count[aging.key];
  end;
  if METER & FAULT != RECORD_AFTER_TAG_WRITE then
    aging.state := G_RECORD;
  else
    aging.state := G_FREE;
  end;
end;

procedure aging_done();
begin
  assert hold = H_AGING "aging without the set";
  hold := H_FREE;
  undefine hold_key;
  undefine aging;
  aging.state := G_IDLE;
end;

ruleset w: Way do
  rule "aging takes the set"
    aging_may_start()
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := READ_TAG;
    m.agent := BY_AGING;
    m.index := 0;
    send(m);
    hold := H_AGING;
    aging_passes := aging_passes + 1;
    aging.way := w;
    aging.state := G_TAG_READ;
  end;
end;

-- OP_AGE names the hot entry by its low tag and way
function aging_finds_hot(): boolean;
begin
  return hot.valid & hot.way = aging.way & low_tag(hot.key) = aging.tag[aging.way].low;
end;

-- bank operation: expiry check and removal of the hot entry in one pass
rule "bank checks expiry of the hot entry"
  aging.state = G_CHECK & aging_finds_hot()
==>
begin
  assert hot.key = aging.key "aged way backs another key's hot entry";
  if move_blocks_aging() | !hot.data.stale then
    aging_done();
  else
    aging_expired(hot.data.count);
    if FAULT != AGING_CHECK_APART then
      undefine hot;
      hot.valid := false;
    end;
  end;
end;

rule "aging checks the write-back buffer"
  aging.state = G_CHECK & !aging_finds_hot()
  & write_back_find(S_HOT, aging.way) < WB_DEPTH
==>
begin
  assert write_back[write_back_find(S_HOT, aging.way)].hot.key = aging.key
    "aged sector carries another key";
  if move_blocks_aging() | !write_back[write_back_find(S_HOT, aging.way)].hot.stale then
    aging_done();
  else
    aging_expired(write_back[write_back_find(S_HOT, aging.way)].hot.count);
  end;
end;

rule "aging reads the hot sector"
  aging.state = G_CHECK & !aging_finds_hot()
  & write_back_find(S_HOT, aging.way) = WB_DEPTH & command_room()
==>
var m: Message;
begin
  undefine m;
  m.kind := READ_HOT;
  m.agent := BY_AGING;
  m.index := 0;
  m.way := aging.way;
  send(m);
  aging.state := G_HOT_READ;
end;

-- the key sector and sector 2 come from the write-back buffer where it holds them
procedure record_complete();
begin
  assert aging.owner = aging.key "record of a reallocated way";
  assert aging.totals.key = aging.key "record totals of a reallocated way";
  assert aging.totals.total + aging.hot_count = aging.expected
    "record carries other totals than its flow's";
  assert record_length < RECORD_DEPTH "record queue overflow";
  record_length := record_length + 1;
  if hold = H_AGING then
    aging.state := G_FREE;
  else
    undefine aging;
    aging.state := G_IDLE;
  end;
end;

rule "aging reads the record sectors"
  aging.state = G_RECORD & command_room() & record_length < RECORD_DEPTH
==>
var m: Message;
begin
  if write_back_find(S_KEY, aging.way) < WB_DEPTH then
    aging.owner := write_back[write_back_find(S_KEY, aging.way)].owner;
  end;
  if write_back_find(S_TOTALS, aging.way) < WB_DEPTH then
    aging.totals := write_back[write_back_find(S_TOTALS, aging.way)].totals;
  end;
  if isundefined(aging.owner) | isundefined(aging.totals.key) then
    undefine m;
    m.kind := READ_RECORD;
    m.agent := BY_AGING;
    m.index := 0;
    m.way := aging.way;
    send(m);
    aging.state := G_RECORD_READ;
  else
    record_complete();
  end;
end;

rule "host pops a record"
  record_length > 0 & host_draining
==>
begin
  record_length := record_length - 1;
end;

rule "host stops draining"
  METER & host_draining
==>
begin
  host_draining := false;
end;

rule "aging frees the way"
  aging.state = G_FREE & command_room()
==>
var m: Message;
begin
  assert context_stale[aging.key] "aging frees a live context";
  aging.tag[aging.way].valid := false;
  undefine aging.tag[aging.way].low;
  undefine m;
  m.kind := WRITE_TAG;
  m.agent := BY_AGING;
  m.index := 0;
  m.tag := aging.tag;
  send(m);
  undefine logical_tag[aging.way];
  logical_tag[aging.way].valid := false;
  if COVER_FREED_WAY then
    freed_from[aging.way] := aging.key;
    freed_taken[aging.way] := false;
  end;
  context_exists[aging.key] := false;
  context_count[aging.key] := 0;
  aging.state := G_TAG_WRITE;
end;

-- write-back buffer issues in age order, one write per sector address in flight

function first_unissued(): 0..WB_DEPTH;
var found: 0..WB_DEPTH;
begin
  found := WB_DEPTH;
  for j: 0..WB_DEPTH-1 do
    if found = WB_DEPTH & j < write_back_length then
      if !write_back[j].issued then
        found := j;
      end;
    end;
  end;
  return found;
end;

ruleset i: 0..WB_DEPTH-1 do
  rule "write-back issues a write"
    i < write_back_length & first_unissued() = i & command_room()
    & !write_back_in_flight(write_back[i].sector, write_back[i].way)
  ==>
  var m: Message;
  begin
    undefine m;
    m.agent := BY_WRITE_BACK;
    m.index := 0;
    m.sector := write_back[i].sector;
    m.way := write_back[i].way;
    if write_back[i].sector = S_HOT then
      m.kind := WRITE_HOT;
      m.hot := write_back[i].hot;
    elsif write_back[i].sector = S_TOTALS then
      m.kind := WRITE_TOTALS;
      m.totals := write_back[i].totals;
    else
      m.kind := WRITE_KEY;
      m.owner := write_back[i].owner;
    end;
    send(m);
    if FAULT = WB_RELEASED_AT_ISSUE then
      write_back_remove(i);
    else
      write_back[i].issued := true;
    end;
  end;
end;

-- sdram serves its queue in any order

ruleset i: 0..COMMAND_DEPTH-1 do
  rule "sdram serves a command"
    i < command_length & response_length < RESPONSE_DEPTH
  ==>
  var m: Message;
      r: Message;
  begin
    m := commands[i];
    for j: 0..COMMAND_DEPTH-2 do
      if j >= i & j + 1 < command_length then
        commands[j] := commands[j + 1];
      end;
    end;
    command_length := command_length - 1;
    undefine commands[command_length];

    undefine r;
    r.agent := m.agent;
    r.index := m.index;
    switch m.kind
    case READ_TAG:
      r.kind := TAG_DATA;
      r.tag := sdram_tag;
      respond(r);
    case READ_HOT:
      r.kind := HOT_DATA;
      r.way := m.way;
      r.hot := sdram_hot[m.way];
      respond(r);
    case READ_TOTALS:
      r.kind := TOTALS_DATA;
      r.way := m.way;
      r.totals := sdram_totals[m.way];
      respond(r);
    case READ_RECORD:
      r.kind := RECORD_DATA;
      r.way := m.way;
      if !isundefined(sdram_key[m.way]) then
        r.owner := sdram_key[m.way];
      end;
      r.totals := sdram_totals[m.way];
      respond(r);
    case WRITE_KEY:
      sdram_key[m.way] := m.owner;
      if FAULT != WB_RELEASED_AT_ISSUE then
        r.kind := WRITE_DONE;
        r.sector := S_KEY;
        r.way := m.way;
        respond(r);
      end;
    case WRITE_TAG:
      sdram_tag := m.tag;
      r.kind := TAG_DONE;
      respond(r);
    case WRITE_HOT:
      sdram_hot[m.way] := m.hot;
      if FAULT != WB_RELEASED_AT_ISSUE then
        r.kind := WRITE_DONE;
        r.sector := S_HOT;
        r.way := m.way;
        respond(r);
      end;
    case WRITE_TOTALS:
      sdram_totals[m.way] := m.totals;
      if FAULT != WB_RELEASED_AT_ISSUE then
        r.kind := WRITE_DONE;
        r.sector := S_TOTALS;
        r.way := m.way;
        respond(r);
      end;
    else
      error "response kind in the command queue";
    endswitch;
  end;
end;

-- responses return in service order; a response nobody expects is an error

rule "response delivered"
  response_length > 0
==>
var m: Message;
    k: Requested;
    w: Way;
    t: TotalsSector;
    i: 0..WB_DEPTH;
begin
  m := responses[0];
  for j: 0..RESPONSE_DEPTH-2 do
    if j + 1 < response_length then
      responses[j] := responses[j + 1];
    end;
  end;
  response_length := response_length - 1;
  undefine responses[response_length];

  switch m.kind
  case TAG_DATA:
    if m.agent = BY_MISS then
      k := m.index;
      if miss[k].state != M_TAG_READ | hold != H_MISS_READ | hold_key != k then
        error "tag data for a miss that did not read";
      end;
      miss[k].kept := m.tag;
      for w: Way do
        miss[k].left[w] := m.tag[w].valid & m.tag[w].low = low_tag(k);
      end;
      miss[k].kept_stale := false;
      miss[k].state := M_KEPT;
      hold := H_FREE;
      undefine hold_key;
      advance(k);
    elsif m.agent = BY_AGING then
      if aging.state != G_TAG_READ | hold != H_AGING then
        error "tag data for aging that did not read";
      end;
      aging.tag := m.tag;
      if m.tag[aging.way].valid then
        -- the owner is the model's own record, the scan knows only the low tag
        assert logical_tag[aging.way].valid "tag sector differs from the owners";
        aging.key := logical_tag[aging.way].key;
        aging.state := G_CHECK;
      else
        aging_done();
      end;
    else
      error "tag data for an agent that does not read tags";
    end;

  case HOT_DATA:
    if m.agent = BY_MISS then
      k := m.index;
      if miss[k].state != M_CONTEXT_READ | miss[k].way != m.way then
        error "hot sector for a miss that did not read";
      end;
      search_result(k, m.way, m.hot);
      advance(k);
    elsif m.agent = BY_AGING then
      if aging.state != G_HOT_READ | aging.way != m.way then
        error "hot sector for aging that did not read";
      end;
      assert m.hot.key = aging.key "aged sector carries another key";
      if move_blocks_aging() | !m.hot.stale then
        aging_done();
      else
        aging_expired(m.hot.count);
      end;
    else
      error "hot sector for an agent that does not read it";
    end;

  case TOTALS_DATA:
    w := m.way;
    if METER then
      if m.agent != BY_MOVE | move_active.state != T_READ | move_active.way != w then
        error "totals sector for no move";
      end;
      assert m.totals.key = move_active.key "totals sector of another context";
      t := m.totals;
      t.total := t.total + move_active.delta;
      write_back_reserved := write_back_reserved - 1;
      write_back_totals(w, t);
      move_placed(move_active.key);
      undefine move_active;
      move_active.state := T_IDLE;
    else
      if m.agent != BY_MOVE | move[w].state != T_READ then
        error "totals sector for no move";
      end;
      assert m.totals.key = move[w].key "totals sector of another context";
      t := m.totals;
      t.total := t.total + move[w].delta;
      write_back_reserved := write_back_reserved - 1;
      write_back_totals(w, t);
      undefine move[w];
      move[w].state := T_IDLE;
    end;

  case RECORD_DATA:
    if m.agent != BY_AGING | aging.state != G_RECORD_READ | aging.way != m.way then
      error "record sectors for no record read";
    end;
    if isundefined(aging.owner) then
      aging.owner := m.owner;
    end;
    if isundefined(aging.totals.key) then
      aging.totals := m.totals;
    end;
    record_complete();

  case TAG_DONE:
    if m.agent = BY_MISS & hold = H_MISS_WRITE & hold_key = m.index then
      hold := H_FREE;
      undefine hold_key;
    elsif m.agent = BY_AGING & hold = H_AGING & aging.state = G_TAG_WRITE then
      if METER & FAULT = RECORD_AFTER_TAG_WRITE then
        hold := H_FREE;
        undefine hold_key;
        aging.state := G_RECORD;
      else
        aging_done();
      end;
    else
      error "tag write-done for no tag write";
    end;

  case WRITE_DONE:
    i := WB_DEPTH;
    for j: 0..WB_DEPTH-1 do
      if j < write_back_length then
        if write_back[j].sector = m.sector & write_back[j].way = m.way
           & write_back[j].issued then
          i := j;
        end;
      end;
    end;
    if i = WB_DEPTH then
      error "write-done for no write-back entry";
    end;
    write_back_remove(i);

  else
    error "command kind in the response queue";
  endswitch;
end;

-- time passes beyond the idle timeout for every copy

rule "idle timeout passes"
  timeouts < TIMEOUTS & exists k: Key do !context_stale[k] end
==>
begin
  timeouts := timeouts + 1;
  for k: Key do
    context_stale[k] := true;
  end;
  if hot.valid then
    hot.data.stale := true;
  end;
  for w: Way do
    sdram_hot[w].stale := true;
  end;
  for i: 0..WB_DEPTH-1 do
    if i < write_back_length & write_back[i].sector = S_HOT then
      write_back[i].hot.stale := true;
    end;
  end;
  for i: 0..COMMAND_DEPTH-1 do
    if i < command_length & commands[i].kind = WRITE_HOT then
      commands[i].hot.stale := true;
    end;
  end;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_length & responses[i].kind = HOT_DATA then
      responses[i].hot.stale := true;
    end;
  end;
  for k: Requested do
    if miss[k].state = M_FILL then
      miss[k].fill.stale := true;
    end;
  end;
end;

-- flush, started with the ports quiet

rule "flush starts"
  !flushing & quiet() & flushes < FLUSHES
==>
begin
  flushes := flushes + 1;
  flushing := true;
end;

rule "bank writes back a dirty entry for the flush"
  flushing & hot.valid & hot.dirty & write_back_room(S_HOT, hot.way)
==>
begin
  write_back_hot(hot.way, hot.data);
  hot.dirty := false;
end;

function moves_outstanding(): boolean;
begin
  return move_register.valid | move_active.state != T_IDLE;
end;

rule "flush completes"
  flushing & !(hot.valid & hot.dirty) & write_back_length = 0
  & command_length = 0 & response_length = 0 & hold = H_FREE
  & (FAULT = FLUSH_BESIDE_MOVE | !moves_outstanding())
==>
begin
  assert forall w: Way do
    sdram_tag[w].valid = logical_tag[w].valid
    & (sdram_tag[w].valid -> sdram_tag[w].low = low_tag(logical_tag[w].key))
  end "tag sector differs after the flush";
  for k: Key do
    if context_exists[k] then
      for w: Way do
        if logical_tag[w].valid & logical_tag[w].key = k then
          assert sdram_hot[w].key = k "hot sector of another key after the flush";
          assert sdram_totals[w].key = k "totals sector of another key after the flush";
          assert sdram_hot[w].count + sdram_totals[w].total = context_count[k]
            "context count differs after the flush";
        end;
      end;
      assert exists w: Way do logical_tag[w].valid & logical_tag[w].key = k end
        "context lost by the flush";
    else
      assert !exists w: Way do logical_tag[w].valid & logical_tag[w].key = k end
        "freed context still tagged after the flush";
    end;
  end;
  flushing := false;
end;

-- ownership

invariant "one way per key"
  !(logical_tag[0].valid & logical_tag[1].valid & logical_tag[0].key = logical_tag[1].key);

invariant "hot entry backed by its own way"
  hot.valid ->
    (context_exists[hot.key] & logical_tag[hot.way].valid
     & logical_tag[hot.way].key = hot.key);

-- a searching miss reads other keys' ways, so only the fill is checked
invariant "fetching miss backed by its own way"
  forall k: Requested do
    miss[k].state = M_FILL ->
      (logical_tag[miss[k].way].valid & logical_tag[miss[k].way].key = k)
  end;

invariant "totals move backed by its own way"
  (forall w: Way do
    move[w].state != T_IDLE -> (logical_tag[w].valid & logical_tag[w].key = move[w].key)
  end)
  & (move_register.valid ->
       (logical_tag[move_register.way].valid
        & logical_tag[move_register.way].key = move_register.key))
  & (move_active.state != T_IDLE ->
       (logical_tag[move_active.way].valid
        & logical_tag[move_active.way].key = move_active.key));

-- meter: every count taken is in exactly one place, the newest hot copy, a move or the newest totals

function newest_hot(k: Key; w: Way): HotSector;
begin
  if hot_holds(k) then
    return hot.data;
  end;
  if k < 2 then
    if miss[k].state = M_FILL then
      return miss[k].fill;
    end;
  end;
  if write_back_find(S_HOT, w) < WB_DEPTH then
    return write_back[write_back_find(S_HOT, w)].hot;
  end;
  return sdram_hot[w];
end;

function newest_totals(w: Way): TotalsSector;
begin
  if write_back_find(S_TOTALS, w) < WB_DEPTH then
    return write_back[write_back_find(S_TOTALS, w)].totals;
  end;
  return sdram_totals[w];
end;

function moving_count(k: Key): 0..2*MAX_COUNT;
var c: 0..2*MAX_COUNT;
begin
  c := 0;
  if move_register.valid then
    if move_register.key = k then
      c := c + move_register.delta;
    end;
  end;
  if move_active.state != T_IDLE then
    if move_active.key = k then
      c := c + move_active.delta;
    end;
  end;
  return c;
end;

-- a context that aging has found expired is counted by the record it is about to get
function held_exactly(k: Key; w: Way): boolean;
var h: HotSector;
    t: TotalsSector;
    c: 0..255;
begin
  h := newest_hot(k, w);
  t := newest_totals(w);
  c := h.count;
  if hold = H_AGING
     & (aging.state = G_RECORD | aging.state = G_RECORD_READ | aging.state = G_FREE) then
    if aging.key = k then
      c := aging.hot_count;
    end;
  end;
  return t.key = k & c + t.total + moving_count(k) = context_count[k];
end;

function move_mark_backed(k: Key; w: Way): boolean;
var h: HotSector;
begin
  h := newest_hot(k, w);
  if isundefined(h.moving) then
    return true;
  end;
  return !h.moving | moving_count(k) > 0;
end;

invariant "every count held exactly once"
  !METER | forall k: Key do forall w: Way do
    (context_exists[k] & logical_tag[w].valid & logical_tag[w].key = k) -> held_exactly(k, w)
  end end;

invariant "no move mark without its move"
  !METER | forall k: Key do forall w: Way do
    (context_exists[k] & logical_tag[w].valid & logical_tag[w].key = k) -> move_mark_backed(k, w)
  end end;

-- deadlock and lost wake-ups

-- terminal state, so that the deadlock check reports only states with work left
rule "all requests answered"
  !flushing & quiet() & !moves_outstanding() & (forall p: Port do issued[p] = budget(p) end)
  & write_back_length = 0 & command_length = 0 & response_length = 0 & hold = H_FREE
==>
begin
end;

liveness "every request answered"
  !CHECK_LIVENESS | forall p: Port do answered[p] = issued[p] end;

-- meter scenarios that every meter configuration must reach

cover "move in flight while its context is written back"
  !COVER_MOVES | (move_active.state = T_READ & !hot_holds(move_active.key)
                  & write_back_find(S_HOT, move_active.way) < WB_DEPTH);

cover "second move queued behind a move whose context was refetched"
  !COVER_MOVES | (move_register.valid & move_active.state = T_READ
                  & move_register.key = move_active.key & move_active.refetched);

cover "second move sums from the buffer after a refetch"
  !COVER_MOVES | second_sum_after_refetch;

cover "new key waits in tag-ready during the record read"
  !COVER_RECORDS | ((aging.state = G_RECORD | aging.state = G_RECORD_READ)
                    & exists k: Requested do
                        miss[k].state = M_TAG_WAIT & miss[k].queue[0].allocate end);

cover "way freed by aging allocated by a new key"
  !COVER_RECORDS | freed_way_taken;

cover "record queue full, host stopped, a miss of the set goes on"
  !COVER_RECORDS | (record_length = RECORD_DEPTH & !host_draining & aging.state = G_IDLE
                    & aging_passes < AGING_PASSES
                    & exists k: Requested do
                        miss[k].state = M_KEPT | miss[k].state = M_CONTEXT_READ
                        | miss[k].state = M_FILL end);

-- keys that share a low tag

cover "both keys search the set at once"
  !COVER_SEARCH | forall k: Requested do
    miss[k].state = M_CONTEXT_READ | (miss[k].state = M_KEPT & searching(k)) end;

cover "search passes the other key's way and finds its own"
  !COVER_SEARCH | exists k: Requested do
    miss[k].state = M_FILL & !miss[k].fresh & miss[k].way = 1
    & miss[k].kept[0].valid & miss[k].kept[0].low = low_tag(k) end;

cover "freed key searches its old way, taken by the other key"
  !COVER_FREED_WAY | freed_key_searched;
