`timescale 1ns / 1ps

module tb_qspi_cut;
  import ct_pkg::*;

  localparam realtime SCK_PERIOD = 20.0;
  localparam realtime CTX_PERIOD = 1000.0 / 93.75;
  localparam realtime TX_PERIOD = 8.0;
  localparam realtime MASTER_DELAY = 3.0;

  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h0B;
  localparam logic [7:0] READY = 8'hA1;

  // cut times after the request edge, in steps of 0.25 ns
  localparam int CUT_FIRST = 40;
  localparam int CUT_LAST = 180;
  localparam realtime CUT_STEP = 0.25;

  localparam int REGISTERS = 9;
  localparam logic [23:0] ADDRESSES [REGISTERS] = '{
    24'h000014, 24'h000010, 24'h000018, 24'h00001C, 24'h000030, 24'h000070, 24'h000074, 24'h000084, 24'h0000A4
  };
  localparam string NAMES [REGISTERS] = '{
    "DEADLINE", "POLICY", "MISS_BOUND", "SDRAM_TIMEOUT", "TIMEOUT_4", "HOLDOFF", "PROBE_WINDOW", "AGE_INTERVAL",
    "IRQ_ENABLE"
  };

  int errors = 0;
  int checks = 0;

  // only the first 20 failures are printed, because a faulty front end fails most cuts
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // clocks and resets
  logic ctx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic ctx_reset = 1'b1;

  always #(CTX_PERIOD / 2) ctx_clk = ~ctx_clk;
  always #(TX_PERIOD / 2) tx_clk = ~tx_clk;

  // qspi master side
  logic sck = 1'b0;
  logic cs_n = 1'b1;
  logic [3:0] master_value = '0;
  logic master_drive = 1'b0;
  logic [3:0] io_in;
  logic [3:0] io_out;
  logic io_drive;
  logic [3:0] io_release;

  assign io_drive = !io_release[0];
  assign io_in = master_drive ? master_value : io_drive ? io_out : 4'h0;

  always @(posedge sck) check(!(master_drive && io_drive), "master and tracker drive qspi_io together");

  // front end and register block
  logic host_request;
  logic host_write;
  logic [23:0] host_address;
  logic [31:0] host_write_data;
  logic host_acknowledge;
  logic host_refused;
  logic [31:0] host_read_data;
  logic host_in_reset;

  config_t settings;
  logic flush_start;
  logic fault_clear;
  logic [23:0] age_interval;
  logic age_position_write;
  logic [SET_BITS-1:0] age_position_value;
  verdict_t verdict [4];
  logic [15:0] holdoff_ms;
  logic [15:0] probe_window_ms;
  logic command_request;
  logic [1:0] command_probe;
  logic [1:0] mdc;
  logic [1:0] mdio_drive;
  logic host_irq;

  initial for (int p = 0; p < 4; p++) verdict[p] = '0;

  qspi_front u_qspi (
    .sck(sck),
    .cs_n(cs_n),
    .io_in(io_in),
    .io_out(io_out),
    .io_release(io_release),
    .request(host_request),
    .write(host_write),
    .address(host_address),
    .write_data(host_write_data),
    .acknowledge(host_acknowledge),
    .refused(host_refused),
    .read_data(host_read_data),
    .in_reset(host_in_reset)
  );

  registers u_registers (
    .clk(ctx_clk),
    .reset(ctx_reset),
    .engine_reset(ctx_reset),
    .host_request(host_request),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_acknowledge(host_acknowledge),
    .host_refused(host_refused),
    .host_read_data(host_read_data),
    .host_in_reset(host_in_reset),
    .image_meter(1'b0),
    .ext_request(),
    .ext_write(),
    .ext_address(),
    .ext_write_data(),
    .ext_acknowledge(1'b0),
    .ext_refused(1'b0),
    .ext_read_data(32'd0),
    .ext_event(1'b0),
    .settings(settings),
    .flush_start(flush_start),
    .flush_busy(1'b0),
    .engine_fault(1'b0),
    .fault_clear(fault_clear),
    .age_interval(age_interval),
    .age_position_write(age_position_write),
    .age_position_value(age_position_value),
    .age_position('0),
    .aged_pulse(1'b0),
    .verdict_valid(4'b0000),
    .verdict_ready(4'b1111),
    .verdict(verdict),
    .late_verdict_pulse(4'b0000),
    .stale_epoch_pulse(4'b0000),
    .rx_increment('0),
    .rx_clear(4'b0000),
    .tx_clk(tx_clk),
    .transmitted_pulse(4'b0000),
    .holdoff_ms(holdoff_ms),
    .probe_window_ms(probe_window_ms),
    .command_request(command_request),
    .command_probe(command_probe),
    .command_acknowledge(1'b0),
    .pll_locked_status(1'b1),
    .rx_in_range(4'b1111),
    .rx_down(4'b0000),
    .link_in_service(2'b11),
    .engine_fault_hold(1'b0),
    .mdc(mdc),
    .mdio_out(),
    .mdio_drive(mdio_drive),
    .mdio_in(2'b11),
    .host_irq(host_irq)
  );

  // the register block's own take of the fields, in the cycle that busy is high
  int takes = 0;
  logic take_write;
  logic [23:0] take_address;
  logic [31:0] take_data;
  realtime take_time;

  always @(negedge ctx_clk)
    if (u_registers.busy) begin
      takes++;
      take_time = $realtime;
      take_write = u_registers.write_q;
      take_address = u_registers.address_q;
      take_data = u_registers.data_q;
    end

  // command pulses that no cut may cause
  int command_pulses = 0;

  always @(posedge ctx_clk)
    if (flush_start || fault_clear || age_position_write || command_request) command_pulses++;

  // stored value of each register, read inside the register block
  function automatic logic [31:0] held(input int index);
    case (index)
      0: return {16'd0, u_registers.deadline};
      1: return u_registers.policy;
      2: return {27'd0, u_registers.miss_bound};
      3: return {16'd0, u_registers.sdram_timeout};
      4: return {17'd0, u_registers.timeout[4]};
      5: return {16'd0, holdoff_ms};
      6: return {16'd0, probe_window_ms};
      7: return {8'd0, age_interval};
      default: return {23'd0, u_registers.irq_enable};
    endcase
  endfunction

  // what a write of data leaves in the register
  function automatic logic [31:0] stored(input int index, input logic [31:0] data);
    case (index)
      1: return data & 32'h00010F3E;
      2: return data[4:0] == 5'd0 ? 32'd1 : data[4:0] > 5'd16 ? 32'd16 : {27'd0, data[4:0]};
      4: return {17'd0, data[14:0]};
      7: return {8'd0, data[23:0]};
      8: return {23'd0, data[8:0]};
      default: return {16'd0, data[15:0]};
    endcase
  endfunction

  // a new value at every step, with bits above each field set
  function automatic logic [31:0] pattern(input int index, input int step);
    case (index)
      1: return 32'hFFFEF0C1 | 32'(step % 32) << 1 | 32'(step / 32 % 16) << 8;
      2: return 32'hFFFFFFE0 | 32'(1 + step % 16);
      default: return 32'hA5000000 | 32'(1000 + step);
    endcase
  endfunction

  logic [31:0] shadow [REGISTERS];

  task automatic check_others(input int skip, input string what);
    for (int r = 0; r < REGISTERS; r++)
      if (r != skip)
        check(held(r) == shadow[r], $sformatf("%s: %s holds %08h, expected %08h", what, NAMES[r], held(r),
                                              shadow[r]));
  endtask

  // one sck clock: the master changes its lines a little after the falling edge
  task automatic clock_out(input logic [3:0] nibble);
    master_drive = 1'b1;
    master_value = nibble;
    #(SCK_PERIOD / 2 - MASTER_DELAY);
    sck = 1'b1;
    #(SCK_PERIOD / 2);
    sck = 1'b0;
    #(MASTER_DELAY);
  endtask

  task automatic clock_in(output logic [3:0] nibble);
    master_drive = 1'b0;
    #(SCK_PERIOD / 2 - MASTER_DELAY);
    sck = 1'b1;
    #(SCK_PERIOD / 2);
    sck = 1'b0;
    nibble = io_in;
    #(MASTER_DELAY);
  endtask

  task automatic send_header(input logic [7:0] command, input logic [23:0] address, input logic [31:0] data);
    cs_n = 1'b0;
    #(SCK_PERIOD);
    for (int i = 1; i >= 0; i--) clock_out(command[4*i +: 4]);
    for (int i = 5; i >= 0; i--) clock_out(address[4*i +: 4]);
    if (command == WRITE)
      for (int i = 7; i >= 0; i--) clock_out(data[4*i +: 4]);
  endtask

  // whole transfer, CS held until the status byte and any read data are in
  task automatic transfer(input logic [7:0] command, input logic [23:0] address, input logic [31:0] data,
                          output logic [7:0] status, output logic [31:0] read_word);
    logic [3:0] nibble;
    send_header(command, address, data);
    for (int i = 0; i < 12; i++) clock_in(nibble);
    clock_in(nibble);
    status[7:4] = nibble;
    clock_in(nibble);
    status[3:0] = nibble;
    read_word = '0;
    if (command == READ)
      for (int i = 7; i >= 0; i--) begin
        clock_in(nibble);
        read_word[4*i +: 4] = nibble;
      end
    #(SCK_PERIOD / 2 - MASTER_DELAY);
    cs_n = 1'b1;
    #(3 * SCK_PERIOD);
  endtask

  task automatic write_register(input int index, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] unused;
    transfer(WRITE, ADDRESSES[index], data, status, unused);
    check(status == READY, $sformatf("%s write status %02h", NAMES[index], status));
    shadow[index] = stored(index, data);
  endtask

  task automatic read_register(input int index, input string what);
    logic [7:0] status;
    logic [31:0] value;
    transfer(READ, ADDRESSES[index], 32'h0, status, value);
    check(status == READY, $sformatf("%s: %s read status %02h", what, NAMES[index], status));
    check(value == shadow[index], $sformatf("%s: %s reads %08h, expected %08h", what, NAMES[index], value,
                                            shadow[index]));
  endtask

  // The transfer starts at a set phase of the context clock and is cut
  // offset ns after the SCK edge that raises the request. SCK keeps running
  // until the cut, and an edge that falls on the cut itself is not given.
  task automatic cut(input logic [7:0] command, input logic [23:0] address, input logic [31:0] data,
                     input realtime phase, input realtime offset, output bit taken, output bit late);
    realtime elapsed;
    realtime cut_time;
    realtime next_edge;
    int takes_before;

    @(posedge ctx_clk);
    #(phase);
    takes_before = takes;
    send_header(command, address, data);

    master_drive = 1'b0;
    #(SCK_PERIOD / 2 - MASTER_DELAY);
    check(!host_request, "request high before its edge");
    sck = 1'b1;
    elapsed = 0.0;
    next_edge = SCK_PERIOD / 2;
    while (next_edge < offset) begin
      #(next_edge - elapsed);
      sck = ~sck;
      elapsed = next_edge;
      next_edge += SCK_PERIOD / 2;
    end
    #(offset - elapsed);
    check(host_request, $sformatf("request not raised %.2f ns after its edge", offset));
    cs_n = 1'b1;
    sck = 1'b0;
    cut_time = $realtime;

    #(30 * CTX_PERIOD);
    check(takes - takes_before <= 1, $sformatf("cut taken %0d times", takes - takes_before));
    taken = takes != takes_before;
    late = taken && take_time > cut_time;
  endtask

  logic [7:0] status;
  logic [31:0] value;
  bit taken;
  bit late;
  int reads_taken;
  int reads_late;
  int writes_landed;
  int writes_late;
  logic [31:0] data;
  logic [31:0] previous;
  realtime phase;
  realtime offset;
  string what;

  initial begin
    #(100.0);
    @(posedge ctx_clk);
    ctx_reset <= 1'b0;
    #(100.0);

    transfer(READ, 24'h000000, 32'h0, status, value);
    check(status == READY && value == 32'h454C4B54, $sformatf("ID reads %08h, status %02h", value, status));

    // a value in every register that a write of zero would change
    for (int r = 0; r < REGISTERS; r++) write_register(r, pattern(r, r));
    for (int r = 0; r < REGISTERS; r++) read_register(r, "start");

    // cut reads
    reads_taken = 0;
    reads_late = 0;
    for (int r = 0; r < REGISTERS; r++)
      for (int step = CUT_FIRST; step <= CUT_LAST; step++) begin
        phase = (step % 4) * CTX_PERIOD / 4;
        offset = step * CUT_STEP;
        what = $sformatf("%s read cut %.2f ns after its request", NAMES[r], offset);
        cut(READ, ADDRESSES[r], 32'h0, phase, offset, taken, late);
        if (taken) begin
          reads_taken++;
          check(!take_write, $sformatf("%s taken as a write of %08h to %06h", what, take_data, take_address));
          check(take_address == ADDRESSES[r], $sformatf("%s taken at %06h", what, take_address));
        end
        if (late) reads_late++;
        check(held(r) == shadow[r], $sformatf("%s: holds %08h, expected %08h", what, held(r), shadow[r]));
        check_others(r, what);
        read_register(r, what);
      end

    // cut writes, each with a new value
    writes_landed = 0;
    writes_late = 0;
    for (int r = 0; r < REGISTERS; r++)
      for (int step = CUT_FIRST; step <= CUT_LAST; step++) begin
        phase = (step % 4) * CTX_PERIOD / 4;
        offset = step * CUT_STEP;
        data = pattern(r, step);
        previous = shadow[r];
        what = $sformatf("%s write of %08h cut %.2f ns after its request", NAMES[r], data, offset);
        check(stored(r, data) != previous, $sformatf("%s: the value is not new", what));
        cut(WRITE, ADDRESSES[r], data, phase, offset, taken, late);
        if (taken) begin
          writes_landed++;
          check(take_write && take_address == ADDRESSES[r] && take_data == data,
                $sformatf("%s taken as a %s of %08h to %06h", what, take_write ? "write" : "read", take_data,
                          take_address));
          shadow[r] = stored(r, data);
        end
        if (late) writes_late++;
        check(held(r) == shadow[r], $sformatf("%s: holds %08h, expected %08h (before %08h)", what, held(r),
                                              shadow[r], previous));
        check_others(r, what);
        read_register(r, what);
      end

    check(command_pulses == 0, $sformatf("%0d command pulses from cut transfers", command_pulses));
    check(reads_late > 0 && writes_late > 0, "no cut was taken after CS rose");
    $display("cut reads taken %0d of %0d, %0d of them after CS rose", reads_taken,
             REGISTERS * (CUT_LAST - CUT_FIRST + 1), reads_late);
    $display("cut writes landed %0d of %0d, %0d of them after CS rose", writes_landed,
             REGISTERS * (CUT_LAST - CUT_FIRST + 1), writes_late);

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #(20_000_000.0);
    $display("FAIL: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
