Verification
============

The top-level testbench runs the whole tracker in Verilator against a C++
reference model. It drives the four line ports at their RGMII pins, each from
its own receive clock, runs the SDRAM pins into a behavioural SDRAM with
timing checks, and acts as the board controller on the QSPI port. Every
test ends with a flush of the hot tier, after which the SDRAM image is
compared with the reference model context by context, and with a snapshot of
every counter, which is compared with the counts kept by the testbench.

``tests/run_tests.sh`` builds the testbench (in ``/var/cache/elkton-ct/tb``,
or ``$BUILD_DIR/tb``) twice, as the firewall image (``top``) and with
``METER`` set (``top_meter``). A case that says ``needs meter`` runs on the
meter build and every other case on the firewall build, and a case whose
build failed is reported as failed without running. The script runs the
short tests, prints one line per test and
closes with ``N known misses`` and ``N passed, N failed``. Beside the
builds it also runs the unit runners ``tb/unit/shell/run.sh`` (seven tests,
``tb_primitives`` in both simulators), ``tb/unit/ctx/run.sh`` (three
tests), ``tb/unit/meter/run.sh`` (two tests, below),
``tb/unit/cold/run.sh`` (seeds 1 to 6 and a meter build), ``tb/unit/port/run.sh``
(seeds 1 to 4) and ``tb/unit/cold/run_subsystem.sh`` (two SDRAM models at
two clock phases), built in ``unit`` of the same folder, and reports one
line for each test that a runner must pass, so a runner that stops early
fails the missing lines. A missing tool or
file, a build error, a time-out or an unread case file counts as a failure.
``tests/run_long.sh`` runs the full-load runs side by side (three of the
firewall image, four of the meter image), which are not part of CI.
Setting ``TB_VERBOSE`` in the environment prints every verdict and
evaluation with its case file line and latency.

``tb_meter_bank`` runs one bank with the meter engine against a
SystemVerilog model of the meter (``tb/unit/meter/meter_reference.sv``),
applied op by op in issue order. Every commit is compared with the model:
verdict, miss, eviction, expiry of an aged entry, move and the written
entry. The testbench drives the bank's ``move_taken`` as the consumer of the
move register, only with the pipeline drained, and checks the register
against the model each time it empties it. The test covers hand-worked
policer cases in 1/1,024 byte (including the 128 s rule at 127 and 128 s,
a credit held at 2^34 and a bucket above its burst size), allocation from
the port's profile, a move from each of the four counts with the register
empty and full, two packets of one connection from the two sides at every
spacing from 0 to 10 cycles, random fills (some with the in-use bit clear
or counts just below their top bits), flushes, ages against an
IDLE_TIMEOUT of 120 s, lookups with time steps, and a bank hold. It then
replays every record of the nine files of policer vectors in
``tests/cases/policer`` (10,336 packets in 141 scenarios) through the
bank. Before each packet the register is emptied or filled, by a move of a
context of its own, to the packet's *move_free* field. Each packet's
colour, buckets, fractions, hot counts and move are checked, and each
scenario's totals against the moves placed and the counts left.
``tb_meter_registers`` checks the meter's register window: reset values and
the reset sweep, profile words and the copy that the banks receive,
IDLE_TIMEOUT, refusals including RECORD_POP on the empty queue, MOVES and
the empty record queue.
``tb_meter_records`` drives the record ports as the scan does and the
window as the register block does, and checks every word read against an
expected queue. It covers the record number and the zero word written by
the queue, pops with the right number, a wrong one, the next record's and
a repeated one, pops of the empty queue, the variant event for a record
completing from three cycles before to three cycles after the pop of the
last record, a record arriving while the host reads the head, a fill to
256 records with ``record_room`` checked in every cycle, RECORD_HOLD and
its saturation, a record cut by an engine restart, a register reset, and
a run of 500 sets in which the scan waits for room and the queue empties.

After the design cases, ``command_register_refill`` adds up the refill
counts of their logs and fails unless a write waited at a command take at
least once, so the refill check cannot pass without having been exercised.

``tests/known_misses.txt`` lists the tests that are expected to fail until
a feature is built, one line each with the test name and the reason. A
listed test still runs. While it fails it prints ``MISS name (reason)`` and
counts in neither total. When it passes it prints ``UNEXPECTED PASS name``
and fails the run, and a listed name that is no test also fails the run, so
the list must be brought up to date when a feature lands. An unreadable
line of the list fails the run before anything is built.

The four testbench builds run side by side, and the design cases then run
``TEST_JOBS`` at a time (2 unless set, 6 in CI). Every case writes its own
log, ``logs/NAME.log`` in the build directory, and the logs of the previous
run are removed first. A run holds a lock on its build directory for its
whole length, so a second run on the same directory, or ``run_long.sh``
during a run, fails at once instead of sharing the build. Two runs at once
need two values of ``BUILD_DIR``.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - ``tb_top``
     - tracker with shortened parameters (one second is 9,375 context cycles,
       tag clear of 8 sets over a zeroed SDRAM, 200 cycles of SDRAM power-up
       wait, 250 oscillator cycles of PHY reset), 25 MHz oscillator that a
       case can stop, test sequencer. Its parameter ``METER`` selects the
       image
   * - ``rgmii_source``
     - one per port, a PHY with its receive clock delay on, clock period
       settable in ppm while running, clock stop and start
   * - ``rgmii_sink``
     - one per port, decodes preamble, SFD and data, checks setup and hold of
       TXD and TX_CTL against TXC (1.0 ns each) and the egress rules below
   * - ``qspi_host``
     - board controller at 50 MHz in SPI mode 0, holds CS low until the status
       byte is read and hands the status to the scoreboard
   * - ``sdram_model``
     - 4 banks of 4,096 rows of 512 columns of 32 bits, CAS latency 3, burst
       8, timing checks below, backdoor read and write of any sector
   * - ``mdio_phy``
     - four, one per PHY, each a clause 22 management slave with 32
       registers, frame and timing checks below
   * - ``harness.cpp``
     - case file reader, frame builder, scoreboard and register model, linked
       with the reference model library

The sink applies the egress rules on the design's pins in every case.

.. list-table:: Egress rules of the sink
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Exception
   * - every frame has at least 64 bytes, destination address to FCS
     - a frame cut by the transmit reset
   * - a preamble starts at least 12 byte times after the previous frame
       ended
     - 8 to 11 byte times after a whole frame, the shortened gap of the
       interface chapter
   * - no error symbol (TX_EN high and TX_ER high)
     - while the transmit reset is asserted
   * - TX_CTL is low from 40 ns after the last TXC edge of a clock stop
       (no edge for more than 20 ns) until TXC returns
     - none
   * - setup and hold of TX_CTL against TXC
     - the edge of TX_CTL at which the transmit reset clears it

The scoreboard takes its expected results from the reference model and its
design order from the context core's own outputs. It checks the following.

* Every request that leaves a request FIFO equals the reference parser's
  request for that frame, field by field, and carries the next sequence
  number of its port and epoch.
* Every engine evaluation (``trace_valid`` of a bank) is applied to the
  reference cold image in the order the banks commit it, and the verdict
  reason and pass bit must equal the model's. The bank must be bits 1:0 of
  the mixed key. The model takes ``pickup_enable`` and the class pass bits
  from the settings of the cycle in which the request entered the context
  domain, and every other setting from the cycle of the evaluation.
* The evaluations of one ingress port for one connection are committed in
  the port's arrival order.
* Every verdict that leaves the reorder buffer belongs to the next frame of
  its port. A class policy verdict must match the POLICY register. An engine
  verdict must match the evaluation of that request. A deadline verdict is
  legal only when the engine had not answered more than 16 cycles earlier.
  It must leave the context core DEADLINE + 2 cycles after the first cycle
  in which the port's request FIFO showed the request, or 5 cycles after
  its reorder slot was allocated, or 4 cycles after the port's verdict
  ahead of it, whichever is latest, plus the cycles in which the port took
  no verdict, and neither earlier nor later. It may leave before the
  request is accepted from the FIFO. A miss-full verdict is legal only while at least MISS_BOUND other
  keys are unresolved or were active in the last 256 cycles. An entry can
  outlive its last request while its tag write completes, so this is a lower
  bound. A table-full verdict is legal only when the model finds every way of
  the set valid. An engine-fault verdict is legal only in a test that injects
  an SDRAM stall or states ``expect_engine_fault``.
  Every policy verdict must pass exactly when its POLICY bit is set.
* In a test with ``intake_deadline``, every verdict of a TCP frame, engine
  or policy, must leave the context core no later than the deadline rule
  allows a deadline verdict. That is DEADLINE + 2 cycles after the first
  cycle in which the port's request FIFO showed the request, or 5 cycles
  after its reorder slot was allocated, or 4 cycles after the port's verdict
  ahead of it, whichever is latest, plus the cycles in which the port took
  no verdict. The bound holds however long the request waited in the FIFO,
  in the intake or for its pick. The test also fails unless some request
  waited at a full intake (``request_valid`` high and the intake buffer
  without room at the context core, outside a restart of the port).
* A new miss may take a miss-table entry only while fewer than MISS_BOUND
  entries are in use (``entries_used`` of the cold unit). The highest bound
  of the last 8 context cycles applies, because a request at a change of
  the bound may see either value.
* Every policy verdict (reasons 6 to 10) is counted in a step of
  ``expect_verdicts`` lines, which gives the number expected for each
  reason. A test whose policy verdicts are not all expected fails.
* Every read that the write-back buffer answers carries the newest sector
  placed in the buffer for its sector number (``buffer_insert``), and the
  search that found it must have seen a live entry of that sector. An
  entry is live from its placement to the write-done token of its slot
  (``u_write_back.free_slot`` at the placement). The data is compared at
  ``wb_answer_data`` in the cycle after ``read_answer``. Every test prints
  the number of answers checked.
* The frames leaving each egress port equal, byte for byte and in order, the
  good frames received on its partner port less those with a drop verdict,
  and none leaves before its verdict. A ``tx_reset`` cuts short the frame
  being sent, so a frame that began before the latest ``tx_reset`` may end
  early. The bytes taken before the reset must then be its own, at most 2
  bytes of any value may follow, and the frame counts as lost. Every frame
  of 1,518 bytes or more must start leaving within 20 us of the start of
  its preamble on the ingress pin.
* Every OP_AGE is seen at its bank's commit with its key, and the key must
  hold a valid way in the reference image. The key is known only up to bit
  77, so the way is the lowest valid way with that low tag and no OP_AGE
  since the set's previous aging tag write, which is the scan's order. When
  the context was present, its expiry decision must equal the model's, taken
  from the model's hot sector with the seconds of the engine stage. Every
  aging tag write must free exactly the valid ways that the model expires. A
  way that was present is judged by its OP_AGE. A way that was not present
  is judged from the model's hot sector at the tag write, with the second
  before also legal because the design decides such a way when its hot
  sector arrives. Every valid way of the set must have had one OP_AGE since
  the set's previous aging tag write. The model frees the expired ways, and
  no key whose entry OP_AGE removed may be evaluated before the tag write of
  its set. A read of AGED must equal the number of ways that the model has
  freed.
* After the final flush, the tag sector and all sixteen context sectors of
  every set that either the model or the SDRAM writes touched equal the
  model's image.
* After the final flush no set holds two valid ways of one key. A way's key
  is its low tag in the tag sector and its high tag in sector 0 (bits 26:0
  and 255:244), both read from the SDRAM model in the same walk as the
  image compare, which must pass every set it compares. Every test prints
  the sets and valid ways checked and the pairs of ways found with one key.
* Counters 0 to 21 of every port equal the testbench's own counts, counter
  4 being the number of refusals seen at the packet buffer. Counter 22 is
  read but not compared, and counter 23 must be zero.
* In a test with ``miss_limit``, every miss served alone takes no longer
  than the limit, and at least one miss is served alone. The service time
  of a miss is taken at the cold unit's SDRAM port, from the command of
  its tag read to the data of its hot sector read. A miss is served alone
  when no other SDRAM command is in flight at its tag read and none is
  issued before its hot sector data arrives. Every test prints the number
  of misses measured and the worst and mean times.
* The cold unit's command register is refilled as the Write-back buffer
  section of the cold-tier chapter states. In every context cycle in which
  the command FIFO has room (``sdram_command_ready``) and a write waits in
  the write-back buffer (``wb_issue_valid``) that no read holds back
  (``wb_used`` at least half of the 16 entries, or ``read_want`` low), the
  register must hold that write, with its id and sector number, in the next
  cycle. A context reset in either cycle skips the check. Every test prints
  how often the condition arose, counted apart for a register that was
  being taken and one that was empty.
* Register reads return the documented reset value or the last value
  written within the field width, unlisted addresses read as zero, writes to
  read-only or unlisted addresses are refused (status 0xA4) and every other
  transfer returns 0xA1. MDIO_STATUS and IRQ_STATUS are not compared,
  because they change by themselves, and a case checks them with the
  ``expect`` form of ``host_read``.

Meter image
-----------

The scoreboard reads IMAGE before the first frame and builds the
reference image for that image. A case runs on the image that its ``needs
meter`` line selects, and IMAGE reading the other image fails it at that
read. In the meter image the checks above apply with the following
differences.

* Classes 0 and 2 are looked up, and reasons 11 to 13 are engine verdicts.
  Each evaluation is committed with the seconds of bank stage 3, as in the
  firewall, and with the unit count *T* of bank stage 2, which is the count
  five context cycles before the trace. The update time in the entry that
  the bank writes with the evaluation must equal that count, and every test
  prints how many were checked.
* The register model holds the meter's window with its reset values and
  field widths. A write of a profile word, COLOUR_PASS, PORT_PROFILE or
  IDLE_TIMEOUT reaches the reference model when its status has been read,
  so a case changes them with no frame in flight.
* Sectors 1 and 3 of every way are compared byte for byte. Sectors 0 and 2
  are compared together with ``totals_split_valid``, because the design
  may move its counts later than the model does. Every hot field other
  than the four counts must equal the model's, and sector 2 plus the hot
  counts must equal the model's totals. For a valid way, sector 2 must also
  be the totals after some packet that moves at the count thresholds can
  reach. A freed way is judged by the sum alone.
* Every way that an aging tag write frees queues its flow record in the
  model, in way order. A way freed while the model's queue holds 256
  records fails the test, since no record may be lost to a full queue.
* Reads of RECORD_STATUS, RECORDS and RECORD_w are compared with the
  model's queue, and a write to RECORD_POP must be taken exactly when it
  names the number of the model's head record. A pop cut after 17 or more
  clocks (``host_cut``) may or may not have acted, and the next pop of that
  number, which may then be taken or refused, or a RECORD_STATUS read
  decides which. RECORD_HOLD and MOVES are compared only where a case reads
  them with ``expect`` or ``above``, and the variant event (IRQ_STATUS bit
  8) only where a case reads IRQ_STATUS.
* The design queues a record before the aging tag write that frees its
  way, and the model queues it at that tag write, so a host that reads
  while the scan runs may see a record that the model has not queued yet.
  ``record_drain`` therefore accepts a RECORD_STATUS of up to four records
  (one set) above the model's queue, and of up to four below it, because
  the register is read inside the transfer and compared at its end, when a
  tag write may have queued one set's records in the model. It requires
  each record read to carry the number that follows the last one popped,
  compares its sixteen words with the model's record of that number, once
  the model has queued it, and requires its pop to be taken. A record read
  or popped ahead of the model is settled at the next aging tag write, and
  one never settled fails the test.
* At the end of every meter case, before the flush, the testbench writes
  AGE_INTERVAL 0, waits 20 us and reads RECORD_STATUS, RECORDS, RECORD_HOLD
  and MOVES, so that no record is queued while the queue is compared.
  Every test prints the records queued by the model, those read whole and
  compared, those read again, reads of an empty queue, the pops taken and
  refused, and the records left waiting.
* The testbench watches the cold-tier unit's totals move. It counts the
  hot sectors that are placed in the write-back buffer for the context
  whose move waits for the data of sector 2 (move state 3), and the moves'
  reads that the buffer answers, and every meter test prints both counts.

A colour count needs 2^15 packets to reach its top bit, so the cases that
move totals start their contexts with ``preset``. The preset writes a
whole context into the SDRAM model and loads the same sectors into the
reference image: the tag sector with the lowest free way of the flow's set
made valid, the key sector with the creation time of that moment, zero
sector 3, sector 2 holding the given totals, and a hot sector in use with
the given counts, the profile that PORT_PROFILE gives the named port, both
buckets at their burst sizes with fractions of zero, and the seconds and
unit count of that moment. The flow's first frame then misses and fetches
the context, which the design cannot tell from one that it allocated
itself. A preset must come before the flow's first frame and while no
traffic of its set is in flight, because it writes the SDRAM behind the
cold-tier unit. With ``idle=N`` the context was created and last seen N
seconds before the preset, and with ``in_use=0`` its hot sector has the
in-use bit clear, as an allocation cut short by an engine restart leaves
it. Either lets the aging scan free the context without frames.

``meter_record_last_seen_wrap`` presets a context last seen 1,000 s before
second 0, which stands for one last seen before the low 16 bits of the
seconds count wrapped, and reads its record. It found the cold-tier unit
forming the last-seen time as ``now_seconds32 - 32'(now_seconds32[15:0] -
last_seen)``, where the cast widened the subtraction to 32 bits, so the
idle time was not taken modulo 2^16 and the record read 65,536 s late
(RECORD_5 read 0000fc18, the model fffffc18). The idle time is now a 16-bit
signal of its own.

MDIO PHY models
---------------

Each management bus carries two PHY models, and the ``mdio`` nets are
pulled up (``tri1``). They sit at the following addresses.

.. list-table::
   :header-rows: 1

   * - PHY
     - Pins
     - Address
     - Read data output delay
   * - 0
     - ``mdc_left``, ``mdio_left``
     - 1
     - 0 ns
   * - 1
     - ``mdc_left``, ``mdio_left``
     - 22
     - 300 ns
   * - 2
     - ``mdc_right``, ``mdio_right``
     - 1
     - 300 ns
   * - 3
     - ``mdc_right``, ``mdio_right``
     - 13
     - 0 ns

The output delays are the two ends of the clause 22 range of MDIO after the
MDC rising edge, so a station that samples late or early fails on one of
the PHYs. A PHY drives the turnaround zero and the sixteen data bits of a
read addressed to it, each after the rising edge that precedes the one at
which the station samples it, and releases the line after the last data bit
(100 ns after the edge at the latest). A write addressed to it updates the
register. A silent PHY neither answers nor records writes. Every model
checks every frame on its bus, whatever the address, and reports each
violation as a testbench error.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - preamble
     - at least 32 ones before the start of frame
   * - start of frame
     - 01
   * - operation
     - 10 (read) or 01 (write)
   * - turnaround
     - write 10, read first bit released (high)
   * - MDC
     - period at least 400 ns, high and low at least 160 ns each
   * - station setup and hold
     - MDIO stable 10 ns before and 10 ns after every MDC rising edge,
       except the edges at which a PHY drives the line
   * - second driver
     - while a PHY drives, the line reads its bit

After a frame error a model ignores the bus until it has seen 32 ones
again.

SDRAM model
-----------

The model checks the command stream at every rising edge of ``sdram_clk``.
A violation raises ``$error``, which ends a Verilator run with a failure, and
is counted in ``violations`` for the harness. The figures are those of a
-6 or -7 grade 256 Mbit SDR part and are assumed until the part is chosen.
Every rule with a figure in ns is checked in time, between the edges at
which the commands are taken, so a clock that pauses or drifts is judged as
the part would judge it. tMRD, the CAS latency, the burst length and the
DQM latency are counted in clock cycles. At 125 MHz each figure in ns takes
at least the number of cycles given beside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Figure
   * - power-up wait
     - no command before the wait has passed, counted from the first clock
       edge or from the first edge after a clock stop
     - 1.6 us (200 cycles) in the testbench, 100 us in the part
   * - clock stop
     - a gap of more than 100 ns between two clock edges puts the part back
       to its power-up state, so the power-up wait and the whole
       initialization must come again before any access. The memory is kept
     -
   * - initialization
     - precharge all, then at least two auto refreshes, then the mode
       register, before any activate, read or write
     -
   * - mode register
     - CAS latency 3, burst 8 sequential, burst writes (0x033), bank 0
     -
   * - tMRD
     - load mode register to any command
     - 2 cycles (assumed)
   * - tRFC
     - auto refresh to any command
     - 60 ns (assumed), 8 cycles
   * - tRCD
     - activate to read or write in the bank
     - 18 ns (assumed), 3 cycles
   * - tRP
     - precharge to activate or refresh
     - 18 ns (assumed), 3 cycles
   * - tRAS
     - activate to precharge
     - 42 ns (assumed), 6 cycles
   * - tRAS max
     - longest time a row stays open
     - 120 us (assumed)
   * - tRC
     - activate to activate in one bank
     - 60 ns (assumed), 8 cycles
   * - tRRD
     - activate to activate in another bank
     - 12 ns (assumed), 2 cycles
   * - tWR
     - last write beat to precharge, also before an auto precharge
     - 12 ns (assumed), 2 cycles
   * - refresh interval
     - one auto refresh per 15.625 us on average (64 ms over 4,096 rows),
       at most 8 postponed
     -
   * - bank state
     - no activate to an open bank, no read or write to an idle bank, no
       command to a bank during its auto precharge, no refresh or mode
       register load with a bank open
     -
   * - address range
     - row address bit 12 low (4,096 rows)
     -
   * - bus contention
     - no write data on a cycle that carries unmasked read data
     - read DQM latency 2
   * - clock enable
     - CKE stays high once initialization has begun
     -
   * - input setup and hold
     - command, address, DQM and write data stable 1.5 ns before and 0.8 ns
       after the clock edge
     - tIS, tIH (assumed)

Read data is driven from tAC after one clock edge until tOH after the next.
In the testbench both include the FPGA output delay and the board flight
time both ways from the clock and reset plan, so the data window seen by the
FPGA is from 9.5 ns (tAC 5.4 ns plus 3.5 ns plus 0.6 ns) to 5.1 ns (tOH
2.5 ns plus 2.0 ns plus 0.6 ns) after the SDRAM clock edges. The model also
supports auto precharge, burst interruption by a later read, write, precharge
or burst terminate, and write masks. Sectors are placed by the SDRAM address
map of the data formats chapter, and the model records every sector written.
A released bus reads as zero under Verilator, so the testbench copies the
tristate controls of the controller's DQ pads into the model
(``lanes_driven``), and the model marks every byte lane that a write beat
takes while its pads are released. Such a word is undefined in the part,
and ``sector_floating`` gives the beats of a sector that hold one.

``tb/sdram_check_test.sv`` drives the model directly. Its ``good`` scenario
writes and reads bursts with and without auto precharge, masks a byte lane,
turns a read around into a write with DQM, checks the address map against
the pins and its inverse on 2,000 sector numbers, and refreshes on time. It
must give no violation. Each other scenario breaks one rule and must trip
that check and no other (tRC can only be broken together with tRAS, and an
activate of an open bank together with tRC, with these figures).

Case files
----------

Tests are written as case files in ``tests/cases``. Each line is one
command, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``flow NAME SRC_IP SRC_PORT DST_IP DST_PORT [vlan=]``
     - declares a TCP connection, with the VLAN ID of its frames (untagged
       unless given)
   * - ``frame PORT [~]FLOW FLAGS [seq=] [ack=] [win=] [len=] [wscale=] [gap=] [size=] [vlan=] [pcp=] [dei=] [tpid=] [inner=] [type=]``
     - queues a TCP frame, ``~`` for the reverse direction, with the tags
       below
   * - ``badfcs PORT ...``
     - the same frame with a corrupted FCS
   * - ``raw PORT HEX [gap=]``
     - a frame from its bytes, destination address to payload, FCS appended
   * - ``wait NS``
     - holds the sequencer
   * - ``wait NS step=NS``
     - holds the sequencer for the first time plus the step times the run's
       phase
   * - ``phases N``
     - the case runs N times, as ``NAME_phase0`` to ``NAME_phaseN-1``, each
       with its phase given to the testbench by ``+phase``
   * - ``wait_from_mark NS``
     - holds the sequencer until NS after the latest ``mark``, or not at all
       when that time has passed
   * - ``flush``
     - FLUSH register write and poll until done
   * - ``host_write ADDR DATA``, ``host_read ADDR``
     - one QSPI transfer, checked by the register model
   * - ``host_write ADDR DATA refused``
     - a write that must be refused (status 0xA4), which leaves the
       register model unchanged
   * - ``host_read ADDR expect=HEX [mask=HEX]``
     - a read whose bits under the mask (all unless given) must equal
       ``expect``
   * - ``host_read ADDR above=HEX [mask=HEX]``
     - a read whose bits under the mask must be above the value
   * - ``preset FLOW PORT [packets=] [bytes=] [yellow=] [red=] [total_packets=] [total_bytes=] [total_yellow=] [total_red=] [idle=] [in_use=0]``
     - meter image, writes a context of FLOW on the link of PORT into the
       SDRAM model and the reference image, with the hot counts and the
       totals of sector 2 given (0 unless given), section Meter image
   * - ``record_read [vlan=]``
     - reads RECORD_0 to RECORD_15, each compared with the model's head
       record. With ``vlan`` the inverse mix is applied to the key read from
       RECORD_0 to RECORD_3, and its VLAN ID must equal the value
   * - ``record_pop``
     - writes the number last read from RECORD_14 to RECORD_POP
   * - ``record_drain [limit=N]``
     - one poll of a host that drains while the scan may run: reads
       RECORD_STATUS, then reads and pops up to N (256 unless given) of the
       records shown, each compared by its number (section Meter image)
   * - ``expect_records_drained``
     - fails the test unless every record that the model queued was read
       whole, compared and popped exactly once
   * - ``host_poll ADDR [mask=HEX] value=HEX limit_us=N``
     - reads every 500 ns until the bits under the mask equal ``value``,
       an error after N us
   * - ``irq 0``, ``irq 1``
     - the level ``host_irq`` must have at that moment
   * - ``phy_preset PHY REG HEX``
     - sets register REG (0 to 31) of PHY model 0 to 3
   * - ``phy_check PHY REG HEX``
     - register REG of a PHY model must hold the value
   * - ``phy_silent PHY 1``, ``phy_silent PHY 0``
     - a PHY model stops or resumes answering
   * - ``sdram_stall NS``
     - holds back SDRAM read responses, and makes engine-fault verdicts
       legal in that test
   * - ``sdram_hold NS``
     - holds both sides of the SDRAM controller's command handshake, so
       every read and write waits in the cold-tier unit and its crossing and
       the write-back buffer keeps its entries, while refresh goes on. The
       hold starts on a falling edge of the SDRAM clock with no command
       between its activate and its column command, because the controller
       takes a command from the crossing only with the column command
   * - ``write_hold NS``
     - holds the cold-tier unit's write issue (``wb_issue_ready`` low), so
       the write-back buffer keeps its entries while reads go on until the
       buffer is half full
   * - ``drain``
     - waits until every frame queued so far has its verdict and every
       passed one has left its egress port
   * - ``expect_verdicts reason=R count=N``
     - waits as ``drain`` does, then requires N verdicts with reason R since
       the previous step. Consecutive lines form one step, and a step fails
       on any verdict with a policy reason (6 to 10) that it does not list.
       ``count=any`` lists a reason whose number the case does not decide
   * - ``verdict_hold NS``
     - holds both sides of the verdict handshake between the context core
       and the ports, so frames collect in the packet buffers
   * - ``expect_refused port=P count=N``
     - requires N frames refused by the packet buffer of port P in the test
   * - ``miss_limit NS``
     - sets the limit on the service time of a miss served alone
   * - ``age_position FLOW [SETS]``
     - AGE_POSITION write that starts the aging scan SETS sets (0 unless
       given) before the cold set of FLOW on the link of its first frame
   * - ``needs aging``, ``needs meter``, ``needs buffer_answers``
     - fails the test unless an OP_AGE reached a bank during the test,
       unless IMAGE reads the meter image, or unless the write-back buffer
       answered at least one read. ``needs meter`` also runs the case on the
       meter build
   * - ``needs move_write_back``, ``needs move_buffer_read``
     - meter image, fails the test unless a context's hot sector was placed
       in the write-back buffer while its own totals move waited for the data
       of sector 2, or unless the buffer answered a move's read of sector 2
   * - ``reset DOMAIN [ns=]``
     - holds the synchronized reset of ``rx0`` to ``rx3``, ``tx``, ``ctx``
       or ``sdram``; ``ctx`` holds the context domain reset and
       ``engine_reset``, which the register block does not take
   * - ``restart [ns=]``
     - holds the supervisor's engine restart request (640 ns unless given),
       which reaches the context core and the SDRAM subsystem through their
       reset synchronizers
   * - ``restart_in_write EDGES [ns=]``
     - waits for the next WRITE command of a hot sector on the SDRAM pins
       that writes back a context, up to 200 us, and holds the supervisor's engine restart request from
       EDGES SDRAM clock edges after it (640 ns unless given). The
       scoreboard keeps its own copy of that sector, which must equal the
       data placed in the write-back buffer, and does not reload it from
       the SDRAM at the restart. When the engine leaves reset, every beat of
       the sector in the SDRAM must equal that copy and none may be
       undefined. A restart that never resets the engine fails the test.
       An allocation's zero hot sector is passed over, because it is
       written ahead of the commit at which the model makes it
   * - ``counters``
     - takes a snapshot and compares every counter of every port with the
       scoreboard's count, as at the end of a test
   * - ``late_counts mark``, ``late_counts check``
     - takes a snapshot and reads counters 16 (deadline verdicts) and 22
       (late verdicts) of every port. The check fails the test unless both
       counters of each port have grown by the same amount since the mark,
       and unless some port had a deadline verdict since then. A board
       reset or a loss of lock moves the mark to zero, with the counters
   * - ``rxc_stop PORT``, ``rxc_start PORT``
     - stops or restarts a receive clock
   * - ``port_reset PORT US``
     - waits until the frame path of port PORT is in reset on its context
       and transmit sides, and fails the test unless both sides are there
       within US microseconds of the last fault (``fault`` or
       ``osc_stop``). From then on, either side leaving reset while the
       port's receive clock is stopped fails the test
   * - ``osc_stop NS``
     - stops the 25 MHz oscillator for NS ns, fails the test unless the PLL
       lock is low at the end, clears the SDRAM model's memory and the
       scoreboard's registers, counters and image as a loss of lock does,
       and holds the sequencer until the design is out of reset. The SDRAM
       model must have seen its clock stop once and one initialization
       since, and a controller that starts without its power-up wait after
       a loss of lock fails the test
   * - ``relays on [NS]``, ``relays off``
     - models the bypass relays or stops modelling them. A relay releases
       when its link's heartbeat has held one level for 100 us, and the
       link's two sources stop until the heartbeat toggles again and NS ns
       (the PHYs' link-up, 20,000 unless given) have passed
   * - ``fault NAME``
     - marks the time of a fault that the case causes (``sdram_stall``,
       ``rxc0`` to ``rxc3``, ``ctx_stop``), from which the supervisor
       checks below are timed. ``sdram_stall`` also makes engine-fault
       verdicts legal
   * - ``ctx_stop NS``
     - stops the context clock for NS ns, marked as a fault
   * - ``heartbeat_stop LINK US``
     - waits for a release of the relays of link ``A`` or ``B`` since the
       last fault, and fails unless the heartbeat stopped (half a period
       after its last edge) within US us of the fault
   * - ``service LINK US``, ``probe LINK US``
     - waits up to US us for the link to be back in service, or probing,
       with its relays closed again after a release since the last fault
   * - ``expect_count WHAT N``
     - the number of relay releases of link A (``relay_a``) or B
       (``relay_b``), or of engine restarts (``engine_restart``), since the
       last fault must be N
   * - ``expect_engine_fault``
     - makes engine-fault verdicts legal in a test that injects no SDRAM
       stall
   * - ``intake_deadline``
     - checks every verdict of a TCP frame against the deadline counted from
       the first cycle in which the request FIFO showed the request
       (scoreboard, above)
   * - ``drift PORT PPM``, ``drift osc PPM``
     - sets a receive clock or the oscillator off nominal
   * - ``repeat N`` ... ``end``
     - repeats the lines between, with each ``%`` in them replaced by the
       number of the pass, from 0
   * - ``drain``
     - holds the sequencer until every queued frame has been sent, has its
       verdict and, when passed, has left its egress port
   * - ``mark``
     - starts a measured phase and closes the previous one, printing the SDRAM
       bandwidth and the peak miss-table occupancy of that phase
   * - ``acks queued``, ``acks delivered``
     - chooses how a frame without ``ack`` acknowledges (below), ``queued``
       unless given
   * - ``expect_forward [REASON ...]``
     - fails the test unless every good frame leaves its egress port, apart
       from frames dropped with one of the listed reasons
   * - ``expect_reasons REASON ...``
     - fails the test unless at least one verdict of each listed reason is
       given

Register addresses, data and PHY register values are hexadecimal, and PHY
and register numbers are decimal. Flags are letters out of ``FSRPAUEC``, or ``-`` for none. Without ``seq``
a frame takes the next sequence number of its side. With ``acks queued`` an
ACK without ``ack`` acknowledges everything the other side was sent so far,
counted in file order when the case is read. Frames of two ports are sent
side by side, so such an acknowledgement can reach the engine ahead of the
data it covers and is then dropped as out of window. With ``acks
delivered`` the acknowledgement is filled in when the frame starts on the
wire. It covers the other side's segments with data, SYN or FIN that have
left the tracker, up to the second newest, or the newest while only one
has left. A segment
that took a deadline or miss-full verdict can leave before its context is
updated, and acknowledging it at once would fail check III of the window
check, so the acknowledgement stays one segment behind, which TCP allows.
``win`` is 65,535 unless given. A frame waits ``gap`` idle byte
times (12 unless given) after it is queued or after the previous frame of
its port, whichever ends later, so two frames queued together on two ports
start ``gap`` byte times apart. ``size`` pads or cuts the frame to that many
bytes, FCS included.

A frame takes its flow's VLAN ID unless it gives its own. ``vlan=N`` (0 to
4,095) places one tag after the source address, so ``vlan=0`` sends a
priority tag, and ``vlan=none`` sends the frame untagged. ``pcp`` (0 to 7)
and ``dei`` (0 or 1) fill the tag's priority and drop eligible bits, 0
unless given. ``tpid`` gives the tag's type in hexadecimal (8100 unless
given), ``inner=N`` adds a second tag of type 0x8100 behind the first, and
``type`` gives the type in hexadecimal that follows the tags (0800 unless
given). A tagged frame is a giant above 1,522 bytes when its first type is
0x8100 and above 1,518 bytes otherwise. A frame with a type other than
0x8100 in its first tag, with a second tag or with a type other than 0x0800
is class 1, never reaches a context and leaves its flow's sequence numbers
unchanged. The reference parser keys the frame from its bytes, as the Parser
section of the port data path chapter states. The ``collide_``, ``shadow_``
and ``bank_`` flows take the VLAN ID of the flow they are found from, and
``preset`` and ``age_position`` key a flow with its own VLAN ID.

The sequencer queues frames without waiting, so
``wait`` is what separates the steps of a handshake. ``sdram_stall``,
``sdram_hold``, ``write_hold``, ``verdict_hold``, ``reset``, ``restart``,
``flush`` and ``host_poll`` also hold the sequencer until they end, so
frames queued ahead of them are sent while they act and frames queued
after them wait.

A gap is counted from the end of the previous frame of the same port, so
back-to-back frames at line rate on one port take the default gap, and a
``gap=0`` frame that follows a frame of its own port with no idle byte
between is an error, because the receive MAC would take the two as one
frame. Frames that must reach two ports together are given equal gaps.

Every flow whose name starts with ``collide_`` other than ``collide_a`` is
replaced by a connection whose mixed key equals that of ``collide_a`` in
bits 14:0 (one hot entry and one cold set), on the link of its first frame.
A flow ``shadow_X`` shares the hot index (bits 11:0) of flow X on the same
link but lies in another cold set. A flow ``bank_X`` lies in the bank of flow X (bits 1:0) on another hot
entry, on the link of its own first frame. All three are found with the
reference model's key and mix, and flow X must have sent a frame first.
Flows named ``span_`` fill the ways of the 72 sets that begin at the set
of the first span flow of their link, at most four to a set, so that a
short pass of the aging scan reaches all of them. A preset counts as a
flow's first frame for these rules.

Case files named ``bench_*.case`` run on ``tb_loopback``, where each RGMII
source feeds its own sink and the QSPI host talks to a plain register stub.
They check the drivers, monitors and host model against each other. The
source sends runts and short gaps there, so the sinks of ``tb_loopback``
apply the egress rules only with ``+egress_rules``. The cases in
``tests/cases/sink_rules`` run that way as ``sink_rules_NAME``. A case
with an ``# expect:`` line must fail, and its first error must contain the
text of that line, and a case without one must pass.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 40 18 20

   * - Test
     - What it shows
     - Covers
     - Status
   * - ``sdram_check_*`` (21 scenarios)
     - every SDRAM timing and state check fires on its own violation, and
       correct traffic passes
     - SDRAM model
     - pass
   * - ``bench_loopback``
     - frames of every size, bad FCS, runts and giants survive the drivers
       and monitors at +100 and -100 ppm, a receive clock stops and restarts,
       the host model reads, writes and sees refusals
     - testbench
     - pass
   * - ``sink_rules_whole``, ``sink_rules_short_gap``, ``sink_rules_runt``,
       ``sink_rules_clock_stop``
     - the egress rules pass whole frames with gaps of 12 and 8 bytes, and
       fail on a gap of 6 bytes, on a frame of 40 bytes and on a source that
       stops its clock for 500 ns inside a frame with RX_CTL high
     - egress rules of the sink
     - pass
   * - ``handshake_close``
     - handshake, data, close and a reopen from TIME_WAIT in both directions
       on both links, with segments after the close
     - firewall state machine, image compare
     - pass
   * - ``hammer_shared_entries``
     - eight connections updated from both directions at line rate on both
       links, with a flush in mid-traffic
     - forwarding between two ports, commit order per port
     - pass
   * - ``hot_index_two_keys``
     - two busy keys on one hot index and cold set, one per link, minimum
       and 1,518-byte frames, crossing time below 20 us
     - design review finding 1
     - pass
   * - ``hot_index_three_keys``
     - three busy keys on one hot index of link A
     - design review findings 1 and 2
     - pass
   * - ``pickup_mid_stream``
     - unknown connections at line rate in both directions, picked up with
       pickup on and settled as no_context with pickup off, then opened
       normally. Pickup changes while the design is empty, so the totals
       (2 picked_up, then 60 no_context) hold for any timing. A last step
       turns pickup on while two unknown connections stream on link B
     - design review finding 3, settings taken at the context-domain intake
     - pass
   * - ``evict_refetch``
     - a dirty context evicted by its neighbour on the hot index and fetched
       again at once, repeatedly, checked by the flush compare
     - design review finding 5
     - pass
   * - ``same_entry_spacing``
     - the two directions of one connection arriving 0 to 24 byte times
       apart, in both orders
     - design review finding 4
     - pass
   * - ``bad_frames``
     - bad FCS, runt, giants, ARP, fragments (MF and offset), IP options,
       short IHL, short TCP data offset, truncated IP packet, a UDP frame of
       63 bytes (a runt, so class 2 is not reached), a tagged SYN and invalid
       flag combinations between frames of a live connection, with 7 class
       verdicts expected
     - parser classes, counters 1 to 3, invalid_flags
     - pass
   * - ``registers_policy``
     - register map, reset values, refused writes, and POLICY changed under
       traffic with class 1 and 3 frames before and after, 4 class verdicts
       expected (its UDP frames are 63 bytes long and are dropped as runts)
     - host interface
     - pass
   * - ``fault_clear_write``
     - a FAULT_CLEAR write with no engine fault set, while data of an open
       connection is on its way both ways. FAULT_CLEAR reads 0, STATUS bit 7
       stays 0 and the connection goes on
     - write-only register, FAULT_CLEAR without a fault
     - pass
   * - ``drifting_clocks``
     - receive clocks at +100, -100, +60 and -40 ppm and the oscillator at
       -20 ppm, 1,518-byte frames at line rate
     - inter-frame gap, 20 us crossing
     - pass
   * - ``tagged_frame_lengths``
     - connection t on VLAN 42 and u on VLAN 7, each in both directions,
       and w untagged. 1,522-byte tagged data both ways on both links, two
       frames back to back on port 0 and u at line rate, a 1,518-byte
       untagged segment of w, 1,523-byte tagged, 1,519-byte untagged and
       1,522-byte giants whose first type is 0x88A8, a tagged runt, a
       tagged ARP frame of 1,522 bytes, a tagged acknowledgement padded to
       1,522 bytes and a tagged SYN with its window scale option behind the
       tag. The nine tagged 1,522-byte segments are accepted and cross in
       12.75 us at worst
     - receive outcome table, parser offsets after a tag, 20 us crossing
       of a tagged frame, design review R54
     - pass
   * - ``vlan_mixed_ports``, ``meter_vlan_mixed_ports``
     - firewall and meter image, eight connections, untagged,
       priority-tagged and on VLANs 1, 5 (on both links), 3000 and 4094,
       opened from both ports of each link, then tagged and untagged
       frames back to back at line rate on all four ports, up to 1,518
       bytes untagged and 1,522 tagged. All 216 frames are accepted (green
       in the meter image) and forwarded
     - VLAN ID in the key on every port, tag offsets, acknowledgement fill
       behind a tag
     - pass
   * - ``vlan_same_tuple``
     - one five-tuple untagged and on VLANs 10 and 20, opened with the same
       numbers. A segment out of window on VLAN 10 is dropped, all three
       connections accept the next data from the same numbers on, and a
       reset on VLAN 10 closes it alone (two invalid_state verdicts on VLAN
       10, four accepted on the others)
     - VLAN ID in the key, separate contexts of one five-tuple, design
       review R54
     - pass
   * - ``meter_vlan_same_tuple``
     - meter image, the same five-tuple untagged and on VLANs 10 and 20,
       five 64-byte frames each on a profile with rates of 0 and bursts of
       128 and 192 bytes, so 6 green, 3 yellow and 6 red frames (one
       context would give 2, 1 and 12). Three aimed scans then queue one
       record each, read whole, whose keys the inverse mix returns on VLANs
       10, 20 and 0
     - separate counts, colours and flow records of one five-tuple
     - pass
   * - ``vlan_one_tuple_1024``, ``meter_vlan_one_tuple_1024``
     - firewall and meter image, one five-tuple on VLAN IDs 0 to 1,023 (0
       as a priority tag) on link A beside 256 untagged connections on link
       A and 256 on VLANs 0 to 255 on link B, 1,536 first frames at 0.46 M
       new connections a second in all, then the other directions. The
       1,024 keys take 1,024 hot indices and 1,024 sets (1,521 sets for all
       keys, at most two in a set, by the reference model's mix). All 4,608
       segments of the firewall's handshakes are accepted and all 3,072
       frames of the meter are green, with no policy verdict, and 25,993
       sectors are compared at the end
     - rank of the VLAN ID's spread onto the hot index and the set,
       allocation with no table-full or miss-full verdict, image compare
     - pass
   * - ``vlan_special_tags``
     - a connection opened untagged goes on with priority-tagged segments
       (some with PCP and DEI set) both ways, one on VLAN 4095 (PCP 7, DEI
       1 on some frames) is accepted and its untagged and priority-tagged
       twins get no_context, then nine class 1 frames (0x88A8 alone, 0x88A8
       before 0x8100, 0x8100 twice, and 0x88A8, ARP and IPv6 types behind a
       tag) are passed with POLICY bit 1 set and dropped with it clear, and
       both connections go on unchanged
     - Key and verdict of tagged frames table of the port data path
       chapter, POLICY bit 1
     - pass
   * - ``meter_vlan_special_tags``
     - meter image, untagged and priority-tagged frames from both sides of
       one connection take one context's colours (2 green, 1 yellow, 2
       red), VLAN 4095 and its untagged twin take two, and seven class 1
       frames, passed and then dropped by POLICY bit 1, charge no bucket
     - Key and verdict of tagged frames table in the meter image
     - pass
   * - ``meter_vlan_udp``
     - meter image, one UDP flow on VLANs 10 and 20, untagged and
       priority-tagged by turns, and on VLAN 10 of link B, three frames of
       each from both sides on small bursts, so 7 green and 3 yellow frames
       (one context would give 2, 1 and 7)
     - class 2 key with the VLAN ID
     - pass
   * - ``vlan_split_directions``
     - a SYN on VLAN 10 answered on VLAN 11: the answer gets no_context
       and the sender's acknowledgement invalid_state. With pickup off the
       answer's data gets no_context, with pickup on it is picked up on
       VLAN 11, where the sender's segments on VLAN 11 then meet it, while
       VLAN 10 stays in SYN_SENT until a handshake on VLAN 10 completes
     - directions on different VLAN IDs (Parser section of the port data
       path chapter), pickup
     - pass
   * - ``meter_record_vlan``
     - meter image, one five-tuple priority-tagged and on VLANs 1, 100,
       2345, 4094 and 4095 on both links, another untagged and a preset
       context with totals on VLAN 777, each context freed by its own aimed
       scan. Every record is read whole and its key, inverted by the host's
       mix, gives the VLAN ID it was sent on (0 for the priority tag)
     - flow record key, inverse mix of format version 2, design review R56
     - pass
   * - ``vlan_hammer_flush``, ``meter_vlan_hammer_flush``
     - firewall and meter image, eight tagged and untagged connections
       (one five-tuple untagged and on VLANs 10 and 20, VLANs 0, 7, 300 and
       4095) and two shadows on the hot entries of the VLAN 10 and 4095
       connections, updated from both directions at line rate on both
       links, with a flush in mid-traffic and the image compared at the end
     - flush and image compare of tagged keys, hot entries shared by
       tagged keys
     - pass
   * - ``vlan_tag_bits_pair``, ``meter_vlan_tag_bits_pair``
     - firewall and meter image, two connections on VLANs 100 and 3 whose
       mixed keys agree in bits 104:0 and differ only in bits 116:105, so
       that they share a hot index, a set and the low part of the cold
       tag, opened one after the other and then sent by turns so that each
       evicts the other from the hot tier
     - high tag compare with the VLAN part, way choice in the cold tier
     - pass
   * - ``low_tag_pair_vlan``, ``meter_low_tag_pair_vlan``
     - firewall and meter image, two keys whose mixed keys differ only in
       bits 116:105, sent at once on the two ports and back to back on one
       port in both directions, with a flush in mid-traffic. In the
       firewall a reset then closes one of them
     - way search by the whole key, racing misses and evictions of two
       keys with one low tag
     - pass
   * - ``low_tag_pair_high``, ``meter_low_tag_pair_high``
     - as above with two untagged keys that differ only in bits 104:78, whose
       first segments (SYNs in the firewall) miss together on the two ports
     - high tag compare without the VLAN part, two allocations of one set
       at once
     - pass
   * - ``low_tag_four_keys``, ``meter_low_tag_four_keys``
     - four keys with one low tag in the four ways of a set and a fifth key
       refused as table full (its SYN and its pickup in the firewall, a
       frame from each port in the meter). The scan then frees a key that
       has reset (firewall) or fallen silent (meter), the fifth key takes
       its way and the freed key is refused in turn. AGED reads 1, and the
       meter case reads the freed key's flow record
     - table full after a search of four ways, allocation of a freed way
     - pass
   * - ``low_tag_freed_way``, ``meter_low_tag_freed_way``
     - the scan frees one key's way, a key with the same low tag allocates
       it, and the first key returns while the new context is hot and its
       old context still lies in the way's other sectors. Its FIN gets
       no_context and its data is picked up into way 1 (firewall), or its
       first frames are green again (meter, rates of 0)
     - sector 0 written by the allocation, no context brought back from a
       freed way
     - pass
   * - ``miss_full_deadline``
     - 24 new keys on the four ports during a 15 us SDRAM stall at the reset
       bound of 7, then 8 more at a bound of 2 with the miss-full and
       deadline policies set to drop. The keys beyond the bound take the
       miss-full policy, the frames parked on the stalled reads take the
       deadline verdict, and the replies find the contexts that the late
       evaluations allocated
     - miss table bound and verdict deadline
     - pass
   * - ``miss_full_refusal_wait``
     - 16 connections on each link, each paired with a shadow on its hot
       entry, then six repeats of data at line rate on all four ports at a
       bound of 1, so that half the lookups miss with a dirty victim and the
       misses beyond the one in service take the miss-full policy while
       served misses replay. A segment passed on the miss-full policy does
       not reach its context, so later segments of that side can fall out
       of the window and be dropped. Every verdict is compared with the
       reference model
     - miss table bound under load, a refusal that waits for the verdict
       register
     - pass
   * - ``miss_queue_backlog``, ``miss_queue_backlog_meter``
     - firewall and meter image, SYNs of new keys at line rate on all four
       ports, every key different. SDRAM_TIMEOUT is set to 4 cycles, so the
       next tag read times out and the supervisor restarts the engine. Once
       FLUSH bit 1 reads 0 the restart has happened, and SDRAM_TIMEOUT
       returns to 2000 before the first read after it. The request FIFOs
       fill while the SDRAM initializes and the banks clear, and then every
       lookup misses behind a full miss table. No assertion may fire, the
       engine must restart once, and counters 16 and 22 of each port must
       grow equally from the restart to the end
     - miss queue of each bank under a backlog of missing lookups, a late
       verdict for every deadline verdict
     - pass
   * - ``miss_queue_backlog_lock_loss``
     - firewall image, the same traffic through a 5 us loss of lock with the
       links in their power-up probe and HOLDOFF at its reset value. The
       requests wait for the SDRAM power-up wait and initialization, the tag
       clear (8 sets in the testbench) and the bank clear
     - as above, after a loss of lock
     - pass
   * - ``packet_buffer_full``
     - 14 frames of 1,500 bytes on port 0 at line rate while the verdicts
       are held for 180 us. 10 of them fit in the 16,383 bytes that the
       ring can hold and 4 are refused, and the 10 leave on release
     - packet buffer full at the top level, counter 4
     - pass
   * - ``port_pair_tb`` (``tb/unit/port``, seeds 1 to 4)
     - one ingress and egress port with random request and verdict latency:
       every frame kind at its length limits, a random mix of 400 frames,
       a full request FIFO, verdicts held until the buffer refuses minimum
       frames, 500 runts at the highest receive event rate and a receive
       reset in mid-traffic, with every request, counter, gap and frame on
       the wire checked. Last, the transmit clocks stop inside a frame and
       the transmit reset is asserted: TX_CTL must fall within 0.1 ns and
       stay low, the cut frame must end with the bytes sent before the
       stop, and a frame waiting at the release must start no earlier than
       12 cycles after it
     - port data path, packet buffer full, counters 0 to 4, the transmit
       pins in reset
     - pass
   * - ``sdram_subsystem_test`` (``tb/unit/cold``)
     - the SDRAM subsystem with ``sdram_chip`` and with ``sdram_model``, each
       at clock phases of 157.5 and 165 degrees: every read against a
       reference image, write-done tokens in write order, reads held back
       and refresh
     - SDRAM subsystem
     - pass
   * - ``cold_unit_test`` fill data (``tb/unit/cold``, seeds 1 to 6)
     - every fill equals the newest copy of its sector seen at the banks'
       eviction outputs and the SDRAM responder's writes, whether the
       write-back buffer or the SDRAM answered, and a settle, allocation or
       table-full verdict comes only for a key with no way whose newest hot
       sector carries its high tag. Every write of a sector carries its
       oldest eviction not yet written, and no eviction is left unwritten.
       A directed step holds the SDRAM writes while two keys of one hot
       entry evict each other, so refetches meet superseded copies. With the
       aging scan running beside the random phase a seed checks 27 to 43
       fills from the buffer (4 with an older copy) and fails with none. Answering from the slot of the previous search fails every
       seed with 71 to 127 settles of keys whose context was in the buffer
     - write-back buffer answers, newest copy
     - pass
   * - ``cold_unit_test`` aging (``tb/unit/cold``, seeds 1 to 6)
     - the scan beside the random phase with nothing expiring (271 to 316
       OP_AGE a seed, no tag write), then the five directed sets of the
       cold-tier chapter: removal of lapsed ways in the SDRAM and in the hot
       tier, a live copy in the write-back buffer, lookups around the scan,
       a SYN whose tag read meets it, and a miss whose hot-sector read is
       held while the scan starts. With ``tb/unit/cold/run.sh`` on commit
       ad4d463 the scan waits 228 cycles for that miss on every seed and
       sends no OP_AGE before the key is evaluated. A copy of the unit
       without the wait for the set's misses (built with ``COLD_UNIT``)
       fails every seed with ``tag sector of set 4a55 drops way 0 while its
       context is hot`` and ``scan took a set with a miss past its tag
       read``
     - aging scan, OP_AGE, aging tag write, scan waiting for a miss
     - pass
   * - ``cold_unit_test`` low-tag keys (``tb/unit/cold``, seeds 1 to 6)
     - keys that agree in ``mkey[77:0]``: a pair differing only in the VLAN
       bits, a pair differing only in ``mkey[104:78]``, four keys and a
       fifth on one set, and a way freed by the scan that a key of its low
       tag takes while the freed key returns. Every fill carries its key's
       high tag, every tag sector that the SDRAM takes is checked (sector 0
       written first, no key in two ways, the hot context keeps its way),
       and the fifth key is refused only with four ways valid. With
       ``run.sh`` on commit ad4d463 a phase counts 11 to 26 searches past
       the first way, 9 to 21 fills with another key's eviction unwritten
       and 5 to 43 misses of one low tag in flight together, and a seed
       checks 96 or 97 tag writes. On commit 4a41e3c the unit of commit
       899703a fails every seed and the meter run, with 246 to 267 errors in
       these phases, among them ``key 25 in 2 ways`` and ``freed way: key 35
       has 1 hits and 0 settles``
     - miss search over the ways of one low tag, sector 0 ahead of the tag
       sector, table full with four keys of one low tag
     - pass
   * - ``cold_unit_test`` meter (``tb/unit/cold``, ``METER`` set, seed 1)
     - the meter steps of the cold-tier chapter: totals moves of four banks
       in placement order, a second move summed from the write-back buffer,
       a flush and a scan held behind a waiting move, a move beside an
       eviction and a refetch, every sum checked in sector 2. The first
       directed aging set, with IDLE_TIMEOUT at 50 s: contexts in use carry
       profile 0, which reads as NONE, and the unmarked allocation carries
       profile 9. Ways 0, 2 and 3 are freed and way 1 stays, after the scan
       has waited 500 cycles for record room. Every word of the four
       records is checked. A copy that judges the meter sectors by the
       firewall's state field frees way 1 too and fails, and so does each
       of the seven meter faults of the cold-tier chapter
     - totals move, flow records, meter aging scan, in-use bit, IDLE_TIMEOUT
     - pass
   * - ``tb_statistics_reset`` (``tb/unit/shell``)
     - register block and statistics with every counter of every port
       counting, snapshots taken so that either snapshot bank is active, and
       24 context resets of 2 to 5 cycles at steps spread over the fold
       round. Two counters are read 4 cycles after each reset and must be
       zero, and after new traffic a quiet snapshot must equal the counts
       since the reset, for all 96 counters
     - context reset with counts in the statistics RAM
     - pass
   * - ``tb_mdio_master`` (``tb/unit/shell``)
     - MDIO reads and writes on both sides against a PHY model answering 5
       and 300 ns after MDC rises, an absent PHY, a PHY on the other side
       and a turnaround bit driven high, a start while busy and a reset in
       mid-preamble. Each of five planted faults in the master (turnaround
       sampled a bit early, turnaround driven by the master, data taken a
       bit late, both MDC pins driven, read and write codes swapped) fails it
     - MDIO frame format, timing, no answer
     - pass
   * - ``tb_qspi_cut`` (``tb/unit/shell``)
     - reads and writes of DEADLINE, POLICY, MISS_BOUND, SDRAM_TIMEOUT,
       TIMEOUT_4, HOLDOFF, PROBE_WINDOW, AGE_INTERVAL and IRQ_ENABLE with
       ``qspi_cs_n`` raised 10 to 45 ns after the SCK edge that raises the
       request, in steps of 0.25 ns, at four phases of the context clock.
       The register block's take of a cut read (``write_q``, ``address_q``
       and ``data_q`` while ``busy``) must be a read of the address sent,
       and its take of a cut write the write that was sent. After every cut
       each register must hold its value, or the new value exactly when the
       cut write was taken, and a whole read must return it
     - a transfer cut after its request (Interface, section Host access and
       resets)
     - pass
   * - ``command_register_refill``
     - the refill check held in every design case, and the condition arose
       after a take 298 times and with an empty register 472 times over
       the 27 design cases
     - command register refill rule of the cold-tier chapter
     - pass
   * - ``miss_service_unloaded``
     - 48 misses, each served with the SDRAM otherwise idle, on both links
       and both directions, every one a tag read and a hot sector read with
       the dirty neighbour written back before the next, limit 502 ns
     - unloaded part of the worst service time of one miss
     - pass, 491 ns
   * - ``reset_rx_idle_port``
     - receive domain of port 0 reset while ports 2 and 3 carry traffic, a
       frame and a host read in the first cycle after the reset, epoch
       change and sequence restart
     - reset of one domain alone
     - pass
   * - ``engine_restart_keeps``
     - POLICY (pickup off), DEADLINE and TIMEOUT_4 set, connections flushed
       and then updated in the hot tier, a ``reset ctx`` with the ports
       quiet, the registers and every counter read back, the same
       connections again (one accepted, one out of window, two with no
       context) and a new one, then a supervisor ``restart`` that loses a
       connection's later updates, and a ``reset ctx`` 1.7 us after eight
       SYNs, with frames and lookups in flight. The scoreboard reloads its
       image from the SDRAM model at each restart, no tag clear may run
       after one, and the final flush compare must hold
     - engine restart: registers, counters and SDRAM contexts kept, hot
       updates and frames in flight lost
     - pass
   * - ``restart_write_burst``
     - four connections established with dirty hot sectors, then evicted by
       their shadows. The supervisor's restart request rises two SDRAM clock
       edges after the first hot sector WRITE command, which on commit
       069729f resets the controller at beat 4. The sector must hold all eight words of
       the write-back with none undefined, and the final flush compare must
       hold, then a new connection opens
     - engine restart during an SDRAM write burst (review row R34)
     - fails, the burst is cut (below)
   * - ``restart_ways_aged``
     - three connections of one set established and flushed, a fourth
       allocated 5 us before a ``reset ctx`` so that its way stays valid
       with a hot sector never written (state NONE), then an aimed scan of
       the set 2.5 s later. AGED must read 1, and a SYN of a fifth key of
       the set must be passed by the engine with no table-full verdict
     - aging of a way left in state NONE by an engine restart
     - pass
   * - ``supervisor_rxc_stop``
     - with the relays modelled, receive clock 0 stops while link B carries
       a frame each way every 20 us. Port 0's frame path must be in reset
       on its context and transmit sides within 11 us of the stop and stay
       there while the clock is stopped, IRQ_STATUS bit 4 must be set by
       then, link A's heartbeat must stop within 1 ms, link B's relays must
       not release, and link A must return to service without an engine
       restart once the clock runs again
     - receive clock loss, bypass and recovery of one link
     - pass
   * - ``intake_full_deadline``
     - two connections evicted from the hot tier carry minimum frames at
       line rate on all four ports, staggered by 10 byte times, during a
       22 us ``sdram_hold``, so that the 64 request slots of the cold unit
       fill and requests wait in the context-domain intake
       (``intake_deadline``)
     - verdict deadline counted from the request FIFO, with requests
       waiting in the intake
     - pass
   * - ``osc_stop_phase0`` to ``osc_stop_phase7``
     - the oscillator stops for 150 us with frames on all four ports, at
       eight stop phases 80 ns (ten byte times) apart, so that on every port
       the stop falls in the gap, in the preamble and in the data of a
       frame. LOCK must fall, both heartbeats must stop within 1 ms, the
       SDRAM model must see its clock stop and one whole initialization
       after it, and after a PROBE command both links must return to
       service and new connections get their verdicts from the model. A
       frame being sent when the oscillator stops may be cut short, with no
       byte after the loss of lock, and a frame that ends with at most four
       bytes after the register block reset may or may not be counted
     - loss of the oscillator and of PLL lock, SDRAM power-up in time, the
       transmit pins in reset
     - pass
   * - ``model_forwarding_window``
     - both directions of one connection 0 to 12 byte times apart in both
       orders, with a connection on another entry of the bank halfway
       between
     - coherence faults write_stage_unchecked, short_history,
       short_interlock
     - pass
   * - ``model_victim_at_fill``
     - both directions of the resident connection keep hitting while a
       neighbour on its hot entry misses and is filled
     - coherence fault victim_at_miss
     - pass
   * - ``model_racing_miss_order``
     - frames of a missing key back to back from one port and one from the
       partner port, so later ones are compared before the miss entry exists
     - coherence faults racing_miss_at_tail, no_fence
     - pass
   * - ``model_fence_placement``
     - a missing key and a resident key of one hot entry at line rate on
       three ports, so a frame waits for the bank input behind the other
       key's replay
     - coherence fault fence_without_dispatch
     - pass
   * - ``model_replay_same_port``
     - a port's next frames arrive while its key's parked frames are
       replayed after the fill
     - coherence faults park_ends_at_install, park_ends_at_fill
     - pass
   * - ``model_replay_joiner``
     - both directions of a missing key at line rate, so frames join its
       queue during the replay
     - coherence faults replay_count_at_fill, park_ends_at_fill
     - pass
   * - ``model_refetch_write_back``
     - two keys of one hot entry evicting each other on all four ports while
       ``sdram_hold`` holds the SDRAM, then twice while ``write_hold`` keeps
       the writes in the write-back buffer, the second time with the keys
       taking turns 1.5 us apart so that a refetch meets two copies of its
       sector. The buffer answers 7 reads
     - coherence fault wb_released_at_issue, write-back buffer answers
     - pass
   * - ``model_allocate_same_set``
     - two new connections of one set on the two links send their SYNs
       together, and both allocate
     - coherence fault no_stale_mark
     - pass
   * - ``model_settle_queue``
     - with pickup off, 20 frames in each direction of an unknown connection
       park behind its miss and are all settled as no_context, then the
       connection opens normally
     - coherence fault settle_head_only
     - pass
   * - ``model_aging_hot_hit``
     - with every timeout at 1 s, an idle connection is hit again while the
       aging scan reaches its set
     - coherence fault aging_check_apart, design review finding 6
     - pass
   * - ``model_aging_miss_tag_read``
     - with every timeout at 1 s, misses of one set keep coming while the
       aging scan reaches it
     - coherence fault aging_beside_miss, design review finding 6
     - pass
   * - ``model_aging_move``
     - meter image, a totals move pending when aging reaches the set and
       the freed way allocated again
     - coherence fault aging_beside_move
     - pass
   * - ``aging_mid_traffic``
     - with every timeout at 2 s, two idle connections of a full set and one
       idle connection alone on its hot entry expire while the other two
       connections of the set and a key on the set's hot index are busy in
       both directions. Three aimed scan passes find every way live, then
       three expired, then every way live again after a new key has taken
       the lowest freed way, the aged keys have been settled as no_context
       and one freed way keeps its last image. AGED must read 3
     - aging scan, OP_AGE, aging tag write, AGED
     - pass
   * - ``model_totals_read_reservation``
     - meter image, totals moves on four ports at line rate during an SDRAM
       stall
     - totals read reservation of the coherence chapter
     - pass
   * - ``meter_counts_hammer``
     - meter image, three connections sent from both sides of their link
       at once, two of them in one bank, with a profile whose small bursts
       give green, yellow and red frames and red frames dropped. Hot counts,
       buckets, colours and verdicts against the reference model, no move
     - meter engine, forwarding between two ports, split compare
     - pass
   * - ``meter_udp_flows``
     - meter image, twelve contexts sent from both sides in three rounds:
       UDP flows on both links, two UDP flows that differ in one port, ICMP,
       GRE and UDP with ports of zero between one address pair (UDP
       datagrams of total length 20 and 23 among them, and one of 24 with
       its ports), and two TCP flows, one with the addresses and ports of a
       UDP flow. Rates of 0 and bursts of one and two frames make each
       round's colours count the contexts that share a key
     - class 2 key and side, lookup of class 2
     - pass
   * - ``meter_totals_move``
     - meter image, four preset contexts move their totals under traffic:
       two in one bank, so one waits for the move register, two in one set,
       and one evicted by another key of its hot index while its move is
       under way. MOVES must read 4 or more
     - totals move, design review R41
     - pass
   * - ``meter_move_write_back_race``
     - meter image, a preset context hands over its counts with the top bit
       of its yellow count, 85 byte times after a key of its hot index has
       missed, so that its move reads sector 2 after that key's hot read and
       the key's fill evicts the context dirty before the read returns
       (``needs move_write_back``). The race is met with the reverse
       frame's gap at 90, 97 and 104 byte times and missed at 80 and 115,
       and the case takes 97. The context then comes back, and MOVES must
       read 1
     - design review R41, eviction during a totals move, flush compare of
       sectors 0 and 2
     - pass
   * - ``meter_move_refetch``
     - meter image, the race of ``meter_move_write_back_race`` with every
       write held for 12 ms, then the context's next frame fetches it again
       (its hot sector answered by the buffer) and 32,780 yellow frames set
       the top bit again. The second move must sum on the first move's total,
       which the buffer still holds (``needs move_buffer_read``), and MOVES
       must read 2. The case simulates 12.5 ms and takes about 3 min
     - design review R41, refetch and second move, flush compare of sectors
       0 and 2
     - pass
   * - ``meter_record_drain_scan``
     - meter image, three contexts of one set freed by an aimed scan while
       the host polls with ``record_drain`` every few microseconds, one
       record a poll, then one poll with the scan stopped. Every record must
       be read, compared and popped once (``expect_records_drained``)
     - flow records drained while the scan runs
     - pass
   * - ``meter_records_aging``
     - meter image, three contexts of one set, one preset with totals,
       freed by one aimed scan pass. The host reads the queue only after
       the scan has stopped, sees the variant event, reads and pops the
       three records and finds a pop of the empty queue refused
     - flow records, RECORD_STATUS, RECORDS, RECORD_POP, IRQ_STATUS bit 8
     - pass
   * - ``meter_record_hold``
     - meter image, 260 contexts in 72 sets freed by one scan pass at the
       shortest interval. The queue stops the scan with 253 or more records,
       RECORD_HOLD must count, and eight pops let the scan finish with 252
       records waiting and 260 queued
     - design review R42
     - pass
   * - ``meter_record_pop_repeat``
     - meter image, a RECORD_POP cut after its data, a second record queued,
       the pop repeated and then refused on a third write, the second record
       read whole
     - design review R47
     - pass
   * - ``meter_record_fields``
     - meter image, two records, one of a preset context with totals in
       sector 2 and hot counts, seen first and last at different seconds,
       every word against the reference model
     - design review R46, Flow record table
     - pass
   * - ``meter_allocation_zero``
     - meter image, a preset context with totals in sector 2 is freed by
       aging and a new key of the set takes its way, whose sector 2 must
       then hold only the new key's totals
     - allocation of both variant sectors
     - pass
   * - ``meter_aging_profile_zero``
     - meter image, contexts of profiles 0, 9 and 15 on one hot entry and
       one set, a frame of each every second, so each frame evicts another
       dirty. Six aimed scans in six seconds free none and queue no record,
       and one scan after seven idle seconds with an IDLE_TIMEOUT of 5 frees
       all three
     - design review R40, in-use bit, IDLE_TIMEOUT
     - pass
   * - ``meter_record_queue_full``
     - meter image, 288 contexts fill 72 sets, and the scan waits with 256
       records. A frame of every key while it waits, then misses of the
       waiting set at 255 and 253 records, two of them in the second in
       which a pop to 252 lets the scan take the set, which frees two ways.
       Misses of the next set more than a second before it is taken, which
       frees four ways after pops to 253 and 252. Every frame is green with
       no policy verdict, and no relay is released with the relays modelled
     - design review R42
     - pass
   * - ``meter_record_allocation_race``
     - meter image, a preset context with totals expires, and a new key's
       first frame on its set is sent while an SDRAM hold of 3 us keeps the
       scan on that set. The record must carry the old key and totals and
       the new key's sector 2 only its own totals. The bench does not see
       the request wait in tag-ready. Its evaluation comes 411 context
       cycles after its request, against 100 for the preset context's
       miss served alone
     - design review R43
     - pass
   * - ``miss_hash_alias``
     - three new connections whose mixed keys fold to one miss-table hash,
       in three sets, miss together while the SDRAM commands are held, and
       each gets its own entry after its key fails the confirmation against
       the others
     - miss-table hash and key confirmation at dispatch and in the miss
       handler
     - pass
   * - ``tcp_option_walk``
     - raw SYNs with a length-2 option ahead of the window scale, the usual
       MSS, SACK permitted, NOP and window scale order, a length-1 option
       that ends the walk, and two window scale options, then data both ways
     - option walk and window scale of the port data path chapter
     - pass
   * - ``reset_rx_mid_frame``
     - a receive-domain reset of port 0 that ends 3 us into a 1,400-byte
       frame while link B carries traffic, then frames on both links
     - receive MAC discard up to the end of carrier, reset of one domain
       alone
     - pass
   * - ``aging_tag_read_timeout``
     - SDRAM_TIMEOUT written to 256 and read back, the aging scan aimed at a
       full set, and a 3.5 us stall of every read before the set's tag
       sector returns. The engine fault stops both heartbeats, the engine
       restarts once with its registers kept, a new connection passes and
       both links return to service
     - aging read timeout, SDRAM_TIMEOUT
     - pass
   * - ``aging_hot_read_timeout``
     - as ``aging_tag_read_timeout``, with the stall in one of the set's
       hot sector reads
     - aging hot read timeout
     - pass
   * - ``engine_fault_verdict_pass_3``, ``engine_fault_verdict_drop_3``,
       ``engine_fault_verdict_pass_11``, ``engine_fault_verdict_drop_15``
       and, on the meter image, ``engine_fault_verdict_meter_pass_3``,
       ``engine_fault_verdict_meter_drop_3``,
       ``engine_fault_verdict_meter_pass_7``,
       ``engine_fault_verdict_meter_drop_11``
     - both links in service and the ports quiet, the aging scan stopped,
       SDRAM_TIMEOUT written to the number of cycles in the name (one
       unloaded read takes 208 ns, about 20 cycles) and POLICY bit 11 set
       (pass) or clear (drop). One SYN of a new connection on port 0, and
       with a timeout above 3 another on port 2. Each tag read times out,
       and each SYN must take the engine-fault verdict before the engine
       restarts, be counted in counter 6 or 7 and in counter 18 of its
       port, and leave on the partner port or be dropped as the bit says.
       Both heartbeats must stop within 1 ms, with one engine restart, and
       STATUS must then show both links out of service
     - engine-fault verdict, POLICY bit 11, counter 18
     - pass
   * - ``meter_policer_rates_limits``
     - meter image, four ports with profiles of committed and peak *r* of
       0, 1 and 255 and *e* of 0 and 31, a frame every 3 units on each
       port, including a committed rate of 255/1,024 byte a unit whose
       second green comes at frame 14 from the fractions alone
     - rate word limits, credit held at 2^34, fractions
     - pass
   * - ``meter_policer_three_rates``
     - meter image, streams below the committed rate, between the rates and
       above the peak rate, 24 frames each, every colour checked frame by
       frame
     - *A Two Rate Three Color Marker*, section 3, colour-blind mode
     - pass
   * - ``meter_policer_bursts``
     - meter image, three line-rate bursts that empty both buckets, after a
       refill to the burst sizes and after a partial refill
     - bucket refill and burst sizes
     - pass
   * - ``meter_policer_colour_pass``
     - meter image, COLOUR_PASS at all eight values, 4 frames of each
       colour at each
     - COLOUR_PASS, pass and drop counters, buckets charged for dropped
       frames
     - pass
   * - ``meter_policer_colour_blind``
     - meter image, one connection from both sides with AF, EF and zero
       DSCP codes and assorted TCP flags on rates of 0
     - colour-blind mode, the allocating port's profile
     - pass
   * - ``meter_policer_profile_write``
     - meter image, profile words written between two frames of a
       connection and during a line-rate burst
     - profile write under traffic, bucket lowered to a new burst size
     - pass
   * - ``meter_policer_slow_rate``
     - meter image, profiles 1 to 15 with committed *r* x 2^*e* from 1 to
       15 and peak from 15 to 1 (*e* from 0 to 3), one frame of each
       context every unit for 150 units, bursts that leave each bucket
       within a byte of the next frame (17 green, 22 yellow and 2,226 red
       frames)
     - design review R44, fractions of 1/1,024 byte
     - pass
   * - ``meter_policer_long_idle``
     - meter image, a committed bucket of 65,536 bytes at *r* = 1, *e* = 0
       spent by 43 frames of 1,518 bytes, then 10 s idle (one yellow frame)
       and 130 s idle, after which exactly ten frames are green. The
       128 s rule is reached only after 12.8 ms in the testbench, so the
       case simulates 15 ms and takes about 7 min
     - design review R45, elapsed time of 2^24 - 1 units after 128 s
     - pass
   * - ``long_min_frames`` (``run_long.sh``)
     - 20 ms of minimum frames at line rate on all four ports, half of them
       tagged, some with a priority tag, an 0x88A8 tag or two tags, data
       both ways on every connection, each connection paired
       with a shadow on its hot entry so that half the lookups miss with a
       dirty victim, link A 100 ppm fast and link B 100 ppm slow,
       AGE_INTERVAL written, every good frame forwarded
     - rates and budgets
     - not in CI
   * - ``long_long_frames`` (``run_long.sh``)
     - the same with four long frames among every 64 frames of a port,
       untagged of 1,518 bytes and tagged of 1,522 bytes, among them
       priority-tagged, VLAN ID 4095, class 1 and giant frames, and an 8 us
       ``sdram_hold`` halfway that must give deadline verdicts, reporting the
       worst and 99.9th percentile crossing of each kind and length apart
     - 20 us crossing at full load, verdict deadline
     - not in CI
   * - ``long_allocation`` (``run_long.sh``)
     - 10 ms with a new connection every 4.03 us on each link (0.5 M/s)
       beside hot traffic at line rate, then 5 ms each with three quarters of
       the lookups missing, first with the miss-full policy passing and then
       dropping, where miss-full verdicts must be given and are the only
       drops allowed, half the connections tagged and class 1 frames among
       the overload frames
     - allocation rate, miss bound and its policy
     - not in CI

Half the connections of every family of flows in the full-load runs
carry an 802.1Q tag, four of every eight flow indices, on VLAN IDs 10,
4095, 100, 2000 and 4094 in turn. The VLAN ID is given on the flow line, so
both directions of a connection carry it. A shadow takes the VLAN ID of its
flow and is found on the tagged key, so tagged lookups miss and evict as
often as untagged ones. The reverse frames of an untagged flow of odd index
carry a priority tag (VLAN ID 0, PCP from 1 to 7), which keys as untagged,
so they meet the context that their untagged forward frames opened.

The paired and overload patterns also carry class 1 frames in place of some
minimum frames: one forward frame in eight has an 0x88A8 tag alone, and one
reverse frame in eight has two tags (0x88A8 before 0x8100, or 0x8100 twice,
in turn). Such a frame takes no context and leaves its flow's numbers
unchanged, and every run expects exactly as many POLICY bit 1 verdicts
(reason 6) as it sends class 1 frames that are not giants.

The tag adds four bytes, so a tagged minimum frame carries 2 bytes of data
against 6 untagged and is 64 bytes long. A minimum frame with two tags
carries no data and is 66 bytes long. The same 1,460 bytes of data make a
1,518-byte frame untagged and a 1,522-byte frame with one 0x8100 tag. In
each ``long_long_frames`` repeat of a port, flows 7 and 23 send 1,522-byte
frames on VLAN IDs 2000 and 4095, and flows 15 and 31 send untagged
1,518-byte frames one way and priority-tagged 1,522-byte frames the other,
except for four class 1 frames of one port each: an 0x88A8 frame of 1,518
bytes and a frame with two 0x8100 tags of 1,522 bytes (1,456 bytes of
data, the longest of either kind that is not a giant), and the same two
kinds with 1,460 bytes of data. The latter are 1,522 and 1,526 bytes long
and are giants by the receive outcome table, because a frame whose first
type is 0x8100 may have 1,522 bytes and any other frame 1,518. They are
dropped and counted in counter 3, and never leave. The 20 us bar is set
on frames that leave, so it does not apply to them. The harness's check
that every frame leaving a port is a good frame of its partner, and the
compare of counter 3 at the end, apply instead. A repeat takes 89,600 ns
on port 0 and 32 to 128 ns more on the other ports, whose long and
double-tagged frames are longer. The harness counts the frames of each kind of tag offered
after the first ``mark``, with the giants among them, and reports the
crossing of each kind and length of 1,518 bytes or more apart. Every frame
of 1,518 bytes or more that leaves must cross within 20 us.

With ``IMAGE=meter``, ``make long`` runs the same three runs on the meter
build (``top_meter``) as ``meter_long_min_frames``,
``meter_long_long_frames`` and ``meter_long_allocation``. Every port
allocates with profile 1, which has 64 MB/s committed and 128 MB/s peak
with bursts of 64 and 128 KiB, against 34 MB/s for the busiest connection.
COLOUR_PASS passes green frames only, so a frame that the policer marks
yellow or red is a drop and fails the forwarding check. POLICY and the
miss-full and deadline verdicts belong to the cold-tier unit and the
reorder of both images, and the meter runs keep them. In
``meter_long_allocation`` a context expires after 2 s (200 us in the
testbench) and the scan takes a set every 200 cycles. In every meter run
the host drains the record queue with ``record_drain`` while the scan runs,
at every whole 100 us after the start of each phase, taking every record
shown (11.3 us of QSPI a record). ``meter_long_allocation_slow_host`` has a
slow host instead, which polls every millisecond and takes at most 8
records, fewer than the scan frees, so the queue fills until the scan
waits for room. At the end the host stops the scan and empties the queue
with one poll, every record queued must have been read, compared and
popped once (``expect_records_drained``), and RECORD_HOLD must read 0 with
the fast host and above 0 with the slow one. ``make long IMAGE=meter`` runs
the three meter runs and ``meter_long_allocation_slow_host``, and
``meter_long_min_frames_slow_host`` and ``meter_long_long_frames_slow_host``
can be named to ``run_long.sh``. In ``meter_long_long_frames`` the SDRAM
hold starts at the same time after the mark as in the firewall run
(``wait_from_mark``), whatever the polls before it took.

The ``model_*`` cases replay the counterexamples of the faults put back
into the coherence models. A pass shows that the scoreboard and the final
image compare found no error in that scenario, not that the timing which
made the model fail was reached, because the bench controls the pins and
not the pipeline.

``miss_service_unloaded`` holds a miss served alone to 502 ns, the
unloaded part of the worst service time of one miss in the specification
(501.3 ns). The table compares the derivation with the bench, which prints
each miss with ``TB_VERBOSE`` set. The read stage's check cycle, which
keeps the write-back search off the command register's enables, adds one
context cycle to the hot read.

.. list-table:: Miss served alone, derived against measured
   :header-rows: 1

   * - Part
     - Derived, worst phase (ns)
     - Measured without the check cycle (ns)
     - Measured (ns)
   * - tag read command to tag data
     - 208.0
     - 203
     - 203
   * - tag data to hot read command
     - 85.3
     - 75
     - 85
   * - hot read command to hot data
     - 208.0
     - 203
     - 203
   * - miss
     - 501.3
     - 480
     - 491

Before it measured 480 ns, the miss took 533 ns. The earlier design registered the head command in the controller a cycle
after the FIFO showed it, passed each read through a queue of four before
the read FIFO (two cycles), and loaded the picked entry's sector number in
a cycle of its own in the read issuer. In the bench the command crossing
takes its full two cycles, since the context edge of the command write
coincides with an ``sdram_clk`` edge, and the read crossing's first edge
comes 5.3 ns after the write instead of 10.7 ns, which accounts for the
10.7 ns between the derived and the measured miss.

The test does not detect planted fault F001, which loads the cold unit's
command register only when it is empty. A miss served alone always finds
the register empty, and under load the SDRAM takes one sector per 8 or
more cycles of 8 ns, fewer than the one command per two context cycles
that the fault leaves. A line-rate run of 10 repeats gave 230.6 MB/s and
a worst 1,518-byte crossing of 13.44 us on the design, and 231.7 MB/s and
13.70 us with the fault. The command register refill check detects it in
each of the 20 design cases that are not known misses, at the first write
that waits at a take. ``tb_statistics_reset`` does not
detect F004, and the fault is marked equivalent in the planted-fault
table. With a reset of two cycles or more the early fold writes zero to
the first RAM word, the value that the first fold writes one cycle later,
and with a reset of one cycle the stale word it writes is overwritten in
the first round, during which the RAM is not read.

The aging cases stop the scan, move it a few sets ahead of the set under
test with ``age_position`` and restart it with a short AGE_INTERVAL,
because a full pass at the reset interval takes 750 million context
cycles. The meter cases run on the meter build and start the contexts
whose totals move with ``preset``.

The ``meter_policer_*`` cases take their expected colours from *A Two Rate
Three Color Marker*, section 3, and the arithmetic of the meter chapter, and
each case gives its derivation. A rate that is neither 0 nor the largest
makes the colour depend on the units of *T* between frames, and a case
cannot see where a unit begins. Those cases therefore send a frame every
4,096 byte times, which is exactly 3 units, and choose burst sizes so that
every colour holds with one unit more or less since the first frame. The
case language has no per-frame expected reason, so
``meter_policer_three_rates`` takes a snapshot 10 us after each frame and
reads the port's colour counters, and the cases on rates of 0 give each
frame its own ``expect_verdicts`` step. The cases have not run on the meter
image, because ``tb_top`` has no meter build yet. On the firewall image
each of them is read and runs to its end, and fails on ``needs meter`` and
on its meter registers and colour counts.

``miss_full_deadline`` shows that every miss-full and deadline verdict is
legal, carries its POLICY bit and leaves at the cycle that the deadline
rule gives, and the image compare shows that every late evaluation reached
its context. The counts of its steps follow from the bounds, except one. In
the first step 7 of the 24 keys take the 7 entries of the reset bound and
the other 17 get the miss-full verdict, and the 7 keys and four
retransmitted SYNs parked behind them get the deadline verdict (11). The
replies of the 17 refused keys then miss and pick up their connections,
and those that find 7 entries in use are refused. How many do depends on
how long each allocation holds its entry, which the specification does
not fix, so that step accepts any number of miss-full verdicts, each of
which must still be legal, and the miss table must never take an entry
beyond the bound. 6 replies were refused up to commit dc73eac, as the
case then expected, and 7 are refused at commit 6bf588d, whose key sector
write after the allocating lookup holds each allocation's entry longer (the
case at
6bf588d without the testbench changes of this section failed on ``24
verdicts with reason 7, expected 23``, and passed at dc73eac). A trial
build whose cold unit still allocates with MISS_BOUND entries in use fails
the case on ``miss table took its entry 8 at 66790.7 ns with MISS_BOUND
7`` and on the counts of the first step. At a
bound of 2 the 8 SYNs give 2 deadline and 6 miss-full verdicts. The
replies of the six keys without a context then come four at once, so two
of them take the entries and two get the miss-full verdict, and the last
two come after those misses are resolved. Every deadline verdict left 563
cycles after its allocation and 566 to 582 cycles after its request. With
the offset of the rule set to 0 instead of 1 the check failed on each of
the 22 deadline verdicts of a run at the former reset bound of 16
(``deadline verdict 563 cycles after its allocation, DEADLINE 562,
expected 562 to 562``).

``miss_queue_backlog`` and its meter form need the SDRAM_TIMEOUT of 2000
back in place after the restart and before its first read. Each flushes
before the traffic,
which sets FLUSH bit 1, and polls FLUSH until an engine restart has cleared
the bit, so the write follows the restart whether the supervisor restarts
the engine at once or 20 us after the fault. The single engine restart
shows that the write landed before the first read after it. The snapshot
of ``late_counts mark`` follows at once and reads no deadline verdict yet,
since the requests of the new epoch are stamped after the restart. At line
rate two frames of each port end while their port restarts and are
refused. The harness takes a frame that is still arriving at an engine
restart as one without a request, so its refusal is accepted.

None of the three cases that the write-back buffer answer check was
written for made the buffer answer at commit 02438b7. ``sdram_hold`` holds
reads as well as writes, so a refetch's tag read left the SDRAM only after
the eviction written before it, and ``evict_refetch`` and
``hammer_shared_entries`` give the SDRAM time to take every write before
the refetch. ``write_hold`` was added for this. With it, answering from the
slot of the previous search (the slot encode moved from the decision stage
to the search stage), or from the lowest matching slot regardless of a
newer copy, fails ``model_refetch_write_back`` at the answer check and at
the image compare. ``evict_refetch`` and ``hammer_shared_entries`` still
pass with either change, since they make the buffer answer no read.

A packet buffer holds 131 us of line time. Filling it with an unresolved
lookup would need that lookup to stay unresolved for at least 118 us
(16,384 bytes less one 1,522-byte frame), beyond the supervisor's 100 us
age limit, and the engine restart that follows loses the buffered frames.
``packet_buffer_full`` therefore holds both sides of the verdict handshake
between the context core and the ports (``verdict_hold``). The lookups are
resolved and only their verdicts wait, so the age limit is not reached.
The harness takes every ``frame_refused`` pulse of a packet buffer as the
refusal of the last frame that ended on that port, expects no request for
it, and compares counter 4 with the number of refusals. The case states
the expected number with ``expect_refused``, and a port that refuses a
frame in a case without it fails.

Netlist smoke test
------------------

``make netlist-smoke`` runs a short top-level case on the synthesized netlist
of the firewall image. ``make netlist`` reads ``build/synth/firewall.json`` as
``synth_ecp5`` wrote it and writes the same netlist as Verilog
(``build/netlist/firewall.v``) with no other pass, so the netlist simulated is
the one that place and route receives. ``tb/netlist/run.sh`` then builds the
bench ``tb_netlist`` twice in Verilator, once around the netlist and once
around the RTL, and runs ``tests/cases/netlist/smoke.case`` on both.

The netlist is simulated with the cell models that yosys installs in its
share directory: ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` for the
LUTs, flip-flops, carry chains and distributed RAM, and ``simcells.v`` for
the six tristate buffers of the QSPI and MDIO pins. ``synth_ecp5`` maps the
``OFS1P3BX`` tristate register of each SDRAM DQ pin to a ``TRELLIS_FF``
with an asynchronous preset, so it is simulated with that model and starts
released. yosys installs DP16KD only as a black box, so
``tb/netlist/DP16KD.sv`` models the block RAM. It covers the configurations
that ``synth_ecp5`` writes (equal port widths of 1, 2, 4, 9 or 18 bits and
the 36-bit pseudo dual port, output registers, the three write modes, byte
enables, chip selects and both reset modes) and stops at time 0 on any
other configuration or on nonzero initial contents. The PLL, clock buffer
and DDR cells use the project's models in ``rtl/sim``.

The 32 DQ pads are ``TRELLIS_IO`` cells in bidirectional mode. The yosys
model of that cell compares T with z, and Verilator then treats T as a
tristate net and stops on it at the top-level pad. ``tb/netlist/run.sh``
therefore writes a copy of ``common_sim.vh`` without ``TRELLIS_IO`` into the
build folder, and fails if it does not remove exactly one module of that
name. ``tb/netlist/TRELLIS_IO.sv`` takes its place. It drives the pad from I
while T is low and reads O from the pad, takes T as two-state because a
register drives every T in the netlist, and stops at time 0 on any mode
other than bidirectional.

The netlist carries the image's own parameters, so the bench waits through
the full SDRAM power-up wait and the clear of all 32,768 tag sectors, which
ends 2.26 ms into the run, before the first frame. The netlist has none of
the internal signals that the scoreboard of ``tb_top`` reads, so the harness
runs in its loopback mode. Each sink watches the transmit pins of the
partner port, and every frame must come back unchanged and in order. The
case writes POLICY so that every policy verdict drops, so a frame comes back
only if the engine passed it. After the frames have drained the bench
flushes the hot tier and checks the following.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Requirement
   * - frames
     - every frame of the case leaves the partner port byte for byte, in order
   * - registers
     - ID reads 454C4B54, POLICY reads back the value written, every transfer
       has status A1
   * - counters
     - on each port the good, passed and accepted counts equal the frames seen
       at the sink, with no drop and no verdict of any other reason
   * - fills and write-backs
     - at least one tag sector read, one hot sector read and one second write
       of a hot sector while frames flow, counted at the SDRAM pins
   * - SDRAM timing
     - no violation in the SDRAM model
   * - RTL comparison
     - the three summary lines (a digest of every sector written, the SDRAM
       traffic by kind and the frames per port) equal those of the RTL run
   * - planted fault
     - a second netlist run, with the cold-tier sequencer's bank-open flag
       (``u_ctx.u_cold.sequencer_bank_open``) forced to zero from the first
       frame, must fail with dropped frames

The case runs one connection on link B that hits in the hot tier and two on
link A that share a hot index (``collide_a`` and ``collide_b``), so that
each of their frames misses, fills and evicts the other's dirty context. It
lies in a folder of its own, so ``tests/run_tests.sh`` does not run it on
``tb_top``.

``make netlist-smoke IMAGE=meter`` makes the same checks on the meter
image with ``tests/cases/netlist/meter_smoke.case``. Link A keeps the two
TCP connections on one hot index, and link B carries a UDP connection that
hits. Every port allocates with a profile of rates 0, committed burst 128
and peak burst 256, so the 64-byte frames of one context are green, green,
yellow, yellow and then red, whatever their timing, and the case reads each
port's colour counts through the snapshot. The counter check takes the
three colours together as the engine's verdicts. Two presets (section Meter
image) bring in the rest of the meter.

* ``collide_a`` starts six packets short of the top bit of its packet
  count, so its sixth packet moves the counts into sector 2 while the two
  connections evict each other. MOVES must read 1.
* A context on link B with its in-use bit clear sees no frame. A short
  pass of the aging scan aimed at its set frees it, after which AGED,
  RECORD_STATUS and RECORDS must read 1. The host reads the record, whose
  words are compared with the model's, pops it and finds the queue empty.

The seconds count of the netlist never steps within the run, so a context
that expires by its idle time would need a last-seen time before second 0,
the condition of ``meter_record_last_seen_wrap``. The in-use bit frees the
context without it. In loopback mode the harness sees no aging
operation, so it ages the preset in its model when the case aims the scan
at it. A preset takes the design's seconds and unit counts
(``u_ctx.now_seconds`` and ``u_ctx.now_units``, flip-flop outputs that keep
their names in the meter netlist). The firewall netlist has no unit count,
so ``tb/netlist/run.sh`` defines ``METER_NETLIST`` for the meter's gate-level
build only. After the counter check the meter bench reads MOVES, RECORDS
and RECORD_STATUS and prints them as a fourth summary line, which the RTL
comparison includes, and it fails unless a move and a record were made.

The planted fault is forced on a flip-flop output. The netlist keeps the
RTL name of a register on the net that its flip-flop drives, while a
combinational RTL name may survive only as an alias that no cell reads.
Forcing the fill decision (``sequencer_fill``) that way left the netlist
run passing.

Verilator was chosen because the run spans 2.6 ms of simulated time and the
harness and reference model connect through DPI, which Icarus does not
offer. Icarus was not tried on the netlist. The netlist build takes about 20
minutes on a loaded machine, so the target is not fit for
CI. Its figures are in ``runs/netlist/README.md``.

Four-state run
--------------

``make four-state`` runs the RTL in Icarus from power-up and checks that no
control output is unknown (x or z) once every domain has left reset.
Icarus 13 cannot read the RTL as written. It does not support packed array
parameters (``registers.sv`` line 89) and fails an internal assertion on
``ingress_port.sv``. ``tb/four_state/run.sh`` therefore has the slang
frontend of yosys elaborate the RTL, with ``SYNTHESIS`` undefined and the
parameters of ``tb_top`` (tag clear of 8 sets, 200 cycles of SDRAM power-up
wait, 250 cycles of PHY reset, 9,375 context cycles a second), and write it
back as Verilog. The primitives of ``rtl/sim`` stay instances and are
simulated with their own models, and ``simlib.v`` of yosys supplies the
``$bwmux`` cell. No option or define sets any register at time 0. The only
initial values are those written in the RTL.

The elaborated form is not the RTL text, and its unknowns differ in one
way. A multiplexer with an unknown select gives an unknown in every bit
where its two inputs differ, where an ``if`` of the RTL would take its
``else`` branch, so combinational logic is at least as pessimistic as in an
RTL simulation. The frontend writes a flip-flop that the RTL loads under an
``if`` as a plain flip-flop behind such multiplexers, so ``run.sh`` removes
the frontend's undefined multiplexer inputs (``opt_expr -mux_undef``) and
folds the multiplexers into enables and synchronous resets (``opt_dff``)
before it writes the design. A flip-flop with an unknown enable or reset
then keeps the RTL's behaviour. Without these two passes the meter run with
frames failed. The meter engine's move claim is unknown from the end of the
engine reset until the first operation passes the bank, because the colour
that indexes its move table comes from the unwritten sectors in the
pipeline. The bank's move credit (``move_busy``) took that unknown through
its multiplexer, where the RTL keeps it at 0, and the next totals move wrote
unknown counts onto the SDRAM data pins at 93.9 us.

The bench answers the SDRAM with ``tb/four_state/sdram_responder.sv`` (CAS
latency 3, burst 8, the read window of ``tb_top``). The responder keeps
every word written in a sparse table of 16,384 words, found by bank, row
and column, so a fill reads what the controller wrote, and a word never
written reads as zero. The SDRAM data lines are pulled down. An undriven
line on the board holds some level, while in the bench the read training
samples the bus at edges where nothing drives it, and a floating z there
made the training result and then the SDRAM command pins unknown. The host
is ``tb/four_state/qspi_driver.sv``, because the Icarus build of
``tb/qspi_host.sv`` stops with a segmentation fault.

Each port is fed by ``tb/four_state/rgmii_driver.sv``, a PHY receive side
with its delay on and its own clock rate, which sends untagged IPv4 TCP
segments with their FCS. The bench has no reference model, so
``tb/four_state/run.sh`` builds the model library and
``tb/four_state/flows.cpp``, which finds the flows' mixed keys with the
model and passes them as plusargs. ``first`` and ``second`` share one hot
entry and one cold set on link A, and ``web`` lies on link B. The run takes
the following steps.

#. 20 us after reset the host writes IRQ_ENABLE and reads ID. The meter
   run reads RECORD_STATUS and RECORD_0 with the queue empty, and while the
   seconds count is still 0 it writes a context of ``first`` into the
   responder (way 0 of its set, profile 0, second and unit 0), four packets
   short of the top bit of its packet count.
#. Both links carry frames side by side, 2.5 us apart. ``web`` has its
   handshake and two data segments, each acknowledged. On link A ``first``
   and then ``second`` have their handshakes, and then their data segments
   and acknowledgements alternate twice, so that a frame of one misses,
   fills and evicts the other's dirty context. In the meter run the fourth
   packet of ``first`` moves its counts into sector 2.
#. 8 us after the last frame is queued, every frame sent into a port must
   have left its partner port, and the SDRAM pins must have carried at
   least one tag read, one hot sector read and one second write of a hot
   sector while frames flowed. In the meter run MOVES must not read 0 and the totals
   sector of ``first`` must have been written.
#. Once the seconds count has stepped past the last frame of ``web``, its
   timeout is set to 0 (ESTABLISHED in the firewall image, IDLE_TIMEOUT in
   the meter image), and the aging scan runs for 5 us at an interval of 16
   cycles from the set before that of ``web``. AGED must read 1.
#. The meter run reads RECORD_STATUS (1) and the sixteen words of the
   record of ``web``, whose key must be the mixed key of ``web`` and whose
   packet count must be its seven frames, pops it and reads RECORD_STATUS
   again (0).

The check starts at the first instant after PLL lock at which no domain is
in reset (oscillator, the four receive domains, transmit, SDRAM, registers
and engine) and lasts until the last step has ended, at least 100 us. A
failed step of the bench fails the run as an unknown value does. The watched
outputs are the following. A data pin is checked only while its enable is
on, and an enable is always checked.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outputs
     - Checked
   * - ``heartbeat_a``, ``heartbeat_b``, ``host_irq``, ``phy*_reset_n``
     - always
   * - ``rgmii*_txc``, ``rgmii*_tx_ctl``, ``rgmii*_txd``
     - always
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``,
       ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba``, ``sdram_a``,
       ``sdram_dqm``
     - always
   * - SDRAM data output enable (last stage of ``u_sdram.u_io.enable_line``)
       and ``sdram_dq``
     - enable always, data while enabled
   * - ``qspi_drive`` and ``qspi_io``
     - enable always, data while enabled
   * - ``mdc_left``, ``mdc_right``, ``mdio_drive`` and the MDIO pins
     - clocks and enables always, data while enabled

Each check waits 10 ps after a change before it looks, so that a pin and its
enable, which change in one time step, are compared after both have
settled. A design assertion that fails during the run also fails it, and a
crash of the simulator or a reset that has not ended 200 us after power-up
fails it as well. ``scripts/test_four_state.sh`` shows that the check
fails. It removes the reset of the supervisor's heartbeat flip-flops in a
copy of ``rtl/top/supervisor.sv`` (the script fails if the line is not
found) and expects the run to fail with an unknown ``heartbeat_a``. The
figures of both runs are in ``runs/netlist/README.md``.
``make four-state IMAGE=meter`` and ``scripts/test_four_state.sh meter``
make the same checks on the meter image (figures in
``runs/netlist/meter.md``, and for the runs with frames in
``runs/netlist/README.md``).

Receive clock loss, intake wait, restart ways and oscillator stop
-----------------------------------------------------------------

``supervisor_rxc_stop`` bounds the reset of the frame path by the
supervisor's measurement. A stopped clock is seen at the end of the next
10 us window, at most 10.2 us after its last edge (a window that still
counted 1,225 edges passes), plus two oscillator cycles, and the path is
then reset on all three sides through their reset registers. The case
allows 11 us. At commit 199cfa5 it fails at its ``port_reset`` line. Port
0's frame path is out of reset on both sides 11 us after the stop, and
IRQ_STATUS bit 4 is clear. The path is reset only when the relays close
again and the clock returns, about 2 ms after the stop (``frame path reset
from 3072003 to 3091083 ns``), and the rest of the case passes. A trial
build, kept out of the repository, in which the receive reset also asserts
the port's context and transmit reset synchronizers passes the case, with
both sides in reset 6.63 us after the stop. With that build and a context
reset register that clears itself one cycle after it is set, the case
fails on ``port 0 frame path left reset at 2031078.7 ns with its receive
clock stopped``.

``intake_full_deadline`` fails at commit 199cfa5 on the 8 requests that
waited in the full intake (4,238 port cycles at a full intake in all).
Their engine verdicts leave 1,114 to 1,461 cycles after the requests
entered the intake (``verdict with reason 0 left 1461 cycles after its
request entered the intake, DEADLINE 562, latest 566``), while the 66
deadline verdicts of the parked frames leave 566 cycles after their
requests. In a first version of the case the four ports sent in step, and
the check also failed on deadline verdicts that left 569 to 583 cycles
after their requests, because the last of four requests that arrive
together is picked up to 16 cycles later than the first. With the hold cut
to 2 us the intake never fills, and the case fails on ``intake_deadline
set, and no request waited at a full intake``.

At commit dc73eac, whose deadline counts from the first cycle in which the
request FIFO shows the request, the case failed because its check still
counted from the request's entry into the intake. It failed on the 26
deadline verdicts that left while their requests still waited in the FIFO
(``verdict with reason 8 left 21153 cycles after its request entered the
intake``). The check now applies the deadline rule of the specification
from that first cycle to every verdict. On commit 6bf588d with the
changes of this section the case passes, with 124 verdicts checked, the
latest 564 cycles after its request was shown, 100 deadline verdicts and
4,942 port cycles at a full intake. With the rule's offset lowered by one
in the check, the case fails on every deadline verdict.

``restart_ways_aged`` fails at commit 199cfa5 on all three of its checks.
AGED reads 0, the fifth key's SYN takes the table-full policy, and the
test lookup has no engine verdict. The scan found all four ways of the set
absent from the hot tier and wrote no tag sector. A trial build whose scan
frees an absent way in state NONE passes the case, and
``engine_restart_keeps`` still passes with it.

``osc_stop`` passes at commit 199cfa5. Under Verilator 5.046 the PLL
model's stop detector clears its running flag and its outputs stop, but
LOCK, assigned from that flag, stays high, so the design was never reset.
The SDRAM model then failed the case at the first command after the clock
returned (``auto refresh before precharge all``), which is the clock-stop
rule seen at work. The testbench now polls the flag during a stop and
forces LOCK low while it is clear. It also starts the scoreboard afresh
only after the first context edge that follows the stop, because one
verdict handshake frozen by the stop completes at that edge, before the
context reset register is set, and the statistics do not count it. A
trial build whose SDRAM subsystem keeps its initialized flag over a loss of
lock fails the case on ``sdram controller started without its power-up
wait after a loss of lock``. The SDRAM model does not see that fault,
because the clock returns 41 us before the controller leaves reset, which
is longer than the shortened power-up wait.

At commit dc73eac ``osc_stop`` failed on ``port 2 sent a frame of 63 bytes
at 237870 ns that port 3 never passed``, while commit 9f2b78f with the
testbench changes of this section passed it. The frames of that commit
leave at slightly different times, and port 3's frame of line 27 was still
being sent by port 2 when the oscillator stopped (port 3 forwarded 5
frames at 9f2b78f and 4 at dc73eac). The loss of lock asserts
``tx_reset``, which cuts the frame short as the port data path chapter
states (Resets). 61 of its 64 bytes were taken before the reset, and 2
bytes of other values followed when the clocks returned. The scoreboard
now accepts such a frame (above), and the case passes on commit 6bf588d
with the changes of this section. With at most 1 byte allowed after the
reset, it fails again with the same message.

At commit 73b23c6 the case failed on ``port 2 sent a frame of 60 bytes at
237886 ns that port 3 never passed``, and the transmit pins of port 2 were
printed around the stop. LOCK fell at 79,910 ns, when the PLL model
stopped its clocks, with 56 bytes of line 27's 64-byte frame sent. TX_CTL
stayed high through the 157.9 us in which TXC was stopped. When the
clocks returned, the pins carried four more bytes of the frame (0x29,
0x30, 0x37 and 0x3e, from the output registers and the egress's last
cycle before its reset) with TX_CTL high, and TX_CTL fell at 237,880 ns.
A PHY would have sent a 60-byte fragment with a bad FCS. The egress reset
was synchronous and the TX_CTL cell had no reset, so nothing could clear
TX_CTL with the clock stopped. The scoreboard had failed the fragment only
because the fifth byte after the cut exceeded its allowance of four, which
depends on the stop phase. The design now clears TX_CTL with ``tx_reset``
(Clock and reset plan, section Transmit pins in reset), the scoreboard
allows no byte after the cut, and the case runs at eight stop phases.
``osc_stop_phase0`` to ``osc_stop_phase7`` pass on the fix. With the
egress and TX_CTL cell of commit 73b23c6 and the testbench of the fix,
all eight fail, each on ``TX_CTL high 46 ns into a TXC stop`` or ``TX_CTL
high as TXC returns`` on two to four ports and on unmatched fragments.
``port_pair_tb`` with the same egress fails on seeds 1 and 2 with TX_CTL
high through the stop and the reset, 2 bytes after the stop and a
preamble 4 cycles after the reset.

The 21 ``sdram_check`` scenarios were run again with the checks in time,
and each still trips exactly its own check.

Keys that share a low tag
-------------------------

The mix is linear and its own inverse, so a key whose mixed key differs
from another's only in chosen bits is found by unmixing that difference.
``vlan_tag_bits_pair`` takes 10.120.0.1:41000 to 10.121.0.1:80 on VLAN 100
and adds the unmixed image of 0xB98 in bits 116:105, which changes both
endpoints and gives VLAN 3 (17.92.41.128:22693 to 27.21.208.168:48512).
Both keys fall in set 5e12 with one hot index and one low cold tag, and
only the VLAN part of the high tag in the hot sector tells the two contexts
apart. The reference model takes the key's way as the one whose
tag sector entry and hot sector both match, in any of the four ways.

Both cases fail on the RTL of commit 020acd6. The handshakes pass, k100 in
way 0 and k3 in way 1. At k3's first miss after k100 has taken the hot
entry, the cold-tier unit takes the lowest way whose entry holds
``mkey[77:15]``, which is way 0, finds k100's high tag in its hot sector and
goes on as if no way matched, as the Normal operation section of the
cold-tier chapter describes. The acknowledgement is then picked up into a
new way::

  ERROR vlan_tag_bits_pair: line 23: port 1 seq 0 epoch 0 class 0 side 1 flags PA ... (17.92.41.128:22693 27.21.208.168:48512 proto 6 link 0 vlan 3): design 1/5, model 1/0
  ERROR vlan_tag_bits_pair: line 23: table full, but the model gives reason 0
  vlan_tag_bits_pair: verdicts of the step checked at line 30: 0:24 5:2 9:22
  ERROR vlan_tag_bits_pair: set 5e12 way 2 sector 1 beat 0: SDRAM 1072de12, model 00000000

After two pickups fill ways 2 and 3, every later miss of k3 is refused
as table full, and the reset of k3 gets no_context. In the meter image k3
allocates a context with full buckets at each miss, so all three of its
frames are green where the model gives green, green and yellow. A copy of
the firewall case with a second key on VLAN 100 whose mixed key agrees
with k100's in bits 77:0 (21.166.234.80:61663 to 233.187.49.134:12782),
kept out of the repository, fails in the same way with the same verdicts,
so the fault lies in the way choice and not in the VLAN part of the
compare. Both cases were known misses until commit 61ad2a7, in which a
miss reads the hot sector of every way whose entry matches the low tag.

``scripts/low_tag_keys.py`` builds such keys. It solves the published mix
for mixed differences in bits 116:105 (``vlan``), in bits 104:78 with the
VLAN ID kept (``high``) or in bits 116:78 (``any``) whose unmixed image
leaves the protocol and the link unchanged, and it prints flow lines with
their mixed keys. Given the first flow of ``vlan_tag_bits_pair`` it finds
that case's second flow again. Each ``low_tag_`` case names the command
that made its flows.

The one-key check of the flush compare was run on the tree of commit
359b7de with ``rtl/ctx/cold_unit.sv`` of commit 899703a, the unit that reads only the
lowest way with the key's low tag, and the testbench built as
``tests/run_tests.sh`` builds it. ``vlan_tag_bits_pair`` then fails with
the verdict errors above and, after the image compare's errors::

  ERROR vlan_tag_bits_pair: set 5e12 ways 1 and 2 are valid with one key, low tag 6f64c98e1b5820e5, high tag 71ae093c96
  ERROR vlan_tag_bits_pair: set 5e12 ways 1 and 3 are valid with one key, low tag 6f64c98e1b5820e5, high tag 71ae093c96
  ERROR vlan_tag_bits_pair: set 5e12 ways 2 and 3 are valid with one key, low tag 6f64c98e1b5820e5, high tag 71ae093c96
  vlan_tag_bits_pair: one key a set, 10 sets checked, 4 valid ways, 3 pairs of valid ways with one key, the first in set 5e12 ways 1 and 2

The harness prints at most 40 errors, so the summary line names the first
pair as well. On the same tree all eight ``low_tag_`` cases fail. The two
pair cases of each image also find three pairs of ways with one key. The
four-key cases fail on verdicts (a syn-ack with no_context, a meter frame
refused as table full where the model allocates). ``low_tag_freed_way``
fails on the returning key's FIN, which the old unit evaluates on the
key's old context in the freed way (design 1/0, model 0/4), and
``meter_low_tag_freed_way`` on a red frame where the model starts a new
context (design 1/13, model 1/11). On commit 359b7de itself every one of
them passes with no pair of ways with one key.

Restart in a write burst
------------------------

``restart_write_burst`` fails on commit 069729f, as review row R34 says it
must until a restart lets a started burst finish. The controller enters
reset at beat 4, releases the data pins, and the last three beats of the
victim's hot sector are taken from a released bus::

  restart_write_burst: restart requested at beat 3 of the write-back of set 5442 way 0 sector 0
  sdram controller in reset at beat 4 of the write of sector 54420, 88671.7 ns
  ERROR restart_write_burst: set 5442 way 0 sector 0 beat 5 after a restart in its write: SDRAM 00000000 undefined (bus released), write-back 8b478f5e
  ERROR restart_write_burst: set 5442 way 0 sector 0 beat 6 after a restart in its write: SDRAM 00000000 undefined (bus released), write-back ffc78f9e
  ERROR restart_write_burst: set 5442 way 0 sector 0 beat 7 after a restart in its write: SDRAM 00000000 undefined (bus released), write-back 0000003f
  restart_write_burst: set 5442 way 0 sector 0 after the restart: 5 of 8 words equal the write-back, 3 undefined
  ERROR restart_write_burst: set 5442 way 0 sector 0 beat 5: SDRAM 00000000, model 8b478f5e

The last error is the final flush compare, which sees the cut sector
because the scoreboard kept its own copy over the restart. Copies of the
case, kept out of the repository, were run on the same commit with other
delays. With 0 edges the controller is reset at beat 2 and five words are
undefined. With 5 edges it is reset at beat 7, after the last beat is on
the pins, and with 12 edges after the burst, and both pass with all eight
words equal, which is the result the case expects of a design that
finishes the burst. Before the lane marking used the pad controls, a
compare of the bus with z was tried in the model, and under Verilator it
reads every lane that carries zero as released.

The case's own guards were each seen to fail once. A trial testbench whose
``restart_in_write`` never raises the request fails on ``restart_in_write
raised the restart request, and the engine never left a reset after it``,
and a case with one SYN and no write-back fails on ``no hot sector written
back within 200 us, so the restart was not made``.

Line coverage
-------------

``make coverage`` runs ``scripts/coverage.sh``, which builds the top-level
testbench again with Verilator line coverage (``--coverage-line``) and runs
every design case of ``tests/cases`` on it, each writing its own coverage
file. Beside that build it runs the unit runners of ``tb/unit`` once per
test or seed, with a ``verilator`` wrapper first on the path that adds the
same option, so each runner builds with its own file list.
``verilator_coverage`` merges the files, and ``scripts/coverage_report.py``
writes ``report.txt`` (lines and points of every file under ``rtl``, and
the total) and ``uncovered.txt`` (the lines and points not reached) to
``coverage`` in the build folder. The target fails when the line coverage
is below 90 percent, when a build, a unit run or a case that is not a known
miss fails, when a known miss passes, when a case writes no coverage file,
or when a file under
``rtl`` gives no coverage point and is not among the files that the report
lists, with their reasons, as unable to give one. A run takes about 15
minutes with 4 jobs, so it is not part of CI.

A line is counted when it holds a coverage point and is covered when one of
its points was reached in any instance and any build. Points are given as
well, because a branch that shares its line with a reached one counts as
covered in the line figure. The following are not counted:

* the behavioural cell models of ``rtl/sim`` and the testbench,
* the Icarus build of ``tb_primitives`` (every unit run in Verilator is
  counted),
* the ``bench_*`` cases, which run without the design,
* known misses, since a failing case adds no coverage,
* nothing of the meter image is left out. The cases that say ``needs
  meter`` run on a second build of the top-level testbench with the meter
  engine, and the meter unit runners are counted.

.. list-table:: Line coverage of ``make coverage`` on commit 199cfa5 with the five new cases
   :header-rows: 1

   * - Data
     - Lines
     - Points
   * - cases of commit 199cfa5 and unit runs
     - 3,004 of 3,025 (99.3%)
     - 1,743 of 1,783 (97.8%)
   * - every passing case and unit run
     - 3,017 of 3,025 (99.7%)
     - 1,755 of 1,783 (98.4%)
   * - design cases alone
     - 2,972 of 3,025 (98.2%)
     - 1,705 of 1,783 (95.6%)

Eight lines are not reached in that run. Two are the aging scan's hot read
timeout, which only ``aging_hot_read_timeout`` reaches, and that case was
then a known miss (the testbench kept its aging records across an engine
restart, and now clears them at each one). Two are the
egress error symbol for a stream that runs dry inside a frame, which cannot
happen while frames are sent from a buffer that holds them whole. Four are
the SDRAM read training retry, which the bench's SDRAM models never need.
On commit e647739, with every case passing but the two meter known
misses, ``make coverage`` reached 3,066 of 3,072 lines (99.8%) and 1,790
of 1,817 points (98.5%), and the six lines left are the egress error
symbol and the training retry. The run record in ``runs/coverage`` has the
table of every file and the reasons in full.

Planned tests
-------------

These tests are not written yet, because the behaviour they would check is
not yet specified or the bench cannot yet produce the condition.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Reason
   * - engine fault verdicts (POLICY bit 11) while the engine is in its
       fault state
     - ``supervisor_sdram_stall`` accounts for its deadline verdicts, but
       no case checks the number of engine fault verdicts
