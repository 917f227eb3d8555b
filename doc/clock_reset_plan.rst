Clock and reset plan
====================

The tracker has ten clocks from six external sources and one PLL. The PLL
multiplies the 25 MHz oscillator to a 750 MHz VCO and divides it into the transmit, SDRAM and
context clocks. Each PHY supplies its own 125 MHz receive clock, and the board
controller supplies the QSPI SCK. Every clock reaches the primary clock
network through a dedicated path (a PLL output or a PCLK pin), and no logic
runs on a clock divided in fabric.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 11 9 26 24

   * - Clock
     - Net in the design
     - Frequency
     - Period
     - Source
     - Used by
   * - ``osc``
     - ``osc_25m``
     - 25 MHz
     - 40.0 ns
     - oscillator on A4 (ULC_GPLL0T_IN)
     - supervisor, PLL reference
   * - ``rx0`` to ``rx3``
     - ``rgmii0_rxc`` to ``rgmii3_rxc``
     - 125 MHz
     - 8.0 ns
     - ``rgmiiP_rxc`` on a PCLKT pin of the PHY's bank
     - receive MAC, parser, packet buffer write, request FIFO write
   * - ``clk125``
     - ``clk125``
     - 125 MHz
     - 8.0 ns
     - PLL CLKOP
     - transmit MACs, packet buffer read, transmit counters, SDRAM
       controller
   * - ``clk125_tx90``
     - ``clk125_tx90``
     - 125 MHz
     - 8.0 ns
     - PLL CLKOS through a DCCA, 82.5 degrees after ``clk125``
     - the four ODDRX1F cells that forward RGMII TXC
   * - ``clk_ctx``
     - ``ctx_clk``
     - 93.75 MHz
     - 10.667 ns
     - PLL CLKOS2
     - context core, cold-tier unit, register block, statistics, MDIO
       master
   * - ``clk_sdram_out``
     - ``sdram_clock_global``
     - 125 MHz
     - 8.0 ns
     - PLL CLKOS3 through a DCCA, 165 degrees after ``clk125``
     - the ODDRX1F that forwards ``sdram_clk``
   * - ``qspi_sck``
     - ``qspi_clock``
     - up to 50 MHz
     - 20.0 ns
     - host SCK on G2 (PCLKT6_1) through a DCCA, runs only during
       transfers
     - QSPI front end

The receive clocks are independent of each other and of ``clk125`` and may
differ from it by up to 200 ppm. ``clk125`` and ``clk_ctx`` come from one VCO,
but every path between them goes through a crossing listed below, so no path
depends on their phase relation. The supervisor's clock monitors also count
the edges of each receive clock and of ``clk_ctx`` in their own clocks, in
counters that are never reset (clock and reset crossings below). The routed
design of seed 2 of ``make pnr`` run 7e (commit b65087c) has ten DCCA
buffers, one for each of the ten clocks.
``constraints/elkton_ct.lpf`` constrains the six clock inputs, and nextpnr
derives the four PLL outputs.

.. list-table:: Routed maximum frequency, seed 2 of run 7e (commit b65087c)
   :header-rows: 1

   * - Clock
     - Constraint (MHz)
     - Routed (MHz)
     - Result
   * - ``clk_ctx``
     - 93.75
     - 100.44
     - met
   * - ``clk125``
     - 125
     - 127.58
     - met
   * - ``rx0``, ``rx1``, ``rx2``, ``rx3``
     - 125
     - 138.08, 136.63, 155.11, 159.95
     - met
   * - ``qspi_sck``
     - 50
     - 100.73
     - met
   * - ``osc``
     - 25
     - 125.66
     - met

``clk125_tx90`` and ``clk_sdram_out`` clock only I/O cells with constant
inputs, so nextpnr reports no figure for them.

PLL settings
~~~~~~~~~~~~

The EHXPLLL is placed at the upper-left corner (EHXPLL_UL) and is fed from A4
through its dedicated input. The phase of each secondary output is set by
CPHASE in whole VCO cycles (1.333 ns, 60 degrees at 125 MHz) and FPHASE in
eighths of a VCO cycle (0.167 ns, 7.5 degrees at 125 MHz). A CPHASE of
DIV − 1 with FPHASE 0 is zero phase.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Parameter
     - Value
     - Result
   * - ``CLKI_DIV``
     - 1
     - 25 MHz at the phase detector
   * - ``CLKFB_DIV``, ``FEEDBK_PATH``
     - 5, ``CLKOP``
     - CLKOP = 25 MHz x 5 = 125 MHz, VCO = 125 MHz x 6 = 750 MHz
   * - ``CLKOP_DIV``, ``CPHASE``, ``FPHASE``
     - 6, 5, 0
     - ``clk125``, 125 MHz, reference phase
   * - ``CLKOS_DIV``, ``CPHASE``, ``FPHASE``
     - 6, 6, 3
     - ``clk125_tx90``, 125 MHz, 1.375 VCO cycles later (1.833 ns, 82.5 degrees)
   * - ``CLKOS2_DIV``, ``CPHASE``, ``FPHASE``
     - 8, 7, 0
     - ``clk_ctx``, 93.75 MHz
   * - ``CLKOS3_DIV``, ``CPHASE``, ``FPHASE``
     - 6, 7, 6
     - ``clk_sdram_out``, 125 MHz, 2.75 VCO cycles later (3.667 ns, 165 degrees)

These settings were placed and routed with the constraint file in a test design that holds every top-level
port and the I/O primitives of this plan. nextpnr derived 125.0, 125.0, 93.8
and 125.0 MHz for the four outputs and the bitstream packed. No tool checks
the phases, so the CLKOS and CLKOS3 offsets rest on the PLL's documented
phase steps alone.

Interface clocks
----------------

The phases of ``clk125_tx90`` and ``clk_sdram_out`` and the PHY delay modes
follow from the interface timing budgets, which are kept in the interface
timing chapter with the routed pin delays. ``clk_sdram_out`` runs at 165
degrees, the PLL step at which the smaller of the command and write margin
and the margin of the trained rising read edge is largest. ``clk125_tx90``
forwards TXC 1.833 ns after the data (82.5 degrees), for PHYs with their
transmit delay off. This is one PLL step (7.5 degrees, one eighth of the
750 MHz VCO period) before a quarter period, because at 90 degrees the late
side of TskewR misses by 0.034 ns. The clock keeps its name. The receive
side runs with the PHYs' receive clock delay on and the input delay of each
data pin's I/O cell, and SCK clocks the QSPI pins' own I/O cell registers
on its rising edge.

The QSPI request must cross to the context clock and be acknowledged back
before the status byte. The request is seen in ``clk_ctx`` after at most
three cycles (32 ns) and the acknowledge in the SCK domain after at most
three SCK cycles (60 ns), so with a two-cycle register access (21 ns) the
handshake takes about 113 ns, well inside the twelve dummy clocks (240 ns)
of the host port.

Clock crossings
---------------

Every crossing uses one of four synchronizers:

* An asynchronous FIFO with Gray-coded read and write pointers, each
  synchronized by two flip-flops in the other domain. Either side's reset
  clears both sides at once through a reset synchronizer on each side, and
  the writer sees the FIFO full and the reader sees it empty while either
  side is in reset.
* A four-phase request and acknowledge, each a level synchronized by two
  or three flip-flops, with the data held stable by the sender from before
  the request until the acknowledge.
* A toggle per event, or a level, synchronized by two flip-flops, with an
  edge detector behind it for the toggles. Toggles and the clock monitors'
  Gray counters are never reset, because a reset toggle would count an
  event that never happened.
* A reset synchronizer, which asserts asynchronously and releases through
  two flip-flops of the destination clock.

.. list-table::
   :header-rows: 1
   :widths: 24 16 6 24 14

   * - Crossing
     - Direction
     - Count
     - Synchronizer
     - Depth
   * - request FIFO
     - rxP to ``clk_ctx``
     - 4
     - asynchronous FIFO, distributed RAM
     - 16 requests
   * - packet buffer data
     - rxP to ``clk125``
     - 4
     - dual-clock block RAM, ordered by the descriptor FIFO
     - 16 KiB
   * - frame-descriptor FIFO
     - rxP to ``clk125``
     - 4
     - asynchronous FIFO, block RAM
     - 256 frames
   * - frame-release FIFO
     - ``clk125`` to rxP
     - 4
     - asynchronous FIFO, distributed RAM
     - 16 lengths
   * - verdict FIFO
     - ``clk_ctx`` to ``clk125``
     - 4
     - asynchronous FIFO, distributed RAM
     - 16 verdicts
   * - SDRAM command FIFO, with write data
     - ``clk_ctx`` to ``clk125``
     - 1
     - asynchronous FIFO, distributed RAM, held by ``sdram_reset`` alone
     - 4 commands
   * - SDRAM read-data FIFO
     - ``clk125`` to ``clk_ctx``
     - 1
     - asynchronous FIFO, distributed RAM
     - 8 sectors
   * - SDRAM write-done FIFO
     - ``clk125`` to ``clk_ctx``
     - 1
     - asynchronous FIFO, distributed RAM
     - 16 tokens
   * - receive counter events
     - rxP to ``clk_ctx``
     - 20
     - toggle
     - none
   * - transmitted frames
     - ``clk125`` to ``clk_ctx``
     - 4
     - toggle
     - none
   * - QSPI request with command, address and write data
     - ``qspi_sck`` to ``clk_ctx``
     - 1
     - four-phase request, three flip-flops reset to one
     - 1
   * - QSPI acknowledge with refused flag and read data, register block
       reset
     - ``clk_ctx`` to ``qspi_sck``
     - 2
     - four-phase acknowledge, level
     - 1
   * - counter snapshot read address (the held QSPI address)
     - ``qspi_sck`` to ``clk_ctx``
     - 1
     - held by the QSPI request
     - 1
   * - STATUS bits (PLL lock, clocks in range, links in service, fault
       hold)
     - ``osc`` to ``clk_ctx``
     - 8
     - level
     - none
   * - probe command with its two link bits
     - ``clk_ctx`` to ``osc`` and back
     - 1
     - four-phase
     - 1
   * - hold-off and probe window
     - ``clk_ctx`` to ``osc``
     - 32
     - two flip-flops, taken when two successive samples agree
     - none
   * - engine fault, age over limit of each port
     - ``clk_ctx`` to ``osc``
     - 5
     - level
     - none
   * - PLL lock
     - PLL to ``osc``
     - 1
     - level
     - none
   * - clock monitors
     - rxP and ``clk_ctx`` to ``osc``
     - 5
     - 12-bit Gray counter, sampled every ``osc`` cycle
     - none
   * - MDIO data pins
     - pins to ``clk_ctx``
     - 2
     - level, reset to one
     - none
   * - board reset
     - pin to ``osc``
     - 1
     - reset synchronizer
     - none
   * - domain resets
     - ``osc`` and PLL lock to every other domain
     - 8
     - reset synchronizer
     - none
   * - SDRAM restart request (``engine_restart`` or ``engine_reset``)
     - ``osc`` and ``clk_ctx`` to ``clk125``
     - 1
     - level
     - none
   * - SDRAM restart hold (``restart_hold``)
     - ``clk125`` to ``clk_ctx``
     - 1
     - level
     - none
   * - frame-path resets of each port
     - rxP to ``clk_ctx`` and ``clk125``, ``clk_ctx`` and ``clk125`` to rxP
     - 12
     - asynchronous assertion, two-flip-flop release
     - none
   * - receive counter clear
     - rxP to ``clk_ctx``
     - 4
     - reset synchronizer
     - none
   * - FIFO holds
     - both sides of each asynchronous FIFO
     - 38
     - reset synchronizer
     - none

The depths follow from the rates. A frame-descriptor FIFO holds one entry
for each minimum frame that fits in its 16 KiB packet buffer
(16,384 / 64 = 256). The request FIFO holds 16 requests, which covers a
bank input blocked by the replay of a full miss table (16 entries) while a
port delivers at most one request every 672 ns. The SDRAM command FIFO
carries each write's sector with its command, and the controller counts
the read-data FIFO's fill in its read credit, so that FIFO never refuses a
sector. The verdict FIFO needs only 16 entries because the reorder buffer
in ``clk_ctx`` holds the rest. A clock monitor counter wraps after 4,096
cycles of its clock (33 us at 125 MHz), far longer than the 40 ns between
samples and the 10 us window.

A toggle carries one event per edge, so each of its levels must last
longer than one destination period to be sampled. Two receive events of
one counter are at least two receive cycles (16 ns) apart, and two
transmitted frames at least 80 ``clk125`` cycles apart, against the
10.667 ns of ``clk_ctx``. The held data of a four-phase crossing and the
counter snapshot address must reach the destination within one
destination period, so that they are stable before the synchronized
request can be seen. The hold-off and probe-window words may be sampled
while they change, and the supervisor takes a new value only when two
successive samples agree. The MDIO pins have no launch clock.

Routed bounds
~~~~~~~~~~~~~

nextpnr has no false-path or max-delay constraint and runs with
``--ignore-rel-clk``, so it times no path between two clocks. The bounds
are therefore checked by ``flow/crossing_check.py``, which ``make pnr``
runs on the committed seed. It reads the ``detailed_net_timings`` section
of the report that nextpnr writes with ``--report`` and
``--detailed-timing-report``, takes every register-driven net whose sink is
clocked by another clock, and compares the worst arrival at such a sink
(source clock-to-out and routed delay, with any logic between) with the
bound of the clock pair in ``constraints/crossings.txt``. A clock pair
without a bound, a bound exceeded, a report without the section or a
report with no crossing at all fails the check. A Gray pointer bit must
arrive within one period of the faster clock, so that two successive
pointer values are never seen out of order, and held data within one
period of the destination. Nets into asynchronous set and reset inputs,
and pins, carry no clock event, so the check does not see them.

``make pnr`` runs the check on every seed (``python3
flow/crossing_check.py ROUTED REPORT constraints/crossings.txt``). On all
four seeds of run 7e (commit b65087c, the shell placement fixed) it passed
with 31 clock pairs. Seed 2 is the committed seed. The table gives the worst arrival in ns over
the nets of each pair, and over the four ports for the receive clocks.

.. list-table:: Routed crossing delays (ns), run 7e of commit b65087c
   :header-rows: 1

   * - Launch
     - Capture
     - Bound
     - Nets (seed 2)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``clk125``
     - ``clk_ctx``
     - 8.00
     - 44
     - 4.79
     - 4.61
     - 4.51
     - 4.83
   * - ``clk125``
     - rxP
     - 8.00
     - 64
     - 4.61
     - 4.61
     - 4.61
     - 4.93
   * - ``clk_ctx``
     - ``clk125``
     - 8.00
     - 44
     - 3.37
     - 3.37
     - 3.54
     - 3.17
   * - ``clk_ctx``
     - ``osc``
     - 10.60
     - 54
     - 3.62
     - 3.56
     - 3.87
     - 4.12
   * - ``clk_ctx``
     - rxP
     - 8.00
     - 44
     - 4.30
     - 3.99
     - 3.99
     - 4.14
   * - ``clk_ctx``
     - ``qspi_sck``
     - 10.00
     - 67
     - 5.73
     - 6.09
     - 5.22
     - 5.58
   * - ``osc``
     - ``clk125``
     - 8.00
     - 6
     - 3.08
     - 3.36
     - 3.34
     - 3.37
   * - ``osc``
     - ``clk_ctx``
     - 10.60
     - 15
     - 2.79
     - 2.95
     - 2.95
     - 2.94
   * - ``osc``
     - rxP
     - 8.00
     - 8
     - 1.71
     - 1.86
     - 1.80
     - 1.79
   * - rxP
     - ``clk125``
     - 8.00
     - 72
     - 4.82
     - 4.71
     - 4.82
     - 4.82
   * - rxP
     - ``clk_ctx``
     - 8.00
     - 64
     - 5.45
     - 5.47
     - 5.23
     - 5.47
   * - rxP
     - ``osc``
     - 8.00
     - 48
     - 1.13
     - 1.13
     - 1.13
     - 1.17
   * - ``qspi_sck``
     - ``clk_ctx``
     - 10.60
     - 81
     - 4.00
     - 3.77
     - 4.20
     - 4.36

``constraints/crossings.txt`` also bounds ``clk125`` to ``osc`` and
``osc`` to ``qspi_sck``, which have no net in this design. The check does
not report a bound that no net uses.

Synchronizer stages
~~~~~~~~~~~~~~~~~~~

Every first synchronizer stage must be placed next to its second stage,
with a routed delay of at most 1.0 ns between them, to leave the rest of
the period for metastability to resolve. The shell placement generator
puts each pair in one slice or in two slices of one tile (floorplan
chapter). nextpnr weighs a net only by its slack, and these nets have most
of a period of slack, so the router gave the tile's input wires of a few of
them to busier nets, which left them at 1.02 ns (review row R51). Before
routing, ``flow/sync_route.py`` therefore routes each pair's net on its
fastest free path by nextpnr's own pip delays and locks it. The pairs are
found by the rules of the check below. ``flow/sync_check.py`` checks the
routed delay on every seed of ``make pnr``, from the net delays that
``flow/net_delays.py`` writes for the path report. As with the crossing
check, the committed seed decides the result.

The check finds the first stages by source file and register name, and
the second stage of each from the connections: it is the flip-flop on the
same clock that the first stage's output feeds, directly or through the
LUT packed with it. Cell names are not used, because yosys names many
stage flip-flops after another stage's net.

.. list-table:: First stages
   :header-rows: 1
   :widths: 30 40 30

   * - Source
     - Register
     - Crossings
   * - ``sync_bit``, ``reset_sync``
     - ``stages[0]`` of each instance or lane
     - levels, handshakes, resets, FIFO holds
   * - ``async_fifo``
     - every bit of ``write_gray_meta`` and ``read_gray_meta``
     - Gray pointers
   * - ``ingress_port``, ``transmit_counters``
     - every bit of ``event_meta`` and ``toggle_meta``
     - receive and transmit counter toggles
   * - ``supervisor``
     - every bit of ``gray_meta`` and ``settings_meta``
     - clock monitors, hold-off and probe window
   * - ``qspi_front``
     - ``acknowledge_sync[0]``, ``in_reset_sync[0]``
     - QSPI acknowledge and register block reset

The check fails when a first stage has no second stage on its clock, when
a flip-flop of ``sync_bit`` or ``reset_sync`` follows no first stage, when
a register of the table is not found, when the delays file gives no delay
for a pair's net, when a line of the delays file cannot be read, and when no
synchronizer is found. ``scripts/test_sync_check.sh`` shows it pass on a
small generated design and fail on each of these faults and on a pair at
1.2 ns. ``scripts/test_pre_route.sh`` shows the routing step lock both
pairs of a small design within the bound and stop a design that has no
synchronizer. Synthesis merges stages that have the same input and clock (the
holds of FIFOs that share their resets), so the design has 405 pairs.

The routed designs of run 7e were placed with a shell placement that
predates the pair placement, and fail the check on every seed.

.. list-table:: First-to-second stage delays, run 7e of commit b65087c
   :header-rows: 1

   * - Seed
     - Pairs
     - Over 1.0 ns
     - Worst (ns)
     - Worst net
   * - 1
     - 405
     - 37
     - 2.81
     - ``u_registers.u_transmit_counters.toggle_meta[0]``
   * - 2
     - 405
     - 39
     - 2.78
     - ``u_registers.u_transmit_counters.toggle_meta[3]``
   * - 3
     - 405
     - 40
     - 2.64
     - ``u_registers.u_transmit_counters.toggle_meta[3]``
   * - 4
     - 405
     - 39
     - 3.20
     - ``u_registers.u_transmit_counters.toggle_meta[3]``

The long nets are the transmit and receive counter toggles in ``clk_ctx``,
whose two stages sat in the host and port regions up to 50 rows apart,
and the age synchronizers in ``osc`` (2.50 to 2.58 ns). In the same four
runs, the 798 pair nets whose stages happened to share a tile took 0.31 to
0.99 ns (median 0.32 ns in two slices, 0.38 ns in one slice).

Listing failing paths
~~~~~~~~~~~~~~~~~~~~~

Because nextpnr prints one path per pair of clocks, every endpoint that
misses its period is listed from one routed run by ``flow/path_report.py``.
The ``detailed_net_timings`` section of the report holds the arrival time at
each timed endpoint, not the delay of each net, so the routed delay of every
net to each of its sinks is first written by ``flow/net_delays.py``, which
runs inside nextpnr-ecp5 (``--run``) on the routed netlist.

The script builds a timing graph of the packed cells and propagates arrival
times from every register output (slice flip-flop, block RAM output, I/O
register) through the LUT, carry, distributed RAM read and RAM write-port
arcs to every register input. Cell delays are taken from the critical paths
of the reports, then from the Trellis timing database for speed grade 8, and
0.5 ns is used for an arc found in neither. The setup of a register input
of the I/O logic is the larger of nextpnr's fixed 0.1 ns and the database
figure of the cell's mode (0.155 ns at a tristate register, 0.113 ns at a
single-rate output register), for the reason given in the interface timing
chapter, section Model and limits. A register's clock-to-output is
taken from the nets on which it drives an endpoint directly. Only paths
launched and captured on the rising edge of one clock are checked, against
the period of the clock constraint. The arrival at every endpoint is compared
with nextpnr's, and the worst path of each clock with nextpnr's critical path,
with a tolerance of 0.15 ns. The script fails on a missing report section,
an unhandled cell type or port, an unparsed clock event, a sink without a
routed delay or a combinational loop, and it names everything it leaves out
(pins, the clock network and paths between clocks).

Resets
------

The supervisor in ``osc`` produces one reset request for each domain. Each
domain has exactly one reset synchronizer, which asserts its reset
asynchronously and releases it through two flip-flops on the domain's own
clock, so assertion works with the clock stopped and release is synchronous.
The release is an ordinary path in that domain. ``clk125_tx90`` and
``clk_sdram_out`` drive only ODDRX1F cells with constant inputs and take the
``clk125`` reset. The QSPI front end is also held in reset while
``qspi_cs_n`` is high, so every transfer starts from its idle state.

The synchronizers of ``clk125`` and ``clk_ctx`` have further lanes for
resets that cover only part of their domain. Each lane is a chain of two
flip-flops with its own request.

.. list-table:: Reset lanes
   :header-rows: 1
   :widths: 20 8 36 36

   * - Synchronizer
     - Lane
     - Requested by
     - Output
   * - ``port[p].u_rx_reset``
     - 0
     - PLL not locked, domain hold, receive clock *p* out of range
     - ``rx_reset[p]``
   * - ``u_clk125_reset``
     - 0
     - PLL not locked, domain hold
     - ``tx_reset``
   * - ``u_ctx_reset``
     - 0
     - PLL not locked, domain hold
     - context domain reset
   * - ``u_ctx_reset``
     - 1
     - engine restart
     - engine restart in ``clk_ctx``
   * - ``u_ctx_reset``
     - 2
     - PLL not locked, board reset (``osc_reset``)
     - ``register_reset``

``engine_reset`` is the context domain reset or the engine restart, and
``sdram_reset`` is ``tx_reset`` or the SDRAM restart, each combined in a
register of its own clock. ``engine_reset`` also requests the SDRAM restart,
so every reset of the engine restarts the SDRAM controller. A read or write
that the controller had taken before the reset would otherwise answer into
the restarted cold-tier unit, which would take it for one of its own. The
SDRAM restart is not a reset lane, because the controller must first finish
its access (SDRAM restart, below). The register block takes only lane 2, so
a board reset and a loss of lock are the only resets that clear the
settings, the counters and their snapshots.

Sequencing
~~~~~~~~~~

#. ``board_reset_n`` or configuration resets the ``osc`` domain, which holds
   every other domain in reset.
#. The register block, and with it the QSPI front end, leaves reset two
   ``clk_ctx`` cycles after LOCK rises, so the host can write settings while
   the engine is still held.
#. The supervisor waits until LOCK, synchronized to ``osc``, has been high
   for 1,024 ``osc`` cycles (41 us).
#. ``clk125`` and ``clk_ctx`` are released together.
#. Each rxP is released once its clock has measured in range for one full
   monitor window, so a port without a link partner stays in reset.
#. A loss of lock asserts every reset except ``osc``, the register block's
   included, stops both heartbeats and returns to step 2.

Transmit pins in reset
~~~~~~~~~~~~~~~~~~~~~~

TX_CTL must be low through every reset of ``clk125`` and through a loss of
lock. A frame cut by a reset must end at the pins with no byte after the
cut, and the first preamble after a reset must start at least 12 byte
times after the end of the previous frame. A loss of lock stops ``clk125``
before any register of the domain can act, so ``tx_reset`` also drives the
reset input of the ODDRX1F that forwards TX_CTL of each port, which clears
asynchronously. TX_CTL falls with LOCK and stays low until the reset ends,
and the bytes held in the output registers never leave when the clocks
return. A reset asserted between the two TXC edges of a byte turns that
byte into an error symbol (TX_EN and TX_ER), which marks the cut frame as
bad at the far end. The TXD cells have no reset, because TX_CTL low on
both edges is idle whatever TXD carries.

The egress leaves its own reset, one ``clk125`` edge after ``tx_reset``, in
its gap state and counts the whole 12 byte times before it can start a
preamble. The TX_CTL cell leaves reset while the egress still holds TX_EN
low, so its release needs no timing margin.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The crossings on the frame path of a port (its request FIFO, packet buffer,
frame-descriptor FIFO and verdict FIFO) are reset on both sides whenever
rxP, ``clk125`` or ``clk_ctx`` is reset, so they always restart empty on both
sides together. While a crossing is in reset its writer sees it full and its
reader sees it empty, so neither side can hand over or take a transfer.
Requests issued before the reset of a port's frame path must not produce a
verdict after it. A one-bit epoch per port, carried with each request and
advanced by each reset of the path, lets the reorder buffer discard them.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Domain
     - Held in reset when
     - Effect at its crossings
   * - rxP
     - PLL not locked, or its clock missing or off frequency
     - Frame path of port P reset on all three sides, with its receive
       clock stopped too (below), its verdict FIFO drained
       and its epoch advanced, frames in its buffer dropped and counted. The statistics snapshot of P is refused and reported as
       in reset. The configuration fields of P are sent again after release.
       Other ports are not touched.
   * - ``clk125``
     - PLL not locked, or a reset of the SDRAM clock domain
     - All four frame paths reset. SDRAM command and write-data FIFOs refuse
       writes and the read-data and write-done FIFOs read empty.
       Outstanding SDRAM reads time out and are reported as an engine fault,
       and the supervisor resets ``clk_ctx`` as well, 20 us after it sees
       the fault.
   * - ``clk_ctx``
     - PLL not locked, or a reset of the context domain
     - All four frame paths and the SDRAM read-data and write-done FIFOs
       reset. The SDRAM command FIFO refuses writes, and the SDRAM
       controller restarts once its access under way has finished, which
       clears the command FIFO. Every port's epoch advances. The register
       block is not reset and goes on answering the host (engine restart,
       below).
   * - register block
     - PLL not locked, or board reset
     - The QSPI request is not acknowledged, and the status byte reports in
       reset. The register block acts only on a request that it has seen low
       since its own reset ended.
   * - ``qspi_sck``
     - ``qspi_cs_n`` high, or the register block in reset
     - The request is low, so the register block takes no command.
   * - ``osc``
     - board reset or configuration
     - Every domain is in reset.

Frame-path reset of a port
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port combines the resets of its three domains into one frame-path
reset with a side in each domain. The receive side is ``port_reset_rx``, a
register of rxP set by ``rx_reset`` or, through a synchronizer on rxP, by
``tx_reset`` or ``engine_reset``. The context side (``port_down_ctx``) and
the transmit side (``port_down_tx``) are registers of their own clocks, set
by ``engine_reset`` and ``tx_reset`` respectively and by a synchronizer
whose request is ``rx_reset`` or ``port_reset_rx``. Because ``rx_reset`` is
asserted asynchronously, a receive clock that stops puts the context and
transmit sides into reset without any receive edge. The request FIFO takes
the same request on its write side, so it is held empty on both sides at
once.

.. list-table:: Frame path of port P after its receive clock stops
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - A monitor window counts fewer than 1,225 edges of rxP, and the
       supervisor asserts the hold of rxP
     - at most 10.3 us after the last receive edge
   * - ``rx_reset[P]`` asserted, request FIFO held empty on both sides
     - at once, without a clock edge
   * - ``port_down_ctx``: requests of P masked, verdicts of P taken and
       dropped, verdict FIFO held
     - first ``clk_ctx`` edge
   * - context core holds the restart of P: no request taken and no verdict
       offered on P
     - second ``clk_ctx`` edge
   * - context core's intake of P emptied and reorder of P reset
     - third ``clk_ctx`` edge
   * - ``port_down_tx``: no new frame started, verdict, descriptor and
       release FIFOs held
     - first ``clk125`` edge
   * - receive MAC, parser and buffer write side reset
     - on the first receive edges after the clock returns, while
       ``rx_reset[P]`` is still asserted

A frame that the partner's egress is already sending is finished from the
buffer, which the stopped receive side cannot overwrite, and its release is
dropped. Every crossing of the path is held once the first ``clk_ctx`` and
``clk125`` edges have passed, so no side hands over or takes a transfer
while another side is in reset.

The supervisor releases the hold at the end of the first full monitor
window in which rxP measured in range. ``rx_reset[P]`` falls on the second
rxP edge after that and ``port_reset_rx`` on the third. The synchronizers
of the other two sides release two edges of their own clocks later and the
side registers one edge after that. The port's epoch advances at the edge
at which ``port_down_ctx`` falls. The context core takes no request of P in
the next cycle, restarts the reorder of P on the epoch change and clears
its slot flags for 16 cycles before it allocates a slot. The other ports
are never touched.

Engine restart
~~~~~~~~~~~~~~

An engine restart resets the context engine and keeps the register block.
The supervisor requests one for 16 ``osc`` cycles, 500 ``osc`` cycles
(20 us) after it sees an engine fault or at once after an age fault that
outlives the hold-off, and a reset of the context domain alone has the same
effect on the engine. Both restart the context core, the context sides of
the four ports and the SDRAM subsystem. The SDRAM controller initializes
the SDRAM again, which keeps its contents because refresh stops for far
less than the 64 ms refresh period.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Kept
     - Lost
   * - every host register, counter and counter snapshot
     - hot entries updated since their last write-back
   * - every tag sector and context in the SDRAM (the tag clear is skipped)
     - write-back buffer entries and SDRAM commands not yet written
   * - the receive MACs and their counts
     - frames buffered, requested or given a verdict and not yet sent, with
       no count, and a flush in progress

After the restart every connection finds the context that the SDRAM holds,
which is its state at its last eviction or flush, or no context if its hot
sector was never written back. The cold-tier unit clears the tag sectors only after a
board reset or a loss of lock: ``tags_kept``, a register of ``clk_ctx`` reset
by ``register_reset`` and set by the unit's ``tag_clear_done``, makes it skip
the clear after an engine restart.

SDRAM restart
~~~~~~~~~~~~~

A restart of the SDRAM controller lets the access under way finish first,
because a reset in a write burst would release the DQ pins and leave the
rest of the sector undefined. The request (``engine_restart`` or
``engine_reset``) is synchronized into ``clk125`` by two flip-flops, and the
reset block raises ``sdram_quiesce``. While it is high the controller starts
no activate, refresh or initialization step, but an access that it has
activated still gets its write or read command and its burst. The controller
raises ``sdram_quiet`` once every bank timer (which covers tWR and tRP), the
refresh and mode waits and the write beats have run out. The reset block
then asserts ``sdram_reset`` and holds it until the request falls, and the
reset ends four ``clk125`` edges after that. A board reset or a loss of lock
still resets the controller at once through ``tx_reset``.

.. list-table:: Worst SDRAM restart, from the synchronized request
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ``clk125`` edge
   * - ``sdram_quiesce`` set, and a write activated at the same edge
     - 1
   * - bank of that write free (3 + 7 + tWR + tRP = 15 cycles)
     - 15
   * - ``sdram_quiet``
     - 16
   * - SDRAM restart
     - 17
   * - ``sdram_reset`` asserted
     - 18

The reset is therefore asserted at most 17 cycles after ``sdram_quiesce``
and 20 edges (160 ns) after the request reaches the synchronizer, where an
asynchronous reset lane would assert it at the first edge. The supervisor's
request lasts 16 ``osc`` cycles (80 ``clk125`` cycles), so the extra delay
of at most 19 cycles (152 ns) only moves the start of the SDRAM reset inside
it. If ``sdram_quiet`` has not risen 32 cycles after ``sdram_quiesce``, the
reset block asserts the reset anyway, 33 cycles after ``sdram_quiesce``, so
the restart never waits on the controller. The controller's timers always
run down, so that bound guards only against a design error. A forced restart
is counted in simulation (``restarts_forced`` in the reset block), and the
controller's assertion fails if it cuts an access, but no register reports
it to the host.

``restart_hold`` is a ``clk125`` register, set with ``sdram_quiesce`` and
cleared one cycle after ``sdram_reset`` is asserted. Synchronized into
``clk_ctx`` by two flip-flops, it keeps ``engine_reset`` asserted, so a
context reset shorter than the quiesce is stretched until the SDRAM reset
holds every SDRAM crossing, and the restarted cold-tier unit never writes a
command that the SDRAM reset would then drop. The hold reaches
``engine_reset`` at most 56 ns after it rises, so a reset of 6 or more
context-clock cycles (64 ns) is stretched. It only stretches a reset that is
still asserted. A board reset or a loss of lock can be followed by an SDRAM
restart, requested in the few cycles in which ``engine_reset`` outlasts
``tx_reset``, and that restart therefore starts no second engine reset. The supervisor's
restart outlasts the quiesce, so its context reset is unchanged.

The SDRAM command FIFO is held by ``sdram_reset`` alone. The controller
takes a write's data from the head of the FIFO with the write command,
three cycles after the activate, and a hold from the context reset would
move the read pointer in between. Its writer sees it full while
``engine_reset`` is asserted, and the SDRAM restart that follows every
engine reset clears it. The read-data and write-done FIFOs keep both resets.
A read or token that the controller returns while the context side is in
reset is dropped, and the restart discards it anyway.

The reset release paths are checked by the same script as the crossings,
so that this plan does not depend on how nextpnr treats the asynchronous
reset inputs. The routed delay from each reset synchronizer to its
loads must stay below one period of its domain.
