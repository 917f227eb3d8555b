# Full-load Verilator run

## Run of commit fa4b543, `tests/run_long.sh 40`

The same case as below, after the context core and cold-tier unit were
pipelined for timing (a port's request is taken every third cycle, and a
verdict reaches its port some 75 ns later than before). The testbench now
also times lone and loaded misses and counts the command-register refills
it checks. The run took 61 s of wall time.

    line_rate: verdict reasons 0:4744 1:4466 2:1371 4:33 5:36 7:73 8:61
    line_rate: 10784 frames sent, 4914 passed, 5870 dropped, 10711 evaluations, 73 cold-unit policy verdicts, 61 deadline verdicts, 2193 sectors compared
    line_rate: offered 3962.6 Mb/s in 2298.5 us, worst 1518-byte crossing 13921 ns over 80 frames
    line_rate: misses served alone 157, worst 597 ns, mean 534 ns, with other sdram traffic 5007, worst 8352 ns
    line_rate: sdram 10494 reads, 5152 writes, 171 refreshes in all, 217.1 MB/s while frames arrived
    line_rate: command register refills checked, 702 after a take and 4432 into an empty register
    PASS line_rate

| Figure | Commit 4953824 | Commit fa4b543 | Target |
|---|---|---|---|
| offered load | 3,962.6 Mb/s | 3,962.6 Mb/s | line rate on all ports |
| frames given a verdict | 10,784 of 10,784 | 10,784 of 10,784 | every frame |
| worst crossing of a 1,518-byte frame | 13.44 us | 13.92 us | under 20 us |
| SDRAM bandwidth used while frames arrived | 219.5 MB/s | 217.1 MB/s | 286 MB/s planned, 350 MB/s available |
| frames handled by a policy | 68 miss-table full, 62 deadline | 73 miss-table full, 61 deadline | counted |
| image compare after the flush | 2,193 sectors equal | 2,193 sectors equal | equal |
| worst miss served alone | not measured | 597 ns | 344 ns (specification, see README known issues) |

The deadline verdicts came 566 to 600 cycles after their requests,
against a deadline of 562 cycles, because the deadline applies at the head
of the reorder and the deadline compare now follows the head by up to
four cycles. The stimulus weaknesses of the earlier run remain.

## Run of commit 4953824, `tests/run_long.sh 40`

The case opens 128 connections (32 flows and 32 shadow flows a link, each
shadow on its flow's hot index in another cold set) and then repeats a
pattern 40 times on all four ports in both directions: each flow and its
shadow alternate, so every lookup of the forward direction misses and
evicts the other key's dirty entry, and the reverse direction hits. That
is half of the lookups missing, each with a dirty victim. Each repeat ends
with a 1,460-byte segment on every port.

    line_rate: verdict reasons 0:4941 1:4621 2:1012 4:39 5:41 7:68 8:62
    line_rate: 10784 frames sent, 5112 passed, 5672 dropped, 10716 evaluations, 68 cold-unit policy verdicts, 62 deadline verdicts, 2193 sectors compared
    line_rate: offered 3962.6 Mb/s in 2298.5 us, worst 1518-byte crossing 13441 ns over 120 frames
    line_rate: forwarded 2091.1 Mb/s in 2310.3 us on the four egress ports
    line_rate: sdram 10508 reads, 5316 writes, 172 refreshes in all, 219.5 MB/s while frames arrived
    PASS line_rate

| Figure | Result | Target |
|---|---|---|
| offered load | 3,962.6 Mb/s, 99.1 percent of four lines | line rate on all ports |
| frames given a verdict | 10,784 of 10,784, none lost to a full buffer | every frame |
| worst crossing of a 1,518-byte frame (first bit in to first bit out) | 13.44 us | under 20 us |
| SDRAM bandwidth used while frames arrived | 219.5 MB/s | 286 MB/s planned at this miss rate, 350 MB/s available |
| frames handled by a policy | 68 miss-table full, 62 deadline | counted |
| image compare after the flush | 2,193 sectors equal to the model | equal |

Every policy verdict fell in the opening burst of 128 SYNs, where every
allocation writes four sectors. The repeated pattern itself took none.

Two weaknesses of the stimulus: the testbench's automatic sequence and
acknowledgement numbers let the acknowledgements run ahead of the data,
so 4,621 segments were dropped as out of window and 1,012 as invalid
state (the reference model agrees with each), and the forwarded rate is
therefore about half the offered rate. The run also lasts 2.3 ms, so
clock drift and aging over longer times are not covered.

## Before: the same run on commit 2182cc7

The run failed its image compare with 112 hot sectors older than the
model's. The testbench waited a fixed 500 us after its last command, but
this case queues 2.3 ms of frames at once, so the flush ran while most
frames were still to be sent. The wait now has no fixed limit, and the
run's overall time limit ends a run that never drains.
