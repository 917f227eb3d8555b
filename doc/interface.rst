Interface
=========

The tracker sits in two inline links. Ports 0 and 1 form link A and ports 2
and 3 form link B. A frame received on one port of a link leaves on the
other port of that link, unchanged, or is dropped. A board controller
configures the tracker over QSPI and reads its counters. Each link has a
heartbeat output that keeps its bypass relays open while the link is in
service.

Ports
-----

.. include:: interface_ports.rst

Line ports
----------

Each port is RGMII (version 2.0 timing) at 1000 Mb/s, full duplex. The
receive side accepts frames of 64 to 1,518 bytes (1,522 with one 802.1Q
tag), counted from the destination address to the FCS. Frames with a bad
FCS, runts and giants are dropped and counted. A frame is forwarded only
after its FCS has been checked, and it leaves the partner port with its
bytes and FCS unchanged, in the order in which it arrived.

Which frames pass is set by the engine (the firewall chapter) and by the
policies below. Every frame written into the packet buffer receives exactly
one verdict. A frame that finds its packet buffer full is dropped at once
and counted as a buffer drop.

The egress keeps a gap of 12 bytes between frames, and shortens it to 8
bytes whenever the next frame already has its verdict and is waiting, so
that a sender 100 ppm faster than the local oscillator never builds a
standing queue.

Heartbeats
----------

``heartbeat_a`` and ``heartbeat_b`` are square waves of 10 kHz while their
link is in service. A heartbeat that holds its level for more than 100 us
releases the link's relays, which join the two line jacks of the link. The
tracker stops a heartbeat within 1 ms of a fault in service. The faults,
the hold-off and the probe window are described in the chapter on resets
and supervision.

QSPI protocol
-------------

The board controller is the master, at up to 50 MHz, in SPI mode 0 (SCK
idles low). Every phase uses all four data lines, four bits per SCK rising
edge, most significant nibble first. The tracker samples ``qspi_io`` on the
rising edge and drives it after the falling edge, and it drives the lines
only during the status and read-data phases.

.. list-table:: Transfers
   :header-rows: 1

   * - Phase
     - Write (0x02)
     - Read (0x0B)
   * - command
     - 2 clocks, from the master
     - 2 clocks, from the master
   * - address
     - 6 clocks, 24-bit byte address
     - 6 clocks, 24-bit byte address
   * - data
     - 8 clocks, 32 bits from the master
     - (after the status byte)
   * - dummy
     - 12 clocks
     - 12 clocks
   * - status
     - 2 clocks, from the tracker
     - 2 clocks, from the tracker
   * - read data
     - none
     - 8 clocks, 32 bits from the tracker

The front end raises its request to the register block after the last
address nibble of a read or the last data nibble of a write. The request
crosses into the context clock, and the register block answers with an
acknowledge, which the front end samples at the start of the status phase.
The request is cleared when ``qspi_cs_n`` rises. The register block acts
only on a request that it has seen low since its own reset ended, so a
request that was already high when the reset ended is never acted on.

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - 0xA1
     - ready: a write has been applied, or the read data that follows is valid
   * - 0xA2
     - in reset: the register block is held in reset (board reset or PLL loss) and did nothing
   * - 0xA4
     - refused: unknown command, unmapped or read-only address on a write, or no acknowledge by the status phase

The master must hold ``qspi_cs_n`` low until it has read the status byte.
A transfer cut short before the status byte may or may not have taken
effect, and the master must read back or repeat it. Twelve dummy clocks
(240 ns at 50 MHz) cover the request synchronizer (three context-clock
cycles, 32 ns), one register cycle and the acknowledge synchronizer (two
SCK cycles, 40 ns) with more than a factor of two of margin. A master
running SCK slower gets more margin.

Registers
---------

All registers are 32 bits wide at word-aligned byte addresses. Unlisted
addresses read as 0. A write to a read-only or unlisted address is refused.
The reset values apply after a board reset and after a loss of PLL lock. An
engine restart keeps every register, counter and snapshot.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000000
     - ID
     - RO
     - 0x454C4B54
     - fixed identification value
   * - 0x000004
     - IMAGE
     - RO
     - see contents
     - bits 7:0 format version (1), bit 8 meter image, bit 9 VLAN ID in the key
   * - 0x000010
     - POLICY
     - RW
     - 0x00010B06
     - pass bits, table below
   * - 0x000014
     - DEADLINE
     - RW
     - 562
     - bits 15:0 verdict deadline in context-clock cycles (6.0 us), counted
       from the cycle in which the request is picked for its lookup. The
       reorder head's deadline verdict leaves the context core DEADLINE + 1
       cycles after the slot's allocation (the cycle after the pick), or 4
       cycles after the port's verdict ahead of it if that is later, plus
       any cycles in which the port takes no verdict
   * - 0x000018
     - MISS_BOUND
     - RW
     - 7
     - bits 4:0 miss-table entries that may be in use, 1 to 16
   * - 0x00001C
     - SDRAM_TIMEOUT
     - RW
     - 2000
     - bits 15:0 SDRAM read response timeout in context-clock cycles
   * - 0x000020 + 4s
     - TIMEOUT_s
     - RW
     - firewall defaults
     - bits 14:0 timeout in seconds of TCP state *s*, 1 to 9
   * - 0x000060
     - FLUSH
     - RW
     - 0
     - write bit 0 = 1 to start a flush, refused while the engine is in reset; read bit 0 busy, bit 1 completed since the last start
   * - 0x000064
     - STATUS
     - RO
     - 0
     - bit 0 PLL locked, bits 4:1 receive clock of port 0 to 3 in range, bit 5 link A in service, bit 6 link B in service, bit 7 engine fault, bit 8 flush busy
   * - 0x000068
     - FAULT_CLEAR
     - WO
     - 0
     - write bit 0 = 1 to clear the engine fault after a recovery
   * - 0x000070
     - HOLDOFF
     - RW
     - 1000
     - bits 15:0 bypass hold-off in ms
   * - 0x000074
     - PROBE_WINDOW
     - RW
     - 5000
     - bits 15:0 probe window in ms
   * - 0x000078
     - PROBE
     - WO
     - 0
     - write bit 0 or bit 1 = 1 to probe link A or B now
   * - 0x000080
     - SNAPSHOT
     - WO
     - 0
     - write bit 0 = 1 to copy every counter into its snapshot
   * - 0x000084
     - AGE_INTERVAL
     - RW
     - 22888
     - bits 23:0 context-clock cycles from the start of one aging set scan to the next; 0 stops the scan (32,768 sets take 8.0 s at the reset value)
   * - 0x000088
     - AGE_POSITION
     - RW
     - 0
     - bits 14:0 the next set to scan; a write moves the scan there
   * - 0x00008C
     - AGED
     - RO
     - 0
     - contexts removed by aging, 32 bits, wrapping
   * - 0x000090
     - MDIO_COMMAND
     - RW
     - 0
     - bits 15:0 write data, 20:16 register address, 25:21 PHY address, bit 26 read (1) or write (0), bit 27 side (0 link A, 1 link B). A write starts a frame, and a write while MDIO_STATUS bit 0 is set is refused
   * - 0x000094
     - MDIO_STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 no answer on the last read, bits 31:16 data of the last read
   * - 0x0000A0
     - IRQ_STATUS
     - RW1C
     - 0
     - bits 7:0 event flags, table below. Writing 1 to a bit clears it
   * - 0x0000A4
     - IRQ_ENABLE
     - RW
     - 0
     - bits 7:0 enable of the matching IRQ_STATUS bit
   * - 0x000100 + 0x100p + 8i
     - COUNTER_p_i
     - RO
     - 0
     - 64-bit snapshot of counter *i* of port *p*, low word first

.. list-table:: POLICY bits (1 passes the frame)
   :header-rows: 1

   * - Bit
     - Policy
     - Reset
   * - 1
     - not IPv4
     - 1
   * - 2
     - IPv4, not TCP
     - 1
   * - 3
     - fragment
     - 0
   * - 4
     - IPv4 options
     - 0
   * - 5
     - malformed
     - 0
   * - 8
     - miss table full
     - 1
   * - 9
     - verdict deadline
     - 1
   * - 10
     - table full (no free way)
     - 0
   * - 11
     - engine fault
     - 1
   * - 16
     - pickup enable (not a pass bit)
     - 1

A request takes the class pass bits and ``pickup_enable`` in the cycle it
enters the context domain, when the context core takes it from its port's
request FIFO. It keeps these values through the banks, the miss table and
its replay after a fill, so the decision to allocate a way on pickup and
the engine's verdict always use the same value. The other settings are
read where they are used, and a request already in the context domain
when one of them changes may see either value.

.. list-table:: Where a request reads its settings
   :header-rows: 1

   * - Setting
     - Read
   * - POLICY bits 5:1 and 16
     - when the request enters the context domain
   * - TIMEOUT_s
     - by the engine when it evaluates the request
   * - POLICY bits 8, 10 and 11, MISS_BOUND, SDRAM_TIMEOUT
     - by the cold-tier unit when it admits the miss or gives the verdict
   * - POLICY bit 9, DEADLINE
     - by the context core's deadline check while the request waits

.. list-table:: Counters of each port
   :header-rows: 1

   * - Index
     - Counter
     - Clock
   * - 0
     - frames received with good FCS and length
     - receive
   * - 1
     - FCS errors
     - receive
   * - 2
     - runts
     - receive
   * - 3
     - giants
     - receive
   * - 4
     - frames dropped on a full packet buffer
     - receive
   * - 5
     - frames transmitted on the partner port
     - transmit
   * - 6
     - verdicts pass
     - context
   * - 7
     - verdicts drop
     - context
   * - 8 + r
     - verdicts with reason *r*, 0 to 13
     - context
   * - 22
     - engine verdicts that arrived after a deadline verdict
     - context
   * - 23
     - verdicts discarded for an old epoch
     - context

The counters of one SNAPSHOT write are taken one after another, not at one
instant, within 1 us of the write (2 us if the previous SNAPSHOT write was
less than 1 us earlier), and reads return them from then on.

MDIO
----

The register block contains an IEEE 802.3 clause 22 management master for
the four PHYs. Link A's PHYs (ports 0 and 1) share ``mdc_left`` and
``mdio_left``, and link B's PHYs (ports 2 and 3) share ``mdc_right`` and
``mdio_right``. One frame sequencer serves both sides, and MDIO_COMMAND
bit 27 selects the pair that a frame uses. The other side's MDC stays low
and its MDIO stays released for the whole frame. When no frame is running
both MDC pins are low and both MDIO pins are released to their pull-ups.

A write to MDIO_COMMAND starts one frame. MDIO_STATUS bit 0 is set from
the cycle after the register cycle of that write until the frame ends. A
write to MDIO_COMMAND while the bit is set is refused with status 0xA4 and
changes nothing, like a write to a read-only register, so the host must
poll the busy bit or wait for the MDIO interrupt before the next command.
MDIO_COMMAND reads back the last accepted command.

.. list-table:: Frame, first bit first
   :header-rows: 1

   * - Field
     - Bits
     - Read
     - Write
   * - preamble
     - 32
     - ones, from the tracker
     - ones, from the tracker
   * - ST
     - 2
     - 01
     - 01
   * - OP
     - 2
     - 10
     - 01
   * - PHYAD
     - 5
     - MDIO_COMMAND bits 25:21, most significant bit first
     - same
   * - REGAD
     - 5
     - MDIO_COMMAND bits 20:16, most significant bit first
     - same
   * - TA
     - 2
     - released by the tracker, the PHY drives the second bit 0
     - 10, from the tracker
   * - data
     - 16
     - from the PHY, most significant bit first
     - MDIO_COMMAND bits 15:0, most significant bit first

MDC is the context clock divided by 40, with 20 cycles high and 20 low.
The tracker changes MDIO at the falling edge of MDC, and the PHY takes it
at the rising edge. The tracker takes the PHY's bits at the rising edge
too. MDIO passes a two-flip-flop synchronizer, and the bit is taken from
the synchronizer at the clock edge that raises MDC, so the value used is
the level of the pin two to three context-clock cycles (21 to 32 ns)
before MDC rises at the flip-flop. A PHY may drive its bit up to 300 ns
after the rising edge, which leaves 127 ns to the next rising edge.

.. list-table:: MDIO timing at a 93.75 MHz context clock
   :header-rows: 1

   * - Parameter
     - Context-clock cycles
     - Time
   * - MDC period
     - 40
     - 426.7 ns (2.34 MHz)
   * - MDC high, MDC low
     - 20
     - 213.3 ns
   * - MDIO from the tracker, setup and hold at the MDC rising edge
     - 20
     - 213.3 ns
   * - MDIO sampling point, before the MDC rising edge
     - 2 to 3
     - 21 to 32 ns
   * - frame, MDIO_STATUS busy
     - 2,561
     - 27.3 us

The figures are at the FPGA's flip-flops. The MDC and MDIO pads and the
board add their own delays, which are small against these margins.

A read records its result in MDIO_STATUS when the frame ends. Bit 1 (no
answer) is set when the second turnaround bit is high, which means that
no PHY at that address drove the line and the pull-up held it. Bits 31:16
hold the 16 data bits taken from the line in either case, so a read
without an answer returns 0xFFFF. A write leaves bits 31:16 and bit 1 as
they were. A reset of the context domain stops a frame at once, releases
both MDIO pins and drives both MDC pins low. A PHY that was sending read
data at that instant keeps its output until MDC runs again, so the host
should repeat the interrupted command, whose preamble clocks the PHY back
to idle.

Interrupt
---------

``host_irq`` is high while any bit of IRQ_STATUS is set together with its
IRQ_ENABLE bit, and low otherwise. It is a level, driven from a register in
the context clock one cycle after IRQ_STATUS changes. An event sets its
IRQ_STATUS bit whether or not it is enabled, and the bit stays set until
the host writes 1 to it. An event in the same cycle as the clearing write
sets the bit again. A reset of the context domain clears IRQ_STATUS and
IRQ_ENABLE, and an engine restart keeps them.

.. list-table:: IRQ_STATUS bits
   :header-rows: 1

   * - Bit
     - Event
     - Detected as
   * - 0
     - link A left service (heartbeat stopped, relays bypassing)
     - STATUS bit 5 falls
   * - 1
     - link B left service
     - STATUS bit 6 falls
   * - 2
     - engine fault
     - STATUS bit 7 rises
   * - 3
     - a policy verdict was given on any port
     - a verdict with reason 6 to 10 is handed to its port
   * - 4
     - a receive domain entered reset
     - the frame path of any port enters reset, for any cause (a receive clock out of range, a receive-domain reset, a reset of ``clk125`` or of the context clock); a port already in reset when the register block leaves reset is no event
   * - 5
     - a statistics counter passed 2^63
     - a fold carries a count from below 2^63 to 2^63 or above
   * - 6
     - MDIO command done
     - MDIO_STATUS bit 0 falls
   * - 7
     - flush completed
     - FLUSH bit 1 rises

The STATUS bits come from the supervisor through two-flip-flop
synchronizers, so their events are seen in IRQ_STATUS at most four
context-clock cycles after the supervisor's register changes. The other
events arise in the context clock and set their bit within two cycles.

What is seen at the ports
-------------------------

Wherever two requests can meet on one context, the outcome is given in the
coherence chapter. At the ports this means:

* the frames of one ingress port leave in arrival order, each with its own
  verdict;
* the updates of one ingress port to one context are applied in arrival
  order;
* two ports updating one context within the forwarding window commit in
  an order that is free, and the verdicts are those of that commit order;
* a flush completes only after every dirty context has reached the SDRAM.

Engine restart
--------------

The supervisor restarts the context engine after an engine fault or a lost
lookup, and a reset of the context domain alone restarts it in the same way.
The host registers, the counters and their snapshots keep their values. The
engine loses every context update that was still in the hot tier or in the
write-back buffer, and every frame that was buffered, requested or given a
verdict and not yet sent, without counting it. Good frames that arrive while
a port restarts are counted in counter 4.

After the restart a connection sees the context that the SDRAM holds, which
is its state at its last eviction or flush, or no context if it was never
written back. A connection whose allocation wrote its tag sector but whose
hot sector was never written back keeps its way valid, so its set has one
free way fewer. Its next segments are judged against that context, so a
connection whose later updates were lost may have segments dropped as out
of window, and a connection with no context is dropped (reason 4) unless
pickup is on. The ports restart their epochs and sequence numbers, so no
verdict of a request from before the restart is given to a frame after it.

A flush that a restart cuts short never reads as completed, and a FLUSH
write while the engine is in reset is refused (0xA4). The host must start
the flush again once the restart has ended.
