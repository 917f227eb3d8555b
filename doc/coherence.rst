Coherence
=========

A context can have up to four copies at once: the hot entry in its bank,
a result or forwarded copy in the bank pipeline, an entry of the
write-back buffer and the sector in the SDRAM. The rules below keep one of
them current at every moment and make every other copy either equal to it
or unreachable. They apply to both images. The hot-tier chapter and the
cold-tier chapter describe the structures. This chapter fixes the order in
which they act on one entry, one key, one set and one sector, and the
outcome wherever two requests meet there.

The rules were checked with two Murphi models before the aging and meter
RTL was written (``model/murphi``, run by ``make model``). Their scope and
results are at the end of the chapter.

Terms
-----

.. list-table::
   :header-rows: 1

   * - Term
     - Meaning
   * - entry
     - one hot entry, selected by ``mkey[11:0]`` (bank ``mkey[1:0]``)
   * - set
     - the four ways of ``mkey[14:0]`` and their tag sector
   * - sector
     - one 32-byte SDRAM burst, named by its sector number
   * - miss entry
     - the miss-table entry of one missing key, with its park queue and kept
       tag result
   * - commit
     - the write stage (stage 7) of a bank operation that changes an entry.
       The commit order of one entry is the order of its write stages.

Bank pipeline
-------------

A bank operation registers its entry index at the edge that ends stage 0.
The block RAM array is read in stage 1 and its output register is loaded at
the edge that ends stage 1, so the data is in stage 2, two edges after the
address. The entry is written at the edge that ends stage 7. A write is
visible to a read whose address is registered at a later edge, never to one
registered at the same edge.

The interlock holds an operation in stage 0 while an earlier operation to
the same entry is in stages 1 to 4. Two operations to one entry therefore
leave stage 0 at least five cycles apart, and when the younger one is in
stage 2 the older one is in stage 7 or has been written. Stage 2 takes the
newest of:

#. the operation in stage 7, when it writes the same entry,
#. the write of the previous cycle, when it was to the same entry,
#. the write of the cycle before that, when it was to the same entry,
#. the block RAM data.

Sources 1 to 3 are the forwarding window. It covers exactly the writes that
the read of stage 2 cannot see, which are the writes at the edge of its own
address and at the next two edges. Operations to other entries never wait
for each other, and a hold in stage 0 delays every later operation of the
bank by the same number of cycles. Because no operation waits after its
read, no read data goes stale while the pipeline is held.

.. list-table:: Two operations to one entry, leaving stage 0 *d* cycles apart
   :header-rows: 1

   * - Spacing *d*
     - Outcome for the younger operation
   * - 1 to 4
     - held in stage 0 until the older one is in stage 5, then as for 5
   * - 5
     - takes the older result from stage 7
   * - 6
     - takes the older result from the previous write
   * - 7
     - takes the older result from the write before
   * - 8 or more
     - reads the older result from the block RAM

The newer update is always applied to the older result, so the commit order
of one entry is its order at stage 0. An eviction carries the entry as
stage 2 of the fill found it, which includes every operation that left
stage 0 before the fill.

Dispatch and parking
--------------------

A class-0 request enters the dispatch register, is compared with the keys
of the valid miss entries in the next cycle, and is placed in the cycle
after that. Placing follows the compare, with one exception:

.. list-table::
   :header-rows: 1

   * - Compare result
     - State of that miss entry when placed
     - Placement
   * - key found
     - still valid
     - appended to the tail of that entry's queue
   * - key found
     - released since the compare
     - sent to the bank as a lookup
   * - key not found
     - any
     - sent to the bank as a lookup

Only requests for a key that has a miss entry are parked. Requests for
other keys on the same entry or the same set go to the bank, hit the
resident context and commit while the miss is outstanding. A second missing
key on the same entry gets its own miss entry and starts its reads at once.

A lookup that was compared before its key's miss entry existed reaches the
bank and misses after the miss that created the entry (a racing miss). The
miss handler inserts it after the last racing miss of that key (the bank
tail) and so ahead of every request parked at dispatch. The order of a
key's queue is therefore its dispatch order.

Fill and replay
---------------

The sequencer completes one ready miss entry at a time. Before it sends
anything for an entry it waits for the fence:

* every bank operation sent before the entry started has retired,
* every miss those operations produced has passed the miss handler, and
* a request that was in the placement register when the entry started has
  been placed and, if it went to the bank, has retired and its miss has
  passed the miss handler.

The third condition was found by the pipeline model. A request compared
before the entry existed can wait in the placement register while the
sequencer holds the bank input. Without it, that request is sent after the
fence has opened, misses, and reaches the miss handler after the replay
has begun.

With a matching way the sequencer sends OP_FILL and then every parked
request as OP_LOOKUP in queue order. The fill chooses and reads its victim
in stage 2, so the victim carries every earlier update, and the eviction
enters the write-back buffer at the fill's stage 7. No other fill reaches
the bank between a fill and its last replay, so a replay always hits and
takes the fill from the forwarding window.

The key stays parked until its queue is empty. A request placed on the
queue while the replay runs joins the tail and is replayed in turn. The
entry is released when its last replay is sent, and a request placed after
that goes to the bank behind the last replay.

.. list-table:: Meeting a fill
   :header-rows: 1

   * - Other request
     - Outcome
   * - hit on the resident key of the entry, before the fill at stage 0
     - commits, and its result is in the victim
   * - lookup for the victim's key, after the fill at stage 0
     - misses and starts a miss. Its hot-sector read is answered from the
       write-back buffer
   * - request of the filled key, arriving during the replay
     - parked at the tail and replayed after every earlier request
   * - fill of another key
     - waits until this entry's last replay has been sent

Settling without a fill
-----------------------

When the tag sector has no matching way, the miss entry keeps the tag
result and walks its queue in order. A request that may not allocate is
sent as OP_SETTLE and gets the engine's verdict for a connection with no
context. The first request that may allocate takes a way as below, and it
and every later request are replayed after its fill. A request that may
allocate when the set has no free way gets the table-full verdict
(policy_table_full, pass ``settings.table_full_pass``), and the walk goes
on with the next request. The entry is released when the queue is empty,
so a queue is never turned into new misses.

Allocation and set full
-----------------------

An allocation takes the lowest invalid way of the kept tag result. It
writes an all-zero hot sector carrying the high tag, zero variant sectors
and then the tag sector (way valid, ``mkey[77:15]``) through the write-back
buffer, and sends the same hot sector as OP_FILL with fill_dirty 1, so the
new context reaches the SDRAM on its first eviction or flush. The key sector follows once the allocating lookup has
retired, stamped with the second that the engine read for it.

An allocation marks the kept result of every other miss entry of the set
stale. A stale entry still settles its non-allocating requests, because
another key's allocation never gives its key a way, but reads the tag
sector again before it allocates. Two keys that miss on one set at the same
time therefore never take the same way, and the second one finds a full set
only when every way is valid in the SDRAM's own tag sector.

Tag sectors
-----------

Every tag operation of a set runs alone:

* a tag read waits while a tag write of the set is in the write-back
  buffer, while another tag read of the set is in flight, and while the
  sequencer or aging works on the set,
* an allocation waits until no tag read of its set is in flight,
* aging holds its set from its tag read to the write-done token of its tag
  write.

Hits never look at these holds. A kept tag result is current from its read
until the next tag write of its set, and that write marks it stale or, for
aging, cannot happen while it is kept (next section).

Write-back buffer
-----------------

Every sector write goes through the write-back buffer: evictions, tag
sectors, key sectors, the zero sectors of an allocation and the totals of
the meter. The buffer is searched by sector number. A read of a sector that
the buffer holds is answered from its newest entry and never sent to the
SDRAM, so an SDRAM read is issued only for a sector with no write on its
way. An entry leaves the buffer only on the SDRAM's write-done token for
it. The entry therefore stays searchable until the SDRAM holds its data.

Entries are issued in the order they were placed, and the SDRAM serves
accesses in command order, so two writes of one sector land in placement
order. The message model lets the SDRAM serve its queue in any order and
holds a second write of a sector until the first one's token has returned.
Both rules give the same SDRAM image, and an SDRAM controller that reorders
accesses must keep the second one.

A read whose data will be written back through the buffer (the totals
move) reserves its buffer entry when the read is issued. Its data never
waits for room behind the write-done tokens that would make that room.

.. list-table:: Meeting on one sector
   :header-rows: 1

   * - First
     - Second
     - Outcome
   * - eviction of a context
     - refetch of the same context
     - the refetch is answered from the buffer with the evicted data
   * - eviction of a context
     - eviction of the same context after a refetch
     - the second write lands after the first
   * - a freed way's eviction or totals write
     - allocation of the way by another key
     - the allocation's writes land after the freed context's writes
   * - a sector write in flight
     - flush
     - the flush completes only after its token

Aging
-----

Aging scans the sets in order. Aging a set is a tag operation of the miss
table:

#. It takes the set only when no miss entry of the set has issued its tag
   read and not yet been released, when the sequencer is not working on the
   set, and when no totals move of the set is outstanding. Misses of the set
   that arrive later wait in tag-ready.
#. It reads the tag sector.
#. For each valid way it sends OP_AGE with the way's key. OP_AGE compares
   the key with the entry, takes the newest copy through the forwarding
   window, and if the context is present and expired it evicts the entry
   when dirty and invalidates it, all in that one operation. A present
   context that is not expired is live.
#. For a way whose context was not present, it takes the last-seen time
   from the newest write-back entry of the way's hot sector, else from the
   SDRAM's hot sector, searched after OP_AGE has retired.
#. It writes the tag sector with every expired way invalid and holds the
   set until the write-done token of that write.

The tag sector gives the key only up to bit 77, so OP_AGE names the hot
entry by that part of the key and the way, which a hot entry records at its
fill. A way backs at most one hot entry, so the compare is exact.

A frame of a live connection that is hot passes through the bank without
looking at the hold, but it reaches the entry either before OP_AGE, when it
refreshes the last-seen time and the way stays, or after it, when the entry
is gone, the lookup misses, and its tag read waits for the tag write. A
freed way can therefore never back a hot entry, and a miss that read the
tags before the scan can never install a way that the scan frees.

.. list-table:: Meeting aging
   :header-rows: 1

   * - Other request
     - Outcome
   * - frame of the aged key, before OP_AGE at stage 0
     - commits and refreshes the last-seen time, the way stays
   * - frame of the aged key, after OP_AGE removed the entry
     - misses, waits for the tag write, finds no way, and is settled or
       allocates a new way
   * - miss of the set that has read its tags
     - aging waits for it to be released
   * - totals move of the set
     - aging waits for it
   * - allocation of a freed way by another key
     - possible only after the aging tag write, with its writes ordered
       behind any write of the freed context

Totals move
-----------

When the most significant bit of a hot count is set and the bank's move
register is empty, the bank operation that finds it places the hot counts
in the register and writes them as zero, in that one operation. Counts
after that operation accumulate from zero, so a count is never lost or
counted twice. Clearing the counts in a later operation, after the totals
write, would lose every count taken in between. The hot sector holds no
pending state, because a bit set there would travel with every eviction
and refetch and could not be cleared where the entry had gone.

The cold-tier unit takes the moves in the order they were placed and does
one at a time. It reserves a buffer entry, reads sector 2 (from the buffer
when it holds it, else from the SDRAM), adds the counts and places the sum
in the buffer, which ends the move. The next move starts only after the
sum is placed, so a later move of the same context reads that sum from the
buffer. Allocation writes zero variant sectors through the buffer, so its
zeros land after any earlier write of that sector, and aging does not free
a way with a move queued or in progress.

Flush
-----

``flush_start`` sends OP_FLUSH to every entry. OP_FLUSH evicts a dirty
entry through the forwarding window and clears its dirty bit, and the
context stays hot. The flush is complete when every OP_FLUSH has retired,
the miss table and miss queues are empty, no eviction waits, no totals
move is queued or in progress and the write-back buffer is empty. With the
ports quiet from ``flush_start`` to completion, the SDRAM then holds every
context in exactly one way, each with every committed update. Lookups may
go on during a flush, and a context they change after its OP_FLUSH is
dirty again when the flush completes.

Decisions
---------

These rules were fixed for the models and hold for the RTL:

* The read latency is two edges (address, array, output register) and the
  interlock reaches stage 4, so the forwarding window is stage 7 and the
  two previous writes.
* A request whose compared miss entry has been released before it is
  placed goes to the bank.
* The fence covers the placement register.
* The fill and the replay of one miss entry are not interleaved with any
  other fill, and the entry is released when the last replay is sent.
* Non-allocating requests are settled from the kept result even when it is
  stale, and an allocating one reads the tag sector again first.
* Aging waits for the set's outstanding misses and moves, and OP_AGE checks
  expiry and removes the entry in one operation ahead of the tag write.
* The totals move hands over and zeroes the hot counts in one bank
  operation, and reserves its buffer entry before its read. Moves are done
  one at a time in hand-over order.
* The flush result is exact only with quiet ports.

Model checking
--------------

``model/murphi/messages.m`` models the messages between the bank, the miss
table, the write-back buffer, aging, the totals move, the flush and the
SDRAM, with every bank operation atomic. A message that its receiver does
not expect stops the check with an error. ``model/murphi/pipeline.m``
models one bank and the dispatch in front of it cycle by cycle: the
dispatch compare and placement, the eight stages with the interlock and
the forwarding window, the miss queue and handler, the fence and the
sequencer. ``model/murphi/run.sh`` builds both with rumur and runs every
configuration with a limit of five minutes each.

Both models use two ports and two keys that share one entry and one set,
with one hot entry and two ways. The message model adds a third connection
that is never requested, so that a set can be full.

In the message model the two keys also share a low tag. The tag sector
holds the validity and the low tag of each way, sector 0 carries the key,
and a miss reads sector 0 of each valid way with its low tag, lowest first,
until one carries its key (cold-tier chapter, section Keys that share a low
tag). The third connection has another low tag, so a search never reads
its way. An allocation places sector 0 and the zero totals in the
write-back buffer in the step that sends its tag write. The model's SDRAM
serves its queue in any order, so a later search finds sector 0 through the
buffer search and never depends on the buffer's issue order. A sector 0
that no allocation has written holds the third connection's key, as a
cleared SDRAM holds no requested key's high tag.

The message model's meter configurations (``METER``) replace the per-way
move state with the design of the meter chapter. The bank operation of a
packet hands the hot count over to the bank's move register when the
register is empty and zeroes it. The cold-tier unit starts the move in
hand-over order, which empties the register, and does one move at a time.
A move takes sector 2 from the write-back buffer when the buffer holds it,
else it reserves a buffer entry and reads the SDRAM. Allocation places the
zero sector 2 and the key sector in the buffer. When aging finds a way
expired it reads the key sector and sector 2 (from the buffer where it
holds them) before its tag write and queues the record. The record queue
holds one record, the scan takes the set only with a free place, and the
host may stop draining at any moment. The pipeline model adds
a third key that is resident in another entry of the bank, so that
operations to another entry lie between operations to the shared one.

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - at most one way per key, a hot entry and every fetching miss backed
       by a valid way of its own key, a fill carrying the key it was read
       for, a pending totals move backed by its way, an aged way backing no
       other key's hot entry. In the meter
       configurations also a record whose key sector and sector 2 belong to
       the aged key, and no move mark in a hot sector without its move
   * - data
     - every request evaluated on its own key's context: an update only
       while its key has a context and on a hot entry that carries the key,
       a settle or table-full verdict only while its key has none. After a
       flush, each context's hot sector and totals in the SDRAM
       equal the updates committed to it, freed contexts no longer tagged.
       In the meter configurations, in every state, the newest hot count
       plus the moves in the register and in progress plus the newest
       sector 2 equal the updates committed, and a record carries exactly
       the count of its flow. In the pipeline model every commit is applied
       to the newest copy
   * - order
     - each port's updates to one key commit in its dispatch order
   * - deadlock
     - rumur's deadlock check, and the liveness property that every
       request is answered from every reachable state
   * - reach
     - in the meter configurations, rumur cover properties that fail the
       run when a scenario is never reached: a move in flight while its
       context is written back, a second move queued behind a move whose
       context was evicted and refetched, that second move summed from the
       buffer, a new key waiting in tag-ready during the record read, a
       freed way allocated by a new key, and a full queue with the host
       stopped while a miss of the set goes on. In misses, both keys
       searching the set at once and a search that passes the other key's
       way and finds its own. In aging and aging-twice, a way freed by
       aging, allocated by the other key and searched by the freed key

The state counts below are from ``make model`` on commit 6abff58, with the
message model of commit 5b1d427.

.. list-table:: Configurations and results
   :header-rows: 1

   * - Model, configuration
     - Requests (port 0, port 1)
     - Other bounds
     - States
     - Result
   * - messages, misses
     - 2, 1
     - no aging, no move, queues of 4
     - 1,549,265
     - pass
   * - messages, aging
     - 2, 1
     - one aging pass, one timeout, queues of 3, 2 and 3
     - 6,586,320
     - pass
   * - messages, aging-twice
     - 1, 1
     - two aging passes, one move, one timeout
     - 8,163,129
     - pass
   * - messages, totals
     - 1, 1
     - one aging pass, two moves, one timeout
     - 5,868,386
     - pass
   * - messages, meter-moves
     - 2, 1
     - meter, no aging, two moves, queues of 3, 2 and 3
     - 5,801,256
     - pass
   * - messages, meter-records
     - 1, 1
     - meter, two aging passes, no move, one timeout, record queue of 1
     - 6,101,650
     - pass
   * - messages, meter-aging
     - 1, 0
     - meter, two aging passes, one move, one timeout, record queue of 1
     - 657,310
     - pass
   * - pipeline, bank
     - 2, 2
     - miss queue of 4
     - 403,262
     - pass
   * - pipeline, bank-long
     - 3, 2
     - miss queue of 5, liveness not checked
     - 3,718,717
     - pass

Each fault below is kept in the models as a switch and made at least one
property fail (``FAULT=name model/murphi/run.sh``). The counterexamples are
kept as top-level test cases (``tests/cases/model_*.case``).

.. list-table:: Faults put back into the models
   :header-rows: 1

   * - Fault
     - Model
     - Property that fails
   * - ``wb_released_at_issue``: buffer entry freed at issue
     - messages
     - data
   * - ``park_ends_at_install``: key unparked at the fill
     - messages
     - order
   * - ``aging_check_apart``: expiry read apart from the removal
     - messages
     - ownership
   * - ``aging_beside_miss``: aging beside a miss that has read its tags
     - messages
     - ownership
   * - ``settle_head_only``: entry released after settling one request
     - messages
     - deadlock
   * - ``no_stale_mark``: allocation from a stale tag result
     - messages
     - ownership
   * - ``aging_beside_move``: aging frees a way with a pending move
     - messages
     - ownership (data in meter-aging)
   * - ``move_mark_in_hot_sector``: a move-pending bit in the hot sector,
       cleared by a message to the bank
     - messages
     - ownership
   * - ``move_reads_sdram``: a move reads sector 2 from the SDRAM while the
       buffer holds it
     - messages
     - data
   * - ``flush_beside_move``: the flush ends with a move in the register
     - messages
     - data
   * - ``lowest_way_only``: the search ends at the lowest way with the low
       tag, and a high tag that differs leaves the key with no way
     - messages
     - data
   * - ``no_hot_write``: the allocation writes no sector 0
     - messages
     - ownership
   * - ``record_after_tag_write``: record reads after the aging tag write
     - messages
     - data
   * - ``scan_with_full_queue``: the scan takes a set with the record queue
       full
     - messages
     - deadlock
   * - ``write_stage_unchecked``: stage 7 left out of the window
     - pipeline
     - data
   * - ``short_history``: the write before left out of the window
     - pipeline
     - data
   * - ``short_interlock``: interlock over stages 1 to 3
     - pipeline
     - data
   * - ``victim_at_miss``: victim taken when the miss is raised
     - pipeline
     - data
   * - ``park_ends_at_fill``: key unparked at the fill
     - pipeline
     - order
   * - ``racing_miss_at_tail``: racing miss behind dispatch parks
     - pipeline
     - order
   * - ``no_fence``: replay before racing misses are queued
     - pipeline
     - order
   * - ``fence_without_dispatch``: fence without the placement register
     - pipeline
     - order
   * - ``replay_count_at_fill``: replay count fixed at the fill
     - pipeline
     - deadlock

Left out of the models
----------------------

* Two ways, so a search reads at most two hot sectors. Four keys on one
  low tag, and a fifth one that finds their set full, are left to the
  top-level cases.
* One bank, one shared entry and one set. A third key on the shared entry
  but in another set, whose fill could evict a key of a set that aging
  holds, is not modelled. The rule that the aging buffer search follows
  OP_AGE covers that case.
* The miss bound, the miss-full and deadline verdicts, SDRAM read timeouts,
  engine faults and resets.
* The key sector, the tag clear after reset and the four meter counts,
  which the message model reduces to one hot count and one total.
* The contents of a context, which are an update counter and an
  idle-timeout bit. Time moves in one step that makes every copy expired.
* In the message model the bank operations are atomic, which the pipeline
  model justifies for one entry. The SDRAM may serve its queue in any order
  and returns data and tokens in one queue in service order.
* In the pipeline model the SDRAM is an immediate copy of each context and
  every key has a context, so the pipeline model has no settle and no
  allocation.
* The firewall configurations (aging-twice, totals) keep the older
  abstraction of a move, a pending state per way in the cold-tier unit.
  The meter configurations model the bank's move register and the ordered
  moves instead, so two moves of one way can be outstanding at once, but
  with one bank the order between the registers of four banks is not
  modelled.
* In the meter configurations a hand-over happens in every packet's bank
  operation that finds the register empty, up to the move bound, so the
  threshold on the top bit of a hot count is left out and a packet with a
  full register always leaves its count in the hot sector.
* Aging checks one way a pass, so a set frees at most one way a pass and
  the scan needs one free place in the record queue, not four. The record
  takes its hot count from the copy that the expiry check read (the entry
  at OP_AGE, the buffer or the SDRAM), which is the hot sector that the
  scan reads again from the buffer or the SDRAM. The record's key, times
  and number are reduced to the key of the key sector and the count, and
  the host's reads of a record and RECORD_POP are not modelled.
* The key sector is placed in the buffer with the zero sector 2 at the
  allocation, not once the allocating lookup has retired.
* No meter configuration has aging, moves and two requests at once. With
  one request on each port and one move beside two aging passes, and with
  two requests on port 0 and two moves, the runs passed 10 million states
  and reached the 300 s limit, so aging against moves runs with one
  request.
* OP_AGE of a dirty expired entry drops the entry without its eviction. The
  eviction of the RTL is one more write of a freed way, ordered by the
  buffer ahead of any write of the next owner.
* Request counts are bounded as in the table above. A state space with two
  requests on each port and every feature of the message model on exceeded
  five minutes, so the features are checked in the separate configurations.
