Design review
=============

Each row is a fault found in the plan by working a concrete case through
it. The fix is in the design, or in the specification where the unit is
not built yet, unless the row says that it is not made. A row of severity
none records a case that was worked through in the same way and found
sound. A test named in the last column exists unless the column says that
it is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Parking every request to an index with a pending fill chains misses. A 1,518-byte frame of key Y behind key X's miss on the same hot index replays after X's fill, misses again and leaves after 22 to 24 us. Two busy keys on one index complete one request per fill and stall their ports.
     - serious
     - Only requests for the key being fetched are parked. Hits on the resident entry go on, and a second missing key on the index gets its own miss entry. The bound follows from the worst service time of a miss, and the verdict deadline covers the rest.
     - ``hot_index_two_keys``, ``hot_index_three_keys``; message model, misses configuration
   * - R2
     - Replay ends at install, so a new request of the same port overtakes a parked one and, in the meter, takes its tokens.
     - serious
     - The key stays parked until its replay queue is empty, and new requests for it join the tail.
     - ``model_replay_same_port``, ``model_replay_joiner``; pipeline model switch ``park_ends_at_install``; the scoreboard's per-port order check
   * - R3
     - A miss that ends without a fill replays its parked requests as new misses one at a time, so mid-stream traffic on an unknown connection grows the queue without bound and stalls both ports.
     - serious
     - The miss entry keeps its tag-read result and settles every parked request for the key from it before release.
     - ``pickup_mid_stream`` (pickup off settles every request), ``model_settle_queue``; message model switch ``settle_head_only``
   * - R4
     - An operation that reads an entry in the cycle in which an earlier operation to that entry writes it neither waits nor forwards, and erases the earlier update.
     - moderate
     - The compare covers every operation ahead and the last entries written until a write is visible to a read, and takes the newest match.
     - ``same_entry_spacing``, ``model_forwarding_window``; bank unit test at spacings 0 to 10; pipeline model switches ``write_stage_unchecked``, ``short_history``, ``short_interlock``
   * - R5
     - A write-back leaves the buffer when it is queued to the SDRAM, so a refetch served first installs the stale sector.
     - moderate
     - A write-back entry is released only on the controller's write-done token, and a flush completes only when the buffer is empty.
     - ``evict_refetch``, ``model_refetch_write_back``; message model switch ``wb_released_at_issue``
   * - R6
     - Aging reads the SDRAM's last-seen time, which is frozen while a connection stays hot, and frees live connections. A miss that read the tags before aging wrote them installs the freed way.
     - serious
     - Aging holds the set from tag read to tag write and takes the newest last-seen time from the hot entry or the write-back buffer.
     - message model, aging configurations; cold-tier unit test aging steps; ``model_aging_hot_hit``, ``model_aging_miss_tag_read``, ``aging_mid_traffic`` (the scoreboard checks every OP_AGE and set scan against the reference model)
   * - R7
     - The heartbeat watches the context clock, so a lost miss blocks a port's reorder buffer while the heartbeat runs and the relays never bypass.
     - serious
     - The supervisor watches the age of the oldest unresolved lookup of each port, and SDRAM reads have a response timeout.
     - supervisor unit test (age fault, lost lookup, engine fault); ``supervisor_sdram_stall``, ``supervisor_ctx_stop``
   * - R8
     - A toggle handshake on the host port repeats or loses a command when one side alone is reset.
     - moderate
     - A four-phase request and acknowledge, cleared when CS rises, acted on only after it has been seen low since reset, with a status byte ahead of read data.
     - host port unit test (0xA2 during a context reset, a request high when the reset ends is not acted on); ``reset_qspi_cs``, ``reset_board``
   * - R9
     - Bypass removes the link partners' signals, so a lost receive clock never returns and the link stays bypassed until a reload.
     - serious
     - After a hold-off or a host command the heartbeat restarts for a probe window long enough for autonegotiation.
     - supervisor unit test (start-up probe, PROBE command, stopped receive clock); ``supervisor_rxc_stop`` with the bypass relays modelled
   * - R10
     - Aging frees a way that a hot entry still uses. A frame hits the expired entry between aging's tag read and tag write, aging marks the way free, a new connection is given the way, and the old entry's eviction overwrites the new context.
     - serious
     - The expiry check and the removal of the hot entry are one bank operation (OP_AGE) done before the tag write, and aging takes a set only when no miss that has read its tags is outstanding.
     - message model switches ``aging_check_apart`` and ``aging_beside_miss``; cold-tier unit test aging steps (a scan that does not wait for the set's misses is not detected); ``model_aging_hot_hit``, ``aging_mid_traffic``
   * - R11
     - After a receive clock is lost, verdicts of frames that died with the receive domain are paired with new frames, shifting every later verdict by the number of lost frames.
     - serious
     - Each port has an epoch that advances at every receive reset. Requests and verdicts carry it, verdicts of an old epoch are discarded, and the port's reorder restarts at sequence 0.
     - port unit test (receive reset in mid-traffic, epoch and sequence restart), context core unit test (stale-epoch verdicts), ``reset_rx_idle_port``, ``reset_rx_each``
   * - R12
     - After an engine fault the probe window reopens the link with the engine still stalled, and this repeats after every hold-off.
     - serious
     - After an engine fault the context domain and SDRAM controller are reset and the fault must clear before a probe. Engine checks stay active during a probe.
     - supervisor unit test (engine fault holds the probe); ``supervisor_sdram_stall`` (a stall during the start-up probe, and a test lookup passed before the probe)
   * - R13
     - A register write can be lost without notice: CS may rise 10 ns after the last data nibble, which clears the request before the context clock samples it.
     - moderate
     - Writes also have 12 dummy clocks and a status byte, and the master must hold CS low until it has read the status.
     - host port unit test (CS raised right after the status byte)
   * - R14
     - A sender 100 ppm fast builds a standing egress queue because the gap is shortened only above a buffer threshold, so after one deadline event the crossing time grows past 20 us within milliseconds.
     - serious
     - The gap is 8 bytes whenever the next frame already has its verdict, whatever the buffer level.
     - port unit test (gaps of 8 or 12 bytes only), ``drifting_clocks``; ``long_long_frames`` in ``make long`` (20 ms, a deadline event, receive clocks at +100 and -100 ppm)
   * - R15
     - The meter's long totals are never updated or cleared, so a 32-bit count wraps after 35 s and a new connection inherits the previous owner's totals.
     - serious
     - The meter's hot byte count is 40 bits. A totals move adds the hot counts into the variant sector only when they near overflow, and allocation clears the variant sectors.
     - not built: meter image; message model, totals configuration; ``model_aging_move`` and ``model_totals_read_reservation`` are known misses
   * - R16
     - A request compared with the miss table before its key's miss entry existed can wait in the placement register, leave after the dispatch fence opens and miss during the key's replay, so it overtakes the replayed requests.
     - serious
     - The fence also covers the placement register (coherence chapter).
     - pipeline and message model switch ``fence_without_dispatch``; ``model_fence_placement``
   * - R17
     - A totals move's read data can wait for a write-back entry that only the write-done tokens queued behind that data would free, which deadlocks the SDRAM return path.
     - serious
     - The move reserves its write-back entry before it issues the read.
     - message model, totals configuration; ``model_totals_read_reservation``
   * - R18
     - Clearing the meter's hot counts after the totals write loses every count taken between the hand-over and the write.
     - moderate
     - One bank operation hands over the counts and zeroes them.
     - message model, totals configuration
   * - R19
     - The miss sequencer and the SDRAM read issuer always took the lowest ready miss entry, so entry 15 waited as long as lower entries kept turning over (up to 11,388 cycles in the unit test), far past the verdict deadline.
     - serious
     - Both take the next entry in turn.
     - cold-tier unit test, turnover step (every key answered within 2,000 cycles)
   * - R20
     - The SDRAM clock phase has two budgets that use different assumed pin delays: the clock and reset plan centres the commands at 210 degrees, while the SDRAM chapter's read window leaves no capture edge at 210 degrees and centres the reads at 120 degrees.
     - moderate
     - One budget in the interface timing chapter, from the routed pin delays of seed 2 at commit 2658dae and the Trellis cell delays, replaces both. At 210 degrees it keeps 0.07 ns on the rising read edge, and the first write beat misses setup by 2.16 ns behind the fabric output enable, which no phase cures while the enable stays in fabric. The enable is now the tristate register of each DQ pin's I/O cell and the phase is 165 degrees, with at least 0.97 ns on every command, write and read check and a read window at the rising edge alone, which training takes. The primary clock network cancels here only to within an assumed skew.
     - ``flow/io_timing.py`` on the routed netlist of seed 2; SDRAM subsystem unit test at 157.5 and 165 degrees (simulation only, no pin delays)
   * - R21
     - A planted change that answered a miss from the write-back buffer slot of the previous search passed every top-level test, because no case made the buffer answer a read: ``sdram_hold`` held the reads as well as the writes.
     - moderate
     - The testbench keeps a shadow of every buffer placement and checks the data of every buffer answer against the newest placement of its sector, and ``write_hold`` holds the writes alone.
     - ``model_refetch_write_back`` (fails with either planted slot change)
   * - R22
     - The cold-tier unit cleared every tag sector after every reset of the context domain, so an engine restart would drop every connection. The testbench clears no tags at start, so no test showed it.
     - serious
     - Tags are cleared only after a board reset or a loss of lock.
     - ``engine_restart_keeps`` (a tag clear after an engine restart is an error)
   * - R23
     - A context-domain reset with an SDRAM write in flight let the controller answer write-done tokens into the restarted cold-tier unit.
     - serious
     - Every engine reset also restarts the SDRAM controller through its own reset lane in ``clk125``.
     - ``engine_restart_keeps``; the write-back buffer's token assertion
   * - R24
     - A reset of the context domain alone cleared every host register and the statistics, so the board controller had to configure the box again after every automatic recovery.
     - moderate
     - The register block and statistics take a reset that only a board reset or a loss of lock asserts.
     - ``engine_restart_keeps``
   * - R25
     - The cold-tier unit's allocation on pickup and the engine's verdict read the live pickup setting at different cycles, so a change between them allocated a way that the engine then answered with no_context.
     - moderate
     - A request takes the class pass bits and the pickup setting when it enters the context domain.
     - ``pickup_mid_stream``
   * - R26
     - A stopped receive clock resets its port's frame path only when the clock returns, because the combined frame-path reset is a register on the receive clock.
     - moderate
     - ``rx_reset``, which is asserted without a receive edge, also requests the reset synchronizers of the port's context and transmit sides and holds the request FIFO on both sides. The context core holds the port's restart while its context side is in reset, which empties the port's intake and resets its reorder. With the receive clock stopped, the context side is in reset after one context-clock edge and the intake and reorder after three, and the transmit side after one ``clk125`` edge. The clock and reset plan gives every step with its time.
     - ``supervisor_rxc_stop`` (both sides of the frame path in reset within 11 us of the stop, with the clock still stopped)
   * - R27
     - After an engine restart the SDRAM controller waits its full power-up time (100 us) while the cold-tier unit's read timeout is 21 us, so a miss soon after a restart can time out and start another restart. Found by reading; the testbench shortens the power-up wait.
     - serious
     - The SDRAM subsystem keeps a flag of an initialized part, cleared only by a board reset or a PLL loss, and a controller restart with the flag set skips the power-up wait.
     - ``engine_restart_keeps`` and every case with an engine restart (the testbench fails a power-up wait after a restart)
   * - R28
     - A connection allocated just before an engine restart can leave a valid way whose hot sector was never written. The way is in state NONE, which aging never frees, so it costs its set a way until a board reset.
     - moderate
     - The aging scan frees a valid way whose hot sector, read from the write-back buffer or the SDRAM, is in state NONE. The allocating segment always leaves SYN_SENT or ESTABLISHED before the new entry can be evicted, so such a sector exists only where a restart cut the allocation short. The way is freed at the first visit of its set after the restart, within one pass, and counted in AGED, and the reference model's aging does the same. The testbench found the way of an OP_AGE by its partial key, which named the unfinished way twice where the key had allocated again in the set, and now takes the ways of a set in scan order.
     - cold-unit test aging steps (first set, a way in state NONE is freed); model unit test; ``restart_ways_aged`` (the four ways that ``engine_restart_keeps`` leaves are freed and counted in AGED, and a new key of the set gets the way)
   * - R29
     - The design stamps a context's creation time when the cold-tier unit writes the key sector and the reference model when the bank commits the SYN, so an allocation that straddles a second boundary differs by one second. The specification names no moment.
     - minor
     - The creation time is the seconds counter as the engine reads it for the allocating segment, so its low half equals that segment's last-seen time. The cold-tier unit writes the key sector once that segment's lookup retires, with the count of four cycles before its done pulse. The model already stamped the seconds of the commit.
     - ``long_allocation`` in ``make long``; model unit test
   * - R30
     - A miss served alone took 533 ns against the specification's 344 ns, whose own sum left nothing for the crossings, so the miss-table bound of 16 did not keep the verdict path inside its budget.
     - serious
     - The read queue, the activate decision's extra register and a read-issue step were removed (480 ns measured), the worst service time was derived from the design's cycle counts (779 ns) and the reset miss-table bound is 7.
     - ``miss_service_unloaded``, ``miss_full_deadline`` (deadline cycle check)
   * - R31
     - The verdict deadline counts from the request's pick at the intake, so a request that waits there while the cold-tier unit takes no lookup is not bounded by it.
     - moderate
     - The deadline counts from the first context-clock cycle in which the port's request FIFO shows the request. The context core allocates the request's reorder slot with that stamp while the request still waits in the FIFO, and takes it from the port only once it has a slot, so the wait in the FIFO, in the intake and for the pick is covered. A request past its deadline gets the deadline verdict in port order, DEADLINE + 2 cycles after the stamp, and is still looked up. The testbench checks the verdict cycle against the stamp.
     - ``intake_full_deadline``
   * - R32
     - The complete firewall image misses the context clock by 0.6 to 1.0 ns (85.9 to 88.8 MHz against 93.75 MHz on four seeds). Every failing endpoint is the cold-tier unit's read decision, from the registered write-back search flags through the hold, the decision and the issue into the SDRAM command register, the buffer's order count and the read stage, with one 2.3 to 3.0 ns net between the search and the command register. On one seed port 1's parser was placed at the far side of the device from its pins, and its receive clock missed 125 MHz by 1.1 ns.
     - serious
     - A check cycle between the search and the decision registers the hold and the hit as single flip-flops, so the search's or trees no longer reach the command register. The hot read takes one more context cycle, and the specification's service time of one miss was derived again (501.3 ns alone, 789.3 ns worst, verdict path 7.46 us of 7.79 us). The parsers are confined to the columns beside their receive pins by the shell placement.
     - ``make pnr`` on commit 9f2b78f (run 7a): every clock and hold met on seeds 1, 2 and 4, the context clock at 97.22 to 108.18 MHz, no read-stage path in the lists; run 7e (commit b65087c, shell placement fixed): every clock, hold and crossing met on all four seeds, context clock 93.92 to 107.41 MHz; ``miss_service_unloaded`` (limit 502 ns, 491 ns measured)
   * - R33
     - A bench case named in the test runner's case selection also ran on the design testbench and overwrote the bench's own log, where it fails, which looked like an intermittent bench failure.
     - minor
     - The selection refuses bench cases.
     - ``tests/run_tests.sh`` (fails the run on a bench case name)
   * - R34
     - An engine restart resets the SDRAM controller in the middle of a write burst, which releases the data pins, so the words of that sector not yet written are undefined and the context it belongs to is damaged. Found by reading the RTL. The testbench takes its reference image from the SDRAM model at each restart, so a cut sector is not detected.
     - moderate
     - A restart quiesces the controller before its reset. It starts no new access, finishes the burst and precharge of an access already activated, then reports quiet, and the reset block asserts the reset at most 17 ``clk125`` cycles after the quiesce request. A controller that never reports quiet is reset 33 cycles after the request. The command FIFO is held by the SDRAM reset alone, so a write's data stays at its head, and a short context reset is stretched until the SDRAM reset is applied. A board reset or a loss of lock still resets the controller at once. The SDRAM subsystem unit test restarts at 16 offsets from a write activate and reads every sector back.
     - ``restart_write_burst``
   * - R35
     - The QSPI pins are sampled and driven by fabric flip-flops, not by I/O registers as the shell chapter assumed, so the QSPI budget taken from I/O-register delays was optimistic.
     - moderate
     - The QSPI data pins now sample, drive and enable in their own I/O cells on the rising SCK edge, and the host samples on the falling edge. The budget closes with 0.590 ns over the whole assumed clock tree range, from I/O cell figures until the next place and route.
     - interface timing budget of the QSPI port, ``tb_host_port``
   * - R36
     - The clock and reset plan requires at most 1.0 ns between the first and second stage of a synchronizer. On seed 2 of commit 2658dae, 42 of 406 first-stage nets are longer (worst 3.21 ns, port 3's receive-counter toggles), and no check reads it.
     - minor
     - The shell placement generator fixes both stages of every synchronizer in one tile, moving the first stage beside the second, and fixes the stages outside the shell too. ``make pnr`` checks the routed first-to-second stage delay of all 405 pairs on every seed, and the committed seed decides. The committed placement predates this and fails the check on all four seeds of run 7e (37 to 40 nets over 1.0 ns, worst 3.20 ns), so it must be generated again and routed before the target is met.
     - ``flow/sync_check.py`` in ``make pnr``; ``scripts/test_sync_check.sh`` and the generator cases of ``scripts/test_placement_check.sh`` in CI; the placement of locking run 9b met the check on every seed of the release runs 10c and 10d (408 pairs, worst 0.56 ns) once the pair nets were routed first (row R51)
   * - R37
     - Parsers confined to the 40 columns beside their receive pins left each request FIFO's write side near the context core, so the FIFO's write accept crossed the die twice in one receive-clock cycle (port 0 at 115.66 and 120.02 MHz), and the context clock fell to 86.59 and 88.50 MHz on the two seeds that finished.
     - moderate
     - The shell lock confines each parser to the tiles of the locking run, beside its input registers and its request FIFO, which for ports 0 and 1 is across the die from their pins. The pin-side regions stay an option of the generator.
     - ``make pnr`` run 7c (commit 55c9544), ``scripts/test_placement_check.sh``
   * - R38
     - The shell placement names flip-flops by their synthesized names, and many of those follow the net that drives them. Between commits 6bf588d and 55c9544, whose RTL differs only in the SDRAM I/O cells and clock phase, 184 of the 4,911 cells that seed 1 of run 7b would fix changed their names (129 in the ingress ports, 37 in the register block, 9 in an egress port, 8 in the SDRAM subsystem, 1 in the supervisor).
     - moderate
     - Synthesis maps each shell unit (clocks, resets, ingress and egress ports, SDRAM subsystem, QSPI front end, register block, supervisor) in a run of its own from a canonical elaboration (row R50), so a shell cell's name and netlist depend only on the RTL of its own unit. The register block takes the image bit as an input, so it is the same module in both images, and the meter's registers sit in the context core behind the variant window. CI checks the netlists of both images against the placement and requires equal unit netlists.
     - CI (``flow/placement_check.py --netlist`` on both images); synthesis of the meter image and of a changed context core, every fixed cell present
   * - R39
     - ``tx_reset`` is one register that feeds the transmit side of all four ports. On seed 3 of run 7b its net of 6.32 ns to port 3 missed clk125 (122.53 MHz). Synthesis merges per-port copies that share their input.
     - minor
     - Each egress port registers its own copy of ``tx_reset``, which also resets the transmit side of the ingress port of the same number. The copies are in separately mapped modules, so they are never merged, and the shell placement keeps each with its port.
     - ``make pnr`` run 7b (commit 6bf588d) for the fault; for the fix, clk125 met on every seed of every routed run from run 8a on, 151.35 to 156.76 MHz in the release run 10c and 141.48 to 149.48 MHz in run 10d
   * - R40
     - The scan and the bank read bits 30:27 of every hot sector as the TCP state, and the meter keeps its policer profile there, so a meter context expires by its profile. At the reset PORT_PROFILE every context has profile 0, read as NONE. A connection sending one frame a second is evicted dirty by another key of its hot index, and the next visit of its set, at most 8 s later, reads its hot sector in state NONE and frees the way. A record is queued for a live flow, and its next frame allocates again with zero totals and a new first-seen time. The same context kept hot is never freed, because the bank never expires NONE, and profiles 1 to 9 take the timeouts of TCP states 1 to 9 (10 s for profile 9). The meter also had no mark of a new context, so the first packet of an allocation could not be told from a context whose counts had just moved.
     - serious
     - Bit 31 of the meter hot sector is an in-use bit, clear only in the allocation fill and set by the first packet, which also fills the buckets. A meter context expires when its idle time is above IDLE_TIMEOUT, a new register of 120 s at reset. A way whose hot sector has the bit clear is freed as a firewall way in state NONE is (R28), and the profile is never read as a state (Meter engine, section Aging).
     - the bank alone: ``tb_meter_bank`` (a context started only by its in-use bit, expiry by an IDLE_TIMEOUT of 120 s on aged entries); the scan alone: ``cold_unit_test`` with ``METER`` set (profile 0 in use kept, an unmarked allocation freed); ``meter_aging_profile_zero`` (contexts of profiles 0, 9 and 15 on one hot entry at one frame a second, evicted and scanned six times, none freed, then freed after IDLE_TIMEOUT)
   * - R41
     - The hand-over sets the move-pending bit in the hot sector and no step clears it. Key K hands over its counts, and while the move's read of sector 2 is in flight a fill of key J on the same hot index evicts K dirty with the bit set, so the write-back buffer and then the SDRAM hold it. A clear sent to the bank when the move ends finds J and changes nothing, and clearing the copy where it sits would be a read-modify-write of sector 0 racing K's refetch. The refetch installs the bit set, no later move starts, and a 20-bit colour count of one connection at line rate wraps every 0.35 s, losing 2^20 counts each time.
     - serious
     - The hot sector keeps no move state. Each bank has one move register as its credit, and a packet hands over its counts only while the register is empty, leaving them for a later packet otherwise. The cold-tier unit does the moves one at a time in hand-over order, so a second move of a context reads the first one's sum from the buffer wherever the hot entry has gone. Aging waits for queued moves of its set, and a flush completes only with no move queued (Coherence, section Totals move).
     - the bank alone: ``tb_meter_bank`` (the move register's credit, a packet with the register full leaving its counts, ``moves.vec``); the cold-tier unit alone: ``cold_unit_test`` with ``METER`` set (moves of four banks taken in placement order, a second move summed from the buffer with the first sum's write held, a move of a hot context while a fill evicts it followed by a refetch and a second move, a flush and a scan held behind a waiting move, each sum checked in sector 2); ``meter_move_write_back_race`` (the context evicted dirty by a fill on its hot index while its move waits for the data of sector 2, MOVES reading 1) and ``meter_move_refetch`` (the same with the writes held, the context fetched again from the buffer and a second move summed on the first sum in the buffer, MOVES reading 2), both checked by the flush compare of sectors 0 and 2, each failing on a planted fault that drops a move whose context is written back during it, and the second also on a move that reads sector 2 from the SDRAM while the buffer holds it; message model, meter-moves configuration (both cases reached, faults move_mark_in_hot_sector and move_reads_sdram)
   * - R42
     - A full queue held back aging without saying where. When one set frees more ways than the queue has places, the scan holds the set while it waits for the host. With 255 records queued the scan takes set *s*, finds ways 0 and 1 expired, queues one record and waits. Misses of set *s* stay in tag-ready, their frames get deadline verdicts after 6 us, and once the oldest unresolved lookup of their port passes 100 us the supervisor stops the heartbeat and bypasses a link whose engine is healthy. A host that drains once a millisecond does this at every full queue, and more missing keys on the set take the miss table (7 entries at reset), so every miss of the box gets policy_miss_full.
     - serious
     - The scan takes a set only while the queue has four free places, the most that one set can free, and RECORD_HOLD counts the cycles that it waits for them. A full queue then delays aging between sets and never holds a set. If the host stops draining, aging stops, the table fills and new connections get the counted table-full verdict, with no deadlock.
     - ``meter_record_hold`` (260 contexts in 72 sets, the scan held between sets with 253 or more records, RECORD_HOLD counting, no record lost); ``cold_unit_test`` with ``METER`` set (no set taken while ``record_room`` is low, and ``record_hold`` high in those cycles); ``tb_meter_records`` (room low from 253 records); ``meter_record_queue_full`` (the scan waiting with 256, 255 and 253 records before a set that then frees two ways, and with 254 and 253 before one that frees four, misses of both sets answered without a policy verdict, and no relay released with the relays modelled); message model, meter-records and meter-aging configurations (fault scan_with_full_queue)
   * - R43
     - The record's reads of the key sector and sector 2 were ordered against nothing. The scan frees way 2 of set *s* with its tag write and ends its hold at that write's token. The first frame of key N, waiting on set *s* in tag-ready, reads the tags, allocates way 2 and places zero sectors 2 and 3 in the buffer. The record's read of sector 2 issued after that is answered from the buffer with zeros, and its key read returns the old key or N's key, depending on whether N's key sector has been written, so the record of the freed flow carries no totals or another key.
     - serious
     - The scan reads the key sector, sector 2 and hot sector of every way it frees before it places its tag write, and still holds the set until that write's token. This adds up to three sector reads a freed way to the hold, all in the set's own SDRAM row (Meter engine, section Flow records).
     - the scan alone: ``cold_unit_test`` with ``METER`` set (a new key's lookup waiting while the scan records a way freed behind a move, the record checked against the old key sector and the moved totals, then the way taken by the new key with zero totals); ``meter_record_allocation_race`` (a new key's first frame sent while an SDRAM hold keeps the scan on the aged set, the record's totals and key and the new context's zero totals checked against the reference model); message model, meter-records and meter-aging configurations (fault record_after_tag_write)
   * - R44
     - The credit in 1/64 byte, ``(elapsed x r) << e >> 4``, drops its low bits at every packet while *U* moves on, so profiles with *r* x 2^*e* below 16 are starved. With a committed rate of *r* = 1, *e* = 0 (89.4 B/s), a peak rate of *r* = 1, *e* = 1, bursts of 1,518 bytes and 64-byte frames 10 units (109 us) apart, each frame gets 10 >> 4 = 0 committed credit and 20 >> 4 = 1/64 byte of peak credit, against 0.625/64 and 1.25/64 exactly. In one second the committed bucket gains nothing instead of 89.4 bytes and the peak bucket 143 instead of 179 bytes, so once the burst is spent no frame is green, where the marker of RFC 2698 passes about 1.4 a second. Every profile with *e* below 4 loses up to 1/64 byte a packet.
     - moderate
     - The fractions are 10 bits (1/1024 byte), the resolution of the credit, and the credit is ``(elapsed x r) << e``, held at 2^34. The eight bits come from the yellow and red hot counts, now 16 bits, which move after 2^15 frames (11 ms of one connection in both directions at line rate, about 12 kB/s of SDRAM for all moves together). The move budget had been worked for one direction, and now gives 2^39 bytes after 37 min rather than more than an hour.
     - the bank alone: ``tb_meter_bank`` replays ``slow.vec`` (26 rate words with *r* x 2^*e* from 1 to 15, hit every unit) and checks every packet; ``meter_policer_slow_rate`` (profiles 1 to 15 with committed *r* x 2^*e* from 1 to 15 and peak from 15 to 1, hit every unit for 150 units, colours against the reference model and the bucket fractions by the flush compare)
   * - R45
     - The elapsed time saturates at 2^24 - 1 units (183 s), so one packet gains at most 16,384 x *r* x 2^*e* bytes. With a committed rate of *r* = 1, *e* = 0 and a committed burst of 65,536 bytes, a connection that spends its bucket and idles 1,000 s is refilled to 16,384 bytes where RFC 2698 refills it to 65,536, and the rest is never given back. The 128 s rule also credits an idle time from 128 to 183 s as 183 s.
     - minor
     - None in the logic, because an exact refill needs a second product from the seconds count in the engine's loop. The limit is stated (Meter engine, section Counters and policer) and the reference model applies it.
     - the bank alone: ``tb_meter_bank`` replays ``idle.vec``; ``meter_policer_long_idle`` (a spent committed bucket of 65,536 bytes at *r* = 1, *e* = 0 refilled to 16,384 bytes after 130 s idle, ten green frames)
   * - R46
     - Sector 3 held a first-seen time that allocation writes as zero and no later step writes, and the record reads only the key sector and sector 2, so the record's first-seen time had no source. The hot sector keeps the last-seen time modulo 2^16 s while the record's field is 32 bits. The flush compare of sector 3 and a record compare against the reference model had no defined value.
     - minor
     - Sector 3 is zero. The record's first-seen time is the key sector's creation time, and its last-seen time is rebuilt from the seconds count at the scan as ``now - ((now - last_seen) mod 2^16)``.
     - ``meter_record_fields`` (every word of two records against the reference model, one with totals in sector 2 and hot counts); ``cold_unit_test`` with ``METER`` set (every word of four records, the first-seen time from the key sector, the last-seen time rebuilt from the seconds count, totals near a carry out of the low word); ``tb_meter_records`` (bytes 56 to 63 written by the queue whatever the scan sends); sector 3 by the flush compare of every meter case
   * - R47
     - The host is told to read back or repeat a write whose transfer was cut before the status byte. A repeated RECORD_POP drops a second record unread, and RECORD_STATUS cannot tell a pop from a record that arrived meanwhile (five records before, the pop applied, one record queued, five after). The record is lost and nothing counts it.
     - moderate
     - Each record carries its number (RECORDS before it was queued) in bytes 56 to 59, and RECORD_POP takes that number. A write of another number, or to an empty queue, is refused, so a repeated pop is refused.
     - ``tb_meter_records`` (a pop with the head's number, with a wrong number and with the next record's number, the same pop repeated, also while the scan queues records in its mixed run, and pops of the empty queue), ``tb_meter_registers`` (the empty queue); ``meter_record_pop_repeat`` (a pop cut after its data and repeated, with a record queued in between, then refused)
   * - R48
     - With the shell units mapped as modules of their own, the locking run 8a (commit 908ef53) put port 0's parser across the die from the one input copy that feeds it, and that hop of 2.6 to 5.8 ns missed rgmii0_rxc on all four seeds (108.17 to 117.40 MHz) and rgmii1_rxc on two. A second input copy (run 8b, commit e9a817f) was left beside the first by the placer, and port 0 still missed on every seed (113.19 to 124.91 MHz).
     - moderate
     - The parser takes its input through two copies of its own and the buffer's input takes the same extra stage. The shell placement generator fixes each copy that feeds only its parser in a free slice halfway between its source and the parser (23 copies of ports 0 and 1 in the placement of run 8b), so the distance is split over two cycles.
     - ``make pnr`` runs 8a and 8b for the fault; the release run 8c for the fix
   * - R49
     - The receive inputs of run 8c had no input delay. The frontend writes the blackbox default ``DEL_VALUE`` of 0 on every ``DELAYG``, and nextpnr takes an explicit value over the tap count of ``DEL_MODE``, so the I/O cells carried 0 taps where ``SCLK_CENTERED`` gives 39. The interface budgets of seed 2 showed it (receive hold −2.747 ns with the PHY delay on), once the chip-select pin no longer stopped the script.
     - serious
     - Synthesis removes ``DEL_VALUE`` from every ``DELAYG`` in a named mode, and the budget script reads the tap count from the routed I/O cell, so a cell with no delay gives the negative rows of an undelayed input and fails ``make pnr``.
     - ``flow/io_timing.py`` on run 8c for the fault; the release runs 9a and 9c for the fix
   * - R50
     - The first meter place and route stopped in the shell lock: a fixed flip-flop of the statistics block was driven by a carry in the meter netlist and by a LUT in the firewall netlist. Mapping every unit in one yosys run gave the register block 3,443 cells in the firewall image and 3,426 in the meter image, and the supervisor 248 other cell names, because the order of the mapping passes follows private names numbered by one counter for the whole design. The name check of row R38 looked only for each fixed name, and every name was present.
     - serious
     - Each shell unit is elaborated, given canonical private names and sorted (``flow/canonical_rtlil.py``), and mapped in a fresh yosys run; the mapped units replace their boxes before the design is flattened. The unit netlists of both images are equal, and so are those of a synthesis with a changed context core. The shell placement was written again from a locking run of the new netlist.
     - ``flow/unit_compare.py`` in CI on both images and on the changed context core, its self-test ``scripts/test_unit_compare.sh``; locking run 9b and the release run 9c
   * - R51
     - The release run 9c failed the synchronizer bound of 1.0 ns on seeds 1 to 3 by 0.02 ns, on pairs that the shell placement holds in one slice or tile. The router weighs a net by its slack alone, and a first-to-second stage net has most of a period of slack, so it gave the tile's input wires to busier nets and routed the pair around them (0.72 to 1.02 ns in the tile, against 0.32 to 0.38 ns for most pairs).
     - moderate
     - Before routing, every pair's net is routed on its fastest free path by nextpnr's pip delays and locked (``flow/sync_route.py``), so the router cannot take those wires.
     - ``scripts/test_pre_route.sh`` in CI; the run on commit e8c925c (408 nets, worst 0.56 ns on every seed) and the release run on commit 87e3c77
   * - R52
     - On every seed of the run on commit e8c925c, one or two LUTs of port 3's parser lay one row below the parser's region, and the placement check failed. The annealing that ends nextpnr's static placement tests the region of the cell it moves but not of the cell that it swaps into the vacated site, so a parser LUT went to the site of a cell of another region.
     - moderate
     - Before routing, every LUT outside its region is moved, with the flip-flops that it feeds through DI, to the nearest free site inside where the slice stays legal (``flow/region_repair.py``). Any other cell outside its region is reported and fails the placement check.
     - ``scripts/test_pre_route.sh`` in CI (a LUT moved out of its region fails the check without the repair and passes with it); the release run on commit 87e3c77
   * - R53
     - The first fold of the VLAN ID put it on key bits 11:0, the low bits of the higher endpoint's port, so two keys with equal ``port[11:0] ^ VLAN`` differed after the fold only in bits 116:105, which reach no hot-index bit and only set bits 14:12. Ports 40000 to 40063 of 10.0.0.2 to 10.0.0.1:502 on each of VLANs 1 to 64 (4,096 connections) met in 128 hot indices and 576 sets, and the reference model refused 1,984 of the 4,096 SYNs as table full. The rank of each field alone was full, because the two fields only line up taken together (rank 6 of 12 onto the hot index).
     - serious
     - The fold takes the product of the VLAN ID with 2345 in GF(2^12), so the mix stays linear and its own inverse, and no six bits of a port or address field line up with six bits of the VLAN ID. A product modulo 4,096 was tried and rejected, because it keeps the low zero bits of a VLAN ID stepped by a power of two (148 of 532 such grids over four keys a set). ``scripts/mix_rank.py`` now ranks every such grid and counts eight populations of 4,096 keys, failing on a set above four keys or fewer than 2,048 hot indices.
     - ``scripts/test_mix_rank.sh`` in CI (the plain fold fails on the grid above: 128 hot indices, 1,984 keys beyond four ways); ``model/ref`` mix tests
   * - R54
     - ``tagged_frame_lengths`` was written for a key that leaves the VLAN ID out. It opens connection t untagged and sends t's 1,522-byte data on VLANs 42, 43 and 4095, and it opens u on VLAN 7 and answers untagged. With the VLAN ID in the key, 11 of its 17 keyed frames change verdict and 7 are dropped (no context, out of window, invalid state). The bench takes its verdicts from the model, so the case still passes, but no case shows a tagged 1,522-byte frame crossing an open connection within 20 us.
     - moderate
     - The case keeps one VLAN ID on both directions of each connection, and it counts accepted verdicts of the 1,522-byte tagged frames.
     - ``tagged_frame_lengths`` as rewritten (t on VLAN 42 and u on VLAN 7 in both directions, the untagged 1,518-byte segment on w, nine tagged 1,522-byte segments accepted and crossing in at most 12.75 us); ``vlan_same_tuple``, ``meter_vlan_same_tuple``, ``vlan_split_directions``
   * - R55
     - The documents still described the VLAN ID as an option or gave 105-bit figures: the IMAGE reset value 0x00000001, the request FIFO width of 239 bits (251 with the VLAN ID), the miss-table key width, the tag compares "with the VLAN ID", the sizes table, and the verification chapter's "VLAN key, not built".
     - minor
     - Each passage gives the 117-bit key of both images.
     - documents only
   * - R56
     - IMAGE read format version 1 although the key encoding changed under the same bit 9. A host that inverts the record of 10.0.0.1:1234 to 10.0.0.2:80 on VLAN 100 by the earlier mix recovers port 52 (80 XOR 100).
     - minor
     - FORMAT_VERSION is 2 (IMAGE reads 0x00000202 and 0x00000302), and the Interface chapter names the mix of each version.
     - ``tb_host_port`` and every top-level case read IMAGE; ``model/ref`` unmixes that key back to port 80
   * - R57
     - The file that the mix check must see fail was placed under ``tests/fixtures``, which holds files taken from elsewhere, although the project wrote it.
     - minor
     - The inputs are in ``tests/cases/mix_rank``.
     - ``scripts/test_mix_rank.sh``
   * - R58
     - Keys A and B agree in ``mkey[104:0]`` and differ in bits 116:105, the VLAN part of the high tag. A holds way 0 and B way 1 of one set, they share one hot entry, and both carry frames in both directions. With A dirty in the hot entry, B's lookup misses. B's tag read gives ways 0 and 1, and the hot read of way 0 returns an SDRAM copy of A's sector 0 that is older than the hot entry but carries A's VLAN tag, so the search goes on to way 1 and matches. B's fill evicts A after the fence, with every update of A that reached the bank first. A's next lookup misses on B, its tag read waits until the sequencer leaves the set, and its hot read of way 0 is answered with the newest copy, from the buffer while the write-back waits there. Worked through and found sound. No request is evaluated on the other key's sector, because the hot-tier compare and the search both check the VLAN tag, and no way is allocated.
     - none
     - None needed.
     - ``vlan_tag_bits_pair``, ``meter_vlan_tag_bits_pair``; ``low_tag_pair_vlan``, ``meter_low_tag_pair_vlan`` and the cold-tier unit test pairs
   * - R59
     - Keys A and B as in R58, but differing only in bits 104:78 (``tag_high``), miss at the same time on a third key of their hot index. Their key folds can be equal, and dispatch and the miss handler then confirm each candidate from the key memory, so neither key parks on the other's entry. B's tag read waits while A's is in flight, and the two searches then run side by side. Each reads the other key's sector 0 for its high tag only, both entries become ready with their own ways, and the sequencer fills them one after the other. The second fill evicts the first key with its replays applied. Worked through and found sound.
     - none
     - None needed.
     - ``low_tag_pair_high``, ``meter_low_tag_pair_high`` and the cold-tier unit test pairs
   * - R60
     - Keys K0 to K3 share one low tag and send a SYN each to an empty set, and K4 with the same low tag follows. The four entries read the tag sector one at a time and each keeps way 0 as free. K0 allocates way 0 and marks the other three results stale. Each stale entry requeues its SYN, reads the tag sector again once K0's tag write has left the buffer, reads sector 0 of every valid way with its low tag (from the buffer while the allocation's write waits there) and takes the next way, so K1 to K3 make one, two and three hot reads. K4 reads four hot sectors, finds no free way and gets the table-full verdict, and a K4 request that may not allocate is settled. When K4's tag read is in flight as K3 decides, K3 waits for it, K4's result becomes stale, and K4 requeues its SYN and then finds the set full after nine SDRAM reads. A free way is never missed, because a stale result is requeued before the free-way test and the scan cannot free a way while an entry of the set is past tag-ready. Worked through and found sound.
     - none
     - None needed.
     - ``low_tag_four_keys``, ``meter_low_tag_four_keys`` and the harness check that no set holds two valid ways of one key
   * - R61
     - Key A searches, with its hot read of way 1 in flight, while key B of the same low tag has operations under way. B's miss may read the tag sector, since only a tag read in flight holds another, and its search then runs beside A's. B's fill and replays change no high tag. B's eviction by a third key on the same hot entry, and its dirty write-back, place B's sector 0 in the buffer, which answers A with the newest copy, and the SDRAM copy carries the same high tag. A's read of its own way waits while any eviction is held or leaving a bank (``read_hold_other``), so A never takes its own sector from the SDRAM while its write-back is on the way. Worked through and found sound.
     - none
     - None needed.
     - ``low_tag_pair_vlan``, ``low_tag_pair_high`` and their meter cases; ``evict_refetch`` for the write-back of a key's own sector
   * - R62
     - Key C, new to the set and with A's low tag, allocates way 2 while A's search waits for a hot read. The allocation waits only for tag reads, so it goes ahead and marks A's kept result stale, and way 2 is not among A's ways left. If A then finds its way it is filled as usual. If not, A settles its requests that may not allocate and requeues its SYN, and the new tag read shows way 2, whose sector 0 was placed ahead of C's tag sector and carries C's high tag, so A takes way 3. Worked through and found sound. A key gets a second way only through an allocation after a search of the current tag sector, and such a search never passes over the key's own way.
     - none
     - None needed.
     - ``low_tag_four_keys``, ``meter_low_tag_four_keys`` and the harness check of two ways of one key; ``model_allocate_same_set``
   * - R63
     - A holds way 0 and B way 1 with one low tag, and A expires. The scan holds the set and takes it only when no entry of the set is past tag-ready, so it never meets a search. Its OP_AGE for way 0 finds the hot entry holding B with way 1, which is not present for way 0, and way 0 is judged from the newest copy of A's sector 0 and freed. B's next miss reads way 1 only. A third key D with the same low tag then takes way 0, and D's sector 0 is placed in the buffer after every earlier write-back of A and before D's tag sector, so no later read of way 0 returns A's context. A returns with a data segment, reads way 0 (D's high tag) and way 1 (B's) and is settled with no context, or with a SYN takes way 2. Worked through and found sound.
     - none
     - None needed.
     - ``low_tag_freed_way``, ``meter_low_tag_freed_way``; cold-tier unit test aging steps (third and fourth sets)
   * - R64
     - Meter image. A totals move of B's way, or of A's own way placed before A was evicted, is under way during A's search. The move reads and writes sector 2 only, and the search and the fill use sector 0, whose counts the bank cleared when it placed the move. A record read runs only under the scan's hold, which excludes every search of the set, and reads the freed way before its tag write. Worked through and found sound.
     - none
     - None needed.
     - ``meter_low_tag_pair_vlan``, ``meter_low_tag_freed_way``; cold-tier unit test meter steps
   * - R65
     - An engine restart falls between the allocation's writes of sector 0, sectors 2 and 3 and the tag sector. The buffer issues writes in placement order, the SDRAM serves them in command order, and the restart drops only commands not yet activated, so the SDRAM holds a leading part of the sequence. Without the tag sector the way stays invalid, neither a search nor the scan reads it, and its next allocation writes its own sector 0 first. With the tag sector the way holds the allocation's zero sectors, the key's next lookup finds it in state NONE (in-use bit clear in the meter image), and the scan frees it at its first visit if nothing has used it. With the tag sector first, as before commit 61ad2a7, a cut after it left the freed owner's sectors 0, 2 and 3 under the new key's low tag. Worked through and found sound.
     - none
     - None needed.
     - ``restart_ways_aged``, ``engine_restart_keeps``
   * - R66
     - Meter image. Way 2 of a set belonged to flow C, which the scan freed and recorded. Flow A's first packet allocates way 2, the writes of sectors 0, 2 and 3 and of the tag sector reach the SDRAM, and an engine restart comes before the key sector is placed, which waits for the allocating lookup's round trip. After the restart A's next packet misses, finds way 2 by its low and high tags and starts counting from the sector with the in-use bit clear, so the scan no longer frees the way. The key sector still holds C's key and first-seen time, and when A ages out its record carries C's key with A's totals. The host receives a second record of C and none of A. For a way not used since the board reset the key is the SDRAM's power-up content, because the tag clear writes tag sectors only. The reference model reloads the same key sector from the SDRAM model at the restart, so its record agrees and no check fails. Found by reading. Commit 61ad2a7 did not change the place of the key sector.
     - moderate
     - Not made. Proposed: the key sector, stamped with the second of the allocation, is placed with the other sectors ahead of the tag sector and written again after the replay only when the engine's second differs (row R29), and the allocation then reserves seven entries.
     - No planned test covers it. A meter case that restarts the engine between the tag write and the key write of an allocation into a freed way, then sends a packet of the new flow and lets it age out, is still to be written.
   * - R67
     - The Interface chapter's table of requests in flight at an engine restart and the comment of ``restart_ways_aged`` describe a cut allocation as a valid way whose hot sector was never written, which the scan frees at its first visit. Since commit 61ad2a7 the allocation's zero hot sector always precedes the tag sector, and the key's next SYN, or in the meter image its next packet, can find the way and start a context in it before the scan comes (Cold-tier unit, section Aging).
     - minor
     - Not made. The table row should name a way whose hot sector holds only the allocation's zero sector, and give both outcomes.
     - documents and a test comment only
   * - R68
     - An allocation and a totals move meet on the write-back buffer. The allocation reserves six entries (sectors 0, 2 and 3, the tag sector, the fill's victim and the key sector) on ``room_six``, which needs seven entries free beyond the used ones, the evictions in flight and the reservations, and so keeps one for an evicting operation loaded in the lagging cycle. A move reserves on the same flag only when the sequencer was in none of the latch, act, allocation and stamp steps in the cycle before. The act step is entered only from latch or from the last allocation step, so after a move reserves in cycle t an allocation comes no earlier than t + 1, on a flag registered from a base that counts the move. The reservation falls by one with each insert as the used count rises, keeps only the key sector's entry from the fill on, and ends with that insert. The scan's tag write and the tag clear need ``room_one`` over the same base, and no eviction is merged during the four allocation inserts. Worked through cycle by cycle and found sound.
     - none
     - None needed.
     - buffer overrun assertion of the cold-tier unit test, which passes seeds 1 to 6 and the meter build on commit d5304d9 (``tb/unit/cold/run.sh``)
   * - R69
     - The allocation's sector 0 write adds 32 bytes, so an allocation writes 160 bytes where it wrote 128. Of the 64.3 MB/s left beside the miss traffic (Specification, section Rates and budgets), refresh takes about 3.0 MB/s and the aging scan 0.79 MB/s at its reset pass, which leaves 60.5 MB/s, enough for 0.38 M allocations a second on top of the miss traffic. An allocating miss of a random key reads no hot sector, since no valid way carries its low tag, so within the line-rate miss budget of 96 bytes a miss an allocation costs 128 bytes more, and 0.47 M a second fit. The extra write takes 12.1 MB/s at 0.38 M allocations a second. The specification's 0.4 M a second is the whole margin divided by 160 bytes and lies between the two. Above that rate misses queue and the miss-table policy applies, as before. Worked through and found sound.
     - none
     - None needed.
     - arithmetic on the figures of the Specification
   * - R70
     - Built traffic. The mix is linear and published, so a sender can open four connections whose keys share a low tag in each of several sets and keep them evicting each other from their shared hot entries. A miss then reads up to four hot sectors in series where it read one. Each further read adds an unloaded read (208 ns), the cold unit's step from the hot data to the next read command (8 context cycles, 85.3 ns) and at worst a write to the same bank ahead of it (112 ns), so the worst service time of one miss rises from 789 ns to 2,005 ns. The specification takes 789 ns with seven misses ahead and two of the frame's own to derive MISS_BOUND 7 and the 7.46 us verdict path (Specification, section Latency). With seven built misses ahead, a 1,518-byte frame of an unrelated connection needs 16.0 us by that bound, above the 7.79 us left, so it reaches the verdict deadline (5.99 us) and gets the deadline policy. At 192 bytes a miss the SDRAM is full at 1.80 M built misses a second, against 2.98 M in the line-rate budget. Found by reading. Before commit 61ad2a7 a miss read at most one hot sector. The Cold-tier unit chapter says that the bound and the deadline then apply, but the specification still gives 789 ns as the worst service time.
     - moderate
     - Not made. Proposed: the specification gives the service time and miss rate of built traffic and states that the 7.46 us path holds only for misses with one hot read. A design fix would issue the hot reads of all ways with the key's low tag back to back, so that each further way costs a burst rather than a round trip, which needs a read id for each way of a miss entry.
     - No planned test covers it. A top-level case with seven misses of built keys ahead of a 1,518-byte frame of another connection, checking that frame's verdict reason and crossing time, is still to be written.
   * - R71
     - The cold-tier unit test finds a key's way after a flush (``check_image``) and in its directed steps by the low tag alone. With a low-tag pair among its keys, the image check would count the other key's way as the key's own and fail on two ways, or check one key's updates against the other's sector. Its keys are drawn at random, so no pair arises and the search over several ways is not exercised there. Found by reading the testbench.
     - minor
     - The image check and the directed steps compare the high tag in sector 0, and the pair phases were added after it.
     - the cold-tier unit test pairs
   * - R72
     - The message model's tag sector holds the whole key of each way, so its search is by key, no two of its keys share a low tag, and its allocation writes the tag sector first. Neither the search over several ways nor sector 0 ahead of the tag sector is checked by the models, and the Coherence chapter (section Left out of the models) does not list this.
     - minor
     - The message model's two keys share a low tag, its tag way holds only the low tag and its hot sector names the owner, the allocation writes sector 0 with its tag write, and the switches ``lowest_way_only`` and ``no_hot_write`` give counterexamples.
     - ``make model`` (Coherence runs record), ``model_search_past_other_way``, ``model_freed_way_other_key``
   * - R73
     - Line-rate SYNs of new keys on all four ports, and an engine restart (a read timeout) or a loss of lock that holds their requests while the SDRAM starts again or the tag clear runs. Each request FIFO fills, and then dispatch sends a lookup every 5 to 6 cycles, every one a miss. The seven miss entries fill at once and the handler refuses a miss every 8 cycles or more. Dispatch counted only the operations in a bank's pipeline, so after about 48 lookups one bank's queue of 8 waiting misses took a ninth and wrote over its oldest slot. The overwritten requests were never evaluated, so a port counted more deadline verdicts than late verdicts.
     - serious
     - Dispatch sends a lookup to a bank only while the bank's operations in flight plus its waiting misses are below 8. Fills, replays, the flush and the scan keep the limit on operations in flight alone, because the handler drains the queue through them (Cold-tier unit, section Credits).
     - ``miss_queue_backlog``, ``miss_queue_backlog_meter``, ``miss_queue_backlog_lock_loss``, each failing on commit a3dee28
   * - R74
     - A read of DEADLINE at 50 MHz with CS raised 10 to 45 ns after the SCK edge that raises the request. CS cleared the command, address and write data at once, a cleared command read as a write, and the register block copies the fields three or four context cycles after the request. With the routed spread of the CS reset (2.9 to 5.7 ns) the copy could see a write of zero to the address being read, so DEADLINE or SDRAM_TIMEOUT became 0 without a write from the host.
     - serious
     - The fields handed to the register block are loaded at the edge that raises the request, have no CS reset and hold until the next request, so a cut transfer acts exactly as sent or not at all.
     - ``tb_qspi_cut``, which fails on commit a3dee28
   * - R75
     - One SYN of a new key on port 0 with SDRAM_TIMEOUT 3. Its tag read times out, and the sequencer gives the parked request its engine-fault verdict 75 ns later. The supervisor restarted the engine two oscillator cycles after it saw the fault, and the restart reset the ports before the verdict passed the merge and the reorder, so POLICY bit 11 decided no frame and counter 18 never counted.
     - moderate
     - The supervisor holds both links at once and starts the restart 20 us after it sees the fault, the crossing bound of every frame already buffered. The relays release no earlier than 50 us after the fault, so the restart still comes first (Specification, section Resets and supervision).
     - ``engine_fault_verdict_*`` (eight cases), ``tb_supervisor``, each failing on commit a3dee28
