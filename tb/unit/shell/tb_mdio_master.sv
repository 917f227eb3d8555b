`timescale 1ns / 1ps

// clause 22 phy pair on one mdio line, answering ADDRESS and ADDRESS + 1
module mdio_phy_model #(
  parameter logic [4:0] ADDRESS = 5'd0
) (
  input  logic mdc,
  input  logic line,
  input  logic master_drive,
  output logic drive,
  output logic value
);

  int errors = 0;
  realtime delay = 5.0;
  bit answer_zero = 1'b1;

  logic [15:0] registers [2][32];
  int preamble;
  int last_preamble;
  logic [1:0] last_op;
  logic [4:0] last_phy;
  logic [4:0] last_register;
  logic [15:0] last_data;
  int frames = 0;

  initial begin
    drive = 1'b0;
    value = 1'b1;
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 32; r++) registers[p][r] = {3'(p), r[4:0], 8'h5A};
  end

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t: phy %0d: %s", $realtime, ADDRESS, what);
  endtask

  task automatic take(input int count, output logic [15:0] bits);
    bits = '0;
    repeat (count) begin
      @(posedge mdc);
      bits = {bits[14:0], line};
    end
  endtask

  always begin
    logic [15:0] field;
    logic [1:0] op;
    logic [4:0] phy;
    logic [4:0] register;
    logic [15:0] data;
    logic mine;

    // preamble, then the zero of the start field
    preamble = 0;
    forever begin
      @(posedge mdc);
      if (line) preamble++;
      else if (preamble >= 32) break;
      else preamble = 0;
    end

    take(1, field);
    if (field[0] !== 1'b1) fail("start field is not 01");
    take(2, field);
    op = field[1:0];
    take(5, field);
    phy = field[4:0];
    take(5, field);
    register = field[4:0];
    mine = phy[4:1] == ADDRESS[4:1];

    if (op == 2'b10) begin
      // turnaround released by the master, zero from the phy in the second bit
      @(posedge mdc);
      if (master_drive) fail("master drives the first turnaround bit of a read");
      data = registers[phy[0]][register];
      if (mine) begin
        #(delay);
        drive = 1'b1;
        value = !answer_zero;
      end
      for (int i = 15; i >= 0; i--) begin
        @(posedge mdc);
        if (master_drive) fail("master drives the line during a read");
        if (mine) begin
          #(delay);
          value = data[i];
        end
      end
      @(posedge mdc);
      if (master_drive) fail("master drives the line during a read");
      #(delay);
      drive = 1'b0;
      value = 1'b1;
    end else if (op == 2'b01) begin
      take(2, field);
      if (field[1:0] !== 2'b10) fail($sformatf("write turnaround %b, expected 10", field[1:0]));
      take(16, data);
      if (mine) registers[phy[0]][register] = data;
    end else begin
      fail($sformatf("operation %b", op));
    end

    last_preamble = preamble;
    last_op = op;
    last_phy = phy;
    last_register = register;
    last_data = data;
    frames++;
  end

endmodule

module tb_mdio_master;

  localparam realtime CLOCK_PERIOD = 1000.0 / 93.75;
  localparam int DIVIDER = 40;
  localparam int FRAME_CYCLES = 64 * DIVIDER + 1;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // master
  logic start = 1'b0;
  logic side = 1'b0;
  logic read = 1'b0;
  logic [4:0] phy_address = '0;
  logic [4:0] register_address = '0;
  logic [15:0] write_data = '0;
  logic busy;
  logic done;
  logic no_answer;
  logic [15:0] read_data;
  logic [1:0] mdc;
  logic mdio_out;
  logic [1:0] mdio_drive;
  logic [1:0] line;
  logic [1:0] phy_drive;
  logic [1:0] phy_value;

  mdio_master #(
    .DIVIDER(DIVIDER)
  ) u_master (
    .clk(clk),
    .reset(reset),
    .start(start),
    .side(side),
    .read(read),
    .phy_address(phy_address),
    .register_address(register_address),
    .write_data(write_data),
    .busy(busy),
    .done(done),
    .no_answer(no_answer),
    .read_data(read_data),
    .mdc(mdc),
    .mdio_out(mdio_out),
    .mdio_drive(mdio_drive),
    .mdio_in(line)
  );

  // lines with their pull-ups, link A phys at 0 and 1, link B phys at 2 and 3
  for (genvar s = 0; s < 2; s++) begin : link
    assign line[s] = mdio_drive[s] ? mdio_out : phy_drive[s] ? phy_value[s] : 1'b1;

    mdio_phy_model #(
      .ADDRESS(5'(2 * s))
    ) u_phy (
      .mdc(mdc[s]),
      .line(line[s]),
      .master_drive(mdio_drive[s]),
      .drive(phy_drive[s]),
      .value(phy_value[s])
    );

    // clock shape, and master changes kept away from the rising edge
    realtime last_rise = 0.0;
    realtime last_fall = 0.0;
    realtime last_change = 0.0;
    int rises = 0;
    int contention = 0;

    always @(posedge mdc[s]) begin
      if (rises > 0)
        check($realtime - last_fall > (DIVIDER / 2 - 0.5) * CLOCK_PERIOD,
              $sformatf("link %0d mdc low for %0.1f ns", s, $realtime - last_fall));
      check($realtime - last_change >= 100.0,
            $sformatf("link %0d mdio changed %0.1f ns before mdc rose", s, $realtime - last_change));
      last_rise = $realtime;
      rises++;
    end

    always @(negedge mdc[s]) begin
      check($realtime - last_rise > (DIVIDER / 2 - 0.5) * CLOCK_PERIOD
            && $realtime - last_rise < (DIVIDER / 2 + 0.5) * CLOCK_PERIOD,
            $sformatf("link %0d mdc high for %0.1f ns", s, $realtime - last_rise));
      last_fall = $realtime;
    end

    logic [1:0] driven;

    assign driven = {mdio_drive[s], mdio_drive[s] && mdio_out};

    always @(driven) begin
      last_change = $realtime;
      if (last_rise > 0.0)
        check($realtime - last_rise >= 100.0,
              $sformatf("link %0d mdio changed %0.1f ns after mdc rose", s, $realtime - last_rise));
    end

    always @(posedge clk)
      if (mdio_drive[s] && phy_drive[s]) contention++;
  end

  // idle pins and done pulses
  int dones = 0;
  int idle_faults = 0;

  always @(posedge clk) begin
    if (done) dones++;
    if (!reset && !busy && !done && (mdc != 2'b00 || mdio_drive != 2'b00)) idle_faults++;
  end

  int extra_preamble = 0;

  task automatic command(input logic on_b, input logic is_read, input logic [4:0] phy, input logic [4:0] register,
                         input logic [15:0] data, input string what);
    int cycles;
    int own_rises;
    int other_rises;
    int dones_before;
    int frames_before;

    own_rises = on_b ? link[1].rises : link[0].rises;
    other_rises = on_b ? link[0].rises : link[1].rises;
    dones_before = dones;
    frames_before = on_b ? link[1].u_phy.frames : link[0].u_phy.frames;
    @(negedge clk);
    start = 1'b1;
    side = on_b;
    read = is_read;
    phy_address = phy;
    register_address = register;
    write_data = data;
    @(negedge clk);
    start = 1'b0;
    side = !on_b;
    read = !is_read;
    phy_address = ~phy;
    write_data = ~data;
    check(busy, {what, ": busy after start"});

    cycles = 0;
    while (busy && cycles < 2 * FRAME_CYCLES) begin
      // a second start while busy is ignored
      start = cycles == 100;
      cycles++;
      @(negedge clk);
    end
    start = 1'b0;
    check(cycles == FRAME_CYCLES, $sformatf("%s: busy for %0d cycles, expected %0d", what, cycles, FRAME_CYCLES));
    check((on_b ? link[0].rises : link[1].rises) == other_rises, {what, ": mdc of the other link toggled"});
    check((on_b ? link[1].rises : link[0].rises) - own_rises == 64, {what, ": 64 mdc rising edges"});

    // the phy has seen exactly one frame with these fields
    #(DIVIDER * CLOCK_PERIOD);
    check(dones == dones_before + 1, $sformatf("%s: %0d done pulses", what, dones - dones_before));
    if (on_b) begin
      check(link[1].u_phy.frames == frames_before + 1, {what, ": phy saw one frame"});
      check(link[1].u_phy.last_preamble == 32 + extra_preamble,
            $sformatf("%s: preamble of %0d ones", what, link[1].u_phy.last_preamble));
      check(link[1].u_phy.last_op == (is_read ? 2'b10 : 2'b01), {what, ": operation"});
      check(link[1].u_phy.last_phy == phy && link[1].u_phy.last_register == register, {what, ": addresses"});
    end else begin
      check(link[0].u_phy.frames == frames_before + 1, {what, ": phy saw one frame"});
      check(link[0].u_phy.last_preamble == 32 + extra_preamble,
            $sformatf("%s: preamble of %0d ones", what, link[0].u_phy.last_preamble));
      check(link[0].u_phy.last_op == (is_read ? 2'b10 : 2'b01), {what, ": operation"});
      check(link[0].u_phy.last_phy == phy && link[0].u_phy.last_register == register, {what, ": addresses"});
    end
  endtask

  task automatic expect_read(input logic expected_no_answer, input logic [15:0] expected, input string what);
    check(no_answer == expected_no_answer, $sformatf("%s: no answer %b", what, no_answer));
    check(read_data == expected, $sformatf("%s: read %04x, expected %04x", what, read_data, expected));
  endtask

  initial begin
    repeat (10) @(posedge clk);
    reset = 1'b0;
    repeat (10) @(posedge clk);
    check(!busy && mdc == 2'b00 && mdio_drive == 2'b00, "idle after reset");

    // write then read back on link A
    command(1'b0, 1'b0, 5'd1, 5'd4, 16'h1234, "write phy 1 register 4");
    check(link[0].u_phy.registers[1][4] == 16'h1234, "phy 1 register 4 written");
    check(link[0].u_phy.last_data == 16'h1234, "write data on the line");
    command(1'b0, 1'b1, 5'd1, 5'd4, 16'h0, "read phy 1 register 4");
    expect_read(1'b0, 16'h1234, "read phy 1 register 4");
    command(1'b0, 1'b1, 5'd0, 5'd31, 16'h0, "read phy 0 register 31");
    expect_read(1'b0, {3'd0, 5'd31, 8'h5A}, "read phy 0 register 31");

    // a write leaves the last read result
    command(1'b0, 1'b0, 5'd0, 5'd0, 16'hFFFF, "write phy 0 register 0");
    expect_read(1'b0, {3'd0, 5'd31, 8'h5A}, "status after a write");

    // link B, with the latest phy output allowed by clause 22
    link[1].u_phy.delay = 300.0;
    command(1'b1, 1'b0, 5'd3, 5'd31, 16'hA5C3, "write phy 3 register 31");
    check(link[1].u_phy.registers[1][31] == 16'hA5C3, "phy 3 register 31 written");
    check(link[0].u_phy.registers[1][31] != 16'hA5C3, "link A phy 1 untouched");
    command(1'b1, 1'b1, 5'd3, 5'd31, 16'h0, "read phy 3 register 31");
    expect_read(1'b0, 16'hA5C3, "read phy 3 register 31, 300 ns phy delay");
    command(1'b1, 1'b1, 5'd2, 5'd1, 16'h0, "read phy 2 register 1");
    expect_read(1'b0, {3'd0, 5'd1, 8'h5A}, "read phy 2 register 1, 300 ns phy delay");

    // no answer from an absent phy, and from one that drives the turnaround bit high
    command(1'b0, 1'b1, 5'd9, 5'd2, 16'h0, "read absent phy 9");
    expect_read(1'b1, 16'hFFFF, "read absent phy 9");
    command(1'b1, 1'b1, 5'd1, 5'd2, 16'h0, "read phy 1 on link B");
    expect_read(1'b1, 16'hFFFF, "phy 1 is on link A only");
    link[0].u_phy.answer_zero = 1'b0;
    command(1'b0, 1'b1, 5'd1, 5'd4, 16'h0, "read with a turnaround one");
    expect_read(1'b1, 16'h1234, "read with a turnaround one");
    link[0].u_phy.answer_zero = 1'b1;
    command(1'b0, 1'b1, 5'd1, 5'd4, 16'h0, "read after no answer");
    expect_read(1'b0, 16'h1234, "read after no answer");

    // a reset in the preamble releases the pins, and the phy counts its ones with the next frame
    extra_preamble = link[1].rises;
    @(negedge clk);
    start = 1'b1;
    side = 1'b1;
    read = 1'b0;
    @(negedge clk);
    start = 1'b0;
    repeat (700) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    check(mdc == 2'b00 && mdio_drive == 2'b00 && !busy, "reset mid-frame releases the pins");
    reset = 1'b0;
    extra_preamble = link[1].rises - extra_preamble;
    check(extra_preamble > 0 && extra_preamble < 32, $sformatf("%0d ones before the reset", extra_preamble));
    command(1'b1, 1'b1, 5'd3, 5'd31, 16'h0, "read after a reset");
    expect_read(1'b0, 16'hA5C3, "read after a reset");
    extra_preamble = 0;

    check(idle_faults == 0, $sformatf("%0d idle cycles with a pin active", idle_faults));
    check(link[0].contention == 0 && link[1].contention == 0, "master and phy drive the line together");
    errors += link[0].u_phy.errors + link[1].u_phy.errors;

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #2_000_000.0;
    $display("FAIL: time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
