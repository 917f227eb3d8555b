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
the hold-off and the probe window are described in the sections
Resets and supervision and Bypass recovery of the specification, and in
the supervisor section of the shell chapter.

QSPI protocol
-------------

The board controller is the master, at up to 50 MHz, in SPI mode 0 (SCK
idles low). Every phase uses all four data lines, four bits per SCK clock,
most significant nibble first. The master drives its nibbles after the
falling edge and the tracker samples them on the rising edge. The tracker
drives its own nibbles after the rising edge of their clock, and the master
must sample them on the falling edge that ends that clock, half a cycle
later than in SPI mode 0 (the late-sampling option of common QSPI masters).
The tracker drives the lines only during the status and read-data phases,
and releases them as soon as ``qspi_cs_n`` rises.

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

All registers are 32 bits wide at word-aligned byte addresses and are held
in the register block, in the context clock. A read has no side effect.
Unlisted and unaligned addresses read as 0, and so do the bits that a
register does not list. A write to a read-only, unlisted or unaligned
address is refused (0xA4) and changes nothing. A write takes effect in one
register cycle, so every field of a register changes at the same edge, and
the ready status of the write is sent only after that edge. The reset
values apply after a board reset and after a loss of PLL lock. An engine
restart and a reset of the context domain alone keep every register,
counter and snapshot, with the exceptions given for FLUSH and AGE_POSITION.

An access to the variant window (0x001000 to 0x001FFC) is passed from the
register block to the context core one cycle after it is taken, and the
answer is sent to the host when the context core acknowledges it. An
access that has no acknowledge eight context-clock cycles after it was
passed is refused (0xA4) and reads 0. This adds at most 86 ns to the
register cycle, which the twelve dummy clocks still cover.

.. list-table:: Access types
   :header-rows: 1

   * - Type
     - Read
     - Write
   * - RO
     - the value
     - refused
   * - RW
     - the stored value, unless the register's row gives another
     - accepted, unless the register's row gives a refusal
   * - WO
     - 0
     - accepted, acts on the bits set
   * - RW1C
     - the value
     - accepted, clears the bits written as 1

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
     - 0x00000202 (firewall image), 0x00000302 (meter image)
     - bits 7:0 format version (2: the 117-bit key with the spread VLAN ID, Data formats chapter), bit 8 meter image, bit 9 VLAN ID in the key (1 in both images)
   * - 0x000010
     - POLICY
     - RW
     - 0x00010B06
     - pass bits, table below. The other bits read 0 and ignore writes
   * - 0x000014
     - DEADLINE
     - RW
     - 562
     - bits 15:0 verdict deadline in context-clock cycles (6.0 us), counted
       from the first cycle in which the port's request FIFO shows the
       request to the context core. The reorder head's deadline verdict
       leaves the context core DEADLINE + 2 cycles after that cycle, or 5
       cycles after the slot's allocation, or 4 cycles after the port's
       verdict ahead of it, whichever is latest, plus any cycles in which
       the port takes no verdict
   * - 0x000018
     - MISS_BOUND
     - RW
     - 7
     - bits 4:0 miss-table entries that may be in use, 1 to 16. A write of
       0 stores 1 and a write above 16 stores 16, and reads return the
       stored value
   * - 0x00001C
     - SDRAM_TIMEOUT
     - RW
     - 2000
     - bits 15:0 SDRAM read response timeout in context-clock cycles
       (21.3 us)
   * - 0x000024 to 0x000044
     - TIMEOUT_s
     - RW
     - table below
     - bits 14:0 idle timeout in seconds of TCP state *s* (1 to 9) at
       0x000020 + 4\ *s*
   * - 0x000060
     - FLUSH
     - RW
     - 0
     - write bit 0 = 1 to start a flush, or to start it again from the
       first entry while one runs. A write is refused while the engine is in
       reset. Read bit 0 busy, bit 1 completed since the last start. Both
       bits are cleared by an engine restart
   * - 0x000064
     - STATUS
     - RO
     - 0
     - bit 0 PLL locked, bits 4:1 receive clock of port 0 to 3 in range,
       bit 5 link A in service, bit 6 link B in service, bit 7 engine fault
       (the context core's fault, or the supervisor's fault hold, which also
       covers the restart for a lost lookup), bit 8 flush busy
   * - 0x000068
     - FAULT_CLEAR
     - WO
     - 0
     - write bit 0 = 1 to clear the engine fault after a recovery. The
       engine restart that follows every fault also clears it, so the links
       return after the hold-off without a FAULT_CLEAR write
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
     - bits 23:0 context-clock cycles from the start of one aging set scan
       to the next. 0 stops the scan. 32,768 sets take 8.0 s at the reset
       value
   * - 0x000088
     - AGE_POSITION
     - RW
     - 0
     - bits 14:0 the next set to scan. A write makes the written set the
       next one. An engine restart returns it to 0
   * - 0x00008C
     - AGED
     - RO
     - 0
     - contexts removed by aging, 32 bits, wrapping
   * - 0x000090
     - MDIO_COMMAND
     - RW
     - 0
     - bits 15:0 write data, 20:16 register address, 25:21 PHY address,
       bit 26 read (1) or write (0), bit 27 side (0 link A, 1 link B). A
       write starts a frame, and a write while MDIO_STATUS bit 0 is set is
       refused. A read returns the last accepted command
   * - 0x000094
     - MDIO_STATUS
     - RO
     - 0
     - bit 0 busy, bit 1 no answer on the last read, bits 31:16 data of the
       last read
   * - 0x0000A0
     - IRQ_STATUS
     - RW1C
     - 0
     - bits 8:0 event flags, table below
   * - 0x0000A4
     - IRQ_ENABLE
     - RW
     - 0
     - bits 8:0 enable of the matching IRQ_STATUS bit
   * - 0x000100 + 0x100\ *p* + 8\ *i*
     - COUNTER_p_i
     - RO
     - 0
     - 64-bit snapshot of counter *i* (0 to 23) of port *p* (0 to 3), low
       word at the address and high word at the address + 4
   * - 0x001000 to 0x001FFC
     - variant window
     - image
     - image
     - the meter's registers (Meter engine, section Registers); the
       firewall image reads 0 and refuses every write here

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

.. list-table:: TIMEOUT_s reset values (the firewall's defaults)
   :header-rows: 1

   * - *s*
     - State
     - Address
     - Reset (s)
   * - 1
     - SYN_SENT
     - 0x000024
     - 120
   * - 2
     - SYN_SENT2
     - 0x000028
     - 120
   * - 3
     - SYN_RECV
     - 0x00002C
     - 60
   * - 4
     - ESTABLISHED
     - 0x000030
     - 7,200
   * - 5
     - FIN_WAIT_0
     - 0x000034
     - 120
   * - 6
     - FIN_WAIT_1
     - 0x000038
     - 120
   * - 7
     - LAST_ACK
     - 0x00003C
     - 30
   * - 8
     - TIME_WAIT
     - 0x000040
     - 120
   * - 9
     - CLOSE
     - 0x000044
     - 10

Each setting is read where it is used, at the point given below.

.. list-table:: Where each setting is read
   :header-rows: 1

   * - Setting
     - Read
   * - POLICY bits 5:1 and 16
     - when the request enters the context domain, and kept with the
       request through the banks, the miss table and its replay
   * - TIMEOUT_s
     - by the engine when it evaluates the request, and by the aging scan
       when it judges a way
   * - POLICY bits 8, 10 and 11, MISS_BOUND, SDRAM_TIMEOUT
     - by the cold-tier unit when it admits the miss or gives the verdict
   * - POLICY bit 9, DEADLINE
     - by the reorder's deadline check in every cycle while the request
       waits
   * - AGE_INTERVAL
     - by the aging scan in every cycle while it waits to start the next
       set
   * - AGE_POSITION
     - by the aging scan when it starts the next set
   * - HOLDOFF, PROBE_WINDOW
     - by the supervisor, which takes a new value when two successive
       samples agree and loads it into a link's timer when the link enters
       bypass (HOLDOFF) or a probe (PROBE_WINDOW). A loss of lock starts
       the hold-off with the value written before it

Counters
--------

Each port has 24 counters of 64 bits. The host reads them only through
their snapshot, which a SNAPSHOT write refreshes. The verdict reasons are
those of the data formats chapter.

.. list-table:: Counters of each port
   :header-rows: 1

   * - Index
     - Counter
     - Clock
     - Cleared by
   * - 0
     - frames received with good FCS and length
     - receive
     - register block reset, receive domain reset
   * - 1
     - FCS errors
     - receive
     - register block reset, receive domain reset
   * - 2
     - runts
     - receive
     - register block reset, receive domain reset
   * - 3
     - giants
     - receive
     - register block reset, receive domain reset
   * - 4
     - good frames refused by the packet buffer (no room, 256 frames held,
       or the request FIFO full), or ending while the port restarts
     - receive
     - register block reset, receive domain reset
   * - 5
     - frames transmitted on the partner port
     - transmit
     - register block reset
   * - 6
     - verdicts pass
     - context
     - register block reset
   * - 7
     - verdicts drop
     - context
     - register block reset
   * - 8 + r
     - verdicts with reason *r*, 0 to 13
     - context
     - register block reset
   * - 22
     - engine or class verdicts that arrived after a deadline verdict
     - context
     - register block reset
   * - 23
     - verdicts discarded for an old epoch
     - context
     - register block reset

The receive domain of a port is reset while the PLL is unlocked, during
the start-up hold and while its receive clock is out of range, so counters
0 to 4 of a port restart from zero after every such event. The snapshot
keeps the values of the last sweep until the next SNAPSHOT write. Until
the first sweep after a register block reset, every counter reads 0.

A SNAPSHOT write starts a sweep in which every counter is taken, one after
another, between 2 and 49 context-clock cycles after the register cycle of
the write. The new snapshot is returned by every read whose register cycle
comes 52 or more cycles after that of the SNAPSHOT write (555 ns). Until
then a read returns the previous snapshot in full. A SNAPSHOT write during
a sweep starts one more sweep when the first ends, so its snapshot is
complete within 104 cycles (1.11 us).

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
they were. A register block reset stops a frame at once, releases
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
sets the bit again. A register block reset clears IRQ_STATUS and
IRQ_ENABLE, and an engine restart or a reset of the context domain alone
keeps them.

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
     - the frame path of a port entered reset
     - the frame path of any port enters reset, for any cause (its receive
       domain reset, a reset of ``clk125`` or of the context domain, an
       engine restart). A port already in reset when the register block
       leaves reset is no event
   * - 5
     - a statistics counter passed 2^63
     - a fold carries a count from below 2^63 to 2^63 or above
   * - 6
     - MDIO command done
     - MDIO_STATUS bit 0 falls
   * - 7
     - flush completed
     - FLUSH bit 1 rises
   * - 8
     - variant event (meter image: a flow record is waiting)
     - the record queue goes from empty to not empty

The STATUS bits come from the supervisor through two-flip-flop
synchronizers, so their events are seen in IRQ_STATUS at most four
context-clock cycles after the supervisor's register changes. The other
events arise in the context clock and set their bit within two cycles.

When a receive clock stops, the supervisor resets that receive domain at
the end of its next 10 us window, and the receive reset, which needs no
receive edge, puts the port's context and transmit sides into reset at
once. The frame path is therefore in reset, and bit 4 is set, within
11 us of the clock's last edge, while the clock is still stopped
(``supervisor_rxc_stop``).

Concurrent requests
-------------------

Wherever two requests can meet on one address or resource, the outcome is
given below, or the order is stated to be free. Where it is free, each of
the outcomes listed can occur, and a testbench must accept any of them.
The rules inside the context domain behind these outcomes are in the
coherence chapter.

Both directions of one connection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions of a connection share one key, one context and one hot
entry. The bank applies every update to the newest copy of the entry,
taken from its pipeline or its block RAM, so no update is lost at any
spacing of the two requests. The updates to one context commit in the
order in which their requests pass the context core's lookup register,
and each frame's verdict is the engine's verdict on the context as the
updates committed before it left it.

The requests of one port pass the lookup register in the order of their
frames. The lookup register takes the ports' requests in turn, so between
two ports the order is free for requests that wait in the context domain
at the same time. A request that enters the context domain after the other
port's request has passed the lookup register commits after it. In the
firewall the free order can change a verdict, for example a SYN-ACK
committed before its SYN is dropped with reason no_context.

``same_entry_spacing`` (both orders, 0 to 24 byte times apart),
``model_forwarding_window`` and ``hammer_shared_entries`` show this. The
scoreboard applies each evaluation to the reference image in the design's
commit order and checks each port's own order.

Requests of one key while it misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A key that misses gets one miss-table entry, and every later request of
that key, from either port, waits on it in the order of the lookup
register. After the fill they are evaluated in that order before any
request that arrives later, including one that arrives during their
replay. A miss that finds no way settles its waiting requests in order,
allocating a way for the first one that may allocate (a SYN alone, or an
ACK alone with pickup on), so every waiting request gets exactly one
verdict and none starts a miss of its own. ``model_replay_same_port``,
``model_replay_joiner``, ``model_racing_miss_order``,
``model_fence_placement`` and ``model_settle_queue`` show this.

A new miss finds the miss table full when MISS_BOUND entries are in use.
Its request then gets the miss-full verdict (reason 7, POLICY bit 8) and
its context is not changed, while requests of keys that already have an
entry still join them. A request that is still unresolved when its
deadline passes gets the deadline verdict (reason 8, POLICY bit 9) at the
cycle given for DEADLINE, and its evaluation still updates the context
when its fill arrives. An evaluation that reaches the
reorder in the same cycle as the deadline verdict, or later, is counted in
counter 22 and does not change the frame's verdict. ``miss_full_deadline``
shows both. The ``miss_queue_backlog`` cases build a backlog of missing
lookups during an engine restart and during a loss of lock, and show that
counters 16 and 22 of each port then grow by the same amount.

Two keys on one hot entry or one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests of the key that holds a hot entry go on hitting while another key
of the same entry or set misses. The victim is read at the fill, so it is
written back with every update committed before the fill, and a request of
the victim key after the fill misses and finds those updates. A second
missing key of the same entry starts its own SDRAM reads at once.

Two keys that miss on one set at the same time and may both allocate take
two different ways. Which key takes the lower way is free. A key finds the
set full, and gets the table-full verdict (reason 9, POLICY bit 10), only
when all four ways are valid in the set's tag sector.
``hot_index_two_keys``, ``hot_index_three_keys``,
``model_victim_at_fill``, ``evict_refetch`` and
``model_allocate_same_set`` show this.

Keys of one set that share a low tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keys whose mixed keys agree in bits 77:0 share a hot entry, a set and the
low tag that the tag sector holds, and differ only in the high tag (bits
116:78). Up to four of them live in one set, and each request of such a
key is evaluated on its own context, whatever the order of the ways and
whatever the other keys' misses, fills, evictions, write-backs, aging frees
and, in the meter image, totals moves and record reads do at the same time.
A set never holds two valid ways of one key. A key that has no way
allocates the lowest invalid way, as any other key, and a key that may
allocate when the four ways hold other keys gets the table-full verdict.
A way freed by the scan and allocated by another key never brings back the
freed key's context. The outcome of each case equals the reference model's.
``vlan_tag_bits_pair``, ``low_tag_pair_vlan``, ``low_tag_pair_high``,
``low_tag_four_keys``, ``low_tag_freed_way``, their meter cases,
``model_search_past_other_way`` and ``model_freed_way_other_key`` show
this.

Write-back and refetch of one sector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dirty context that is evicted and requested again before its write has
reached the SDRAM is answered from the write-back buffer with its newest
copy. Two writes of one sector reach the SDRAM in the order in which they
were placed, and a freed way's writes reach it before those of a key that
allocates the way again. ``model_refetch_write_back`` shows the buffer
answers (7 in the case), and the cold-tier unit test shows them with writes
held for 150 cycles.

Aging and traffic on one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aging scan judges each valid way of a set by the newest copy of its
context. A connection whose context is hot is judged in the bank, in one
operation that also removes the entry when it has expired, so a frame of
that connection meets the scan in one of two ways, and the order is free:

.. list-table::
   :header-rows: 1

   * - Frame reaches the bank
     - Outcome
   * - before the scan's operation on the entry
     - the frame is evaluated on the context and refreshes its last-seen
       time, and the way stays valid
   * - after the scan removed the entry
     - the frame misses, waits until the set's tag write has reached the
       SDRAM, finds no way and is settled as a connection with no context,
       or allocates a new way when it may

A miss of the set that has read its tag sector is served before the scan
takes the set, and misses that come later wait until the scan has written
the tag sector. AGED counts one for each way that the scan frees.
``model_aging_hot_hit``, ``model_aging_miss_tag_read`` and
``aging_mid_traffic`` show this.

Flush and traffic
~~~~~~~~~~~~~~~~~

A flush writes every dirty hot entry back and keeps it in the hot tier.
Lookups go on during a flush. A context that an update changes after the
flush has passed its entry is dirty again when the flush completes, so the
SDRAM holds every committed update only when no frame arrives and no
request is in flight from the FLUSH write until FLUSH bit 1 is set. FLUSH
bit 0 falls when every entry has been passed, no miss is outstanding, the
write-back buffer is empty and the aging scan holds no set, so under heavy
traffic a flush completes at the first moment that no miss is outstanding.
A FLUSH write during a flush starts the pass again from the first entry,
and one completion is reported for both. ``hammer_shared_entries`` flushes
during traffic and every case ends with a flush of quiet ports and the
image compare.

Host writes and the settings in use
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host write of a setting takes effect at the edge that ends its register
cycle. Each setting is read at the point given in the table of settings
above, so a request already in the context domain when a setting changes
may see either value, except that POLICY bits 5:1 and 16 never change for
a request once it has entered. A frame whose last byte arrives after the
master has read the ready status of the write is always judged with the
new value, because its request is formed only at the end of the frame.
Lowering MISS_BOUND below the number of entries in use releases no entry,
and new misses are refused until fewer entries than the new bound are in
use. A new DEADLINE applies at once to the requests that already wait. An
AGE_POSITION write while the scan holds a set lets that set finish and
makes the written set the next one, and an AGE_INTERVAL below the time
already waited starts the next set at once. ``registers_policy`` changes
POLICY under traffic, ``pickup_mid_stream`` turns pickup on while unknown
connections stream, and the aging cases move the stopped scan with
AGE_POSITION and start it with AGE_INTERVAL.

Flow records and the host
~~~~~~~~~~~~~~~~~~~~~~~~~

In the meter image the aging scan queues flow records while the host reads
and pops them (Meter engine, section Registers). A record is queued at the
edge that ends the cycle of its last word. A RECORD_POP write takes
effect at the edge that ends the cycle in which the access reaches the
context core, and every read of the window takes its value at that edge.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a record queued while the host reads RECORD_0 to RECORD_15
     - the record goes behind the head, and the words read are those of
       the head record
   * - a record queued at the edge of a read of RECORD_STATUS, RECORDS or
       a RECORD_w of the empty queue
     - the read gives the value from before the record
   * - a record queued at or before the edge of the pop that takes the last
       record
     - the queue never reads empty, and no variant event is raised
   * - a record queued after the pop of the last record
     - the variant event is raised
   * - a RECORD_POP repeated after its transfer was cut before the status
       byte
     - refused if the first write had taken effect, because the head then
       has another number
   * - a pop while the scan waits for room
     - ``record_room`` rises at the edge of the pop when four places are
       then free

The host must therefore read RECORD_STATUS after its last pop before it
waits for the variant event. ``tb_meter_records`` shows each of these on
the register block alone. No top-level test runs the meter image.

Counters, snapshots and clears
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event is counted by its pre-counter in the statistics block two
context-clock cycles after a verdict handshake, and three to five cycles
after a receive or transmit event in its own clock. An event counted
before the register cycle of a SNAPSHOT write is in that snapshot, one
counted more than 49 cycles after it is not, and for one counted in
between the order is free, so it is in this snapshot or only in the next.
Outside a clear, no event is lost or counted twice. The low and high words
of a counter are two reads, and they belong to one snapshot unless a
SNAPSHOT write ends a sweep between them, so the host must not write
SNAPSHOT between the two reads.

While a receive domain reset clears counters 0 to 4 of its port, the
events that reach them are discarded, except in the last cycle of the
clear, where they are counted after it. An event of a frame that ended
just before its receive domain entered reset may therefore be lost. The
clear changes the snapshot only at the next SNAPSHOT write.
``tb_statistics`` checks snapshots during traffic, reads during a sweep,
a second SNAPSHOT write during a sweep and receive clears of seven cycles
and of one cycle while every counter counts, and ``tb_statistics_reset``
checks counting from the first cycle after a register block reset.

A transmit reset, including a loss of lock that stops the clocks, clears
TX_CTL at once, so no byte of the frame being sent leaves the pins after
it (Clock and reset plan, section Transmit pins in reset). A frame of
which at most the last four bytes leave the pins after a register block
reset began may or may not be counted in counter 5 after that reset.

Engine restart and requests in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supervisor restarts the context engine 20 us after it sees an engine
fault and at once after a lost lookup, and a reset of the context domain
alone restarts it in the same way. The restart resets the context core, the
frame path of every port (its request FIFO, packet buffer accounting,
descriptor and verdict FIFOs) and the SDRAM subsystem. The receive MACs
keep running. The host registers, the counters and their snapshots keep
their values, except FLUSH and AGE_POSITION.

.. list-table:: Requests in flight at an engine restart
   :header-rows: 1

   * - Request
     - Outcome
   * - frame buffered, requested, waiting on a miss or given a verdict and
       not yet sent
     - lost with no verdict and no count
   * - frame being sent
     - finished from the packet buffer
   * - frame ending while its port restarts
     - refused and counted in counter 4
   * - request waiting on the timed-out read, no verdict yet
     - gets the engine-fault verdict (POLICY bit 11, reason
       policy_engine_fault) and is counted in counter 18 before the
       restart. With bit 11 set its frame leaves on the partner port
   * - request waiting on the timed-out read, after its deadline verdict
     - its engine-fault verdict is late and counted in counter 22 before
       the restart. Its frame has taken the deadline verdict
   * - request whose frame has left on its deadline verdict, still
       unresolved at the restart
     - its update and its late verdict are lost
   * - SDRAM read in flight
     - its answer never reaches the restarted cold-tier unit, because the
       SDRAM controller restarts with it
   * - hot entry updated since its last write-back, write-back buffer
       entry, SDRAM write not yet issued
     - lost
   * - SDRAM write burst under way
     - finished, with its precharge, before the SDRAM controller enters
       reset (at most 17 ``clk125`` cycles after the restart reaches it);
       the sector holds all eight words of the write
   * - flush
     - cut short, never reads as completed, and a FLUSH write is refused
       while the engine is in reset
   * - aging set between its tag read and its tag write
     - abandoned, and the scan starts again at set 0. A way that AGED
       counted but whose tag write had not reached the SDRAM stays valid
       and is counted again when a later pass frees it
   * - allocation whose tag sector was written but whose context was never
       evicted
     - the way stays valid with the allocation's hot sector in state NONE
       until the aging scan's first visit of its set, which frees it and
       counts it in AGED (``restart_ways_aged``). The allocation writes the
       hot sector ahead of the tag sector, so a valid way never holds an
       unwritten hot sector

After the restart a connection sees the context that the SDRAM holds,
which is its state at its last eviction or flush, or no context if it was
never written back. Its next segments are judged against that context, so
a connection whose later updates were lost may have segments dropped as
out of window, and a connection with no context is dropped (reason 4)
unless pickup is on. The ports restart their epochs and sequence numbers,
so no verdict of a request from before the restart is given to a frame
after it. The tag sectors are not cleared after a restart.

``engine_restart_keeps`` shows the kept registers, counters and SDRAM
contexts, with a context reset both with the ports quiet and 1.7 us after
eight SYNs, and a supervisor restart. ``reset_clk125`` and
``supervisor_sdram_stall`` show reads in flight timing out and the restart
that follows. ``restart_write_burst`` restarts the engine two SDRAM clock
edges after a hot sector's write command and checks every word of that
sector against the write-back's data, not against the SDRAM model's image
at the restart.

Receive domain reset and the other ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one port's receive domain restarts that port's frame path on
all three of its clocks. Its frames that were buffered, requested or given
a verdict and not yet sent are lost without a count, a frame being sent
is finished, its counters 0 to 4 restart from zero and its epoch
advances. The other three frame paths, the context engine and the SDRAM
are not touched, so the partner port goes on sending the frames of the
other direction. ``reset_rx_each``, ``reset_rx_idle_port`` and
``supervisor_rxc_stop`` show this, with a frame and a host read in the
first cycle after the reset.

Host access and resets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - a transfer during a register block reset (board reset, loss of lock)
     - answered 0xA2 and not acted on
   * - a request that is high when the register block leaves reset
     - never acted on
   * - a transfer during an engine restart or a reset of the context
       domain alone
     - acted on as usual. A FLUSH write is refused (0xA4), and an
       AGE_POSITION write is lost, because the scan restarts at set 0
   * - ``qspi_cs_n`` rising before the request is raised, at the SCK rising
       edge after the last address nibble of a read or the last data nibble
       of a write
     - the transfer never acts
   * - ``qspi_cs_n`` rising after the request is raised and before the
       status byte
     - the transfer acts exactly as sent or not at all, and the master must
       read back or repeat it. The command, address and write data handed
       to the register block are loaded at the SCK edge that raises the
       request and held until the next request, since CS clears only the
       request, the shift registers and the handshake. A cut read therefore
       never writes, and a cut write lands only as the write that was sent
   * - a write acknowledged before a register block reset
     - reports ready, and the reset then returns the register to its
       reset value

``reset_qspi_cs`` cuts writes in the address, the data, the dummy clocks
and the status byte, and reads in the command, the status byte and the
data, during traffic, and ``tb_host_port`` checks a transfer during a
register block reset and a request high at its end. No test writes FLUSH
or AGE_POSITION while the engine alone is in reset.

MDIO, probe and interrupt commands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An MDIO_COMMAND write while a frame runs is refused (0xA4), leaves
MDIO_COMMAND and MDIO_STATUS unchanged and does not disturb the frame. A
write in the register cycle after busy falls is accepted. This is shown by
``mdio_read_write``, ``tb_host_port`` and ``tb_mdio_master``.

PROBE writes are collected and passed to the supervisor one batch at a
time, so a PROBE write while an earlier one is in flight is delivered after
it and is never lost. A probe request of a link that is in service or
probing is dropped. A probe request of a bypassed link waits while an
engine fault, a fault of both links or an age fault of the link is
present, and starts the probe when it ends. ``tb_supervisor`` issues a
PROBE command.

An interrupt event in the same cycle as a write that clears its IRQ_STATUS
bit leaves the bit set. ``host_irq`` follows IRQ_STATUS and IRQ_ENABLE one
cycle later. ``host_irq`` and ``tb_host_port`` show the events, the enables
and the clear, and no test places an event in the cycle of its clear.
