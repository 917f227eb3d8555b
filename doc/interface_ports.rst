Every top-level port of ``elkton_ct_top`` is listed below with its pins in
bit order, its bank, I/O standard and clock domain. The pins and standards are
those of ``constraints/elkton_ct.lpf``, and the bank plan is given in the pin
and bank plan. A domain marked "both edges" is registered by IDDRX1F or
ODDRX1F cells in the pin's I/O logic. The SDRAM command, address, byte-mask
and data pins are registered in their I/O logic too, by ODDRX1F and IDDRX1F
cells whose two data inputs are equal. The remaining pins are sampled and
driven by flip-flops in the fabric, apart from the clock inputs and the
asynchronous ``qspi_cs_n`` and ``board_reset_n``. The SDRAM data output
enable is a fabric register as well.

.. list-table::
   :header-rows: 1
   :widths: 17 20 7 11 11 16 18

   * - Port
     - Pins (bit 0 first)
     - Bank
     - I/O standard
     - Direction
     - Clock domain
     - Function
   * - ``osc_25m``
     - A4
     - 7
     - LVCMOS25
     - input
     - osc
     - 25 MHz oscillator, PLL reference and supervisor clock
   * - ``board_reset_n``
     - R17
     - 3
     - LVCMOS25
     - input
     - asynchronous, synchronized to osc
     - board reset, active low
   * - ``rgmii0_rxc``
     - G3
     - 7
     - LVCMOS25
     - input
     - rx0 (its own clock)
     - RGMII receive clock from PHY 0
   * - ``rgmii0_rx_ctl``
     - F3
     - 7
     - LVCMOS25
     - input
     - rx0, both edges
     - RGMII receive control (RX_DV, RX_ER)
   * - ``rgmii0_rxd[3:0]``
     - F2 E2 H3 H4
     - 7
     - LVCMOS25
     - input
     - rx0, both edges
     - RGMII receive data
   * - ``rgmii0_txc``
     - D2
     - 7
     - LVCMOS25
     - output
     - clk125_tx90
     - RGMII transmit clock, forwarded at 90 degrees
   * - ``rgmii0_tx_ctl``
     - E1
     - 7
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit control (TX_EN, TX_ER)
   * - ``rgmii0_txd[3:0]``
     - D1 C1 C2 B1
     - 7
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit data
   * - ``phy0_reset_n``
     - A2
     - 7
     - LVCMOS25
     - output
     - osc
     - PHY 0 reset, active low
   * - ``rgmii1_rxc``
     - H2
     - 6
     - LVCMOS25
     - input
     - rx1 (its own clock)
     - RGMII receive clock from PHY 1
   * - ``rgmii1_rx_ctl``
     - G1
     - 6
     - LVCMOS25
     - input
     - rx1, both edges
     - RGMII receive control (RX_DV, RX_ER)
   * - ``rgmii1_rxd[3:0]``
     - J3 K3 J4 J5
     - 6
     - LVCMOS25
     - input
     - rx1, both edges
     - RGMII receive data
   * - ``rgmii1_txc``
     - J1
     - 6
     - LVCMOS25
     - output
     - clk125_tx90
     - RGMII transmit clock, forwarded at 90 degrees
   * - ``rgmii1_tx_ctl``
     - H1
     - 6
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit control (TX_EN, TX_ER)
   * - ``rgmii1_txd[3:0]``
     - K1 K2 K4 L4
     - 6
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit data
   * - ``phy1_reset_n``
     - L5
     - 6
     - LVCMOS25
     - output
     - osc
     - PHY 1 reset, active low
   * - ``rgmii2_rxc``
     - J19
     - 2
     - LVCMOS25
     - input
     - rx2 (its own clock)
     - RGMII receive clock from PHY 2
   * - ``rgmii2_rx_ctl``
     - K19
     - 2
     - LVCMOS25
     - input
     - rx2, both edges
     - RGMII receive control (RX_DV, RX_ER)
   * - ``rgmii2_rxd[3:0]``
     - J20 K20 J18 K18
     - 2
     - LVCMOS25
     - input
     - rx2, both edges
     - RGMII receive data
   * - ``rgmii2_txc``
     - H20
     - 2
     - LVCMOS25
     - output
     - clk125_tx90
     - RGMII transmit clock, forwarded at 90 degrees
   * - ``rgmii2_tx_ctl``
     - G20
     - 2
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit control (TX_EN, TX_ER)
   * - ``rgmii2_txd[3:0]``
     - G19 F20 F19 E20
     - 2
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit data
   * - ``phy2_reset_n``
     - E19
     - 2
     - LVCMOS25
     - output
     - osc
     - PHY 2 reset, active low
   * - ``rgmii3_rxc``
     - L20
     - 3
     - LVCMOS25
     - input
     - rx3 (its own clock)
     - RGMII receive clock from PHY 3
   * - ``rgmii3_rx_ctl``
     - M20
     - 3
     - LVCMOS25
     - input
     - rx3, both edges
     - RGMII receive control (RX_DV, RX_ER)
   * - ``rgmii3_rxd[3:0]``
     - L19 M19 L18 M18
     - 3
     - LVCMOS25
     - input
     - rx3, both edges
     - RGMII receive data
   * - ``rgmii3_txc``
     - L17
     - 3
     - LVCMOS25
     - output
     - clk125_tx90
     - RGMII transmit clock, forwarded at 90 degrees
   * - ``rgmii3_tx_ctl``
     - L16
     - 3
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit control (TX_EN, TX_ER)
   * - ``rgmii3_txd[3:0]``
     - M17 N16 N17 N18
     - 3
     - LVCMOS25
     - output
     - clk125, both edges
     - RGMII transmit data
   * - ``phy3_reset_n``
     - P17
     - 3
     - LVCMOS25
     - output
     - osc
     - PHY 3 reset, active low
   * - ``mdc_left``
     - F4
     - 7
     - LVCMOS25
     - output
     - clk_ctx
     - MDIO clock, PHY 0 and PHY 1
   * - ``mdio_left``
     - F5
     - 7
     - LVCMOS25
     - bidirectional
     - clk_ctx
     - MDIO data, PHY 0 and PHY 1
   * - ``mdc_right``
     - C20
     - 2
     - LVCMOS25
     - output
     - clk_ctx
     - MDIO clock, PHY 2 and PHY 3
   * - ``mdio_right``
     - D19
     - 2
     - LVCMOS25
     - bidirectional
     - clk_ctx
     - MDIO data, PHY 2 and PHY 3
   * - ``qspi_sck``
     - G2
     - 6
     - LVCMOS25
     - input
     - qspi_sck (its own clock)
     - host QSPI clock, runs only during transfers
   * - ``qspi_cs_n``
     - F1
     - 6
     - LVCMOS25
     - input
     - qspi_sck, asynchronous clear
     - host QSPI chip select, active low
   * - ``qspi_io[3:0]``
     - M5 M4 N5 N4
     - 6
     - LVCMOS25
     - bidirectional
     - qspi_sck
     - host QSPI data IO0 to IO3
   * - ``host_irq``
     - P5
     - 6
     - LVCMOS25
     - output
     - clk_ctx
     - interrupt to the board controller
   * - ``heartbeat_a``
     - N3
     - 6
     - LVCMOS25
     - output
     - osc
     - link A bypass relay heartbeat
   * - ``heartbeat_b``
     - R16
     - 3
     - LVCMOS25
     - output
     - osc
     - link B bypass relay heartbeat
   * - ``sdram_clk``
     - B11
     - 0
     - LVCMOS33
     - output
     - clk_sdram_out
     - SDRAM clock, forwarded by ODDRX1F
   * - ``sdram_cke``
     - A11
     - 0
     - LVCMOS33
     - output
     - clk125
     - SDRAM clock enable
   * - ``sdram_cs_n``
     - A9
     - 0
     - LVCMOS33
     - output
     - clk125
     - SDRAM chip select
   * - ``sdram_ras_n``
     - C10
     - 0
     - LVCMOS33
     - output
     - clk125
     - SDRAM row address strobe
   * - ``sdram_cas_n``
     - B9
     - 0
     - LVCMOS33
     - output
     - clk125
     - SDRAM column address strobe
   * - ``sdram_we_n``
     - E10
     - 0
     - LVCMOS33
     - output
     - clk125
     - SDRAM write enable
   * - ``sdram_ba[1:0]``
     - B10 A10
     - 0
     - LVCMOS33
     - output
     - clk125
     - SDRAM bank address
   * - ``sdram_a[12:0]``
     - D11 E11 B12 C12 D12 E12 A12 A13 B13 C13 C11 D13 E13
     - 0, 1
     - LVCMOS33
     - output
     - clk125
     - SDRAM address (A12 held low)
   * - ``sdram_dqm[3:0]``
     - E8 D10 C16 B20
     - 0, 1
     - LVCMOS33
     - output
     - clk125
     - SDRAM byte masks
   * - ``sdram_dq[31:0]``
     - A6 B6 E6 D6 E7 D7 C6 C7 D8 C8 B8 A7 A8 D9 E9 C9 E14 A15 B15 C15 D15 E15 A16 B16 D16 B17 C17 A17 B18 A18 B19 A19
     - 0, 1
     - LVCMOS33
     - bidirectional
     - clk125
     - SDRAM data

.. list-table:: Pad settings
   :header-rows: 1

   * - Pins
     - Settings
   * - ``osc_25m``, ``rgmiiP_rxc``, ``rgmiiP_rx_ctl``, ``rgmiiP_rxd``
     - no pull
   * - ``rgmiiP_txc``, ``rgmiiP_tx_ctl``, ``rgmiiP_txd``
     - fast slew
   * - ``phyP_reset_n``, ``mdc_left``, ``mdc_right``, ``host_irq``, ``heartbeat_a``, ``heartbeat_b``
     - slow slew
   * - ``mdio_left``, ``mdio_right``
     - slow slew, pull-up
   * - ``qspi_sck``
     - pull-down
   * - ``qspi_cs_n``, ``board_reset_n``
     - pull-up
   * - ``qspi_io``
     - fast slew, pull-up
   * - every SDRAM pin
     - 8 mA drive, fast slew

The pull-ups keep the host port idle (``qspi_cs_n`` high) and the board
reset released while nothing drives them, and they hold an MDIO line high
when no PHY answers.

.. list-table:: Outputs while their logic is in reset
   :header-rows: 1

   * - Pins
     - Level
   * - ``rgmiiP_txc``
     - follows ``clk125_tx90`` whenever the PLL is locked, in reset too
   * - ``rgmiiP_tx_ctl``, ``rgmiiP_txd``
     - low while ``clk125`` is in reset
   * - ``phyP_reset_n``
     - low for 250,000 oscillator cycles (10 ms) after a board reset, then
       high. A loss of lock does not reset the PHYs
   * - ``mdc_left``, ``mdc_right``
     - low while the register block is in reset or no MDIO frame runs
   * - ``mdio_left``, ``mdio_right``
     - released while the register block is in reset or no MDIO frame runs
   * - ``qspi_io``
     - released while ``qspi_cs_n`` is high and outside the status and
       read-data phases
   * - ``host_irq``
     - low while the register block is in reset
   * - ``heartbeat_a``, ``heartbeat_b``
     - low after a board reset. A link that is not in service or probing
       holds its level
   * - ``sdram_clk``
     - follows ``clk_sdram_out`` whenever the PLL is locked
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - high (deselect, NOP) while the SDRAM subsystem is in reset and
       ``clk125`` runs
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - low while the SDRAM subsystem is in reset and ``clk125`` runs
   * - ``sdram_dq``
     - released while the SDRAM subsystem is in reset

Before the PLL has locked, ``clk125`` does not run, and the RGMII transmit
and SDRAM outputs keep the level that their I/O registers took at
configuration.
