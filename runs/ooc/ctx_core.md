# Context core out of context at 125 MHz

`ctx_core` was synthesized and placed alone: request intake and dispatch,
the four banks with their engines and verdict queues, the merge of bank
and cold-tier verdicts, the four reorders, the settings registers and the
timebase. The context clock is 93.75 MHz, so 125 MHz keeps the one-third
margin. The netlists are of the working tree before the commit that holds
this record.

    yosys -p "read_slang -D SYNTHESIS --top ctx_core rtl/ct_pkg.sv rtl/lib/*.sv rtl/ctx/*.sv; \
        synth_ecp5 -nowidelut -top ctx_core -json ctx_core.json"
    nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --json ctx_core.json \
        --placer static --freq 125 --seed N --threads 1 --timing-allow-fail \
        --report r.json --detailed-timing-report --log log

The cold-tier unit alone limits at about 88 MHz, and its own paths would
lead every report. Each netlist was therefore also built with a stand-in
for `cold_unit` that registers every input and drives every output from a
flip-flop, so that only the paths between the units remain. The stand-in
is a timing aid and is not part of the repository. Yosys 0.69 and nextpnr
0.11.1 were used, with the default router.

## Cause

With the stand-in, placement estimated 27.4 to 29.5 MHz on seeds 1 to 3,
and seeds 1 and 3 routed at 35.3 and 34.3 MHz with about 3,000 failing
endpoints down to -20.3 and -21.2 ns, which matches the full image's
estimate of 25 to 30 MHz. The worst path ran from the merge's round-robin
pointer through the port match of every bank queue head, the five-way
pick, the reorder's 256-to-1 read of `busy[result_sequence]` and the late
decision into the slot flags:

    clk-to-q  0.40  0.40 Source merge_turn_TRELLIS_FF_Q_8.Q
    routing   2.52 18.05 Net banks[0].u_queue.memory.0.1_DO_1_LUT4_A_Z[2] (53,40) -> (31,59)
    routing   1.64 20.43 Net result_sequence[24] (31,61) -> (52,48)
    setup     0.00 28.31 Source ports[3].u_reorder.emitted_TRELLIS_FF_Q_135.DI
    6.97 ns logic, 21.35 ns routing
    Max frequency for clock 'clk': 35.32 MHz (FAIL at 125.00 MHz)

The synthesized netlist had 32 levels of LUT and carry cells between
flip-flops on this path, and the pick took 19 of them, because the turn
was added to an offset modulo five and each port's pick waited for the
previous candidate. The other long chains were the intake (the crossing
FIFO's read data, `busy[sequence_number]`, the pick over the ports and
`request_ready` back into the crossing FIFO) and the head of each
reorder, where `verdict_ready` from the ingress port moved the head
pointer, the flags and the block RAM read address in the same cycle.

The reorders were also large. Each held `busy`, `resolved` and `emitted`
for 256 slots, read them at seven addresses and wrote them through three
decoders, about 3,600 LUT4 a port, more than a bank (2,140). The full
image's placement counted ports 1 and 2 at more than twice the slices of
ports 0 and 3, but the logic is even. Counting the LUTs by the registers
they feed gives 3,763, 3,749, 3,679 and 3,480 LUT4 for ports 0 to 3, while
counting by cell name gives 972, 963, 1,061 and 1,121, because synthesis
names a LUT after a net it drives and 12,171 LUT4 of the reorder logic
were named after core nets (`stale_epoch_pulse`, `request_ready`,
`epoch_seen`). The per-port figures follow those names.

## Fix

- Every port's requests enter a buffer of two places, so `request_ready`
  comes from its count. The class policy bit is taken as the request is
  accepted, as before.
- The lookup register is refilled only after it has emptied, so the cold
  unit's `lookup_ready` drives only its valid bit.
- A taken request is allocated in its reorder from a register in the next
  cycle. The reorder's `allocate_ready` is a flip-flop set from its next
  state, so a port waits one cycle after each request it has taken.
- Both round-robin picks use a one-hot turn and a flat priority term,
  two LUT levels deep.
- Each bank queue and the cold-tier verdict output are followed by a buffer
  of two places, and the merge result is registered, so the pick runs
  between flip-flops and `cold_verdict_ready` comes from a count.
- The reorder keeps two flags a slot, pending (waiting or late) and
  resolved. A pending slot behind the head is late, so the late flag
  follows from the pointers. Every pending slot lies between the oldest
  pointer and the tail, which makes `allocate_ready` a function of two
  counters and the oldest slot's flag. The flags of the head and oldest
  slots are kept in flip-flops of their own and updated with every write
  to those slots.
- A result is checked in two steps: the pending flag is read, then the
  slot is written. The verdict leaves through a buffer of two places, so
  `verdict_ready` stops there. The head arrival and the oldest arrival are
  read a cycle ahead from block RAM.
- Each bank, the cold unit and the reorders take a registered copy of the
  settings. The bank registers the request read from its op store into the
  write stage, so its verdict and miss outputs come from flip-flops with
  no change of latency.

Simulation assertions in the reorder check that the head flag, the oldest
flag and `allocate_ready` equal what the slot flags give. They held in the
context core testbench, and in a reorder testbench with deadlines of 30 to
4,000 cycles that filled the window and blocked the tail on late slots, in
Verilator with `--assert`. The context unit testbenches (3 of 3) and the
top-level suite (42 passed, 0 failed, 4 known misses) passed on the final
tree, and lint is clean.

## Latency

No stage was added between a bank and its verdict queue, so the hold at
eight queued verdicts still leaves room for the eight operations in flight
(8 + 8 = 16). A verdict now reaches its port four cycles later (head
buffer, merge register, result check, output buffer), and a request is
stamped one cycle or more after it was accepted. Together that is about
six cycles (64 ns), against the 1.46 us between the 6.33 us verdict path
and the 7.79 us of the specification. The deadline verdict now leaves two
or three cycles after the deadline instead of one. Each port takes one
request every two cycles, and the cold tier one lookup every two cycles,
against one frame every 63 cycles a port at line rate.

## Results

Frequencies are nextpnr's figures in MHz, after placement and after
routing. LUT4, FF and DPR16X4 are from `stat` after synthesis. The
failing endpoints are read from the routed slack histogram.

| Netlist | Cold unit | LUT4 | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| before | stand-in | 26,551 | 21,441 | 924 | 28.93, 35.32 | 27.41, not routed | 29.54, 34.25 |
| reorder flags, registered merge, flat picks | stand-in | 18,943 | 20,712 | 1,209 | 53.18, 67.92 | not run | not run |
| and settings copies | stand-in | 18,974 | 20,909 | 1,213 | 59.19, 81.23 | 72.10, 89.80 | not run |
| and registered allocation, bank request register, arrival reads ahead | stand-in | 18,975 | 21,949 | 1,213 | 65.70, 84.19 | 60.50, 78.38 | 78.52, 93.83 |
| before | real | 33,756 | 23,840 | 1,233 | 26.74, not routed | not run | not run |
| after | real | 26,727 | 24,343 | 1,522 | 51.45, not routed | not run | not run |

The last netlist with the stand-in fails on seeds 1 to 3 with 142, 265
and 368 endpoints, down from about 3,000, and its worst slack is -2.7 to
-4.8 ns. Its worst paths start at the epoch compare that stops the intake
in the cycle of an epoch change, cross the pick over the ports and end on
the enables of the 257-bit lookup register:

    clk-to-q  0.40  0.40 Source epoch_seen_TRELLIS_FF_Q_3.Q
    routing   2.50  3.89 Net epoch_seen_LUT4_D_1_Z_LUT4_D_Z[1] (12,8) -> (34,33)
    routing   2.44 11.88 Net lookup_grant_LUT4_Z_1_D_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z (50,33) -> (79,49)
    setup     0.00 11.88 Source lookup_TRELLIS_FF_Q_6.CE
    2.02 ns logic, 9.86 ns routing
    Max frequency for clock 'clk': 84.19 MHz (FAIL at 125.00 MHz)

The logic is now nine LUT levels, and routing is four fifths of the
delay. The next steps are to take the port epoch into a register at the
core boundary, with the allocation and the class verdict dropped when
their epoch no longer matches, and to load the lookup register from a
registered pick. Out of context the port inputs are unconstrained, so the
epoch route from an ingress port at the die edge is not in these figures.

## Not checked

- Hold was not reported. No constraint was set on the ports of `ctx_core`,
  which out of context are unconstrained, so paths from the ingress ports,
  the register block and the SDRAM subsystem are not timed here.
- The full image was not placed with these changes.
- With the cold-tier unit in place, both netlists were placed on seed 1
  only. Routing was stopped, before the change to save time and after it
  with 36,800 wires still overused after 40 minutes, so there is no routed
  figure or path report with the real cold unit.
- The documents still give the previous latencies: one request a cycle
  into the core, one lookup a cycle to the cold tier and the deadline
  verdict one cycle after the deadline. They need the figures above.
