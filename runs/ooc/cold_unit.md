# Cold-tier unit, out of context at 125 MHz

`cold_unit` with its request store, bank tracking, queues and write-back
buffer, synthesized with `yosys read_slang -D SYNTHESIS` and
`synth_ecp5 -nowidelut -top cold_unit` (Yosys 0.69) and placed and routed
with `nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context
--placer static --freq 125 --seed N` (nextpnr 0.11.1). The context clock is
93.75 MHz, so 125 MHz is the one-third margin. The target is not met yet.
The netlist of the last row below is of the working tree in its final state
for this record, and its commit is added when it lands.

## Starting point

The unit as first written took 14,121 LUT4 and routed at 46 to 51 MHz.
Its worst path left the request store block RAM (4.1 ns clock to output),
ran through the sequencer's step decisions on the head request and the
flush reservation chain, and ended on the enables of the four bank output
registers:

    clk-to-q  4.10  4.10 Source u_store.memory.0.3.DOA14
    ...
    setup     0.00 21.57 Source out_fill_way[3]_TRELLIS_FF_Q_1.CE
    Info: 7.36 ns logic, 14.21 ns routing

Most of the size came from logic that the rates do not need: a 105-bit
key comparator on every miss-table entry, a bank output register and
request multiplexer for each bank, collision logic on the request store,
and wide data registers with both a synchronous reset and an enable, which
the ECP5 flip-flop cannot take together, so each bit cost a LUT.

## Changes

- Keys live in distributed RAM only. Dispatch and the miss handler compare
  a 16-bit fold of the key with every entry and confirm each candidate from
  the key memory, a few cycles per event.
- One bank operation register serves the four banks, loaded only when
  empty, so `bank_op_ready` stays out of the decisions.
- The sequencer latches the head request and registers the entry's flags,
  the read issuer takes pick, load, search and decide a cycle each, the
  response takes a capture and a compare stage, and the write-back insert,
  the free request slot, the room checks and the timeout are registered.
- Park links moved to distributed RAM with one write a cycle, the request
  store reads every cycle with no collision logic (`no_rw_check`), data
  registers lost their resets, the buffer's zero mark and its second
  comparator went, and the bank tracking lost its miss comparator, since a
  bank reports a miss with its lookup's done pulse.
- The sequencer and the read issuer take the next entry in turn. With the
  lowest entry first, an entry high in the table waited as long as lower
  entries kept turning over (7,185 and 11,388 cycles on seeds 1 and 2 in the unit test's
  turnover step, against 235 to 284 in turn).

The unit test passed on seeds 1 to 6 after each change.

## Registered decisions

At 88 to 89 MHz every seed failed on a decision of nine to eleven LUT levels
that ended on a wide enable: a dispatch park or a sequencer pop into the
queue counts, heads and tails, a bank load into the tracking counters, or a
read issue into the entry states. Each decision read a field of the
sequencer's, the dispatcher's or the response's entry through a 16-way
multiplexer in the same cycle, so the fixes register those fields or decide
them a stage early:

- The tracking push follows the load by a cycle. The bank flags (room below
  eight operations, an evicting operation in flight or held) are registered
  per bank and for the sequencer's bank, and count the pending push. The
  write-back room counts it too, which restores the room check's one-cycle
  lag.
- The bank request word follows its source while the register is empty,
  and dispatch does not send while the sequencer acts. The flush yields to
  every cycle in which the sequencer or dispatch may load, with the flags
  of the next bank in turn registered a cycle ahead.
- The sequencer latches its head slot at the fetch and keeps an empty flag
  beside each queue count. The ready and tag-read vectors it picks from are
  registered once more. The miss handler refuses only while the sequencer
  does not act, so the verdict register needs no arbitration on the
  sequencer's decision.
- Whether an entry takes a response is decided in the capture stage. An
  entry with a response in the capture or apply stage does not expire, so
  nothing can move it out of its wait state between the two stages.
- The key confirm compares 16-bit pieces while the key memory is read, and
  ands them in the next cycle. The write-back buffer has separate insert and
  search comparators, a registered free slot and a registered issue flag,
  and the read issuer folds its set hold into one register.

The cycle counts of dispatch, the handler and the read issuer are
unchanged. Two hazards in the first form of these steps are closed here:
the late push hid an evicting load from the room check for a second cycle,
and an entry that expired between capture and apply would have taken its
response over the fault. The earlier failure of `pickup_mid_stream` (an
extra context in set 4ed0) was seen on an older tree. The same steps,
rebuilt on the current tree, passed that test, so its cause was not
demonstrated.

## Results

| Netlist | LUT4 | TRELLIS_FF | DPR16X4 | DP16KD | CCU2C | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|---|
| before | 14,121 | 8,686 | 320 | 8 | 503 | 47.8, 46.4, 50.9 |
| shared bank register, hash compare, no data resets | 10,117 | 6,324 | 305 | 8 | 521 | 60.9, 62.4, not run |
| registered decisions, pipelined reads, registered buffer insert | 9,063 | 6,345 | 309 | 8 | 568 | 88.4, 89.1, 86.0 |
| late push, bank flags, early response decision, split key confirm | 8,691 | 6,109 | 313 | 8 | 580 | 94.1, 102.9, 94.8 |
| folded read hold, registered issue flag | 8,695 | 6,111 | 313 | 8 | 582 | 106.9, 100.5, 106.0 |
| queue empty flags, separate buffer comparators, registered pick vectors | 9,009 | 6,158 | 313 | 8 | 582 | 105.6, 112.6, 118.3 |

The last netlist fails 125 MHz on every seed, by 1.5 ns on seed 1 and
0.45 ns on seed 3. Its worst paths are still routing-bound:

    seed 1: sequencer_state -> queue_head[8] CE                9.47 ns
            Info: 2.02 ns logic, 7.45 ns routing
    seed 2: entry_state[1] -> read_pick (round-robin pick)     8.88 ns
            Info: 2.38 ns logic, 6.50 ns routing
    seed 3: miss_bound -> handler_allocate -> entry_state CE   8.45 ns
            Info: 2.21 ns logic, 6.24 ns routing

The starting point of this round failed on paths such as

    seed 1: free_slot_found -> queue_tail[11] CE              11.32 ns
    seed 3: dispatch_entry -> bank_stream[1].u_track.count    11.63 ns

The unit test passed on seeds 1 to 6 and the top-level suite gave 42
passed, 0 failed and 4 known misses after the last change. Lint is clean.

## Open

The target is missed by 7 to 19 MHz. The remaining paths are the
sequencer's pop into the queue heads and counts, the read issuer's
round-robin pick, and the handler's allocation into the entry states, each
about seven levels over nets that cross the unit. Pipelining the pop by a
cycle (with the fetch held for it) and picking from a registered vector in
the read issuer are the next steps. Hold was not checked, the runs use
`--timing-allow-fail`, and the unit test was not run beyond seeds 1 to 6.
The cold tier is still about half again its 6,000 LUT estimate.

## Registered pops and picks

The same flow and seeds were run on the unit as recorded above (9,009 LUT4,
105.6, 112.6 and 118.3 MHz). Each of its three worst paths carried a
decision onto a wide enable, so this round puts those decisions behind a
register:

- The sequencer's pop is written to the queue a cycle after the act
  (`pop_pending`), and the fetch in that cycle takes the next head from the
  park links. The fetch reads the head before it looks at the empty flag,
  and the entry is released in the latch cycle. A requeue and the table
  writes of an allocation follow their decision by a cycle, and the fill
  and allocation flags of the entry in hand moved into the sequencer.
- The read issuer and the sequencer register their picks from the flags,
  with their own entry masked while they work on it, and keep a one-hot
  copy of the entry for the table writes.
- The handler's room is registered from registered busy flags.
- The operation word, the fill sector, the policy verdict and the command
  data follow their sources from flip-flops while their register is empty.
  The slot of a settled head is freed a cycle after the pop.
- The room sum counts the evictions beside a shorter base sum, the free
  request slot is found in two registered steps, and the buffer keeps a
  registered half-full flag, forms its two free-slot picks ahead of the
  insert and hands the search result over as a vector.
- An answer from the buffer enters the response stages a cycle after the
  decision, so the 256-bit capture select starts at a flip-flop, and one key
  memory read port serves both response sources.

The buffer's issue order now carries the sector number beside the slot,
which replaced a 16-way read of the comparator flip-flops by distributed
RAM and saved about 230 LUT4.

| Netlist | LUT4 | TRELLIS_FF | DPR16X4 | CCU2C | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| start of this round | 9,009 | 6,158 | 313 | 582 | 105.6, 112.6, 118.3 |
| delayed pop, registered picks and room, load word from flip-flops | 9,075 | 6,181 | 313 | 582 | 119.8, 115.6, 117.1 |
| requeue state, late allocation writes, split room sum, buffer flags | 9,005 | 6,150 | 313 | 602 | 115.6, 124.3, 123.5 |
| fetch before the empty check, late buffer answer, sector numbers in issue order | 8,772 | 6,173 | 318 | 601 | 120.6, 126.1, 114.1 |
| registered busy flags and sequencer pick, two-step free slot | 8,776 | 6,199 | 318 | 604 | 122.3, 121.7, 123.0 |
| picks one cycle from the flags, select in the idle state (working tree) | 8,952 | 6,219 | 318 | 604 | 114.0, 116.5, 113.3 |

Every netlist fails 125 MHz. The worst paths of the last one are still
routing-bound and end on the entry states:

    seed 1: read_stage -> entry_state[13] CE                   8.78 ns
            Info: 1.65 ns logic, 7.12 ns routing
    seed 2: sequencer_state -> entry_state[6] LSR              8.59 ns
            Info: 2.12 ns logic, 6.47 ns routing
    seed 3: sequencer_state -> entry_state[7] LSR              8.82 ns
            Info: 1.94 ns logic, 6.88 ns routing

## Failed: pickup_mid_stream

Every tree of this round before the last that was run against it failed
the top-level test `pickup_mid_stream` (the trees of rows two, three and
five and three trees that were not placed). The tree of row four was not
run against it.


    ERROR pickup_mid_stream: line 16: port 1 ... flags A ... design 0/4, model 1/5
    ERROR pickup_mid_stream: set 4258 way 0 sector 0 beat 0: SDRAM 2270e1e5, model a270e1e5

The case's last policy write turns pickup on again while the second block
of frames is still arriving. The sequencer decides a settle from
`settings.pickup_enable` at its latch, and the reference model decides at
the bank's evaluation, some ten cycles later. A cycle trace of set 4258
shows port 1's settle taken by the bank at 90.289 us in the tree at the
start of this round and at 90.332 us in a failing tree, against the setting
change at 90.417 us. The failing trees took three to four cycles longer
from the miss to the act, one in the read issuer's pick and two in the
sequencer's pick and select, so the evaluation fell after the change. The
last netlist restores the earlier latency (the picks are registered from
the flags of the cycle before, and the idle state loads the set), and the
test passes. The difference between the two decision points is not fixed
here, so the test still depends on where a setting change falls.

## Results and open points

After the last change the unit test passed on seeds 1 to 6, the top-level
suite gave 44 passed, 0 failed and 5 known misses (`command_register_refill`
passed with 194 refills after a take), and lint is clean. The best
routed figures of the round (122.3 to 123.0 MHz) belong to a netlist that
fails `pickup_mid_stream` and was not kept. The target is missed by 8 to
12 MHz on the working tree. The next steps are to register the release and
the read issue into the entry states, which now end every worst path, and to
bring the latch decision and the model's evaluation of the pickup setting
to one point. Hold was not checked, the runs use `--timing-allow-fail`,
and the unit test was not run beyond seeds 1 to 6. The unit is still about
half again its 6,000 LUT estimate.

## Registered entry-state writes

The same flow and seeds were run on the working tree recorded above
(8,952 LUT4), which gave 114.0, 116.5 and 113.3 MHz again. Each worst path
ended on the enables or resets of the entry states, and each came from a
decision that reached all sixteen entries in its own cycle: the read issue
(which also clears the entry's timer) and the sequencer's release and
requeue.

    seed 1: read_stage -> entry_state[13] CE                   8.78 ns
            Info: 1.65 ns logic, 7.12 ns routing
    seed 3: sequencer_state -> entry_state[7] LSR              8.82 ns
            Info: 1.94 ns logic, 6.88 ns routing

The read issue and the release are now registered as one-hot vectors and
written to the entry states a cycle after the decision. The requeue is
registered the same way from its act cycle, so its write stays in the
requeue cycle. Both picks mask their entry until
that write is done, the dispatch check also refuses an entry whose release
is pending, and the handler's busy flags count a release in the cycle that
writes it to the table, so an entry is free for allocation as early as
before. The SDRAM command, the buffer answer and the settle decision keep
their cycles.

With the enables moved, the picks and two wide selects came next. They were
changed as follows:

- The entry states are formed as a next state, and the ready and read flags
  of the picks are registered from it. The picks use registered masks for
  their own entry and for the entries after the last one taken.
- A lookup that hit frees its request slot a cycle after it retires, which
  keeps the tracking memories off the 64-bit free mask.
- The insert selects of the write-back buffer (the sequencer's allocation
  state and the merging bank) are registered from their next values.
- The dispatch check no longer looks at an allocation in the same cycle,
  since the handler allocates only an entry that is not valid. An assertion
  checks this.

Three more assertions check that the registered insert selects agree with
their sources and that every entry is valid exactly when its state is not
idle. Each was seen to fire on a changed copy of the unit (the allocation
state ended a step early, the merge select was formed from the held flags
of the current cycle, the release no longer cleared the state, and the
handler took the sequencer's entry as idle).

| Netlist | LUT4 | TRELLIS_FF | DPR16X4 | CCU2C | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| start of this round | 8,952 | 6,219 | 318 | 604 | 114.0, 116.5, 113.3 |
| registered read issue and release | 9,048 | 6,252 | 318 | 608 | 124.2, 121.1, 123.0 |
| registered read mask, requeue and slot free | 8,949 | 6,314 | 318 | 608 | 119.7, 124.9, 121.0 |
| pick flags from the next state, turn masks, insert selects | 8,883 | 6,395 | 318 | 608 | 135.2, 134.9, 132.5 |
| same logic, declarations tidied | 8,871 | 6,395 | 318 | 607 | 125.9, 133.6, 128.4 |
| no allocation term in the dispatch check (working tree) | 8,863 | 6,395 | 318 | 608 | 128.2, 131.4, 132.3 |

Every netlist keeps 8 DP16KD. The last netlist meets 125 MHz on every seed,
by 0.20 ns on seed 1. The two rows of one logic differ by up to 9 MHz on a
seed, which is the spread that placement alone gives. The worst paths are
now the buffer search and the request store's read address:

    seed 1: wb_search_number -> read_hold DI                   7.80 ns
            Info: 1.65 ns logic, 6.14 ns routing
    seed 2: slot_next -> u_store.memory ADB10                  7.61 ns
            Info: 1.47 ns logic, 6.14 ns routing
    seed 3: entry_way -> u_store.memory ADB6                   7.56 ns

After the last change the unit test passed on seeds 1 to 6, the top-level
suite gave 58 passed, 0 failed and 5 known misses (`pickup_mid_stream`
passed, `command_register_refill` passed with 193 refills after a take),
and lint is clean.

## Remaining paths

The margin on seed 1 is small. The buffer search compares one registered
sector number with sixteen entries, and the store address is chosen from
the park links and the queue heads in the fetch cycle. Either can only be
shortened by a pre-read with a bypass, since a further cycle would lengthen
the path from a lookup to its decision. The set-busy flag that the search stage
samples was formed in the load stage, before the new set was loaded, so it
describes the set of the entry before. The
sequencer's own check for a tag read of its set still keeps an allocation
off a set that is being read, so this round left the hold unchanged. Hold
was not checked, the runs use `--timing-allow-fail`, and the unit test was
not run beyond seeds 1 to 6.

## Read issue in three steps

The read issuer's load step read the picked entry's state and set from the
entry register a cycle after the pick. It now reads them from the pick
register in the pick step, which shortens the path from tag data to the
hot read command from 8 to 7 context cycles. The same mux depth is kept,
since the pick register is a flip-flop like the entry register. The flow
and seeds are those of `make ooc UNIT=cold_unit`.

| Netlist | LUT4 | TRELLIS_FF | DPR16X4 | CCU2C | Fmax seeds 1, 2, 3 (MHz) |
|---|---|---|---|---|---|
| pick, load, search, decide (last row above, commit 21b523c, not rerun) | 8,863 | 6,395 | 318 | 608 | 128.2, 131.4, 132.3 |
| pick with the entry's set, search, decide (working tree) | 8,857 | 6,390 | 318 | 608 | 132.78, 125.44, 125.63 |

Every seed meets 125 MHz with no hold violation, by 0.03 ns on seed 2.
The worst paths are the buffer search and the new pick read:

    seed 1: wb_search_number -> read_hold                      7.53 ns
    seed 2: read_pick -> wb_search_number                      7.97 ns
    seed 3: wb_search_number -> search_hit                     7.96 ns

The unit test passed on seeds 1 to 6 and the top-level suite gave 69
passed, 0 failed and 4 known misses.

## The aging scan, commits 9c2f961 and 930a339

`make ooc UNIT=cold_unit` (router1, speed 8, without
`--timing-allow-fail`) after the aging scan went in.

| Commit | Seed 1 | Seed 2 | Seed 3 | Hold |
|---|---|---|---|---|
| 9c2f961 | 123.84 MHz | 126.04 MHz | 113.57 MHz | 0 violations |
| 930a339 | 117.07 MHz | 125.31 MHz | 123.52 MHz | 0 violations |

At commit 9c2f961 the worst path of seed 3 (8.81 ns, 1.65 ns logic) ran
from `sdram_command_valid` through the command register's load condition
and the write-back buffer's room into the enable of the scan's state
register, because the state left its write step on the same insert
condition that placed the tag write. Commit 930a339 leaves the write step
a cycle after the insert (`age_insert_last`), which removes that path.
The placement estimates were 88.19, 100.31 and 100.25 MHz.

The unit still misses the margin on seeds 1 and 3. Their worst paths run
from a miss entry's expiry flag through the wide unblock OR into the aging
read's blocked flag (8.54 ns, 6 logic levels) and through the 16-entry
round-robin read pick (8.10 ns, 16 logic levels). Registering the unblock
event would cut the first, at the cost of one cycle before a blocked read
is tried again; it was not done. The unit is 10,135 LUT4, 6,875
TRELLIS_FF and 8 DP16KD.

## Slot take, unblock and read pick registered, commit 18861b3

In the complete image of commit 930a339 the worst context-clock path of
seeds 1 and 4 ran from `free_slot_found` through the dispatch decision into
the 64-bit free mask, with about 10 ns of routing. Commit 18861b3 registers
the slot take and samples the free slot in the check step, registers the
unblock event, builds the round-robin read pick from groups of four (16 to
9 LUT levels; compared with the old pick on every turn and request pattern
outside the repository), and registers the aging scan's set compares, its
read and send steps, the buffer search flags and the interval. Each round
below is `make ooc UNIT=cold_unit` on seeds 1 to 3 (router1, speed 8).

| Round | LUT4 / TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| commit 930a339 | 10,135 / 6,875 | 117.07 | 125.31 | 123.52 |
| take, sample, unblock, pick | 10,066 / 6,890 | 125.77 | 119.49 | 119.10 |
| and the aging read step | 10,093 / 6,891 | 122.52 | 126.98 | 128.87 |
| and the set-busy compares split | 10,100 / 6,907 | 123.43 | 129.20 | 122.29 |
| and the aging load step, search hit groups | 10,087 / 6,911 | 107.86 | 120.69 | 116.55 |
| and the search pending groups | 10,038 / 6,915 | 116.67 | 123.12 | 133.58 |
| and the interval, one-hot sequencer head (commit 18861b3) | 10,080 / 6,939 | 124.42 | 122.62 | 126.79 |

Every round has 8 DP16KD and no hold violation. A seventh round (the
operation word loaded while empty, a registered bank compare) gave 110.55,
122.74 and 122.65 MHz and was dropped. The target of 125 MHz is met on
seed 3 only. The worst paths of the committed netlist are

    seed 1: age_state -> out_flush_entry (enable)        8.04 ns, 6.56 ns routing
    seed 2: handler_hit -> sequencer_drain               8.15 ns, 6.14 ns routing
    seed 3: handler_hit -> miss_queue[3] count           7.89 ns

Each fix moved the limit to another path of 8.1 to 8.4 ns that is mostly
routing, and the same logic varies by about 8 MHz between seeds, so the
unit's spread rather than its depth now sets the figure.

## The read stage's check cycle, commit 9f2b78f

`make ooc UNIT=cold_unit` on commit 9f2b78f, which adds the check cycle
between the write-back search and the read decision (10,060 LUT4, 6,941
TRELLIS_FF and 8 DP16KD after synthesis of the unit).

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 116.35 | `allocate_step` to `buffer_insert_number`, 8.60 ns, 5 levels |
| 2 | 117.86 | `age_timer` to itself through the interval compare, 8.48 ns, 23 levels with the carry chain |
| 3 | 119.03 | `sequencer_entry_bit` to the request store's read address, 8.40 ns, 7 levels |

No seed meets 125 MHz, and hold is met on every seed. The worst path of
no seed is the read decision. Only the worst path of each seed was read,
since `make ooc` keeps no routed design for a path list. The figures are 3 to 8 MHz below those of commit 18861b3 on
paths that the change does not touch, within the spread between seeds
that the earlier rounds showed.

## Commit 6bf588d, aging of unfinished ways and the creation stamp

`make ooc UNIT=cold_unit` on commit 6bf588d, which adds the sequencer's
stamp step (review row R29) and the aging of ways in state NONE (R28).

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 129.92 | `entries_idle` to `handler_free_found`, 7.70 ns, 10 levels |
| 2 | 120.82 | `sequencer_entry_bit` to the request store's read address, 8.28 ns, 6 levels |
| 3 | 110.06 | `sequencer_state` to `sequencer_drain`, 9.09 ns, 9 levels |

Seed 1 meets 125 MHz and seeds 2 and 3 miss it, and hold is met on every
seed. Seed 3's path runs from the sequencer state, which gained its stamp
state, into the drain count.

## The meter image's totals moves and flow records

`make ooc UNIT=cold_unit IMAGE=meter`, seeds 1 to 3, the unit with the
totals moves and the flow records of commit 60c4691 and three rounds of
changes. Each round was run from a copy of the tree that the named commit
holds.

| Round | LUT4 / TRELLIS_FF / CCU2C | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| commit 60c4691 | 11,295 / 8,173 / 827 | 113.44 | 102.15 | 110.44 |
| reservation and insert from flip-flops (commit 63e0c15) | 11,316 / 8,174 / 826 | 106.24 | 109.76 | 101.67 |
| move data as an or term (commit 887c6c4) | 11,344 / 8,174 / 826 | 119.25 | 117.73 | 116.55 |
| firewall insert lines restored, move terms after them (commit b72f05a) | 11,348 / 8,174 / 826 | 102.61 | 118.65 | 121.14 |

Every round has 8 DP16KD and no hold violation. The worst paths were

    60c4691 seed 1: age_state -> room_five                 8.81 ns, 10 levels
    60c4691 seed 2: age_state -> buffer_insert_number      9.79 ns, 7 levels
    63e0c15 seed 2: evict_held -> buffer_insert_data       9.11 ns, 7 levels
    63e0c15 seed 3: evict_held -> buffer_insert_data       9.84 ns, 7 levels
    887c6c4 seed 1: sequencer_entry_bit -> request store   8.39 ns, 6 levels
    887c6c4 seed 2: move_state -> room_five                8.49 ns, 12 levels
    887c6c4 seed 3: dispatch_state -> out_valid            8.58 ns, 9 levels
    b72f05a seed 1: age_timer -> age_timer                 9.75 ns, 7 levels
    b72f05a seed 2: age_interval_last -> age_timer         8.43 ns, 8 levels
    b72f05a seed 3: age_interval_last -> age_settle        8.26 ns, 9 levels

The first round's move reservation took the scan's and the sequencer's
states into the room flags, and its insert waited on the scan's tag write,
so the scan state reached the insert number. The second round took the
sequencer's state of the cycle before and gave the move's insert priority
over the scan's, and the limit moved to the eviction flags, which reached
the insert data through the move's insert decision. In the third round the
move's sum is an or term of the data, and seeds 1 and 3 are limited by
paths that the meter does not change. No seed meets the 125 MHz target of
`make ooc`, as no seed of the firewall unit did on commit 9f2b78f. Seed 2
is limited by the move's reservation through the room adder. The fourth
round keeps the firewall image's insert lines as they were and applies the
move's terms after them under `METER`. Its three seeds are limited by the
scan's interval compare, which the record room now also gates, and seed 1
falls to 102.61 MHz on that path, within the spread of earlier rounds and
above the 93.75 MHz of the context clock. The scan's start was not changed
further.

## Commits 70b631b and 824aa3b, the allocation decision and the scan compare registered

Commit 70b631b arms the miss handler's allocation as a flip-flop in the
cycle before its decision, since the allocation drove the key memory's
write enables and the queue pops from the room flag (the path that missed
the context clock on seed 2 of run 9c). Commit 824aa3b registers the
scan timer's compare with the interval, which ran into the timer's own
clear. `make ooc UNIT=cold_unit`, and `IMAGE=meter` for the second commit.

| Tree | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| firewall, 70b631b | 122.71 | 110.25 | 130.01 |
| firewall, 824aa3b | 116.14 | 128.27 | 123.98 |
| meter, 824aa3b | 115.39 | 109.21 | 123.95 |

    70b631b seed 1: sequencer_entry_bit -> request store   8.15 ns, 5 levels
    70b631b seed 2: age_timer -> age_timer                 9.07 ns, 28 levels
    70b631b seed 3: entry_state -> read_tag                7.69 ns, 8 levels
    824aa3b seed 1: entry_state -> set_busy                8.61 ns, 9 levels
    824aa3b seed 2: entry_state -> set_busy                7.80 ns, 9 levels
    824aa3b seed 3: handler_linking -> queue_tail          8.07 ns, 7 levels
    824aa3b meter seed 1: sequencer_entry_bit -> request store  8.67 ns, 7 levels
    824aa3b meter seed 2: evict_held -> buffer_insert_number    9.16 ns, 6 levels
    824aa3b meter seed 3: allocate_step -> buffer_insert_number 8.07 ns, 5 levels

Hold is met on every seed. The handler's room and the scan compare are
gone from the worst paths. One seed of the firewall unit meets 125 MHz
and the meter unit meets it on none; the unit stays limited by the
request store's read address, which fans out to its distributed RAM, by
the entry states into the set flags and, in the meter image, by the
insert decision. These were not changed.

## The way search of commit 61ad2a7, commits 80c8533 and 0d3c4ea

`make ooc UNIT=cold_unit` and `make ooc UNIT=cold_unit IMAGE=meter`
(router1, speed 8, seeds 1 to 3), first on commit 61ad2a7, in which a miss
searches every way with its low tag and an allocation has five insert
steps. The 80c8533 rows were run on its tree before the set-busy check in
the simulation-only assertions was moved ahead of its use, and the
0d3c4ea rows before its head-copy check took a case equality. The
synthesis reads neither.

| Tree | Image | LUT4 / TRELLIS_FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| 61ad2a7 | firewall | 10,635 / 7,441 | 114.77 | 119.20 | 118.58 |
| 61ad2a7 | meter | 11,930 / 8,496 | 109.72 | 120.08 | 117.34 |
| 80c8533 | firewall | 10,653 / 7,545 | 118.69 | 129.10 | 124.05 |
| 80c8533 | meter | 11,807 / 8,600 | 125.28 | 122.49 | 122.87 |
| one-hot pick register, move room chosen last (not kept) | firewall | 11,003 / 7,562 | 126.61 | 117.12 | 125.77 |
| same | meter | 12,173 / 8,617 | 123.09 | 119.15 | 118.12 |
| 0d3c4ea | firewall | 10,974 / 7,545 | 125.61 | 119.30 | 120.93 |
| 0d3c4ea | meter | 12,048 / 8,600 | 126.20 | 125.64 | 122.16 |

Every run has 8 DP16KD, 321 TRELLIS_DPR16X4 and no hold violation. The
worst paths of commit 61ad2a7 were

    firewall seed 1: applied_way_match -> entry_way[3] CE            8.71 ns, 7 levels
    firewall seed 2: sequencer_entry_bit -> u_store.memory ADB10     8.39 ns, 6 levels
    firewall seed 3: age_state -> buffer_insert_data                 8.43 ns, 6 levels
    meter seed 1:    sequencer_entry_bit -> u_store.memory ADB5      9.11 ns, 6 levels
    meter seed 2:    entry_state[10] -> set_busy                     8.33 ns, 8 levels
    meter seed 3:    age_state -> out_fill_way CE                    8.52 ns, 7 levels

Each ran from a state or select register through a decode into a wide
enable, a wide data select or the request store's address. The request
store is block RAM, so its address path ends at the DP16KD address setup
and no address register can be added without a cycle. Commit 80c8533 makes
these selects start at flip-flops:

- A tag-wait flag per entry is registered from the entry's next state, and
  the compare of each entry's set with the read set is registered. The
  read set changes only as the issuer leaves its pick step, and set_busy is
  sampled only in the search step, so the compare of the cycle before gives
  the same flag.
- The sequencer keeps a copy of its queue head, taken at the pick and
  written with the table's head, so the store address is a two-way select
  of flip-flops and the link memory. The handler's read step has its own
  flag.
- The merge flag, the scan's tag-write flag, the allocation's sector number
  and its data selects are registered from their next values.
- The operation register's word, bank and kind follow their sources while
  it is empty, so a load drives only the valid flag.
- A response's way, ways left and free way reach the table a cycle after the
  apply stage, and those fields lost their reset. This also removes the
  engine reset from the entry way register, the path that missed the
  context clock on seed 1 of the full-device run 11c.

The limit then moved to the read issuer's pick, a 16-way select of the
picked entry's set and sector number (8.43 ns, 9 levels on firewall seed
1), and in the meter image to the move's reservation through the room
adder (8.16 ns, 12 levels). Commit 0d3c4ea selects the picked entry's set,
read kind and sector number by an and-or over the decoded pick register,
and compares the room both with and without the move's entry, which then
chooses between the two flags. A one-hot pick register, tried first, put
the decode on the pick itself (entry_read_ready -> read_pick_bit, 8.54 ns,
9 levels on firewall seed 2) and was not kept.

    firewall seed 1: sequencer_state -> sequencer_drain              7.96 ns, 9 levels
    firewall seed 2: read_pick -> wb_search_number                   8.38 ns, 8 levels
    firewall seed 3: entry_state[0] -> wb_search_number              8.27 ns, 9 levels
    meter seed 1:    response_entry -> applied_expected              7.92 ns, 9 levels
    meter seed 2:    buffer_insert -> room_six                       7.96 ns, 13 levels
    meter seed 3:    read_pick -> read_set                           8.19 ns, 8 levels

Every change keeps the unit's behaviour cycle for cycle. The unit test was
run with a monitor (kept outside the repository) that writes every bank
operation, SDRAM command, verdict, record word and the lookup ready of each
cycle, with the fill way of operations other than fill and age left out,
since the bank reads it only for those. The traces of both commits equal
those of commit 61ad2a7 on firewall seeds 1 to 3 and meter seeds 1 and 2.
New assertions compare each registered copy and select with its source.

On commit 0d3c4ea the cold unit test passed on seeds 1 to 6 and the meter
seed, lint was clean, and `make four-state` passed in both images with no
design assertion failure. Its first run failed on the new check of the
sequencer's head copy, because the head of an emptied queue is an unwritten
link, unknown in both the copy and the table, and the check now uses a
case equality. The full test list gave 149 passed and 1 failed.
`restart_write_burst` fails with the same words on commit d5304d9, whose
testbench was built apart for this, so it is listed as a known miss:

    ERROR restart_write_burst: set 4442 way 0 sector 0 beat 0: write-back data 07b0bf7b, model 00000000

## Open after the way search round

After three attempts the target is met on three of six seeds, and the best
worst seed of a tree is 119.30 MHz (firewall seed 2 of commit 0d3c4ea).
The read issuer's pick into the search number and the read set is still
the most frequent limit, at 8.2 to 8.4 ns with about 6.4 ns of routing,
since the 16 entries' sets and states sit across the unit. A pick that
registers the picked entry's set and number would need them formed before
the pick, a cycle ahead of the way writes that now lag the apply stage.
The same logic moves by 5 to 10 MHz on a seed between runs, as in earlier
rounds. The full-device run was not repeated, so the context-clock paths of
run 11c were not checked against these commits. The assertions added here
were not seen to fire on a faulty copy of the unit, and the trace
comparison covered meter seeds 1 and 2 only. The cause of the
`restart_write_burst` failure is open.

## Commit f62a483, dispatch counts the waiting misses

Dispatch now sends a lookup to a bank only while the bank's operations in
flight plus its queued misses are below 8, from a registered flag per bank
(`lookup_open`) that replaces `bank_open` in the dispatch decision. `make
ooc UNIT=cold_unit` (firewall build, router1, speed 8) on a clean clone of
commit f62a483:

| Seed | Fmax (MHz) | Worst path |
|---|---|---|
| 1 | 124.80 (miss) | 8.01 ns, write-back buffer `free_slot` into itself, 14 levels |
| 2 | 127.19 | 7.86 ns, `read_pick` into `wb_search_number` |
| 3 | 133.98 | 7.46 ns, `read_pick` into `wb_search_number` |

Hold is met on every seed. The new flag is on no seed's worst path. Seed 1
misses the 125 MHz margin target by 0.2 MHz, in the write-back buffer's
free-slot pick, which the change did not touch. The meter build was not run.
