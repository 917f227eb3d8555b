Shell
=====

The shell is the logic around the four ports and the context core that
every image shares: the PLL and the I/O primitives, the reset
synchronizers, the QSPI front end, the register block and the supervisor.
Its modules are in ``rtl/top``. Behavioural models of the ECP5 primitives
that the design instantiates are in ``rtl/sim`` and serve simulation only.
Synthesis maps the same instances to the cells of the yosys ECP5 library.

.. list-table:: Modules
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_clocks``
     - ``clocks``
     - osc
     - EHXPLLL and the ODDRX1F that forwards ``sdram_clk``
   * - ``u_resets``
     - ``resets``
     - every domain
     - one reset synchronizer for each domain, with lanes for the engine restart and the register block
   * - ``u_qspi``
     - ``qspi_front``
     - ``qspi_sck``
     - command, address and data shift registers, status byte
   * - ``u_registers``
     - ``registers``
     - ``clk_ctx``
     - register map, settings, statistics counters and their snapshot, interrupt
   * - ``u_registers.u_mdio``
     - ``mdio_master``
     - ``clk_ctx``
     - MDIO frame sequencer for both pairs of management pins
   * - ``u_supervisor``
     - ``supervisor``
     - osc
     - clock monitors, link states, heartbeats, reset requests

Clocks
------

The EHXPLLL takes the 25 MHz oscillator on its dedicated input and feeds
back from CLKOP, so the VCO runs at 750 MHz. The phase of an output is
``CPHASE - (DIV - 1)`` whole VCO cycles plus ``FPHASE`` eighths, which
the top level derives from the parameter ``SDRAM_CLOCK_PHASE`` (degrees,
7.5 degree steps, default 165) for CLKOS3.

.. list-table:: PLL outputs
   :header-rows: 1

   * - Output
     - Clock
     - DIV
     - CPHASE
     - FPHASE
     - Phase after ``clk125``
   * - CLKOP
     - ``clk125``
     - 6
     - 5
     - 0
     - 0
   * - CLKOS
     - ``clk125_tx90``
     - 6
     - 6
     - 4
     - 2.000 ns (90 degrees)
   * - CLKOS2
     - ``clk_ctx``
     - 8
     - 7
     - 0
     - none (93.75 MHz)
   * - CLKOS3
     - ``clk_sdram_out``
     - 6
     - 7
     - 6
     - 3.667 ns (165 degrees)

``CLKI_DIV`` is 1 and ``CLKFB_DIV`` is 5. The loop-filter attributes
(``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8) are set on the instance, because
nextpnr reads them from attributes and defaults them to zero. The
``sdram_clk`` pin is driven by an ODDRX1F with D0 high and D1 low on
``clk_sdram_out``, so the pin follows that clock through the same kind of
output cell as the SDRAM command and data pins.

The EHXPLLL model measures its reference period and raises LOCK after
``PLL_LOCK_DELAY`` reference cycles (200, 8 us) within 1 percent of each
other. It then generates each output from the lock instant, every edge
placed from that origin so that rounding never accumulates. A reference
that stops for 2.5 periods, or changes its period by more than 1 percent,
drops LOCK and the outputs, and the PLL locks again after the delay. The
IDDRX1F model presents the rising-edge and the following falling-edge
samples together on the next rising edge (Q0 and Q1). The ODDRX1F model
takes D0 and D1 on a rising edge and drives D0 in the high phase and D1 in
the low phase of the second cycle after it. The models declare a time unit
of 1 ns with 1 ps precision, so RTL compiled with them needs a default
time scale (Verilator ``--timescale 1ns/1ps``).

Resets
------

``board_reset_n`` resets the oscillator domain through its own
synchronizer. The supervisor holds every other domain in reset
(``domain_hold``) until LOCK, synchronized into osc, has been high for
1,024 oscillator cycles, and again whenever LOCK falls. Every request into
a reset synchronizer is an oscillator-domain register, the PLL's LOCK or
``engine_reset``, a register of the context clock, so none of them can
glitch from logic. The lanes of each synchronizer are listed in the clock
and reset plan.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Asserted by
     - Resets
   * - ``u_osc_reset``
     - osc
     - ``board_reset_n`` low
     - supervisor
   * - ``port[p].u_rx_reset``
     - rx\ *p*
     - no lock, ``domain_hold``, receive clock *p* out of range
     - receive side of port *p*
   * - ``u_clk125_reset``, lane 0
     - ``clk125``
     - no lock, ``domain_hold``
     - transmit MACs, buffer read sides, transmit counters
   * - ``u_clk125_reset``, lane 1
     - ``clk125``
     - engine restart, ``engine_reset``
     - SDRAM subsystem (with the ``clk125`` reset)
   * - ``u_ctx_reset``, lane 0
     - ``clk_ctx``
     - no lock, ``domain_hold``
     - everything that the engine reset covers
   * - ``u_ctx_reset``, lane 1
     - ``clk_ctx``
     - engine restart
     - context core and the context sides of the ports and the SDRAM subsystem
   * - ``u_ctx_reset``, lane 2
     - ``clk_ctx``
     - no lock, ``osc_reset``
     - register block with the statistics, ``tags_kept``

The engine reset (the context reset or the engine restart) and the SDRAM
reset (the ``clk125`` reset or the SDRAM restart) are each combined in a
register, because they reach every flip-flop of their units. Both take
effect one cycle after their sources and start asserted at configuration.

Neither the engine restart nor a reset of the context domain alone reaches
the register block, so the settings, the counters and their snapshots
survive both. Only a board reset or a loss of lock returns them to their
reset values. The block sees ``engine_reset`` itself: it refuses a FLUSH
write while the engine is in reset, and it clears the flush watch, so a
flush that a restart cuts short never reads as completed.

QSPI front end
--------------

The front end runs on ``qspi_sck`` and is held in reset asynchronously
while ``qspi_cs_n`` is high, so every transfer starts from its idle state.
The pins are registered on every rising edge in the input register of the
I/O cell, and a 5-bit counter of rising edges selects what each nibble
is. The transfers, the status values and the dummy clocks are those of the
QSPI protocol in the interface chapter.

.. list-table:: Clock numbers (first rising edge is 0)
   :header-rows: 1

   * - Phase
     - Write (0x02)
     - Read (0x0B)
   * - command
     - 0 and 1
     - 0 and 1
   * - address
     - 2 to 7
     - 2 to 7
   * - data from the master
     - 8 to 15
     -
   * - request raised
     - 16
     - 8
   * - dummy
     - 16 to 27
     - 8 to 19
   * - status decided
     - 28
     - 20
   * - status driven
     - 28 and 29
     - 20 and 21
   * - read data driven
     -
     - 22 to 29

The request rises one clock after the last address or data nibble, since
the pins are registered first. The command, address and write data handed
to the register block are loaded at that edge and have no CS reset, so they
hold until the next request (interface chapter, section Host access and
resets). The acknowledge, the refused flag and the read data of the
register block cross into the SCK clock by a two-flip-flop synchronizer on
the acknowledge. The answer is held stable by the register block from
before the acknowledge rises until the request falls, and it is captured
once, at the first rising edge that sees the synchronized acknowledge. The
register block's reset is synchronized the same way and remembered for the
rest of the transfer.

At the rising edge that begins the status phase the status is decided in
this order: an unknown command is refused (0xA4), an acknowledged request
gives ready (0xA1) or refused (0xA4) from the register block, a transfer
that saw the register block in reset gives in reset (0xA2), and anything
else is refused (0xA4), because no acknowledge came. A write that was
acknowledged before a reset of the register block therefore still reports
ready, which is true. The read data that follows a status other than 0xA1
is zero. An unknown command is answered at the clock numbers of a write,
so the front end never drives while a master may still be sending data.

``qspi_io`` is driven from falling-edge registers that are enabled only
from the falling edge before the first status clock to the falling edge
after the last status or read-data clock, and are released at once when
``qspi_cs_n`` rises.

Register block
--------------

The register block runs on ``clk_ctx`` and implements the register map of
the interface chapter. The request from the front end passes a
three-flip-flop synchronizer that resets to one. The block acts on a
request only when it is armed, and it is armed by a synchronized low
request, so a request that was already high when its reset ended is never
acted on. One cycle captures the command, address and data, the next
performs the read or write and raises the acknowledge, and the
acknowledge falls when the synchronized request falls. The block reports
its reset to the front end as the level of its reset input.

Writes to read-only, unlisted or unaligned addresses are refused and
change nothing. MISS_BOUND is kept within 1 to 16 on a write (0 gives 1,
above 16 gives 16), so the miss table can never be closed by a register
write. FLUSH bit 1 is set when ``flush_busy`` has been seen high after the
start and has fallen since, so the context core must raise ``flush_busy``
for at least one cycle for each flush it performs.

.. list-table:: Counter sources
   :header-rows: 1

   * - Index
     - Source
   * - 0 to 4
     - ``counter_increment`` of the port's ``ingress_port``, already in ``clk_ctx``
   * - 5
     - ``tx_frame_pulse`` of the partner egress (port *p* XOR 1), crossed into ``clk_ctx`` by a toggle
   * - 6 to 23
     - verdict handshakes of the context core, ``late_verdict_pulse`` and ``stale_epoch_pulse``

All 24 counters of every port are kept by ``statistics`` in block RAM and
are counted one cycle after each event (a verdict handshake is
``verdict_valid`` and ``verdict_ready`` together). Every event has a small
pre-counter of 6 bits. Two lanes, one for ports 0 and 2 and one for ports 1
and 3, each fold one pre-counter a cycle into a 64-bit count in the lane's
live RAM, so every counter is folded once a round of 48 cycles. The live
RAM word keeps the count and the pre-counter value of the last fold, and a
fold adds the difference between the present pre-counter and that value,
so the pre-counters run freely and are never cleared. A counter can gain at
most one a cycle and is folded every 48 cycles, so 6 bits never wrap
between two folds, and every event is counted even when all counters of
all ports gain in the same cycle.

The pre-counters of counters 0 to 7, late and stale are flip-flops.
``counter_clear`` of a port clears its counters 0 to 4. While it is high,
the present value of each of the five pre-counters is kept as a base, and
the next fold of that counter writes the increments since the base in
place of the sum. An event in the last cycle of a clear is counted after
it. The 14 reason counters of a port take at most one increment a
cycle between them, so they are kept in distributed RAM with one
read-modify-write a cycle and a second read port for the fold. That RAM
cannot be cleared, so each entry has a flag, cleared at reset, under which
it reads as zero until its first increment.

Each lane has a snapshot RAM of two banks. A read returns the active bank,
and a SNAPSHOT write starts a sweep of one round in which every fold also
writes its new count into the other bank. When the round is complete the
banks change over. Every counter is therefore taken between 2 and 49
cycles after the register cycle of the SNAPSHOT write, and the new
snapshot is returned by a read whose capture edge comes 52 or more cycles
after that register cycle (555 ns). Until then a read returns the previous
snapshot in full, or zero before the first snapshot after a reset. A
SNAPSHOT write during a sweep starts a second sweep when the first ends, so
its snapshot is complete within 104 cycles (1.11 us).

Both snapshot RAMs are read one cycle before the capture edge and their
output is registered, because the block RAM's clock-to-output leaves no
time for the lane select and the register decode in the same cycle. The
host address is held from the request, so the early read takes the same
word. It reads the bank that the capture edge will see, and the last fold
of a sweep, written into that bank in the same cycle, is passed around the
RAM. A counter read therefore needs no more register cycles than any other
read.

The frame pulses of the egress are at least 80 ``clk125`` cycles apart.
The crossing needs them four ``clk125`` cycles apart, so that each toggle
level is sampled at least twice in ``clk_ctx``. Neither side of the
crossing is reset, because a reset toggle would count a frame that was
never sent. Both sides start at zero at configuration, so counter 5 is
exact from power-up, and it is cleared with the register block like the
verdict counters.

IRQ_STATUS is set from edges of levels that the register block already
holds in ``clk_ctx``. The STATUS bits of the supervisor (in service, fault
hold) are taken from their existing synchronizers and compared with their
values of the previous cycle, and the receive-reset event is the rise of
each ingress port's own ``clk_ctx`` copy of its frame-path reset
(``port_down``), so the interrupt adds no crossing. The engine fault bit takes the same OR of the context core's
fault and the supervisor's fault hold that STATUS bit 7 shows. A policy
verdict is a registered verdict handshake whose reason is 6 to 10, flush
completion is the rise of FLUSH bit 1, and ``statistics`` raises
``near_wrap`` for one cycle when a fold writes a count with bit 63 set
over one with bit 63 clear. ``host_irq`` is a register, so the pin never
glitches while IRQ_STATUS and IRQ_ENABLE change.

PROBE writes are collected and passed to the supervisor by a four-phase
handshake, with the two probe bits held while the request is high.
HOLDOFF and PROBE_WINDOW are read by the supervisor, which takes a new
value only when two successive samples agree.

MDIO master
-----------

``mdio_master`` builds the 64-bit frame in a shift register when a command
starts it. A 6-bit phase counter divides ``clk_ctx`` by 40 (the parameter
``DIVIDER``), and a 7-bit counter counts the bits. At phase 0 the selected
MDC register falls and the next frame bit is placed in the MDIO output
register, with the output enable register of the selected side set for
every bit of a write and for the first 46 bits of a read. At phase 20 MDC
rises and, in a read, the synchronized input of the selected side is taken
for the turnaround zero (bit 47) and the data (bits 48 to 63). Phase 0 of
bit 64 ends the frame. It drops MDC, releases MDIO, clears busy, pulses
``done`` and, after a read, writes the no-answer flag and the data into
MDIO_STATUS. MDC, the MDIO output and both output enables all leave
flip-flops, and the top level only places each enable on its tristate
buffer, so no pin can glitch. Each MDIO pin passes its own two-flip-flop
synchronizer, reset to one like the idle line.

The register block starts the master from the register cycle of an
accepted MDIO_COMMAND write, with the write data as the command, and marks
MDIO_COMMAND as read-only while busy is set, which refuses the write
through the ordinary refusal path.

Supervisor
----------

The supervisor runs on the oscillator. Each receive clock and the context
clock drive a free-running 12-bit Gray counter without a reset, so a port
whose domain is held in reset is still measured. The oscillator samples
the counters on every cycle through two flip-flops, and at the end of each
10 us window (250 cycles) converts them to binary and takes the number of
edges since the previous window.

.. list-table:: Monitors
   :header-rows: 1

   * - Monitor
     - In range
     - Effect when out of range
   * - receive clock *p*
     - 1,225 to 1,275 edges a window
     - receive domain *p* held in reset, its link bypassed
   * - context clock
     - 919 to 956 edges a window
     - both links bypassed
   * - oldest unresolved lookup of port *p*
     - at most 9,375 cycles, compared in ``clk_ctx``
     - its link bypassed
   * - PLL lock
     - LOCK high
     - every domain held in reset, both links bypassed
   * - engine fault
     - ``engine_fault`` low
     - both links bypassed at once, engine restart 20 us later

Each link has three states. In service and during a probe its heartbeat
toggles every 1,250 oscillator cycles (10 kHz), and a half period is only
started while the link is in one of those states. The last edge therefore
comes at most one window and three oscillator cycles (about 10.1 us) after
the fault, and the relays release 100 us later. A bypassed link holds its
heartbeat level.

.. list-table:: Link states
   :header-rows: 1

   * - State
     - Leaves when
     - Next state
   * - service
     - a fault of the link or of both links
     - bypass, hold-off started
   * - bypass
     - hold-off expired or a PROBE command, no fault of both links, no age fault
     - probe, probe window started
   * - probe
     - an engine fault, a fault of both links or an age fault
     - bypass, hold-off started
   * - probe
     - end of the window, both receive clocks in range
     - service
   * - probe
     - end of the window, a receive clock out of range
     - bypass, hold-off started

The links start in bypass with the hold-off expired, so the first probe
begins as soon as the PLL has locked and the context clock has measured in
range. The hold-off and the probe window are counted in ticks of a
free-running millisecond of 25,000 oscillator cycles, so a setting of N
lasts N − 1 to N ms. The PHY reset outputs are held low for 10 ms after
the board reset.

A rising ``engine_fault`` bypasses both links at once, and 500 oscillator
cycles (20 us) later the supervisor starts an engine restart of 16
oscillator cycles. The restart resets the ports and drops the frames in
their packet buffers, so it waits out the 20 us crossing bound of the
frames already buffered, whose requests on the timed-out read take the
engine-fault verdict (Specification, section Resets and supervision). The
links stay bypassed until the restart has ended and ``engine_fault`` is
low, and a probe then follows the hold-off. A link whose age fault is still
present when its hold-off expires has lost a lookup, and the supervisor
answers it with an engine restart at once.

.. list-table:: Top-level parameters of the shell
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SDRAM_CLOCK_PHASE``
     - 165
     - phase of ``clk_sdram_out`` after ``clk125`` in degrees
   * - ``MILLISECOND_CYCLES``
     - 25,000
     - oscillator cycles of one hold-off and probe-window millisecond
   * - ``HEARTBEAT_HALF_CYCLES``
     - 1,250
     - oscillator cycles of one heartbeat half period
   * - ``PHY_RESET_CYCLES``
     - 250,000
     - oscillator cycles of the PHY reset after a board reset

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does in the shell
   * - receive clock *p*
     - nothing beyond the port; the monitor keeps measuring and releases the domain after one window in range
   * - ``clk125``
     - the SDRAM subsystem restarts, and the engine fault that follows restarts the context core 20 us after the supervisor sees it; counter 5 keeps its count
   * - context clock
     - context core and SDRAM subsystem, as for an engine restart; settings, counters and snapshots kept
   * - engine restart
     - context core and SDRAM subsystem only; settings, counters and snapshots kept
   * - register block (no lock or board reset)
     - register block back to its reset values, all 24 counters of every port and their snapshot cleared, a transfer in progress answered 0xA2 and a request high at the end of the reset ignored, an MDIO frame stopped with its pins released
   * - QSPI (``qspi_cs_n`` high)
     - transfer ended, request cleared, ``qspi_io`` released
   * - oscillator
     - every domain held in reset, both heartbeats held, PHYs reset

Tests
-----

``tb/unit/shell/run.sh`` builds the unit tests in Verilator (and the
primitive test in Icarus as well). ``tb_host_port`` drives the front end
and the register block with a 50 MHz QSPI master and checks every register
class, refused writes, CS raised right after the status byte, a transfer
during a context reset (0xA2), a request that is high when the reset ends
(never acted on) and that the master and the tracker never drive
``qspi_io`` together. It also issues an MDIO read to an absent PHY on link
B (busy, a refused second command, no answer and 0xFFFF, MDC edges on
link B only), raises every interrupt event and checks IRQ_STATUS, its
write-one clear, IRQ_ENABLE and ``host_irq``. The near-wrap event is
raised by presetting the port 0 frame count to 2^63 - 1 in the live RAM,
between a fold's write and the next read of that word. ``tb_qspi_cut``
raises CS 10 to 45 ns after the SCK edge that raises the request, in steps
of 0.25 ns, on reads and writes of nine registers, and checks that the
register block takes a cut read only as that read and a cut write only as
it was sent, and that every register holds the value that follows from
that. ``tb_statistics`` drives the register block through
the request and acknowledge handshake with random verdicts, late and stale
pulses and transmitted frames on every port, at densities up to every
counter of every port in every cycle, and compares every counter that it
reads back with its own count. A snapshot taken during traffic must lie
between the counts at the write and 80 cycles after it, a snapshot taken
when quiet must be exact, and a read during a sweep must return the
previous snapshot. It also checks a second SNAPSHOT write during a sweep,
counting from the first cycle after a context reset, and an acknowledge
within six cycles of the request. ``tb_primitives`` checks the PLL lock delay, the
output frequencies and phases of ``clocks``, relock after a lost reference
and the latencies of the DDR cells. ``tb_supervisor`` runs the supervisor
with a 10 us hold-off millisecond through start-up, a stopped and an
off-frequency receive clock, an age fault, an engine fault, a lost lookup,
a PROBE command and a loss of lock, and checks that each stopped heartbeat
has no edge later than 11 us after its fault, and that an engine fault
holds both links at once and restarts the engine between 19 and 21 us
after it. ``tb_mdio_master`` runs the
MDIO master against a model of the two PHYs of each side, those of link A
driving their data 5 ns after MDC rises and those of link B 300 ns after
it. It writes and reads
registers on both sides and checks the frame fields, a 32-bit preamble,
the write turnaround, the release of the line in a read turnaround, the
MDC shape, MDIO changes at least 100 ns from every MDC rising edge, an
idle MDC on the other side, the busy time and one done pulse a frame. It
also reads an absent PHY, a PHY on the wrong side and a PHY that drives
the turnaround bit high (no answer each time), ignores a start while
busy, and resets the master in mid-preamble.
