Interface timing budgets
========================

Every RGMII and SDRAM pin but the receive clocks is registered in its own
I/O cell, with ``IDDRX1F`` on the inputs, ``ODDRX1F`` on the outputs and, on
the SDRAM DQ pins, an ``OFS1P3BX`` tristate register that holds the output
enable. The QSPI and MDIO pins are registered in fabric. Each interface
below has one budget, which combines the routed figures of the committed
seed with assumed figures for the other side of the interface and for the
board.

``flow/io_timing.py`` prints every figure and margin of this chapter. It
loads a routed netlist into nextpnr-ecp5 (``--run``), takes the routed delay
of each net at the I/O cells, and adds the I/O cell and slice delays of the
Trellis timing database for speed grade 8, which is the model that nextpnr
times with. It exits with status 1 when a pin of its list, a cell, a path
or a database entry is missing, and with status 2 when a budget row has a
negative margin.

.. code-block:: sh

   python3 flow/io_timing.py build/pnr/firewall.seed2.routed.json \
     --label "make pnr, seed 2"

The routed figures below are from ``make pnr`` run 7e, seed 2, of commit
b65087c, the committed seed of the released placement. Its RGMII and SDRAM
figures are those of the I/O cells and their pads, and equal those of seed
2 of commit 199cfa5 with the DQ output enable moved into the I/O cells and
the SDRAM clock at 165 degrees, on which the budgets were first formed.
The QSPI and MDIO figures depend on the fabric placement and are those of
run 7e. The figures of the design before that change are from
``make pnr`` at commit 2658dae, seed 2, and are named where they are used.
The options ``--enable-register`` and ``--sdram-phase`` of the script budget
such an older netlist as if the enable were in the I/O cell or the clock at
another phase.

Model and limits
----------------

A path from a pin is the pad buffer (``PAD`` to ``PADDI``), the routed net
and the setup and hold of the first register. A path to a pin is the
clock-to-output of the last register, the routed net, any inverter before
the tristate input and the pad buffer (``PADDO`` or ``PADDT`` to ``PAD``).
The database gives a minimum and a maximum for each arc, and the budgets
take the minimum on the early side and the maximum on the late side.

The figures leave out the following:

* The primary clock network. nextpnr routes every global net with no delay,
  so the DCC and the network from the DCC to each register are in no routed
  figure. Where both ends of a path are clocked from PLL outputs, the
  network cancels to within the assumed primary clock skew. Where the clock
  enters on a pin (RGMII receive, QSPI), it remains as the assumed clock
  tree term, and the budget gives the range of that term in which it
  closes.
* A fast corner. The database holds grade 8 alone, and its minimum column
  is no fast-corner figure (for most I/O cell arcs it equals the maximum),
  so the hold margins are not checked at a fast corner.
* Every figure of the board and of the parts on the other side.

Assumed figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - Term
     - Value
     - Source
   * - clock tree, the DCC and the primary network to an I/O cell or slice
     - 1.0 to 3.0 ns
     - assumed, not modelled by nextpnr; the grade-8 figures belong in the
       ECP5 and ECP5-5G Family Data Sheet, section External Switching
       Characteristics, and have not been entered
   * - skew between two primary clocks at their I/O cells
     - ±0.3 ns
     - assumed
   * - PLL output jitter
     - ±0.1 ns
     - assumed
   * - duty-cycle error of a half period
     - ±0.2 ns
     - assumed
   * - skew between two traces of one interface
     - ±0.1 ns
     - assumed
   * - SDRAM trace flight time, each way
     - 0.5 ns
     - assumed
   * - QSPI trace flight time, each way
     - 0.2 ns
     - assumed
   * - RGMII TsetupR and TholdR, PHY clock delay on
     - 1.0 ns each
     - RGMII specification version 2.0, timing specifics table
   * - RGMII TskewT, PHY clock delay off
     - ±0.5 ns
     - RGMII specification version 2.0, timing specifics table
   * - RGMII TskewR, clock after data at a receiver without delay
     - 1.0 to 2.6 ns
     - RGMII specification version 2.0, timing specifics table
   * - SDRAM tAC at CAS latency 3, tOH
     - 5.4 ns, 2.5 ns
     - Alliance Memory AS4C4M32SA data sheet, table 10 (A.C. operating
       conditions), grade -7, an assumed part
   * - SDRAM tIS, tIH
     - 1.5 ns, 0.8 ns
     - same table
   * - SDRAM tHZ, tLZ
     - 5.4 ns, 1.0 ns
     - same table
   * - QSPI host output valid after its falling SCK edge, held after it
     - 4.0 ns, 0 ns
     - assumed host
   * - QSPI host input setup and hold at its rising SCK edge
     - 2.0 ns, 1.0 ns
     - assumed host
   * - MDIO setup and hold at the PHY, PHY output after MDC rises
     - 10 ns, 10 ns, 0 to 300 ns
     - IEEE Std 802.3, clause 22.3.4

The SDRAM part of the assumed data sheet is a 128 Mbit x32 device. Its
grade -7 timing is taken for the 256 Mbit x32 part of the board until that
part is chosen. The project's SDRAM model holds read data 2.7 ns, 0.2 ns
longer than the tOH used here.

Results
-------

.. list-table:: Worst margin of each interface (ns)
   :header-rows: 1
   :widths: 30 14 56

   * - Interface
     - Margin
     - Status
   * - RGMII receive, PHY clock delay on
     - −2.747
     - missed on hold for any clock tree above 0.25 ns
   * - RGMII receive, PHY clock delay off
     - −0.247
     - met for a clock tree from 0.96 to 2.75 ns only
   * - RGMII transmit
     - −0.034
     - missed on the late side of TskewR
   * - SDRAM at 165 degrees, enable in the I/O cell
     - 0.970
     - met, first write beat setup
   * - SDRAM at 210 degrees, enable in fabric (commit 2658dae)
     - −2.157
     - missed, first write beat setup
   * - QSPI at 50 MHz
     - −1.495
     - missed, FPGA to host setup, for any clock tree above 1.51 ns
   * - MDIO
     - 31.763
     - met

RGMII receive
-------------

RXC enters on the PCLK pin of its bank and reaches the ``IDDRX1F`` cells
through a DCC and the primary network. Each data and control input goes
from its pad straight into the ``IDDRX1F`` of its own I/O cell, with no
input delay. The four ports have the same figures, since every segment is
a dedicated wire.

.. list-table:: Routed figures, each port (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Minimum
     - Maximum
   * - RXC pad to the DCC input (pad 0.826 to 0.876, route 0.250)
     - 1.076
     - 1.126
   * - RXD and RX_CTL pad to ``IDDRX1F`` (pad, route 0.050)
     - 0.876
     - 0.926
   * - ``IDDRX1F`` setup and hold
     - 0.305
     - 0.197

The clock reaches the register 0.15 to 0.25 ns plus the clock tree after
the data has, both measured from the pins. With the PHY's clock delay on,
the data is valid TsetupR before and TholdR after each RXC edge at the
pins, so the hold margin is 1.0 − 0.250 − 0.3 − 0.197 = 0.253 ns less the
clock tree, where 0.3 ns is the board skew and the duty-cycle error.
With the delay off, the data changes within TskewT of each edge and stays
valid until TskewT before the next half period, so the clock tree itself
has to move the sampling point into the eye.

.. list-table:: Budget, each port (ns, margins at a clock tree of 1.0 for setup and 3.0 for hold)
   :header-rows: 1
   :widths: 40 15 45

   * - Check
     - Margin
     - Clock tree for which it holds
   * - PHY delay on, setup
     - 1.545
     - any
   * - PHY delay on, hold
     - −2.747
     - 0.25 ns or less
   * - PHY delay off, setup
     - 0.045
     - 0.96 ns or more
   * - PHY delay off, hold
     - −0.247
     - 2.75 ns or less

The receive side therefore needs the PHY clock delay off, and closes only
if the clock tree lies between 0.96 and 2.75 ns. The data sheet figure for
a DDR input clocked from a PCLK pin must be entered before the PHY mode is
fixed. If the tree is longer, a ``DELAYG`` on each data input with a fixed
``DEL_VALUE`` moves the window later by the excess. Neither the PHY
setting nor a ``DELAYG`` is in the design yet.

RGMII transmit
--------------

TXD and TX_CTL leave through ``ODDRX1F`` cells on ``clk125`` (PLL CLKOP) and
TXC through an ``ODDRX1F`` with D0 high and D1 low on ``clk125_tx90`` (CLKOS,
2.000 ns later). Each PLL output reaches its DCC in 0.150 ns.

.. list-table:: Routed figures, each port (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Minimum
     - Maximum
   * - ``ODDRX1F`` to pad, TXC and data alike (cell 0.739 to 0.743,
       route 0.100, pad 1.736 to 1.766)
     - 2.575
     - 2.609

With the PHY's transmit delay off, TXC must follow each data change by
TskewR at the PHY pins. The skew stack is the primary clock skew, the board
skew and the duty-cycle error, 0.6 ns in all.

.. list-table:: Budget, each port (ns)
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Margin
   * - TXC at least 1.0 ns after the data
     - 0.366
   * - TXC at most 2.6 ns after the data
     - −0.034

The late side misses by 0.034 ns. Moving ``clk125_tx90`` one PLL step
earlier, to 82.5 degrees (1.833 ns), gives margins of 0.199 and 0.133 ns.
That change is proposed and not made.

SDRAM
-----

Commands, addresses, byte masks and write data leave through ``ODDRX1F``
cells on ``clk125``, and ``sdram_clk`` through an ``ODDRX1F`` on
``clk_sdram_out`` (PLL CLKOS3), so both pass the same kind of cell and pad
and their delays cancel to within the spread of the pad buffer. Read data is
captured by ``IDDRX1F`` cells on ``clk125``. The DQ output enable is the
tristate register of each DQ pin's I/O cell (``OFS1P3BX`` with its own
``BB``, one per pin, which nextpnr packs beside the pin's ``ODDRX1F``).
Times below are counted from the ``clk125`` edge that drives a command onto
the pins, and p is the clock phase in ns.

.. list-table:: Routed figures (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Minimum
     - Maximum
   * - ``ODDRX1F`` to pad, every output and ``sdram_clk`` (cell 0.739 to 0.743,
       route 0.100, LVCMOS33 8 mA pad 1.819 to 2.193)
     - 2.658
     - 3.036
   * - DQ pad to ``IDDRX1F`` (pad 0.921 to 0.970, route 0.050)
     - 0.971
     - 1.020
   * - DQ output enable from the I/O cell's tristate register, every pin
       (CLK to IOLTO 0.763, route 0.050, ``PADDT`` to ``PAD`` 2.113 to 2.542)
     - 2.926
     - 3.355
   * - DQ output enable from the fabric register through the T inverter,
       over the 32 pins (commit 2658dae)
     - 4.337
     - 7.482

All 32 ``OFS1P3BX`` cells are placed in the I/O logic of their DQ pins.

A command or a write beat leaves at 2.658 to 3.036 ns and the SDRAM samples
it at the clock edge p + 2.658 to p + 3.036 ns, so its setup is
p − 0.378 − 0.5 − tIS and its hold 8 − p − 0.378 − 0.5 − tIH, where 0.5 ns is
the primary skew, board skew and jitter. The first beat of a write is on
the pins only once the enable has turned the driver on, so its setup is
counted from the enable instead. A read issued at time 0 is sampled at
p + 2.658 to p + 3.036 ns, and its first beat is valid at the ``IDDRX1F``
inputs from p + 3.036 + 16 + tAC + 1.0 + 1.020 to
p + 2.658 + 24 + tOH + 1.0 + 0.971, a window of p + 26.456 to p + 31.129 ns.
The capture edges are the ``clk125`` edges every 4 ns, a falling edge
carrying the duty-cycle error.

.. list-table:: Phase sweep, enable in the I/O cell (ns)
   :header-rows: 1
   :widths: 16 16 24 22 22

   * - Phase
     - p
     - Command and write margin
     - Rising edge
     - Read margin
   * - 120.0
     - 2.667
     - −0.030
     - 32
     - 1.099
   * - 142.5
     - 3.167
     - 0.470
     - 32
     - 1.572
   * - 157.5
     - 3.500
     - 0.803
     - 32
     - 1.239
   * - 165.0
     - 3.667
     - 0.970
     - 32
     - 1.072
   * - 172.5
     - 3.833
     - 1.136
     - 32
     - 0.906
   * - 210.0
     - 4.667
     - 1.655
     - 32
     - 0.072

The smaller of the two margins is largest at 165 degrees (22 steps of one
eighth of the VCO period), which is the phase of ``clk_sdram_out``. With the
enable in fabric, as at commit 2658dae, the first write beat
needs p of at least 6.82 ns, while the rising read edge needs p of at most
4.74 ns, so no phase closes both. This is why the enable was moved into
the I/O cell.

.. list-table:: Budget at 165 degrees, enable in the I/O cell (ns)
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Margin
   * - command and write data setup at the SDRAM
     - 1.289
   * - command and write data hold at the SDRAM
     - 2.655
   * - first write beat setup, behind the output enable
     - 0.970
   * - read capture, rising edge at 32 ns, setup
     - 1.072
   * - read capture, rising edge at 32 ns, hold
     - 2.099
   * - read to write, FPGA drives after the SDRAM releases (12 cycles)
     - 5.823
   * - write to read, SDRAM drives after the FPGA releases (8 cycles)
     - 20.970

The controller trains its capture edge and cycle at power-up. At 165
degrees the budget leaves a window at the rising edge 32 ns after the READ
edge alone. The falling edges at 28 and 36 ns miss by more than 2 ns, so
training finds the rising edge, and ``PREFERRED_EDGE`` stays 0 (rising) so
that a marginal falling edge can never be taken in its place. The budget
assumes that the enable and the first write beat leave on the same
``clk125`` edge, as ``ENABLE_DELAY`` sets them for the ``ODDRX1F`` model.

.. list-table:: The same budget at 210 degrees with the enable in fabric, commit 2658dae (ns)
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Margin
   * - command and write data setup at the SDRAM
     - 2.289
   * - command and write data hold at the SDRAM
     - 1.655
   * - first write beat setup, behind the output enable
     - −2.157
   * - read capture, rising edge at 32 ns, setup
     - 0.072
   * - read capture, rising edge at 32 ns, hold
     - 3.099
   * - read capture, falling edge at 36 ns, hold
     - −1.101

QSPI
----

SCK enters on a PCLK pin and clocks the front end through a DCC and the
primary network. The input sample, the output data and the output enable
are fabric registers, so their routed nets are long.

.. list-table:: Routed figures (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Minimum
     - Maximum
   * - SCK pad to the DCC input
     - 1.076
     - 1.126
   * - IO0 to IO3 pad to the sample register
     - 2.368
     - 2.561
   * - CS pad to its 113 registers (asynchronous reset)
     - 4.050
     - 5.243
   * - output register to pad, IO0 to IO3
     - 3.965
     - 4.210
   * - output enable register to pad, through its inverter
     - 4.473
     - 4.969

The host and the FPGA both launch after the falling SCK edge and sample on
the rising edge, half a period (10 ns) later.

.. list-table:: Budget at 50 MHz (ns, margins at a clock tree of 1.0 or 3.0)
   :header-rows: 1
   :widths: 40 15 45

   * - Check
     - Margin
     - Clock tree for which it holds
   * - host to FPGA setup
     - 2.546
     - any
   * - host to FPGA hold
     - 8.011
     - any
   * - FPGA to host setup
     - −1.495
     - 1.51 ns or less
   * - FPGA to host hold
     - 15.441
     - any

The FPGA to host path misses. It takes 0.2 + 1.126 + tree + 4.969 + 0.2 +
2.0 ns of the half period, so with the fabric registers and a 3.0 ns tree
SCK must stay at or below 43 MHz. The proposed change is to move the output
and enable registers of IO0 to IO3 into the I/O cells, which by the
database figures (2.884 ns for the data, 2.753 ns for the enable) cuts
about 1.4 ns from the data and 2.6 ns from the enable and closes the path
for a clock tree up to 3.59 ns. The other way is for the host to sample half
a cycle later. Neither is made, and it is not checked whether nextpnr packs
a register on the falling edge into the I/O cell.

MDIO
----

MDC and MDIO are driven and MDIO is sampled by context-clock registers in
the MDIO master. MDIO changes at the falling MDC edge and MDC rises 20
context-clock cycles (213.3 ns) later. On a read, the input synchronizer
samples the pin two cycles before the cycle in which MDC rises, and the
PHY answers within 300 ns of the previous rising edge, 40 cycles earlier.

.. list-table:: Routed figures (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Left (F4, F5)
     - Right (C20, D19)
   * - MDC register to pad
     - 6.444 to 6.540
     - 8.631 to 8.727
   * - MDIO register to pad
     - 6.257 to 6.353
     - 8.396 to 8.492
   * - MDIO enable register to pad
     - 7.263 to 7.549
     - 9.666 to 9.952
   * - MDIO pad to the synchronizer
     - 4.317 to 4.367
     - 6.595 to 6.645

.. list-table:: Budget (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Left
     - Right
   * - write setup at the PHY
     - 202.128
     - 201.912
   * - write hold at the PHY
     - 202.950
     - 202.902
   * - read setup
     - 94.039
     - 89.574
   * - read hold
     - 31.763
     - 36.228

What was run
------------

``make pnr`` run 7e (commit b65087c) ran ``flow/io_timing.py`` on its
committed seed 2: 115 pins, 43 budget rows, 13 with a negative margin (the
RGMII receive hold and transmit late rows of every port and the QSPI
output), exit status 2. Its RGMII and SDRAM rows equal those below.

``make pnr`` with seed 2 was run on commit 199cfa5 with the two changes
applied. nextpnr met every clock and reported no hold violation, and the
crossing bounds were met. The path report failed. It found 22 failing
endpoints of the context clock (worst slack −0.302 ns, at the cold-tier
unit's SDRAM command register and the register block's timeout registers),
and its check against nextpnr's critical paths differed on three clocks.
These results concern the core and do not enter the budgets here. ``flow/io_timing.py`` was run on that
netlist and on ``firewall.seed2.routed.json`` of ``make pnr`` at commit
2658dae, as routed, with ``--enable-register`` and with
``--enable-register --sdram-phase 165``. Each run lists 115 pins and exits
with status 2 because of the misses above. The script was seen to fail with
status 1 on a delay file from which one pin's net had been removed, on one
from which one pin's I/O cell had been removed, on a missing timing
database and on a missing netlist.
