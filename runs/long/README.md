# Full-load Verilator runs

## Special tags beside the 802.1Q ones, runs of commit 2456fa4

The runs were made on commit 2456fa4. The two top-level builds (firewall
and meter image) were made in `/var/cache/elkton-ct/hb-loadcov/iter` with
the Verilator command of `tests/run_tests.sh`, one job each, from commit
7307d1e, which differs from 2456fa4 only in the verification chapter. Then
`make long BUILD=/var/cache/elkton-ct/hb-loadcov/iter` ran, and after it
`make long IMAGE=meter BUILD=/var/cache/elkton-ct/hb-loadcov/iter`. The two
ran one after the other and not side by side, because together they are
seven simulations of one core each, and because both lock the same build
folder. The firewall runs took 547 s, 585 s and 602 s side by
side, and the meter runs 727 s, 739 s, 751 s and 799 s, on a machine busy
with other jobs.

The whole test list, `BUILD_DIR=/var/cache/elkton-ct/hb-loadcov TEST_JOBS=3
tests/run_tests.sh` on commit 9b573d9 (the same stimulus and harness, with
the two cases of the coverage run 4 record), ended `150 passed, 0 failed`
with the two known misses `vlan_tag_bits_pair` and
`meter_vlan_tag_bits_pair`, in about 26 min. `make lint` was clean on the
same commit.

Four of every eight flow indices are tagged as before, now on VLAN IDs 10,
4095, 100, 2000 and 4094 in turn. The reverse frames of an untagged flow of
odd index carry a priority tag (VLAN ID 0, PCP 1 to 7), which keys as
untagged and meets the context that the forward frames opened. In the
paired and overload patterns one forward frame in eight carries an 0x88A8
tag alone, and one reverse frame in eight carries two tags (0x88A8 before
0x8100, or 0x8100 twice). These are class 1, take no context, and each of
them that is not a giant must get a POLICY bit 1 verdict (reason 6), counted
exactly by the script. A minimum frame with two tags has no data and is 66
bytes long. In `long_long_frames` the long frames of flows 7 and 23 carry
VLAN IDs 2000 and 4095, flows 15 and 31 send untagged 1,518-byte frames one
way and priority-tagged 1,522-byte frames the other, and four of their
frames are class 1, one on each port: an 0x88A8 frame of 1,518 bytes and a
frame with two 0x8100 tags of 1,522 bytes (1,456 bytes of data, the longest
of each kind that is not a giant), an 0x88A8 frame of 1,522 bytes and a
frame with two 0x8100 tags of 1,526 bytes (1,460 bytes of data).

A double-tagged frame with the full 1,460 bytes of data is 1,526 bytes
long. The receive outcome table of the port data path chapter makes it a
giant, because a frame whose first type is 0x8100 may have at most 1,522
bytes, and the 0x88A8 frame of 1,522 bytes is a giant by the same table,
whose limit for any other first type is 1,518 bytes. A giant is dropped,
counted in counter 3 and never leaves, and the 20 us bar of the
verification chapter applies to the frames that leave. So no crossing is
measured for these frames. They are held instead to the harness's check
that every frame leaving a port is a good frame of its partner, and to the
compare of counter 3 at the end of the run. Both held in every run.

| Firewall image | long_min_frames | long_long_frames | long_allocation |
|---|---|---|---|
| result | PASS | PASS | PASS |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,534, 57,534, 57,534 | 120,372, 120,372, 120,268 |
| giants sent, dropped and counted | none | 450 | none |
| class 1 verdicts (reason 6), expected and given | 7,456 | 4,050 | 4,680 |
| dropped, by reason | none | none | 104 miss-full, in the phase that drops |
| policy verdicts | none | 12 miss-full, 7 deadline (564 cycles after the request), all at the SDRAM hold and passed | none while allocating, 140 miss-full passed, then 104 miss-full dropped |
| SDRAM, from the connections open to the end | 288.7 MB/s | 140.9 MB/s | 89.9 MB/s allocating, 373.4 and 373.0 MB/s overloaded |
| miss-table peak (bound 7) | 7 | 7 | 3 allocating, 7 overloaded |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 80,325 sectors equal |

| Meter image | meter_long_min_frames | meter_long_long_frames | meter_long_allocation | meter_long_allocation_slow_host |
|---|---|---|---|---|
| result | PASS | PASS | PASS | PASS |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,534, 57,534, 57,534 | 120,372, 120,372, 119,889 | 120,372, 120,372, 120,269 |
| giants sent, dropped and counted | none | 450 | none | none |
| class 1 verdicts (reason 6), expected and given | 7,456 | 4,050 | 4,680 | 4,680 |
| verdicts other than class 1 | 112,224 green | 53,465 green, 12 miss-full and 7 deadline (564 cycles), all at the SDRAM hold | 114,623 green, 586 miss-full passed, then 483 miss-full dropped | 115,404 green, 185 miss-full passed, then 103 miss-full dropped |
| SDRAM, from the connections open to the end | 288.7 MB/s | 140.9 MB/s | 106.9 MB/s allocating, 376.9 and 375.9 MB/s overloaded | 105.8 MB/s allocating, 369.3 and 369.2 MB/s overloaded |
| flow records queued, read and compared, popped | 0 | 0 | 1,032, 1,032, 1,032 | 404, 404, 404 |
| RECORD_HOLD at the end (cycles) | 0 | 0 | 0 | 894,998 |
| contexts compared as splits of their totals | 548 | 548 | 18,900 | 18,900 |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 80,325 sectors equal | 80,325 sectors equal |

The frames offered after the first mark, by kind of tag, are the same in
both images.

| Kind | long_min_frames | long_long_frames | long_allocation |
|---|---:|---:|---:|
| untagged | 42,872 | 20,250 | 48,874 |
| 0x8100, VLAN ID 1 to 4094 | 45,668 | 22,050 | 45,452 |
| 0x8100, VLAN ID 0 (priority tag) | 13,048 | 5,850 | 8,564 |
| 0x8100, VLAN ID 4095 | 10,252 | 4,950 | 11,986 |
| 0x88A8 alone | 3,728 | 2,250, 225 of them giants | 1,872 |
| 0x88A8 then 0x8100 | 1,864 | 900 | 1,404 |
| 0x8100 then 0x8100 | 1,864 | 1,350, 225 of them giants | 1,404 |
| all | 119,296 | 57,600 | 119,556 |

After the mark, the four ports were offered 3,996.6 Mb/s in both
minimum-frame runs and 3,996.9 Mb/s in both long-frame runs. The
allocation runs were offered 3,994.7 Mb/s (firewall), 3,988.7 Mb/s (meter)
and 3,986.5 Mb/s (meter, slow host), as their phases end with a drain. In
`long_long_frames` the egress forwarded 3,720.4 Mb/s, since the 450 giants
do not leave.

The crossing of each kind and length in `long_long_frames`, worst, 99.9th
percentile and median, against the limit of 20 us:

| Frames | Count | Firewall image | Meter image |
|---|---:|---|---|
| untagged, 1,518 bytes | 450 | 14.05, 14.05, 13.61 us | 13.99, 13.99, 13.62 us |
| 0x88A8, 1,518 bytes | 225 | 13.73, 13.73, 13.33 us | 13.69, 13.69, 13.33 us |
| 0x8100, VLAN ID 1 to 4094, 1,522 bytes | 900 | 14.05, 14.05, 13.63 us | 14.05, 14.05, 13.63 us |
| 0x8100, VLAN ID 0, 1,522 bytes | 450 | 13.82, 13.82, 12.69 us | 13.81, 13.81, 12.69 us |
| 0x8100, VLAN ID 4095, 1,522 bytes | 900 | 14.19, 14.19, 13.58 us | 14.19, 14.19, 13.58 us |
| 0x8100 then 0x8100, 1,522 bytes | 225 | 13.53, 13.53, 12.52 us | 13.58, 13.58, 12.52 us |
| 0x88A8, 1,522 bytes, and 0x8100 then 0x8100, 1,526 bytes | 225 each | giants, dropped and counted, none left | the same |

    long_long_frames: 1522-byte 0x8100 VLAN 4095 crossings over 900 frames: worst 14193 ns, 99.9th percentile 14193 ns, median 13577 ns, limit 20000 ns
    long_long_frames: 1522-byte 0x8100 then 0x8100 crossings over 225 frames: worst 13528 ns, 99.9th percentile 13528 ns, median 12519 ns, limit 20000 ns
    long_long_frames: after the mark, 1350 frames offered 0x8100 then 0x8100, 225 of them giants
    long_long_frames: verdicts of the step checked at line 724: 0:53465 6:4050 7:12 8:7
    meter_long_long_frames: 1518-byte 0x88A8 crossings over 225 frames: worst 13692 ns, 99.9th percentile 13692 ns, median 13330 ns, limit 20000 ns
    meter_long_allocation: image compare 80325 sectors, 0 differ, 0 of them only by a creation time one second early

| Figure | Firewall, 802.1Q only (commit 56ef713) | Firewall, special tags | Meter, 802.1Q only (commit 56ef713) | Meter, special tags |
|---|---|---|---|---|
| SDRAM at minimum frames | 288.7 MB/s | 288.7 MB/s | 288.7 MB/s | 288.7 MB/s |
| worst 1,518-byte untagged crossing | 14.22 us over 1,800 frames | 14.05 us over 450 frames | 14.53 us over 1,800 frames | 13.99 us over 450 frames |
| worst 1,522-byte crossing with one 0x8100 tag | 14.22 us over 1,800 frames | 14.19 us over 2,250 frames | 14.43 us over 1,800 frames | 14.19 us over 2,250 frames |
| policy verdicts at the SDRAM hold | 22 miss-full, 14 deadline | 12 miss-full, 7 deadline | 20 miss-full, 14 deadline | 12 miss-full, 7 deadline |
| SDRAM overloaded | 385.7 and 385.6 MB/s | 373.4 and 373.0 MB/s | 386.1 and 384.7 MB/s | 376.9 and 375.9 MB/s |
| miss-full verdicts overloaded, passed and dropped | 1,269 and 1,202 | 140 and 104 | 1,376 and 1,325 | 586 and 483 |
| sectors compared in the allocation run | 80,189 | 80,325 | 80,189 | 80,325 |

The class 1 frames take no lookup, so 20 of the 256 frames of an overload
repeat no longer look up, and the SDRAM carried 9 to 12 MB/s less while
overloaded. The miss-full verdicts fell to about a tenth in the firewall
image and to two fifths in the meter image. The cause of a fall that large
was not traced. At the SDRAM hold the policy verdicts came from ports 0
and 2 alone. Ports 1 and 3 send the longer frames with two tags, which make
their repeats 128 and 96 ns longer than 89,600 ns, so at the middle repeat
they run 14 and 11 us behind the period. That is the likely reason that the
hold no longer meets the first frames of their middle repeat, but the
split by port of the earlier runs was not looked up to confirm it.

### Checks seen to fail

| Check | Input | Result |
|---|---|---|
| exact count of class 1 verdicts | the 1 ms `long_min_frames` case of this stimulus with the expected count lowered from 384 to 383 | `line 721: 384 verdicts with reason 6, expected 383`, FAIL |

### What was not checked

* The SDRAM hold of `long_long_frames` no longer catches the middle repeat
  of ports 1 and 3, as above. Keeping those ports on the 89,600 ns period
  (for example, double-tagged minimum frames cut to 64 bytes) was not tried.
* The allocation phase of the allocation runs carries priority tags and
  VLAN ID 4095 through its flows, but no class 1 frames. Those are only in
  the overload phases.
* The giants were judged by the counter 3 compare and the egress check, as
  the specification sets, and no crossing of them exists to report.
* The worst frames of each kind were not traced, and the crossing is not
  reported per link.

## Both images with tagged traffic, runs of commit 56ef713

The runs were made on commit 56ef713, the first with the VLAN ID in the key
of both images (commit 1b2469e) and tagged frames in the full-load
stimulus. The two top-level builds of `tests/run_tests.sh` (firewall and
meter image, the same Verilator command, two jobs each) were made alone in
the build folder, and `make long` and then `make long IMAGE=meter` ran
there. The 67 design cases and `bench_loopback` ran on the same builds,
three at a time outside `tests/run_tests.sh`, and all passed. The unit
runners, which do not use the harness, were not run.
The firewall runs took 411 s, 400 s and 444 s side by side and the meter
runs 401 s, 391 s and 478 s, on a machine busy with other jobs.

Half the connections of every family carry an 802.1Q tag, four of every
eight flow indices, on VLAN IDs 10, 100, 2000 and 4094 in turn. The VLAN
ID is given on the flow line, so both directions of a connection carry it,
and a shadow takes its flow's VLAN ID and is found on the tagged key. A
tagged minimum frame carries 2 bytes of data against 6 untagged, so every
short frame is 64 bytes long and the line rate of the earlier runs holds.
Of the four long frames in each `long_long_frames` repeat of a port, flows
7 and 23 send tagged 1,522-byte frames and flows 15 and 31 untagged
1,518-byte frames, all with 1,460 bytes of data. A repeat takes 89,600 ns,
64 ns more than before, and the 8 us `sdram_hold` is placed on that period.
The rest of the stimulus is that of the runs of commit f0b7942. The case
files of both commits were compared line by line with the VLAN IDs taken
out and the tagged minimum frames' 2 bytes of data read as 6, and only the
wait before the hold differs. The harness reports
the 1,522-byte tagged crossing beside the 1,518-byte one and counts the
tagged frames offered after the first mark.

| Firewall image | long_min_frames | long_long_frames | long_allocation |
|---|---|---|---|
| result | PASS | PASS | PASS |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,984, 57,984, 57,984 | 120,372, 120,372, 119,170 |
| tagged frames offered after the mark | 59,648 of 119,296 | 28,800 of 57,600 | 59,778 of 119,556 |
| dropped, by reason | none | none | 1,202 miss-full, in the phase that drops |
| policy verdicts | none | 22 miss-full, 14 deadline (564 cycles after the request), all at the SDRAM hold and passed | none while allocating, 1,269 miss-full passed, then 1,202 miss-full dropped, no deadline verdict |
| SDRAM, from the connections open to the end | 288.7 MB/s (286 planned, 350 available) | 140.0 MB/s | 90.3 MB/s allocating, 385.7 and 385.6 MB/s overloaded |
| miss-table peak (bound 7) | 5 | 7 | 4 allocating, 7 overloaded |
| 1,518-byte crossing | | worst 14.22 us, 99.9th percentile 14.22 us, median 13.76 us, 1,800 frames | |
| 1,522-byte tagged crossing | | worst 14.22 us, 99.9th percentile 14.20 us, median 13.64 us, 1,800 frames | |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 80,189 sectors equal |

| Meter image | meter_long_min_frames | meter_long_long_frames | meter_long_allocation |
|---|---|---|---|
| result | PASS | PASS | PASS |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,984, 57,984, 57,984 | 120,372, 120,372, 119,047 |
| tagged frames offered after the mark | 59,648 of 119,296 | 28,800 of 57,600 | 59,778 of 119,556 |
| dropped, by reason | none | none | 1,325 miss-full, in the phase that drops |
| verdicts | 119,680 green | 57,950 green, 20 miss-full and 14 deadline (564 cycles), all at the SDRAM hold | 117,671 green, none while allocating, 1,376 miss-full passed, then 1,325 miss-full dropped |
| SDRAM, from the connections open to the end | 288.7 MB/s (286 planned, 350 available) | 140.0 MB/s | 92.5 MB/s allocating, 386.1 and 384.7 MB/s overloaded |
| miss-table peak (bound 7) | 5 | 7 | 4 allocating, 7 overloaded |
| 1,518-byte crossing | | worst 14.53 us, 99.9th percentile 14.47 us, median 13.76 us, 1,800 frames | |
| 1,522-byte tagged crossing | | worst 14.43 us, 99.9th percentile 14.38 us, median 13.64 us, 1,800 frames | |
| aging and flow records | none expired | none expired | 266 contexts freed, 266 records queued and drained, RECORD_STATUS and RECORD_HOLD 0 at the end |
| contexts compared as splits of their totals | 548 | 548 | 18,868 |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 80,189 sectors equal |

    long_long_frames: 1518-byte crossings over 1800 frames: worst 14220 ns, 99.9th percentile 14216 ns, median 13763 ns, limit 20000 ns
    long_long_frames: 1522-byte tagged crossings over 1800 frames: worst 14220 ns, 99.9th percentile 14197 ns, median 13641 ns, limit 20000 ns
    long_long_frames: after the mark, offered 3999.6 Mb/s over 20161.9 us, forwarded 3997.5 Mb/s over 20172.7 us, 28800 of 57600 frames offered tagged
    long_min_frames: sdram 121999 reads, 60553 writes, 1447 refreshes, 288.7 MB/s while frames arrived (286 planned)
    meter_long_long_frames: 1518-byte crossings over 1800 frames: worst 14527 ns, 99.9th percentile 14472 ns, median 13763 ns, limit 20000 ns
    meter_long_long_frames: 1522-byte tagged crossings over 1800 frames: worst 14433 ns, 99.9th percentile 14377 ns, median 13642 ns, limit 20000 ns
    meter_long_min_frames: sdram 121974 reads, 60553 writes, 1448 refreshes, 288.7 MB/s while frames arrived (286 planned)
    meter_long_allocation: phase from 13601628 to 18637788 ns, sdram 386.1 MB/s, miss table peak 7 entries
    meter_long_allocation: image compare 80189 sectors, 0 differ, 0 of them only by a creation time one second early

With half the frames tagged, half the lookups still miss with a dirty
victim. The SDRAM carried 288.7 MB/s in both images, as in the untagged
runs, which it would not if the shadows of the tagged flows missed their
hot entries. The tagged 1,522-byte frames are 32 ns longer to receive, yet
their median crossing is 0.12 us below that of the untagged 1,518-byte
frames. The two lengths sit at different places of the repeat, and the
cause was not traced further.

| Figure | Firewall, untagged (commit 24a64f3) | Firewall, tagged | Meter, untagged (commit f0b7942) | Meter, tagged |
|---|---|---|---|---|
| SDRAM at minimum frames | 288.7 MB/s | 288.7 MB/s | 288.7 MB/s | 288.7 MB/s |
| worst 1,518-byte crossing, 99.9th percentile | 14.39 and 14.22 us over 3,600 frames | 14.22 and 14.22 us over 1,800 frames | 14.43 and 14.36 us over 3,600 frames | 14.53 and 14.47 us over 1,800 frames |
| worst 1,522-byte tagged crossing, 99.9th percentile | not sent | 14.22 and 14.20 us over 1,800 frames | not sent | 14.43 and 14.38 us over 1,800 frames |
| policy verdicts at the SDRAM hold | 22 miss-full, 14 deadline | 22 miss-full, 14 deadline | 22 miss-full, 14 deadline | 20 miss-full, 14 deadline |
| SDRAM overloaded | 379.4 and 379.6 MB/s | 385.7 and 385.6 MB/s | 380.3 and 379.8 MB/s | 386.1 and 384.7 MB/s |
| miss-full verdicts overloaded, passed and dropped | 1,414 and 1,359 | 1,269 and 1,202 | 1,518 and 1,452 | 1,376 and 1,325 |
| sectors compared in the allocation run | 81,906 | 80,189 | 81,906 | 80,189 |

The untagged runs were made on earlier RTL, before the VLAN ID entered the
key (commit 1b2469e) and before the later changes to the context core,
cold-tier unit, parser and egress, so the table compares stimulus and
design together. Their passed miss-full verdicts are the totals of their
records less the drops. The allocation runs
compare 1,717 fewer sectors. Their 5,232 keys fall in 4,710 sets when half
are tagged and in 4,811 sets untagged, counted with the reference model's
`make_key`, `mix` and `set_of` outside the testbench, and every set holds a
tag sector and 16 context sectors.

### Checks seen to fail

| Check | Input | Result |
|---|---|---|
| 20 us crossing of a tagged 1,522-byte frame | `long_long_frames` at 1 ms in a scratch copy of the harness whose crossing limit was lowered to 14,100 ns | `line 490: 1522-byte tagged frame crossed in 14103 ns`, FAIL (the message still names the limit of 20,000 ns, since only the compare was changed) |

### What was not checked

* The tags of the full-load runs are 0x8100 tags with VLAN IDs from 10 to
  4094. Priority tags (VLAN ID 0), VLAN ID 4095, 0x88A8 and double tags
  are covered by the short cases only.
* No connection in the full-load runs carries two VLAN IDs, so one five-tuple
  on two VLANs at load was not run.
* The worst frames of each length were not traced, and the crossing is not
  reported per link.
* `make test` was not run as such on commit 56ef713, and neither were the
  netlist smoke test and coverage, which also build the harness.
## Meter image, records drained while the scan runs, runs of commit e337f0d

`make test` with two cases and then `make long IMAGE=meter` in the same
build folder on commit e337f0d, then
`tests/run_long.sh 20 meter_long_min_frames_slow_host meter_long_long_frames_slow_host`
in that folder. The RTL is that of commit 73b23c6. The four runs of
`make long` took 391 s, 382 s, 429 s and 491 s side by side, and the two
slow-host runs 367 s and 369 s side by side. The whole `make test` in the
same folder on commit 3b04017, which differs from e337f0d in the run
record, the documents, a comment of one case and the place of the
harness's drain functions, ended `122 passed, 0 failed` with one known miss
(`osc_stop`) in 11 min 19 s.

The host now drains the record queue while the aging scan runs. Each poll
(`record_drain`) reads RECORD_STATUS, then reads and pops up to its limit of
the records shown, and each record is compared with the model's record of
the number in its bytes 56 to 59. The fast host polls at every whole 100 us
of each phase and takes every record shown. The slow host polls every
millisecond and takes at most 8 records. In `meter_long_allocation` the
scan takes a set every 200 cycles (400 before), so it frees more records
than the slow host takes. The run ends with the scan stopped and one poll
that empties the queue, and `expect_records_drained` fails the run unless
every record queued by the model was read, compared and popped once.
Stimulus is otherwise that of the runs of commit f0b7942 below.

| | meter_long_min_frames | meter_long_long_frames | meter_long_allocation | meter_long_allocation_slow_host |
|---|---|---|---|---|
| result | PASS | PASS | PASS | PASS |
| host | 100 us, all shown | 100 us, all shown | 100 us, all shown | 1 ms, 8 a poll |
| polls, finding records, most shown | 200, 0, 0 | 201, 0, 0 | 200, 189, 18 | 20, 20, 253 |
| records queued by the model, read and compared, popped | 0, 0, 0 | 0, 0, 0 | 975, 975, 975 | 401, 401, 401 |
| RECORD_HOLD at the end (cycles) | 0 | 0 | 0 | 884,813 |
| good frames offered, forwarded | 119,680, 119,680 | 57,984, 57,984 | 120,372, 118,592 | 120,372, 119,023 |
| policy verdicts | none | 22 miss-full, 14 deadline, all at the SDRAM hold | 3,643 miss-full | 2,787 miss-full, 1 deadline |
| SDRAM, from the connections open to the end | 288.7 MB/s | 140.0 MB/s | 107.5 MB/s allocating, 383.4 and 383.1 MB/s overloaded | 106.5 MB/s allocating, 375.3 and 375.5 MB/s overloaded |
| miss-table peak (bound 7) | 5 | 7 | 4 allocating, 7 overloaded | 4 allocating, 7 overloaded |
| 1,518-byte crossing | | worst 14.43 us, 99.9th percentile 14.36 us, median 13.76 us, 3,600 frames (limit 20 us) | | |
| aging | 2,033 set scans, 8 OP_AGE, none expired | 2,044 set scans, 8 OP_AGE, none expired | 9,155 set scans, 1,024 OP_AGE, 975 contexts freed | 5,269 set scans, 428 OP_AGE, 401 contexts freed |
| contexts compared as splits of their totals | 548 | 548 | 19,272 | 19,272 |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 81,906 sectors equal | 81,906 sectors equal |

`meter_long_min_frames_slow_host` and `meter_long_long_frames_slow_host`
passed with 20 polls each, no record queued, RECORD_HOLD 0 and the figures
of the fast host's runs: 288.7 and 140.0 MB/s, the same policy verdicts,
a worst 1,518-byte crossing of 14.43 us (99.9th percentile 14.36 us) and
2,329 sectors equal in each. The crossing and SDRAM figures equal those of
commit f0b7942, where the host did not poll.

The slow host found the queue at 253 records, where the scan waits for
four free places, and the scan waited 884,813 context cycles in all. It
freed 401 contexts against 975 with the fast host, because every wait for
room also stops the scan's progress through the sets. No record was lost
or read twice in any run. The one deadline verdict of the slow-host run is
on port 0 in an overloaded phase, where the run allows them.

`meter_long_allocation` now prints its record counts as
`975 queued by the model, 975 read whole and compared with the model's
record of their number, 0 of them read again, 0 reads of an empty queue,
975 pops taken, 0 refused, 0 waiting at the end`. On commit 73b23c6 the
same line read `291 records queued by the model against 992 read and 992
popped`, where 992 counted the host's reads of RECORD_15 and its pop
writes, most of them of an empty queue and refused.

### Cause and fix

The first `make long` of this change, on commit 15a5709, failed
`meter_long_allocation` three times on the RECORD_STATUS bound:

```
ERROR meter_long_allocation: line 66154: RECORD_STATUS reads 9 while the scan runs, the model's queue holds 10 records
```

The register is read inside the QSPI transfer and compared at its end, and
a set's aging tag write, at which the model queues that set's records, can
fall in between. RECORD_STATUS may therefore lag the model by one set as
well as lead it by one set, and the bound is now four records either way
(commit e337f0d). The records themselves were all compared and the other
three runs passed with the same figures as above.

No record was read in any run before the model had queued it, so the path
that compares such a record at the next tag write was not exercised by
these runs. The checks were each seen to fail once: a 2 ms run of the
slow host fails `host_read 001114 above=00000000` (the queue never fills in
2 ms), a poll that leaves one of three records unread fails
`expect_records_drained` (`2 records read and compared, 0 read again and 2
popped, against 3 queued by the model`), and a scratch harness that
changes one word of the model's record fails every record compared
(`record 0: RECORD_6 reads 000003f3, the model's record has 000003f2`).

## Meter image, runs of commit f0b7942

`make test` with two cases and then `make long IMAGE=meter` in the same
build folder, on commit f0b7942 (RTL and testbench of commit dff3ded). The
three runs took 326 s, 310 s and 392 s side by side, four cores in all, on
a machine that was also placing and routing. The first two runs use the
stimulus of `long_min_frames` and `long_long_frames` unchanged. Every port
allocates with profile 1 (64 MB/s committed, 128 MB/s peak, bursts of 64
and 128 KiB) and COLOUR_PASS passes green frames only, so no run polices
and every frame must be green.

`meter_long_allocation` adds the flow records to `long_allocation`. A
context expires after 2 s (200 us here) and the scan takes a set every 400
cycles. Every 403 us while connections are allocated, and every 430 us of
the two overloaded phases, the host stops the scan, reads and pops up to 16
records (17 transfers of 664 ns at 50 MHz, 11.3 us a record, at most
37,000 to 40,000 records a second) and starts it again. At the end it stops
the scan and reads the queue empty. Records arrived at about 14,500 a
second over the 20.1 ms after the connections were open, RECORD_HOLD read
0, and the model counted no record lost to a full queue.

| | meter_long_min_frames | meter_long_long_frames | meter_long_allocation |
|---|---|---|---|
| result | PASS | PASS | PASS |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,984, 57,984, 57,984 | 120,372, 120,372, 118,920 |
| dropped, by reason | none | none | 1,452 miss-full, in the phase that drops |
| verdicts | 119,680 green | 57,948 green, 22 miss-full and 14 deadline, all at the SDRAM hold | 117,402 green, 2,970 miss-full, none while allocating |
| SDRAM, from the connections open to the end | 288.7 MB/s (286 planned, 350 available) | 140.0 MB/s | 92.9 MB/s allocating, 380.3 and 379.8 MB/s overloaded |
| miss-table peak (bound 7) | 5 | 7 | 4 allocating, 7 overloaded |
| 1,518-byte crossing | | worst 14.43 us, 99.9th percentile 14.36 us, median 13.76 us, 3,600 frames (limit 20 us) | |
| misses served alone | | 738, worst 555 ns, mean 491 ns | 148, worst 491 ns, mean 491 ns |
| aging | 2,035 set scans, 8 OP_AGE, none expired | 2,046 set scans, 8 OP_AGE, none expired | 2,834 set scans, 309 OP_AGE, 292 contexts freed |
| flow records queued and drained | none | none | 292 and 292, RECORD_STATUS and RECORD_HOLD 0 at the end |
| contexts compared as splits of their totals | 548 | 548 | 19,272 |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 81,906 sectors equal |

The harness prints 992 records read and popped in `meter_long_allocation`.
Those are the host's attempts, 16 in each of 46 cycles and 256 at the end,
and most of them met an empty queue, whose pop is refused.

Each run was seen to fail once in a scratch copy of the script at 1 ms. A
profile of 89 bytes a second committed with a 256-byte burst made most
frames yellow, the model gave the same colours, and all three runs failed
on the forwarding check (for example `port 0 forwarded 192 of 1664 good
frames with 0 intended drops`). An expected RECORD_HOLD of 1 failed
`meter_long_allocation` (`001114 reads 00000000, expected 00000001`).

On the same stimulus the meter image's worst 1,518-byte crossing is 0.03 us
and its 99.9th percentile 0.06 us above the firewall image's, and its SDRAM
rate and miss-table peaks are the same within 2.3 MB/s.

`make long` of the firewall image on commit f0b7942 wrote the same three
case files as commit dff3ded, compared byte for byte, and passed in 293 s,
295 s and 328 s beside a 1 ms meter run with the figures of release run 9c:
288.7 MB/s, worst 1,518-byte crossing 14.40 us and 99.9th percentile
14.30 us, 81,906 sectors equal in `long_allocation`.

A first 1 ms `meter_long_allocation` failed on the time limit, because the
final drain adds 2.9 ms, so the limit of that run is 3 ms longer. The 2 ms
runs before the 20 ms run freed only 4 contexts each, at a scan interval of
1,000 and then of 400 cycles.

## Runs of commit 24a64f3, the release candidate

`make test` with one case and then `tests/run_long.sh` in the same build
folder, on commit 24a64f3 (RTL of commit 55c9544: the read stage's check
cycle, the receive-clock stop reset, the deadline stamped in the request
FIFO, the aging of unfinished ways, the creation time of the allocating
evaluation and the SDRAM enable in the I/O cells at 165 degrees). The
three runs took 526 s, 525 s and 583 s side by side with a place-and-route
run and other simulations.

| | long_min_frames | long_long_frames | long_allocation |
|---|---|---|---|
| result | PASS | PASS | PASS |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,984, 57,984, 57,984 | 120,372, 120,372, 119,013 |
| dropped, by reason | none | none | 1,359 miss-full, in the phase that drops |
| policy verdicts | none | 22 miss-full, 14 deadline, all at the SDRAM hold | 2,773 miss-full, none while allocating |
| SDRAM, from the connections open to the end | 288.7 MB/s (286 planned, 350 available) | 140.0 MB/s | 90.6 MB/s allocating, 379.4 and 379.6 MB/s overloaded |
| miss-table peak (bound 7) | 5 | 7 | 4 allocating, 7 overloaded |
| 1,518-byte crossing | | worst 14.39 us, 99.9th percentile 14.22 us, median 13.76 us, 3,600 frames (limit 20 us) | |
| misses served alone | | 739, worst 555 ns, mean 491 ns | 150, worst 523 ns, mean 491 ns |
| aging | 2,060 set scans, 8 OP_AGE, none expired | 2,070 set scans, 8 OP_AGE, none expired | 2,227 set scans, 233 OP_AGE, none expired |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 81,906 sectors equal |

`long_allocation` passes, since the design now stamps the creation time of
the allocating evaluation, as the model does (review row R29). The mean
miss served alone is 11 ns longer than at commit 18861b3, the read stage's
check cycle. A miss counted as alone here may still meet a refresh or a
write-back, so its worst (555 ns) is held to the worst service time of the
specification (789 ns) and not to the unloaded limit of
`miss_service_unloaded`. The worst 1,518-byte crossing rose by 0.03 us.

## Runs of commit 18861b3, after the timing changes

`make long` on commit 18861b3, after `make test` in the same build folder,
with the same stimulus as the runs of commit 9c2f961 below. Since then the
reorder counts a verdict take a cycle late, the MAC outputs pass two more
registers, the SDRAM controller skips the power-up wait on a restart, and
the cold-tier unit registers its slot take, unblock event and aging steps.
The three runs took 657 s, 628 s and about 640 s side by side with four
place-and-route jobs.

| | long_min_frames | long_long_frames | long_allocation |
|---|---|---|---|
| result | PASS | PASS | FAIL |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,984, 57,984, 57,984 | 120,372, 120,372, 119,064 |
| dropped, by reason | none | none | 1,308 miss-full, in the phase that drops |
| policy verdicts | none | 20 miss-full, 14 deadline, all at the SDRAM hold | 2,677 miss-full, none while allocating |
| SDRAM, from the connections open to the end | 288.7 MB/s (286 planned, 350 available) | 140.1 MB/s | 90.6 MB/s allocating, 381.7 and 381.6 MB/s overloaded |
| miss-table peak (bound 7) | 5 | 7 | 4 allocating, 7 overloaded |
| 1,518-byte crossing | | worst 14.36 us, 99.9th percentile 14.28 us, median 13.73 us, 3,600 frames (limit 20 us) | |
| misses served alone | | 742, worst 533 ns, mean 480 ns | 146, worst 491 ns, mean 480 ns |
| aging | 2,060 set scans, 8 OP_AGE, none expired | 2,070 set scans, 8 OP_AGE, none expired | 2,227 set scans, 233 OP_AGE, none expired |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 4 of 81,906 sectors differ, each only by a creation time one second early |

The worst 1,518-byte crossing is 0.18 us above that of commit 9c2f961.
The receive registers add 16 ns to a frame, and the rest was not traced. `long_allocation` fails on the creation-time stamp alone (review
table R29), as before.

## Runs of commit 9c2f961, aging scan on, miss-table bound 7

`make long` on commit 9c2f961, after `make test` in the same build
folder: the complete firewall image with the aging scan at its reset
interval (one set every 22,888 context cycles), the miss-table bound of
7 and the stimulus of the run below. Commit 930a339, which follows, only
moves the aging scan's state change one cycle after its tag write. The
three runs took 552 s, 533 s and 575 s of wall time side by side.

| | long_min_frames | long_long_frames | long_allocation |
|---|---|---|---|
| result | PASS | PASS | FAIL |
| good frames offered, verdicted, forwarded | 119,680, 119,680, 119,680 | 57,984, 57,984, 57,984 | 120,372, 120,372, 119,079 |
| dropped, by reason | none | none | 1,293 miss-full, in the phase that drops |
| policy verdicts | none | 22 miss-full, 14 deadline, all at the SDRAM hold | 2,649 miss-full (1,356 passed, 1,293 dropped), none while allocating |
| SDRAM, from the connections open to the end | 288.7 MB/s (286 planned, 350 available) | 140.0 MB/s | 90.6 MB/s allocating, 381.9 and 382.1 MB/s overloaded |
| miss-table peak (bound 7) | 5 | 7 | 4 allocating, 7 overloaded |
| 1,518-byte crossing | | worst 14.18 us, 99.9th percentile 14.17 us, median 13.72 us, 3,600 frames (limit 20 us) | |
| aging | 2,060 set scans, 8 OP_AGE, none expired | 2,070 set scans, 8 OP_AGE, none expired | 2,228 set scans, 233 OP_AGE, none expired |
| image compare after the flush | 2,329 sectors equal | 2,329 sectors equal | 6 of 81,906 sectors differ, each only by a creation time one second early |

Per port, `long_min_frames` offered 29,952, 29,888, 29,952 and 29,888
frames and forwarded every one. In `long_long_frames` the deadline event
gave each port 3 or 4 deadline and 4 or 7 miss-full verdicts, all passed,
and no queue built after it: the worst crossing is 0.36 us below the
bound of 14.54 us of the run at commit 02438b7 with a bound of 16.

`long_allocation` fails on the creation-time stamp alone, as in the run
below (review table R29): the cold-tier unit writes the second in which
it places the key sector, the reference model the second in which the bank
commits the allocating SYN. No scan expired a context: the runs
last 20 ms, 200 of the bench's seconds (one every 100 us), and the
connections stay established, whose timeout is 7,200 s. Expiry under load is covered by `aging_mid_traffic`
only.

## Runs of commit 02438b7 with the stimulus change, `make long`

The runs were made on commit 02438b7 with the stimulus change to
`tb/harness.cpp`, `tb/tb_top.sv` and `tests/run_long.sh` described below.
`make long` runs `tests/run_long.sh 20`, which writes three cases and runs
them side by side, one core each. Each offers at least 20 ms of traffic
after its connections are open. A sizing run of 1 ms each
(`tests/run_long.sh 1`) took 63 to 106 s of wall time, about 22 s per
simulated millisecond with the opening of the connections. In `make long`
the 20 ms runs took 497 s (`long_min_frames`), 495 s (`long_long_frames`)
and 542 s (`long_allocation`). An earlier `make long` on the same tree
before the testbench fix to `sdram_hold` below gave the same figures for
the other two cases.

In every case link A (ports 0 and 1) receives 100 ppm fast and link B
100 ppm slow against the oscillator, both ports of a link together, and
AGE_INTERVAL (0x84) is written with 1,000 before the traffic. This design
has no aging yet, so the write is refused like one to an unlisted address,
the register reads 0 and no scan ran.

| Case | Traffic after the connections are open |
|---|---|
| `long_min_frames` | 466 repeats of 64 minimum frames a port at minimum gap, data both ways on all 128 connections, each flow and its shadow sharing a hot entry so that half the lookups miss and evict a dirty entry |
| `long_long_frames` | 225 repeats of the same with four of every 64 frames a port 1,518 bytes long, and an 8 us `sdram_hold` after 112 repeats |
| `long_allocation` | 10 ms with a new connection every 4.03 us on each link (0.50 M/s, 4,960 connections) among hot traffic at line rate, then 5 ms each with three quarters of the lookups missing, first with POLICY 0x00010B06 (miss-full passes) and then 0x00010A06 (miss-full drops) |

### Cause and fix

The automatic acknowledgement of the earlier runs was fixed when the case
was read, as everything the other side had been sent up to that line. The
two directions of a connection are sent side by side, so an
acknowledgement could reach the engine before the data it covered, and it
failed check III of the window check. With `acks delivered` the
acknowledgement is filled in when the frame starts on the wire, from the
other side's segments that have left the tracker, one segment behind the
newest, and the TCP checksum and FCS are formed again. Each case ends with
`expect_forward`, which fails the test when a port forwards fewer good
frames than it received, less the drops with a reason the case names.

The earlier pattern sent each flow and its shadow on consecutive frames.
The shadow came 672 ns after the flow's miss, found its own entry still in
place while the flow's fill was on its way, and hit, so only a quarter of
the lookups missed. A 1 ms run in that order used 142.5 MB/s of SDRAM, and
285.0 MB/s with each shadow sent 32 frames after its flow.

The first 20 ms `long_long_frames` with the hold at the start of a repeat
stopped on an assertion of the write-back buffer 8.5 us after the hold
began:

    %Error: cold_write_back.sv:153: Assertion failed in tb_top.dut.u_ctx.u_cold.u_write_back: write-done token 0 for a free write-back entry

The controller takes a command from the crossing only with its column
command. A hold that starts between an activate and its column command
lets the controller issue the command while the forced handshake leaves it
in the crossing, and the command is issued again after the hold, so a
write returns two tokens. This was found by reading the controller and the
crossing, so it is a fault of the testbench's hold, not of the design.
`sdram_hold` now starts on a falling edge of the SDRAM clock with no
command under way, and the same case passed with the change.
`model_refetch_write_back`, the only short case that holds the SDRAM,
passes with it too.

### Checks seen to fail

| Check | Input | Result |
|---|---|---|
| `expect_forward` | `long_min_frames` at 1 ms with `acks queued` | port 2 forwarded 836 of 1,664 frames and port 3 736 of 1,600 (out of window), FAIL |
| `expect_verdicts 8` | the first 20 ms `long_long_frames`, whose hold fell 62.6 us into a repeat, by the case's timing while every port was sending a 1,518-byte frame | no deadline verdict, FAIL |

### Figures

    long_min_frames: port 0 offered 29952, verdicted 29952, forwarded 29952, dropped 0 (by reason none), policy verdicts 7:0 8:0 9:0 10:0
    long_min_frames: port 1 offered 29888, verdicted 29888, forwarded 29888, dropped 0 (by reason none), policy verdicts 7:0 8:0 9:0 10:0
    long_min_frames: port 2 offered 29952, verdicted 29952, forwarded 29952, dropped 0 (by reason none), policy verdicts 7:0 8:0 9:0 10:0
    long_min_frames: port 3 offered 29888, verdicted 29888, forwarded 29888, dropped 0 (by reason none), policy verdicts 7:0 8:0 9:0 10:0
    long_min_frames: after the mark, offered 3999.6 Mb/s over 20043.6 us, forwarded 3999.6 Mb/s over 20043.7 us
    long_min_frames: sdram 119937 reads, 60545 writes, 1447 refreshes, 285.7 MB/s while frames arrived (286 planned)
    PASS long_min_frames 497 s
    long_long_frames: port 0 offered 14528, verdicted 14528, forwarded 14528, dropped 0 (by reason none), policy verdicts 7:0 8:8 9:0 10:0
    long_long_frames: port 2 offered 14528, verdicted 14528, forwarded 14528, dropped 0 (by reason none), policy verdicts 7:2 8:8 9:0 10:0
    long_long_frames: 1518-byte crossings over 3600 frames: worst 14542 ns, 99.9th percentile 14443 ns, median 13720 ns, limit 20000 ns
    PASS long_long_frames 495 s
    long_allocation: phase from 3569416 to 13595016 ns, sdram 87.4 MB/s, miss table peak 4 entries
    long_allocation: phase to 18633880 ns, verdict reasons 0:28904 7:805 8:243
    long_allocation: phase from 13595016 to 18633880 ns, sdram 398.6 MB/s, miss table peak 16 entries
    long_allocation: phase to 23672344 ns, verdict reasons 0:28958 7:757 8:237
    long_allocation: phase from 18633880 to 23672344 ns, sdram 399.2 MB/s, miss table peak 16 entries
    long_allocation: port 0 offered 30164, verdicted 30164, forwarded 29882, dropped 282 (by reason 7:282), policy verdicts 7:558 8:174 9:0 10:0
    long_allocation: port 3 offered 30022, verdicted 30022, forwarded 30022, dropped 0 (by reason none), policy verdicts 7:4 8:1 9:0 10:0
    long_allocation: image compare 81787 sectors, 3 differ, 3 of them only by a creation time one second early
    FAIL long_allocation (ERROR long_allocation: set 0d55 way 0 sector 1 beat 4: SDRAM 00000086, model 00000087)

| Figure | `long_min_frames` | `long_long_frames` | `long_allocation` | Target |
|---|---|---|---|---|
| good frames offered, all ports | 119,680 | 57,984 | 120,372 | |
| frames given a verdict | every one | every one | every one | every frame |
| frames forwarded | 119,680 | 57,984 | 119,615 | offered less intended drops |
| frames dropped | none | none | 757 miss-full, all in the dropping phase | |
| offered load after the connections opened | 3,999.6 Mb/s over 20.04 ms | 3,999.6 Mb/s over 20.15 ms | 3,997.6 Mb/s over 20.10 ms | line rate on all ports |
| SDRAM bandwidth | 285.7 MB/s | 137.1 MB/s | 87.4, 398.6 and 399.2 MB/s in the three phases | 286 MB/s planned, 350 MB/s available |
| miss-table peak | 6 | 16 | 4, 16 and 16 | bound 16 |
| policy verdicts | none | 32 deadline and 4 miss-full, all passed | none while allocating, then 805 miss-full passed and 243 deadline, then 757 miss-full dropped and 237 deadline | counted |
| 1,518-byte crossing, worst and 99.9th percentile | | 14.54 us and 14.44 us over 3,600 frames (median 13.72 us) | | under 20 us |
| image compare after the flush | 2,193 sectors equal | 2,193 sectors equal | 3 of 81,787 sectors differ | equal |
| result | PASS | PASS | FAIL | |

The deadline verdicts came 566 to 586 cycles after their requests (DEADLINE
562). In the first 20 ms `long_long_frames`, whose hold fell in the gap
of the long frames, no policy verdict was given, the miss table peaked at
7 entries and the worst crossing was 15.77 us (99.9th percentile
14.63 us). The frame behind that worst figure was not looked into.

With half the lookups missing and a dirty victim for each, the SDRAM
carried 285.7 MB/s, the planned 286 MB/s, for 20 ms with at most six miss
entries in use and no policy verdict. With three quarters missing it
carried 399 MB/s, above the 350 MB/s planned as available, the miss table
stayed at its bound, and 2.7 and 2.5 percent of the frames took a
miss-full verdict in the passing and dropping phases.

### What failed or was not checked

* `long_allocation` fails its image compare on 3 of its 5,232 key sectors
  (272 connections opened first and 4,960 in the allocation phase). Each
  holds a creation time one second earlier than the model's. The cold-tier
  unit takes the time when its sequencer places the key sector, and the
  reference model when the bank commits the allocating SYN some cycles
  later, so an allocation that straddles a second boundary differs. The
  testbench's second is 9,375 context cycles, and no short case met such
  a boundary. The cold-tier chapter gives the time as "from the 32-bit
  seconds counter" without naming the cycle, so the specification must
  choose, and the design or the model must follow. Neither was changed.
* Aging did not run. The runs must be repeated when the scan is built,
  and the register model of the testbench must then list 0x84.
* A frame passed on a miss-full verdict leaves its context unchanged. In
  the overload phases each flow sends data one way only, so no later
  acknowledgement covered such a segment. An acknowledgement of it that
  reaches the engine before the sender's next segment is committed would
  be dropped as out of window. The one-segment lag of `acks delivered`
  avoids this, and no run tested it.
* `acks delivered` acknowledges past a segment that the tracker dropped,
  which a receiver without selective acknowledgement would not do. No
  segment was dropped in the cases that allow no drops.
* The crossing was not reported per link, so the effect of the 100 ppm
  fast link was not separated.

## Earlier runs of the single case `line_rate`

### Run of commit fa4b543, `tests/run_long.sh 40`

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

### Run of commit 4953824, `tests/run_long.sh 40`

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

### Before: the same run on commit 2182cc7

The run failed its image compare with 112 hot sectors older than the
model's. The testbench waited a fixed 500 us after its last command, but
this case queues 2.3 ms of frames at once, so the flush ran while most
frames were still to be sent. The wait now has no fixed limit, and the
run's overall time limit ends a run that never drains.
