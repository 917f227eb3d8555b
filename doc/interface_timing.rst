Interface timing budgets
========================

Every RGMII and SDRAM pin but the receive clocks is registered in its own
I/O cell, with ``IDDRX1F`` on the inputs, ``ODDRX1F`` on the outputs and, on
the SDRAM DQ pins, an ``OFS1P3BX`` tristate register that holds the output
enable. Each RGMII receive input passes the I/O cell's fixed input delay
(``DELAYG``) before its ``IDDRX1F``. Each QSPI data pin has its input,
output and enable registers in its I/O cell (``IFS1P3BX`` and two
``OFS1P3BX``). The QSPI chip select and the MDIO pins are registered in
fabric. Each interface below has one budget, which combines the routed
figures of the committed seed with figures of the data sheet, of the
Trellis timing database and of the other side of the interface and the
board.

``flow/io_timing.py`` prints every figure and margin of this chapter. It
loads a routed netlist into nextpnr-ecp5 (``--run``), takes the routed delay
of each net at the I/O cells, and adds the I/O cell and slice delays of the
Trellis timing database for speed grade 8, which is the model that nextpnr
times with. It exits with status 1 when a pin of its list, a cell, a path
or a database entry is missing, and with status 2 when a budget row has a
negative margin. ``make pnr`` fails on either.

.. code-block:: sh

   python3 flow/io_timing.py build/pnr/firewall.seed3.routed.json \
     --label "make pnr, seed 3"

The budgets are formed on the committed seed 3 of runs 13d (firewall,
commit 9b15f72) and 13e (meter, commit c0c46dd), which give the same I/O
cell figures as seed 2 of the release run 10c (commit 87e3c77) and of runs
9c and 9a. Every row is met in both images. The I/O cell figures (RGMII,
SDRAM, QSPI data) do not depend on placement. The QSPI chip select reaches
its 108 fabric and 4 I/O cell registers in 2.943 to 5.152 ns in the
firewall image and 2.943 to 4.616 ns in the meter image, and every MDIO row
keeps 31.5 ns or more. Tables below marked run 7e keep the figures of that
run for the design before the input delay, the transmit phase of 82.5
degrees and the QSPI I/O cell registers, and show why each was changed.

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
  enters on a pin, the RGMII receive budget takes the assumed pin figures
  of the centred input, which hold the network. The QSPI budget keeps it as
  the assumed clock tree term, gives the range of that term in which it
  closes, and counts as met only if that range covers the whole assumed
  range. The
  script prints the clock tree and primary skew terms with their source,
  and takes other values with ``--clock-tree LOW HIGH`` and
  ``--primary-skew``, so a data sheet figure can be budgeted once it has
  been read.
* A fast corner. The database holds grade 8 alone, and its minimum column
  is no fast-corner figure (for most I/O cell arcs it equals the maximum),
  so the hold margins are not checked at a fast corner.
* Every figure of the board and of the parts on the other side.

nextpnr times the fabric side of the I/O logic with fixed figures rather
than those of the database. Every register input of an ``IOLOGIC`` or
``SIOLOGIC`` cell has a setup of 0.1 ns and every register output a
clock-to-output of 0.5 ns, whatever the cell's mode. This is a known limit
of nextpnr. Against the database it is optimistic at the inputs (0.155 ns
at the tristate register's ``TSDATA0``, 0.113 ns at the single-rate output
register's ``TXDATA0``) and pessimistic at the outputs (0.364 ns at the
input register, 0.281 ns at the ``IDDRX1F``). ``flow/path_report.py``
therefore takes the larger of nextpnr's setup and the database figure at
each I/O logic input, so it is never more optimistic than either model,
and keeps nextpnr's clock-to-output. Its check against nextpnr's critical
paths allows for the difference, which is at most 0.055 ns. The budgets in
this chapter take the database figures of the I/O logic, not nextpnr's.

On seed 1 of the meter image at commit 73b23c6 both tools put the last
arrival at the enable register of the first QSPI data pin at 5.786 ns, and
at the output register of the second pin at 6.061 ns. The path report
used to take its 0.5 ns stand-in setup at ``TSDATA0``, for which no
critical path gave a figure, so it reported the enable register as the
worst ``qspi_clock`` endpoint and failed its check.

.. list-table:: Worst ``qspi_clock`` endpoint of meter seed 1, commit 73b23c6 (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoint
     - nextpnr
     - Report before
     - Report now
   * - ``g_qspi_pin[0].u_pad$IOL.TSDATA0`` (arrival 5.786)
     - 5.886
     - 6.286
     - 5.941
   * - ``g_qspi_pin[1].u_pad$IOL.TXDATA0`` (arrival 6.061)
     - 6.161
     - 6.161
     - 6.174
   * - check against the critical path
     - reference
     - failed, other endpoint
     - passed, +0.013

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
     - assumed. The Trellis database of grade 8 holds I/O cell, slice, block
       RAM and multiplier arcs, and no DCC or primary network arc. The rows
       of the ECP5 and ECP5-5G Family Data Sheet, section External
       Switching Characteristics, for a PIO register on a primary clock
       without the PLL (clock to output, setup and hold, with and without
       the input delay) were not read, see below. Only the QSPI budget and
       the RGMII receive budget of run 7e use the term.
   * - setup and hold at the pins of a centred DDR input clocked from a PCLK
       pin (``GDDRX1_RX.SCLK.Centered``)
     - 0.52 ns each
     - assumed. The row belongs to the External Switching Characteristics
       table of the ECP5 and ECP5-5G Family Data Sheet, which was not found,
       see below. The figure holds the clock network, the input delay and
       the ``IDDRX1F``, so the RGMII receive budget has no clock tree term.
   * - input delay of a centred DDR input on a PCLK clock
     - ``DELAYG``, ``DEL_MODE`` ``SCLK_CENTERED``
     - ECP5 and ECP5-5G High-Speed I/O Interface technical note, section on
       the ``GDDRX1_RX.SCLK.Centered`` interface. nextpnr writes the mode as
       a fixed delay of 39 taps, which the script checks.
   * - skew between two primary clocks at their I/O cells
     - ±0.3 ns
     - assumed. The primary clock skew row of the same data sheet table was
       not read, see below.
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

The External Switching Characteristics table of the ECP5 and ECP5-5G Family
Data Sheet was looked for in the stored documentation and web pages at
hand, by its title, its section and the names of its rows, and was not
found there. The only pages returned on the subject were those of the ECP5
and ECP5-5G High-Speed I/O Interface technical note, section 5.13, which
refers to that table for the DDR interfaces and gives no figure for a
single-rate PIO register on a primary clock or for the primary clock skew.
The three device terms above that belong to that table therefore stay
assumed, the RGMII receive budget is met on assumed figures, the QSPI
budget is met over the assumed clock tree alone, and no figure of that
table enters any budget. The board and host figures below are requirements
of the board (pin and bank plan, section Board requirements).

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
   * - RGMII receive, PHY clock delay on, centred input delay
     - 0.180
     - met on setup and hold, on assumed figures
   * - RGMII receive without input delay, PHY clock delay on (run 7e)
     - −2.747
     - missed on hold for any clock tree above 0.25 ns
   * - RGMII transmit at 82.5 degrees
     - 0.133
     - met, late side of TskewR
   * - RGMII transmit at 90 degrees (run 7e)
     - −0.034
     - missed on the late side of TskewR
   * - SDRAM at 165 degrees, enable in the I/O cell
     - 0.970
     - met, first write beat setup
   * - SDRAM at 210 degrees, enable in fabric (commit 2658dae)
     - −2.157
     - missed, first write beat setup
   * - QSPI at 50 MHz, data registers in the I/O cells
     - 0.590
     - met for any clock tree up to 3.59 ns, FPGA to host setup
   * - QSPI at 50 MHz, data registers in fabric (run 7e)
     - −1.495
     - missed, FPGA to host setup, for any clock tree above 1.51 ns
   * - MDIO
     - 31.763
     - met

RGMII receive
-------------

The PHYs run with their receive clock delay on, set by their strap pins
(pin and bank plan, section PHY placement), so RXC reaches the pins centred
in the data eye, with TsetupR and TholdR of 1.0 ns. RXC enters on the PCLK
pin of its bank and reaches the ``IDDRX1F`` cells through a DCC and the
primary network. Each data and control input passes a ``DELAYG`` in
``SCLK_CENTERED`` mode in its own I/O cell, which delays the data by about
the clock's insertion delay. This is the centred receive interface on a
PCLK clock (``GDDRX1_RX.SCLK.Centered``). Its setup and hold at the pins
are taken as 0.52 ns each, an assumed figure (section Assumed figures).
The four ports have the same figures.

.. list-table:: Budget, each port (ns)
   :header-rows: 1
   :widths: 60 40

   * - Check
     - Margin
   * - setup, TsetupR − 0.52 − 0.3
     - 0.180
   * - hold, TholdR − 0.52 − 0.3
     - 0.180

Here 0.3 ns is the board skew and the duty-cycle error. The budget is met
with 0.180 ns of margin on every port, on assumed figures, and the script
prints the mark with each receive row. The margins do not depend on
placement, because every segment of the path is a dedicated wire, and the
script checks that each input has the 39-tap delay before it takes the
centred figures.

Run 7e has no input delay. Its routed figures are below, with the budget
that the script forms for it from the database and the assumed clock tree.

.. list-table:: Routed figures of run 7e, each port (ns)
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

.. list-table:: Budget of run 7e, each port (ns, margins at a clock tree of 1.0 for setup and 3.0 for hold)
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

Without the input delay the clock reaches the register later than the data
by the whole clock tree, so hold fails with the PHY delay on, and with it
off the interface closes only inside a clock tree range that has no basis.

RGMII transmit
--------------

TXD and TX_CTL leave through ``ODDRX1F`` cells on ``clk125`` (PLL CLKOP) and
TXC through an ``ODDRX1F`` with D0 high and D1 low on ``clk125_tx90`` (CLKOS,
82.5 degrees, 1.833 ns later). Each PLL output reaches its DCC in 0.150 ns.
Both clocks are PLL outputs on primary networks, so the clock tree cancels
to within the assumed primary skew.

.. list-table:: Routed figures of run 7e, each port (ns)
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
TskewR (1.0 to 2.6 ns) at the PHY pins. The skew stack is the primary clock
skew, the board skew and the duty-cycle error, 0.6 ns in all.

.. list-table:: Budget, each port (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - 82.5 degrees
     - 90 degrees (run 7e)
   * - TXC at least 1.0 ns after the data
     - 0.199
     - 0.366
   * - TXC at most 2.6 ns after the data
     - 0.133
     - −0.034

One PLL step is 7.5 degrees (0.167 ns). At 75 degrees the margins are
0.032 and 0.300 ns, so 82.5 degrees gives the largest smaller margin. The cell and pad figures do not depend on
placement, and the phase comes from the PLL settings.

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
primary network. Each data pin samples, drives and enables in its own I/O
cell. The I/O logic of a pin has one clock, which nextpnr does not invert,
so all three registers use the rising SCK edge. The host launches after the
falling edge and the FPGA samples on the rising edge. The FPGA launches on
the rising edge and the host samples on the falling edge of the same clock
(interface chapter, section QSPI protocol), half a period (10 ns) later in
both directions. Chip select goes to fabric, where it is the asynchronous
reset of the front end and the preset of the I/O cell registers. It is not
registered, because it must act while SCK is stopped.

.. list-table:: Figures (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Minimum
     - Maximum
   * - SCK pad to the DCC input (run 7e)
     - 1.076
     - 1.126
   * - IO0 to IO3 pad to the input register (pad, ``PADDI`` 0.050),
       setup 0.317, hold 0.258
     - 0.876
     - 0.926
   * - output register to pad, IO0 to IO3 (``OREG`` 1.018, ``IOLDO`` 0.100, pad)
     - 2.854
     - 2.884
   * - enable register to pad (``TSREG`` 0.763, ``IOLTO`` 0.050, ``PADDT`` to pad)
     - 2.560
     - 2.753
   * - CS pad to the set and reset of its 108 fabric and 4 I/O cell
       registers (run 13d, firewall seed 3)
     - 2.943
     - 5.152

The I/O cell figures are those of the routed runs 9a, 9c and 10c, and are fixed by the cell.

.. list-table:: Budget at 50 MHz (ns, margins at a clock tree of 1.0 or 3.0)
   :header-rows: 1
   :widths: 40 15 45

   * - Check
     - Margin
     - Clock tree for which it holds
   * - host to FPGA setup (CS the latest)
     - 2.607
     - any
   * - host to FPGA hold
     - 6.492
     - any
   * - FPGA to host setup at the falling edge
     - 0.590
     - 3.59 ns or less
   * - FPGA to host hold at the falling edge
     - 14.330
     - any

The FPGA to host path takes 0.2 + 1.126 + tree + 2.884 + 0.2 + 2.0 ns of
the half period, so it closes over the whole assumed range of the clock tree,
with 0.590 ns left at 3.0 ns. Run 7e, with fabric registers launching on the
falling edge (data 3.965 to 4.210 ns, enable 4.473 to 4.969 ns), missed this
check by 1.495 ns. The figures assume a 50 percent SCK duty cycle from the
host.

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
output), exit status 2, which ``make pnr`` then tolerated and now fails on.
The current script was run on the same netlist as routed and exits with
status 2 again. Some of its lines:

.. code-block:: text

   rgmii3  receive, PHY delay on, hold                                                      -2.747  MISSED  needs clock tree <= 0.25
   rgmii3  transmit, PHY delay off, TXC after data, high side                               -0.034  MISSED
   qspi    FPGA to host setup at the next rising edge                                       -1.495  MISSED  needs clock tree <= 1.51
   115 pins, 43 budget rows, 13 with a negative margin

With ``--io-cells --tx-phase 82.5`` on the same netlist it forms 35 rows,
none negative, and exits with status 0. These are the budgets of the
current RTL above. The current RTL itself was synthesized but not placed
and routed.

``scripts/test_io_timing.sh``, which CI runs, builds the delay file and the
netlist of a routed design with all 115 interface pins in the I/O cells of
the current RTL, and runs the script on them with ``--dump``, so nextpnr is
not needed. The design passes with the 35 rows above (QSPI FPGA to host
setup 0.590 ns) and the script prints the clock tree and primary skew terms
with their source, which the test checks, and the centred input figures
with their mark. The script must exit with status 2 at a clock tree of 1.0
to 4.0 ns (QSPI FPGA to host setup −0.410 ns), at a primary skew of 0.5 ns
(RGMII transmit high side −0.067 ns) and with the SCK route to its DCC
lengthened from 0.25 to 2.0 ns (−1.160 ns), and with status 1 on a reversed
clock tree range, a negative skew, a missing QSPI data pin, a QSPI data pin
without its output register, a PLL without its frequency and a missing
timing database. All 13 cases give the expected status and message.

Synthesis of the current RTL (``make synth``) gives 20 ``DELAYG`` cells,
36 pads instantiated as ``BB`` (32 SDRAM DQ and 4 QSPI data) and 44
flip-flops marked for the I/O cells (the 32 DQ enables and the 12 QSPI
registers). The packing of these cells by nextpnr was checked on a small
design with the same primitives: the QSPI pin packs as ``IREG_OREG`` with
its tristate register, and each ``DELAYG`` becomes a 39-tap delay of its
``IDDRX1F`` cell.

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
