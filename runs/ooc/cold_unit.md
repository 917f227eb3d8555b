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
