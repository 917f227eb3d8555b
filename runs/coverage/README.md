# Line coverage runs

## Run 6, commit 9cfa938, in the release run 13b

`make coverage` in `make release` on a clean clone of commit 9cfa938
(`runs/pnr/README.md`, run 13b), beside the other release steps, with the
cases and unit test added for the three mends of that release. It took
2,418 s, and every unit run and design case passed, with no known misses.

```
line coverage 99.62% of 3687 lines, minimum 90%
coverage run took 2418 s
0 failed
```

The 14 lines left are those of run 5, read in the annotated files of the
run: `cold_unit.sv` 2625 (the record state's `default`), `meter_engine.sv`
44 and `meter_registers.sv` 126, `meter_policer.sv` 45 to 49,
`egress_port.sv` 80 and 81 and `sdram_controller.sv` 513 to 516. Every
line of the changed `qspi_front.sv` and `supervisor.sv` and of the new
dispatch flag is reached. The meter release run 13c gave the same figure
in 2,405 s.

## Run 5, commit bf1b016, in the release run 12a

`make coverage` in `make release` on a clean clone of commit bf1b016
(`runs/pnr/README.md`, run 12a), beside the other release steps. It took
2,597 s, and every unit run and design case passed, with no known misses.

```
line coverage 99.62% of 3670 lines, minimum 90%
coverage run took 2597 s
0 failed
```

The 14 lines left are lines of the table of run 4, moved by later edits:
`cold_unit.sv` 2619 (the record state's `default`), `meter_engine.sv` 44
and `meter_registers.sv` 126 (the profile word's `default`),
`meter_policer.sv` 45 to 49 (the elaboration-only function `limits`),
`egress_port.sv` 80 and 81 (the stream running dry inside a frame) and
`sdram_controller.sv` 513 to 516 (the read training retry). The function
`stale_sums` is gone with the meter engine changes of commit b0ac844, and
the two groups that run 4 reached with new cases stay reached. The lines
were matched to the table by reading the annotated files of the run.

## Run 4, commit 899703a, and the lines it left

`COVERAGE_JOBS=3 make coverage BUILD=/var/cache/elkton-ct/hb-loadcov` on a
clean checkout of commit 899703a, beside other jobs. It took
1,675 s. The 26 unit runs and 84 of the 86 design cases passed, and the
other two are the known misses.

```
MISS meter_vlan_tag_bits_pair, not counted
MISS vlan_tag_bits_pair, not counted
line coverage 99.39% of 3621 lines, minimum 90%
coverage run took 1675 s
0 failed
```

The run left 22 lines unreached (3,599 of 3,621 covered). Two groups of them
are now reached by new cases, and the others cannot be reached for the
reasons given.

| File:line | Statement | Reached by, or reason |
|---|---|---|
| rtl/ctx/cold_unit.sv:947-948 | `end else begin`, `handler_allocate_armed <= !handler_hit && handler_room;` (the miss handler waits in its decision because the verdict register is full or the sequencer acts) | `miss_full_refusal_wait`, 87 times in its run. The 1 ms `long_allocation` of `run_long.sh` also reaches it, 4 times in 2,911 decisions |
| rtl/ctx/cold_unit.sv:1755-1756 | `engine_fault <= 1'b0;`, `entry_orphan <= '0;` (a FAULT_CLEAR write) | `fault_clear_write`. No case wrote FAULT_CLEAR, because the engine restart after a fault resets the context domain, which clears the fault |
| rtl/ctx/cold_unit.sv:2518 | `default: record_state <= RECORD_IDLE;` | dead by construction. `record_state` has five values in three bits, is reset to `RECORD_IDLE` and is loaded only with named values |
| rtl/ctx/meter_engine.sv:40 | `default: ;` of the profile word | dead by construction. The register block passes only words 0 to 2, because an address whose bits 1:0 are 3 is no profile access and the reset sweep writes words 0 to 2 |
| rtl/ctx/meter_registers.sv:125 | `default: ;` of the profile word | dead by construction, for the same decode |
| rtl/ctx/meter_policer.sv:44-48 | function `limits` | elaboration only. It is called for the parameters `HIGH_LIMITS` and `LOW_LIMITS`, which Verilator computes at compile time, so no run executes it |
| rtl/ctx/meter_policer.sv:52-55 | function `stale_sums` | elaboration only, for the parameter `STALE_SUMS` |
| rtl/port/egress_port.sv:79-80 | `end else begin`, `tx_error <= 1'b1;` (the stream runs dry inside a frame) | not reachable, as in run 3. A frame is sent only from a buffer that holds it whole, at one byte a cycle, and a transmit reset resets the egress itself |
| rtl/sdram/sdram_controller.sv:512-515 | `end else begin`, `phase <= TRAIN_WRITE;`, `training <= 1'b1;`, `training_write <= 1'b1;` (read training starts again) | not reachable on this bench, as in run 3. Both SDRAM models return the training pattern within the latency limit at every clock phase that the tests use, and a retry needs a board delay that they do not model |

The coverage files of the two new cases were made on the run's coverage
build of the firewall image (the case files of commit cf3d3c5 on the RTL
of commit 899703a) and merged with the files of the run by
`verilator_coverage` and `scripts/coverage_report.py`, without a new run of
the target.

| Data merged | Lines covered | Points covered |
|---|---|---|
| run 4 | 3,599 of 3,621 (99.39%) | 2,091 of 2,134 (98.0%) |
| run 4 and the two new cases | 3,603 of 3,621 (99.50%) | 2,093 of 2,134 (98.1%) |

The other 18 lines are those with a reason in the table. The points not
reached are in `uncovered.txt` beside the report, and no point was traced
further in this run.

Both new cases were seen to fail on a bad input. With the FAULT_CLEAR read
expecting 1, `fault_clear_write` ends with `line 20: 000068 reads 00000000,
expected 00000001 under mask ffffffff`, and without its expectation of
miss-full verdicts `miss_full_refusal_wait` ends with `line 369: 314
verdicts with policy reason 7, none expected`.

## Run 3, commit e647739

`COVERAGE_JOBS=3 make coverage` on a clean checkout of commit e647739, the
RTL of the release candidate (commit 55c9544) with every case of this run
committed. It ran beside a place-and-route run and took 1,376 s. The
SDRAM subsystem test ran at 157.5 and 210 degrees, since the coverage
script had not yet followed the design to 165 degrees.

```
MISS model_aging_move, not counted
MISS model_totals_read_reservation, not counted
line coverage 99.80% of 3072 lines, minimum 90%
0 failed
```

| File | Lines | Covered | Line % | Points | Covered | Point % |
|---|---:|---:|---:|---:|---:|---:|
| rtl/ct_pkg.sv | no points, declarations and straight-line functions | | | | | |
| rtl/ctx/bank.sv | 167 | 167 | 100.0 | 71 | 71 | 100.0 |
| rtl/ctx/cold_bank_track.sv | 20 | 20 | 100.0 | 15 | 15 | 100.0 |
| rtl/ctx/cold_queue.sv | 13 | 13 | 100.0 | 16 | 16 | 100.0 |
| rtl/ctx/cold_request_store.sv | 4 | 4 | 100.0 | 4 | 4 | 100.0 |
| rtl/ctx/cold_unit.sv | 994 | 994 | 100.0 | 620 | 612 | 98.7 |
| rtl/ctx/cold_write_back.sv | 55 | 55 | 100.0 | 31 | 31 | 100.0 |
| rtl/ctx/ctx_core.sv | 145 | 145 | 100.0 | 84 | 82 | 97.6 |
| rtl/ctx/ctx_fifo.sv | 27 | 27 | 100.0 | 25 | 25 | 100.0 |
| rtl/ctx/ecp5_blackbox.sv | no points, black-box declaration for synthesis | | | | | |
| rtl/ctx/entry_ram.sv | 7 | 7 | 100.0 | 7 | 7 | 100.0 |
| rtl/ctx/firewall_engine.sv | 246 | 246 | 100.0 | 133 | 128 | 96.2 |
| rtl/ctx/verdict_reorder.sv | 162 | 162 | 100.0 | 84 | 81 | 96.4 |
| rtl/lib/async_fifo.sv | 50 | 50 | 100.0 | 32 | 32 | 100.0 |
| rtl/lib/dual_clock_ram.sv | 4 | 4 | 100.0 | 6 | 6 | 100.0 |
| rtl/lib/pulse_sync.sv | no points, instantiated by no module | | | | | |
| rtl/lib/reset_sync.sv | 4 | 4 | 100.0 | 3 | 3 | 100.0 |
| rtl/lib/sync_bit.sv | 3 | 3 | 100.0 | 3 | 3 | 100.0 |
| rtl/port/egress_port.sv | 40 | 38 | 95.0 | 22 | 21 | 95.5 |
| rtl/port/frame_ram.sv | 5 | 5 | 100.0 | 6 | 6 | 100.0 |
| rtl/port/ingress_port.sv | 110 | 110 | 100.0 | 55 | 54 | 98.2 |
| rtl/port/mac_rx.sv | 50 | 50 | 100.0 | 32 | 30 | 93.8 |
| rtl/port/packet_buffer.sv | 22 | 22 | 100.0 | 13 | 13 | 100.0 |
| rtl/port/parser.sv | 142 | 142 | 100.0 | 103 | 101 | 98.1 |
| rtl/port/rgmii_rx.sv | 4 | 4 | 100.0 | 1 | 1 | 100.0 |
| rtl/port/rgmii_tx.sv | no points, cell instances only | | | | | |
| rtl/sdram/sdram_controller.sv | 247 | 243 | 98.4 | 102 | 101 | 99.0 |
| rtl/sdram/sdram_io.sv | 3 | 3 | 100.0 | 3 | 3 | 100.0 |
| rtl/sdram/sdram_queue.sv | 13 | 13 | 100.0 | 16 | 16 | 100.0 |
| rtl/sdram/sdram_subsystem.sv | 3 | 3 | 100.0 | 4 | 4 | 100.0 |
| rtl/top/clocks.sv | no points, cell instances only | | | | | |
| rtl/top/ecp5_cells.sv | no points, black-box declarations for synthesis | | | | | |
| rtl/top/elkton_ct_top.sv | 6 | 6 | 100.0 | 10 | 10 | 100.0 |
| rtl/top/mdio_master.sv | 49 | 49 | 100.0 | 23 | 23 | 100.0 |
| rtl/top/qspi_front.sv | 53 | 53 | 100.0 | 41 | 40 | 97.6 |
| rtl/top/registers.sv | 189 | 189 | 100.0 | 98 | 98 | 100.0 |
| rtl/top/resets.sv | 5 | 5 | 100.0 | 3 | 3 | 100.0 |
| rtl/top/statistics.sv | 98 | 98 | 100.0 | 71 | 70 | 98.6 |
| rtl/top/supervisor.sv | 122 | 122 | 100.0 | 74 | 74 | 100.0 |
| rtl/top/transmit_counters.sv | 10 | 10 | 100.0 | 6 | 6 | 100.0 |
| Total | 3072 | 3066 | 99.8 | 1817 | 1790 | 98.5 |

Six lines are not reached: the egress error symbol for a stream that runs
dry inside a frame (`egress_port.sv`, 2 lines), which cannot happen while
frames are sent only from a buffer that holds them whole, and the SDRAM
read training retry (`sdram_controller.sv`, 4 lines), which neither bench
SDRAM model needs. The aging scan's hot read timeout, unreached in run 2,
is reached by `aging_hot_read_timeout`, which now passes.

## Run 2, commit 199cfa5 with the coverage target and five new cases

`make coverage BUILD=/var/cache/elkton-ct/b-cov` on commit 199cfa5, with
`scripts/coverage.sh`, `scripts/coverage_report.py` and the cases
`miss_hash_alias`, `tcp_option_walk`, `reset_rx_mid_frame`,
`aging_tag_read_timeout` and `aging_hot_read_timeout` added and not yet
committed. It ran with 4 jobs beside other simulations and a place-and-route
run, and took 894 s (14 min 56 s of wall time for make, 32 min of CPU).

```
MISS aging_hot_read_timeout, not counted
MISS model_aging_move, not counted
MISS model_totals_read_reservation, not counted
line coverage 99.74% of 3025 lines, minimum 90%
coverage run took 894 s
0 failed
```

The 23 unit runs and 41 of the 44 design cases passed, and the other three
are the known misses. The table is the report of `scripts/coverage_report.py`. A line is counted
when it holds at least one coverage point, and is covered when one of its
points was reached in any instance of any build. The points columns count
each statement and branch once, so a branch that shares its line with a
reached one shows only there.

| File | Lines | Covered | Line % | Points | Covered | Point % |
|---|---:|---:|---:|---:|---:|---:|
| rtl/ct_pkg.sv | no points, declarations and straight-line functions | | | | | |
| rtl/ctx/bank.sv | 167 | 167 | 100.0 | 71 | 71 | 100.0 |
| rtl/ctx/cold_bank_track.sv | 20 | 20 | 100.0 | 15 | 15 | 100.0 |
| rtl/ctx/cold_queue.sv | 13 | 13 | 100.0 | 16 | 16 | 100.0 |
| rtl/ctx/cold_request_store.sv | 4 | 4 | 100.0 | 4 | 4 | 100.0 |
| rtl/ctx/cold_unit.sv | 971 | 969 | 99.8 | 606 | 597 | 98.5 |
| rtl/ctx/cold_write_back.sv | 55 | 55 | 100.0 | 31 | 31 | 100.0 |
| rtl/ctx/ctx_core.sv | 123 | 123 | 100.0 | 69 | 67 | 97.1 |
| rtl/ctx/ctx_fifo.sv | 27 | 27 | 100.0 | 25 | 25 | 100.0 |
| rtl/ctx/ecp5_blackbox.sv | no points, black-box declaration for synthesis | | | | | |
| rtl/ctx/entry_ram.sv | 7 | 7 | 100.0 | 7 | 7 | 100.0 |
| rtl/ctx/firewall_engine.sv | 246 | 246 | 100.0 | 133 | 128 | 96.2 |
| rtl/ctx/verdict_reorder.sv | 162 | 162 | 100.0 | 84 | 81 | 96.4 |
| rtl/lib/async_fifo.sv | 48 | 48 | 100.0 | 28 | 28 | 100.0 |
| rtl/lib/dual_clock_ram.sv | 4 | 4 | 100.0 | 6 | 6 | 100.0 |
| rtl/lib/pulse_sync.sv | no points, instantiated by no module | | | | | |
| rtl/lib/reset_sync.sv | 4 | 4 | 100.0 | 3 | 3 | 100.0 |
| rtl/lib/sync_bit.sv | 3 | 3 | 100.0 | 3 | 3 | 100.0 |
| rtl/port/egress_port.sv | 40 | 38 | 95.0 | 22 | 21 | 95.5 |
| rtl/port/frame_ram.sv | 5 | 5 | 100.0 | 6 | 6 | 100.0 |
| rtl/port/ingress_port.sv | 108 | 108 | 100.0 | 52 | 51 | 98.1 |
| rtl/port/mac_rx.sv | 50 | 50 | 100.0 | 32 | 30 | 93.8 |
| rtl/port/packet_buffer.sv | 22 | 22 | 100.0 | 13 | 13 | 100.0 |
| rtl/port/parser.sv | 142 | 142 | 100.0 | 103 | 101 | 98.1 |
| rtl/port/rgmii_rx.sv | 4 | 4 | 100.0 | 1 | 1 | 100.0 |
| rtl/port/rgmii_tx.sv | no points, cell instances only | | | | | |
| rtl/sdram/sdram_controller.sv | 247 | 243 | 98.4 | 102 | 101 | 99.0 |
| rtl/sdram/sdram_io.sv | 5 | 5 | 100.0 | 5 | 5 | 100.0 |
| rtl/sdram/sdram_queue.sv | 13 | 13 | 100.0 | 16 | 16 | 100.0 |
| rtl/sdram/sdram_subsystem.sv | 3 | 3 | 100.0 | 4 | 4 | 100.0 |
| rtl/top/clocks.sv | no points, cell instances only | | | | | |
| rtl/top/ecp5_cells.sv | no points, black-box declarations for synthesis | | | | | |
| rtl/top/elkton_ct_top.sv | 6 | 6 | 100.0 | 10 | 10 | 100.0 |
| rtl/top/mdio_master.sv | 49 | 49 | 100.0 | 23 | 23 | 100.0 |
| rtl/top/qspi_front.sv | 53 | 53 | 100.0 | 41 | 40 | 97.6 |
| rtl/top/registers.sv | 189 | 189 | 100.0 | 98 | 98 | 100.0 |
| rtl/top/resets.sv | 5 | 5 | 100.0 | 3 | 3 | 100.0 |
| rtl/top/statistics.sv | 98 | 98 | 100.0 | 71 | 70 | 98.6 |
| rtl/top/supervisor.sv | 122 | 122 | 100.0 | 74 | 74 | 100.0 |
| rtl/top/transmit_counters.sv | 10 | 10 | 100.0 | 6 | 6 | 100.0 |
| Total | 3025 | 3017 | 99.7 | 1783 | 1755 | 98.4 |

The coverage files of run 2 were also merged without the four new cases
that pass, which gives the figures of the cases of commit 199cfa5 under
the same rules, and by source.

| Data merged | Lines covered | Points covered |
|---|---|---|
| cases of commit 199cfa5 and unit runs | 3004 of 3025 (99.3%) | 1743 of 1783 (97.8%) |
| every passing case and unit run (run 2) | 3017 of 3025 (99.7%) | 1755 of 1783 (98.4%) |
| design cases of run 2 alone | 2972 of 3025 (98.2%) | 1705 of 1783 (95.6%) |

## Lines not reached

The cases of commit 199cfa5 left 21 lines unreached. Each group of them now
has a case, or the reason that no case reaches it.

| Lines | What they do | Outcome |
|---|---|---|
| cold_unit.sv 724-726 and 883-885 | dispatch and the miss handler drop a miss-table entry whose hash matches but whose key does not | reached by `miss_hash_alias` |
| cold_unit.sv 2029-2030 | the aging scan's tag sector read times out | reached by `aging_tag_read_timeout` |
| cold_unit.sv 2065-2066 | the aging scan's hot sector read times out | reached only by `aging_hot_read_timeout`, a known miss, so not counted |
| mac_rx.sv 70, 81-82 | a byte other than preamble or SFD at the start of carrier, and the discard state | reached by `reset_rx_mid_frame` |
| parser.sv 174 | a TCP option of length 2 in the option walk | reached by `tcp_option_walk`, which also sends a second window scale option (a point on line 180) |
| registers.sv 321 | a write of SDRAM_TIMEOUT | reached by both aging timeout cases |
| egress_port.sv 74-75 | an error symbol when the frame stream runs dry inside a frame | not reachable, see below |
| sdram_controller.sv 504-507 | the read training starts again when neither capture edge found the pattern | not reachable on this bench, see below |

The egress sends a frame only from a packet buffer that holds it whole, and
the reader keeps the stream at one byte a cycle, as the port data path
chapter states, so the stream cannot run dry inside a frame. A reset of the
receive or context domain lets the frame being sent finish, and a reset of
the transmit domain resets the egress itself. The lines are a guard and
were kept.

Both SDRAM models of the bench, the project's behavioural model and the
chip model of the subsystem test, return the training pattern within the
latency limit at every clock phase that the tests use, so training always
ends on its first pass. Reaching the retry needs an SDRAM or board delay
that the models do not offer.

`aging_hot_read_timeout` fails on a testbench check, not on the design.
The engine fault and restart, the heartbeats and the return to service are
as the case expects. The scan, which had not finished the set when the
engine restarted, later scans it again (cycle 199738, against the restart
at context cycle 20624), and the testbench still holds the OP_AGE records of
the set from before the restart. It clears them only on a context
domain reset that it drives itself, so it reports `OP_AGE of set 0aec way 0
at cycle 199738, again before the aging tag write`. Clearing the records in
the testbench's engine restart as well would remove the report, but that
change is outside this case and was not tried. The wait
of 800 ns before the stall was found by trying waits from 150 to 920 ns:
up to 680 ns the tag read times out, and from 760 ns a hot sector read does.

## What was not counted

* The behavioural cell models of `rtl/sim` and every testbench file.
* The Icarus build of `tb_primitives`, the only Icarus run among the unit
  runners. Every Verilator unit run is counted.
* The `bench_*` cases, which run on `tb_loopback` without the design.
* The three known misses. A failing case adds no coverage.
* The meter image. It was not built, since the meter engine does not exist
  yet. Every run uses the firewall image (`METER` = 0), so the figures say
  nothing about meter logic, and the branches for the 117-bit VLAN key
  (`KEY_BITS > 105` in the cold-tier unit and the parser) show as points not
  reached.
* `rtl/lib/pulse_sync.sv`, which no module instantiates, so no build holds
  its lines.

The 28 points not reached are listed in `uncovered.txt` beside the report.
Apart from the three that belong to the line groups above (the hot read
timeout, the egress underrun and training found on the falling edge alone),
they fall into these groups.

| Points | Group |
|---:|---|
| 3 | branches for the VLAN key (`KEY_BITS > 105`), not built |
| 6 | counters that stop at their top value: two aging timers, the oldest-lookup age, the IPv4 byte index, the receive byte count and the QSPI clock count |
| 1 | RX_ER inside a frame, which the bench never drives |
| 2 | MISS_BOUND of 0 or above 16, where the interface gives the range 1 to 16 and no outcome outside it |
| 7 | branches that end in `return` or `break` in a function or loop, five of them in the firewall's segment classifier. Every case sends SYN segments through the first of these, which suggests that Verilator does not count such a branch when it is taken. This was not traced further |
| 6 | not traced: `cold_unit.sv` 896 and 1649, `verdict_reorder.sv` 235 and 237 (the reorder window full, which the specification says cannot occur), `ingress_port.sv` 460 and `statistics.sv` 260 |

## Run 1, commit 199cfa5, failed

The first run of the target, on the same tree without the new cases, ended
with `1 failed` after 1,116 s because five files under `rtl/` gave no
coverage data. The report fails on any such file that is not in its list of
files that cannot give a point, and the five (`ct_pkg.sv`, `pulse_sync.sv`,
`rgmii_tx.sv`, `clocks.sv`, `ecp5_cells.sv`) were added to that list with
their reasons. That run counted the coverage of failing cases, which the
target no longer does. Its total was 99.3% of 3025 lines.

The report was also seen to fail on bad input. With a minimum of 99.8% on
the run 2 data it ends with `FAIL line coverage below the minimum` and exit
status 1, and with an unreadable `DA:x,1` record appended to the lcov file
it stops at `cannot read 'DA:x,1'` with exit status 1.

After this run the testbench clears its aging records at every engine
restart, since the restart abandons the scan's set, and
`aging_hot_read_timeout` passes (`CASES=` run of the seven aging, restart
and new cases on commit f5bbb43 with that change: 55 passed, 0 failed, 0
known misses). Coverage was not measured again with it.

