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

## Commit 18861b3, the late occupancy take

`make ooc UNIT=ctx_core` on commit 18861b3, whose reorder counts a verdict
take in its occupancy a cycle late (14,066 LUT4, 22,196 TRELLIS_FF and 88
DP16KD with the stand-in).

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 135.96 | port 1 reorder, `output_room` to the result store's output register, 7.36 ns, 14 levels |
| 2 | 137.82 | timebase `second_cycles` into its own reset, 7.26 ns |
| 3 | 148.39 | bank 0 engine `first` to `evict`, 6.74 ns |

Every seed meets 125 MHz with no hold violation.

## Run of commit 9c2f961, with the aging ports and the pickup bit

The context core after the aging scan, the sampled pickup setting and the
request intake's registered room flag (14,063 LUT4, 22,192 TRELLIS_FF, 88
DP16KD, with the stand-in for `cold_unit`). `make ooc UNIT=ctx_core`;
`ctx_core.sv` and the bank are unchanged from there to commit 930a339.

| Seed | After routing | Hold | Target |
|---|---|---|---|
| 1 | 136.24 MHz | 0 violations | 125 MHz |
| 2 | 138.14 MHz | 0 violations | 125 MHz |
| 3 | 143.66 MHz | 0 violations | 125 MHz |

Every seed keeps the margin. The worst paths are a bank engine's first to
second stage and, on seed 3, the verdict merge into a bank's verdict queue.

## Run of `make ooc UNIT=ctx_core`, intake room flag registered

`make ooc` now builds the stand-in for `cold_unit` itself
(`flow/stand_in.py`: the same ports, every input registered and folded
into registered outputs), so this run can be repeated from the
repository. The request intake's room flag is a flip-flop loaded from the
next count (`FLAG_REGISTERS`), which removes the count compare from the
path through `request_ready` that failed seed 1 before. Router1, speed 8,
static placer, without `--timing-allow-fail`; hold is nextpnr's own
analysis with clock skew. The netlist is of commit fe185d0 (14,045 LUT4, 22,063 TRELLIS_FF, 88 DP16KD).

| Seed | After placement | After routing | Hold | Target |
|---|---|---|---|---|
| 1 | 111.32 MHz | 139.10 MHz | 0 violations | 125 MHz |
| 2 | 93.84 MHz | 127.31 MHz | 0 violations | 125 MHz |
| 3 | 111.61 MHz | 130.12 MHz | 0 violations | 125 MHz |

Every seed meets the margin target. The worst paths now run inside a
bank's firewall engine (first to second stage, 6 to 7 logic levels) and,
on seed 3, from a reorder's deadline flag into its result store. Seed 2
keeps only 2.3 MHz of margin.

## Run of commit 2728b74, seeds 1 to 3

The context core with the cold-tier unit replaced by a stub of its ports,
as in the earlier runs, timed with `--speed 8 --placer static`.

| Seed | After placement | After routing | Target |
|---|---|---|---|
| 1 | 93.19 MHz | 124.32 MHz | 125 MHz |
| 2 | 106.18 MHz | 137.74 MHz | 125 MHz |
| 3 | 108.85 MHz | 136.54 MHz | 125 MHz |

Seed 1 misses the margin target by 0.68 MHz. Its worst path starts at the
count of port 1's request intake and runs through `write_ready` and
`request_ready` into the intake's tag count, 1.12 ns of logic and 6.93 ns
of routing, because the intake count at (56,79) feeds a LUT placed at
(40,39) and back. Registering the intake's room flag would cut the path,
which was not done in this run.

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

# Registered epoch, pick and slot flags

The same flow and the same stand-in for `cold_unit` were used on the
working tree after the record above. The starting point is its last
netlist (84.19, 78.38 and 93.83 MHz routed on seeds 1 to 3).

## Cause

Every seed led with the same path: the compare of `port_epoch` with its
registered copy, the gates of the four intake heads, the pick over the
ports and the enables of the 257-bit lookup register, spread over the
die. Behind it were paths inside each reorder: the 256-to-1 reads of the
slot flags for the head and oldest slots, the 9-bit adds in front of
`allocate_ready`, and the deadline compare.

## Fix

- `port_epoch` is registered at the core boundary and the restart of each
  reorder is a flip-flop. The core works with the epoch of the cycle
  before. In the cycle of a change only `request_ready` and `verdict_valid`
  see the new epoch, and both are held low. A class 0 request granted in
  that cycle does not set `lookup_valid`, and the allocation and class
  verdict of a request taken in it are dropped by the restart.
- The pick over the ports is registered. The lookup register is loaded
  from the granted intake in the next cycle, when that intake is popped,
  so its enables come from four flip-flops. The epoch, the TCP class bit
  and the class policy of each intake head are kept in flip-flops beside
  the request buffer.
- The reorder's slot flags are two lap bits a slot in distributed RAM (16
  groups of 16 words, three read copies), written only by the result
  check. The lap of a slot is the top bit of the pointer of its latest
  allocation, so an allocation writes nothing and each flag has one
  writer. After a reset or restart the RAM is set to lap 1 in 16 cycles.
  Each read address is a register, so the memories carry
  `ram_style = "distributed"`. Without it Yosys merged the three address
  registers into the memory and built it from flip-flops (17,029 LUT4
  for the core instead of 12,502).
- The pointers after the head and the oldest slot are registers, and the
  full tests for `allocate_ready` use a flag for one short of full instead
  of the 9-bit sums.
- The head arrival and the oldest arrival are copied from the block RAM
  output into flip-flops before the subtract. The block RAM's
  clock-to-output is 4.26 ns, which left the deadline compare at 10.1 ns
  on every seed of the second row below.
- The bank head buffers and the cold-tier verdict buffer keep their head
  in a flip-flop register (`OUTPUT_REGISTER` of `ctx_fifo`).

Simulation assertions in the reorder keep the previous flag vectors as a
reference and compare every slot's pending state, the resolved state of
every slot in the window, the head and oldest bits, the check's pending
bit and both full flags with them every cycle. They held in the context
core testbench and in a reorder testbench with deadlines of 30 to 4,000
cycles, in Verilator with `--assert`. With the clear value planted as
lap 0 the pending check fails in the first cycles after reset.

## Latency

A class 0 request now reaches the cold tier and is stamped one cycle later
than before, and a port takes a class 0 request at most every third cycle.
A deadline verdict needs one more cycle after the head moves, and the
first request after a restart waits up to 16 cycles for the flag clear.
The extra cycle is 10.7 ns against the 1.46 us between the verdict path
and its limit. The clear follows only a receive reset, whose frames are
lost anyway.

## Results

| Netlist | LUT4 | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| before | 18,975 | 21,949 | 1,213 | 65.70, 84.19 | 60.50, 78.38 | 78.52, 93.83 |
| registered epoch and pick, flags in RAM | 12,277 | 19,957 | 1,405 | 87.48, 99.05 | 91.70, 100.50 | 86.59, 96.41 |
| and arrival copies, next pointers, head registers | 12,502 | 20,352 | 1,376 | 83.89, 118.60 | 98.47, 114.42 | 98.42, 121.64 |

The first figure of each seed is after placement, the second after
routing, in MHz. One reorder synthesized alone (its result input
registered, as in the core) went from 2,039 LUT4, 664 FF and 4 DPR16X4 to
347 LUT4, 212 FF and 52 DPR16X4. On the second row every seed led with the deadline
compare:

    clk-to-q  4.26  4.26 Source ports[2].u_reorder.arrival_head_copy.0.0.DOB1
    setup     0.00 10.10 Source ports[2].u_reorder.deadline_passed_TRELLIS_FF_Q.DI
    6.32 ns logic, 3.77 ns routing

On the last row the worst slack is -0.43, -0.74 and -0.22 ns, and the
histograms put fewer than 100 endpoints below zero on each seed. Two
paths remain. The merge runs from a head register through the port match
and the five-way pick into the result registers (8.43 ns on seed 1), and
the lookup pick runs from `lookup_pick` through the candidate gates back
into the turn register (8.74 ns on seed 2):

    clk-to-q  0.40  0.40 Source banks[3].u_head.places.first_TRELLIS_FF_Q_4.Q
    routing   0.84  6.01 Net merge_grant[6] (42,28) -> (45,28)
    setup     0.00  8.43 Source result_reason[1]_TRELLIS_FF_Q_2.DI
    2.19 ns logic, 6.24 ns routing

    clk-to-q  0.40  0.40 Source lookup_pick_TRELLIS_FF_Q_3.Q
    routing   1.93  2.33 Net lookup_pick[3] (38,29) -> (54,42)
    setup     0.29  8.74 Source lookup_turn_TRELLIS_FF_Q_2.LSR
    1.94 ns logic, 6.80 ns routing

The next steps are to keep the port of each head buffer decoded and
registered with its valid bit, to register the merge grant ahead of the
result select, and to hold the lookup candidates with one registered busy
flag instead of the four pick bits.

## Not checked

- 125 MHz was not met on any seed. The last netlist was not run again
  after the two paths above were found.
- Hold, the core's ports and the real cold unit were not checked, for the
  same reasons as in the record above. The full image was not placed.

# Merge requests in flip-flops and the result check a step ahead

The same flow and the same stand-in for `cold_unit` were used on the
working tree after the record above, starting from its last netlist. Each
run also wrote an SDF file (`--sdf`), from which a script outside the
repository ranked every endpoint. Its worst path agreed with nextpnr's
critical path on the last two rows of the table below to within 0.01 ns.

## Cause

The merge path of the record above passed ten LUTs, six from the head
buffers to the grant (port compare, valid bit and round-robin pick) and
four from the grant to the result registers, because the grant is not
known to be one-hot and the selects were built as a chain. The lookup
path started at `lookup_pick`, whose four bits also select the 257-bit
lookup register, so its route back to the candidate gates was long.

With those shortened, each seed found the next path. The intake's write
handshake enabled every word of its 257-bit buffer, so `request_ready`
and `write_fire` were spread over the die (9.76 ns on seed 2 of the
second row below). The reorder's result check subtracted the head pointer
from the sequence number and compared the difference with the window
count in the cycle that writes the slot flags and the result store
(seed 2 of the third row):

    clk-to-q  0.40  0.40 Source ports[3].u_reorder.head_TRELLIS_FF_Q_3.Q
    routing   3.60 10.31 Net ports[3].u_reorder.check_resolves (20,45) -> (109,46)
    setup     0.13 10.44 Source ports[3].u_reorder.result_store.0.0.WEA
    2.31 ns logic, 8.14 ns routing
    Max frequency for clock 'clk': 95.77 MHz (FAIL at 125.00 MHz)

## Fix

- Each merge source stores the port of its verdict decoded beside it, and
  the decoded bits read as zero while the buffer is empty (`CLEAR_BITS` of
  `ctx_fifo`), so every request is one flip-flop.
- The merge turn of each port is kept as the set of sources ahead of each
  source. A source is granted when it requests and no source ahead of it
  does, two LUTs from flip-flops. The result is an and-or of the sources.
- The bank queues, the head buffers and the cold-tier verdict buffer keep
  their valid and ready flags in flip-flops loaded from the next count
  (`FLAG_REGISTERS`).
- Every buffer writes its next free word whether or not a write is
  offered, so the write handshake drives only the count. A free word is
  never read.
- A one-bit copy of the lookup pick (`lookup_busy`) blocks the next grant,
  and the lookup turn moves in the pick cycle instead of the grant cycle.
  No grant can be made in the pick cycle, so the order is unchanged. The
  pick term was dropped from the intake gate, because the picked head is a
  TCP request, which the class policy never takes.
- The reorder keeps flags for a nonzero window, a nonzero span and the
  output buffer's room and valid in flip-flops, so `emit` is one LUT.
- The result check finds the result's place in the read step: inside the
  window, at the head, just after the head, and its lap. Each is computed
  for the pointers of the write step from this cycle's pointers, emit and
  allocation, so the write step starts from flip-flops.

Simulation assertions check that the decoded port bits of every merge
source equal its head's port or zero, that the reorder's flags equal their
counts, and that the four check flags equal the compares they replace.
They held in the context core testbench in Verilator with `--assert`. Each
was seen to fail on a planted fault: port bits not cleared in the head
buffer of bank 0, the span flag loaded from a count above one, and the
head flag computed without the emit.

## Latency

No cycle was added. The context core testbench was run with every
accepted request, every verdict taken and every late or stale pulse
printed with its cycle. The 26,656 lines were identical for the starting
tree and the final tree. The comparison was shown to fail with the deadline
compare planted as `>` instead of `>=`, which the testbench itself passes
and whose trace first differs at line 24,519. The latency statements of
the documents are unchanged.

## Results

| Netlist | LUT4 | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| before | 12,502 | 20,352 | 1,376 | 83.89, 118.60 | 98.47, 114.42 | 98.42, 121.64 |
| flat merge, lookup busy copy, buffer flags | 12,453 | 20,391 | 1,376 | 93.24, 115.98 | 77.59, 102.43 | 78.30, 114.48 |
| and request flip-flops, free-word writes, reorder flags | 12,435 | 20,451 | 1,376 | 101.84, 127.21 | 71.55, 95.77 | 102.68, 121.77 |
| and result check a step ahead | 12,401 | 20,467 | 1,376 | 87.19, 127.53 | 77.78, 115.58 | 89.97, 131.29 |
| as left, clear mask as a constant | 12,419 | 20,467 | 1,376 | 73.19, 112.28 | 95.85, 129.95 | 85.22, 115.67 |

The first figure of each seed is after placement, the second after
routing, in MHz. The last row is the tree as left. It differs from the row
above only in how the clear mask of `ctx_fifo` is written, which cost 18
LUT4, and it moves every seed by 4 to 16 MHz, so one seed alone says little.
Of the six routed netlists on the last two rows, three meet 125 MHz.

Most failing endpoints of those two rows lie inside the banks, and the
worst path of every failing seed is in a bank or runs from the stand-in
into one. On seed 1 of the last row 283 endpoints are above 8 ns, all but
29 of them in bank 3, on the path from the conflict register through the
bank's `advance` and `op_ready` to the write enables of its request and
fill memories, with three routes of 2 to 2.9 ns across the die:

    clk-to-q  0.40  0.40 Source banks[3].u_bank.conflict_0_TRELLIS_FF_Q_2.Q
    routing   1.96  3.40 Net banks[3].u_bank.advance_LUT4_Z_D[2] (32,40) -> (60,55)
    routing   1.96  5.54 Net bank_op_ready[3] (60,55) -> (30,45)
    routing   2.92  8.64 Net banks[3].u_bank.incoming[13] (30,45) -> (71,61)
    setup     0.27  8.91 Source banks[3].u_bank.request_memory.0.49$DPRAM_COMB3.WRE
    1.20 ns logic, 7.70 ns routing
    Max frequency for clock 'clk': 112.28 MHz (FAIL at 125.00 MHz)

On seed 3 the 26 endpoints above 8 ns run from the stand-in into the
conflict register of bank 0 (8.65 ns) or lie inside banks 2 and 3. The
core's own worst paths on the last row are 8.20, 7.21 and 7.83 ns on seeds
1 to 3. Two of them exceed 8 ns, both on seed 1: `result_sequence` into the
reorder's pending check, through the flag RAM read (8.20 ns), and the
timebase's compare of `second_cycles` with the end of the second into the
reset of that counter (8.17 ns, 26 endpoints). The compare can be
registered a cycle ahead of the wrap without a change of behaviour.

## Not checked

- 125 MHz was not met on seeds 1 and 3 of the tree as left. The banks
  were not changed in this round, and the two core paths above 8 ns on
  seed 1 were found after the last test run and were left as they are.
- Hold, the core's ports and the real cold unit were not checked, and the
  full image was not placed, for the reasons given in the first record.

## Commit 6bf588d, the request stamped in the FIFO

`make ooc UNIT=ctx_core` on commit 6bf588d, whose context core allocates
each request's reorder slot while the request is still in the port's
request FIFO (review row R31), 14,063 LUT4, 22,404 TRELLIS_FF and 88
DP16KD with the stand-in.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 124.39 | `result_sequence` to port 1's reorder `check_pending`, 8.04 ns, 8 levels |
| 2 | 130.51 | `allocations_shown` to `allocation_ahead`, 7.66 ns, 12 levels |
| 3 | 122.43 | bank 3 engine `first` to `second`, 8.17 ns, 7 levels |

Hold is met on every seed. Seeds 1 and 3 miss the 125 MHz margin target
by 0.04 and 0.17 ns, against 135.96 to 148.39 MHz at commit 18861b3. The
allocation from the FIFO adds the count compare of seed 2's path, and
the other two paths did not change in the RTL, so part of the loss is the
placement spread between netlists.

## Commit 70b631b, allocation counts with the take selecting last

`make ooc UNIT=ctx_core` on commit 70b631b, whose allocation counts are
formed for each outcome from their registers, so the reorder's take
selects among them in the last level. yosys `equiv_simple` proves the new
context core equal to that of commit dff3ded (85,887 equivalence cells, 0
unproven). 14,176 LUT4, 22,369 TRELLIS_FF.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 141.82 | bank 3 head `places.first` to itself, 7.05 ns, 6 levels |
| 2 | 143.04 | port 2 reorder `head_resolved_bit` to its result store, 6.99 ns, 12 levels |
| 3 | 135.39 | bank 2 engine `second` to the bank's `result`, 7.39 ns, 6 levels |

Every seed meets the 125 MHz margin target and hold. The allocation
count no longer appears among the worst paths.

## Commit 198daf7, meter image

`make ooc UNIT=ctx_core IMAGE=meter` on commit 198daf7 (the context core
of commit 70b631b with the meter engines), 19,390 LUT4, 24,590
TRELLIS_FF, 96 DP16KD with the stand-in.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 114.84 | bank 0 `key_3` to the meter engine's `profile_4`, 8.71 ns, 7 levels |
| 2 | 113.58 | bank 0 engine `elapsed_3` to the committed bucket's `high_2`, 8.80 ns, 24 levels |
| 3 | 119.60 | bank 3 `entry_3` to the meter engine's `profile_4`, 8.36 ns, 7 levels |

Hold is met on every seed, and no seed meets the 125 MHz margin target.
The bank with the meter engine alone reaches 132.93 to 144.63 MHz
(`runs/ooc/bank.md`), so the loss is the spread of four banks beside the
rest of the core: the profile select from the key's read data and the
committed bucket's carry chain after the elapsed-time product. The whole
meter image meets the context clock on all four seeds of run 10b.

## Commit 1c13481, both images with the VLAN ID in the key

`make ooc UNIT=ctx_core` on commit a480123 (the RTL of commit 020acd6, the
context core of commit 1c13481): 14,259 LUT4, 1,482 CCU2C, 1,404
DPR16X4, 22,741 TRELLIS_FF, 88 DP16KD with the stand-in.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 142.15 | bank 1 `done_valid` to its queue's `write_ready`, 7.04 ns, 7 levels |
| 2 | 141.30 | port 2 reorder result store to its output place RAM, 7.08 ns, 3 levels |
| 3 | 134.43 | bank 1 `done_valid` to its queue's `read_valid`, 7.44 ns, 7 levels |

Every seed meets the 125 MHz margin target and hold, as on commit 70b631b
(141.82, 143.04 and 135.39 MHz).

`make ooc UNIT=ctx_core IMAGE=meter` on commit 1c13481, the first with the
117-bit key: 19,470 LUT4, 1,838 CCU2C, 1,503 DPR16X4, 24,962 TRELLIS_FF,
96 DP16KD with the stand-in (80 LUT4 and 372 flip-flops more than commit
198daf7).

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 119.99 | bank 0 `key_3` to the meter engine's `profile_4`, 8.33 ns, 7 levels |
| 2 | 114.88 | bank 3 `entry_3` to the meter engine's `profile_4`, 8.71 ns, 8 levels |
| 3 | 102.18 | bank 1 committed bucket's `gained_3` to `move_busy`, 9.79 ns, 38 levels with the carry chain |

Hold is met on every seed, and no seed meets the 125 MHz margin target.
The profile select from the key's read data leads seeds 1 and 2 as it did
before the VLAN ID. Seed 3 is limited by the committed bucket's carry
chain into the move decision, which seed 2 of commit 198daf7 also showed
(113.58 MHz). The VLAN ID adds 12 bits to the bank's tag compare, but no
worst path of the three seeds passes through it.

# Verdict output buffer and FIFO flags from registers

The same flow, `make ooc UNIT=ctx_core`, before on commit 899703a and after
on commit dd71100.

## Cause

Run 11b missed the context clock on seed 1 at 90.77 MHz on a path from
the write side of port 1's verdict FIFO into the reorder's `output_room`
(11.02 ns, 7 levels), and run 11a seed 3 at 88.07 MHz on the same FIFO's
write pointer into its distributed RAM (11.35 ns). The verdict FIFO is an
`async_fifo` in `ingress_port`, placed beside the port's pins. Its
`write_ready` is a compare of the write pointer with the synchronized read
pointer, and it drives the RAM's write enable, the pointer enables and,
through `verdict_ready`, the context core. There it was gated with the
epoch compare and `reset`, formed the take with the buffer's valid flag,
and reached `output_room`, `output_filled`, the count and the read pointer
of the reorder's output buffer, three LUTs deep. The bank verdict queues
had the same pattern inside the core: `write_ready` and `read_valid` were
loaded from the next count, so the bank's `done_valid` ran through the
handshake, the count's add and a 5-bit compare (7 levels, the worst path
of seeds 1 and 3 below).

## Fix

- The reorder's output buffer has three places with the head always in the
  first, so `verdict` is a register. `verdict_ready` drives only the place
  enables, the 2-bit count (written as logic, off the carry chain) and the
  taken flag. The place data are selected by the count alone.
- The room flag is loaded from the count and this cycle's emit without the
  take, so it no longer depends on `verdict_ready` at all. It counts a take
  a cycle late, like the occupancy, and the third place covers that cycle,
  so the buffer still passes one verdict a cycle.
- `verdict_ready` enters the reorder without the epoch and reset gates. A
  take the reorder counts in the cycle of an epoch change or a reset is
  undone by the restart of the next cycle, and the core's `verdict_valid`
  to the port keeps both gates.
- `ctx_fifo` with `FLAG_REGISTERS` keeps flags for one word held and one
  place left, and loads `read_valid` and `write_ready` from them and the
  handshakes instead of from the next count. The two-place buffers take
  their head select and clear from the same flags.

The room flag cannot deadlock the buffer. It is low in a cycle only if the
count in the cycle before was 3, or 2 with an emit, so the buffer then
holds two or three verdicts and `verdict_valid` is high. With the flag low
there is no emit, so it stays low in the next cycle only if all three
places are still held, which ends with the port's next take. Order is kept
because the places shift toward the head and an emitted verdict always
enters the first free place. No cycle is added between the head slot and
the port, so the verdict latency and the rate of one verdict a cycle are
unchanged. The room flag holds back an emit only while the port holds
verdicts back.

Simulation assertions check the room flag against the count and the FIFO
flags against their count every cycle. On commit dd71100 lint is clean, and
the full test list (`TEST_JOBS=3 tests/run_tests.sh`) gave 148 passed, 0
failed and the 2 known misses (`vlan_tag_bits_pair` and its meter case),
with the context core testbench (random `verdict_ready`, an epoch change on
port 1) among them.

## Results

`make ooc UNIT=ctx_core BUILD=...`, before on commit 899703a (the context
core of commit a480123; only the cold unit, which the stand-in replaces,
differs), after on commit dd71100. Each seed writes its SDF since commit
3c9b035, and `flow/sdf_paths.py` gives the worst path into the named cells;
its worst path matches nextpnr's on all six runs to 0.01 ns, and it exits
with an error when a pattern names no timed endpoint.

| Netlist | LUT4 | FF | DPR16X4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| before | 14,259 | 22,741 | 1,404 | 142.15 | 141.30 | 134.43 |
| after | 14,479 | 22,931 | 1,388 | 144.84 | 134.90 | 146.20 |

Frequencies are after routing, in MHz. Hold is met on every seed. Seed 2
now leads with a bank engine's first to second stage (7.41 ns, 7 levels),
a path this change does not touch, and seeds 1 and 3 with the cold-tier
stand-in into a bank's `conflict_0` (6.90 ns) and the same engine path
(6.84 ns). No FIFO or reorder path is the worst on any seed.

The reorder and FIFO paths, worst over the four ports or banks, in ns with
logic levels, seeds 1 / 2 / 3:

| Endpoints | Before | After |
|---|---|---|
| port 1 output buffer | 6.05 / 5.88 / 6.23 (3, 2, 3 levels) | 6.17 / 6.19 / 6.38 (3, 2, 3 levels) |
| every output buffer, places | 6.22 / 7.08 / 6.54 (3 levels, RAM) | 6.66 / 6.68 / 6.60 (3 levels) |
| output room, count and valid flags | 4.64 / 4.63 / 4.53 (5 levels) | 3.31 / 3.65 / 2.98 (2 to 3 levels) |
| whole reorder | 6.79 / 7.08 / 6.82 | 6.85 / 6.78 / 6.81 |
| bank queue `write_ready`, `read_valid` | 7.03 / 6.75 / 7.44 (7 levels) | 4.80 / 5.04 / 4.94 (3 levels) |
| whole bank queue | 7.03 / 6.75 / 7.44 | 6.01 / 6.48 / 6.04 (count, carry) |
| bank head buffers | 6.65 / 6.48 / 6.82 | 6.89 / 6.76 / 6.47 |
| cold-tier verdict buffer | 6.23 / 6.06 / 5.98 | 6.10 / 5.73 / 6.47 |
| request intake | 6.04 / 5.34 / 5.15 | 5.71 / 5.91 / 5.69 |

The output flags' worst path before started at `epoch_seen`, through the
epoch compare into the take. Out of context the core's ports are not
timed, so `verdict_ready` itself has no figure here. Counted in the
synthesized netlist by a script outside the repository, it reached `output_room` and `output_filled` through
three LUTs before, and reaches the place enables and the count through two
and `output_taken` through one after, with nothing into `output_room`.

A first version selected the place data with the take as well. It put the
result store's read four levels from the places, and seed 2 fell to
125.91 MHz on that path (7.94 ns), so the data select was moved onto the
count and the take onto the enables.

`make ooc UNIT=ctx_core IMAGE=meter BUILD=...` on commit dd71100: 19,850
LUT4, 1,838 CCU2C, 1,487 DPR16X4, 25,152 TRELLIS_FF, 96 DP16KD with the
stand-in (380 LUT4 and 190 flip-flops more than commit 1c13481).

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 121.27 | bank 3 meter engine `fresh_4` to `pass_table`, 8.25 ns, 8 levels |
| 2 | 116.52 | bank 0 `entry_3` to the meter engine's `profile_4`, 8.58 ns, 7 levels |
| 3 | 122.23 | bank 0 `entry_3` to the meter engine's `profile_4`, 8.18 ns, 7 levels |

Hold is met on every seed, and no seed meets the 125 MHz margin target,
as on commit 1c13481 (119.99, 114.88 and 102.18 MHz). The worst paths are
in the meter engines. The reorder and FIFO paths of the meter image, seeds
1 / 2 / 3 in ns, are close to the firewall figures above: output buffer
places 6.86 / 6.87 / 6.77 (3 levels), output room, count and taken flags
3.39 / 4.35 / 3.61, bank queue `write_ready` and `read_valid` 4.78 / 5.78 /
4.64 (3 levels), whole bank queue 6.03 / 7.25 / 6.38, bank head buffers
7.32 / 7.23 / 6.91, cold-tier verdict buffer 6.82 / 6.74 / 6.69. The
meter image was not run before the change, so these have no figure of
their own to compare with. `verdict_ready` reaches the place enables and
the count through two LUTs, as in the firewall netlist.

## Not checked

- The full image was not placed, so the failing paths of runs 11a and 11b
  have no new figure. The FIFO's own compare in the shell is unchanged.
- The full-load runs, which measure the crossing time, were not repeated.
- The clock-crossing FIFOs of the shell keep a combinational full compare
  in front of their RAM write enables (`async_fifo`: the verdict and
  request FIFOs of `ingress_port`, the two of `packet_buffer`, the
  command, read and done FIFOs of `sdram_subsystem`). The seed 3 path of
  run 11a starts and ends in that FIFO. They are shell RTL under the written
  shell placement and were not changed.

## Meter engine paths, commits 2453500 to b0ac844

`make ooc UNIT=ctx_core IMAGE=meter` was first run on commit 899703a,
whose context core has the meter RTL of commit 1c13481. It gave the
figures and paths of that commit again (119.99, 114.88 and 102.18 MHz).
Three changed trees were then placed and routed on seeds 1 to 3. The
first was run with `flow/ooc.sh ctx_core OUT "1 2 3" 1`, the script that
`make ooc` calls, and the other two with `make ooc` on commits 15af4c4
and b0ac844. The netlist of commit b0ac844 has 19,355 LUT4, 1,838 CCU2C,
1,503 DPR16X4, 24,775 TRELLIS_FF and 96 DP16KD with the stand-in, against
19,470 LUT4 and 24,962 TRELLIS_FF before.

| Tree | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 899703a | 119.99 | 114.88 | 102.18 |
| 2453500 without the change to certain | 115.19 | 109.21 | 118.44 |
| 15af4c4 | 119.37 | 122.29 | 102.99 |
| b0ac844 | 122.29 | 127.52 | 117.97 |

Frequencies are in MHz after routing. Hold is met on every run.

### Cause

On commit 899703a the meter engine's profile register was loaded
through the tag compare: the bank's 105-bit compare of `key_3` with
`entry_3`, the engine's `context_present` and the select between the
port's profile and the stored one. The compare sits beside the bank's
entry register and the engine elsewhere on the die, so 2.6 to 2.8 ns of
the 8.3 to 8.7 ns went on one route between them. On seed 3 the short flag
of the committed bucket ran from the end of its 37-bit carry chain
through the colour into the new sector and through `moving` into the
bank's `move_busy`, with three routes of 1.6 to 2.2 ns:

    clk-to-q  0.40  0.40 Source banks[1].u_bank.meter.u_engine.u_committed.gained_3_TRELLIS_FF_Q_35.Q
    routing   1.65  4.48 Net ..._CCU2C_CIN_S1[2] (97,28) -> (77,35)
    routing   2.24  6.90 Net banks[1].u_bank.meter.u_engine.moving_LUT4_Z_D[2] (77,35) -> (51,54)
    routing   2.00  9.08 Net banks[1].u_bank.meter.engine_move_claim (51,54) -> (72,38)
    setup     0.00  9.79 Source banks[1].u_bank.meter.move_busy_TRELLIS_FF_Q.CE
    2.54 ns logic, 7.25 ns routing

The carry chain itself takes about 0.06 ns a cell, 1.6 ns for the 37
bits, so the routes and the logic after the chain set the figure.

### Fix

- The engine takes the tag compare from the bank's `hit_4` and a
  registered lookup flag, a stage later, so no engine path starts at the
  compare.
- The profile is picked in stage 3 by the stored in-use bit alone. Without
  a context the policers keep the bucket and the bursts are not used, so
  the tag compare is not needed there.
- The new sector is picked in stage 6 from registers (colour, move, both
  bucket results of each policer and the counts), so the bucket sums of
  stage 5 end in flip-flops. The bank writes and forwards the sector in
  the same cycle as before, and the firewall engine's sector is
  registered in the bank as before.
- The stale time is a flip-flop of stage 2 and sets the elapsed time to
  2^24 - 1 ahead of the partial products, instead of a select after the
  28-bit chain.
- The policer's `certain` no longer contains `keep`, which is now taken
  only into the bucket's full flag. Without a context the verdict, pass,
  move and new sector do not depend on the colour, so `context_present`
  only gates the last level of the tables.
- The timebase flags the last cycle of a second a cycle ahead (8.44 ns
  from `second_cycles` into its own reset on seed 3 of the second row).

The first try read the bursts of both profiles in stage 3 and picked them
in stage 4. Yosys took the read registers into the address, so the pick
was left between the burst memory and the burst carry chain (8.38 and
8.18 ns on seeds 1 and 2 of the third row), and commit b0ac844 went back
to one profile register.

### Results

On commit b0ac844 seed 2 meets 125 MHz and seeds 1 and 3 do not. No
worst path runs through the tag compare, the profile or the bucket sums
any more. Seed 2 ends in the committed policer's partial products
(`elapsed_3` to `low_2`, 7.84 ns, 13 levels). Seeds 1 and 3 end in the new
stale flip-flop of stage 2, from the bank's forwarding registers through
the history read, `forwarded`, the 16-bit subtract of the last-seen time
and the compare of its top nine bits:

    clk-to-q  0.40  0.40 Source banks[2].u_bank.other_write_6_..._TRELLIS_FF_DI.Q
    routing   0.86  3.44 Net banks[2].u_bank.forwarded[35] (68,48) -> (67,49)
    routing   2.37  8.18 Net banks[2].u_bank.meter.u_engine.stale_3_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (69,49) -> (65,11)
    setup     0.00  8.48 Source banks[2].u_bank.meter.u_engine.stale_3_TRELLIS_FF_Q.DI
    2.06 ns logic, 6.42 ns routing

The stale flip-flop drives the 24 elapsed bits of both policers, so it is
placed beside them, and the route from the subtract to it takes 2.2 to
2.4 ns. Before, nine flip-flops beside the subtract took the top bits and
the compare was made in stage 3. Keeping those nine bits and forming the
flag from them in stage 3, ahead of the partial products, is the next
step. It was not tried, because these were the third set of changes.

On seed 3 of commit 15af4c4 the worst path was in port 1's reorder
(`output_room` through `emit` into its result store, 9.71 ns, with one
route of 4.38 ns across the die), as on seed 2 of the first tree
(9.16 ns). The reorder was not changed here.

The behaviour was compared cycle by cycle. A monitor bound into the bank
(kept outside the repository) wrote every output, `op_ready` and
every entry write in every cycle of the meter bank testbench, which
replays the nine policer vector files. The 282,123 lines of commit
899703a and of commit b0ac844 are identical, as are the 81,203 lines of
the firewall bank testbench. With the stale flag left out of the partial
products in a copy of the tree, the meter trace first differs at line
1,126 and the testbench fails. A
simulation assertion checks the timebase flag against the compare, and
the context core testbench passed with it.

### Not checked

- The firewall image was not placed out of context after these changes.
  Its logic changes only in the timebase flag and in the name of the
  bank's sector register.
- The full test suite (`tests/run_tests.sh`, `TEST_JOBS=1`) ran on
  commit 15af4c4: 148 passed, 0 failed and the two known misses
  (`vlan_tag_bits_pair`, `meter_vlan_tag_bits_pair`). Commit b0ac844,
  which changes only the profile register, was checked with lint, the
  meter bank testbench and the trace comparison above, not with the
  full suite. `make policer-vectors` wrote the vector files unchanged.

## Commit bf1b016, meter image with every change merged

`make ooc UNIT=ctx_core IMAGE=meter` on commit bf1b016, the release
commit of runs 12a and 12b, which holds the meter engine changes of
commit b0ac844, the reorder and FIFO flags of commit dd71100 and the
cold-tier unit of release 4 (through its stand-in): 19,589 LUT4, 1,838
CCU2C, 1,487 DPR16X4, 24,965 TRELLIS_FF, 96 DP16KD.

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 121.07 | bank 3 key RAM read data to the engine's stale flag `stale_3`, 8.26 ns, 12 levels |
| 2 | 123.62 | bank 0 `history_place` to the engine's `stale_3`, 8.09 ns, 15 levels |
| 3 | 119.93 | the engine's `stale_3` to the committed bucket's `high_2`, 8.34 ns, 30 levels with the carry chain |

No seed meets the 125 MHz margin target after the three attempts recorded
above, against 119.99, 114.88 and 102.18 MHz before them. Every seed is now
limited by the stale flag: its input, the 16-bit last-seen subtract from
the forwarded sector, and its output, which still selects the elapsed time
ahead of the bucket's carry chain. Forming the flag a stage later from
registered top bits of the subtract is the next step and was not tried.
The whole meter image is judged by run 12b.
