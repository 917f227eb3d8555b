# Shell units out of context

The register block (`registers` with `statistics` and `transmit_counters`
as instantiated), the supervisor, the QSPI front end, the egress port and
the SDRAM subsystem were each synthesized and placed alone, with every
clock of the unit constrained a third above its frequency in the device.
Each row below is seeds 1, 2 and 3 run side by side on one netlist of the
working tree. The figures are nextpnr's routed Fmax in MHz.

| Clock in the device | Frequency (MHz) | Target out of context (MHz) |
|---|---|---|
| `ctx_clk` | 93.75 | 125 |
| `clk125`, receive clocks | 125 | 166 |
| `qspi_sck` | 50 | 66 |
| `osc_25m` | 25 | 33.3 |

## Flow

Yosys 0.69 and nextpnr-ecp5 0.11.1. For the register block:

    yosys -p "read_slang -D SYNTHESIS --top registers rtl/ct_pkg.sv rtl/lib/sync_bit.sv \
        rtl/top/transmit_counters.sv rtl/top/statistics.sv rtl/top/registers.sv; \
        hierarchy -top registers; synth_ecp5 -nowidelut -top registers -json registers.json"
    nextpnr-ecp5 --85k --speed 8 --package CABGA381 --out-of-context --json registers.json \
        --pre-pack clocks.py --placer static --seed N --threads 1 --timing-allow-fail \
        --report registers.seedN.json --detailed-timing-report --log registers.seedN.log

`--freq` sets one clock only, so each unit has a pre-pack script with one
`ctx.addClock(net, MHz)` for each of its clock ports:

| Unit | Sources | Clocks (MHz) |
|---|---|---|
| `registers` | as above | `clk` 125, `tx_clk` 166 |
| `supervisor` | `rtl/lib/sync_bit.sv`, `rtl/top/supervisor.sv` | `osc_clk` 33.3, `ctx_clk` 125, `rx_clk[0]` to `rx_clk[3]` 166 |
| `qspi_front` | `rtl/top/qspi_front.sv` | `sck` 66 |
| `egress_port` | `rtl/port/rgmii_tx.sv`, `rtl/port/egress_port.sv` | `tx_clk` 166, `tx_clk90` 166 |
| `sdram_subsystem` | `rtl/ct_pkg.sv`, `rtl/lib/*.sv`, `rtl/sdram/*.sv` | `ctx_clk` 125, `sdram_clk` 166 |

An out-of-context netlist has no I/O pins, so the ODDRX1F and IDDRX1F
cells of `egress_port` and `sdram_subsystem` were replaced by stand-ins of
two flip-flops each, read with the sources in place of
`rtl/top/ecp5_cells.sv`. The ODDRX1F stand-in drives its pin with the OR
of its two flip-flops. An XOR was tried first, but the command pins have
equal D0 and D1, so synthesis folded every command flip-flop to a
constant. nextpnr does not take a tristate buffer out of context, and a
buffer turned into logic would feed the write data back into the read
capture, so the `sdram_dq` pins were split. The IDDRX1F cells were first
declared as black boxes, each D input was connected to a new input port
`sdram_dq_in`, the stand-ins were then read in, and every tristate buffer
became an AND of data and enable:

    hierarchy -top sdram_subsystem
    cd sdram_io$sdram_subsystem.u_io
    add -input dq_in 32
    connect -port data_cell[0].u_iddr D dq_in[0]     (and so on for the 32 bits)
    cd sdram_subsystem
    add -input sdram_dq_in 32
    connect -port u_io dq_in sdram_dq_in
    cd ..
    read_verilog -overwrite ooc_cells.v
    hierarchy -top sdram_subsystem
    proc; flatten; tribuf
    techmap -map tbuf_and.v t:$tribuf t:$_TBUF_

The stand-ins (`ooc_cells.v`) and the AND map (`tbuf_and.v`) are the few
lines described here and are not kept in the repository.

The crossings were read from `detailed_net_timings`: for every net whose
source and sink are clocked by different clocks, the worst routed delay,
as the crossing check of the full flow computes it.

## Results

| Unit | Clock | Target | Before, seeds 1, 2, 3 | After, seeds 1, 2, 3 |
|---|---|---|---|---|
| registers | `clk` | 125 | 125.0 (fail), 116.4 (fail), 117.2 (fail) | 140.6, 143.3, 131.0 |
| registers | `tx_clk` | 166 | 1154.7, 1154.7, 1154.7 | 1154.7, 1154.7, 1154.7 |
| supervisor | `osc_clk` | 33.3 | 136.5, 130.8, 131.3 | unchanged |
| supervisor | `ctx_clk` | 125 | 328.7, 334.8, 351.4 | unchanged |
| supervisor | `rx_clk[0]` | 166 | 341.0, 330.8, 342.5 | unchanged |
| supervisor | `rx_clk[1]` | 166 | 337.5, 352.0, 350.9 | unchanged |
| supervisor | `rx_clk[2]` | 166 | 330.0, 326.3, 337.7 | unchanged |
| supervisor | `rx_clk[3]` | 166 | 328.8, 350.3, 319.0 | unchanged |
| qspi_front | `sck` | 66 | 124.5, 131.7, 123.7 | unchanged |
| egress_port | `tx_clk` | 166 | 340.6, 363.9, 351.9 | unchanged |
| sdram_subsystem | `sdram_clk` | 166 | 163.5 (fail), 164.3 (fail), 158.7 (fail) | 172.6, 184.1, 179.4 |
| sdram_subsystem | `ctx_clk` | 125 | 231.4, 217.2, 245.4 | 239.6, 249.2, 216.5 |

The supervisor's receive clocks are reported by nextpnr under the names of
the nets they drive (`monitored_clock[0]` to `monitored_clock[3]`). The
worst path of `qspi_sck` runs from a rising-edge register to the
falling-edge output register (4.02 ns in half a period on seed 1), and its
figure already counts the half period.

| Crossing | Worst routed delay, seeds 1, 2, 3 (ns) | Bound (ns) |
|---|---|---|
| registers, `tx_clk` to `clk` (frame toggles) | 0.92, 0.94, 0.94 | 8.0 |
| supervisor, `ctx_clk` to `osc_clk` | 1.10, 1.13, 1.13 | 10.6 |
| supervisor, receive clocks to `osc_clk` | 1.18, 1.12, 1.11 | 8.0 |
| sdram_subsystem after, `ctx_clk` to `sdram_clk` | 1.12, 0.97, 1.47 | 8.0 |
| sdram_subsystem after, `sdram_clk` to `ctx_clk` | 1.12, 1.20, 1.13 | 8.0 |

Cells after synthesis, and TRELLIS_COMB after packing on seed 1:

| Netlist | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| registers before | 1,108 | 212 | 1,070 | 16 | 8 | 1,838 |
| registers after | 1,231 | 212 | 1,327 | 16 | 8 | 1,961 |
| supervisor | 345 | 203 | 560 | 0 | 0 | 881 |
| qspi_front | 124 | 7 | 121 | 0 | 0 | 152 |
| egress_port | 48 | 0 | 29 | 0 | 0 | 50 |
| sdram_subsystem before | 788 | 31 | 1,064 | 207 | 0 | 2,126 |
| sdram_subsystem after | 803 | 31 | 1,088 | 207 | 0 | 2,141 |

## Register block

Every seed failed on a host read. The snapshot RAM of a lane is read at
the capture edge, and its output (4.1 ns clock to output without the
output register) passed the lane select, the word select and the register
map decode into `host_read_data` in the next cycle:

    Info:   clk-to-q  4.10  4.10 Source u_statistics.lane[1].snapshot.0.1.DOA6
    Info:      logic  0.18  8.48 Source status[5].u_sync.data_out_LUT4_A_Z_LUT4_D_Z_LUT4_Z_24.F
    Info:      setup  0.00  8.59 Source host_read_data_TRELLIS_FF_Q_10.DI
    Info: 5.00 ns logic, 3.59 ns routing

Adding a register cycle to every access was not possible, because the
acknowledge must still come within six context-clock cycles of the
request. The snapshot RAM is now read one cycle earlier, and its word is
registered again at the capture edge, so the selects start from
flip-flops and the acknowledge comes in the same cycle as before. The
front end launches the address with the request and holds it until the
request falls, and the request takes three synchronizer cycles to reach
the capture edge, so the address has settled for the early read as
well. The early read uses the bank that the capture
edge will see, and when the last fold of a sweep writes the same word in
that cycle, the fold's sum is taken in place of the RAM output. The
snapshot is therefore returned from exactly the same capture edge as
before. The cost is 257 flip-flops and 123 LUTs.

The worst path is now the live RAM into the fold's difference:

    Info:   clk-to-q  4.26  4.26 Source u_statistics.lane[0].live.0.1.DOB11
    Info:      setup  0.00  7.11 Source u_statistics.lane[0].add_delta_TRELLIS_FF_Q_5.DI
    Info: 5.20 ns logic, 1.91 ns routing

## SDRAM subsystem

The controller alone had reached 174 MHz on one seed, but with its FIFOs
every seed failed. The activate decision read the head command straight
from the distributed RAM of the command FIFO, and its bank, credit and
gap terms then fanned out to the bank timers and the pad registers:

    Info:   clk-to-q  0.40  0.40 Source u_command_fifo.read_pointer_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  1.68 Source u_command_fifo.g_distributed.memory.0.65$DPRAM_COMB2.F
    Info:      logic  0.18  2.73 Source u_controller.place_LUT4_Z_3.F
    Info:      setup  0.29  6.12 Source u_controller.bank_timer[2]_TRELLIS_FF_Q_3.LSR

A second path selected the first read beat from the 16-stage read track by
`read_latency` and drove the clock enables of the 261-bit read assembly
from that select (6.09 ns on seed 2).

The kind and location of the head command are now registered one cycle
after the head appears, and the command stays in the FIFO until its column
command, which takes the data and id from there as before. The read and
write gaps hold the next activate at least 8 cycles after the previous
one, and the reloaded head is ready 5 cycles after it, so the bandwidth is
unchanged. An access to an idle controller starts one `clk125` cycle
later. The first read beat is picked
from the track a cycle early into `capture_start`. With the command
registered, the path began at the phase decode (`training` and the source
select), so `training`, `training_write` and `running` are now registers
set at each phase change, with an assertion that they always equal the
decode of `phase`. The redundant `phase >= TRAIN_WRITE` term of the
activate was dropped, since an activate implies training or running, and
an assertion covers that too.

    Info:   clk-to-q  0.40  0.40 Source u_controller.head_place_TRELLIS_FF_Q.Q
    Info:      setup  0.29  5.43 Source u_controller.bank_timer[1]_TRELLIS_FF_Q_3.LSR
    Info: 1.58 ns logic, 3.85 ns routing

The intermediate netlist with only the registered head and `capture_start`
gave 164.3, 156.1 and 157.3 MHz, with the phase decode as its worst path.

The subsystem unit test passed with both SDRAM models, with the assertions
compiled in (Verilator `--assert`). Its bandwidths moved by at most 11 ns
in 154 us (415.5, 404.2, 395.4 and 386.4 MB/s, against 415.6, 404.3,
395.4 and 386.3 before).

## Supervisor, QSPI front end and egress port

All three meet their targets by a factor of two or more, and were not
changed. Their worst paths are the window compare after the Gray
conversion (`gray_sync` to `in_range`, 7.33 ns against 30 ns), the
status nibble into the falling-edge output register, and the egress
byte counter.

## Tests

After the changes `tb/unit/shell/run.sh` passed (5 of 5), the subsystem
test passed with both models, `tb/unit/cold/run.sh` passed (it covers
the cold-tier unit, not the SDRAM subsystem), `make lint`
was clean and `make test` gave 42 passed, 0 failed and the 4 known
misses. The read path of `statistics` was also compared
against the previous version cycle by cycle in a separate testbench, with
random traffic, clears and snapshots and host addresses biased to the last
fold of a sweep (318,035 reads compared, 80 of them through the bypass,
no difference). With the bypass removed the same testbench found 86
differences.

## Not checked

- Hold: out-of-context runs report setup only.
- The I/O cells and pin timing of `egress_port` and `sdram_subsystem`,
  since the stand-ins sit in the fabric next to the logic rather than at
  the pins. `tx_clk90` drives only the TXC cell with constant inputs, so it
  has no path out of context.
- The crossing check reads nets between registers only. The data words of
  the distributed-RAM FIFOs, written in one clock and read in the other,
  are not in it.
- The QSPI request, address and data into the register block, and the
  acknowledge and read data back, are unit ports out of context and were
  not timed. They need the full design.
- The full device was not placed again with these changes.
