Hot tier
========

The hot tier holds 4,096 hot entries in four banks of 1,024. The low two
bits of the mixed key select the bank and bits 11:2 the entry. Each bank
is one read-modify-write pipeline over 19 block RAMs of 1,024 x 18 bits
(326 bits used) with its own firewall engine, and accepts one operation a
cycle from the cold-tier unit. The context core around the banks stamps
arrival times, gives the policy verdicts of classes 1 to 5, merges the
verdicts of the banks and the cold tier into a reorder buffer for each
ingress port, and keeps the seconds counter.

Bank pipeline
-------------

An operation takes eight stages. The block RAM output register is on, so
read data is available two cycles after the address. The write port is
driven from the write-stage register and the entry changes at the clock
edge that ends stage 7.

Only the operation kind, the entry index and a few flags travel with an
operation through every stage. The request fields of the engine and the
key bits of the tag compare stay in stage 0 and the engine's own stages,
and the 326-bit entry exists only from stage 3 to the write stage. The rest
of the operation is kept in the op store described below.

.. list-table:: Bank stages
   :header-rows: 1

   * - Stage
     - Name
     - Work
   * - 0
     - address
     - entry index to the read port, interlock check, request work of the
       engine (segment class, ``end = tcp_seq + segment_length``, wscale
       of a SYN)
   * - 1
     - read
     - block RAM array read, ``end + max(window, 1)`` for a new context
       and ``end + max(window << 14, 1)`` for a pickup
   * - 2
     - output register
     - newest copy selected from the write stage, the two previous writes
       or the block RAM, window shift taken from its window scales
   * - 3
     - engine 1
     - tag compare, side selection, the differences ``end - S.maxend``,
       ``end - S.end``, ``ack - Q.end`` and ``ack - Q.maxend``, scaled
       window, idle time and timeout of the state
   * - 4
     - engine 2
     - expiry, checks I to IV, Q.maxend and S.maxend candidates, new
       state, allocation, pickup and reopen decided
   * - 5
     - engine 3
     - verdict, write decision and new hot sector; fill, flush and age
       results
   * - 6
     - result
     - one result per operation registered, a fill's new entry read from
       the op store, the result entered in the write history
   * - 7
     - write
     - entry written, request read from the op store, bank outputs
       (verdict, miss, eviction, done, age)

The engine is not in a loop, so its three stages can be balanced freely.
Coherence is kept by the interlock and forwarding below.

The engine returns the stored sector unchanged for every operation it does
not update (it may update only a rebuild, a pickup or a present context),
so stage 5 registers a single result. Its decision reaches only the write
enable. A fill's result holds the entry it replaces, which its eviction
carries, and the new entry is formed in stage 6 from the op store.

Op store
--------

Each bank keeps two distributed RAMs of 16 places, written with the
operation as it enters stage 0. One holds the request, and the other holds
the fill way, fill dirty, fill sector and key bits 77:12. Operations retire
in issue order and at most eight are in flight, so each RAM is read back by
a counter that advances with the operations leaving its stage: the fill
part in stage 6 and the request in stage 7. The request of a miss and the
epoch, sequence number and port of a verdict come from the store. Key bits
11:2 of a lookup, settle or age are its entry index, so the write stage
takes them from the index.

Interlock and forwarding
------------------------

An operation compares its entry index with every operation ahead of it and
takes the newest copy. An operation waits in stage 0 while an earlier
operation to the same entry is in stages 1 to 4. Two operations to one
entry therefore issue at least five cycles apart, and when the younger one
reaches stage 2 the older one is in the write stage or already written.

A write at the edge ending stage 7 is visible to a read whose address is
registered at a later edge. The read of an operation in stage 2 was
registered two edges earlier, so it misses the write of the operation now
in stage 7 and the two writes before it. Stage 2 therefore selects, newest
first:

#. the result in stage 7, when that operation writes the same entry,
#. the last write, when it was to the same entry,
#. the write before it, when it was to the same entry,
#. the block RAM data.

Every result of stage 6, including bubbles, enters a write history of four
places as it moves to stage 7. The three sources above are then the three
newest places, and stage 2 reads one of them, or takes the block RAM data
when no source matches. The index compares for this selection are made one
cycle ahead, in stage 1, against the operations that will hold those
places, and give a registered hit flag and place number. A read that meets
a write to its own address in the same cycle returns undefined data in the
block RAM, and this case is always covered by the third source.

A settle never reads or writes the entry, so it neither waits nor makes
another operation wait. The interlock compares are made when an operation
enters stage 0 and then shift with the pipeline, so the stall comes
directly from flip-flops.

Operations
----------

.. list-table:: Bank operations
   :header-rows: 1

   * - Operation
     - Entry index
     - Result
     - Written entry
   * - lookup, tag match
     - key bits 11:2
     - engine verdict
     - valid, dirty, same way and tag, new hot sector, when the engine
       writes
   * - lookup, no match
     - key bits 11:2
     - miss (the request unchanged)
     - none
   * - settle
     - key bits 11:2
     - engine verdict with no context and no allocation
     - none
   * - fill
     - key bits 11:2
     - eviction when the old entry is valid and dirty
     - valid, fill dirty, fill way, key bits 77:12, fill sector
   * - flush
     - flush entry
     - eviction when valid and dirty
     - dirty cleared
   * - age
     - key bits 11:2
     - present and expired
     - invalidated when present and expired, evicted first when dirty

The tag match compares the entry's valid bit, its middle tag with key bits
77:12, the hot sector's high tag with key bits 104:78, and the hot
sector's bits 255:244 with key bits 116:105.
An age operation carries the key only up to bit 77 and its way in the fill
way field, and it is present when the entry is valid, its middle tag equals
key bits 77:12 and its way equals the fill way. An entry is expired when its state has a timeout and the idle time is
above it. State NONE never expires, so an allocation fill waiting for its
replay is never aged out. Every operation gives one done pulse in the
write stage, in issue order.

An eviction carries the set ``{tag_mid[2:0], entry index, bank}``, the way
and the hot sector of the entry as it was before the operation, including
every earlier update.

After reset a bank writes zeros to all 1,024 entries before it accepts an
operation (1,026 cycles).

Verdict merge
-------------

Each bank's verdicts enter a queue of 16. A bank stops issuing while its
queue holds eight or more, which leaves room for the at most eight
operations in flight. Each bank queue and the cold-tier policy output
feed a buffer of two places, so that no ready signal crosses the merge.
Each port takes one verdict a cycle from its class policy register first
and then, in turn, from the four bank buffers and the cold-tier policy
verdicts, and the merge result is registered before the reorder. A verdict
whose epoch is not the port's current epoch is discarded and pulses
``stale_epoch_pulse``.

Requests of classes 1 to 5 are answered from ``class_pass`` with reason
policy_class. Each port's requests enter a buffer of two places, so
``request_ready`` comes from its count. Class 0 requests go to the cold
tier through one lookup register, taken round-robin over the ports. The
grant is registered, and the lookup register is loaded from the granted
buffer in the next cycle, once the register has emptied (one lookup every
three cycles). The slot of a request is allocated in the reorder as soon as
the port's request count (``request_count``, a register of the port one
cycle behind its request FIFO) shows the request, before it reaches the
head of the FIFO, and the arrival time is stamped with the cycle before the
count first showed it. A port's request is taken only while the head of its
FIFO has a slot, and the core allocates at most one slot of a port every
second cycle. A request whose epoch is not the port's current epoch is
taken and dropped without a verdict, because its frame was lost with the
reset of its receive domain. While ``port_held`` of a port is high its
frame path is in reset, and the core holds the port's restart, which empties
its intake buffer and resets its reorder.

Reorder and deadline
--------------------

Each port has 256 slots indexed by sequence number. A request is allocated
only when its slot is free, and the slot records the arrival time. A slot
is free, waiting, resolved or late.

.. list-table:: Reorder slot transitions
   :header-rows: 1

   * - Event
     - From
     - To
   * - request allocated
     - free
     - waiting
   * - engine or policy verdict
     - waiting
     - resolved
   * - head output of the verdict
     - resolved
     - free
   * - head deadline verdict
     - waiting
     - late
   * - engine or policy verdict
     - late
     - free, ``late_verdict_pulse``

The head slot leaves in sequence order. When it is waiting and
``now - arrival`` (16-bit cycles) has reached ``deadline_cycles``, the
deadline verdict (reason policy_deadline, pass from ``deadline_pass``) is
sent two cycles later, but no earlier than four cycles after the slot
became the head or five cycles after its allocation. Verdicts leave
through an output buffer of three places whose head is always in the first,
so ``verdict`` is a register and ``verdict_ready`` of the ingress port stops
there. ``verdict_ready`` comes from the full compare of the verdict FIFO
beside the port's pins, so it drives only the enables of the places, the
buffer count and the taken flag. The buffer's room flag and the occupancy
that limits the slots in use count a verdict taken from the buffer one
cycle late. The room flag therefore holds the third place in reserve, and
the buffer still passes one verdict a cycle. A verdict that arrives in the
cycle its slot's deadline verdict is sent counts as late. A late slot is
not reused until its verdict arrives, so the port stops allocating at that
sequence number instead of giving one frame two verdicts.

Each slot keeps two lap bits in distributed RAM, written only when a
verdict for the slot is checked: the lap in which the slot stopped
waiting, and the lap in which it was resolved. The lap of a slot is the
top bit of the 9-bit pointer of its latest allocation. A slot is waiting or
late while its first bit differs from that lap, and resolved while both
bits equal it, so an allocation writes nothing. The RAM has no reset.
After a reset or a restart every word is set to lap 1 over 16 cycles, and
the reorder takes no request until then.

``oldest_unresolved_age`` is the age in cycles of the oldest waiting or
late slot, saturating at 65,535, and zero when there is none. It follows
the oldest slot one slot a cycle.

The core registers ``port_epoch`` and works with the epoch of the cycle
before. When a port's epoch changes, ``request_ready`` and
``verdict_valid`` of that port are held low for the cycle of the change,
and the reorder restarts empty at sequence 0 in the next cycle, so no
verdict of the old epoch leaves with the new epoch's label. A class 0 request
granted in the cycle of the change is not passed to the cold tier, and the
allocation or class verdict of a request taken in that cycle is dropped
with the restart. Old-epoch verdicts that arrive later are discarded by
the merge.

Timebase
--------

The seconds counter is 32 bits and counts ``CYCLES_PER_SECOND`` context
cycles a second (93,750,000). The banks and the cold tier use its low 16
bits. Arrival stamps are a 16-bit free-running cycle count. The engine
reads the seconds in stage 3 and reports in stage 7, so ``trace_now`` is
the counter delayed by four cycles and matches the evaluations traced in
the same cycle.
