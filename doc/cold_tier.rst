Cold-tier unit
==============

The cold-tier unit sits between the context core and the banks. Every
class-0 request passes through it on its way to a bank, and every miss,
eviction and done pulse of the banks comes back to it. It keeps a table of
the keys being fetched, parks the requests of those keys, reads the tag
sector and the hot sector of a missing key from the SDRAM, installs the
context with a fill and replays the parked requests behind it. Dirty
victims and the sectors written at allocation go through a write-back
buffer that answers reads until the SDRAM confirms each write.

.. list-table:: Structures
   :header-rows: 1

   * - Structure
     - Size
     - Contents
   * - request store
     - 64 slots
     - every request between dispatch and its bank result or policy verdict
       (block RAM, one write and one read port)
   * - miss table
     - 16 entries (``MISS_ENTRIES``), ``settings.miss_bound`` usable
     - one entry per missing key, table below
   * - park queues
     - linked lists over the 64 slots (distributed RAM)
     - requests of one key in arrival order
   * - bank operation register
     - one, shared by the four banks
     - the next operation and its bank
   * - bank tracking
     - 8 operations a bank (``BANK_IN_FLIGHT``)
     - kind and slot of each operation sent and not yet done
   * - miss queues
     - 8 slots a bank
     - lookups that missed, waiting for the miss handler
   * - eviction registers
     - one a bank
     - an eviction waiting for the write-back buffer
   * - write-back buffer
     - 16 entries (``WRITE_BACK_SLOTS``)
     - sector number, data, superseded mark
   * - policy verdict register
     - 1 entry
     - verdict and its request
   * - move order (meter)
     - 4 x 4 bits
     - for each bank, the banks whose moves were placed before its own
   * - move registers (meter)
     - one
     - the move under way, its 256-bit sum
   * - record registers (meter)
     - one record
     - key and times, totals, hot counts of the way being recorded

.. list-table:: Miss-table entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - entry in use
   * - state
     - 3
     - tag ready, tag wait, hot ready, hot wait, ready, fault
   * - key
     - 117
     - mixed key, in distributed RAM
   * - hash
     - 16
     - exclusive-or fold of the key in 16-bit pieces, in flip-flops for the
       comparators
   * - set
     - 15
     - ``mkey[14:0]``, in flip-flops
   * - match
     - 1
     - the key has a way, or has just been allocated one
   * - way
     - 2
     - way being searched, matching way or allocated way
   * - ways left
     - 4
     - ways of the kept tag sector with the key's low tag that are not yet
       searched
   * - free way, free found
     - 2, 1
     - lowest invalid way of the kept tag sector
   * - kept stale
     - 1
     - a tag write of the set followed the tag read
   * - allocated, filled
     - 1, 1
     - the fill carries a new context, the fill has been sent
   * - fenced
     - 1
     - the replay of the queue has begun
   * - orphan
     - 1
     - a read of the entry timed out and its response may still arrive
   * - timer
     - 16
     - cycles since the entry's SDRAM read was issued
   * - head, tail, bank tail, count
     - 6, 6, 6, 7
     - park queue
   * - data
     - 256
     - kept tag sector, replaced by the hot sector when it matches
       (distributed RAM)

The way, ways left and free way fields have no reset. A tag response writes
them before the entry can read a hot sector or allocate, and a response
reaches them a cycle after its apply stage, one cycle before the read issuer
can take the entry again. The operation register's word and bank follow
their sources while the register is empty, and only its valid flag is reset.

Normal operation
----------------

A request enters the dispatch register, and its key hash is compared with
the hash of every valid miss-table entry in the next cycle. Each entry
whose hash matches is then confirmed in turn by reading its key from the
key memory, and the request is placed two cycles after a confirmation, or
after the last candidate failed. If an entry holds its key it is appended
to the tail of that entry's queue. Otherwise it goes to bank ``mkey[1:0]``
as OP_LOOKUP. Either way it takes a slot of the request store. A decision
that cannot be carried out (no free slot, the bank register busy or
taken by the sequencer) starts again from the compare. An entry allocated after the compare is never
taken for the request's key, because its index may now hold another key.
Requests for other keys, on the same hot index or the same set, are never
parked. Dispatch takes at least five cycles a request, against one lookup
every 15.75 cycles on average.

The free slot is found from the free mask in two registered steps and
sampled in the cycle before the decision, and a slot taken is cleared in
the mask a cycle after the decision. The slot taken in one decision
therefore reaches the sample four cycles later, one cycle before the next
decision can be made.

Every operation goes through one operation register, which is loaded only
when it is empty, so the banks together take at most one operation every
two cycles. Each operation is recorded in its bank's tracking list in the
cycle after it is loaded, and the room checks count an operation still
waiting for that entry. The bank's done pulses retire the list in order. A bank reports
a miss in the write stage of the lookup, with that lookup's done pulse. A
lookup that retires without a miss frees its slot in the next cycle. One
that missed moves to the bank's miss queue.

The miss handler takes one missed slot at a time from the four miss
queues in turn, reads the request from the store and compares its key with
the table, by hash and confirmation as at dispatch. If an entry holds the
key (the lookup was sent before the entry existed), the request joins that
entry's queue. Otherwise a new entry is
allocated in the tag-ready state with the request at its head, if fewer
than ``settings.miss_bound`` entries are in use. Otherwise the request gets
a policy_miss_full verdict with pass ``settings.miss_full_pass`` and its
context is not changed. The busy flags, the use count and the room are
registered in turn. The busy flags count a release in the cycle that writes
it to the table, so the handler sees a released entry two cycles after the
miss table does.

The read issuer picks the next entry that needs a read, in turn after the
last one picked, searches the write-back buffer, reduces the search and the
set holds to one hold flag and one hit flag, and decides, one cycle each.
The check cycle keeps the search's or trees out of the command register's
enables. A buffer slot freed by a write-done token in the search cycle can
take a new write before the answer reads it, so the check drops it from the
hits and the SDRAM, which has that write by then, answers the read. The
entry's state and set are read from the pick register as the
entry is loaded, so the search has its sector number in the next cycle.
The pick is registered from the entries' read flags, with the issuer's own
entry masked, since only the issuer takes an entry out of that set. The read flags are registered from the entries' next
states. A read issue reaches the entry's state a cycle after the decision,
and the mask holds until then. A tag-ready entry reads the
tag sector of its set. When the tag sector returns, the four
ways are compared with ``mkey[77:15]``. The valid ways that match are the
entry's ways left. The lowest of them becomes the entry's way and moves
the entry to hot-ready, and the entry then reads context sector 0 of that
way, or takes it from the write-back buffer when the buffer holds it. An
answer from the buffer enters the response stages a cycle after the
decision, and the SDRAM's read ready is low in that cycle. When the hot
sector arrives its high tag is compared with ``mkey[104:78]`` and
``mkey[116:105]``. A hot sector with the key's high tag makes the way the
key's way, and the sector is kept for the fill. A hot sector with another
high tag belongs to another key with the same low tag. The way is then
dropped from the ways left, and the next way left is read in the same way.
When no way is left, the entry keeps its tag sector and goes on as if no
way had matched. Section Keys that share a low tag gives the reasons.

The sequencer completes one ready entry at a time, taking the next ready
entry in turn after the last one, so that an entry high in the table is
never held back by lower entries that keep turning over. Its pick is
registered in the same way as the read issuer's. For each entry it works in
this order:

#. it waits until dispatch holds no compare result, then until every
   operation sent to the entry's bank before that moment has retired and
   every miss those operations produced has passed the miss handler (the
   fence, which so also covers a request in the placement register);
#. with a matching way, it sends OP_FILL with the hot sector, the way and
   fill_dirty 0, then replays every parked request as OP_LOOKUP in queue
   order;
#. with no matching way, it walks the queue. A request that may not
   allocate is sent as OP_SETTLE. The first one that may allocate takes
   the lowest free way. An all-zero hot sector carrying the high tag is
   written to sector 0, zero sectors to sectors 2 and 3, and then the tag
   sector (way valid, ``mkey[77:15]``). The same hot sector is sent as
   OP_FILL with fill_dirty 1, and the request is replayed as OP_LOOKUP. The sequencer then waits until that lookup
   retires in the bank and writes the key sector (mixed key and creation
   time), taking the seconds count of four cycles before the lookup's done
   pulse, which is the count that the engine read for it. Every later
   request is then replayed as OP_LOOKUP. A request that may allocate
   when the set has no free way gets a policy_table_full verdict with pass
   ``settings.table_full_pass``;
#. it releases the entry when the queue is empty.

Each request taken from the queue costs three cycles (act, fetch and
latch). The pop is written to the queue in the cycle after the act, and the
fetch in that cycle takes the next head from the park links. The fetch
reads the head before the empty flag is looked at, so an empty queue
releases the entry in the latch cycle, and a park by dispatch in the fetch
cycle repeats the fetch. The release, a requeue of a stale entry and the
table writes of an allocation take effect a cycle after the decision. An
allocation adds four insert cycles before its fill and, after the
allocating lookup, the bank's round trip and one insert cycle for the key
sector.

A request may allocate when it is class 0 with SYN alone, or with ACK
alone and ``settings.pickup_enable`` set. RST and FIN exclude both.

Order rules
-----------

The key stays parked until its queue is empty, so a request that arrives
during a replay joins the tail and is replayed after the earlier ones. The
fill and the replays of one key reach the bank with no other fill between
them, since only the sequencer sends fills and it finishes one entry before
it starts the next. A replay therefore always hits, and the bank's
forwarding carries the fill to it.

A lookup sent before its key's entry existed misses later than the miss
that created the entry, and the requests parked at dispatch arrived after
it. The miss handler therefore inserts such a racing miss after the last
racing miss of the key (the bank tail), ahead of every request parked at
dispatch, and the fence ensures that all of them are in the queue before
the first replay. A racing miss is linked in over two cycles, since the
park links have one write port, and dispatch does not park while the
handler inserts and links. Dispatch and the sequencer never decide on one
queue in the same cycle, since a pop waits while dispatch parks on the
sequencer's entry. A park may meet the write of an earlier pop, and a park
into a queue that this pop empties becomes its head.

Sets and tag writes
-------------------

A tag read of a set waits while a tag write of that set is in the
write-back buffer, while another entry's tag read of the set is in flight,
and while the sequencer works on an entry of the set. An allocation waits
until no tag read of its set is in flight. An allocation marks the kept
result of every other entry of the set stale. An entry whose result is
stale settles its non-allocating requests from it, since another key's
allocation does not give its key a way, and reads the tag sector again
before it allocates.

Keys that share a low tag
-------------------------

The tag sector holds only ``mkey[77:15]`` of each way, and the mix is linear
and published, so keys that agree in ``mkey[77:0]`` and differ only in
``mkey[116:78]`` are easy to build. Up to four such keys can live in one
set, one way each, and they also share one hot entry. Two rules keep them
apart.

Sector 0 of a valid way carries the high tag of the key that allocated the
way, in the write-back buffer and in the SDRAM, from the allocation on. The
allocation places sector 0 in the buffer ahead of the tag sector, and every
later write of sector 0 is an eviction of that key's own hot entry. Without
that write, sector 0 of a way freed by the scan and taken by another key
would still hold the freed key's context until the new context's first
eviction, and a miss of the freed key would take that stale sector as its
own.

An allocation never takes a valid way as its victim. It takes the lowest
invalid way of the kept tag sector, or refuses the request as table full,
and its fill's victim in the bank is the hot entry that such keys share,
which is written back to its own way.

A set never holds two valid ways of one key. A key gets a way only by an
allocation, and an allocation follows a search that read sector 0 of every
valid way of the kept tag sector with the key's low tag and found none with
its high tag. The kept tag sector is current when the allocation is made,
because tag reads and allocations of a set are ordered (section Sets and tag
writes), and the scan takes the set only when no entry of the set is past
tag-ready.

.. list-table:: Key A misses while key B, with A's low tag, owns a way of the set
   :header-rows: 1

   * - B's operation in flight
     - Outcome for A
   * - miss
     - the two entries read the tag sector one after the other, and each
       search reads the other key's sector 0 for its high tag only. Each
       key finds its own way, and the order of the two fills is free
   * - fill or replay
     - the high tag of B's way does not change, so an older copy of B's
       sector 0 gives the same answer
   * - eviction or dirty write-back
     - the read is answered from the buffer or from the SDRAM, and both
       copies carry B's high tag
   * - allocation
     - waits until A's tag read has returned, and marks A's kept result
       stale. A's search never reads the new way, and when it ends with no
       way, A reads the tag sector again before it allocates
   * - aging free
     - cannot meet A's search. When A allocates B's freed way later, its
       sector 0 write replaces B's old context
   * - totals move or record read (meter)
     - writes sector 2 or reads the freed way's sectors under the scan's
       hold, and never writes sector 0

A fifth key of the set with the same low tag reads four hot sectors and
then finds the set full. Each way with the key's low tag and another high
tag costs its miss one more hot-sector read. For random keys two live keys
share a low tag with a chance of 2\ :sup:`-63` per pair, so the SDRAM
budget is not changed, but traffic built for it lowers the miss rate that
the unit sustains, and the miss-table bound and the deadline then apply.

Write-back buffer
-----------------

Every eviction, tag-sector write, key-sector write and zero-sector write is
placed in the buffer and issued to the SDRAM in the order it was placed.
The buffer is searched by sector number. A hot-sector read whose sector the
buffer holds is answered from the buffer, and a newer entry for a sector
marks the older one superseded, so the answer is always the newest copy.
An entry is freed only by the SDRAM's write-done token for it, so a sector
on its way to the SDRAM is always found. SDRAM ids 0 to 15 are buffer
entries and ids 16 to 31 are reads of miss-table entries 0 to 15.

Writes are issued ahead of reads while the buffer is half full or more,
and otherwise when no read is waiting. Reads and writes leave through one
command register, which is refilled in the cycle that the SDRAM subsystem
takes its command, so writes waiting in the buffer leave one a cycle while
the command FIFO has room.

Credits
-------

The banks' miss and eviction outputs have no ready, so room is reserved
before an operation is sent:

* a lookup is sent to a bank only while the bank's operations in flight
  plus the misses waiting in its miss queue are below 8
  (``BANK_IN_FLIGHT``), because every lookup may retire as a miss, so each
  lookup in flight has its place in the bank's miss queue. Fills and
  replays are limited by the operations in flight alone, since the handler
  drains the miss queue through them, and so are the flush and the scan;
* a fill or flush is sent to a bank only when no other fill or flush is in
  flight there and its eviction register is empty, and only when the
  buffer's used entries, the evictions in flight and the sequencer's own
  reservation leave a free entry;
* an allocation reserves six buffer entries (five writes and the fill's
  victim) before its first write, and keeps the key sector's entry
  reserved from the fill until that sector is written.

The room checks are registered, so they lag the buffer by a cycle. Each
keeps one entry spare for an evicting operation loaded in that cycle, no
flush is loaded while an allocation writes, and the tag clear inserts at
most every other cycle.

Assertions in the simulation check that no eviction finds its register
full, that every miss matches a lookup in flight, that no miss queue or
the buffer overruns, and that no miss joins a key whose replay has begun.

Faults, flush and tag clear
---------------------------

An SDRAM read outstanding for ``settings.sdram_timeout_cycles`` sets
``engine_fault``, which stays set until ``fault_clear``. The engine restart
that follows every fault also clears it, so the links return after the
hold-off without a FAULT_CLEAR write. Every request parked on the entry
then gets a policy_engine_fault verdict with pass
``settings.engine_fault_pass``, and the entry is released but kept out of
use until its late response arrives or ``fault_clear`` is written, so the
response is never taken for a later read. A write-done token that never
arrives holds its buffer entry, so a flush does not complete after such a
loss.

``flush_start`` sends OP_FLUSH for entries 0 to 1,023 of every bank, the
four banks in parallel, one flush in flight per bank. ``flush_busy`` falls
when every flush has been sent and retired, the buffer is empty, the miss
table and miss queues are empty and no eviction is waiting. Lookups go on
during a flush, and the flush completes at the first moment that no miss is
outstanding.

After reset the unit writes every tag sector (``TAG_CLEAR_SETS``, 32,768)
as all-invalid through the write-back buffer and accepts no lookup until
the last of these writes is confirmed, which it reports on
``tag_clear_done``. With ``tags_kept`` high during its reset the unit skips
the clear, because after an engine restart the SDRAM's tag sectors are
still valid. The shell sets ``tags_kept`` at the first ``tag_clear_done``
and clears it only on a board reset or a loss of lock. A testbench with a
zeroed SDRAM model may set ``TAG_CLEAR_SETS`` to fewer sets.

Aging
-----

The aging scan walks the 32,768 sets in order, starting one set every
``age_interval`` cycles (AGE_INTERVAL, 22,888 cycles at reset, so a pass
takes 8.0 s at 93.75 MHz). An interval of 0 stops the scan, and a write of
``age_position`` (AGE_POSITION) moves it. The scan is a tag operation of the
miss table and takes its set as follows:

#. It marks the set held, which stops every new tag read of the set, and
   waits five cycles for a tag read decided before the mark to reach its
   entry's state.
#. It waits until no valid miss entry of the set is past tag-ready, the
   sequencer is not on the set and, in the meter image, no totals move of
   the set is held, arriving or under way. Entries of the set in
   tag-ready, including misses that arrive later, stay there until the
   hold ends.
#. It reads the tag sector through the read issuer, which serves the scan
   ahead of the miss entries and holds the read while a tag write of the set
   is in the write-back buffer.
#. For each valid way, lowest first, it sends OP_AGE to bank ``s[1:0]``
   with ``mkey[77:0]`` rebuilt from the set and the way's tag and with the
   way in ``fill_way``. It waits for the operation's ``age_valid``.
#. A present context has been judged by the bank. For a context that was
   not present it reads sector 0 of the way through the read issuer, which
   answers from the newest write-back entry or else reads the SDRAM. The
   way has expired when that hot sector is in state NONE (a state above
   CLOSE counts as NONE), or when ``(now_seconds - last_seen) mod 2^16`` is
   above its state's timeout. The meter image judges its hot sectors by the
   rule of the Meter engine chapter (section Aging) instead.
#. If a way has expired, the meter image first writes a flow record of
   each expired way (section Totals moves and flow records). The scan then
   writes the tag sector with those ways invalid through the write-back
   buffer, pulses ``aged_pulse`` once for each, and holds the set until the
   write-done token of that write. Otherwise the hold ends at once.

A hot sector that is read from the buffer or the SDRAM in state NONE
belongs to an allocation whose context was never evicted. The allocation
writes sector 0 in state NONE ahead of its tag sector, the segment that
allocates a context always leaves it in SYN_SENT or ESTABLISHED, and the
fill and its replays reach the bank with no other fill between them, so
the new entry cannot be evicted before that segment. While the entry is
hot the scan judges it in the bank, so the SDRAM copy of a valid way is
seen in state NONE only when an engine restart came after the allocation
and before the entry's first eviction or flush. A lookup of the key then
finds its way in state NONE, so the key's next syn starts a new context in
that way. The scan frees the way at the first visit of its set after the
restart, which is within one pass (32,768 intervals), and counts it in
AGED like an expired context. The bank's own rule is unchanged, and a
present entry in state NONE never expires there.

Since sector 0 is written before the tag sector, a restart never leaves a
valid way whose sector 0 was not written by its own allocation. Sectors 2
and 3 are also written before the tag sector, and only the key sector,
written after the allocating lookup, can be missing after a restart.

OP_AGE knows the key only up to bit 77, so the bank compares the entry's
middle tag and its way instead of the high tag. A way backs at most one hot
entry, so the compare names exactly the way's context. The read issuer
serves a hot read of the scan only after OP_AGE has retired and while no
eviction is held, so an eviction of the context by an earlier fill is in the
buffer by then.

Aging reads, the record reads among them, carry SDRAM id 0 and the
meter's move reads id 1. Reads of miss entries have the top id bit set and
write-done tokens use their own channel, so the id is never ambiguous. A response from the buffer takes the response stages ahead of an
SDRAM response, which waits a cycle. An aging read that exceeds
``settings.sdram_timeout_cycles`` sets ``engine_fault``, abandons the set
without a tag write, and stops the scan until its late response arrives or
``fault_clear`` is written.

OP_AGE can evict, so it is loaded under the fill's rules: the bank has no
fill, flush or age in flight, its eviction register is empty, and the room
flag shows a free buffer entry. Before its tag write the scan keeps fills,
allocations and flush operations out for the five cycles that the room
flags need to count the write. A flush completes only while the scan holds
no set.

The scan state is reset with the context domain, so an engine restart
starts it again at set 0.

Totals moves and flow records
-----------------------------

In the meter image the unit empties the banks' move registers and writes
the flow records of the contexts that the scan frees. Both are absent from
the firewall image.

.. list-table:: Meter ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``move_valid[b]``, ``move[b]``
     - in
     - bank *b*'s move register is full and its contents (set, way and the
       four hot counts)
   * - ``move_placed[b]``
     - in
     - a move enters bank *b*'s register in this cycle
   * - ``move_taken[b]``
     - out
     - one-cycle pulse that empties bank *b*'s register
   * - ``record_push_valid``, ``record_push_index``, ``record_push_word``
     - out
     - word ``record_push_index`` (0 to 15) of a record, one word a cycle
       at most
   * - ``record_push_last``
     - out
     - with word 15, the record is complete
   * - ``record_room``
     - in
     - the queue has four or more free places, counting a record being
       written
   * - ``record_hold``
     - out
     - high in every cycle in which a set is due and the scan waits for
       ``record_room``

Each bank keeps the set of banks whose moves were placed before its own,
and the unit takes the oldest full register. Of moves placed in one cycle,
the lower bank counts as older. It does one move at a time:

#. It reserves one write-back entry when the six-entry room flag is set
   and the sequencer, in the cycle before, was in none of the latch, act,
   allocation and stamp steps, so it can neither fill nor allocate in this
   cycle. The reservation is counted in the room flags of the next cycle,
   so a move never meets an allocation or a fill on a lagging flag.
#. It reads sector 2 of the move's way through the read issuer, which
   serves the scan first, then the move, then the miss entries. The buffer
   answers when it holds the sector, so a second move of a context adds to
   the first one's sum.
#. It adds packets, bytes, yellow and red into the 64-bit totals and places
   the sum in the buffer on the reserved entry. The sum is placed after the
   sequencer's writes and the evictions and ahead of the scan's tag write
   and the tag clear.
#. It pulses ``move_taken`` a cycle later, and does not pick again until
   the register's flag has fallen.

The register stays full until the sum is in the buffer, so a move is
visible to the scan and to the flush from its placement until its sum can
be read back. The flush completes only while every register is empty and
no move is under way.

A set whose scan finds expired ways is recorded before its tag write. For
each expired way, lowest first, the scan reads the key sector, sector 2 and
the hot sector through the read issuer, from the newest buffer entry or
else the SDRAM. It then streams the 16 words of the record (Meter engine,
section Flow records), the counts added to the totals 32 bits a cycle with
the carry kept between the halves of each count. The scan takes a set only
while ``record_room``, registered a cycle before, is set. A set frees at
most four ways, so its records always find places in the queue.

A move or record read that outlives ``settings.sdram_timeout_cycles`` sets
``engine_fault``. The move or record then waits for the late response and
completes with it, so no count is lost or added twice. A response that
never arrives holds the move or the set until an engine restart.

Verification
------------

``tb/unit/cold/cold_unit_test.sv`` drives the unit with four behavioural
banks (five-cycle latency, random stalls) and an SDRAM responder whose
reads may pass writes and whose writes sometimes take 150 cycles, so a
refetch can overtake its own write-back. It checks that every request has
exactly one outcome (bank evaluation or policy verdict), that the
evaluations of one key from one port follow arrival order, and, after a
flush, that every context sits in exactly one way with its key sector and
cleared variant sectors and holds every update (an update counter in the
hot sector). Directed steps cover the tag clear, a fill from the SDRAM with
parked requests, a full set, a miss bound of one, a lost read response and
a turnover step. In the turnover step reads are held until entries 0 to 14
and then a last key on entry 15 are in use, and 1,500 requests for the
first 15 keys follow, none of which has a context, so each key misses
again as soon as its entry is released. The last key must be answered
within 2,000 cycles.
A scoreboard keeps the newest copy of every sector (from the evictions, the
preloads and the SDRAM writes) and checks every fill against it, every
allocation fill against the cleared sector, and every settle, allocation
and table-full verdict against the newest tag sector. A directed step
holds the SDRAM writes while two keys on one hot entry evict each other,
so that misses are answered while two copies of a sector are in the
buffer. The random phase is required to reach racing misses, dispatch
parks, buffer answers, allocations and settles. ``tb/unit/cold/run.sh`` builds the test
with Verilator and runs seeds 1 to 6. With ``COLD_UNIT`` set it builds
against a copy of the unit.

Four directed phases use keys that agree in ``mkey[77:0]``. A pair that
differs only in ``mkey[116:105]`` and a pair that differs only in
``mkey[104:78]`` each get a neighbour key of another set on the same hot
entry, so that both keys of the pair can miss together. Four keys and a
fifth share one low tag. In the last phase the scan frees a way, a key of
its low tag allocates it with the SDRAM writes held, and the freed key
returns behind it and must be settled. Lookups come in blocks of ten with
the writes held in every other block, often two keys back to back. A fill
from a way must carry the key's high tag, from a way that the newest tag
sector gives the key's low tag. Every tag sector is checked as the SDRAM
takes it. A way that turns valid must have had its cleared sector 0 written
since the set's last tag write, no two valid ways may hold one key, and the
set's hot context must keep its way. A table-full verdict needs four valid
ways. Each phase prints its counts and fails when one of them is zero.

The behavioural banks implement OP_AGE with the way compare and the
engine's expiry rule. During the random phase the scan runs every 40 cycles
and is moved to the set of a random key now and then. Every timeout is 0
and the seconds stand still there, so nothing may expire, and the phase
must send OP_AGE and write no tag. Directed aging steps follow, at a state
timeout of 50 s and a seconds count of 0:

.. list-table:: Aging steps
   :header-rows: 1

   * - Set
     - Ways
     - Expected
   * - first
     - 0 lapsed in the SDRAM, 1 live in the SDRAM, 2 hot, dirty and lapsed
       over a live SDRAM copy, 3 in state NONE in the SDRAM
     - four OP_AGE, one tag write with ways 0, 2 and 3 invalid, three aged
       pulses, the hot entry invalid and its dirty sector written back
   * - second
     - 0 lapsed in the SDRAM with a live copy in the write-back buffer
       (writes held), 1 hot and live over a lapsed SDRAM copy
     - two OP_AGE, a hot sector answered by the buffer, no tag write
   * - third
     - 0 lapsed, 1 live, with 24 lookups of both keys around the scan
     - one tag write with way 0 invalid, one outcome for every lookup, and
       a SYN of a new key allocates way 0
   * - fourth
     - 0 lapsed, with a SYN of a new key whose tag read is held in the SDRAM
       while the scan starts
     - way 1 allocated to the new key and way 0 invalid
   * - fifth
     - 0 lapsed, 1 live with the same low tag, with a lookup of way 0's key
       whose hot-sector read is held for 300 cycles while the scan starts
     - the scan waits in its check step, the key is evaluated before the
       set's first OP_AGE, then one way aged and the hot context removed

.. list-table:: Results (seeds 1 to 6, 3,000 random requests each)
   :header-rows: 1

   * - Check
     - Result
   * - outcomes, order, image after flush
     - pass on every seed
   * - inserting racing misses at the tail instead of the bank tail
     - fails (order)
   * - no answer from the write-back buffer
     - fails (image)
   * - no fence before the replay
     - passes, not detected (the banks' latency is shorter than an SDRAM
       read, so the fence never waits in this test)
   * - tag reads not held for a tag write in the buffer
     - passes, not detected
   * - buffer answered from the slot of the previous search
     - fails (settles with the context in a way, 71 to 103 a seed)
   * - buffer answered from the lowest matching slot, ignoring a newer copy
     - fails (fill data, in the held-write step)
   * - lowest ready entry first in the sequencer and the read issuer
     - fails (turnover, last entry answered after 7,185 and 11,388 cycles
       on seeds 1 and 2, against 235 to 284 in turn)
   * - aging steps
     - pass on every seed
   * - an SDRAM response taken in the cycle of a buffer answer to the scan
     - fails (settles with the context in a way, random phase of seed 1)
   * - hot sectors of the scan read from the SDRAM, never from the buffer
     - fails (second set expires a live way)
   * - tag write of the scan leaves expired ways valid
     - fails (first and third sets)
   * - a hot sector in state NONE read by the scan never expires
     - fails (first set frees ways 0 and 2 only, seeds 1 and 2 run)
   * - scan takes its set without waiting for the set's misses
     - fails (fifth set, every seed: the tag write drops way 0 while its
       context is hot, and two OP_AGE come before the miss is evaluated.
       Seeds 5 and 6 also fail in the third set)
   * - the unit of commit 899703a, whose miss reads only the lowest way
       with its low tag and whose allocation writes no sector 0
     - fails (every seed and the meter run: settles and allocations of a
       key with its context in a way, a key in two ways, a freed key filled
       with its old context, no search past the first way)
   * - the miss search takes the first way with the key's low tag, without
       the high-tag compare of the hot sector
     - fails (every seed, only in the low-tag phases: a fill from way 0
       carries the other key's high tag)

The meter build (``METER`` set, seed 1) leaves out the random phase and
the firewall's directed steps and runs the first aging set. The testbench
drives the banks' move registers, keeps the totals that the moves must add
up to, and checks every record word against the key sector, those totals
and the hot sector that the scan must read.

.. list-table:: Meter steps
   :header-rows: 1

   * - Step
     - Expected
   * - moves placed on banks 2 and 3, then on 0 and 1 in one cycle, while
       the SDRAM holds reads
     - taken in the order 2, 3, 0, 1, and every sum in sector 2 after a
       flush
   * - two moves of one context with the SDRAM's writes held
     - the second read answered by the buffer, and sector 2 holding both
   * - a flush started while a move's read is held
     - ``flush_busy`` still high 300 cycles after the last OP_FLUSH is
       sent, and the move's sum written
   * - a move of a hot, dirty context while another key's fill evicts it,
       then a refetch and a second move
     - sector 2 holding both moves and sector 0 every update
   * - the first aging set, after 500 cycles with ``record_room`` low
     - no OP_AGE and ``record_hold`` high while the room is low, then the
       records of ways 0, 2 and 3 in that order
   * - a lapsed way whose move waits for its read (the SDRAM sets that read
       aside), with a new key's lookup on the set
     - no OP_AGE while the move waits, one record with the moved totals,
       then the way taken by the new key with zero totals

.. list-table:: Meter results (seed 1)
   :header-rows: 1

   * - Check
     - Result
   * - meter steps
     - pass
   * - moves taken lowest bank first
     - fails (order)
   * - sector 2 of a move always read from the SDRAM
     - fails (no buffer answer, second sum short)
   * - scan takes its set beside a waiting move
     - fails (OP_AGE during the move, record totals short)
   * - flush completes beside a waiting move
     - fails
   * - record sums without the carry between halves
     - fails (record word 7, the packet count)
   * - record key left zero
     - fails
   * - scan takes a set without record room
     - fails
