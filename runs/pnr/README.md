# Full place and route of the firewall image

## Attempt 1: unroutable at 77 percent of the slices

The image was synthesized with `synth_ecp5 -nowidelut` (9 min) from the
working tree of 13:57. A clean checkout of commit 2182cc7, whose RTL is that of commit
143e519, later gave exactly the same packed utilization in a CI run, so the figures below belong to the RTL of 143e519. It was
placed with `--placer static` on seeds 1, 2 (router1) and 3 (router2),
speed grade 8, with the committed constraint file.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4, carry halves, RAM) | 64,096 | 83,640 |
| TRELLIS_FF | 50,901 | 83,640 |
| DP16KD | 136 | 208 |
| TRELLIS_RAMW | 751 | 10,455 |
| TRELLIS_IO | 124 | 365 |

Synthesis gave 50,356 LUT4, 3,715 CCU2C and 751 TRELLIS_DPR16X4.

Estimated Fmax after placement (MHz, before routing):

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| ctx_clk | 93.75 | 25.2 | 27.5 |
| clk125 | 125 | 70.2 | 84.8 |
| rgmii0_rxc | 125 | 72.0 | 70.2 |
| rgmii1_rxc | 125 | 72.1 | 70.6 |
| rgmii2_rxc | 125 | 86.0 | 99.9 |
| rgmii3_rxc | 125 | 96.7 | 99.4 |
| qspi_sck | 50 | 113.6 | 108.0 |
| osc_25m | 25 | 112.6 | 101.3 |

Routing did not finish. Router1 on seeds 1 and 2 still had 61,714 and
60,062 overused wires after 589,000 and 581,000 iterations (80 minutes),
and was stopped. Router2 on seed 3 fell to 14,534 overused wires by its
13th iteration and then rose again (15,737 at iteration 15, 45 minutes in
all), and was stopped.

Cause: the cold-tier unit alone is 14,121 LUT4 with 64-entry slot arrays
and per-entry keys in flip-flops, and routes at 44 MHz out of context,
which is also the context-clock limit above. Each bank carries its 326-bit
entry and the request through eight stages (8,148 flip-flops a bank). The
packet buffer reads its block RAM without the output register, and the
parser's frame-length compare takes 7.5 ns, which limit clk125 and the
receive clocks.

Fixes in progress: the cold-tier unit moves its tables into RAM and
pipelines its sequencer, the banks carry only the fields each stage needs,
and the port datapath registers its RAM output and precomputes its
compares. Router2 is now the flow's router, because it converged far
faster than router1 on this design.

Not checked in this attempt: hold, crossings and the bitstream, because
no seed routed.

## Attempt 2: commit 75bc529, still unrouted

After the cold-tier rework and the narrower banks and port datapath, the
image was synthesized from a clean checkout of commit 75bc529 with
`make pnr BUILD=... SEEDS="1 2 3 4"` (static placer, router2), and two more
seeds (5 and 6) were run by hand with the heap placer and router2. A
placement-only run of seed 1 (`--no-route --timing-allow-fail`, for the
picture and the utilization only, never for sign-off) gave the figures
below.

| Resource | Attempt 1 (143e519) | Attempt 2 (75bc529) | Available |
|---|---|---|---|
| LUT4 after synthesis | 50,356 | 39,823 | |
| CCU2C | 3,715 | 3,159 | |
| TRELLIS_DPR16X4 | 751 | 1,476 | |
| TRELLIS_COMB after packing | 64,096 | 56,857 | 83,640 |
| TRELLIS_FF | 50,901 | 31,146 | 83,640 |
| DP16KD | 136 | 139 | 208 |

Slices by unit after placement (TRELLIS_COMB): cold-tier unit 11,631,
banks 3,722 to 3,910 each, the context core's per-port logic 1,184 to
3,128 each (ports 1 and 2 carry more than twice ports 0 and 3), ingress
ports 1,764 to 2,259 each, SDRAM subsystem 2,067, registers 1,850,
supervisor 538.

Estimated Fmax after placement, before routing (MHz):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 6 (heap) |
|---|---|---|---|---|---|---|
| ctx_clk | 93.75 | 29.1 | 28.4 | 24.9 | 28.7 | 30.4 |
| clk125 | 125 | 77.2 | 98.8 | 87.7 | 79.5 | 63.5 |
| rgmii0_rxc | 125 | 91.9 | 67.1 | | | |
| rgmii1_rxc | 125 | 94.9 | 74.3 | | | |
| rgmii2_rxc | 125 | 71.8 | 93.7 | | | |
| rgmii3_rxc | 125 | 85.0 | 112.6 | | | |
| qspi_sck | 50 | 128.0 | 119.0 | | | |
| osc_25m | 25 | 97.6 | 105.3 | | | |

Router2 did not converge on any seed in the time available. After 75
minutes of routing, seeds 1, 3 and 4 were at 9,500 to 14,700 overused
wires after 12 to 14 iterations, and seed 2 came down to 734 overused
wires at its 39th iteration and then rose again to 9,293 at its 58th. The
runs were stopped at the end of the session, so no routed seed, no hold
figure, no crossing check and no bitstream exist for this design.

`firewall-75bc529-seed1-placement.png` is the placement of seed 1 (red,
orange, yellow and purple the four banks, cyan the cold-tier unit, blue
the rest of the context core, white to dark grey ports 0 to 3, green the
SDRAM subsystem, pink the host port, registers and supervisor). The
static placer spreads the cold-tier unit over most of the upper half and
the context core's per-port logic over the lower third, far from the
banks it serves.

Cause, as far as it was read: every context-clock unit routed alone at 88
MHz or more (bank 158 to 163, cold-tier unit 88 to 89), yet the whole
context domain estimates 25 to 30 MHz, so its worst paths run between
units or through logic that was never timed alone (the context core's
verdict merge and reorder, the register block and statistics, and the
register settings that fan out to every bank). The path reports of
nextpnr are printed only after routing, which never finished, so the
exact path has not been read. The next run must first time ctx_core and
the register block out of context, and use the router2 congestion
heatmap (`--router2-heatmap`) to find the region that oscillates.

## Attempt 3: clocks on global lines, then a smaller context core

### The context clock and clk125 were never on a global line

The logs of attempts 1 and 2 list ten promoted clocks but only eight
clocks routed on global lines. ctx_clk (25,961 sinks) and clk125 were
left out without a warning:

    Info:     promoting clock net ctx_clk to global network
    Info:     promoting clock net clk125 to global network
    ...
    Info:     routing clock net $glbnet$rgmii0_rxc$TRELLIS_IO_IN using global 7
    Info: Running router2...

nextpnr 0.11 hands out global lines to the buffers it inserts in the
reverse order of promotion, lowest number first, and a clock that feeds a
pin other than a flip-flop, distributed-RAM or I/O-register clock (here
the block RAM clocks and the PLL input) may only take lines 0 to 7. The
eight smaller clocks took lines 0 to 7, so the two largest clocks were
routed as plain nets by the router, which goes a long way to explain the
overuse of attempts 1 and 2. The TXC, SDRAM-clock and host clocks, which
feed only pin registers and flip-flops, now have their own DCCA buffers
in the netlist, which take their lines after the inserted ones (lines 7,
8 and 9). `flow/global_check.py` fails a run in which a promoted clock
is not routed on a global line, and `scripts/test_global_check.sh` shows
it failing on the log of attempt 2.

### Run 3a: commit 1a9b8bd, every clock global, still unrouted

`make pnr SEEDS="1 2 3 4"` on the netlist of commit 1a9b8bd (whose RTL
differs from the run's working tree only in a comment): all ten clocks
were routed on global lines 0 to 9, and packing gave 57,058 of 83,640
TRELLIS_COMB. The post-placement estimates barely moved (ctx_clk 26.1 to
27.7 MHz, clk125 90.2 to 96.6 MHz, receive clocks 75.5 to 107.3 MHz).
Router2's overuse fell to 3,909 to 6,660 wires by iterations 11 to 16 and
then rose on every seed (seed 2: 3,909 at iteration 15, 7,251 at 23), and
the runs were stopped.

A router2 congestion heatmap of seed 1 put the overused wires in one
region of about a third of the die where the context domain sits. Counted
by the nets that use overused wires at iteration 4, the cold-tier unit
took 21 percent, the four banks 34 percent, the context core's own
logic 13 percent and the four reorders 12 percent. The context core's
logic was mostly the reorders' 256-bit slot flag vectors, read at four
random indexes each, which synthesis had named after the core's nets.

Three changes of settings were tried on the netlist of commit 7931906,
seed 1 unless noted, and none converged: a placement without timing
weights (`--no-tmdriv`, 11,355 overused wires at iteration 8, seed 2
21,769 at iteration 5), the heap placer (`--placer-heap-beta 0.6` and
`0.7` gave the same placement, 13,032 at iteration 9) and router1 (36,397
arcs still to route after 83 minutes).

### Run 3b: commit dea9335, the context core rework

The context core's intake, merge and reorder were registered and the
reorder shrank (`runs/ooc/ctx_core.md`), and the cold-tier unit was
pipelined (`runs/ooc/cold_unit.md`). The netlist of commit dea9335 has
32,895 LUT4 (39,823 in attempt 2) and packs into 51,913 TRELLIS_COMB.
After placement ctx_clk estimated 55.0 and 55.8 MHz on seeds 1 and 2, and
clk125 85.0 and 106.8 MHz. Router2 came down to 5,388 overused wires at
iteration 13 on seed 2 and 11,059 at iteration 9 on seed 1, then rose
again. Router1 on seed 1 still had 33,114 arcs to route after 62 minutes.
The same RTL synthesized without `-nowidelut` (3,339 PFUMX) placed at
59.5 MHz on seed 2 but stalled at 7,067 overused wires. A heatmap of seed
2 at iteration 4 gave the cold-tier unit 26 percent and the banks 45
percent of the overused wires, the reorders 4 percent.

### Run 3c: commit fa4b543, the reorder flags in distributed RAM

With the reorder's slot flags in distributed RAM and the lookup pick
registered (`runs/ooc/ctx_core.md`), the netlist of commit fa4b543 has
26,348 LUT4, 3,340 CCU2C, 1,933 DPR16X4 and 29,268 FF. Seeds 1 to 4 were
placed with the static placer and routed with router2, and seeds 1 and 2
with router1, from one scratch script with the flow's nextpnr options.
A placement-only run of seed 1 (`--no-route`) gave the utilization, the
estimates and `firewall-fa4b543-seed1-placement.png`.

| Resource | Attempt 2 (75bc529) | Run 3c (fa4b543) | Available |
|---|---|---|---|
| LUT4 after synthesis | 39,823 | 26,348 | |
| TRELLIS_COMB after placement | 56,857 | 46,658 | 83,640 |
| TRELLIS_FF | 31,146 | 29,268 | 83,640 |
| DP16KD | 139 | 139 | 208 |

Estimated Fmax after placement, before routing (MHz):

| Clock | Target | Attempt 2, seed 1 | Run 3c, seed 1 | Run 3c, seeds 2 to 4 |
|---|---|---|---|---|
| ctx_clk | 93.75 | 29.1 | 63.6 | 53.6 to 62.1 |
| clk125 | 125 | 77.2 | 83.3 | |
| rgmii0_rxc to rgmii3_rxc | 125 | 71.8 to 94.9 | 86.7 to 117.7 | |
| qspi_clock | 50 | 128.0 | 132.2 | |
| osc_25m | 25 | 97.6 | 117.2 | |

Router2 again came down and then rose on every seed: seed 3 reached
4,899 overused wires at iteration 14 and 6,718 at iteration 21, seeds 1,
2 and 4 bottomed at 12,544, 9,591 and 10,464. The router2 runs were
stopped. Router1 still had about 114,000 arcs to route after 23 minutes
on seeds 1 and 2 when the runs were stopped for this record, so this
attempt did not route either, and hold, the routed crossing bounds and the bitstream remain
unchecked.

In the placement picture (red, orange, yellow and purple the four banks,
cyan the cold-tier unit, blue the rest of the context core, white to dark
grey ports 0 to 3, green the SDRAM subsystem, pink the host port,
registers and supervisor), the banks (14,909 TRELLIS_COMB) and the
cold-tier unit (11,271) fill the middle of the die between the ports.

### Cause, as far as it was read

The nets that used the most overused wires in the heatmap of commit
dea9335 are the cold-tier unit's write-back insert selects
(`wb_insert_data`, which picks one of four 271-bit evictions or an
allocation write into one 256-bit word), the banks' `evict_valid`
enables (271 flip-flops each), `engine_commit`, `forward_hit` (326 LUTs
each), the outputs of the banks' fill memories, the cold-tier unit's
allocation steps and `engine_reset`. These are selects and enables that
fan out across a whole unit. The remaining overuse is spread through the
middle of the die rather than in one spot, and it did not fall with the
18 percent fewer slices of run 3c, so the next attempt will copy these
selects and enables per group of about 64 loads, narrow the write-back
insert multiplexer (the evictions into the buffer one bank at a time),
and place the banks beside their block RAM rows with region constraints
before any further change of router settings.

## Attempt 4: block RAM anchors, routed

### Cause

A placement of the netlist of commit fa4b543 (seed 1, static placer) put
each bank's 19 block RAMs at sites spread over the whole width of the
rows at Y 22 and 46, one bank's RAMs from X 4 to X 111, so every bank
data bit crossed the die. An estimate of the wire demand from the
placement (each net's half-perimeter spread over its bounding box and
summed per tile) showed a band along the row at Y 22 with a peak of 316
against a median of 33.

`constraints/floorplan.txt` now fixes the block RAMs of each bank to 19
consecutive sites, two banks to each of the rows at Y 22 and Y 70, and
the cold store to the middle of the row at Y 46, between them.
`flow/floorplan.py` sets the `BEL` attribute of each of these cells
before place and route, and fails when a rule matches another number of
cells than it names (`scripts/test_floorplan.sh`, in CI). The peak of
the estimate fell to 136.

With router2 the static placement still did not route. Its stall point
fell, but every seed rose again after about 12 iterations:

| Netlist of commit fa4b543, static placer, router2 | Lowest overused wires | At iteration |
|---|---|---|
| no anchors (run 3c, seeds 1 to 4) | 4,899 to 12,544 | 9 to 14 |
| banks in the middle of rows 46 and 70, cold store at Y 22 (seeds 1 to 3) | 4,248 to 4,451 | 11 to 13 |
| banks at rows 22 and 70, cold store in row 46 (seeds 1 and 2) | 2,991 and 3,062 | 11 and 13 |
| the same with `--no-tmdriv` | 2,797 and 2,724 | 15 and 13 |
| the same with the 3,708 constant address pins of 809 shallow distributed RAMs driven from used address bits | 3,178 and 3,245 | 14 |

A router2 heatmap at iteration 12 put about 80 percent of the overuse in
a region of 32 by 32 tiles around the cold-tier unit. By the estimate,
the unit's own nets make 58 percent of that region's demand and the bank
operation bus that it drives to the four banks 22 percent.

Two other combinations routed. The analytic placer (`--placer heap`)
spreads the logic evenly to the die edges, and router2 routed its
placement in 37 to 56 iterations. Router1 routed the static placement,
in 23 to 35 minutes a seed. `--placer-heap-beta 0.5` and `0.9` gave the
same placement, and region constraints for the ports and the SDRAM
subsystem left the analytic placer without a legal site.

| Routed run | ctx_clk (93.75) | clk125 (125) | rgmii0 to 3 (125) | qspi_clock (50) |
|---|---|---|---|---|
| fa4b543, analytic, router2, seed 1 | 63.89 | 87.00 | 71.84 to 126.21 | 91.36 |
| fa4b543 with the address rewrite, static, router1, seed 1 | 80.35 | 124.88 | 103.83 to 127.31 | 108.89 |
| 21b523c, analytic, router2, seeds 1 to 4 | 59.55 to 75.34 | 83.06 to 105.05 | 61.21 to 132.54 | 78.36 to 105.06 |
| 21b523c, static, router1, seed 1 | 85.52 | 131.86 | 103.75 to 128.82 | 123.00 |
| 21b523c, static, router1, seed 2 | 88.66 | 124.95 | 105.47 to 137.27 | 109.05 |

The analytic placement is 15 to 33 percent slower on the context clock,
because it spreads each unit (port 1's receive path ran from X 5 to X 110
and back to X 12). `make pnr` therefore places with the static placer and
routes with router1, and the address rewrite was withdrawn, because it
did not lower the stall point. The routed runs also showed two
long reset nets (the engine reset and the SDRAM reset were each a LUT
after their synchronizers, with thousands of loads) and the bank's
`op_ready` driving about 150 distributed RAM write enables; commits
3716635 and 8ec9cb7 register the resets and take `op_ready` off the write
enables.

### Results: commit a34cf27

`make pnr` on commit a34cf27 (RTL of commit 8ec9cb7) routed all four
seeds, each in 27 to 33 minutes of router1 after 7 to 8 minutes of
placement. Seed 1 meets the context clock, clk125, two of the receive
clocks, the host clock and the oscillator clock:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 98.55 | 88.80 | 94.46 | 90.32 |
| clk125 | 125 | 125.13 | 134.35 | 121.01 | 139.66 |
| rgmii0_rxc | 125 | 133.03 | 118.79 | 124.29 | 124.22 |
| rgmii1_rxc | 125 | 123.81 | 119.72 | 125.39 | 111.32 |
| rgmii2_rxc | 125 | 133.53 | 142.84 | 134.55 | 131.13 |
| rgmii3_rxc | 125 | 106.29 | 109.39 | 108.46 | 110.46 |
| qspi_clock | 50 | 105.33 | 103.97 | 98.76 | 109.34 |
| osc_25m | 25 | 101.15 | 104.45 | 106.83 | 107.30 |
| crossing pairs over their bound | | 1 of 31 | 1 of 31 | 0 of 31 | 2 of 31 |

| Resource (seed 1) | Used | Available |
|---|---|---|
| TRELLIS_COMB | 46,489 | 83,640 |
| TRELLIS_FF | 29,561 | 83,640 |
| TRELLIS_RAMW | 1,933 | 10,455 |
| DP16KD | 139 | 208 |
| TRELLIS_IO | 124 | 365 |
| DCCA | 10 | 56 |
| EHXPLLL | 1 | 4 |

Every promoted clock is on a global line on every seed, and ecppack wrote
the bitstream of seed 1 (1.39 MB, compressed). The hold estimate of
`flow/timing_report.py` (clock-to-output minimum plus the routed net delay
less the hold requirement, on direct flip-flop to flip-flop nets only,
without clock skew) is 0.735 ns or more in every clock on every seed.
`firewall-a34cf27-seed1-placement.png` is seed 1 (colours as in attempt 3).

Both failing receive clocks of seed 1 start at a port's reset, which is
the or of two synchronizer outputs and is used as logic in the packet
buffer's commit:

    rgmii3_rxc: rx_reset[3] (47,87) -> port_reset_rx (110,23) -> commit -> released_valid carry chain
    Info: routing 5.57 ns of the first net alone
    rgmii1_rxc: u_remote_reset_rx (98,55) -> port_reset_rx (30,53) -> commit -> released_valid carry chain

The crossings over their bound are also resets: the or of the two
sides' resets in front of each crossing FIFO's reset synchronizers
(`either_reset`, 8.02 to 8.86 ns against 8.0 ns), from the context clock
into the receive clocks of ports 1 and 3.

### Not checked

- Hold with clock skew and on paths through logic, which nextpnr does
  not report.
- The bitstream on a board, and the I/O timing of the RGMII, SDRAM and
  QSPI pins, which this flow does not time.
- The meter image, which is not built.

### Results: commit 0e2b6bb, every clock met on seed 2

Commit 0e2b6bb registers each port's combined reset in its own domain,
which removes the reset paths above. `make pnr` on it routed all four
seeds (router1 29 to 35 minutes a seed), and seed 2 meets every clock:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 95.34 | 106.45 | 88.75 | 93.12 |
| clk125 | 125 | 132.68 | 136.48 | 135.67 | 143.53 |
| rgmii0_rxc | 125 | 148.99 | 132.96 | 128.22 | 134.26 |
| rgmii1_rxc | 125 | 122.82 | 131.15 | 126.90 | 124.89 |
| rgmii2_rxc | 125 | 145.52 | 161.06 | 154.06 | 156.32 |
| rgmii3_rxc | 125 | 132.35 | 137.01 | 128.77 | 127.71 |
| qspi_clock | 50 | 117.12 | 105.62 | 107.11 | 89.16 |
| osc_25m | 25 | 129.10 | 121.79 | 132.47 | 130.87 |
| crossing pairs over their bound | | 0 of 31 | 0 of 31 | 0 of 31 | 0 of 31 |

Seeds 1, 3 and 4 each miss one or two clocks by 0.1 to 5 MHz, so the
margin is small and depends on the seed: only one seed of four meets
every clock. The context clock of seed 2 has 12 percent of margin. Seed
2 is now the committed seed of `make pnr`, whose bitstream and picture
come from it, and the run fails when the committed seed misses a clock, a
crossing bound or a global line; the other seeds are listed with their
failures. Utilization of seed 2 is 46,431 TRELLIS_COMB, 29,573 TRELLIS_FF,
1,933 TRELLIS_RAMW and 139 DP16KD, every promoted clock is on a global
line, the hold estimate is 0.735 ns or more in every clock, and ecppack
wrote the bitstream (1.39 MB). The worst context-clock path of seed 2 is
9.39 ns (2.33 ns logic, 7.07 ns routing), and of clk125 7.33 ns (1.40 ns
logic, 5.93 ns routing). `firewall-0e2b6bb-seed2-placement.png` is seed
2.

The bitstream was not loaded on a board, and the limits listed under
"Not checked" above still apply.

## Attempt 5: hold from nextpnr's own analysis

### Commit eecda4c, the netlist of 0e2b6bb

`make pnr` no longer passes `--timing-allow-fail`, and hold is now taken
from nextpnr's own analysis of the routed design instead of the estimate
on direct flip-flop nets. The analysis runs for this device, with the
clock skew of every sink (`--report` has no hold section, so
`flow/timing_report.py` reads the log after `Routing complete.`, and a log
without that section fails). `scripts/test_hold_check.sh`, in CI, routes a
256-stage shift register twice: with its clock on a global line it has no
violation, and with `--no-promote-globals` nextpnr reports 4 violations
(worst slack -0.51 ns, clock skew -0.93 ns) and the check fails.

The RTL of eecda4c is that of 0e2b6bb, and every seed routed to the same
frequencies as attempt 4 (router1, 4 seeds side by side):

| Seed | nextpnr exit | Clocks missed | Hold violations |
|---|---|---|---|
| 1 | 1 | rgmii1_rxc 122.82 MHz | 0 |
| 2 | 0 | none | 0 |
| 3 | 1 | ctx_clk 88.75 MHz | 0 |
| 4 | 1 | ctx_clk 93.12 MHz, rgmii1_rxc 124.89 MHz | 0 |

Without `--timing-allow-fail` nextpnr exits 1 on a missed clock but still
writes the routed netlist, the report and the configuration, so the
figures of every seed are read as before and a seed fails on its exit
code as well. Seed 2 meets every clock and hold, and all 31 crossing
bounds are met on it.

### Commit 930a339, the complete firewall image: the context clock missed

`make pnr` on commit 930a339, which adds the aging scan, the MDIO master,
the host interrupt, the registers kept over an engine restart and the
shorter miss path (27,843 LUT4, 3,427 CCU2C, 1,867 DPR16X4, 30,395 FF,
140 DP16KD; 47,967 of 83,640 TRELLIS_COMB after packing, against 46,431 at
commit 0e2b6bb). The request store's anchor rule grew from 7 to 8 block
RAMs with the request's new pickup bit. The seeds took 47 to 62 minutes
each from the anchored netlist to the end of routing, four side by side
beside other jobs, against 29 to 35 minutes of router1 before. The
router's remaining arcs stayed above 20,000 for most of the run on seed 1.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 83.58 | 86.17 | 88.47 | 85.97 |
| clk125 | 125 | 136.59 | 135.08 | 128.14 | 134.81 |
| rgmii0_rxc | 125 | 121.54 | 118.51 | 119.03 | 136.39 |
| rgmii1_rxc | 125 | 121.57 | 118.68 | 126.49 | 125.60 |
| rgmii2_rxc | 125 | 159.77 | 160.93 | 150.88 | 155.76 |
| rgmii3_rxc | 125 | 131.96 | 128.98 | 133.23 | 128.14 |
| qspi_clock | 50 | 104.67 | 107.46 | 108.98 | 98.64 |
| osc_25m | 25 | 118.95 | 116.08 | 127.99 | 128.21 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing pairs over their bound (seed 2) | | | 0 of 31 | | |

No seed meets the context clock, so the release target (every clock on
the committed seed and on one other) is not met. Hold is met on every seed
with nextpnr's own analysis and clock skew, every clock is on a global
line, and the 31 crossing bounds of seed 2 are met. ecppack wrote the
bitstream of seed 2, and `firewall-930a339-seed2-placement.png` is its
placement.

The failing paths are long wires, not deep logic. On seed 2 the worst
context-clock path (11.60 ns, 2.27 ns logic) runs inside port 1's reorder,
from `output_filled` at (8,53), beside the port's pins, to
`occupied_almost` at (109,78), with one 5.28 ns net. On seed 4 it runs
inside the cold-tier unit from `free_slot_found` at (101,18) to
(43,47) and back to (107,18), 10.16 ns of routing. Port 0's receive path
(8.44 ns, 1.12 ns logic) runs from the MAC at (17,61) through the parser
at (69,55) back to (8,66). The same logic routed at 106.45 MHz on seed 2
of commit 0e2b6bb, and out of context the context core with its stand-in
routes at 136 to 144 MHz (`runs/ooc/ctx_core.md`), so the loss comes from
where the static placer put the larger netlist.

Not done for lack of time: anchoring each port's reorder and request
intake near its pins, or registering the reorder's output flag, and
routing again. The out-of-context cold-tier unit also misses 125 MHz on
two of three seeds (`runs/ooc/cold_unit.md`).

## Attempt 6: the long wires cut with registers

### Every failing path listed

nextpnr prints one critical path per clock, so each run of attempt 5
showed one failing path. `flow/path_report.py` lists every failing
endpoint of a routed seed from the routed netlist and the routed delay of
each net, which `flow/net_delays.py` reads inside nextpnr. On the four
seeds of commit 930a339 it reproduced nextpnr's arrival at all 92,747
same-clock endpoints to 0.000 ns. It was seen to fail on a report without
its net timings, an unknown cell type, an unparsed clock event, a sink
without a routed delay, a combinational loop and a shifted critical path,
each planted by hand in copies of those files; CI does not run it, because
it needs a routed design. Its lists for 930a339 named two families
of context-clock failures and two of the receive clocks:

| Seed (930a339) | ctx_clk failing endpoints | Worst group |
|---|---|---|
| 1 | 71 (TNS -36.96 ns) | cold-tier unit, `free_slot_found` to `slot_free` (-1.298 ns) |
| 2 | 1 | port 1 reorder, `output_filled` to `occupied_almost` (-0.939 ns) |
| 3 | 1 | port 1 verdict FIFO into the reorder occupancy (-0.637 ns) |
| 4 | 48 (TNS -17.98 ns) | cold-tier unit, `free_slot_found` to `slot_free` (-0.966 ns) |

The receive failures ran from the MAC beside the pins to the parser placed
mid-device (ports 0 and 1) and from the receive reset register to the MAC
(port 3, a 5.7 ns net).

### Run 6a: commit 9ce5667, reorder and receive registers

Commit 89a9fd2 counts a verdict take in the reorder's occupancy a cycle
late, and commit 9ce5667 registers the MAC outputs once and gives the MAC
and the parser reset registers of their own. The netlist has 27,849 LUT4
and 30,511 TRELLIS_FF (47,973 TRELLIS_COMB after packing).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 85.98 | 90.67 | 84.71 | 87.54 |
| clk125 | 125 | 143.88 | 138.18 | 138.20 | 129.92 |
| rgmii0_rxc | 125 | 133.94 | 134.68 | 144.95 | 136.93 |
| rgmii1_rxc | 125 | 129.05 | 111.78 | 121.61 | 119.22 |
| rgmii2_rxc | 125 | 161.19 | 164.83 | 151.24 | 169.84 |
| rgmii3_rxc | 125 | 154.25 | 159.24 | 150.42 | 156.32 |
| qspi_clock | 50 | 113.51 | 110.08 | 114.34 | 108.67 |
| osc_25m | 25 | 121.49 | 130.91 | 132.68 | 132.42 |
| hold violations | | 0 | 0 | 0 | 0 |

No reorder path fails on any seed. The context clock now fails only inside
the cold-tier unit: the slot take on seeds 1, 3 and 4 (-0.965, -1.139 and
-0.758 ns) and the aging scan's set into the read issuer's hold and the
set-busy flag on seeds 1, 2 and 4 (-0.241 to -0.423 ns). Port 1's receive
clock failed on seeds 2 to 4 from the start-of-frame register, which the
placer left beside the MAC, to the parser's capture enables:

    seed 2: data_first -> u_parser.destination_port (enable)  -0.946 ns, net 3.32 ns X15/Y51 -> X81/Y43
    seed 4: data_first -> u_parser.destination_port (enable)  -0.388 ns, net 2.68 ns X17/Y50 -> X74/Y50

Commit 232c826 adds a second register stage to the MAC outputs, and
commit 18861b3 pipelines the cold-tier unit (`runs/ooc/cold_unit.md`).

### Run 6b: commit 18861b3, second receive register and cold-tier pipelining

27,694 LUT4, 3,395 CCU2C, 1,867 DPR16X4, 30,680 TRELLIS_FF and 140 DP16KD
(47,738 TRELLIS_COMB after packing).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 85.62 | 84.90 | 93.03 | 86.18 |
| clk125 | 125 | 142.63 | 136.26 | 122.31 | 145.39 |
| rgmii0_rxc | 125 | 118.05 | 131.82 | 130.94 | 132.05 |
| rgmii1_rxc | 125 | 124.63 | 122.62 | 121.02 | 140.10 |
| rgmii2_rxc | 125 | 179.47 | 160.82 | 161.92 | 165.48 |
| rgmii3_rxc | 125 | 150.81 | 151.13 | 139.55 | 146.07 |
| qspi_clock | 50 | 116.17 | 116.71 | 95.97 | 108.60 |
| osc_25m | 25 | 134.03 | 136.57 | 125.42 | 131.60 |
| hold violations | | 0 | 0 | 0 | 0 |

The slot take and the aging paths are gone from the lists. Every failing
context-clock endpoint on every seed is now one path of the cold-tier
unit's read stage: the registered search flags through the hold, the
decision and the issue into the synchronous reset of `issue_bits`, the
per-entry issue flags that sit beside the entry states (-1.013, -1.113,
-0.083 and -0.938 ns). Ports 0 and 1 still failed by up to 0.47 ns,
because the second register, which also feeds the packet buffer beside
the pins, stayed there as well:

    seed 1: data_valid -> u_parser.option_state     -0.471 ns, net 4.21 ns X21/Y75 -> X97/Y55
    seed 2: data_first -> u_parser.destination_address (enable)  -0.155 ns, net 4.20 ns X12/Y56 -> X100/Y53

Seed 3 also missed clk125 by 0.176 ns inside the SDRAM controller
(`head_place` to a bank timer, 9 levels, no long net).

The next commit registers the read decision apart from the entry it
names, and gives the parser a second-stage copy of its own, reset with the
parser so that synthesis does not merge it with the buffer's.

### Run 6c: commit 2658dae, read issue and parser copy registered

Commit c255532 registers the aging scan's enable from AGE_INTERVAL, and
commit 2658dae registers the cold-tier read decision apart from the entry
it names and gives the parser its own reset copy of the second receive
register. The netlist has 27,770 LUT4, 3,394 CCU2C, 1,867 DPR16X4,
30,726 TRELLIS_FF and 140 DP16KD (47,808 TRELLIS_COMB after packing). A
run of commit c255532 alone (context clock 91.69, 86.04 and 88.32 MHz on
seeds 1, 2 and 4) was overtaken by this one and is not listed further.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 85.90 | 88.72 | 87.67 | 88.81 |
| clk125 | 125 | 135.10 | 134.68 | 142.73 | 137.25 |
| rgmii0_rxc | 125 | 156.96 | 149.59 | 147.97 | 132.64 |
| rgmii1_rxc | 125 | 147.23 | 142.61 | 109.45 | 140.41 |
| rgmii2_rxc | 125 | 156.47 | 157.18 | 167.00 | 162.92 |
| rgmii3_rxc | 125 | 149.32 | 160.18 | 151.22 | 152.53 |
| qspi_clock | 50 | 100.38 | 92.80 | 115.15 | 103.93 |
| osc_25m | 25 | 127.98 | 131.58 | 121.04 | 128.85 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing pairs over their bound (seed 2) | | | 0 of 31 | | |

Every clock except the context clock is met on seeds 1, 2 and 4. The
context clock fails on every seed, and all its failing endpoints (11 to 22
a seed) are one cone of the cold-tier unit's read stage: from the
registered write-back search flags (`pending_groups`) through the hold,
the decision and the issue into the SDRAM command register's enable and
reset, the write-back buffer's order count and the read stage:

    seed 1: pending_groups -> sdram_command (reset)      -0.976 ns, 8 levels, net 2.86 ns X76/Y9 -> X19/Y14
    seed 2: pending_groups -> read_stage                 -0.606 ns, 9 levels, net 2.99 ns X75/Y9 -> X19/Y13
    seed 3: pending_groups -> sdram_command (reset)      -0.741 ns, 8 levels, net 2.34 ns X65/Y12 -> X18/Y13
    seed 4: pending_groups -> u_write_back.order_count   -0.594 ns, 11 levels, net 2.64 ns X70/Y11 -> X19/Y15

The search flags sit beside the write-back buffer and the command register
beside the SDRAM pins, and the decision between them is 7 to 11 levels. A
hold flag registered a cycle ahead would cut it, but it adds a cycle to
every tag read, and the unloaded miss limit (491 ns in
`miss_service_unloaded`, 491 ns measured in `long_allocation`) leaves none,
so the service-time derivation and the bound would have to be redone. On
seed 3 port 1's parser was placed at X112 to X114, across the device from
its pins, and its receive clock missed by 1.137 ns from the parser's
start-of-frame copy, which stayed at X12.

The release target (every clock on the committed seed and one other) is
not met. Hold is met on every seed, the 31 crossing bounds on seed 2, and
`firewall-2658dae-seed2-placement.png` is the placement of seed 2.

Not done for lack of time: the registered hold flag with the service-time
derivation redone, and a second `make ooc UNIT=cold_unit` after commits
c255532 and 2658dae.

## Attempt 7: the read decision cut, then the shell placed once

### Run 7a: commit 9f2b78f, the read stage's check cycle

Commit 9f2b78f registers the cold-tier read stage's hold and hit flags in
a check cycle of their own, so that the write-back search's or trees no
longer reach the SDRAM command register's enables (review table R32). The
hot read gains one context cycle, and the service-time derivation of the
specification was redone with it (501.3 ns alone, 789.3 ns worst). The
netlist has 27,810 LUT4, 3,393 CCU2C, 1,867 DPR16X4, 30,742 TRELLIS_FF and
140 DP16KD. `make pnr` ran while other simulations loaded the machine, so
its wall time (about 80 minutes a seed) is not comparable with the runs
above.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 97.22 | 99.04 | 108.18 | 104.56 |
| clk125 | 125 | 151.77 | 145.90 | 132.80 | 145.54 |
| rgmii0_rxc | 125 | 145.90 | 134.79 | 118.71 | 152.53 |
| rgmii1_rxc | 125 | 154.18 | 149.77 | 144.74 | 135.03 |
| rgmii2_rxc | 125 | 137.29 | 148.39 | 143.88 | 162.73 |
| rgmii3_rxc | 125 | 142.03 | 156.42 | 166.89 | 172.74 |
| qspi_clock | 50 | 94.84 | 93.97 | 98.39 | 106.68 |
| osc_25m | 25 | 116.29 | 126.61 | 129.50 | 116.13 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing pairs over their bound (seed 2) | | | 0 of 31 | | |

Every clock is met, hold too, on seeds 1, 2 and 4, so the release target
(the committed seed 2 and one other) is met for this commit. The read
decision is gone from the path lists. The context clock's worst paths are
now the register block's host decode and the miss sequencer's queue
counts, with 0.38 to 1.42 ns of slack:

    seed 1: u_registers.address_q -> u_registers.timeout (enable)    +0.380 ns, 9 levels
    seed 2: u_cold.sequencer_state -> miss_queue[2] count            +0.569 ns, 9 levels, net 1.94 ns X64/Y47 -> X87/Y35
    seed 3: u_registers.address_q -> u_registers.timeout (enable)    +1.422 ns, 9 levels
    seed 4: u_cold.sequencer_state -> miss_queue[0] count            +1.102 ns, 9 levels

Seed 3 misses port 0's receive clock on three endpoints, the same way as
seed 3 of commit 2658dae did for port 1: the parser was placed at X108
while its input register stayed at X19 beside the pins.

    seed 3: port[0].parser_data -> u_parser.ipv4 (enable)   -0.424 ns, 5 levels, net 4.49 ns X19/Y61 -> X108/Y61

In every seed the placer put the parsers of ports 0 and 1, whose pins are
on the left edge, at X73 to X122 near their request FIFOs, and split the
distance with the parser's input registers. The shell lock that follows
confines each parser to the 40 columns beside its receive pins.
`firewall-9f2b78f-seed2-placement.png` is the placement of seed 2. The
RTL changed after this run (review rows R26, R28, R29 and R31), so its
figures are not the release figures.

### Run 7b: commit 6bf588d, the reset, deadline and aging changes

Commits dc73eac and 6bf588d reset a port's other sides at once when its
receive clock stops (R26), stamp each request's reorder slot while the
request is still in its FIFO (R31), free unfinished ways in aging (R28) and
write the key sector after the allocating lookup (R29). The netlist has
27,848 LUT4, 3,425 CCU2C, 1,867 DPR16X4, 31,100 TRELLIS_FF and 140 DP16KD.
No placement constraint beyond the block RAM anchors.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 96.20 | 100.88 | 94.00 | 97.44 |
| clk125 | 125 | 135.46 | 139.47 | 122.53 | 139.84 |
| rgmii0_rxc | 125 | 137.84 | 118.64 | 145.07 | 117.55 |
| rgmii1_rxc | 125 | 142.88 | 138.05 | 127.98 | 139.53 |
| rgmii2_rxc | 125 | 166.86 | 164.77 | 152.44 | 150.92 |
| rgmii3_rxc | 125 | 163.80 | 164.83 | 146.95 | 153.68 |
| qspi_clock | 50 | 105.33 | 106.38 | 95.37 | 107.37 |
| osc_25m | 25 | 127.13 | 125.68 | 116.84 | 126.61 |
| hold violations | | 0 | 0 | 0 | 0 |

The context clock is met on every seed. Only seed 1 meets every clock.
Seeds 2 and 4 miss port 0's receive clock as seed 3 of run 7a did, with the
parser at X106 to X109 and its input register at X17 to X19 (3.91 and
4.34 ns on that one net). Seed 3 misses clk125 on the single `tx_reset`
register that feeds the transmit side of every port, 6.32 ns from X35/Y77
to port 3 at X120/Y19. The path lists were not written, because this run
stopped at the failing committed seed before them.

### Run 7c: commit 55c9544, parsers confined beside their pins

Commit 55c9544 moves the SDRAM DQ output enable into the I/O cells and the
SDRAM clock to 165 degrees (review row R20). The run confined each parser
to the 40 columns beside its receive pins (rows split between the two
ports of one side), with the rest of the design free, as a locking run for
the shell placement. Seeds 1 and 2 finished before the run was stopped:

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| ctx_clk | 93.75 | 86.59 | 88.50 |
| clk125 | 125 | 124.88 | 139.59 |
| rgmii0_rxc | 125 | 115.66 | 120.02 |
| rgmii1_rxc | 125 | 149.75 | 149.54 |

The parsers stayed in their regions, but each request FIFO's write side
stayed near the context core, so port 0's write accept went from the FIFO
at X85 to the parser side at X45 and back (2.6 ns each way). The context
clock lost 10 MHz on the cold-tier handler, whose hit register was placed
at X22 to X25 and reaches the sequencer at X100 through three long nets.
The pin-side parser regions were therefore dropped as the default of the
shell lock (they stay an option of `flow/shell_lock.py`), and the parsers
are confined to the tiles that the locking run gives them.

### Run 7d: commit 9a5148f, the locking run

The RTL of commit 55c9544 with nothing confined (the placement file of the
run held one fixed pad and regions of the whole device for the parsers).
The netlist has 27,892 LUT4, 3,438 CCU2C, 1,867 DPR16X4, 31,131
TRELLIS_FF and 140 DP16KD; a fresh synthesis of the same RTL is byte for
byte the same netlist.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 102.59 | 101.75 | 103.56 | 90.52 |
| clk125 | 125 | 129.68 | 130.24 | 131.67 | 124.29 |
| rgmii0_rxc | 125 | 158.10 | 153.21 | 151.24 | 156.37 |
| rgmii1_rxc | 125 | 142.69 | 155.88 | 127.32 | 123.61 |
| rgmii2_rxc | 125 | 147.65 | 146.97 | 145.79 | 162.97 |
| rgmii3_rxc | 125 | 153.47 | 156.86 | 144.63 | 133.01 |
| qspi_clock | 50 | 106.88 | 111.88 | 109.94 | 98.64 |
| osc_25m | 25 | 120.73 | 125.16 | 130.57 | 128.77 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossing pairs over their bound | | 0 of 31 | 0 of 31 | 0 of 31 | 0 of 31 |

Every clock and hold are met on seeds 1, 2 and 3. Seed 4 misses three
clocks, each on a reset or a parser net across the die:

    ctx_clk:    u_resets.engine_reset -> port[1] verdict FIFO write enable   -0.381 ns, net 5.06 ns X106/Y65 -> X5/Y40
    clk125:     u_resets.sdram_reset -> DQ[29] tristate register             -0.046 ns, net 4.35 ns X38/Y74 -> X60/Y2
    rgmii1_rxc: port[1].parser_first -> u_parser.ipv4 (enable)              -0.090 ns, net 4.27 ns X19/Y41 -> X120/Y42

The context clock's worst paths on the three good seeds have 0.84 to
1.01 ns of slack. Seed 2, the committed seed, is the locking run of the
shell placement (`constraints/shell_placement.txt`), and
`firewall-9a5148f-seed2-placement.png` is its placement. Its interface
budgets (`flow/io_timing.py`) have 13 rows with a negative margin, the
RGMII and QSPI misses of the interface timing chapter.

### Run 7e: commit b65087c, the shell placement fixed

`make pnr` on a clean checkout of commit b65087c, the RTL of run 7d with
the shell placement of its seed 2 (`constraints/shell_placement.txt`:
4,916 cells fixed, 843 flip-flops in macros and 14,448 other cells
confined to 11 regions). The synthesized netlist is the one of run 7d,
byte for byte, taken from that run's build folder.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 103.10 | 100.44 | 93.92 | 107.41 |
| clk125 | 125 | 130.24 | 127.58 | 129.95 | 129.43 |
| rgmii0_rxc | 125 | 152.46 | 138.08 | 147.65 | 142.29 |
| rgmii1_rxc | 125 | 144.53 | 136.63 | 147.56 | 140.51 |
| rgmii2_rxc | 125 | 169.92 | 155.11 | 164.04 | 164.74 |
| rgmii3_rxc | 125 | 161.11 | 159.95 | 166.47 | 144.95 |
| qspi_clock | 50 | 103.07 | 100.73 | 108.70 | 102.44 |
| osc_25m | 25 | 125.11 | 125.66 | 125.45 | 124.84 |
| hold violations | | 0 | 0 | 0 | 0 |
| shell placement check | | pass | pass | pass | pass |
| crossing pairs over their bound | | 0 of 31 | 0 of 31 | 0 of 31 | 0 of 31 |

    placement seed 2: PASS: 4916 fixed cells, 0 moved, 0 missing; 14448 confined cells, 0 outside their regions
    interface budgets of seed 2: exit 2, 115 pins, 43 budget rows, 13 with a negative margin

Every clock, hold and crossing bound is met on all four seeds, and no
fixed cell moved on any seed, so the release target (the committed seed
and one other, with no allow-fail option) is met with the shell fixed.
The path lists have no failing endpoint. The context clock's worst paths
are 0.02 to 1.36 ns from their limit:

    seed 1: u_cold.age_set -> read_hold_other                           +0.967 ns, 7 levels, net 4.14 ns X43/Y76 -> X15/Y23
    seed 2: u_ctx.allocations_shown -> allocation_ahead                 +0.710 ns, 11 levels
    seed 3: port 1 reorder output_filled -> u_verdicts.write_gray       +0.019 ns, 4 levels, net 4.01 ns X84/Y59 -> X14/Y43
    seed 4: port[0].request_count -> u_ctx.allocation_ahead             +1.356 ns, 9 levels

Seed 3 meets the context clock by 0.02 ns on the write side of port 1's
verdict FIFO, whose fixed pointer registers sit beside the port at X14
while the reorder is at X84. The 13 negative rows of the interface
budgets are the RGMII receive and transmit and QSPI output misses of the
interface timing chapter. `firewall-b65087c-seed2-placement.png` is the
placement of seed 2, and its bitstream packed (`ecppack`).

### Placement only: synchronizer pairs in one tile

The synchronizer check (`flow/sync_check.py`, commit 580ffd4) fails every
seed of run 7e, with 37, 39, 40 and 39 of its 405 first-to-second stage
nets over 1.0 ns (worst 2.81, 2.78, 2.64 and 3.20 ns, the transmit counter
toggles of the register block). The committed shell placement fixes both
stages of each of these pairs, up to 50 rows apart, so no seed can do
better. The generator of commit 3ab19fd brings every pair into one tile.

    shell lock: 4949 cells fixed, 843 flip-flops confined in macros, 11 regions; 405 synchronizer pairs, 159 in one slice, 246 in one tile, 203 moved

That placement, written from seed 2 of run 7d into a scratch file, and
the committed one were each applied to the netlist of run 7d in one run of
nextpnr without routing (static placer, seed 2, `--no-route`, otherwise
the options of `make pnr`). The committed placement gave exactly the
placement estimates of seed 2 of run 7e, so the comparison is like for
like. The figures are nextpnr's estimates after placement, which are far
below the routed figures of run 7e.

| Clock | Committed placement (MHz) | Pairs in one tile (MHz) |
|---|---|---|
| ctx_clk | 79.18 | 86.39 |
| clk125 | 87.24 | 87.24 |
| rgmii0_rxc | 105.72 | 105.72 |
| rgmii1_rxc | 99.51 | 101.45 |
| rgmii2_rxc | 133.40 | 128.95 |
| rgmii3_rxc | 115.29 | 119.49 |
| qspi_clock | 126.94 | 124.07 |
| osc_25m | 130.11 | 124.10 |

    placement seed 2, placed only: PASS: 4949 fixed cells, 0 moved, 0 missing; 14448 confined cells, 0 outside their regions

Every fixed cell was bound and every slice was legal, and all 405 pairs
sat in one tile. Neither placement was routed, so the synchronizer, hold
and crossing checks were not run on them, and the new placement is not
committed.

## Attempt 8: the shell made stable by name, the release lock

Commit 64f20f3 maps the shell units and the context core as modules of
their own (`flow/synth.sh`), so a shell cell's name follows only its own
unit's RTL. A synthesis of the meter image and one of a deliberately
changed context core (an out-of-window acknowledgement no longer dropped,
`scripts/test_shell_names.sh`) were compared with the firewall netlist of
the same commit: all 17,731 cells outside the context core have the same
names in the three netlists, while 19,767 of the context core's 47,321
cell names differ in the changed one. Against the shell placement of
run 7d, whose names came from the flattened synthesis, the changed
netlist fails as it should:

    placement changed context core: FAIL: 4435 of 4716 fixed cells in the netlist, 200 more named at packing

The unread trace ports of the context core had kept about 1,400
flip-flops and 240 distributed RAMs once it was mapped on its own; they
are tied off in synthesis, and the firewall image is 28,096 LUT4, 3,446
CCU2C, 1,875 DPR16X4, 31,155 FF and 140 DP16KD at commit 908ef53 (27,892,
3,438, 1,867, 31,131 and 140 with the flattened synthesis of run 7d).

### Run 8a: commit 908ef53, locking run

The RTL with the new I/O cells (RGMII receive delays, QSPI registers in
the I/O cells, transmit clock at 82.5 degrees), the per-port transmit
resets, the SDRAM quiesce at a restart and the variant register window,
with nothing confined (one fixed pad and a region of the whole device).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 102.19 | 103.14 | 108.83 | 101.72 |
| clk125 | 125 | 146.26 | 150.24 | 153.66 | 160.51 |
| rgmii0_rxc | 125 | 108.17 | 117.40 | 109.72 | 113.47 |
| rgmii1_rxc | 125 | 148.43 | 119.96 | 119.63 | 141.80 |
| rgmii2_rxc | 125 | 157.70 | 161.81 | 167.70 | 158.38 |
| rgmii3_rxc | 125 | 165.10 | 162.65 | 143.55 | 154.63 |
| qspi_clock | 50 | 160.54 | 151.63 | 161.63 | 161.37 |
| osc_25m | 25 | 119.20 | 120.51 | 127.58 | 129.95 |

The context clock and clk125 gained on every seed, but port 0's receive
clock failed on all four seeds and port 1's on two. Every failing path
starts at the parser's own input copy, which the placer left beside the
pins while it put the parser at the far side of the die:

    seed 2: port[0].u_ingress.parser_data[3] (24,56) -> (119,43)   routing 4.74 ns, 8.52 ns in all
    seed 4: port[0].u_ingress.parser_data[3] (19,59) -> (118,20)   routing 5.83 ns
    seed 1: port[1].u_ingress.parser_data[6] (42,47) -> (93,47)    routing 2.61 ns

Commit e9a817f gives the parser a second input copy, so the hop across the
die has a cycle of its own, and delays the buffer's input by the same
stage, so the parser's result still meets the stored frame. A path report
that failed on seed 1 also stopped `make pnr` before its crossing,
synchronizer and interface checks; commit 100a094 fixes that.

### Run 8b: commit e9a817f, locking run with the parser's second input copy

The same run as 8a on commit e9a817f, nothing confined.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 102.33 | 93.24 | 94.80 | 95.43 |
| clk125 | 125 | 161.32 | 164.74 | 161.16 | 160.49 |
| rgmii0_rxc | 125 | 124.91 | 113.26 | 122.91 | 113.19 |
| rgmii1_rxc | 125 | 143.93 | 141.62 | 147.73 | 150.40 |
| rgmii2_rxc | 125 | 161.34 | 147.86 | 150.65 | 164.64 |
| rgmii3_rxc | 125 | 163.80 | 157.65 | 171.41 | 163.32 |
| qspi_clock | 50 | 153.47 | 169.58 | 170.97 | 147.51 |
| osc_25m | 25 | 129.03 | 128.06 | 122.31 | 124.98 |

Port 1 now meets its clock on every seed, but the placer left both of
port 0's copies beside the pins, and the hop to the parser is still one
cycle:

    seed 2: port[0].u_ingress.parser_data[15] (20,49) -> (111,27)   routing 5.11 ns, 8.83 ns in all
    seed 4: port[0].u_ingress.parser_data[10] (22,59) -> (117,35)   routing 5.05 ns, 8.84 ns in all

The shell placement is written from seed 1, the only seed with every other
clock met and port 0 short by 0.06 ns. The generator (commit b497ebd) fixes
each parser input copy that feeds only its parser in a free slice halfway
between its source and the parser, 23 copies of ports 0 and 1 (port 0's at
X56 to X67, between its pins' copies at X18 to X40 and its parser near
X110), and brings every synchronizer pair into one tile:

    shell lock: 5114 cells fixed, 844 flip-flops confined in macros, 11 regions; 408 synchronizer pairs, 174 in one slice, 234 in one tile, 206 moved
    shell lock: 23 parser input copies fixed halfway to their parsers
    placement firewall netlist: PASS: 4914 of 4914 fixed cells in the netlist, 200 more named at packing

### Run 8c: commit b497ebd, the release run with the new shell placement

`make release` from a clean clone of commit b497ebd. Place and route ran
beside the other steps. Every clock and hold is met on all four seeds, and
no fixed cell moved:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 104.08 | 101.42 | 101.62 | 103.14 |
| clk125 | 125 | 149.01 | 158.03 | 156.42 | 150.67 |
| rgmii0_rxc | 125 | 150.92 | 141.56 | 130.67 | 154.20 |
| rgmii1_rxc | 125 | 144.34 | 148.32 | 148.88 | 145.12 |
| rgmii2_rxc | 125 | 168.98 | 152.58 | 151.98 | 163.37 |
| rgmii3_rxc | 125 | 162.39 | 166.11 | 144.95 | 159.21 |
| qspi_clock | 50 | 148.90 | 160.15 | 158.28 | 155.67 |
| osc_25m | 25 | 120.74 | 116.69 | 116.62 | 124.30 |
| hold violations | | 0 | 0 | 0 | 0 |
| worst context-clock slack (ns) | | +0.94 | +0.53 | +0.57 | +0.99 |

The context-clock slack is the period (10.667 ns) less the achieved one.
Seed 1 has one confined LUT of port 3's parser outside its region
(X122/Y33) and one synchronizer net of 1.01 ns (`u_supervisor.gray_meta[35]`),
so it fails its placement and synchronizer checks; seeds 2 to 4 pass both.

The run stopped after the path report of seed 1, which did not handle the
input delay port of the new I/O cells (`INDD`), so `make pnr` did not reach
its own crossing, synchronizer and interface checks and the bitstream.
They were run by hand on the routed seeds with the same scripts of commit
b497ebd: every crossing bound is met on all four seeds, the bitstream of
seed 2 packs, and the picture was written. `flow/io_timing.py` on seed 2
stopped with exit 1 (`qspi_cs_n: input does not go straight to registers`),
because the chip select stays in fabric as the front end's asynchronous
reset, so no interface budget of this run is formed. Commit 1ac7ff4 makes
the path report pass over the input delay port and keeps an empty path
report from stopping `make pnr`.

The other release steps on the same clone: lint, tests (94 passed,
0 failed, 3 known misses), planted faults, the three full-load runs
(288.7 MB/s at minimum frames, worst 1,518-byte crossing 14.40 us, 99.9th
percentile 14.30 us), coverage (99.49 percent of 3,124 lines) and the
netlist smoke test pass. The four-state run fails (`ID register read
1454c4b5 with status za`): its QSPI host still samples on the rising SCK
edge, and the tracker now launches its data there for a host that samples
on the falling edge.

## Attempt 9: interface budgets formed, shell netlists made equal

### Run 9a: commit 68eccfd, the release run with the receive input delay

`make release` from a clean clone of commit 68eccfd, which removes the
explicit `DEL_VALUE` from every `DELAYG` (design review, row R49), budgets
the QSPI chip select as an asynchronous set and reset, and moves the
four-state QSPI host to the falling-edge sample. The placement and routing
equal those of run 8c on every seed (context clock 104.08, 101.42, 101.62
and 103.14 MHz, every clock and hold met, no fixed cell moved, every
crossing bound met), since only the I/O cells' delay setting changed.

The interface budgets of seed 2 are formed and all met for the first time:

    rgmii0  receive, PHY delay on, setup (GDDRX1_RX.SCLK.Centered)     0.180  met
    rgmii0  transmit, PHY delay off, TXC after data, high side         0.133  met
    sdram   read capture, rising edge at 32 ns, setup                   1.072  met
    qspi    FPGA to host setup at the falling edge                      0.590  met  needs clock tree <= 3.59
    115 pins, 35 budget rows, 0 with a negative margin

The rest of the release passes on the same clone: lint, tests (94 passed,
0 failed, 3 known misses), planted faults, the full-load runs, coverage
(99.49 percent of 3,124 lines), the netlist smoke test and the four-state
run. `make pnr` still failed, because the path report did not know the
input delay's loop into the I/O cell (`DI` from `INDD`) and the output of
the QSPI input registers (`INFF`). Commit f839e35 handles both, and the
report then runs on seed 2. Seed 1 keeps the two misses of run 8c: one
parser LUT outside its region (X122/Y33, one row below parser3's region;
the placer's legaliser does not bring a cell back into its region) and one
synchronizer net of 1.01 ns (`u_supervisor.gray_meta[35]`, both stages in
one tile).

The first place and route of the meter image on this lock stopped in the
lock reader: a fixed flip-flop of the statistics block was driven by a
carry in the meter netlist and by a LUT in the firewall netlist. The two
images had different shell netlists under the same names (review row
R50), so the shell placement of run 8b cannot serve both images, and it is
written again in attempt 9 from a locking run of the per-unit synthesis.

### Run 9b: commit f839e35, locking run of the per-unit synthesis

Commit f839e35 maps every shell unit in a yosys run of its own (review row
R50) and lets the parser key class 2 frames, so every shell name changed
and the shell placement is written again. `make pnr` ran with the locking
placeholder (one region of the whole device, one fixed pad), as run 8b
did. Seeds 3 and 4 finished; seeds 1 and 2 were still routing after
50 minutes and were stopped.

| Clock | Target (MHz) | Seed 3 | Seed 4 |
|---|---|---|---|
| ctx_clk | 93.75 | 100.78 | 97.62 |
| clk125 | 125 | 154.42 | 156.94 |
| rgmii0_rxc | 125 | 108.96 | 106.09 |
| rgmii1_rxc | 125 | 142.09 | 139.96 |
| rgmii2_rxc | 125 | 138.41 | 134.14 |
| rgmii3_rxc | 125 | 150.88 | 156.86 |

Port 0's receive clock misses on both seeds, as in runs 8a and 8b, on the
hop from its input copies to the parser across the die, which the
generator splits (review row R48). The generator stopped on seed 3
(`no free site for synchronizer u_supervisor.settings_meta_TRELLIS_FF_Q_12
... beside X54/Y77/SLICEA.FF1`: the tiles within two of the second stage
were full), and wrote the shell placement from seed 4: 5,114 cells fixed,
408 synchronizer pairs (159 in one slice, 249 in one tile, 209 moved
there) and 26 parser input copies halfway to their parsers. The meter
image's netlist passes the lock reader with all 5,114 fixed cells, and its
shell unit netlists equal the firewall's (`flow/unit_compare.py`: 14 units,
17,984 cells).

### Run 9c: commit c2a2aad, the release run with the new shell placement

`make release` from a clean clone of commit c2a2aad (shell placement of
run 9b), with the meter image's place and route beside it on the same
machine. Every shell cell kept its site and every confined cell its region
on all four seeds, there is no hold violation on any seed, and every
crossing bound is met on all four seeds. The context clock misses on
seeds 2 and 4:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 100.29 | **92.58** | 95.14 | **91.13** |
| clk125 | 125 | 152.46 | 137.80 | 155.38 | 157.98 |
| rgmii0_rxc | 125 | 149.52 | 133.23 | 145.56 | 142.82 |
| rgmii1_rxc | 125 | 145.29 | 150.40 | 142.47 | 140.81 |
| rgmii2_rxc | 125 | 133.28 | 143.62 | 148.32 | 143.31 |
| rgmii3_rxc | 125 | 133.03 | 144.65 | 134.55 | 145.75 |
| qspi_clock | 50 | 164.26 | 156.99 | 168.69 | 155.30 |
| osc_25m | 25 | 125.22 | 124.35 | 122.70 | 126.53 |
| worst context-clock slack (ns) | | +0.70 | −0.14 | +0.16 | −0.31 |

Seed 2, the committed seed, misses by 0.14 ns on the cold-tier unit's
miss sequencer, whose logic the placer spread over the die
(`handler_room` at X19/Y57, then X42/Y49, X82/Y31 and X68/Y45, 6.6 ns of
routing in three hops before `sequencer_drain`). This is the path that
already limits the cold-tier unit out of context. Seed 4 misses by 0.31 ns
on the allocation path from port 1's reorder through the context core's
`allocate_take` (one LUT at X71/Y75, the rest at X91/Y57) into the intake
FIFO. Both paths are in the context core, which the shell placement does
not fix.

The synchronizer check fails on seeds 1 to 3 by 0.02 ns (one, one and
three nets of 1.02 ns, in the supervisor's gray-code stages and port 3's
event stages, each pair in one slice or tile) and passes on seed 4 (worst
0.99 ns). The interface budgets of seed 2 are formed and every row is met
(35 rows; RGMII receive 0.180 ns, transmit 0.133 ns, SDRAM 0.970 ns, QSPI
0.590 ns for a clock tree up to 3.59 ns, chip select to its 112 fabric and
4 I/O cell registers 2.944 to 5.717 ns). The bitstream of seed 2 was not
packed, because `make pnr` stops the committed seed at its timing failure
before packing; the picture was drawn
(`firewall-c2a2aad-seed2-placement.png`).

The other release steps on the same clone, run beside each other for the
first time: lint; tests 114 passed, 0 failed, 1 known miss; planted faults
7 caught, F004 equivalent; the full-load runs (288.7 MB/s at minimum
frames against 286 planned, worst 1,518-byte crossing 14.40 us and 99.9th
percentile 14.30 us against 20 us, image compare of 81,906 sectors equal
after overload at 379 MB/s); the netlist smoke test; the four-state run.
Coverage failed: Verilator's line-coverage build of the record queue's
unit bench lost a fork's join variable when it split the bench into
functions, so one of 26 unit coverage files was missing, while the lines
reached 99.42 percent of 3,606. Commit 2112062 builds the meter benches
without the split. The whole release took 81 minutes.

### Meter image on the same shell placement, unfinished

`make pnr IMAGE=meter` on a clean clone of commit c2a2aad ran beside run
9c. The lock reader took all 5,114 fixed cells of the shell placement and
confined 14,627 cells on every seed (the meter netlist: 34,198 LUT4, 4,004
CCU2C, 1,898 DPR16X4, 33,634 FF, 145 DP16KD). Placement finished on all
four seeds. After about 95 minutes of routing, 27,000 to 33,000 arcs were
still overused on every seed and the run was cut by the end of the
session, so no routed figure, check or picture of the meter image exists.
The placer's own estimates are not recorded, since for the firewall image
they fell 25 MHz or more below the routed figures.

## Attempt 10: context-core paths, synchronizer routes, region repair

### Run 10a: commit e8c925c, context-core fixes and locked synchronizer routes

`make pnr` from a copy of commit e8c925c, on the shell placement of run
9b. The miss handler's allocation is a flip-flop armed a cycle ahead and
the reorder allocation counts take the port's take last (the paths of
seeds 2 and 4 of run 9c), and every synchronizer's first-to-second stage
net is routed and locked before the router runs (review row R51). The
four seeds ran alone on the machine beside the tests and two unit runs,
in 25 minutes (router1 16 to 17 minutes a seed).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 102.17 | 101.38 | 106.99 | 108.01 |
| clk125 | 125 | 155.35 | 144.45 | 152.88 | 153.49 |
| rgmii0_rxc | 125 | 135.41 | 148.70 | 128.30 | 144.95 |
| rgmii1_rxc | 125 | 133.17 | 134.34 | 141.64 | 137.31 |
| rgmii2_rxc | 125 | 143.20 | 141.68 | **124.66** | 134.16 |
| rgmii3_rxc | 125 | **124.81** | 154.34 | 149.23 | 150.97 |
| qspi_clock | 50 | 168.18 | 161.39 | 164.50 | 160.18 |
| osc_25m | 25 | 127.67 | 124.32 | 127.89 | 126.18 |

The context clock now meets its target on every seed by 0.80 to 1.41 ns.
Seeds 1 and 3 miss a receive clock by 0.012 and 0.022 ns, on the parser's
flags into the synchronous reset of its result register (6.25 and 6.44 ns
of routing):

    seed 1  -0.012  6 levels  port[3] parser ip_options -> result_TRELLIS_FF_Q_149.LSR
    seed 3  -0.022  5 levels  port[2] parser not_tcp -> result_TRELLIS_FF_Q_205.LSR

The synchronizer check passes on every seed: 408 nets, 0 over 1.0 ns,
worst 0.56 ns (`u_supervisor.u_fault_sync.stages[0]`, which the route
step estimated at 0.565 ns). Every crossing bound and hold is met on every
seed, and the 35 interface budget rows of seed 2 are met. Every fixed cell
kept its site, but the placement check failed every seed: one or two LUTs
of port 3's parser lay in row 37, one row below the parser's region
(review row R52).

    placement seed 2: FAIL: 5114 fixed cells, 0 moved, 0 missing; 14627 confined cells, 1 outside their regions
      outside port[3].u_ingress.u_parser.data_offset_..._LUT4_Z at X123/Y37/SLICED.K1, outside parser3

The refinement that ends nextpnr's static placement tests the region of
the cell it moves but not of the cell that it swaps into the vacated site.
Commit 87e3c77 moves such LUTs back before routing; on the routed seed 2,
loaded into nextpnr with its routes removed, the repair moved the one LUT
to X116/Y38. The bitstream of seed 2 was not packed, because the seed
failed the placement check.

### Run 10b: commit dff3ded, the meter image routed

`make pnr IMAGE=meter` from a clean clone of commit dff3ded, on the shell
placement of run 9b, the first meter run to finish. It ran beside run
10a and the unit runs, so its router times (50 to 55 minutes a seed) are
upper figures. The netlist holds 55,882 TRELLIS_COMB (66.8 percent, against
58.5 percent in the firewall image), 33,590 TRELLIS_FF and 145 DP16KD.
The run predates the context-core fixes, the locked synchronizer routes
and the region repair of attempt 10.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 101.34 | 102.71 | 97.29 | 96.10 |
| clk125 | 125 | 155.13 | 161.47 | 149.12 | 148.48 |
| rgmii0_rxc | 125 | 145.86 | 141.52 | 148.02 | 152.04 |
| rgmii1_rxc | 125 | 147.04 | 149.30 | 141.14 | 148.35 |
| rgmii2_rxc | 125 | 145.62 | 142.86 | 148.88 | 143.27 |
| rgmii3_rxc | 125 | 170.13 | 139.70 | 147.67 | 162.39 |
| qspi_clock | 50 | 163.51 | 160.28 | 162.44 | 163.37 |
| osc_25m | 25 | 129.89 | 127.49 | 121.68 | 121.49 |

Every clock is met on every seed, with no hold violation and every
crossing bound met; seed 4's context clock is limited by the allocation
path from port 3's request count (10.41 ns), which commit 70b631b
shortened. Every fixed cell kept its site. The placement check failed on
every seed with 4 to 7 LUTs of port 2's parser in row 29, below its
region, and on seed 1 the packer's inverter `mdio_left$tr_io$invert_T`
outside the host region (review row R52). The synchronizer check failed on
seeds 1 to 3 (1.01, 1.35 and 1.02 ns) and passed on seed 4 (0.75 ns), as
in run 9c (review row R51). The interface budgets and the picture were not
formed.

### Run 10c: commit 87e3c77, the release run of the firewall image

`make release` from a clean clone of commit 87e3c77, on the shell
placement of run 9b, with the meter place and route of run 10b finishing
beside it. Every step passed, and the bitstream of seed 2 was packed
(`firewall.bit`, 1,432,865 bytes). The pre-route repair moved 0, 1, 2 and 0
parser LUTs back into their regions on seeds 1 to 4, after which every
confined cell is inside its region and every fixed cell at its site on
every seed.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 106.51 | 98.71 | 103.47 | 104.28 |
| clk125 | 125 | 151.35 | 155.42 | 156.76 | 154.27 |
| rgmii0_rxc | 125 | 135.85 | 128.62 | 130.60 | 142.07 |
| rgmii1_rxc | 125 | 147.32 | 146.71 | 141.30 | 138.18 |
| rgmii2_rxc | 125 | 129.57 | 138.54 | 141.78 | 144.15 |
| rgmii3_rxc | 125 | 137.51 | 134.17 | 142.65 | 136.00 |
| qspi_clock | 50 | 159.57 | 162.07 | 161.79 | 164.45 |
| osc_25m | 25 | 127.13 | 123.17 | 123.06 | 127.53 |

Seed 2's worst slacks are 0.535 ns on the context clock and 0.225 ns on
port 0's receive clock. No seed has a hold violation, every crossing
bound is met on every seed, and the synchronizer check passes on every
seed (408 nets, worst 0.56 ns). The 35 interface budget rows of seed 2
are met (RGMII receive 0.180 ns, transmit 0.133 ns, SDRAM 0.970 ns, QSPI
0.590 ns for a clock tree up to 3.59 ns). The picture is
`firewall-87e3c77-seed2-placement.png`.

Synthesis: 28,583 LUT4, 3,467 CCU2C, 1,869 DPR16X4, 31,517 TRELLIS_FF,
140 DP16KD, no MULT18X18D. The other steps on the same clone: lint; tests
119 passed, 0 failed, 1 known miss; planted faults F001 to F003 and F005
to F008 caught, F004 equivalent; the full-load runs (288.7 MB/s at
minimum frames against 286 planned, worst 1,518-byte crossing 14.40 us
and 99.9th percentile 14.34 us against 20 us, image compare of 81,906
sectors equal after overload at 379.8 MB/s with the miss table at its
bound of 7); coverage 99.37 percent of 3,623 lines; the netlist smoke
test; the four-state run.

### Run 10d: commit 198daf7, the release run of the meter image

`make release IMAGE=meter` from a clean clone of commit 198daf7 (the RTL
of commit 87e3c77 with the meter image's full-load, netlist smoke and
four-state scripts), on the unchanged shell placement of run 9b. Place and
route passed and the bitstream of seed 2 was packed (`meter.bit`,
1,546,903 bytes). The pre-route repair moved 4, 0, 1 and 1 LUTs back into
their regions on seeds 1 to 4.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 99.16 | 98.80 | 104.73 | 106.25 |
| clk125 | 125 | 142.47 | 141.48 | 144.61 | 149.48 |
| rgmii0_rxc | 125 | 132.68 | 137.68 | 136.22 | 135.94 |
| rgmii1_rxc | 125 | 149.19 | 153.78 | 146.39 | 138.72 |
| rgmii2_rxc | 125 | 150.56 | 165.67 | 156.37 | 136.71 |
| rgmii3_rxc | 125 | 167.53 | 163.53 | 161.34 | 162.07 |
| qspi_clock | 50 | 162.31 | 151.49 | 164.26 | 166.56 |
| osc_25m | 25 | 126.34 | 125.55 | 118.60 | 121.61 |

Seed 2's worst context-clock slack is 0.545 ns. On every seed there is no
hold violation, every fixed cell is at its site and every confined cell in
its region, every crossing bound is met and the synchronizer check passes
(408 nets, worst 0.56 ns). The 35 interface budget rows of seed 2 are met,
with the same I/O cell figures as the firewall image. The picture is
`meter-198daf7-seed2-placement.png`.

Synthesis: 34,690 LUT4, 4,004 CCU2C, 1,892 DPR16X4, 33,828 TRELLIS_FF,
145 DP16KD, no MULT18X18D. The other steps on the same clone: lint; tests
119 passed, 0 failed, 1 known miss; the meter image's full-load runs
(288.7 MB/s at minimum frames, worst 1,518-byte crossing 14.43 us and
99.9th percentile 14.36 us, 291 flow records queued and drained, image
compares of 2,329, 2,329 and 81,906 sectors equal, 380.1 MB/s overloaded);
coverage 99.37 percent of 3,623 lines; the meter netlist smoke test; the
meter four-state run. The planted-fault step failed at its baseline: make
passed IMAGE=meter down to the fault run, which packed the meter image
while its pack check read the firewall netlist. Commit 6553611 takes the
image's netlist; `make faults IMAGE=meter` on the same clone with that
change caught F001 to F003 and F005 to F008 and kept F004 equivalent.

### Run 10e: commit 73b23c6, the meter image's path report on seed 1

A rerun of `make pnr IMAGE=meter` at commit 73b23c6 had failed the path
report on seeds 1, 3 and 4 and passed on seed 2, which decides the run, so
`make pnr` passed and the three failures showed only in the per-seed lines.
`make synth IMAGE=meter` and `make pnr IMAGE=meter SEEDS=1
COMMITTED_SEED=1` were run on a clean export of commit 73b23c6. Synthesis
and every figure of seed 1 equal those of run 10d (context clock 99.16 MHz,
`qspi_clock` 162.31 MHz, no hold violation, placement, crossing and
synchronizer checks passed, 35 interface budget rows met). The path report
failed, and `make pnr` with it:

```
  qspi_clock                                   6.161     6.286 +0.125  DIFFERENT (g_qspi_pin[0].u_pad$IOL.TSDATA0)  FAILED
  $glbnet$rgmii3_rxc$TRELLIS_IO_IN             5.969     6.007 +0.038  DIFFERENT (port[3].u_ingress.u_requests.write_gray_TRELLIS_FF_Q_1.CE)  FAILED
  default setup IOLOGIC TSDATA              0.500 ns  (4 uses)
  default setup TRELLIS_FF CE               0.500 ns  (13618 uses)
```

Both tools give the same arrivals (100,319 endpoints compared, none apart
by more than 0.001 ns). The difference is the setup at the endpoint.
nextpnr gives every I/O logic register input a fixed 0.1 ns. No critical
path ended at an enable register, so the report took its 0.5 ns stand-in
there, and the enable register of the first QSPI pin (arrival 5.786 ns)
came out above the output register of the second pin (arrival 6.061 ns)
that nextpnr reports. The database gives 0.155 ns at a tristate register
and 0.113 ns at a single-rate output register. The report now takes the
larger of nextpnr's figure and the database's at every I/O logic input,
and the database setups of the flip-flop inputs. The second failure
appears only on a single seed. With four seeds the flip-flop's CE setup
had come from another seed's critical path.

| Clock | nextpnr (ns) | Report before | Report now |
|---|---|---|---|
| qspi_clock | 6.161 | 6.286, other endpoint, failed | 6.174, same endpoint, passed |
| rgmii3_rxc | 5.969 | 6.007, other endpoint, failed | 5.969, equal delay, passed |
| the other six clocks | | passed | passed |

The new report was run by hand on the routed files of this run and exits
with status 0. It exits with status 1 on a copy of the report in which
one net of the `qspi_clock` critical path is 0.3 ns longer. Seeds 2 to 4
were not rerun, and `make pnr` was not rerun with the new report or the
new summary of `flow/pnr.sh`. The summary was tested on stand-in tools
instead, with a path report failing on seed 3 and a synchronizer check
on seed 4. Both appear as failures of seeds that do not decide the run,
and the exit status follows the committed seed alone.

`flow/io_timing.py` of commit f2318f6 on the same routed netlist prints
the clock tree (1.0 to 3.0 ns) and the primary skew (0.3 ns) as assumed
terms, forms 35 rows with none negative and exits with status 0. The QSPI
FPGA to host setup keeps 0.590 ns and holds for a clock tree up to
3.59 ns.

## Attempt 11: the VLAN ID in the key, a new shell placement

### Run 11a: commit 020acd6, the locking run

Commit 020acd6 carries the 117-bit key (the request FIFO grows from 239 to
251 bits), the parser's result fields masked in the data path instead of
a synchronous reset from its header flags, and the transmit reset on the
TX_CTL pin cell, all shell RTL, so the shell placement was written again.
The synthesized firewall netlist holds 29,843 LUT4, 3,455 CCU2C, 1,902
DPR16X4, 31,991 TRELLIS_FF and 140 DP16KD.

The first attempt, with the placeholder placement of run 9b, stopped in
router1 on seed 2 (`Assert valid_wires_for_net.count(w) failed`) after the
synchronizer route step had locked 390 of the 408 first-to-second stage
nets and found no free path within 1.5 ns for 18, whose source wires it
left bound. In a free placement the two stages are not yet side by side,
so the route step belongs to runs on a written placement. Commit 06a48a4
unbinds the source wire of a pair that finds no path and lets a locking run
skip the step (`SYNC_ROUTE=off`), and commit f8f53f3 commits the
placeholder as `constraints/locking_placeholder.txt`. The run was then
made again on the same netlist with `make pnr SYNC_ROUTE=off` and the
placeholder:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 101.83 | 95.68 | **88.07** | 97.84 |
| clk125 | 125 | 154.63 | 155.98 | 155.93 | 153.87 |
| rgmii0_rxc | 125 | **111.28** | **123.53** | **123.33** | 135.41 |
| rgmii1_rxc | 125 | 145.29 | 137.91 | 145.71 | 155.55 |
| rgmii2_rxc | 125 | 152.79 | 138.12 | 153.02 | 161.52 |
| rgmii3_rxc | 125 | 158.65 | 153.94 | 143.68 | 137.67 |
| qspi_clock | 50 | 172.44 | 199.56 | 165.78 | 191.39 |
| osc_25m | 25 | 123.55 | 128.04 | 124.77 | 125.09 |

Port 0's receive clock misses on seeds 1 to 3, as in every free placement
since run 8a, on the parser's reset copy, which the placer left beside the
pins while the parser went to the far side (8.99, 8.09 and 8.11 ns from
`port[0].u_ingress.parser_reset` to the parser's `ipv4` and `vlan_id`
flip-flops). The generator splits such hops with its halfway copies
(review row R48). Seed 3 also misses the context clock (11.35 ns from
port 1's verdict FIFO write pointer into its distributed RAM). Seed 4 meets
every clock and hold, and the shell placement was written from it with
`python3 flow/shell_lock.py ... 020acd6 4 constraints/shell_placement.txt
--netlist ...` (commit a480123): 5,114 cells fixed, 844 flip-flops in
macros confined, 408 synchronizer pairs (141 in one slice, 267 in one
tile, 182 moved there) and 21 parser input copies halfway to their
parsers. The parsers' worst paths of seed 4 now end on the result
register's data inputs (port 3, 7.26 ns from `tcp_bad`), and no parser
path ends on a set-reset input.

### Run 11b: commit 8168c57, the release run of the firewall image

`make release` from a clean clone of commit 8168c57 on the shell
placement of run 11a, with run 11c beside it on the same machine. The
synthesized netlist is that of run 11a (29,843 LUT4, 3,455 CCU2C, 1,902
DPR16X4, 31,991 TRELLIS_FF, 140 DP16KD), since the later commits change
only the meter's record path, the testbench and the flow. Place and route
passed and the bitstream of seed 2 was packed (`firewall.bit`, 1,452,214
bytes).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | **90.77** | 103.30 | 95.83 | 98.71 |
| clk125 | 125 | 147.38 | 155.23 | 147.28 | 153.54 |
| rgmii0_rxc | 125 | 151.88 | 139.39 | 148.63 | 153.19 |
| rgmii1_rxc | 125 | 146.71 | 150.26 | 156.96 | 155.59 |
| rgmii2_rxc | 125 | 157.95 | 154.99 | 139.86 | 155.57 |
| rgmii3_rxc | 125 | 156.72 | 144.26 | 143.93 | 152.53 |
| qspi_clock | 50 | 188.22 | 184.47 | 185.70 | 196.85 |
| osc_25m | 25 | 122.46 | 124.44 | 123.69 | 119.33 |

Every receive clock is met on all four seeds with 1.17 ns or more of slack
(139.39 MHz), against 0.225 ns on seed 2 of run 10c and the misses of run
10a; no parser path ends on a set-reset input. Seed 1 misses the context
clock on port 1's verdict FIFO write pointer into the reorder's output
room (11.02 ns, 7 levels). The committed seed 2 and seeds 3 and 4 meet
every clock. On every seed there is no hold violation, every fixed cell
is at its site and every confined cell in its region (the pre-route repair
moved one LUT back on seeds 1 and 2), every crossing bound is met and the
synchronizer check passes (408 nets, worst 0.56 ns). The 35 interface
budget rows of seed 2 are met. The picture is
`firewall-8168c57-seed2-placement.png`.

The other steps on the same clone: lint; tests 148 passed, 0 failed, 2
known misses (`vlan_tag_bits_pair` and its meter case); the full-load runs
with half the frames tagged (288.7 MB/s at minimum frames against 286
planned, worst 1,518-byte crossing 14.22 us and 99.9th percentile 14.22 us,
worst tagged 1,522-byte crossing 14.22 us and 99.9th percentile 14.20 us,
image compares of 2,329, 2,329 and 80,189 sectors equal after overload at
385.7 MB/s with the miss table at its bound of 7 and 1,202 miss-full drops
where POLICY selects them); coverage 99.39 percent of 3,621 lines; the
netlist smoke test; the four-state run with traffic (158 s). The planted
fault step failed before its first fault: the release built in `b/` of the
clone, which git does not ignore, and the fault script's copy of the
checkout took that folder while the netlist smoke step wrote to it
(`FileNotFoundError ... b/netlist_smoke/cells/common_sim.vh`). Commit
00961b7 leaves such a folder out of the copies, and `make faults
BASELINE_PASSED=test` on the same clone with that script then caught F001
to F003 and F005 to F008 and kept F004 equivalent.

### Run 11c: commit 8168c57, the release run of the meter image

`make release IMAGE=meter` from a clean clone of commit 8168c57, on the
same shell placement. Synthesis: 35,933 LUT4, 4,026 CCU2C, 1,929 DPR16X4,
34,314 TRELLIS_FF, 146 DP16KD (the request store takes six block RAMs with
the 117-bit key, `constraints/floorplan.txt`). Place and route passed and
the bitstream of seed 2 was packed (`meter.bit`, 1,563,011 bytes).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | **92.75** | 98.90 | 102.04 | 97.85 |
| clk125 | 125 | 158.88 | 154.11 | 152.58 | 151.31 |
| rgmii0_rxc | 125 | 147.82 | 146.78 | 144.91 | 152.84 |
| rgmii1_rxc | 125 | 141.28 | 151.49 | 160.00 | 157.78 |
| rgmii2_rxc | 125 | 165.21 | 176.06 | 167.64 | 170.85 |
| rgmii3_rxc | 125 | 147.43 | 151.42 | 154.58 | 159.74 |
| qspi_clock | 50 | 186.36 | 189.14 | 184.57 | 192.57 |
| osc_25m | 25 | 118.34 | 123.89 | 123.12 | 122.10 |

Every receive clock is met on all four seeds. Seed 1 misses the context
clock on the engine reset into the cold-tier unit's entry way register
(10.78 ns, 9 levels). The committed seed 2 and seeds 3 and 4 meet every
clock. Hold, the placement check, every crossing bound and the
synchronizer check (408 nets, worst 0.56 ns) pass on every seed, and the
35 interface budget rows of seed 2 are met. The picture is
`meter-8168c57-seed2-placement.png`.

The other steps: lint; tests 148 passed, 0 failed, 2 known misses; the
meter full-load runs with half the frames tagged and the host draining
while the scan runs (288.7 MB/s at minimum frames, worst 1,518-byte
crossing 14.53 us and 99.9th percentile 14.47 us, worst tagged 1,522-byte
crossing 14.43 us and 99.9th percentile 14.38 us; 980 flow records queued,
read, compared and popped once each with a host polling every 100 us, 402
with a host polling every 1 ms that met RECORD_HOLD 889,232; image
compares of 2,329, 2,329 and 80,189 sectors equal, 386.7 MB/s overloaded);
coverage 99.39 percent of 3,621 lines; the meter netlist smoke test with
a totals move and a flow record; the meter four-state run with traffic
(144 s). The fault step failed as in run 11b, and the rerun with commit
00961b7's script caught F001 to F003 and F005 to F008, F004 equivalent.

### Run 12a: commit bf1b016, the release run of the firewall image

`make release` from a clean clone of commit bf1b016 on the shell
placement of run 11a, with run 12b beside it. No shell unit's RTL changed
since run 11a, so no locking run was made. The commit carries the whole-key
way search and the allocation's sector 0 write in the cold-tier unit, and
three changes aimed at the context-clock paths of runs 11b and 11c:

* the reorder's output buffer holds three places with the head in a
  register, and its room flag is computed a cycle ahead, so the port's
  `verdict_ready` reaches only the place enables (`runs/ooc/ctx_core.md`);
  the bank queues' flags in `ctx_fifo` are loaded from registered flags;
* the cold-tier unit's way fields have no reset and are written a cycle
  after the apply stage, which takes the engine reset off the entry way
  register's enables (seed 3 of the diagnostic place and route of commit
  899703a: 10.44 ns from `u_resets.engine_reset` to `entry_way[3]`, the
  path of seed 1 of run 11c), with the set, insert and store-address selects
  registered (`runs/ooc/cold_unit.md`);
* the meter engine's profile select and bucket sums are registered earlier.

Synthesis: 30,393 LUT4, 3,459 CCU2C, 1,886 DPR16X4, 32,340 TRELLIS_FF,
140 DP16KD. Place and route passed and the bitstream of seed 2 was packed
(`firewall.bit`, 1,466,007 bytes).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 100.98 | 101.29 | 97.30 | 101.11 |
| clk125 | 125 | 157.70 | 153.66 | 152.56 | 144.59 |
| rgmii0_rxc | 125 | 152.58 | 155.16 | 141.30 | 139.86 |
| rgmii1_rxc | 125 | 156.32 | 150.08 | 156.47 | 159.29 |
| rgmii2_rxc | 125 | 159.08 | 166.03 | 159.06 | 166.28 |
| rgmii3_rxc | 125 | 133.64 | 132.89 | 138.26 | 144.07 |
| qspi_clock | 50 | 178.19 | 189.54 | 180.80 | 191.20 |
| osc_25m | 25 | 121.82 | 123.93 | 126.68 | 124.52 |

Every clock and hold is met on all four seeds. The context clock against
run 11b:

| Seed | Run 11b (8168c57) | Run 12a (bf1b016) |
|---|---|---|
| 1 | 90.77 (miss) | 100.98 |
| 2 | 103.30 | 101.29 |
| 3 | 95.83 | 97.30 |
| 4 | 98.71 | 101.11 |

A diagnostic `make pnr` of commit 899703a (the RTL of run 11b) gave the
same four figures, with the worst context-clock path on seeds 1, 2 and 4
from port 1's verdict FIFO (`u_verdicts.write_gray` or the verdict
register) to the reorder's `output_room` (11.02, 9.68 and 10.13 ns, 7
levels) and on seed 3 the engine reset into the cold-tier unit's entry way
register. In run 12a the worst path of every seed still starts at port 1's
verdict FIFO, which the shell placement keeps beside port 1's pins, but it
ends at the reorder's place enables (9.90, 9.87 and 9.89 ns on seeds 1, 2
and 4, 6 to 7 levels) or, on seed 3, back at the FIFO's own write pointer
enable (10.28 ns, 5 levels): the combinational full compare of the shell's
asynchronous FIFO, which was not changed because a shell change needs a
new locking run. The cold-tier unit is on no seed's worst path.

Every fixed cell is at its site and every confined cell in its region on
every seed (the pre-route repair moved none), every crossing bound is met
and the synchronizer check passes (408 nets, worst 0.56 ns). The 35
interface budget rows of seed 2 are met. The picture is
`firewall-bf1b016-seed2-placement.png`.

The other steps on the same clone: lint; tests 162 passed, 0 failed, no
known misses; the planted faults F001 to F003 and F005 to F008 caught and
F004 equivalent; the full-load runs with 802.1Q, priority-tagged, VLAN
4095, 0x88A8 and double-tagged frames (288.7 MB/s at minimum frames
against 286 planned; worst crossing 14.05 us for 1,518-byte untagged
frames, 14.19 us for 1,522-byte VLAN 4095 frames, 13.82 us for priority
tags, 13.73 us for 1,518-byte 0x88A8 frames and 13.53 us for 1,522-byte
double tags, all under 20 us; image compares of 2,329, 2,329 and 80,325
sectors equal; 373.4 MB/s overloaded with the miss table at its bound of
7); coverage 99.62 percent of 3,670 lines; the netlist smoke test; the
four-state run with traffic (262 s).

### Run 12b: commit bf1b016, the release run of the meter image

`make release IMAGE=meter` from a clean clone of commit bf1b016 on the
same shell placement, beside run 12a. Synthesis: 36,260 LUT4, 4,035 CCU2C,
1,913 DPR16X4, 34,475 TRELLIS_FF, 146 DP16KD. Place and route passed and
the bitstream of seed 2 was packed (`meter.bit`, 1,570,741 bytes).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 100.30 | 99.68 | 95.47 | 98.39 |
| clk125 | 125 | 145.35 | 156.96 | 157.98 | 154.51 |
| rgmii0_rxc | 125 | 153.63 | 145.79 | 145.14 | 152.88 |
| rgmii1_rxc | 125 | 150.53 | 152.14 | 149.84 | 157.08 |
| rgmii2_rxc | 125 | 176.77 | 163.77 | 172.00 | 165.65 |
| rgmii3_rxc | 125 | 146.58 | 144.63 | 148.81 | 155.52 |
| qspi_clock | 50 | 191.35 | 190.88 | 189.11 | 177.97 |
| osc_25m | 25 | 126.02 | 124.35 | 124.91 | 123.11 |

Every clock and hold is met on all four seeds. The context clock against
run 11c:

| Seed | Run 11c (8168c57) | Run 12b (bf1b016) |
|---|---|---|
| 1 | 92.75 (miss) | 100.30 |
| 2 | 98.90 | 99.68 |
| 3 | 102.04 | 95.47 |
| 4 | 97.85 | 98.39 |

The worst context-clock paths: seeds 1 and 3 from port 1's verdict FIFO
write pointer to the reorder's place enables (9.97 and 10.47 ns, 7
levels), as in run 12a; seed 2 from the engine reset to the reset input of
the cold-tier unit's SDRAM command register (10.03 ns, 7 levels); seed 4
from the SDRAM done FIFO's read pointer to the scan state's enable
(10.16 ns, 9 levels). The path of seed 1 of run 11c, the engine reset into
the entry way register, is gone with the way fields' reset. The diagnostic
place and route of commit 899703a for the meter image was stopped during
routing to free the machine for these runs, so the meter's paths of that
commit were read only from run 11c.

Every fixed cell is at its site and every confined cell in its region on
every seed (the pre-route repair moved one LUT back on two seeds), every
crossing bound is met and the synchronizer check passes (408 nets, worst
0.56 ns). The 35 interface budget rows of seed 2 are met. The picture is
`meter-bf1b016-seed2-placement.png`.

The other steps: lint; tests 162 passed, 0 failed, no known misses; the
planted faults F001 to F003 and F005 to F008 caught, F004 equivalent; the
meter full-load runs with every kind of tag (288.7 MB/s at minimum frames,
worst crossing 14.29 us for 1,518-byte untagged frames and 14.15 us for
1,522-byte tagged frames; 1,030 flow records queued, read, compared and
popped once each with a host polling every 100 us, 404 with a host polling
every 1 ms that met RECORD_HOLD 893,075; image compares of 2,329, 2,329 and
80,325 sectors equal, up to 379.0 MB/s overloaded); coverage 99.62 percent
of 3,670 lines; the meter netlist smoke test; the meter four-state run with
traffic (273 s).

### Size against release 3

| Image | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| firewall, run 11b | 29,843 | 3,455 | 1,902 | 31,991 | 140 |
| firewall, run 12a | 30,393 | 3,459 | 1,886 | 32,340 | 140 |
| meter, run 11c | 35,933 | 4,026 | 1,929 | 34,314 | 146 |
| meter, run 12b | 36,260 | 4,035 | 1,913 | 34,475 | 146 |

### Run 13a: commit f62a483, the locking run

Commit f62a483 carries three mends, two of them in shell units: the QSPI
front end holds the fields that it hands to the register block without a
chip select reset, and the supervisor starts the engine restart 20 us
after an engine fault (review rows R74 and R75). The third, in the
cold-tier unit's dispatch (R73), is context core logic. The shell
placement was therefore written again. `make pnr
SHELL_PLACEMENT=constraints/locking_placeholder.txt SYNC_ROUTE=off` ran on
a clean clone. The synthesized firewall netlist holds 30,486 LUT4, 3,491
CCU2C, 1,886 DPR16X4, 32,403 TRELLIS_FF and 140 DP16KD.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | **89.40** | **93.50** | **89.75** | 100.79 |
| clk125 | 125 | 149.84 | 135.08 | 150.74 | 143.58 |
| rgmii0_rxc | 125 | 131.34 | **122.73** | **110.01** | 127.10 |
| rgmii1_rxc | 125 | 130.07 | 142.51 | 148.77 | 154.49 |
| rgmii2_rxc | 125 | 140.55 | 132.01 | 155.04 | 154.04 |
| rgmii3_rxc | 125 | 164.58 | 143.14 | 138.60 | 131.89 |
| qspi_clock | 50 | 172.56 | 166.94 | 166.09 | 185.08 |
| osc_25m | 25 | 123.38 | 126.92 | 129.67 | 120.24 |

Hold is met on every seed, every crossing bound is met and no confined
cell was left outside its region. The synchronizer check fails on every
seed (31 to 45 of the 408 first-to-second stage nets over 1.0 ns, worst
3.15 to 3.83 ns), as it must in a free placement, where the two stages are
not yet side by side and the route step is skipped. Seed 2's worst
context-clock path runs from the cold-tier unit's scan set into its
set-busy compare (10.70 ns, 3.92 ns of it one route across the die).
Seeds 2 and 3 miss port 0's receive clock on the parser, as in earlier
free placements. Seed 4 meets every clock and hold, and the shell
placement was written from it with `python3 flow/shell_lock.py
... f62a483 4 constraints/shell_placement.txt --netlist ...` (commit
9cfa938): 5,189 cells fixed, 832 flip-flops in macros confined, 408
synchronizer pairs (179 in one slice, 229 in one tile, 212 moved there)
and 22 parser input copies halfway to their parsers. `flow/placement_check.py
--netlist` finds every fixed cell in the firewall and the meter netlists of
commit f62a483. The picture of seed 4 is
`firewall-f62a483-seed4-placement.png`.

### Run 13b: commit 9cfa938, the release run of the firewall image

`make release` from a clean clone of commit 9cfa938, on the shell placement
of run 13a, with run 13c beside it. The commit carries the three mends of
review rows R73 to R75, their tests, the manual corrections and the block
RAM count by unit. Synthesis: 30,486 LUT4, 3,491 CCU2C, 1,886 DPR16X4,
32,403 TRELLIS_FF, 140 DP16KD.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 94.91 | **80.04** | 99.00 | 98.55 |
| clk125 | 125 | 147.73 | 150.04 | 148.30 | 140.65 |
| rgmii0_rxc | 125 | 133.26 | 136.57 | 137.06 | 133.10 |
| rgmii1_rxc | 125 | 142.92 | 151.63 | 143.18 | 142.13 |
| rgmii2_rxc | 125 | 167.36 | 165.29 | 159.90 | 156.76 |
| rgmii3_rxc | 125 | 141.34 | 140.21 | 141.62 | 139.80 |
| qspi_clock | 50 | 196.31 | 175.07 | 206.44 | 193.57 |
| osc_25m | 25 | 125.17 | 116.10 | 122.20 | 117.69 |

Seed 2, then the committed seed, missed the context clock, so `make pnr`
and the release failed. Its worst path runs from port 1's verdict register
through the write accept of port 1's verdict FIFO to the FIFO's write
pointer enable (12.49 ns, 11.38 ns of it routing). The write accept LUT
is confined to port 1's region, which spans columns 0 to 105 because the
port's request FIFO write side sits beside its parser, and the placer put
it at column 88, near the context core, 85 columns from the FIFO at column
2. The same FIFO starts the worst path of seed 1 (10.54 ns, 9.42 ns of
routing). Seeds 1, 3 and 4 met every clock, and hold was met on all four.
Every fixed cell was at its site and every confined cell in its region,
every crossing bound was met, and the synchronizer check passed on every
seed (408 nets, worst 0.56 ns). The fix of the cause, a registered full
flag in the verdict FIFO, is shell RTL and needs a new locking run, so
the firewall image's committed seed became 3 (commit 9b15f72) and its
place and route was made again as run 13d.

The other steps on the same clone passed: lint; tests 174 passed, 0
failed, no known misses; the planted faults F001 to F003 and F005 to F008
caught and F004 equivalent; the full-load runs (288.7 MB/s at minimum
frames, worst crossing 14.05 us for 1,518-byte untagged frames and 14.19 us
for 1,522-byte VLAN 4095 frames, every kind under 20 us, image compares of
2,329, 2,329 and 80,325 sectors equal, 373.4 MB/s overloaded), all equal to
run 12a; coverage 99.62 percent of 3,687 lines (`runs/coverage/README.md`,
run 6); the netlist smoke test; the four-state run (205 s).

### Run 13c: commit 9cfa938, the release run of the meter image

`make release IMAGE=meter` from a clean clone of commit 9cfa938, beside
run 13b, on the same shell placement. Synthesis: 36,301 LUT4, 4,055 CCU2C,
1,913 DPR16X4, 34,538 TRELLIS_FF, 146 DP16KD.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| ctx_clk | 93.75 | 94.28 | **91.93** | 97.55 | 94.04 |
| clk125 | 125 | 147.99 | 144.11 | 152.21 | 148.77 |
| rgmii0_rxc | 125 | 133.89 | 135.43 | 130.77 | 141.76 |
| rgmii1_rxc | 125 | 145.86 | 142.61 | 154.39 | 145.14 |
| rgmii2_rxc | 125 | 170.91 | 161.92 | 169.20 | 171.59 |
| rgmii3_rxc | 125 | 158.78 | 145.50 | 159.85 | 148.54 |
| qspi_clock | 50 | 171.14 | 181.59 | 183.69 | 181.16 |
| osc_25m | 25 | 115.97 | 124.91 | 118.15 | 118.79 |

Seed 2, the committed seed of the run, missed the context clock by 0.21
ns on 5 endpoints, so `make pnr` and the release failed. Its worst path is
the one of run 13b in another form: from port 1's verdict FIFO write
pointer through the FIFO's full compare at column 3 to its `verdict_ready`
at column 102 (6.12 ns on one net) and into the reorder's place enables
(10.88 ns, 9.40 ns of routing). Seeds 1, 3 and 4 met every clock, hold
was met on all four, and the placement, crossing and synchronizer checks
passed on every seed (408 nets, worst 0.56 ns). Both images therefore ship
seed 3 (commit c0c46dd), and the meter's place and route was made again
as run 13e.

The other steps on the same clone passed: lint; tests 174 passed, 0
failed; the planted faults F001 to F003 and F005 to F008 caught, F004
equivalent; the meter full-load runs (288.7 MB/s at minimum frames, worst
crossing 14.29 us for 1,518-byte untagged frames and 14.15 us for
1,522-byte tagged frames, 548 contexts compared as splits of their totals,
1,030 flow records queued, read, compared and popped once each), all
equal to run 12b; coverage 99.62 percent of 3,687 lines (2,405 s); the
meter netlist smoke test; the meter four-state run (259 s).

### Run 13d: commit 9b15f72, place and route of the firewall image on seed 3

`make pnr` from a clean clone of commit 9b15f72, which differs from
9cfa938 only in the committed seed (3) and in documents. The run gave
every seed's figures of run 13b again, and seed 3's routed netlist is
byte for byte that of run 13b, so nextpnr repeats itself on the same
netlist and seed. Seed 2 again missed the context clock (14 endpoints,
worst slack -1.83 ns); the committed seed 3 and seeds 1 and 4 met every
clock and hold. Every fixed cell is at its site and every confined cell in
its region, every crossing bound is met, the synchronizer check passes on
every seed (408 nets, worst 0.56 ns), the 35 interface budget rows of seed
3 are met, and the bitstream of seed 3 was packed (`firewall.bit`,
1,461,359 bytes). The picture is `firewall-9b15f72-seed3-placement.png`.

### Run 13e: commit c0c46dd, place and route of the meter image on seed 3

`make pnr IMAGE=meter` from a clean clone of commit c0c46dd, which differs
from 9cfa938 only in the committed seed (3, now for both images) and in
documents. The routed netlists of all four seeds are byte for byte those
of run 13c, so every figure of run 13c stands. Seed 2 again missed the
context clock (5 endpoints, worst slack -0.21 ns); the committed seed 3
and seeds 1 and 4 met every clock and hold. Every fixed cell is at its
site and every confined cell in its region, every crossing bound is met,
the synchronizer check passes on every seed (408 nets, worst 0.56 ns), the
35 interface budget rows of seed 3 are met, with the RGMII receive rows
marked as resting on the assumed centred input figure, and the bitstream
of seed 3 was packed (`meter.bit`, 1,568,306 bytes). The picture is
`meter-c0c46dd-seed3-placement.png`. A CI run of `.ci/run` on a clean clone
of the same commit, beside this run, passed in 22 min 53 s.

| Image | LUT4 | CCU2C | DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| firewall, run 12a | 30,393 | 3,459 | 1,886 | 32,340 | 140 |
| firewall, runs 13b and 13d | 30,486 | 3,491 | 1,886 | 32,403 | 140 |
| meter, run 12b | 36,260 | 4,035 | 1,913 | 34,475 | 146 |
| meter, runs 13c and 13e | 36,301 | 4,055 | 1,913 | 34,538 | 146 |
