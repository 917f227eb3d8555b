# Coherence model runs

Both Murphi models of the coherence chapter are run by `model/murphi/run.sh` with rumur v2025.02.02 (Debian), the verifier compiled with `cc -O2 -mcx16` and run on two threads. Build output goes to `/var/cache/elkton-ct/model/`. A fault is put back with `FAULT=name model/murphi/run.sh`.

## Keys that share a low tag

The message model now gives its two requested keys one low tag. The tag sector holds the validity and the low tag of each way, sector 0 carries the key, and a miss reads sector 0 of each valid way with its low tag, lowest first, until one carries its key. An allocation places sector 0 and the zero totals in the write-back buffer in the step that sends its tag write. The third connection keeps another low tag. Two checks were added to the update and the settle: a request is evaluated only on a hot entry that carries its key while the key has a context, and it is settled or refused for a full set only while its key has none. The model is that of commit 5b1d427, and the figures below are from `make model BUILD=/var/cache/elkton-ct/hb-murphi` on commit 6abff58, which took 16 min 7 s. The machine was shared, with a load average near 40 on 15 cores during the run.

| Model, configuration | States before | States now | Time now | Result |
|---|---|---|---|---|
| messages, misses | 226,495 | 1,549,265 | 33 s | pass |
| messages, aging | 2,186,024 | 6,586,320 | 157 s | pass |
| messages, aging-twice | 3,183,738 | 8,163,129 | 149 s | pass |
| messages, totals | 2,884,526 | 5,868,386 | 93 s | pass |
| messages, meter-moves | 5,326,150 | 5,801,256 | 193 s | pass |
| messages, meter-records | 3,873,680 | 6,101,650 | 171 s | pass |
| messages, meter-aging | 322,242 | 657,310 | 11 s | pass |
| pipeline, bank | 403,262 | 403,262 | 17 s | pass |
| pipeline, bank-long (no liveness) | 3,718,717 | 3,718,717 | 33 s | pass |

No configuration was cut down. The counts grew because every miss of a key with a way now takes one or two more steps, and because the start state with no contexts holds the third connection's key in both hot sectors instead of key 0's. Three new cover properties are reached. In misses both keys search the set at once (hit 1,160 times) and a search passes the other key's way and finds its own (hit 14,930 times). In aging and aging-twice a way freed by aging is allocated by the other key and then searched by the freed key (hit 62,338 and 493,734 times).

### Counterexamples

`FAULT=lowest_way_only model/murphi/run.sh` ends the search at the lowest way with the low tag. Every message configuration fails on the settle check (misses after 867 states):

```
messages  misses              867 states     0s  FAIL assertion: request settled although its key has a context
messages  meter-aging         280 states     0s  FAIL assertion: request settled although its key has a context
```

The trace starts with key 0 hot and dirty in way 0 and key 1 in way 1. A request of key 1 misses and reads the tag sector, in which both ways carry its low tag. It reads sector 0 of way 0, which carries key 0, and the search stops there, so the request is settled as if key 1 had no context while way 1 holds it.

`FAULT=no_hot_write model/murphi/run.sh` leaves sector 0 out of the allocation. It passes misses and meter-moves, which have no aging, so that sector 0 of a fresh way holds a cleared sector until the new context's first eviction. It also passes meter-aging, which has a single request, while the counterexample needs one key to allocate and the other to return. The other four configurations fail on ownership:

```
messages  misses           241295 states     4s  pass
messages  aging            769673 states     7s  FAIL invariant "fetching miss backed by its own way" failed
messages  aging-twice      314449 states     3s  FAIL invariant "fetching miss backed by its own way" failed
messages  totals           221202 states     2s  FAIL invariant "fetching miss backed by its own way" failed
messages  meter-moves     5759392 states   170s  pass
messages  meter-records     567575 states     9s  FAIL invariant "fetching miss backed by its own way" failed
messages  meter-aging      323130 states     6s  pass
```

The trace starts from the full set (way 0 key 1, way 1 the third connection, both idle past their timeout). A request of key 0 that may allocate and one of key 1 both miss and wait in tag-ready. The scan takes the set, reads sector 0 of way 0, finds key 1 expired and frees way 0. Key 0 reads the tag sector and allocates way 0, writing its tag sector but not sector 0. Key 1 then reads the tag sector, finds way 0 with its low tag, reads sector 0, which still holds key 1's freed context, and takes way 0 as its own while key 0 owns it.

The twelve earlier faults of the message model were run again on the new model, each only in the configuration of its first failure in the table of faults below, and each still fails on the same property, within 1 s. The pipeline faults were not run again, because the pipeline model did not change.

### Cases

Each counterexample is a top-level case on the pair of `vlan_tag_bits_pair` (k100 and k3, mixed keys equal in bits 104:0). No key generator was written. `CASES="model_search_past_other_way model_freed_way_other_key" BUILD_DIR=/var/cache/elkton-ct/hb-murphi tests/run_tests.sh` (with `TEST_JOBS=1`) gave 59 passed, 0 failed.

| Case | Model fault | What it does | Time |
|---|---|---|---|
| model_search_past_other_way | lowest_way_only | k100 in way 0, k3 in way 1, k3 misses with k100's sector in way 0, then both miss at once behind a third connection on the hot entry (miss table peak 2) | 9 s |
| model_freed_way_other_key | no_hot_write | k100 takes way 0 and is flushed, the scan frees it, k3 allocates way 0, and k100's ack misses while k3 is still hot | 48 s |

Each case was also run once on a copy of the RTL with its fault planted in `rtl/ctx/cold_unit.sv`, built outside the checkout. With the search's ways left cleared after the first way, model_search_past_other_way fails at the first miss of k3 (design verdict reason 5, reference 0) and later with table-full verdicts. With the first allocation step writing sector 2 instead of sector 0, model_freed_way_other_key gives the same verdicts as the reference and fails the flush compare:

```
ERROR model_freed_way_other_key: set 5e12 way 0 sector 0 beat 0: SDRAM a6093c96, model 26093c96
model_freed_way_other_key: image compare 170 sectors, 3 differ, 0 of them only by a creation time one second early
```

### Open

The model has two ways, so four keys on one low tag and a fifth key that finds their set full are checked only by top-level cases. The meter configurations do not turn on the new cover properties, and the meter image has no case of either counterexample. The pipeline model is unchanged, since it has no tag sector. The times above were taken on a loaded machine, with a scratch testbench build beside the run during its first half.

## Runs with whole-key tags

The figures of this section were taken with whole-key tags, before the low-tag search.

All nine configurations pass. Each run has a limit of 300 s. `make model` took 10 min 18 s in all, about a third of it compiling the generated C.

| Model, configuration | States | Time | Result |
|---|---|---|---|
| messages, misses | 226,495 | 4 s | pass |
| messages, aging | 2,186,024 | 43 s | pass |
| messages, aging-twice | 3,183,738 | 45 s | pass |
| messages, totals | 2,884,526 | 37 s | pass |
| messages, meter-moves | 5,326,150 | 170 s | pass |
| messages, meter-records | 3,873,680 | 103 s | pass |
| messages, meter-aging | 322,242 | 6 s | pass |
| pipeline, bank | 403,262 | 22 s | pass |
| pipeline, bank-long (no liveness) | 3,718,717 | 38 s | pass |

```
messages  meter-moves     5326150 states   170s  pass
messages  meter-records    3873680 states   103s  pass
messages  meter-aging      322242 states     6s  pass
pipeline  bank             403262 states    22s  pass
```

## Message model, meter configurations

The meter configurations (`METER=true`) model the bank's move register, the ordered moves of the cold-tier unit, the key sector, the record reads ahead of the aging tag write and a record queue of one place with a host that may stop draining. Every configuration passes, and no counterexample was found in the design as specified. The cover properties of each configuration were all reached, for example in meter-moves:

```
	cover "move in flight while its context is written back" hit 316776 times
	cover "second move queued behind a move whose context was refetched" hit 11610 times
	cover "second move sums from the buffer after a refetch" hit 29250 times
```

A cover that is never reached fails the run (rumur counts it as an error), and `run.sh` reports it as `cover "..." not reached`. This was seen on a trial configuration with one aging pass, where the full-queue scenario needs two, which failed with exit code 1 and "record queue full, host stopped, a miss of the set goes on" not hit.

The first version of the key sector changed the state counts of the firewall configurations (aging 2,186,024 to 2,198,519, aging-twice 3,183,738 to 3,231,504, totals 2,884,526 to 2,896,756), because the key sector of a freed way kept apart states that had been equal. Key sectors are now defined only with `METER`, and the firewall configurations give their earlier counts.

Two larger meter configurations were cut down. With one request on each port, one move and two aging passes, the run passed 10.9 million states at 281 s, and with two requests on port 0, two moves and two aging passes it passed 11.6 million at 299 s, both stopped by the 300 s limit. Aging is therefore checked against moves with one request (meter-aging) and with two ports without moves (meter-records).

| Run | States | Time | Result |
|---|---|---|---|
| meter, 1 + 1 requests, two passes, one move | over 10,900,000 | 300 s | stopped |
| meter, 2 + 0 requests, two passes, two moves | over 11,600,000 | 300 s | stopped |
| meter, 1 + 1 requests, one pass, one move | 3,963,754 | 97 s | cover of the full queue not reached |

The first run of the `record_after_tag_write` fault failed on the count invariant instead of the record check, because the invariant still counted the aged key by the copy that the scan had read after the scan had released the set and the key had been allocated again. The invariant now uses that copy only while the scan holds the set, and the fault fails on the record check.

## Message model, deadlock on the return queue

The first complete run of the message model stopped on a deadlock after 5,823,916 states in 7 s. In the last state the response queue was full. Its head was the sector-2 data of a totals move, which waited for a free write-back entry, and the three responses behind it were write-done tokens that would have freed one.

```
The following is the error trace for the error:

	deadlock
...
move[0].state T_READ
responses[0].kind TOTALS_DATA
responses[1].kind WRITE_DONE
write_back_length 4
```

The fix is that a totals move reserves its write-back entry when it issues its read, so read data never waits for buffer room. The RTL has a separate token FIFO, so there the same wait would block the read FIFO and every later read rather than the tokens, and the reservation is kept for that reason. The rule is in the coherence chapter.

## Message model, state space over the limit

With all features in one run (two requests on each port, two aging passes, two totals moves, queues of four) the model passed 25 million states after 280 s with millions still queued, and with three requests it reached about 20 million. Three changes brought it down. The SDRAM command queue, which is served in any order, is kept sorted. The install and the replay of the head of its queue are one step, which is what the bank sees because the sequencer sends them back to back. The features are checked in four configurations of at most three requests. The liveness proof is the slow part of each run, about half of its time.

| Run | States | Time | Result |
|---|---|---|---|
| all features, 2 + 2 requests | over 25,000,000 | over 280 s | stopped |
| all features, 2 + 1 requests, queues of 3 | over 25,000,000 | over 280 s | stopped |
| aging, 2 + 1 requests, before the install step was merged | about 10,100,000 | 115 s exploring, liveness unfinished | stopped |
| aging, 2 + 1 requests, final | 2,186,024 | 37 s | pass |

## Message model, allocation hidden behind the tag read

Planting the `no_stale_mark` fault first passed in every configuration. The model allocated in the same step as the tag data arrived, so no other tag read of the set could come between the read and the allocation. In the cold-tier unit the allocation is a later step of the sequencer. After the allocation was made a separate step, the fault fails in every configuration (25,150 states in the misses configuration, "fetching miss backed by its own way") and the design still passes.

## Pipeline model, parking before an earlier miss

The first pipeline model, which still parked at dispatch from the miss table alone, failed the per-port order check after 47,511 states. Port 0 sent two frames of a missing key one cycle apart. The first one's miss created the entry while the second was being compared, so the second was parked at dispatch and the first joined the queue behind it when its own miss came back. The cold-tier chapter solves this by inserting such a racing miss at the bank tail, and the pipeline model was rewritten to the hot-tier and cold-tier chapters (eight stages, interlock in stage 0, miss handler, fence, sequencer). The old behaviour is the `racing_miss_at_tail` fault.

## Pipeline model, racing lookup behind the fence

The rewritten model failed after 65,516 states on the assertion that no miss joins a key whose replay has begun.

```
	Assertion failed: .../pipeline.m:318.5-82: miss joins a key whose replay has begun
```

A request of the key was compared before the miss entry existed and waited in the placement register while the sequencer started the entry. The fence of the cold-tier chapter covers only operations already sent to the bank, so the request was sent after the fence had opened, missed, and reached the miss handler during the replay. The fix is that the fence also covers the request in the placement register. This is the `fence_without_dispatch` fault, and it is a change to the cold-tier unit as now written.

Two model errors were fixed on the way. A fill lost its hot sector when the entry was released at its last replay, because the model read the sector from the entry at stage 2 instead of carrying it with OP_FILL. The long configuration overflowed the model's miss queue of four with five requests, and the queue was sized to the request count.

## Faults put back

Every fault fails at least one configuration. A fault that passes a configuration is one that needs a feature the configuration leaves out. With two threads the first error found, and its state count, can differ between runs of one fault.

| Fault | Model | First failure | Property |
|---|---|---|---|
| wb_released_at_issue | messages | misses, "context count differs after the flush" | data |
| park_ends_at_install | messages | misses, "per-port order" | order |
| aging_check_apart | messages | aging, "hot entry backed by its own way" | ownership |
| aging_beside_miss | messages | aging, "fetching miss backed by its own way" | ownership |
| settle_head_only | messages | misses, deadlock | deadlock |
| no_stale_mark | messages | misses, "fetching miss backed by its own way" | ownership |
| aging_beside_move | messages | aging-twice, "totals move backed by its own way"; meter-aging, "record carries other totals than its flow's" | ownership |
| move_mark_in_hot_sector | messages | meter-moves, "no move mark without its move" | ownership |
| move_reads_sdram | messages | meter-moves, "every count held exactly once" | data |
| flush_beside_move | messages | meter-moves, "context count differs after the flush" | data |
| record_after_tag_write | messages | meter-records and meter-aging, "record carries other totals than its flow's" | data |
| scan_with_full_queue | messages | meter-records and meter-aging, deadlock | deadlock |
| lowest_way_only | messages | misses, "request settled although its key has a context" | data |
| no_hot_write | messages | aging, aging-twice, totals and meter-records, "fetching miss backed by its own way" | ownership |
| write_stage_unchecked | pipeline | bank, "update lost or applied twice" | data |
| short_history | pipeline | bank, "update lost or applied twice" | data |
| short_interlock | pipeline | bank, "update lost or applied twice" | data |
| victim_at_miss | pipeline | bank, "newest copy of every context holds every update" | data |
| park_ends_at_fill | pipeline | bank, "per-port order" | order |
| racing_miss_at_tail | pipeline | bank, "per-port order" | order |
| no_fence | pipeline | bank, "miss joins a key whose replay has begun" | order |
| fence_without_dispatch | pipeline | bank, "miss joins a key whose replay has begun" (one earlier run stopped first on "fill over its own key") | order |
| replay_count_at_fill | pipeline | bank, liveness "every request answered" | deadlock |

Each meter fault was run with `FAULT=name model/murphi/run.sh`:

```
## move_mark_in_hot_sector
messages  meter-moves       12072 states     0s  FAIL invariant "no move mark without its move" failed
## move_reads_sdram
messages  meter-moves        6914 states     1s  FAIL invariant "every count held exactly once" failed
## flush_beside_move
messages  meter-moves        4361 states     0s  FAIL assertion: context count differs after the flush
## record_after_tag_write
messages  meter-records      13966 states     0s  FAIL assertion: record carries other totals than its flow's
messages  meter-aging        3668 states     0s  FAIL assertion: record carries other totals than its flow's
## scan_with_full_queue
messages  meter-records      53785 states     1s  FAIL deadlock
messages  meter-aging       11237 states     0s  FAIL deadlock
## aging_beside_move
messages  meter-aging        1535 states     0s  FAIL assertion: record carries other totals than its flow's
```

```
## settle_head_only
messages  misses             5304 states     1s  FAIL deadlock
## replay_count_at_fill
pipeline  bank             408953 states    25s  FAIL liveness "every request answered"
pipeline  bank-long       3857935 states    41s  pass
```

The last line passes because bank-long does not check liveness. The script itself was seen to fail with a missing tool (rumur left off the path, exit 2), with a model that rumur could not translate (the fault constant declared after its first use, exit 1) and with a model that has its constants but no start state, which before the check on the state count passed with zero states and now fails with "no states explored".

## Not checked

The time-out path was exercised with `MODEL_TIME_LIMIT=2`, which fails every configuration with "time-out after 2s", not by a run over 300 s. The models leave out what the coherence chapter lists. The meter configurations check the message order of the specification, not meter RTL, which is not built, so their scenarios (the move against a write-back and a refetch, the record read against a new allocation, the full record queue) are still to be written as the top-level cases that design review rows R41 to R43 name. The meter faults pass the firewall configurations, which do not turn on the meter. The timing of `make model` was taken with the fault runs beside it on the same machine. The aging, totals-move and settle behaviour of the top-level cases in `tests/cases/model_*.case` has not been run because the aging and meter RTL does not exist yet.
