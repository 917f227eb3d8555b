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
