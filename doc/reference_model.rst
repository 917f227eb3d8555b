Reference model
===============

The reference model is a C++17 library in ``model/ref`` that computes, from
the data formats, firewall engine and meter engine chapters alone, what the
design must produce for a given stimulus. It parses a frame into its
request word, gives the classes that are not looked up their policy
verdict, runs the firewall or the meter engine on a request and a hot
sector, and keeps the SDRAM image of every tag sector and context that the
cold tier would hold if every update were written straight through. The
image is chosen by the ``meter`` flag of the settings when the model is
constructed. The model has no clocks and no queues. It is written without
reference to the RTL, apart from the type package ``ct_pkg``, so that a
fault common to both is unlikely.

``model/ref/build.sh [folder]`` builds ``libct_model.a`` and the unit test
``test_model`` into the folder (default ``/var/cache/elkton-ct/ref``).
The library needs only the standard library and a compiler with
``unsigned __int128``. The unit test prints one line per failed check and
ends with ``N passed, N failed``, and it exits non-zero on any failure.

What the model computes
-----------------------

Every frame is first checked for length and FCS. A good frame is parsed
into a request whose fields follow the request word, with the mixed key,
the side bit and the TCP fields for class 0, the key and side bit with
zero TCP fields for class 2, and zero key and TCP fields for classes 1, 3,
4 and 5. The sequence and epoch fields are left at zero for the
caller to fill in.

A class 0 request is committed to the cold image. The set is ``m[14:0]``,
and the key's way is the one whose tag sector entry is valid and holds
``m[77:15]`` and whose hot sector holds ``m[104:78]`` and ``m[116:105]``.
When no way matches and the request may allocate, the
lowest-numbered way with a clear valid bit is taken. The model then writes
the tag, the key sector (mixed key and the 32-bit creation time, which is
the ``now`` of this commit), zero variant sectors and a zero hot sector
carrying the high tag, and runs the engine on that hot sector, which starts
the connection. A set with no free way returns the table-full policy
verdict and changes nothing. A request that finds no way and may not
allocate is settled, which runs the engine with no context and never
writes. The hot sector is written whenever the engine says so.

Aging frees a valid way when its hot sector is in state NONE (or a code
above CLOSE), or when ``(now - last_seen) mod 65536`` is above the timeout of
its state. The image never holds a valid way in state NONE after a commit,
so the first case arises only from a reload after an engine restart, where
it marks an allocation whose hot sector never reached the SDRAM. The
engine's own rule, ``context_expired``, still never expires state NONE.
Removing an expired context clears its way's valid bit in the tag sector.
The tag low part and the four context sectors keep the last image of the
context, which is what the SDRAM holds once the design's OP_AGE has written
back a dirty entry, and the next allocation of the way overwrites them.

The SDRAM image is zero at start because the tag clear writes every tag
sector as invalid. Sets that no request has written are not stored and read
as zero.

Meter image
-----------

In the meter image, requests of classes 0 and 2 are committed with the
seconds counter and the 24-bit count of 1,024-cycle units, both taken from
the caller. A key with no way takes the lowest free way of its set, as in
the firewall image, and every first packet allocates. The allocation writes
the tag, the key sector, zero sectors 2 and 3 and a zero hot sector that
carries the high tag, and the same commit then runs the engine on it.

The engine follows the Meter engine chapter (section Counters and policer)
in integer arithmetic. A hot sector with the in-use bit clear takes its
profile from PORT_PROFILE for the request's port, both buckets at their
burst sizes with fractions of zero and *U* = *T*. Each bucket then gains
``(elapsed x r) << e`` in 1/1024 byte, held at 2^34, with an elapsed time
of 2^24 - 1 when the last-seen time is 128 s or more behind. The packet is
marked colour-blind, the buckets are debited, the counts are increased by
one packet and the frame length, and the last-seen and update times are
written. The verdict reason is metered_green, metered_yellow or
metered_red, and COLOUR_PASS gives the pass bit.

The model keeps for each context the totals after every packet since its
allocation (32 bytes a packet). Its image moves the hot counts into sector
2 at the first packet that sets the top bit of any hot count, as a design
whose move register is always empty would. The design may move later, so
its sector 2 and hot counts after a flush are another split of the same
totals. ``totals_split_valid`` accepts the design's hot sector and sector 2
when every hot field other than the four counts equals the model's, when
sector 2 plus the hot counts equals the model's totals, and when sector 2
equals the totals after some packet *k* that a chain of moves can reach.
A move from packet *i* to packet *j* is allowed when the counts between
them set the top bit of at least one hot count and overflow none. A reload
of sector 0 or 2 after an engine restart starts the history again at the
loaded sector 2, with the loaded hot counts as its first step. A way that
aging has freed keeps the sectors of its last commit, and its split is
judged by the first two rules only, since its record has already summed
them.

A valid way is expired when its in-use bit is clear or when ``(now -
last_seen) mod 65536`` is above IDLE_TIMEOUT. Removing a meter context
appends its 64-byte flow record to the model's record list, in the order
of the calls, and clears the way's valid bit. The queue holds the records
from the first one not yet popped, and a pop is taken only with the head
record's number, so a repeated pop drops nothing. A record queued while
256 wait is counted in ``record_overflows``. The record holds bits 116:0
of the key sector, its creation time as the first-seen time, the last-seen
time rebuilt from ``now``, the totals of sector 2 plus the hot counts and
the count of records before it, all little-endian.

The unit test checks the policer against figures worked by hand and
against a token count in floating point that follows *A Two Rate Three
Color Marker* (RFC 2698), section 3, colour-blind. Because every credit is
a whole number of 1/1024 byte, that count is exact in a double, and the
colour of every packet must agree. The cases cover the rate fields at
their limits (*r* = 255 with *e* = 31, *r* = 1 with *e* = 0, and *r* = 0),
streams below CIR, between CIR and PIR and above PIR, random streams, the
128 s rule and the 183 s limit, every rate with *r* x 2^*e* from 1 to 15
hit every unit, a totals move and the splits around it, allocation over a
way with old sectors, and the fields and order of the flow records.

API
---

All names are in namespace ``ct`` and declared in ``model/ref/ct_model.h``.
Field, reason, state and class constants carry the names of the RTL package
(``REASON_OUT_OF_WINDOW``, ``TCP_SYN_SENT``, ``CLASS_FRAGMENT``, ``FLAG_ACK``).

.. list-table::
   :header-rows: 1

   * - Function or type
     - Result
   * - ``Settings``
     - POLICY register, the ten state timeouts, VLAN key and meter image flags, and the meter registers (16 profiles as raw words, COLOUR_PASS, PORT_PROFILE, IDLE_TIMEOUT)
   * - ``Request``
     - request word with ``int`` and fixed-width fields, mixed key as ``u128``
   * - ``receive_check(bytes, length)``
     - ``RECEIVE_GOOD``, ``RECEIVE_FCS_ERROR``, ``RECEIVE_RUNT`` or ``RECEIVE_GIANT``
   * - ``parse_frame(port, bytes, length, settings, request)``
     - false when the frame is dropped at ingress, else true with the request filled in
   * - ``make_key(...)``, ``mix(key, width)``, ``unmix(mixed, width)``
     - normalized key and side bit, the bijective mix and its inverse
   * - ``set_of``, ``tag_low_of``, ``tag_high_of``, ``tag_vlan_of``
     - the identity split of a mixed key
   * - ``firewall_engine(request, context, allow_allocate, now, settings)``
     - pass, reason, write and the new hot sector, with ``context`` null for no context
   * - ``may_allocate(request, settings)``
     - class 0 and a syn, or an ack with pickup enabled
   * - ``class_policy(request, settings)``
     - POLICY bit of the class and reason ``policy_class``, for classes 1 to 5
   * - ``ColdImage::commit(request, now)``
     - one engine evaluation in commit order, with allocation and table full
   * - ``ColdImage::settle(request, now)``
     - the engine with no context and no allocation, as for ``OP_SETTLE``
   * - ``ColdImage::tag_sector(set)``, ``context_sector(set, way, sector)``
     - the 32-byte image of one sector, byte *i* holding bits ``8i+7`` to ``8i``
   * - ``ColdImage::load_tag_sector(set, data)``, ``load_context_sector(set, way, sector, data)``
     - replace one sector of the image, for the reload after an engine restart
   * - ``ColdImage::find_way(mkey)``, ``touched_set(set)``, ``touched_sets()``
     - the key's way or -1, and the sets that were ever written
   * - ``context_expired(hot, now, settings)``
     - the engine's expiry rule for one hot sector
   * - ``ColdImage::way_valid(set, way)``, ``expired(set, way, now)``
     - the way's valid bit, and whether aging frees the way (false for a free way)
   * - ``ColdImage::age(set, way, now)``, ``age(mkey, now)``
     - ``AGE_FREE``, ``AGE_LIVE``, or ``AGE_EXPIRED`` after removing the context, and ``AGE_ABSENT`` for a key with no way
   * - ``ColdImage::release(set, way)``, ``aged()``
     - removes a valid way's context without a decision, and the count of contexts removed
   * - ``pack_hot``, ``unpack_hot``, ``sector_bits``, ``set_sector_bits``
     - firewall hot sector fields and raw bit access
   * - ``describe(request)``, ``describe(request, settings)``
     - one line for a mismatch report, the second with the unmixed endpoints
   * - ``meter_engine(request, context, now, units, settings)``
     - pass, reason, colour and the new meter hot sector, without the totals move
   * - ``ColdImage::commit(request, now, units)``
     - one meter engine evaluation in commit order, with allocation, table full and the model's own move (the firewall image ignores ``units``)
   * - ``meter_expired(hot, now, settings)``
     - the meter's expiry rule for one hot sector
   * - ``ColdImage::release(set, way, now)``
     - removes a valid way's context and, in the meter image, queues its record
   * - ``ColdImage::totals(set, way)``
     - the 64-bit totals, sector 2 plus the hot counts
   * - ``ColdImage::totals_split_valid(set, way, hot, variant, reason)``
     - whether the design's hot sector and sector 2 are a legal split of the totals, with the reason when not
   * - ``ColdImage::records()``, ``records_queued()``
     - every flow record in order, and the value of RECORDS
   * - ``ColdImage::records_waiting()``, ``record_word(w)``, ``record_pop(number)``
     - the queue as the host drains it: RECORD_STATUS, word *w* of the head
       record (0 when the queue is empty), and a RECORD_POP, true when it
       names the head record's number and drops it
   * - ``ColdImage::record_overflows()``
     - records queued while 256 were already waiting, which a design must
       never produce
   * - ``pack_meter``, ``unpack_meter``, ``pack_totals``, ``unpack_totals``, ``unpack_record``
     - meter hot sector, sector 2 and flow record fields

In ``firewall_engine``, ``allow_allocate`` tells the engine that the request
holds a way, so that a syn, or an ack with pickup enabled, may start a
context when there is none, when the hot sector is in state NONE or when it
has expired. ``ColdImage`` passes true for every way it finds or allocates.

Interpretations
---------------

The following points are open or contradictory in the specification. The
model takes the choice given here, and the unit test holds each choice in
place.

.. list-table::
   :header-rows: 1

   * - Point
     - Choice in the model
   * - The transition table marks synack, fin and rst without a context as X (invalid_state), while the text and the evaluation order give no_context
     - no_context, because the context step comes before the transition table
   * - Order of the frame class checks
     - IPv4 header faults, fragment, IPv4 options, protocol, TCP header faults, so a fragment with options is class 3 and a fragment of UDP is never keyed
   * - Ethertype 0x0800 with an IP version other than 4
     - class 5
   * - IPv4 total length larger than the bytes before the FCS
     - class 5. A shorter total length is padding, and the TCP payload length is taken from the total length
   * - Window scale option
     - reported only for a segment with SYN set, only with option length 3, first occurrence, shift above 14 limited to 14. The option walk stops at end of list, at a length below 2 or at a length that runs past the header
   * - IPv4 header and TCP checksums
     - not checked, since no frame class depends on them
   * - "SYN alone" and "ACK alone" for allocation
     - the syn and ack segment classes, so PSH, URG, ECE and CWR do not matter
   * - Window of a picked-up segment
     - scaled by 14, the scale that pickup assigns to both sides
   * - Key sector after a syn or pickup that meets an expired context, or a syn in TIME_WAIT or CLOSE
     - kept with its first creation time. The key sector is written only when a free way is taken
   * - A way whose tag low part matches but whose hot sector high tag does not
     - not the key's way. The search goes on to the next way and allocation takes a free way
   * - A syn evaluated by ``OP_SETTLE``
     - no_context
   * - A runt or giant that also has a bad FCS
     - counted as a runt or giant
   * - A timeout register of 0
     - the context expires once a second has passed since its last update
   * - Tag sector after aging frees a way, which the coherence chapter gives only as "every expired way invalid"
     - the valid bit is cleared and the way's cold tag low part is kept
   * - Meter way freed with its in-use bit clear
     - queues a record like every other freed way, with the totals that its sectors hold (zero after an allocation)
   * - Hot counts tested by the move rule
     - the counts after the packet's own increment, so the packet that sets a top bit is part of the move
   * - Byte order of the flow record's fields
     - little-endian, as every other format

What the model leaves out
-------------------------

The model has no notion of time below one second and no notion of order
between ports. It takes the commit order from the design's trace outputs
and never predicts it. For the same reason it does not predict three of the
policy verdicts, which depend on timing: miss table full (reason 7),
verdict deadline (reason 8) and engine fault (reason 10). Table full
(reason 9) is predicted, because it follows from the set's occupancy in
commit order.

The hot tier, the miss table, the write-back buffer, the flush and the
counters are not modelled. Aging is modelled only as the removal of one
way's context. The scan order, its interval and which copy of the hot
sector the design reads are left to the scoreboard, which applies each
removal in the design's order. For the meter, the move register and the
order of moves, MOVES, RECORD_HOLD and the variant event are not
modelled. The record queue is, with its 256 places and RECORD_POP by
record number, but not the time at which the scan waits for room. A meter image refuses
the calls that lack what it needs: ``commit`` without the unit count,
``settle``, and ``release`` without the time of the scan.

Use in the scoreboard
---------------------

The scoreboard parses every frame that it drives with ``parse_frame`` and
fills in the port's sequence number and epoch. A frame for which
``parse_frame`` returns false must be counted by the receive check and
receive no verdict. A frame of class 1 to 5 must get the verdict of
``class_policy`` in its port's frame order.

For class 0, every ``trace_valid`` of ``ctx_core`` is one engine
evaluation in commit order. The scoreboard checks that the traced request
equals the parsed one, calls ``commit`` with the traced request and the
32-bit ``trace_now``, and compares pass and reason with the traced verdict.
Within one port, the commits for one key must follow the frame order. A
traced policy verdict with reason 9 is checked against ``commit`` in the
same way. Reasons 7 and 10 carry no engine evaluation, so only their pass
bit is checked against the POLICY register. A deadline verdict (reason 8)
is checked the same way at the egress, and the frame's own engine
evaluation, which still arrives in the trace, is committed as usual.

The trace does not mark which evaluations were settled. ``commit`` settles
a request that finds no way and may not allocate, which covers the normal
case. A syn that the design settles because it was parked behind a miss
that ended without a fill shows as a no_context verdict where ``commit``
allocates, and it must be replayed with ``settle``.

Each OP_AGE commit that found its context is checked against ``expired``
with the traced seconds, and each aging tag write against ``expired`` for
every valid way of the set. The ways that the model expires are then
removed with ``release``, and AGED is compared with ``aged``.

After the final flush, the scoreboard reads the SDRAM model and compares,
for every set in ``touched_sets``, the tag sector and the four sectors of
every way, and checks that every other tag sector is zero. In the meter image,
sectors 0 and 2 of every valid way are checked with ``totals_split_valid``
instead of byte for byte, and a freed way by the sum of its sectors
alone. The host's reads of the queue are compared with ``records_waiting``,
``record_word`` and ``records_queued``, and each RECORD_POP with
``record_pop``.

At an engine restart (a ``reset ctx`` or a ``restart`` of the case file, or
any fall of the context core's reset after the first) the scoreboard keeps
its register values and counts. Every frame of each port that has no
verdict yet, or that passed and has not left, is marked lost, and the
port's next request starts a new epoch at sequence 0. When the engine
reset ends, the scoreboard reloads every sector of every set in
``touched_sets`` or written in the SDRAM model from the SDRAM model, with
``load_tag_sector`` and ``load_context_sector``. The SDRAM controller
restarts with the engine, so no earlier write lands after that point, and
the cold-tier unit writes nothing before it. The model has no hot tier to
empty, because its image holds every commit, and the reload drops exactly
the commits that had not reached the SDRAM.
