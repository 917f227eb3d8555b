Meter engine
============

The meter image counts the packets and bytes of every IPv4 connection,
marks each packet with a two-rate, three-colour policer (*A Two Rate Three
Color Marker*, RFC 2698, section 3, colour-blind mode), and queues a flow
record when a connection ages out.

The engine (``meter_engine``, with one ``meter_policer`` for each bucket)
takes the firewall engine's place in every bank when ``METER`` is set. It
has the firewall engine's latency and ports, and in addition takes the
time *T* and the meter settings and gives the totals move, which the bank
holds in its move register. The meter's registers (``meter_registers``)
answer the variant window. The engine counts, marks, starts contexts,
hands over totals moves and judges expiry as described below. The
cold-tier unit adds each move into the totals of sector 2 and writes a
flow record for every context that the scan frees, into the record queue
(``meter_record_queue``) of the registers.

Keys and allocation
-------------------

The meter looks up classes 0 and 2. Every first packet of a key allocates
a context, so there is no pickup policy, and the cold-tier unit lets every
request of the meter image allocate. Protocols other than TCP and UDP use
ports of zero in the key.

Counters and policer
--------------------

The hot sector (in the chapter on data formats) holds the counts since the
last totals move: packets (32 bits), bytes (40 bits), yellow and red
packets (16 bits each), and the two token buckets with their update time.
Its in-use bit is clear only in the all-zero sector that an allocation
fills, until the first packet of the new context has been marked.

The policer profile (4 bits in the hot sector) selects one of 16 profiles
held in registers. A profile has a committed and a peak rate and a
committed and a peak burst size. A rate is an 8-bit mantissa *r* and a 5-bit
exponent *e*, and gives ``(elapsed x r) << e >> 10`` bytes for an elapsed
time in units of 1,024 context-clock cycles (10.92 us), that is
*r* x 2^*e* x 89.4 bytes a second. The product is formed with shifted adds
over the eight mantissa bits, so the meter uses no multiplier blocks.
Buckets are 24-bit byte counts that saturate at their burst size.

Each bucket keeps a fraction of 10 bits (1/1024 byte) in the hot sector,
the resolution of the credit, so that a slow profile hit by frequent
packets loses no credit to truncation.
For a packet of *L* bytes (the frame length of the request) at time *T*
(the 24-bit count of 1,024-cycle units), the engine does the following:

#. The elapsed time is ``(T - U) mod 2^24``, where *U* is the bucket update
   time of the hot sector. When the last-seen time is 128 s or more behind
   the seconds counter, the elapsed time is taken as 2^24 - 1, because *T*
   wraps every 183 s.
#. Each bucket's credit in 1/1024 byte is ``(elapsed x r) << e``, held
   at 2^34 when larger. The bucket and its fraction, taken together, gain
   the credit, and a bucket that reaches its burst size is set to it with
   a fraction of zero. A bucket above its burst size (after a profile write)
   is lowered to it in the same way.
#. The packet is red when the peak bucket holds fewer than *L* bytes,
   yellow when the committed bucket holds fewer than *L*, and green
   otherwise (colour-blind mode). A yellow packet takes *L* from the peak
   bucket, a green packet from both.
#. *U* becomes *T*.

A packet that finds the in-use bit clear sets it and starts the context
with both buckets at their burst sizes, fractions of zero and *U* = *T*,
and is then marked as above. The profile is taken from PORT_PROFILE for
the port that the allocating frame came in on. A rate with *r* = 0 gives
no credit.

One packet's elapsed time is at most 2^24 - 1 units, so a bucket gains at
most 16,384 x *r* x 2^*e* bytes from it. After an idle time above 183 s a
burst larger than that refills only to it, and an idle time from 128 s to
183 s is credited as 183 s. The reference model applies the same limit.

The engine reads *T* and the seconds counter of the 128 s rule in bank
stage 2, and writes the last-seen time from the seconds counter of stage 3,
as the firewall does, so the key sector's creation time equals it. The two
counts differ only when the seconds counter steps between the two stages. *T* is a
free-running count of the context core, cleared by the engine reset
together with the seconds counter.

The verdict reasons are metered_green, metered_yellow and metered_red, and
COLOUR_PASS has a bit per colour deciding whether the frame passes. Every
packet is counted, whatever its colour: packets and bytes, and the yellow
and red packets apart.

Engine pipeline
---------------

The engine sits in bank stages 0 to 5 (Hot tier, section Bank pipeline).
Stages 0 and 1 carry the frame length and the profile that PORT_PROFILE
gives the request's port. Stage 2 takes the forwarded sector, so it sees
every earlier update of the entry, forms the elapsed time and the idle
seconds of the 128 s rule, and reads the rates of the sector's profile. In
stage 3 each mantissa nibble gives a sum of four partial products of the
elapsed time, or, after 128 s idle, the nibble's sum for 2^24 - 1 from a
table. Stage 3 also reads the in-use bit and forms the idle time of aging
from the stored sector, and the expiry is given in stage 4, as the
firewall engine gives it. Stage 4 reads the burst sizes, shifts the two
sums by the exponent, detects a credit of 2^34 or more from a mask of the
exponent, and leaves each bucket sum as a carry-save pair. Stage 5 adds the
pairs and picks the colour, the move decision and every field of the new
sector. The move leaves the engine a cycle later, in stage 6.

All bucket arithmetic is done in 1/1,024 byte, the resolution of the
fractions. A credit of 2^34 or more always fills a bucket, because no
burst size reaches 2^34 in 1/1,024 byte, so it is detected as a flag and
not held as a value. The colour depends only on whether each bucket's sum
is short of the frame, and it is registered in stage 4 for all four
outcomes of those two flags, together with the verdict and the move
decision that each outcome gives.

The bank's move register is taken as a credit in stage 5, where the move is
decided, and stays taken until the register is emptied. A move on its way
from stage 5 to the register in the write stage therefore holds the credit,
and the packet behind it finds the register full. The register is emptied
by the bank's ``move_taken`` input, which the cold-tier unit pulses once the
move's sum is in the write-back buffer.

Each engine keeps its own copy of the 16 profiles in distributed RAM,
written one word a cycle from the register block, so it can read the
rates in stage 2 and the burst sizes in stage 4 without a multiplexer over
all profiles. The meter uses no multiplier blocks.

Totals move
-----------

The variant sectors hold the long totals:

.. list-table::
   :header-rows: 1

   * - Sector
     - Bits
     - Field
   * - 2
     - 63:0
     - packets
   * - 2
     - 127:64
     - bytes
   * - 2
     - 191:128
     - yellow packets
   * - 2
     - 255:192
     - red packets
   * - 3
     - 255:0
     - zero

When the most significant bit of any hot count is set and the bank's move
register is empty, the bank operation of that packet places the hot counts
with the set and way in the register and writes the counts as zero, so no
count taken in between is lost. With the register full the counts stay,
and a later packet hands them over. A colour count whose top bit is set
still has 2^15 packets to go before it wraps. The hot sector keeps no
state of the move.

The cold-tier unit takes the moves of the four registers in the order they
were placed and does one at a time. It reserves a buffer entry, reads
sector 2, adds the counts and places the sum in the write-back buffer, as
the coherence chapter describes. A second move of the same context
therefore reads the sum of the first from the buffer, wherever the hot
entry has gone in the meantime.

A colour count reaches 2^15 after 11 ms at the 2.98 Mpps of one connection
in both directions, the packet count 2^31 after 12 min and the byte count
2^39 after 37 min at 250 MB/s. The moves of all connections together take
at most 5.95 M / 2^15 x 64 bytes, about 12 kB/s, of SDRAM bandwidth.
Allocation writes zeros into both variant sectors, so a new connection
never inherits the totals of a way's previous owner.

Aging
-----

A meter context has expired when ``(now_seconds - last_seen) mod 2^16`` is
above IDLE_TIMEOUT. The engine never expires a context, so a packet that
meets one idle above IDLE_TIMEOUT before the scan frees it is counted on
it. A hot sector whose in-use bit is clear belongs to an allocation that an
engine restart cut short. The scan frees such a way as
it frees a way in state NONE in the firewall image, and the bank never
expires an entry whose bit is clear. The profile field is never read as a
TCP state.

Not built
---------

* The top-level cases of the meter image that still fail are known misses
  (Verification, section Tests), each with its reason.

Flow records
------------

When aging frees a meter context, the scan reads the way's key sector,
sector 2 and hot sector before it places its tag write, adds the hot
counts to the totals and queues a 64-byte record. The reads must come
first, because once the tag write has landed another key can allocate the
way and zero its sectors. The queue holds 256 records in block RAM, which
the host drains through registers. Written and read as 4,096 words of 32
bits it takes 8 DP16KD (Specification, section Sizes).

.. list-table:: Flow record
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 14
     - mixed key, bits 116:0 (the host applies the inverse mix)
   * - 15
     - zero
   * - 16 to 19
     - first-seen time, the creation time of the key sector
   * - 20 to 23
     - last-seen time, ``now_seconds - ((now_seconds - last_seen) mod
       2^16)``
   * - 24 to 31
     - packets
   * - 32 to 39
     - bytes
   * - 40 to 47
     - yellow packets
   * - 48 to 55
     - red packets
   * - 56 to 59
     - record number, the value of RECORDS before the record was queued
   * - 60 to 63
     - zero

The scan takes a set only while the queue has four free places, the most
that one set can free, so a set is never held while the scan waits for
the host. No record is lost to a full queue, and the cycles that the scan
waits for room are counted in RECORD_HOLD.

* The top-level cases of the meter image that still fail are known misses
  (Verification, section Tests), each with its reason.

Registers
---------

The meter's registers are in the variant window of the register map
(Interface, section Registers), in the context clock. They keep their
values over an engine restart and take their reset values after a board
reset or a loss of PLL lock. A write takes effect in one cycle, so a packet
whose engine stage reads a profile in the same cycle sees the old or the
new word. The three words of a profile are written one at a time, so a
packet between two of those writes is marked with a mix of old and new
words.

.. list-table:: Meter registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x001000 + 0x10\ *p*
     - PROFILE_p_RATES
     - RW
     - 0x1FFF1FFF
     - bits 7:0 committed *r*, bits 12:8 committed *e*, bits 23:16 peak
       *r*, bits 28:24 peak *e* (profile *p*, 0 to 15)
   * - 0x001004 + 0x10\ *p*
     - PROFILE_p_COMMITTED_BURST
     - RW
     - 0xFFFFFF
     - bits 23:0 committed burst size, bytes
   * - 0x001008 + 0x10\ *p*
     - PROFILE_p_PEAK_BURST
     - RW
     - 0xFFFFFF
     - bits 23:0 peak burst size, bytes
   * - 0x001100
     - COLOUR_PASS
     - RW
     - 0x7
     - bit 0 passes green, bit 1 yellow, bit 2 red frames
   * - 0x001104
     - PORT_PROFILE
     - RW
     - 0
     - bits 4\ *p* + 3 : 4\ *p*, the profile given to a context allocated by
       a frame from port *p*
   * - 0x001108
     - IDLE_TIMEOUT
     - RW
     - 120
     - bits 14:0 idle timeout of a meter context in seconds
   * - 0x001110
     - RECORD_STATUS
     - RO
     - 0
     - bits 8:0 records in the queue (0 to 256)
   * - 0x001114
     - RECORD_HOLD
     - RO
     - 0
     - context-clock cycles in which the scan waited for four free places
       in the queue, saturating at 2^32 - 1
   * - 0x001118
     - RECORD_POP
     - WO
     - 
     - a write of the head record's number drops that record. Refused
       while the queue is empty and when the number is another, so a
       repeated pop never drops a second record
   * - 0x00111C
     - MOVES
     - RO
     - 0
     - totals moves started, modulo 2^32
   * - 0x001120 + 4\ *w*
     - RECORD_w
     - RO
     - 0
     - word *w* (0 to 15) of the record at the head of the queue, bytes
       4\ *w* to 4\ *w* + 3 with the lowest byte in bits 7:0; 0 while the
       queue is empty
   * - 0x001160
     - RECORDS
     - RO
     - 0
     - records queued, modulo 2^32

The reset profile has the largest rates and bursts, so every frame is green
until the host writes a profile. The profiles are held in distributed RAM,
so after a board reset or a loss of lock the register block writes their
reset values one word a cycle and refuses every access to the window for
those 48 cycles. MOVES counts the hand-overs into the banks' move
registers, up to four a cycle. Every access to the window is answered two
cycles after the register block passes it, because a record word leaves
the block RAM a cycle after its address. The record queue raises the
variant event (IRQ_STATUS bit 8) when it goes from empty to not empty. The host drains it
by reading RECORD_0 to RECORD_15 and then writing the number from RECORD_14
to RECORD_POP. A record that
arrives while the host reads the head record goes behind it and does not
change the words being read.
