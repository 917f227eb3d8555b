# elkton-ct

A four-port gigabit inline connection tracker for the LFE5U-85F-8BG381.
Ports 0 and 1 form link A and ports 2 and 3 link B. Every IPv4 frame's
connection context is updated before the frame leaves on the partner port.
The firewall image (`METER=0`) drops out-of-window and invalid-state TCP
segments, ages idle connections out of the SDRAM, manages the PHYs over
MDIO and raises `host_irq` on register-selected events. The meter image
(`METER=1`) counts and polices every TCP and UDP connection with its own
engine and registers, moves its totals into the SDRAM, ages idle contexts
out by IDLE_TIMEOUT and queues a flow record for every context that it
frees, which the host drains over QSPI (`doc/meter.rst`).

The reference manual is in `doc/` (start at `doc/specification.rst`, the
chapters are listed in `doc/index.rst`). Run records are in `runs/`.

## Commands

| Command | What it does |
|---|---|
| `make release` | every full-size result of the image (`IMAGE=firewall` by default): place and route in the background, and meanwhile lint, then the tests, the planted faults and the full-load runs in turn beside coverage, the netlist smoke test and the four-state run (`scripts/release.sh`) |
| `make test` | the test command: builds the Verilator top-level testbench of both images and runs the short tests, the cases that say `needs meter` on the meter build, closing with `N passed, N failed`; `CASES="a b"` runs only those design cases beside the unit tests |
| `make lint` | Verilator `-Wall` and yosys `read_slang` on the whole design, both images |
| `make policer-vectors` | regenerates the meter's policer vectors in `tests/cases/policer/` from the reference policer `tb/meter/policer_model.h` and prints the long-run colour rates of each stream; `make test` checks that the committed files are current |
| `make pin-check` | checks the constraint file against the Trellis package data, and that the check fails on three bad files |
| `make synth`, `make pack` | `synth_ecp5 -nowidelut` of the image and nextpnr `--pack-only` |
| `make pnr` | place and route on seeds 1 to 4 side by side (block RAM anchors from `constraints/floorplan.txt`, the shell placement of `constraints/shell_placement.txt` bound by `flow/regions.py` before placement, static placer, then before routing the confined LUTs that the placer left outside their regions moved back in and every synchronizer's first-to-second stage net routed and locked (`flow/pre_route.py`), router1, each seed limited to `PNR_TIMEOUT`, 4 h by default), without `--timing-allow-fail`, then on every seed the global-clock, Fmax, hold (nextpnr's own analysis with clock skew), shell placement, crossing and synchronizer-stage checks and the list of every failing endpoint (`flow/path_report.py`), and for the committed seed (3, `COMMITTED_SEED`) the interface budgets (`flow/io_timing.py`), the picture and the bitstream; it fails when the committed seed misses a clock, a crossing bound, a synchronizer-stage bound, a global line or its shell placement, and its closing summary lists the result of every check on every seed |
| `make pnr SHELL_PLACEMENT=constraints/locking_placeholder.txt SYNC_ROUTE=off`, then `python3 flow/shell_lock.py ROUTED COMMIT SEED constraints/shell_placement.txt --netlist SYNTH` | the locking run, with the shell placed freely and the synchronizer nets left to the router, and the shell placement written from one of its routed seeds (`doc/floorplan.rst`) |
| `make faults` | the planted-fault table run: plants every row of `tests/planted_faults.tsv` in a copy and fails unless its check catches it |
| `make model` | the Murphi protocol models with Debian's rumur (outside CI, about 10 minutes) |
| `make ooc UNIT=bank`, `ctx_core`, `cold_unit` or `parser` | one unit placed and routed alone at 125 MHz (the parser at 166.67 MHz) on seeds 1 to 3 (`OOC_SEEDS`), the context core with a generated stand-in for the cold-tier unit, with the Fmax and hold checks of `make pnr`; `IMAGE=meter` builds the meter engine into the unit, in a folder of its own |
| `make long` | the three full-load Verilator runs of 20 ms of the image side by side, after `make test` in the same build folder (outside CI, about 10 minutes); `IMAGE=meter` runs the meter image's three, with flow records drained by the host |
| `make coverage` | line coverage of `rtl/` by every design case and unit runner, per file, failing below 90 percent (outside CI, about 15 minutes) |
| `make netlist-smoke` | the image's smoke case on its synthesized netlist with the installed ECP5 cell models and on the RTL, compared, with a planted-fault run that must fail (outside CI, about 35 minutes); the meter image has a smoke case of its own that reads the colour counters, moves one context's totals and reads and pops the flow record of a context that the aging scan frees |
| `make four-state` | the Icarus run of the image from power-up that fails on any unknown control output after reset, with frames on all four ports that miss, fill and evict dirty contexts through an SDRAM responder that holds what was written, and a scan pass that frees one context; the meter run also moves one context's totals and reads and pops the flow record over QSPI (outside CI, about 4 minutes); `scripts/test_four_state.sh` shows it failing on a planted unknown |

`.ci/run` installs what the machine image lacks, then runs the pin check,
the self-tests of the global-clock, hold, planted-fault, block RAM
floorplan, shell placement and synchronizer-stage checks, of the pre-route steps, the key mix, the interface budgets and the block RAM count by unit (`flow/ram_units.py`), lint, `make test`
with synthesis and packing of both images beside it, the floorplan and the
shell placement against both netlists and against a synthesis with a
changed context core (`scripts/test_shell_names.sh`), the shell unit netlists of both images and of that synthesis against each other (`flow/unit_compare.py`), and the whole
planted-fault table, whose test check stops at its first failure and takes CI's own test
run as its baseline. On commit c0c46dd it took 22 min 53 s from a clean clone with an empty HOME, beside a place and route run of four seeds (174 passed, 0 failed, no known misses, F001 to F008 caught or equivalent); on commit 8e5579f, with 162 tests, it took 22 min 47 s. Set `BUILD=` to move the build folder (by
default `build/`, which may be a link to a folder elsewhere). Stages are
redone when the content of their inputs changes, never because of dates.

## Status

Figures name their run record and commit. Each `runs/` record says what
was run and what was not. Both released images carry the 802.1Q VLAN ID
in a 117-bit key (format version 2); the 105-bit key is no longer a build
option, and the images of releases 1.0, 2, 3 and 4 are those of commits
87e3c77, 198daf7, 8168c57 and bf1b016. The code of this README's commit
differs from commit c0c46dd, on which the place and route runs of both
images were last made, only in documents and run records, and c0c46dd
differs from the release runs' commit 9cfa938 only in the committed seed
and in documents.

**Release 5, three design faults mended on a new shell placement: met on
the committed seed 3, with the misses listed below.** The mends:

* the cold-tier unit's dispatch sends a lookup to a bank only while the
  bank's operations in flight plus its waiting misses are below 8, so a
  backlog of missing lookups after an engine restart or a loss of lock no
  longer overruns a bank's miss queue (review row R73);
* the QSPI front end holds the command, address and write data that it
  hands to the register block from the request to the next request,
  without a chip select reset, so a read cut after its request is never
  taken as a write (R74);
* the supervisor holds both links at once on an engine fault and starts
  the engine restart 20 us later, so the engine-fault verdicts of requests
  on the timed-out read reach their ports and are counted in counter 18
  before the restart resets the ports (R75).

Each has new tests that fail on the RTL before the mend (commit a3dee28)
and pass after it (`runs/faults/README.md`): `miss_queue_backlog`, its
meter and loss-of-lock forms, `tb_qspi_cut` and eight
`engine_fault_verdict_*` cases. The QSPI front end and the supervisor are
shell units, so the locking run 13a (commit f62a483) wrote the shell
placement again, from its seed 4. The release runs are `make release` and
`make release IMAGE=meter` on clean clones of commit 9cfa938 (runs 13b and
13c), side by side. Every step of both passed but place and route: seed 2,
the committed seed until then, missed the context clock in both images on
port 1's verdict FIFO (Known issues), while seeds 1, 3 and 4 met every
clock and hold. Both images now ship seed 3, and `make pnr` on clean clones
of commits 9b15f72 (firewall, run 13d) and c0c46dd (meter, run 13e), which
differ from 9cfa938 only in the committed seed and in documents, passed
every check with the same per-seed figures. The context clock per seed:

| Image, run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| firewall, run 12a (bf1b016) | 100.98 | 101.29 (committed) | 97.30 | 101.11 |
| firewall, runs 13b and 13d (9cfa938, 9b15f72) | 94.91 | 80.04 (miss) | 99.00 (committed) | 98.55 |
| meter, run 12b (bf1b016) | 100.30 | 99.68 (committed) | 95.47 | 98.39 |
| meter, runs 13c and 13e (9cfa938, c0c46dd) | 94.28 | 91.93 (miss) | 97.55 (committed) | 94.04 |

Both release runs gave 174 tests passed, 0 failed, no known misses;
planted faults F001 to F003 and F005 to F008 caught, F004 equivalent; the
full-load runs with the figures of release 4; coverage 99.62 percent of
3,687 lines; the netlist smoke tests and the four-state runs. Size:
firewall 30,486 LUT4, 3,491 CCU2C, 1,886 DPR16X4, 32,403 FF, 140 DP16KD;
meter 36,301 LUT4, 4,055 CCU2C, 1,913 DPR16X4, 34,538 FF, 146 DP16KD.
Bitstreams of seed 3: firewall 1,461,359 bytes, meter 1,568,306 bytes.
The block RAM counts miss the requirements' figures, which stay the
targets (Known issues).

**Release 4, both images with the whole-key way match: met, except the
out-of-context margin targets.** `make release` and `make release
IMAGE=meter` on clean clones of commit bf1b016 (runs 12a and 12b), on the
shell placement of the locking run 11a, passed every step, with every
clock and hold met on all four seeds of both images. The cold-tier unit now reads the hot sector of every valid way whose tag
sector entry holds the key's low tag, lowest first, until one carries the
key's high tag, and an allocation writes the new context's hot sector, its
variant sectors and then its tag sector, so a set never holds two valid
ways of one key and a way freed by the scan never brings back the freed
key's context (cold-tier chapter, section Keys that share a low tag;
review rows R58 to R72). The reference model already matched the whole
key in every way. `vlan_tag_bits_pair` and `meter_vlan_tag_bits_pair`
pass, and the list of known misses is empty. Both release runs gave 162
tests passed, 0 failed; planted faults F001 to F003 and F005 to F008
caught, F004 equivalent; the full-load runs with every kind of tag;
coverage 99.62 percent of 3,670 lines; the netlist smoke tests and the
four-state runs. Size against release 3: firewall 30,393 LUT4 (+1.8%),
3,459 CCU2C (+0.1%), 1,886 DPR16X4 (-0.8%), 32,340 FF (+1.1%), 140 DP16KD;
meter 36,260 LUT4 (+0.9%), 4,035 CCU2C (+0.2%), 1,913 DPR16X4 (-0.8%),
34,475 FF (+0.5%), 146 DP16KD. Bitstreams: firewall 1,466,007 bytes,
meter 1,570,741 bytes.

**Release 3, both images with the VLAN ID in the key: met, with the
planted-fault step rerun.** The release runs on commit 8168c57 (runs 11b
and 11c) met every receive clock on all four seeds and every clock and
hold on seeds 2 to 4; seed 1 missed the context clock in both images.
Lint, 148 tests with the 2 known misses that release 4 fixed, the
full-load runs, coverage, the netlist smoke tests and the four-state runs
passed, and the planted faults were caught after the fault script's fix of
commit 00961b7.

**Release 1.0, firewall image with the 105-bit key: met.** The release run is `make release`
on a clean clone of commit 87e3c77 (`runs/pnr/README.md`, run 10c), on
the shell placement written from the locking run 9b. Every step passed:
every clock and hold on all four seeds (context clock 98.71 MHz on the
committed seed 2, 103.47 to 106.51 MHz on the others), every fixed cell at
its site and every confined cell in its region, every crossing bound, the
synchronizer bound (worst 0.56 ns), all 35 interface budget rows of
seed 2, the bitstream, lint, 119 tests, the planted faults, the full-load
runs, coverage, the netlist smoke test and the four-state run. Two changes
closed what run 9c left open: the miss handler's allocation and the
reorder's allocation counts were taken off the context clock's worst
paths, and every synchronizer net is routed and locked before the router
runs (review row R51). The region repair before routing (row R52) keeps
the placement check from failing on a placer fault.

**Release 2, meter image with the 105-bit key: met.** The release run is `make release
IMAGE=meter` on a clean clone of commit 198daf7 (`runs/pnr/README.md`,
run 10d), on the same shell placement, which has not changed since commit
c2a2aad. Every clock and hold is met on all four seeds (context clock
98.80 MHz on the committed seed 2, 99.16 to 106.25 MHz on the others),
every fixed cell is at its site and every confined cell in its region,
every crossing bound, the synchronizer bound and all 35 interface budget
rows of seed 2 are met, and the bitstream is packed. Lint, 119 tests, the
meter image's full-load runs with flow records drained by the host,
coverage (meter RTL 95.9 percent of its lines), the meter netlist smoke
test and the meter four-state run pass. The release script's fault step
stopped at its baseline on a Makefile fault (the meter run read the
firewall netlist); after the fix in commit 6553611, `make faults
IMAGE=meter` on the same clone catches every planted fault. Images: the
firewall 28,583 LUT4, 3,467 CCU2C, 1,869 DPR16X4, 140 DP16KD; the meter
34,690 LUT4, 4,004 CCU2C, 1,892 DPR16X4, 145 DP16KD.

### Met

| Item | Figure | Run |
|---|---|---|
| specification, data formats, firewall algorithm, coherence, interface with the outcome of every meeting of two requests, pin, clock and reset plans, floorplan, interface timing budgets, review table | `doc/` | commit of this README |
| every port has its pin and I/O standard, checked against the Trellis package data | 17 checks pass, the check fails on three bad files | `make pin-check`, CI |
| every promoted clock on a global line | checked on every place and route; the check fails on the log of attempt 2 | `flow/global_check.py`, CI self-test |
| Murphi message and pipeline models, two ports, two colliding keys that share the cold tag's low part, one hot entry, two ways, with meter configurations for the totals move and the flow-record read | nine configurations, up to 8.2 M states and 193 s each, 16 min 7 s in all on a loaded machine, no violation; each bug switch fails, the two new ones (`lowest_way_only`, `no_hot_write`) with counterexamples that are now the cases `model_search_past_other_way` and `model_freed_way_other_key` | `runs/model/README.md`, commit 6abff58 |
| lint | Verilator `-Wall` and `read_slang` clean, both images | CI |
| short top-level tests of both images (Verilator with the design's assertions, drifting clocks, SDRAM timing checks in ns, command-register refill check, write-back answer check, the sink's egress rules, aging, deadline and miss-table checks, flush and image compare with the check that no set holds two valid ways of one key), resets of each clock domain alone, clock stops (the oscillator stop at eight phases), the supervisor, MDIO and interrupt cases, tagged frames and the special tags, one five-tuple on 1,024 VLANs, keys that share the cold tag's low part (pairs on the VLAN bits and on bits 104:78, four keys and a fifth, a freed way taken by another key), meter cases (policer from RFC 2698, counts, totals moves and their races with eviction, flow records with their VLAN ID, the record queue drained while the scan runs, UDP and other protocols), a backlog of missing lookups after an engine restart and after a loss of lock, cut QSPI transfers, the engine-fault verdict with POLICY bit 11 set and clear, and the unit tests (the cold-tier unit test with low-tag pairs and a scan that must wait for the set's misses) | 174 passed, 0 failed, no known misses | `make release` runs 13b and 13c on commit 9cfa938 |
| planted faults, every row of the table in CI | F001, F002, F003, F005, F006, F007 and F008 (meter engine) caught, F004 equivalent; the R41 cases fail on two faults of the totals move planted by `scripts/plant_move_races.sh`; `vlan_tag_bits_pair` and its meter case fail on the search cut to one way, planted by `scripts/plant_way_search.sh` | `make faults` in runs 13b and 13c, CI; the hand-planted faults once each (`doc/planted_faults.rst`) |
| line coverage of the RTL by the testbench, both images | 99.62 percent of 3,687 lines of `rtl/` (target 90 percent); each of the 14 lines left has its reason | `make coverage` in runs 13b and 13c on commit 9cfa938, `runs/coverage/README.md` |
| netlist smoke test: the synthesized netlist with the installed ECP5 cell models against the same bench on the RTL | firewall: gate and RTL summaries equal, the planted run fails; meter (colour counters, a totals move and a flow record read and popped over QSPI): summaries equal, the planted run fails | `make netlist-smoke` in runs 13b and 13c on commit 9cfa938 (`runs/netlist/meter.md` for the case) |
| four-state run (Icarus) from power-up, both images, with frames on all four ports, fills, dirty evictions and a scan pass, and in the meter run a totals move and a flow record read over QSPI | no unknown value on any control output after reset (firewall 205 s, meter 259 s); both planted runs fail | `make four-state` in runs 13b and 13c, `scripts/test_four_state.sh` (`runs/netlist/README.md`) |
| the key mix with the VLAN ID | bijection; each port and address field rank 15 onto the set bits and 12 onto the hot index; the VLAN ID rank 12 onto both; every grid of six field bits with six VLAN ID bits at least rank 10 onto the set bits; eight populations of 4,096 keys with no set above four keys and 2,048 or more hot indices; the unspread fold and the 105-bit shifts fail | `scripts/mix_rank.py`, `scripts/test_mix_rank.sh` in CI |
| review of the VLAN key and of the whole-key way match by concrete cases | R53 to R57 fixed or covered; R58 to R72 worked the low-tag pairs, four keys and a fifth, every racing operation, a restart between the allocation's writes and the budgets, with two faults left open (R66, R70, in Known issues); R73 to R75 the three faults mended in release 5 | `doc/design_review.rst` |
| full-load runs of 20 ms, half the lookups missing with dirty victims, 802.1Q, priority-tagged, VLAN 4095, 0x88A8 and double-tagged frames, receive clocks 100 ppm either side, aging scan running | firewall: every good frame verdicted and forwarded; 288.7 MB/s of SDRAM (286 planned); worst crossing 14.05 us for 1,518-byte untagged frames and 14.19 us for 1,522-byte VLAN 4095 frames, every kind under 20 us. Meter, no frame policed: 288.7 MB/s, worst crossing 14.29 us (1,518 bytes untagged), every colour and every context's totals against the reference model | `make long` in runs 13b and 13c on commit 9cfa938, equal to runs 12a and 12b (`runs/long/README.md` for each kind) |
| allocation at 0.5 M connections a second, then overload | image compare of 80,325 sectors equal; up to 373.4 MB/s (firewall) and 379.0 MB/s (meter) of SDRAM overloaded, miss table at its bound of 7, passed or dropped as POLICY selects; meter: 1,030 flow records queued, read, compared and popped once each by a host polling every 100 us while the scan runs, and 404 by a host polling every 1 ms that met RECORD_HOLD 893,075, images equal | runs 12a and 12b, repeated in runs 13b and 13c |
| worst service time of one miss, derived from the design's cycle counts | 501.3 ns alone (491 ns measured), 789.3 ns worst, verdict path 7.46 us of the 7.79 us left after a 1,518-byte frame | `doc/specification.rst`, `miss_service_unloaded` |
| synthesis of both images, each shell unit mapped alone | firewall 30,486 LUT4, 3,491 CCU2C, 1,886 DPR16X4, 32,403 FF, 140 DP16KD; meter 36,301 LUT4, 4,055 CCU2C, 1,913 DPR16X4, 34,538 FF, 146 DP16KD; no MULT18X18D; block RAMs over the requirements' figures (Known issues) | runs 13b and 13c; `flow/unit_compare.py`, CI |
| full place and route of the firewall image with the shell placement fixed | every clock and hold on the committed seed 3 (context clock 99.00 MHz) and on seeds 1 and 4 (94.91 and 98.55 MHz); seed 2 misses the context clock (80.04 MHz, Known issues); on every seed no fixed cell moved, no confined cell outside its region, every crossing bound and the synchronizer bound met (408 nets, worst 0.56 ns); bitstream of seed 3 packed | `runs/pnr/README.md` run 13d, commit 9b15f72, with the figures of run 13b (9cfa938) |
| interface timing budgets of the routed committed seed: RGMII receive with the centred input delay, RGMII transmit at 82.5 degrees, SDRAM at 165 degrees, QSPI with its data registers in the I/O cells and chip select as an asynchronous set and reset, MDIO | all 35 rows met in both images, the RGMII receive rows on assumed figures; the clock tree (1.0 to 3.0 ns), the primary skew (0.3 ns) and the centred DDR input's setup and hold (0.52 ns) are assumed terms, because the data sheet table was not found (`doc/interface_timing.rst`) | `flow/io_timing.py` on seed 3 of runs 13d and 13e |
| full place and route of the meter image on the same shell placement | every clock and hold on the committed seed 3 (context clock 97.55 MHz) and on seeds 1 and 4 (94.28 and 94.04 MHz); seed 2 misses the context clock (91.93 MHz, Known issues); placement, crossing and synchronizer checks met on every seed, the 35 interface budget rows of seed 3 met; bitstream of seed 3 packed | `runs/pnr/README.md` run 13e, commit c0c46dd, with the figures of run 13c (9cfa938) |
| context core out of context at 125 MHz | firewall 144.84, 134.90 and 146.20 MHz on seeds 1 to 3 with the reorder's registered room flag | `runs/ooc/ctx_core.md`, commit dd71100 |
| bank with the meter engine out of context at 125 MHz | 142.33, 132.93 and 144.63 MHz on seeds 1 to 3, speed grade 8; no hold violation; no MULT18X18D | `runs/ooc/bank.md` run 8, `make ooc UNIT=bank IMAGE=meter` at commit 001c0b8 |
| meter engine and registers against a model of the meter and the policer vectors | `tb_meter_bank` (37,819 ops, all 10,336 packets of the nine vector files, 503 moves) and `tb_meter_registers` pass; a copy that ignores the move register, one that cuts the fractions to 1/64 byte and a vector file with one fraction changed each fail `tb_meter_bank` | `tb/unit/meter/run.sh` at commit 001c0b8 |
| bank with its engine out of context at 125 MHz | 156.72, 172.27 and 161.50 MHz on seeds 1 to 3, speed grade 8; no hold violation | `runs/ooc/bank.md`, `make ooc UNIT=bank` at commit 316fcea |
| SDRAM controller with its two crossings out of context at 166 MHz | `sdram_clk` 175.13, 173.70 and 181.39 MHz on seeds 1 to 3 | `runs/ooc/sdram.md` |
| port datapath out of context at 166 MHz; the parser alone at 166.67 MHz | 189 to 196 MHz on every clock; parser 186.46, 184.84 and 189.86 MHz with its result fields masked in the data path, no parser path on a set-reset input | `runs/ooc/ingress_port.md`; `runs/ooc/parser.md`, commit 1c13481 |
| register block out of context (context clock at 125 MHz) | 131 to 143 MHz | `runs/ooc/shell.md`, commit 2d21f5f |
| SDRAM subsystem out of context at 166 MHz (clk125) and 125 MHz (context clock) | 173 to 184 MHz and 217 to 249 MHz; 386 to 416 MB/s of random sectors in simulation | `runs/ooc/shell.md`, `runs/ooc/sdram.md` |
| supervisor, QSPI front end and egress port out of context | two times their margin targets or more, on the RTL before the release 5 changes of the supervisor and the QSPI front end, which were not run alone again | `runs/ooc/shell.md` |

### Known issues

* The region repair before routing works around a fault of nextpnr's
  static placer, whose refinement swaps a confined cell out of its region
  (review row R52). It moves single LUTs with their DI flip-flops; any
  other cell left outside still fails the placement check.
* The shell placement fixes cells by their synthesis names. Each shell
  unit is mapped alone, so a change of the context core or of the image
  leaves them (CI compares the unit netlists), but a change of a shell
  unit's own RTL needs a new locking run.
* The meter's netlist smoke case reads the record of a context freed for
  its clear in-use bit, not of one aged out by its idle time, because the
  netlist's seconds count does not step within the run.
* The meter image's context core out of context misses its 125 MHz
  margin target after three attempts: 121.07, 123.62 and 119.93 MHz on
  seeds 1 to 3 at commit bf1b016 (119.99, 114.88 and 102.18 MHz before,
  `runs/ooc/ctx_core.md`). Every seed is limited by the meter engine's
  stale flag, its last-seen subtract from the forwarded sector on one side
  and the bucket's carry chain on the other. The whole meter image meets
  the context clock on all four seeds of run 12b.
* The firewall image's LUT4 count moved by up to 88 with the meter's
  cold-tier lines, which take constants there. yosys `equiv_simple` and
  `equiv_induct` prove 41,734 of the 41,756 equivalence cells of the
  firewall's cold-tier unit of commit b72f05a (after those lines, the
  meter's move and record inputs tied low as the firewall's context core
  ties them) equal to those of commit 001c0b8 (before them). The 22 left
  (`entry_read_blocked`, `issue_fire` and bits 256 to 260 of
  `sdram_command`) depend on the move's read flag, which comes from the
  move state machine that only the newer netlist has; the induction cannot
  hold it idle, since it does not start from reset. By reasoning, not by
  proof, that machine stays idle with its request tied low
  (`scripts/equiv_unit.sh 001c0b8 b72f05a cold_unit induct`).
* `meter_policer_long_idle` runs 15.6 ms of bench time (about 7 minutes
  of wall time), because the elapsed-time limit is reached only through
  the 128 s rule. `meter_record_allocation_race` cannot see its request
  wait in tag-ready and times an SDRAM hold to cover it instead.
* The parser now gives class 2 frames their key in both images; the
  firewall image never looks them up.
* Seeds 2 and 3 of the locking run 13a miss port 0's receive clock on the
  parser, and seeds 1 to 3 the context clock, so the placement is written
  from seed 4, as in every locking run since run 8a.
* The cold-tier unit out of context misses its 125 MHz margin target on
  one of three firewall seeds at commit f62a483 (124.80, 127.19 and 133.98
  MHz; the miss is the write-back buffer's free-slot pick), and on three of
  six seeds at commit 0d3c4ea (firewall 125.61, 119.30 and 120.93 MHz,
  meter 126.20, 125.64 and 122.16 MHz, `runs/ooc/cold_unit.md`). The meter
  build was not run at f62a483. The read issuer's pick into the write-back
  search number and the read set leads the other seeds, with about 6.4 ns
  of routing in 7.5 to 8.4 ns. In the full images the unit
  holds the worst context-clock path of seeds 2 and 4 of run 12b (the
  engine reset into the SDRAM command register's reset, 10.03 ns, and the
  SDRAM done FIFO's read pointer into the scan state, 10.16 ns), both met.
* The parsers are confined to the tiles that the locking run gave them,
  beside their input registers and request FIFOs. For ports 0 and 1 that
  is the right half of the die, across from their pins. Regions beside the
  pins (run 7c) split the request FIFO's write accept across the die and
  missed port 0's receive clock and the context clock, so they are an
  option of the generator and not the default (`doc/floorplan.rst`).
* Router2 does not route the static placement (best stall point about
  3,000 overused wires), so `make pnr` uses router1, at 45 to 80 minutes
  a seed with four seeds side by side. `make pnr` takes nextpnr's own
  hold analysis, which runs with the clock skew of every sink
  (`scripts/test_hold_check.sh` shows it failing on a shift register
  whose clock is left on general routing).
* 14 lines of `rtl/` stay unreached in runs 12a and 12b, each with its
  reason in `runs/coverage/README.md` (unused `default` branches, a
  function evaluated only at elaboration, the egress stream running dry
  inside a frame and the SDRAM read training retry).
* `long_min_frames` and `long_long_frames` run the aging scan at its reset
  interval, but their 20 ms are 200 of the bench's seconds, so no
  established connection expires under full load. Expiry beside traffic
  is covered by `aging_mid_traffic` alone.
* OP_AGE carries the key only up to bit 77 and names the hot entry by the
  way, so a testbench that follows OP_AGE must take the way from the
  operation's `fill_way` (or the cold-tier unit's `age_way`).
* The scan's position lives in the context domain, so an engine restart
  starts the scan again at set 0 although it keeps AGE_INTERVAL and AGED.
* F004 is marked equivalent on an argument (the early fold only writes RAM
  words before they are read) and on `tb_statistics_reset` passing with
  the fault planted; no formal proof was run. The refill check that
  catches F001 reads internal names of the cold-tier unit.
* Timeouts and the policy bits other than pickup are read where they are
  used (Interface, section Registers).
* The bypass relay model holds a released link's frames back instead of
  passing them around the tracker. A loss of lock keeps both links
  bypassed for the 1 s reset hold-off, so `osc_stop` shortens PROBE_WINDOW
  and sends a PROBE. The PLL model under Verilator keeps LOCK high when its
  input stops, so `osc_stop` forces LOCK low while the model's clocks are
  stopped.
* `osc_stop` runs at eight stop phases ten byte times apart, so the widest
  span of a port's 84-byte minimum frame slot in which no stop falls is 14
  byte times.
* The sink allows a gap of 8 to 11 bytes after every whole frame, because
  it cannot see whether the egress shortened the gap for a waiting frame.
* The four-state run's elaboration folds the frontend's multiplexers into
  enables (`opt_expr -mux_undef`, `opt_dff`), so a flip-flop with an
  unknown condition keeps its value as the RTL's `if` does. The meter
  engine's move claim is unknown until the first operation reaches a bank.
* The data sheet rows for a PIO register on a primary clock and for the
  primary clock skew were not found, so the QSPI budget takes its clock
  tree (1.0 to 3.0 ns) and skew (0.3 ns) as assumed terms.
* The RGMII receive budget of every port (0.180 ns of margin) is met on
  assumed figures only: the centred DDR input's setup and hold of 0.52 ns
  (`GDDRX1_RX.SCLK.Centered`) belong to the same data sheet table, which
  was not found, and the board's skew and duty-cycle terms are assumed.
  `flow/io_timing.py` prints the mark beside each receive row.
* Block RAMs miss the requirements' figures. The requirements give 126 an
  image, 42 of them for the hot tier with coherence. The firewall image
  uses 140 DP16KD and the meter image 146, and the hot tier alone 76 (19 of
  1,024 x 18 bits a bank). 4,096 hot entries of 326 bits need at least
  4,096 x 326 / 18,432 = 72.4, so 73 blocks of 18 Kbit, and 42 cannot
  hold with the entry as chosen. The overruns are 34 blocks in the hot
  tier and 14 (firewall) or 20 (meter) in the total. The count of each unit
  of the requirements' table is in the specification (section Sizes),
  printed by `flow/ram_units.py` from the netlists of commit f62a483; the
  verdict packet buffers take 48 against 32, and the RGMII, parser and
  SDRAM units none.
* The engine restart comes 20 us after the supervisor sees an engine
  fault, the crossing bound of the frames already buffered, so the frames
  of requests on the timed-out read leave before the ports restart. That
  bound holds for DEADLINE up to its reset value. With a larger DEADLINE a
  buffered frame may still wait at the restart and is lost with no verdict,
  as before. A request that already had its deadline verdict counts the
  engine-fault verdict as late (counter 22), not in counter 18.
* `tb_qspi_cut` cuts transfers 10 to 45 ns after the request edge, and the
  register block took every one of them, so a cut transfer that is never
  taken is covered only by `reset_qspi_cs`. The routed spread of the chip
  select reset is not simulated; the test relies on the fields having no
  chip select reset at all.
* `miss_queue_backlog_lock_loss` waits for the bench's tag clear of 8 sets
  (about 14 us with the SDRAM start), not the 2.2 ms clear of the image,
  and the first-form cases keep their links in the start-up probe without
  the relay model, so every port keeps receiving through the fault.
* The counter near-wrap interrupt event is tested only from a count
  preset just below 2^63 in the statistics RAM (`tb_host_port`).
* The SDRAM controller waits its power-up time (12,500 `clk125` cycles,
  100 us) only after a board reset or a PLL loss (review table R27). The
  testbench fails any power-up wait after a restart; the restart path runs
  with the testbench's shortened power-up wait of 200 cycles, so the
  100 us figure is not simulated.
* The top-level testbench checks the data of every write-back buffer
  answer against the newest placement of its sector. Only
  `model_refetch_write_back` makes the buffer answer a read (7 answers).
* `packet_buffer_full` fills a packet buffer by holding the verdict
  handshake, not by an unresolved lookup, because a lookup old enough to
  let the buffer fill passes the 100 us age limit. A refusal behind an
  unresolved head is therefore still covered by the port unit test only.
* An engine restart after an allocation's tag sector reached the SDRAM and
  before its key sector was written leaves the way with the key sector of
  the way's earlier context. In the meter image the flow record of that
  context then carries the earlier key and first-seen time (review row
  R66, which predates release 4). Writing the key sector ahead of the tag
  sector, with a seventh reserved buffer entry, is the proposed fix and was
  not made.
* Traffic built so that several live keys of one set share the cold tag's
  low part makes each of their misses read up to three more hot sectors, so
  one such miss takes up to about 2,005 ns instead of 789 ns, and a
  1,518-byte frame of another connection queued behind two or more of them
  may get the deadline verdict (review row R70, Specification, section
  Latency). Random keys meet this with a chance of 2^-63 a pair.
* Port 1's verdict FIFO, whose full compare and write accept stay
  combinational in front of its write enables inside the shell, starts the
  worst context-clock path of most seeds (every seed of run 12a, seeds 1
  and 3 of run 12b, seeds 1 and 2 of run 13b). Its write accept LUT is
  confined to port 1's region, which spans columns 0 to 105, and on seed 2
  of run 13b the placer put it 85 columns from the FIFO, so that seed
  missed the context clock (80.04 MHz) and the firewall image now ships
  seed 3. A registered full flag would fix the cause; it is shell RTL and
  needs a locking run, which the locking run 13a, made for the three mends
  alone, did not include.
* In `long_long_frames` the SDRAM hold now gives policy verdicts on ports
  0 and 2 only (12 miss-full and 7 deadline, against 22 and 14 before the
  special tags), since the longer tagged frames shift ports 1 and 3. The
  overload phases of the allocation runs give far fewer miss-full verdicts
  than before the special tags (244 against 2,471 in the firewall run),
  which was not traced. The new-connection phase of the allocation runs
  sends priority tags and VLAN 4095, but 0x88A8 and double tags only in
  its overload phases.
* Some checks of the cold-tier unit test added in release 4 were never
  seen to fail, because no faulty copy reached them: a sector 0 write ahead
  of another key's unwritten eviction, a newly valid way with an older
  eviction unwritten, a fill from a way that the tag sector does not hold,
  a refusal with a free way, and a key in two ways at tag-write time (the
  old unit's double allocation was caught by the image check after the
  flush). The unit test runs the low-tag phases and the scan-wait set in
  the firewall build only.
* The Murphi message model has two ways, so four keys on one low tag and a
  fifth key finding the set full are covered by the top-level cases alone,
  and its meter configurations do not enable the new cover properties.
