Specification
=============

elkton-ct is a four-port gigabit inline connection tracker for the
LFE5U-85F-8BG381. Ports 0 and 1 form link A and ports 2 and 3 form link B.
Each received frame is parsed, its IPv4 connection key is hashed, and its
connection context is updated before the frame leaves on the partner port
of its link. Two images are built from one SystemVerilog source. The
firewall image drops TCP segments that are out of window or invalid for the
state of their connection. The meter image counts and polices every
connection and queues a flow record when one ages out. The top-level
parameter ``METER`` selects the image.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Placement
   * - RGMII receive, MAC, counters
     - ``ingress_port``
     - receive clock
     - shell, beside the PHY pins
   * - parser and key mix
     - ``ingress_port``
     - receive clock
     - shell
   * - verdict packet buffer, descriptors
     - ``ingress_port``
     - receive clock write, clk125 read
     - shell
   * - egress MAC, RGMII transmit
     - ``egress_port``
     - clk125
     - shell
   * - context core: dispatch, four hot-tier banks, engines, reorder
     - ``ctx_core``
     - context clock
     - variant, centre of the die
   * - cold-tier unit: miss table, write-back buffer, tag operations
     - ``cold_unit``
     - context clock
     - variant
   * - SDRAM controller and arbiter
     - ``sdram_subsystem``
     - clk125
     - shell, under banks 0 and 1
   * - QSPI front end
     - ``qspi_front``
     - QSPI SCK
     - shell, bank 6
   * - registers and statistics
     - ``registers``
     - context clock
     - shell
   * - supervisor: clock monitors, resets, heartbeats
     - ``supervisor``
     - 25 MHz oscillator
     - shell

The data formats are in the chapter on data formats, the firewall algorithm
in the firewall chapter, the ordering rules of the context domain in the
coherence chapter, the pins in the pin and bank plan, and the clocks,
crossings and resets in the clock and reset plan.

Data path
---------

The receive MAC writes each frame into its port's 16 KiB packet buffer
while the parser reads the same bytes. At the end of a frame with a good
FCS and length the parser issues a request (one per frame, including frames
that need no lookup) and the buffer commits a descriptor. A frame with a bad
FCS, a runt or a giant is discarded from the buffer and issues nothing.

Requests cross into the context clock. Frames of classes 1 to 5 take their
verdict from the class policy. A class 0 request is compared with the miss
table, parked if its key is being fetched, and otherwise issued to the bank
selected by ``mkey[1:0]``. A hit is updated in the bank. A miss goes to the
cold-tier unit, which reads the set's tag sector and the hot sector of the
matching way, installs it and replays the waiting requests.

Each ingress port has a reorder buffer of 256 slots indexed by the frame's
sequence number. Verdicts leave it in frame order, cross into clk125 and
are paired one to one with the descriptors of the port's packet buffer. The
egress MAC of the partner port sends a passed frame unchanged and skips a
dropped one.

Rates and budgets
-----------------

A minimum frame takes 84 bytes of line time (64 bytes, 8 of preamble and
12 of gap), so one port carries 1.488 M frames a second and four ports
5.952 M. At 93.75 MHz that is 15.75 context-clock cycles a frame. Every bank
accepts one operation a cycle, so one bank alone can take the whole load,
and traffic that maps to one bank never limits the rate.

.. list-table:: SDRAM budget at line rate, half of the lookups missing
   :header-rows: 1

   * - Item
     - Rate
     - Bandwidth
   * - tag sector read, 32 bytes a miss
     - 2.976 M/s
     - 95.2 MB/s
   * - hot sector read, 32 bytes a miss
     - 2.976 M/s
     - 95.2 MB/s
   * - dirty write-back, 32 bytes a miss
     - 2.976 M/s
     - 95.2 MB/s
   * - total
     -
     - 285.7 MB/s
   * - available, 70 percent of 125 MHz x 4 bytes
     -
     - 350 MB/s

The remaining 64 MB/s carries refresh (one auto refresh every 1,953 cycles
of 8 ns, about 0.6 percent of the cycles), allocation and the aging scan.
An allocation writes the tag sector, the hot sector, the key sector and the
two variant sectors (160 bytes), so 0.4 M new connections a second use the
margin. The
aging scan reads one tag sector and up to four hot sectors a set and writes
the tag sector when a way expires, which is 6.3 MB/s for a full pass of
32,768 sets every second and 0.79 MB/s at the reset pass of 8.0 s
(AGE_INTERVAL 22,888 cycles). A higher miss or allocation rate is not lost: misses
queue to the miss-table bound and beyond it the miss-table policy applies,
and every frame it handles is counted.

Latency
~~~~~~~

Latency is measured from the first bit of a frame at the ingress pins to
the first bit at the egress pins. A 1,518-byte frame arrives in 12.21 us
with its preamble and is forwarded only after its FCS has been checked, so
7.79 us remain for the request crossing, the lookup, the verdict crossing
and any wait behind earlier frames of the same port.

.. list-table:: Verdict path of one frame
   :header-rows: 1

   * - Step
     - Worst case
   * - request crossing, rx to context clock
     - 0.06 us
   * - slot allocation, intake and lookup pick, with the other three ports
       ahead (21 cycles)
     - 0.22 us
   * - miss with B = 7 misses ahead, (B + 2) x 789 ns
     - 7.10 us
   * - verdict crossing, context clock to clk125, and egress start
     - 0.08 us
   * - total
     - 7.46 us

Traffic built so that several keys of one set share the low tag of the
tag sector (section Keys that share a low tag of the cold-tier chapter)
makes a miss read up to three more hot sectors in series, each about
405 ns (208 ns of command, 85.3 ns of SDRAM access and 112 ns of return),
so the worst service time of such a miss is about 2,005 ns. With two or
more such misses ahead, (B + 2) x 2,005 ns exceeds the 7.79 us that remain,
and a 1,518-byte frame of another connection on the same port may then get
the deadline verdict. Random keys share a low tag with a chance of
2\ :sup:`-63` per pair, so the bound above holds for them.

The worst service time of one miss is 789 ns, from the cold unit's tag
read command to the data of its hot sector read. The table below derives it
from the cycle counts of the design, with SDRAM cycles of 8 ns and context
cycles of 10.67 ns. A crossing is counted with its first synchronizer edge
a full cycle after the write, which is the case when the two clock edges
coincide.

.. list-table:: Service time of one miss
   :header-rows: 1

   * - Step
     - SDRAM cycles
     - Context cycles
     - Time (ns)
   * - command crossing, write pointer through two ``sdram_clk`` flip-flops
     - 2
     -
     - 16.0
   * - activate decision on the head command, into the pad registers
     - 1
     -
     - 8.0
   * - activate to read command (tRCD)
     - 3
     -
     - 24.0
   * - read command register to the first beat in the capture register:
       output cells 3, CAS latency 3, data window, input cell and capture
       register 3 (as trained in the top-level bench)
     - 9
     -
     - 72.0
   * - seven more beats, the last one written into the read FIFO
     - 7
     -
     - 56.0
   * - read crossing, write pointer through two context flip-flops, and
       the cold unit's response register
     -
     - 3
     - 32.0
   * - one read, unloaded
     - 22
     - 3
     - 208.0
   * - cold unit from the tag data to the hot read command in the command
       FIFO: way compare, entry state, read pick, pick with the entry's set,
       write-back buffer search, hold and hit flags, decision into the
       command register, FIFO write
     -
     - 8
     - 85.3
   * - miss alone, two reads and the cold unit
     - 44
     - 14
     - 501.3
   * - a write to the same bank just activated ahead of each read
       (15-cycle bank busy time less the cycle it leads by), twice
     - 28
     -
     - 224.0
   * - one refresh (tRFC), after the banks are idle
     - 8
     -
     - 64.0
   * - worst service time of one miss
     - 80
     - 14
     - 789.3

The bank busy time of a write (tRCD, seven more beats, tWR and tRP) covers
the write-to-read bus spacing of 8 cycles, and the refresh waits for the
same idle banks, so neither adds further. Refresh comes every 1,900
cycles, so one miss meets at most one. With B misses ahead and two misses
for the frame itself (a dirty eviction and its refetch), the bound B = 7
keeps the verdict path at 7.46 us, below 7.79 us. B is the reset value of
MISS_BOUND.

The aging scan delays misses in two ways. Its reads go ahead of the miss
entries' reads, one at a time, so a miss can find one aging read ahead of
it, at most one unloaded read (208 ns). A miss of the set being scanned
waits in tag-ready until the scan releases the set: a tag read, four OP_AGE
operations of about 11 cycles each with a hot read after each, and the tag
write and its write-done token, about 1.5 us in all. That wait falls on one
set in 32,768 at a time and is not in the derivation above, so the
verdict deadline covers it.

The verdict deadline (DEADLINE, 562 cycles, 5.99 us) covers the whole
verdict path in the context domain. It counts from the request's arrival
stamp, which is the first context-clock cycle in which the port's request
FIFO shows the request to the context core through its synchronized write
pointer, whether or not the request is at the head. The context core
allocates the request's reorder slot with that stamp while the request
still waits in the FIFO, and takes the request from the port only once
its slot is allocated. The deadline therefore also runs while the request
waits behind others in the FIFO, waits in the intake, or waits for its pick
while the cold unit takes no lookup (for example when its 64 request slots
are all in use).

The deadline is applied at the head of each port's reorder buffer. While
the head slot still waits for its verdict, the deadline verdict leaves the
context core exactly DEADLINE + 2 cycles after the stamp. A slot that
becomes the head after its deadline gets its deadline verdict 4 cycles
after the verdict ahead of it, a slot allocated later than DEADLINE − 3
cycles after its stamp gets it 5 cycles after its allocation, and each
cycle in which the port does not take a verdict delays it by one more. The
verdict can leave while the request is still in the FIFO or the intake.
The request is then looked up as usual, its context update completes, and
its engine verdict is counted as late. A request of class 1 to 5 waits in
the same FIFO and intake, so it can also reach its deadline, and its class
verdict is then counted as late. A frame whose verdict is still
missing at its deadline gets the deadline policy, and the deadline bounds
the wait of every frame behind the head as well.

The core allocates at most one slot of a port every second cycle, and a
port's requests are at least 63 context cycles apart, so the allocation
waits only while the reorder is clearing after a restart (16 cycles), and
every request gets the stamp of its own first cycle. Only while the port's
reorder holds all 256 slots can two requests wait for a slot, and the
second is then stamped in the cycle after the first is allocated.

A frame also waits for the frames ahead of it on the same port. With the
deadline as applied, a verdict leaves the context core at most
562 + 2 = 564 cycles (6.02 us) after the stamp, and reaches the egress
6.16 us after the end of its frame. The frame just ahead, if it is
1,518 bytes long and reaches its deadline, starts 6.16 us after its own end
and finishes 12.21 us later. The next 1,518-byte frame ends 12.30 us after
the one ahead, so it starts after its gap 6.16 us after its own end and
crosses in 18.37 us. No standing queue can add to this, because the egress
shortens the gap to 8 bytes whenever the next frame already has its
verdict (see Egress).

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - packet buffer
     - 16 KiB a port
     - 131 us of line time, more than 20 times the deadline
   * - frames in one buffer
     - 256
     - 16 KiB of 64-byte frames
   * - descriptor FIFO, reorder slots, sequence number
     - 256, 256, 8 bits
     - one per frame that the buffer can hold
   * - request FIFO
     - 16 a port
     - the context core takes a port's request every third cycle, 21 times that port's frame rate
   * - miss table
     - 16 entries
     - MISS_BOUND up to 16, reset 7 from the latency derivation above
   * - hot entry
     - 326 bits
     - 256-bit hot sector, 66-bit tag middle part, way, dirty, valid
   * - hot-tier block RAMs
     - 76
     - 19 of 1,024 x 18 bits a bank, 4 banks
   * - hot entry, meter image
     - 326 bits
     - the meter's hot sector is also 256 bits
   * - hot tag
     - 105 bits
     - key bits 116:12, of which 116:105 are held in the hot sector's bits 255:244

The block RAM figures of the requirements stay the targets: 126 for an
image, 42 of them for the hot tier with coherence. The table counts the
DP16KD cells of both images by unit of the requirements, as
``flow/ram_units.py`` prints them from the netlists of ``make synth`` at
commit f62a483. The script fails on a DP16KD cell that matches no unit and
on a netlist without DP16KD, which ``scripts/test_ram_units.sh`` shows in
CI.

.. list-table:: Block RAMs by unit
   :header-rows: 1

   * - Unit
     - Requirements
     - Firewall
     - Meter
   * - RGMII MAC, FIFOs, counters
     - 16
     - 0
     - 0
   * - parser and tuple hash
     - 4
     - 0
     - 0
   * - verdict packet buffer
     - 32
     - 48
     - 48
   * - hot tier with coherence
     - 42
     - 76
     - 76
   * - cold-tier fill and write-back
     - 12
     - 8
     - 6
   * - SDRAM controller and arbiter
     - 4
     - 0
     - 0
   * - firewall or meter engine
     - 8
     - 0
     - 8
   * - host registers, statistics, aging
     - 8
     - 8
     - 8
   * - total
     - 126
     - 140
     - 146

The verdict packet buffer row holds the eight blocks of each port's packet
buffer, its descriptor FIFO and the three blocks of its reorder buffer in
the context core. The cold tier's blocks hold the request store, the meter
engine's hold the flow record queue, and the host row holds the statistics
RAMs.

4,096 hot entries of 326 bits need at least 4,096 x 326 / 18,432 = 72.4, so
73 blocks of 18 Kbit, and 42 cannot hold with the entry as chosen. The
banks use 76 (19 a bank). The hot tier misses the requirements' figure by
34 blocks, and the total misses 126 by 14 in the firewall image and by 20
in the meter image. Both images fit the device's 208.

Interface timing
----------------

Each external interface has one timing budget, in the interface timing
chapter, built from the routed pin delays of the committed seed and the
assumed figures of the parts and the board. ``flow/io_timing.py`` prints it
from a routed netlist. The PHYs run with their receive clock delay on, set
by their strap pins (pin and bank plan), and every RXD and RX_CTL input
passes the centred input delay of its I/O cell. TXC leaves at 82.5
degrees, and the SDRAM runs with ``clk_sdram_out`` at 165 degrees and the
DQ output enable in the I/O cells. Every budget row is met, and the rows
that rest on assumed figures are marked in the interface timing chapter.

Policies and counters
---------------------

.. list-table::
   :header-rows: 1

   * - Condition
     - Verdict
     - Counted as
   * - class 1 to 5 frame (not IPv4, not TCP, fragment, IP options, malformed)
     - POLICY bit of the class
     - reason policy_class
   * - miss table full (MISS_BOUND entries in use)
     - POLICY bit 8, no context update
     - reason policy_miss_full
   * - verdict deadline reached
     - POLICY bit 9, the context update still completes
     - reason policy_deadline, and the late engine verdict as a late verdict
   * - no free way for an allocation
     - POLICY bit 10, no context
     - reason policy_table_full
   * - SDRAM read timeout (engine fault)
     - POLICY bit 11 for every request waiting on the timed-out read
     - reason policy_engine_fault
   * - packet buffer full
     - frame dropped at ingress, no request
     - buffer drops
   * - reorder window full
     - cannot occur: the buffer holds at most 256 frames
     -
   * - bad FCS, runt, giant
     - frame dropped at ingress, no request
     - FCS errors, runts, giants

Fail-open is the reset value for the miss table, the deadline and the
engine fault, so that an overload never cuts the plant network. Table full
is fail-closed, because a connection without a context would be dropped as
no_context later in any case unless pickup is on.

Resets and supervision
----------------------

Every domain has its own reset synchronizer, with asynchronous assertion and
synchronous release, and is held in reset until the PLL has locked. No port
of a crossing accepts a transfer while the logic on either side is in
reset: the writing side sees the FIFO full and the reading side sees it
empty.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What it does
   * - receive clock of port *p*
     - the port's request FIFO, packet buffer and descriptor FIFO restart empty on both sides, the verdict FIFO is drained and the port's epoch advances, so the context core discards verdicts of the old epoch and restarts the port's reorder at sequence 0; the other ports see nothing
   * - clk125
     - the transmit MACs, buffer read sides and the SDRAM controller restart; the context core's outstanding SDRAM reads time out and are reported as an engine fault, which the supervisor answers with a reset of the context domain 20 us after it sees the fault
   * - context clock
     - the context core, the write-back buffer and the SDRAM controller restart, and the ports restart their epochs; the registers, counters and snapshots are kept, the tag clear is skipped, and every connection continues from the context that the SDRAM holds (the engine restart in the interface chapter)
   * - QSPI front end
     - the transfer in progress ends; the request is cleared when CS rises, and the register block never acts on a request it has not seen low since its own reset. The command, address and write data handed to the register block are not cleared by CS and hold until the next request, so a transfer cut after its request acts exactly as sent or not at all
   * - oscillator and PLL
     - every domain is held in reset until the PLL locks again, and both heartbeats stop

The supervisor measures each receive clock against the oscillator in windows
of 10 us (1,250 receive-clock edges expected). A window with fewer than
1,225 or more than 1,275 edges marks the clock as out of range, holds that
port's receive domain in reset and stops its link's heartbeat. It watches
the context engine through the age of the oldest unresolved lookup of each
port, which counts lookups that already had a deadline verdict. An age
above 100 us (9,375 cycles) stops the link's heartbeat. An age fault that
is still present when the link's hold-off ends means a lost lookup, and
the supervisor restarts the engine at once. Requests that wait for the tag
clear count as unresolved, so a hold-off shorter than the clear ends in an
engine restart, which starts the clear again. A stopped context clock, an
engine fault or a loss of PLL lock stops both heartbeats.

The heartbeat is a 10 kHz square wave. A fault is seen within one 10 us
window plus two oscillator cycles of synchronization, and the next half
period of the heartbeat is not started, so the heartbeat stops within 60 us
of a fault, well inside the 1 ms of the specification. The relay driver
releases after 100 us without an edge.

An engine fault holds both links at once, and the supervisor starts the
engine restart 20 us (500 oscillator cycles) after it sees the fault. The
restart resets the ports and drops the frames in their packet buffers, so
it waits for the frames that are already buffered. Each of them leaves
within the 20 us crossing bound of its arrival (section Latency, which
holds for DEADLINE up to its reset value). The requests on the timed-out
read get their engine-fault verdicts one after another in the cycles after
the fault. A request that has had no verdict yet is therefore counted in
counter 18 (reason policy_engine_fault), and a passed frame has started on
its partner port before the restart. A request that already had its
deadline verdict counts the engine-fault verdict as late (counter 22), and
its frame has taken the deadline verdict. A frame being sent is finished
from the packet buffer. The restart still comes before the relays release,
which is at least 50 us after the fault because the heartbeat's last edge
is at most one half period before it.

Bypass recovery
~~~~~~~~~~~~~~~

A bypassed link's PHYs lose their link partners, so their clocks cannot
return by themselves. After the hold-off (HOLDOFF, 1 s) or a PROBE command
the supervisor restarts the heartbeat for a probe window (PROBE_WINDOW, 5 s)
that is long enough for 1000BASE-T autonegotiation. The link returns to
service if both receive clocks are in range at the end of the window and
the context engine is healthy, and is bypassed again otherwise. After an
engine fault, the context domain and the SDRAM controller are reset 20 us
later, and the fault must have cleared before any probe starts. The engine
checks stay active during a probe with their 1 ms limit. A probe never
disturbs the other link.

Egress
------

The egress sends the preamble, SFD and frame, then a gap of 12 bytes. When
the next frame of its ingress port is stored whole and already has its
verdict at the end of a frame, the gap is 8 bytes. A sender 100 ppm faster
than the local oscillator delivers 1.0001 frames for every frame sent with
normal gaps, and the shortened gap sends up to 1.048 frames of minimum size
in the same time, so a backlog always drains and drift never builds a
standing queue.
