Pin and bank plan
=================

The tracker uses 124 of the 205 package pins of the LFE5U-85F-8BG381 in six
I/O banks. The two PHYs of link A are on the left edge, the two PHYs of link B
on the right edge, and the 3.3 V SDRAM along the top edge, so no bank mixes
I/O voltages. The constraint file ``constraints/elkton_ct.lpf`` holds one
``LOCATE`` and one ``IOBUF`` statement for every port bit and a ``FREQUENCY``
statement for every clock input. ``scripts/check_pins.py`` checks it against
the package database of Project Trellis.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 46 15 15

   * - Bank
     - Side
     - VCCIO
     - Contents
     - Pins used
     - Pins in bank
   * - 0
     - top
     - 3.3 V
     - SDRAM bytes 0 and 1, SDRAM clock, command, bank address, address
       bit 10
     - 27
     - 27
   * - 1
     - top
     - 3.3 V
     - SDRAM address bits 0 to 9, 11 and 12, bytes 2 and 3
     - 30
     - 33
   * - 7
     - left
     - 2.5 V
     - PHY 0 RGMII and reset, left MDC and MDIO, oscillator
     - 16
     - 32
   * - 6
     - left
     - 2.5 V
     - PHY 1 RGMII and reset, host QSPI and interrupt, link A heartbeat
     - 21
     - 33
   * - 2
     - right
     - 2.5 V
     - PHY 2 RGMII and reset, right MDC and MDIO
     - 15
     - 34
   * - 3
     - right
     - 2.5 V
     - PHY 3 RGMII and reset, link B heartbeat, board reset
     - 15
     - 33
   * - 8
     - bottom
     - board
     - configuration flash only, no user I/O
     - 0
     - 13

Clock inputs
------------

Every receive clock and the QSPI SCK enter on the true pin of a PCLK pair of
their own bank, which has a dedicated path to the primary clock network.
Placing a clock on a general pin would route it through the fabric to a DCC
with a delay that the receive budgets in the interface timing chapter do not
allow. The complement pin of each used pair carries a data signal of the same
interface.

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 25 30

   * - Clock
     - Pin
     - Bank
     - Pin function
     - Constraint
   * - ``osc_25m``
     - A4
     - 7
     - ULC_GPLL0T_IN
     - 25 MHz
   * - ``rgmii0_rxc``
     - G3
     - 7
     - PCLKT7_1
     - 125 MHz
   * - ``rgmii1_rxc``
     - H2
     - 6
     - PCLKT6_0
     - 125 MHz
   * - ``rgmii2_rxc``
     - J19
     - 2
     - PCLKT2_1
     - 125 MHz
   * - ``rgmii3_rxc``
     - L20
     - 3
     - PCLKT3_1
     - 125 MHz
   * - ``qspi_sck``
     - G2
     - 6
     - PCLKT6_1
     - 50 MHz

The oscillator drives the upper-left PLL through its dedicated input pin
(A4), which is also a general input, so the supervisor's 25 MHz clock is taken
from the same pin. The oscillator must therefore have a 2.5 V output, because
bank 7 is a 2.5 V bank. A5, the complement of the PLL input, is left unused.

Bank 6 holds both PCLK pairs of the left lower edge, one for the receive clock
of PHY 1 and one for SCK. This is why the QSPI port shares a bank with PHY 1.

PHY placement
-------------

Each PHY occupies one bank, with its receive group next to its receive clock
and its transmit group in the adjacent block of pins. The receive clocks of
PHY 0 and PHY 1 sit at the bank 7 and bank 6 boundary, and those of PHY 2 and
PHY 3 at the bank 2 and bank 3 boundary, so each pair of MACs sits in one half
of its edge and the receive groups face each other. The receive data pins are
registered by IDDRX1F cells and the transmit pins by ODDRX1F cells, in the I/O
logic of the pin itself, so the placement of the MAC in the fabric does not
affect the interface timing. The VREF pins (B2, K5, D20, P16) are not used,
because LVCMOS inputs need no reference.

The management pins are slow. MDC and MDIO of the left PHYs are in bank 7
and those of the right PHYs in bank 2, and each MDIO carries the internal
pull-up in addition to the board's pull-up resistor. The PHY resets, the
heartbeat outputs and the host interrupt use slow slew. ``qspi_sck`` has
the internal pull-down, and ``qspi_cs_n``, the four QSPI data lines and
``board_reset_n`` have the internal pull-up, so the host port stays idle
and the board reset released while nothing drives them. Each QSPI data
line is sampled, driven and enabled by registers in its own I/O logic
(``IFS1P3BX`` and two ``OFS1P3BX``), all on the rising SCK edge, because
the I/O logic of a pin has one clock. ``qspi_cs_n`` goes to fabric, where
it resets the front end asynchronously and presets the I/O cell registers.

The PHYs run in RGMII mode with their receive clock delay on and their
transmit delay off. The board sets both modes with the PHYs' strap pins, and
the design writes neither over MDIO. RXC therefore arrives centred in the
data eye, and every RXD and RX_CTL input passes the fixed input delay of its
I/O cell (``DELAYG`` with ``DEL_MODE`` ``SCLK_CENTERED``) before its
``IDDRX1F``. The constraint file is unchanged by this, since the delay is
set by the primitive and not by a pin attribute.

SDRAM
-----

The SDRAM fills the top edge. The four byte lanes (eight DQ and one DQM each)
occupy the outer pins, bytes 0 and 1 in bank 0 and bytes 2 and 3 in bank 1,
and the 21 clock, command and address pins occupy the middle of the edge
across the bank 0 and bank 1 boundary, so that the address and command
traces to the single x32 part above the FPGA are short and of similar length. 57 of the 60 pins of the two banks are
used, and the three free pins (A14, C14, D14) are at the end of the address
group.

ECP5 has no dedicated clock output pin. ``sdram_clk`` is forwarded by an
ODDRX1F (D0 high, D1 low) clocked by ``clk_sdram_out``, which every PIO of
banks 0 and 1 supports. It is placed on B11, in the middle of the address and
command group, so its trace length matches theirs. B11 is a PCLK pin (PCLKT0_0),
which costs nothing here because the top banks need no clock input. Every
SDRAM output and DQ input is registered in the pin's I/O logic, as the
SDRAM budget assumes. The DQ output enable passes two fabric registers and
then the tristate register in each DQ pin's I/O cell (``OFS1P3BX``), three
``clk125`` cycles in all, so that it lines up with the data leaving the
output cells.

All SDRAM pins use LVCMOS33 with 8 mA drive and fast slew. Trellis sets drive
strength only on 3.3 V pins, so the 2.5 V outputs carry a slew rate and no
drive setting.

Free pins
---------

81 package pins are free: 3 in bank 1, 19 in bank 2, 18 in bank 3, 12 in
bank 6 and 16 in bank 7, together with the 13 pins of the configuration bank
8, which carries no user signal. The free pins include the PLL inputs of the
other three corners (C18, U16 and P3), which are not needed because one PLL
gives every internal clock.

Board requirements
------------------

The interface budgets (interface timing chapter) take the following
figures from the board, the QSPI host and the SDRAM part. They are not
figures of the FPGA, and no check of this project can confirm them, so the
board design must meet each of them. A board that misses one must be
budgeted again with ``flow/io_timing.py`` at its own figure.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Requirement
     - Value
     - Budgets that take it
   * - skew between two traces of one interface
     - at most ±0.1 ns
     - RGMII, SDRAM, MDIO
   * - SDRAM trace flight time, each way
     - 0.5 ns
     - SDRAM read capture and turnarounds
   * - QSPI trace flight time, each way
     - at most 0.2 ns
     - QSPI
   * - QSPI host output valid after its falling SCK edge, and held after it
     - at most 4.0 ns, at least 0 ns
     - QSPI host to FPGA
   * - QSPI host input setup and hold at its rising SCK edge
     - at most 2.0 ns and 1.0 ns
     - QSPI FPGA to host
   * - SCK duty cycle from the host
     - 50 percent
     - QSPI
   * - SDRAM tAC at CAS latency 3 and tOH
     - at most 5.4 ns, at least 2.5 ns
     - SDRAM read capture
   * - SDRAM tIS and tIH
     - at most 1.5 ns and 0.8 ns
     - SDRAM command and write data
   * - SDRAM tHZ and tLZ
     - at most 5.4 ns, at least 1.0 ns
     - SDRAM turnarounds
   * - PHY receive clock delay on and transmit delay off, set by strap pins
     - RGMII TsetupR and TholdR of at least 1.0 ns
     - RGMII receive and transmit

The SDRAM figures are those of grade -7 of the Alliance Memory AS4C4M32SA
data sheet, taken for the 256 Mbit x32 part of the board until that part
is chosen.

Checks
------

``scripts/check_pins.py`` reads the port list from
``rtl/top/elkton_ct_top.sv`` and compares it with the fixed list in
``constraints/ports.txt``. When the top-level file is missing, it names the
fixed list as its source, checks the constraints against that list alone
and leaves out the comparison. It prints one line per check and exits
non-zero if any check fails or cannot run. On commit 199cfa5 it passes all
17 checks with 50 ports and 124 bits from the top level.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - one pin, one I/O standard
     - every port bit has exactly one ``LOCATE`` and one ``IO_TYPE``, and no
       constraint names a port that the top level does not have
   * - package pins
     - every pin exists in CABGA381 and no pin is used twice
   * - I/O attributes
     - ``IO_TYPE`` is an LVCMOS standard, ``DRIVE`` appears only on LVCMOS33,
       and ``SLEWRATE`` and ``PULLMODE`` take legal values
   * - bank voltage
     - all pins of a bank have one voltage, 3.3 V in banks 0 and 1 and 2.5 V in
       banks 2, 3, 6 and 7, and bank 8 has no user pin
   * - planned banks
     - each port is in the bank of the table above
   * - clock pins
     - each receive clock and SCK is on a PCLKT pin of its own bank, and
       ``osc_25m`` is on a GPLL true input pin
   * - clock frequencies
     - ``osc_25m`` 25 MHz, each ``rgmiiP_rxc`` 125 MHz, ``qspi_sck`` 50 MHz

``scripts/test_check_pins.sh`` runs the checker on the committed constraint
file, which must pass, and on the cases in ``tests/cases``, each of which
differs from it in one line and must fail on its own check:
``bad_pin.lpf`` places ``rgmii2_rxc`` on K16 (not a PCLK pin),
``duplicate_pin.lpf`` places ``phy1_reset_n`` on the pin of
``rgmii1_txd[3]``, and ``bad_vccio.lpf`` gives ``qspi_cs_n`` in bank 6 the
LVCMOS33 standard. A missing device database and a missing constraint file
must also fail.

Pin assignment by bank
----------------------

Bank 7, left upper, 2.5 V
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 16 22

   * - Port
     - Pin
     - Pin function
     - I/O standard
     - Direction
   * - ``osc_25m``
     - A4
     - ULC_GPLL0T_IN
     - LVCMOS25
     - input
   * - ``mdc_left``
     - F4
     - general I/O
     - LVCMOS25
     - output
   * - ``mdio_left``
     - F5
     - general I/O
     - LVCMOS25
     - bidirectional
   * - ``phy0_reset_n``
     - A2
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii0_txd[3]``
     - B1
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii0_txd[2]``
     - C2
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii0_txd[1]``
     - C1
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii0_txd[0]``
     - D1
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii0_txc``
     - D2
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii0_tx_ctl``
     - E1
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii0_rxd[3]``
     - H4
     - GR_PCLK7_1
     - LVCMOS25
     - input
   * - ``rgmii0_rxd[2]``
     - H3
     - general I/O
     - LVCMOS25
     - input
   * - ``rgmii0_rxc``
     - G3
     - PCLKT7_1
     - LVCMOS25
     - input
   * - ``rgmii0_rx_ctl``
     - F3
     - PCLKC7_1
     - LVCMOS25
     - input
   * - ``rgmii0_rxd[0]``
     - F2
     - PCLKT7_0
     - LVCMOS25
     - input
   * - ``rgmii0_rxd[1]``
     - E2
     - PCLKC7_0
     - LVCMOS25
     - input

Bank 6, left lower, 2.5 V
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 16 22

   * - Port
     - Pin
     - Pin function
     - I/O standard
     - Direction
   * - ``qspi_sck``
     - G2
     - PCLKT6_1
     - LVCMOS25
     - input
   * - ``qspi_cs_n``
     - F1
     - PCLKC6_1
     - LVCMOS25
     - input
   * - ``rgmii1_rxc``
     - H2
     - PCLKT6_0
     - LVCMOS25
     - input
   * - ``rgmii1_rx_ctl``
     - G1
     - PCLKC6_0
     - LVCMOS25
     - input
   * - ``rgmii1_rxd[2]``
     - J4
     - GR_PCLK6_0
     - LVCMOS25
     - input
   * - ``rgmii1_rxd[3]``
     - J5
     - general I/O
     - LVCMOS25
     - input
   * - ``rgmii1_rxd[0]``
     - J3
     - GR_PCLK6_1
     - LVCMOS25
     - input
   * - ``rgmii1_rxd[1]``
     - K3
     - general I/O
     - LVCMOS25
     - input
   * - ``rgmii1_txd[1]``
     - K2
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii1_txc``
     - J1
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii1_tx_ctl``
     - H1
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii1_txd[0]``
     - K1
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii1_txd[2]``
     - K4
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii1_txd[3]``
     - L4
     - general I/O
     - LVCMOS25
     - output
   * - ``phy1_reset_n``
     - L5
     - general I/O
     - LVCMOS25
     - output
   * - ``qspi_io[0]``
     - M5
     - general I/O
     - LVCMOS25
     - bidirectional
   * - ``qspi_io[1]``
     - M4
     - general I/O
     - LVCMOS25
     - bidirectional
   * - ``qspi_io[2]``
     - N5
     - general I/O
     - LVCMOS25
     - bidirectional
   * - ``qspi_io[3]``
     - N4
     - general I/O
     - LVCMOS25
     - bidirectional
   * - ``host_irq``
     - P5
     - general I/O
     - LVCMOS25
     - output
   * - ``heartbeat_a``
     - N3
     - general I/O
     - LVCMOS25
     - output

Bank 2, right upper, 2.5 V
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 16 22

   * - Port
     - Pin
     - Pin function
     - I/O standard
     - Direction
   * - ``mdc_right``
     - C20
     - general I/O
     - LVCMOS25
     - output
   * - ``mdio_right``
     - D19
     - general I/O
     - LVCMOS25
     - bidirectional
   * - ``phy2_reset_n``
     - E19
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii2_txd[3]``
     - E20
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii2_txd[2]``
     - F19
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii2_txd[1]``
     - F20
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii2_tx_ctl``
     - G20
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii2_txd[0]``
     - G19
     - GR_PCLK2_1
     - LVCMOS25
     - output
   * - ``rgmii2_txc``
     - H20
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii2_rxd[2]``
     - J18
     - GR_PCLK2_0
     - LVCMOS25
     - input
   * - ``rgmii2_rxd[3]``
     - K18
     - general I/O
     - LVCMOS25
     - input
   * - ``rgmii2_rxc``
     - J19
     - PCLKT2_1
     - LVCMOS25
     - input
   * - ``rgmii2_rx_ctl``
     - K19
     - PCLKC2_1
     - LVCMOS25
     - input
   * - ``rgmii2_rxd[0]``
     - J20
     - PCLKT2_0
     - LVCMOS25
     - input
   * - ``rgmii2_rxd[1]``
     - K20
     - PCLKC2_0
     - LVCMOS25
     - input

Bank 3, right lower, 2.5 V
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 16 22

   * - Port
     - Pin
     - Pin function
     - I/O standard
     - Direction
   * - ``rgmii3_rxc``
     - L20
     - PCLKT3_1
     - LVCMOS25
     - input
   * - ``rgmii3_rx_ctl``
     - M20
     - PCLKC3_1
     - LVCMOS25
     - input
   * - ``rgmii3_rxd[0]``
     - L19
     - PCLKT3_0
     - LVCMOS25
     - input
   * - ``rgmii3_rxd[1]``
     - M19
     - PCLKC3_0
     - LVCMOS25
     - input
   * - ``rgmii3_tx_ctl``
     - L16
     - GR_PCLK3_0
     - LVCMOS25
     - output
   * - ``rgmii3_txc``
     - L17
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii3_rxd[2]``
     - L18
     - GR_PCLK3_1
     - LVCMOS25
     - input
   * - ``rgmii3_rxd[3]``
     - M18
     - general I/O
     - LVCMOS25
     - input
   * - ``rgmii3_txd[1]``
     - N16
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii3_txd[0]``
     - M17
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii3_txd[3]``
     - N18
     - general I/O
     - LVCMOS25
     - output
   * - ``phy3_reset_n``
     - P17
     - general I/O
     - LVCMOS25
     - output
   * - ``rgmii3_txd[2]``
     - N17
     - general I/O
     - LVCMOS25
     - output
   * - ``heartbeat_b``
     - R16
     - general I/O
     - LVCMOS25
     - output
   * - ``board_reset_n``
     - R17
     - general I/O
     - LVCMOS25
     - input

Bank 0, top left, 3.3 V
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 16 22

   * - Port
     - Pin
     - Pin function
     - I/O standard
     - Direction
   * - ``sdram_dq[0]``
     - A6
     - ULC_GPLL1T_IN
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[1]``
     - B6
     - ULC_GPLL1C_IN
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[2]``
     - E6
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[3]``
     - D6
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[4]``
     - E7
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[5]``
     - D7
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[6]``
     - C6
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[7]``
     - C7
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dqm[0]``
     - E8
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_dq[8]``
     - D8
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[9]``
     - C8
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[10]``
     - B8
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[11]``
     - A7
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[12]``
     - A8
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[13]``
     - D9
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[14]``
     - E9
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[15]``
     - C9
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dqm[1]``
     - D10
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_we_n``
     - E10
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_cas_n``
     - B9
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_ras_n``
     - C10
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_cs_n``
     - A9
     - GR_PCLK0_1
     - LVCMOS33
     - output
   * - ``sdram_ba[0]``
     - B10
     - GR_PCLK0_0
     - LVCMOS33
     - output
   * - ``sdram_ba[1]``
     - A10
     - PCLKT0_1
     - LVCMOS33
     - output
   * - ``sdram_cke``
     - A11
     - PCLKC0_1
     - LVCMOS33
     - output
   * - ``sdram_clk``
     - B11
     - PCLKT0_0
     - LVCMOS33
     - output
   * - ``sdram_a[10]``
     - C11
     - PCLKC0_0
     - LVCMOS33
     - output

Bank 1, top right, 3.3 V
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 16 22

   * - Port
     - Pin
     - Pin function
     - I/O standard
     - Direction
   * - ``sdram_a[0]``
     - D11
     - PCLKT1_1
     - LVCMOS33
     - output
   * - ``sdram_a[1]``
     - E11
     - PCLKC1_1
     - LVCMOS33
     - output
   * - ``sdram_a[2]``
     - B12
     - PCLKT1_0
     - LVCMOS33
     - output
   * - ``sdram_a[3]``
     - C12
     - PCLKC1_0
     - LVCMOS33
     - output
   * - ``sdram_a[4]``
     - D12
     - GR_PCLK1_0
     - LVCMOS33
     - output
   * - ``sdram_a[5]``
     - E12
     - GR_PCLK1_1
     - LVCMOS33
     - output
   * - ``sdram_a[6]``
     - A12
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_a[7]``
     - A13
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_a[8]``
     - B13
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_a[9]``
     - C13
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_a[11]``
     - D13
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_a[12]``
     - E13
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_dq[16]``
     - E14
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[17]``
     - A15
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[18]``
     - B15
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[19]``
     - C15
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[20]``
     - D15
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[21]``
     - E15
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[22]``
     - A16
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[23]``
     - B16
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dqm[2]``
     - C16
     - general I/O
     - LVCMOS33
     - output
   * - ``sdram_dq[24]``
     - D16
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[25]``
     - B17
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[26]``
     - C17
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[27]``
     - A17
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[28]``
     - B18
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[29]``
     - A18
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[30]``
     - B19
     - general I/O
     - LVCMOS33
     - bidirectional
   * - ``sdram_dq[31]``
     - A19
     - URC_GPLL1T_IN
     - LVCMOS33
     - bidirectional
   * - ``sdram_dqm[3]``
     - B20
     - URC_GPLL1C_IN
     - LVCMOS33
     - output
