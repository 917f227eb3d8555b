# Planted-fault runs

## Run 1, table of seed 20261221, clean checkout of commit 2182cc7

Each check first passed on the unchanged checkout (pins 0 s, lint 10 s,
pack 20 s from the CI netlist, top-level tests 97 s).

| Row | Kind | Fault | Check | Result |
|---|---|---|---|---|
| F001 | rtl | `\|\|` to `&&` in the cold unit's command register load (`command_loadable`) | test | missed |
| F002 | constraints | `rgmii2_rxd[1]` moved to C14 in bank 1 | pins | caught (bank 1 mixes 2.5 V and 3.3 V) |
| F003 | flow | `rtl/sdram` dropped from the Makefile's sources | lint | caught (module `sdram_subsystem` missing) |
| F004 | rtl | reset value of the statistics sweep's `read_valid` flipped to 1 | test | missed |
| F005 | constraints | `sdram_dq[8]` moved to M3 in bank 6 | pins | caught (bank 6 mixes 2.5 V and 3.3 V) |
| F006 | flow | `--85k` to `--25k` in the pack step | pack | caught (pin A15 does not exist) |

F001 turns the command register into one that loads only when it is empty,
which halves the rate at which commands reach the SDRAM crossing. Every
result stays correct, and the short tests check results, not the miss
service time, so nothing fails. A test that bounds the unloaded miss time
or the SDRAM command rate would catch it.

F004 lets the statistics sweep read one RAM word a cycle early after a
reset. Verilator starts the RAM at zero and no test resets the context
domain with counts in the RAM, so the early fold adds zero. Whether the
fault is equivalent in hardware has not been shown.

The planted-fault run was therefore kept out of CI after run 1.

## Run 2, tables of seeds 20261221 and 20261222, tree of commit f9fdc84

The run was made before the commit, on commit a04174a with the refill check,
the table and the run record uncommitted. Those files equal commit f9fdc84,
which differs from the run's tree only in `.ci/run`.

F001 is now caught by a testbench check of the command register rule in the
Write-back buffer section of the cold-tier chapter. In every context cycle
in which the command FIFO has room and a write waits in the write-back
buffer that no read holds back, the command register must hold that write
in the next cycle. On the unchanged design the condition arose 195 times
after a take and 433 times with the register empty over the 25 design
cases, and the check never fired. With F001 it fires in every design case
that is not a known miss:

```
FAIL evict_refetch (ERROR evict_refetch: command register not refilled with write-back entry 1 (sector 232673) at 66097.3 ns)
24 passed, 20 failed
```

F004 is marked equivalent. The early `add_valid` only writes statistics
RAM words before they are read, and `tb_statistics_reset` passed with the
fault planted, both as committed (resets of 2 to 5 cycles) and with resets
of 1 to 5 cycles. Row F007 was drawn in its place with seed 20261222 and
kind rtl.

The whole table was run with
`TEST_JOBS=3 python3 scripts/planted_faults.py run --jobs 1 --checks tests/planted_checks.tsv`
and `SYNTH_JSON` set to the firewall netlist of an earlier build of the
same commit, which was not synthesized again. The baselines passed (lint 8 s, pack 17 s, pins 0 s,
top-level tests 164 s).

| Row | Kind | Fault | Check | Run 1 | Run 2 |
|---|---|---|---|---|---|
| F001 | rtl | `\|\|` to `&&` in `command_loadable` of the cold unit | test | missed | caught (command register not refilled) |
| F002 | constraints | `rgmii2_rxd[1]` moved to C14 in bank 1 | pins | caught | caught (bank 1 mixes 2.5 V and 3.3 V) |
| F003 | flow | `rtl/sdram` dropped from the Makefile's sources | lint | caught | caught (module `sdram_subsystem` missing) |
| F004 | rtl | reset value of the statistics sweep's `read_valid` flipped to 1 | test | missed | equivalent |
| F005 | constraints | `sdram_dq[8]` moved to M3 in bank 6 | pins | caught | caught (bank 6 mixes 2.5 V and 3.3 V) |
| F006 | flow | `--85k` to `--25k` in the pack step | pack | caught | caught (pin A15 does not exist) |
| F007 | rtl | `if (segment == SEGMENT_SYNACK && !initiator)` negated in the firewall engine | test | | caught (image compare and verdicts differ from the model) |

```
caught     F007 rtl if_negated 1 check test (167 s): ... FAIL bad_frames (ERROR bad_frames: set 2acc way 0 sector 0 beat 0: SDRAM 19b0f81c, model 21b0f81c)
6 passed, 0 failed
```

The script exited 0 after 8 min 54 s of wall time, with one check at a
time and three test jobs. The F001 and F007 rows were also run alone
first (7 min 47 s, both caught). With the refill check in place,
`make test` takes 2 min 32 s at three jobs.

## Faults of the totals move planted by hand, commits e337f0d and b16e5f7

`scripts/plant_move_races.sh /var/cache/elkton-ct/hb-meterbench/plants`
planted each fault in a copy of the committed tree (`git archive HEAD`,
commit e337f0d for the first and b16e5f7 for the second, whose RTL,
testbench and cases are equal) and ran `make test` there with the two cases
of review row R41. Both copies passed every unit test first. The run took
18 min 32 s and printed no FAIL line, so its status was 0 (the status itself was
not recorded).

| Fault | `meter_move_write_back_race` | `meter_move_refetch` |
|---|---|---|
| `drop_move`: a move whose context's hot sector is placed in the buffer during the move places sector 2 as read | caught | caught |
| `move_reads_sdram`: a move's read of sector 2 is never answered by the buffer | passes (not required, it has one move) | caught |

Every catch is the flush compare of sectors 0 and 2:

```
caught drop_move by meter_move_write_back_race: (ERROR meter_move_write_back_race: set 2f2e way 0: sector 2 plus the hot counts differ from the totals; design sector 2 163840 packets 33554432 bytes 98304 yellow 0 red, hot counts 2 136 2 0, model totals 196610 34603280 131074 0)
caught move_reads_sdram by meter_move_refetch: (ERROR meter_move_refetch: set 262f way 0: sector 2 plus the hot counts differ from the totals; design sector 2 196608 packets 35782656 bytes 131072 yellow 0 red, hot counts 13 884 13 0, model totals 229389 36832252 163853 0)
```

With `move_reads_sdram` the second move also fails `needs move_buffer_read`,
since no move's read is answered by the buffer any more. With the reverse
frame of `meter_move_write_back_race` at a gap of 60 byte times, the move
ends before the fill and the case fails `needs move_write_back`.

The fault of the row itself, a move mark kept in the hot sector and cleared
by a message to the bank, was not planted. Its effect is a context that
never moves again after the race, which the flush compare sees only once a
hot count wraps (2^15 more yellow packets at the least, another 11 ms of
simulation). `meter_move_refetch` would see it earlier, because MOVES must
read 2, but the mark needs a hot-sector field and a message path that the
RTL does not have.

## The RTL before the three mends of release 5

The tests added with the mends of review rows R73 to R75 were run on the
RTL of commit a3dee28, the tree before the mends, with the new test files
copied in, and on the mended tree. Each new test failed on the old RTL and
passed on the new one. The old tree's other tests passed.

| Test | First failure on a3dee28 |
|---|---|
| `miss_queue_backlog`, `_meter`, `_lock_loss` | `%Error: cold_queue.sv:43: ... miss_queue[1].u_queue: cold_queue overflow` (bank 2 in the meter case), about 15 us after the ports restart |
| `tb_qspi_cut` | `DEADLINE read cut 10.00 ns after its request taken as a write of 00000000 to 000000`, 5,073 errors |
| `engine_fault_verdict_*` (eight) | `line 25: 0 verdicts with reason 10, expected 1`, then counters 5, 6 and 18 (or 7 and 18) at 0 and the frame never forwarded |
| `tb_supervisor` (old `supervisor.sv`) | `links held at once, restart delayed` and `no engine restart before the 20 us delay` |

With the error limit raised so that the assertions do not end the run, the
firewall backlog cases on the old RTL also failed their counter check on
every port, for example `port 1: 16 deadline verdicts and 13 late verdicts
since the mark` after the restart and 15 against 12 after the loss of lock.
On the mended tree the counts are equal, 11 to 15 a port. The old runs
were made in a scratch worktree that was removed afterwards; their logs
were not kept.
