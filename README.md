# elkton-ct

A four-port gigabit inline connection tracker for the LFE5U-85F-8BG381.
Ports 0 and 1 form link A and ports 2 and 3 link B. Every IPv4 frame's
connection context is updated before the frame leaves on the partner port.
The firewall image (`METER=0`) drops out-of-window and invalid-state TCP
segments, ages idle connections out of the SDRAM, manages the PHYs over
MDIO and raises `host_irq` on register-selected events. The meter image (`METER=1`) is specified but its engine is not
built.

The reference manual is in `doc/` (start at `doc/specification.rst`, the
chapters are listed in `doc/index.rst`). Run records are in `runs/`.

## Commands

| Command | What it does |
|---|---|
| `make release` | every full-size result of the firewall image in turn: lint, the tests, the planted faults, place and route, the full-load runs, coverage, the netlist smoke test and the four-state run (about 3 hours) |
| `make test` | the test command: builds the Verilator top-level testbench and runs the short tests, closing with `N passed, N failed`; `CASES="a b"` runs only those design cases beside the unit tests |
| `make lint` | Verilator `-Wall` and yosys `read_slang` on the whole design, both images |
| `make pin-check` | checks the constraint file against the Trellis package data, and that the check fails on three bad files |
| `make synth`, `make pack` | `synth_ecp5 -nowidelut` of the image and nextpnr `--pack-only` |
| `make pnr` | place and route on seeds 1 to 4 side by side (block RAM anchors from `constraints/floorplan.txt`, the shell placement of `constraints/shell_placement.txt` bound by `flow/regions.py` before placement, static placer, router1, each seed limited to `PNR_TIMEOUT`, 4 h by default), without `--timing-allow-fail`, then on every seed the global-clock, Fmax, hold (nextpnr's own analysis with clock skew), shell placement and crossing checks and the list of every failing endpoint (`flow/path_report.py`), and for the committed seed (2) the interface budgets (`flow/io_timing.py`), the picture and the bitstream; it fails when the committed seed misses a clock, a crossing bound, a global line or its shell placement |
| `python3 flow/shell_lock.py ROUTED COMMIT SEED constraints/shell_placement.txt --netlist SYNTH` | writes the shell placement from a routed seed (`doc/floorplan.rst`) |
| `make faults` | the planted-fault table run: plants every row of `tests/planted_faults.tsv` in a copy and fails unless its check catches it |
| `make model` | the Murphi protocol models with Debian's rumur (outside CI, about 4 minutes) |
| `make ooc UNIT=bank`, `ctx_core` or `cold_unit` | one unit placed and routed alone at 125 MHz on seeds 1 to 3 (`OOC_SEEDS`), the context core with a generated stand-in for the cold-tier unit, with the Fmax and hold checks of `make pnr` |
| `make long` | the three full-load Verilator runs of 20 ms side by side, after `make test` in the same build folder (outside CI, about 10 minutes) |
| `make coverage` | line coverage of `rtl/` by every design case and unit runner, per file, failing below 90 percent (outside CI, about 15 minutes) |
| `make netlist-smoke` | the smoke case on the synthesized firewall netlist with the installed ECP5 cell models and on the RTL, compared, with a planted-fault run that must fail (outside CI, about 35 minutes) |
| `make four-state` | the Icarus run from power-up that fails on any unknown control output after reset (outside CI, about 8 minutes); `scripts/test_four_state.sh` shows it failing on a planted unknown |

`.ci/run` installs what the machine image lacks, then runs the pin check,
the self-tests of the global-clock check, the planted-fault script and the
block RAM floorplan, lint, `make test` with synthesis and packing of the
firewall image beside it, the floorplan against the synthesized netlist,
and the whole planted-fault table. It took 13 min 47 s on this machine
(commit 2b6ece5), and 37 min 8 s (commit 3664b1e, 85 tests) with four
place-and-route jobs beside it, from a clean clone with an empty HOME. Set
`BUILD=` to move the build folder (by default `build/`, which may be a link
to a folder elsewhere). Stages are redone when the content of their inputs
changes, never because of dates.

## Status

Figures name their run record and commit. Each `runs/` record says what
was run and what was not.

### Met

| Item | Figure | Run |
|---|---|---|
| specification, data formats, firewall algorithm, coherence, interface, pin and clock plans, review table | `doc/` | commit of this README |
| every port has its pin and I/O standard, checked against the Trellis package data | 17 checks pass, the check fails on three bad files | `make pin-check`, CI |
| every promoted clock on a global line | checked on every place and route; the check fails on the log of attempt 2 | `flow/global_check.py`, CI self-test |
| Murphi message and pipeline models, two ports, two colliding keys, one hot entry, two ways | six configurations, up to 3.7 M states, 3 min 52 s, no violation; each of 16 bug switches fails | `runs/model/README.md` |
| lint | Verilator `-Wall` and `read_slang` clean, both images | CI |
| short top-level tests (Verilator with the design's assertions, drifting clocks, SDRAM timing checks, command-register refill check, write-back answer check, aging and deadline checks, flush and image compare), resets of each clock domain alone, the supervisor with bypass relays, MDIO and interrupt cases, and the shell, port, context-core, cold-tier, SDRAM subsystem and reference model unit tests | 85 passed, 0 failed, 2 known misses | `.ci/run` on commit 3664b1e |
| planted faults, every row of the table in CI | F001, F002, F003, F005, F006 and F007 caught, F004 equivalent | `runs/faults/README.md`, CI run on commit 0e2b6bb |
| reference model unit tests | 669 checks pass | `model/ref/build.sh`, run in `make test` |
| full-load runs of 20 ms, half the lookups missing with dirty victims, receive clocks 100 ppm either side, aging scan running | every good frame verdicted and forwarded; 288.7 MB/s of SDRAM (286 planned) with no policy verdict and a miss-table peak of 5 at minimum frames; worst 1,518-byte crossing 14.36 us, 99.9th percentile 14.28 us (limit 20 us) with an SDRAM hold giving 14 deadline and 20 miss-full verdicts; images equal | `runs/long/README.md`, `make long` on commit 18861b3 |
| overload, three quarters of the lookups missing | 382 MB/s of SDRAM, miss table at its bound of 7, 2,677 miss-full verdicts, passed or dropped as POLICY selects | `runs/long/README.md`, same run |
| synthesis of the firewall image | 27,770 LUT4, 3,394 CCU2C, 1,867 DPR16X4, 30,726 FF, 140 DP16KD | `make pnr`'s synthesis, commit 2658dae |
| full place and route, hold and every clock but the context clock | no hold violation on any of four seeds (nextpnr's analysis with clock skew); clk125, the four receive clocks, qspi_clock and osc_25m met on seeds 1, 2 and 4; all 31 crossing bounds met on seed 2; bitstream written | `runs/pnr/README.md` attempt 6, commit 2658dae |
| bank with its engine out of context at 125 MHz | 156.72, 172.27 and 161.50 MHz on seeds 1 to 3, speed grade 8; no hold violation | `runs/ooc/bank.md`, `make ooc UNIT=bank` at commit 316fcea |
| context core out of context at 125 MHz, cold-tier unit replaced by its stand-in | 135.96, 137.82 and 148.39 MHz on seeds 1 to 3; no hold violation | `runs/ooc/ctx_core.md`, `make ooc UNIT=ctx_core` at commit 18861b3 |
| cold-tier unit out of context at 125 MHz | 126.79 MHz on seed 3; seeds 1 and 2 miss (known issues) | `runs/ooc/cold_unit.md`, `make ooc UNIT=cold_unit` at commit 18861b3 |
| SDRAM controller with its two crossings out of context at 166 MHz | `sdram_clk` 175.13, 173.70 and 181.39 MHz on seeds 1 to 3 | `runs/ooc/sdram.md` |
| port datapath out of context at 166 MHz | 189 to 196 MHz on every clock | `runs/ooc/ingress_port.md` |
| register block out of context (context clock at 125 MHz) | 131 to 143 MHz | `runs/ooc/shell.md`, commit 2d21f5f |
| SDRAM subsystem out of context at 166 MHz (clk125) and 125 MHz (context clock) | 173 to 184 MHz and 217 to 249 MHz; 386 to 416 MB/s of random sectors in simulation | `runs/ooc/shell.md`, `runs/ooc/sdram.md` |
| supervisor, QSPI front end and egress port out of context | two times their margin targets or more | `runs/ooc/shell.md` |

### Known issues

* The complete firewall image misses the context clock on every seed
  (commit 2658dae, `runs/pnr/README.md` attempt 6): 85.90, 88.72, 87.67
  and 88.81 MHz against 93.75 MHz on seeds 1 to 4. Every failing endpoint
  is the cold-tier unit's read decision, from the registered write-back
  search flags through 7 to 11 levels and one 2.3 to 3.0 ns net into the
  SDRAM command register, the buffer's order count and the read stage
  (review table R32). A registered hold flag would cut it at the cost of a
  cycle on every tag read, which the unloaded miss limit of 491 ns does not
  leave, so it was not done. Every other clock is met on seeds 1, 2 and 4;
  on seed 3 port 1's receive clock reaches 109.45 MHz, because its parser
  was placed across the device from its pins. The release target is
  therefore not met. Hold is met on all four seeds, and all 31 crossing
  bounds on seed 2. The slot take, the reorder occupancy, the receive paths
  and the aging enable, which failed at commit 930a339, are fixed.
* Router2 does not route the static placement (best stall point about
  3,000 overused wires), so `make pnr` uses router1, at 45 to 75 minutes
  a seed with four seeds side by side. `make pnr` takes nextpnr's own
  hold analysis, which runs for this device with the clock skew of every
  sink (`scripts/test_hold_check.sh` shows it failing on a shift register
  whose clock is left on general routing); it finds no violation on any
  seed of commits 930a339, 9ce5667, 18861b3 and 2658dae. The pin timing of the RGMII,
  SDRAM and QSPI interfaces is not analysed.
* The cold-tier unit routes out of context at 124.42, 122.62 and 126.79
  MHz on seeds 1 to 3 at commit 18861b3 (10,080 LUT4, against the 6,000
  estimated), so two seeds miss the 125 MHz margin target, by 0.04 and
  0.15 ns. Its worst paths are 8.0 to 8.2 ns, three quarters of it
  routing (the aging state into the operation register's enables, the
  handler's hit into the sequencer's drain count), and each register
  added moved the limit to another such path (`runs/ooc/cold_unit.md`).
  The commits after 18861b3 change the unit's read issue and its aging
  enable, and the unit was not timed alone again.
* `long_min_frames` and `long_long_frames` run the aging scan at its reset
  interval, but their 20 ms are 200 of the bench's seconds, so no
  established connection expires under full load. Expiry beside traffic
  is covered by `aging_mid_traffic` alone.
* OP_AGE carries the key only up to bit 77 and names the hot entry by the
  way, so a testbench that follows OP_AGE must take the way from the
  operation's `fill_way` (or the cold-tier unit's `age_way`).
* The scan's position lives in the context domain, so an engine restart
  starts the scan again at set 0 although it keeps AGE_INTERVAL and AGED.
* The cold-tier unit test does not detect a scan that takes its set
  without waiting for the set's misses: the tag-read and tag-write holds
  of the misses close that window in every step it runs.
* `bench_loopback` once failed with an unexpected epoch change on port 2
  and sequence numbers that differed from the model. A run that named the
  case in `CASES` shows the same failure: the selection ran the bench case
  on the design testbench as well, where the design restarts port 2 after
  the case's receive-clock stop, and that run wrote the bench's own log.
  `CASES` now refuses bench cases. The run of the first failure was not
  kept, so that it had the same cause is likely but not shown.
* The meter engine is not built. `model_aging_move` and
  `model_totals_read_reservation` are known misses.
* The worst service time of one miss (779 ns) and the miss-table bound
  (MISS_BOUND reset 7) are derived from the design's cycle counts with one
  same-bank write ahead of each read and one refresh. In the full-load run
  at commit fa4b543, with a bound of 16, misses behind other SDRAM traffic
  took up to 8,352 ns and the run still met the 20 us crossing (13.92 us).
  At the bound of 7 (commit 18861b3) the minimum-frame run peaked at 5
  entries with no policy verdict, and the long-frame run's worst crossing
  was 14.36 us. The overload run reached 382 MB/s, above the 350 MB/s
  that the budget takes as available.
* The verdict deadline counts from the request's lookup pick, not from its
  acceptance by the context core, so a request that waits in the intake
  while the cold unit takes no lookup (all 64 request slots in use) is not
  covered by it.
* F004 is marked equivalent on an argument (the early fold only writes RAM
  words before they are read) and on `tb_statistics_reset` passing with
  the fault planted; no formal proof was run. The refill check that
  catches F001 reads internal names of the cold-tier unit.
* A request now takes `pickup_enable` when it enters the context domain
  and carries it (`request_t.pickup`) to the cold-tier unit's allocation
  decision and to the engine, which before read the live setting at two
  different cycles. The reference model takes it from the settings of the
  request's intake cycle. `pickup_mid_stream` changes pickup only while the
  design is empty and checks its totals, and a last step turns pickup on
  under traffic, which fails with the setting read at its points of use.
  The faster cold-tier netlist that failed the old test was not tried
  again. Timeouts and the other policy bits are still read where they are
  used (Interface, section Registers).
* The SDRAM clock phase rests on two budgets with different assumed pin
  delays, which disagree (review table R20). The controller trains its
  read capture edge at power-up. All external timing figures are assumed
  and marked so.
* The SDRAM output enable register sits in the fabric, not the I/O cell.
* A receive clock that stops resets its port's frame path only when the
  clock returns, because the combined frame-path reset is a register on
  the receive clock (`supervisor_rxc_stop`, about 1 ms late). The clock
  and reset plan says that the path is reset on both sides whenever the
  receive domain is.
* A loss of lock is tested by forcing the PLL's LOCK low with the clocks
  running. Stopping the oscillator halts the SDRAM clock between an
  activate and the read held in the output register, and the SDRAM model
  then reports a tRCD violation counted in cycles and ends the run.
* The bypass relay model holds a released link's frames back instead of
  passing them around the tracker, and the start-up probe always uses the
  5 s reset value of PROBE_WINDOW, so the receive-clock and context-clock
  cases first stop the context clock for 30 us to bring both links into
  service.
* Not run: coverage, the netlist smoke test, the four-state Icarus run,
  and the meter and VLAN images.
* `long_allocation` (0.5 M new connections a second, then overload) fails
  its image compare on 4 key sectors at commit 18861b3 (6 at commit
  9c2f961), whose creation time is one second earlier than the reference
  model's (review table R29). The cold-tier unit takes the
  time when it places the key sector, the model when the bank commits the
  allocating SYN some cycles later. The specification must say which
  cycle's second is written (`runs/long/README.md`).
* With the VLAN ID, the mix's shifts reach only three of the set bits from
  the VLAN field; they must be revisited with that option.
* The counter near-wrap interrupt event is tested only from a count
  preset just below 2^63 in the statistics RAM (`tb_host_port`).
* An engine restart (the supervisor's, or a reset of the context domain
  alone) keeps the registers, counters, snapshots and the SDRAM's contexts,
  and the testbench reloads the model's image from the SDRAM model at each
  one (`engine_restart_keeps`, and the restarts after the stalled reads
  of `supervisor_sdram_stall` and the `clk125` reset of `reset_clk125`).
  The harness follows each refused frame (counter 4), and
  `reset_clk125` expects one refused frame on each port, whose frame was on
  the wire when its path went into reset.
* A connection allocated shortly before an engine restart can leave a tag
  sector whose way is valid while its hot sector was never written. The
  key then takes another way, and the orphan way, in state NONE, stays
  valid. The final image of `engine_restart_keeps` holds four such ways
  (the design and the model agree on them). Aging as specified never frees
  a way in state NONE, so each such loss costs its set a way until a board
  reset clears the tags.
* The SDRAM controller restarts with every engine reset. It waits its
  power-up time (12,500 `clk125` cycles, 100 us) only after a board reset
  or a PLL loss, since that wait is longer than the cold-tier unit's read
  timeout (21 us) and a miss soon after a restart would time out and start
  another restart (review table R27). The testbench fails any power-up
  wait after a restart; the restart path itself runs with the testbench's
  shortened power-up wait of 200 cycles, so the 100 us figure is not
  simulated.
* The SDRAM and packet-buffer crossings, the receive counters and the
  first-window start-up are described in `doc/`; the routed crossing
  bounds are checked by `flow/crossing_check.py` only on a routed seed.
* The top-level testbench checks the data of every write-back buffer
  answer against the newest placement of its sector. At commit 02438b7
  none of `model_refetch_write_back`, `evict_refetch` and
  `hammer_shared_entries` made the buffer answer a read, which is why a
  planted wrong-slot answer passed them. `model_refetch_write_back` now
  holds the cold unit's writes (`write_hold`) and gets 7 answers, and it
  fails with the wrong-slot and lowest-slot plants. The other two cases
  still get none.
* `packet_buffer_full` fills a packet buffer by holding the verdict
  handshake, not by an unresolved lookup, because a lookup old enough to
  let the buffer fill passes the 100 us age limit. A refusal behind an
  unresolved head is therefore still covered by the port unit test only.

