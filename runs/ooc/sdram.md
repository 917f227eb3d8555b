# SDRAM controller, out of context at 166 MHz

`sdram_controller` with its two return queues, without the I/O cells (which
need pin-constrained PIOs), synthesized with `synth_ecp5 -nowidelut` (Yosys
0.69) and placed and routed with `nextpnr-ecp5 --85k --speed 8 --package
CABGA381 --out-of-context --freq 166 --seed 1` (nextpnr 0.11.1). The clock is
125 MHz, so 166 MHz is the one-third margin.

The first run failed. Its critical path ran from the phase register through
the source select, the bank-timer compare of the addressed bank, the bus
gaps and the credit compare into the clock enables of the pad registers:

    Info: Max frequency for clock 'clk': 141.64 MHz (FAIL at 166.00 MHz)
    Info: 1.65 ns logic, 5.41 ns routing

The fix registers every input of the activate decision one cycle ahead:
a free flag per bank and per bus gap, set when its timer is at one or
below and cleared when it is loaded, and the two credit compares. The
credit compares use the counts of the cycle before, so they are made one
entry more cautious (three open accesses instead of four); the subsystem
test shows no loss of bandwidth from it.

    Info: Max frequency for clock 'clk': 174.00 MHz (PASS at 166.00 MHz)
    Info: 1.94 ns logic, 3.81 ns routing

| Run | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 | CCU2C | Fmax (MHz) |
|---|---|---|---|---|---|
| first | 705 | 852 | 68 | 25 | 141.6 (fail) |
| registered activate inputs | 710 | 861 | 68 | 25 | 174.0 (pass) |

The subsystem unit test passed again after the change with both SDRAM
models, with the same bandwidth figures (415.6, 404.3, 395.4 and 386.3 MB/s).

Not checked here: the I/O cells and the pin timing (they need the full
design with its constraints), hold (out-of-context runs report setup only),
and other seeds.

## Read return and head command without their registers

The read queue of four ahead of the read FIFO and the registered head
command cost three `sdram_clk` cycles on every read of a miss. A read now
enters the read FIFO with its last beat, the FIFO is eight deep, and the
read credit counts the FIFO's fill as its write side sees it. The head's
kind and location are still registered from the FIFO word, but the
activate decision takes the FIFO's own valid flag instead of a registered
copy of it.

The controller was run with both FIFOs of its subsystem around it, without
the I/O cells (`runs/ooc/sdram_ooc.sv`), with `synth_ecp5 -nowidelut -top
sdram_ooc` and `nextpnr-ecp5 --85k --speed 8 --package CABGA381
--out-of-context --freq 166 --placer static --router router1 --seed N`, on
the last commit and on the working tree. The last commit's netlist used
the same wrapper without the fill port and with a read FIFO of four.

| Netlist | LUT4 | TRELLIS_FF | TRELLIS_DPR16X4 | `sdram_clk` Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|
| read queue, registered head | 749 | 933 | 205 | 191.50, 179.44, 193.01 |
| read FIFO written with the last beat, head from the FIFO flag | 753 | 899 | 139 | 175.13, 173.70, 181.39 |

Every run meets 166 MHz, and the context-clock side of both FIFOs routes
above 216 MHz. The worst path of the new netlist on seed 2 runs from the
training flag through the activate decision into the bank timer resets:

    Info:      setup  0.29  5.76 Source u_controller.bank_timer[0]_TRELLIS_FF_Q_2.LSR
    Info: 1.58 ns logic, 4.18 ns routing

The subsystem unit test passed with both SDRAM models at 157.5 and 210
degrees, at 415.9, 404.1, 395.6 and 386.4 MB/s. Hold and the I/O cells
were not checked here.
