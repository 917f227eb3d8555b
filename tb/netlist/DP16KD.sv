// yosys installs the block RAM only as a black box, so this model stands in.
// It stops at time 0 on any configuration that synth_ecp5 does not write.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit WIDE = DATA_WIDTH_A == 36;
  localparam int WIDTH = WIDE ? 36 : DATA_WIDTH_A;
  localparam int ADDRESS_LOW = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam int DEPTH = 16384 >> ADDRESS_LOW;

  function automatic logic [2:0] chip_select(input string code);
    logic [2:0] value = '0;
    for (int i = 2; i < code.len(); i++) value = {value[1:0], code[i] == "1"};
    return value;
  endfunction

  // configuration check
  initial begin
    if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || DATA_WIDTH_B != DATA_WIDTH_A)
      $fatal(1, "%m: DP16KD widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (WIDE && REGMODE_A != "NOREG")
      $fatal(1, "%m: DP16KD write port register %s is not modelled", REGMODE_A);
    if ((RESETMODE != "SYNC" && RESETMODE != "ASYNC") || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "%m: DP16KD reset mode %s or clock inversion is not modelled", RESETMODE);
    if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07 | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17 | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27 | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37 | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != '0)
      $fatal(1, "%m: DP16KD initial contents are not modelled");
  end

  logic [WIDTH-1:0] memory [DEPTH];

  initial for (int i = 0; i < DEPTH; i++) memory[i] = '0;

  logic [17:0] data_in_a, data_in_b;
  logic [13:0] address_a, address_b;
  logic [17:0] latch_a = '0, latch_b = '0;
  logic [17:0] register_a = '0, register_b = '0;
  logic [17:0] data_out_a, data_out_b;
  logic select_a, select_b;
  logic [17:0] wide_latch = '0, wide_register = '0;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  assign select_b = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);
  assign data_out_a = WIDE ? (REGMODE_B == "OUTREG" ? wide_register : wide_latch)
                    : REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign data_out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // byte enables: address bits 1:0 at 18 bits, bits 3:0 of port A at 36 bits
  function automatic logic [WIDTH-1:0] merge(logic [WIDTH-1:0] old, logic [WIDTH-1:0] data, logic [3:0] enables);
    logic [WIDTH-1:0] result = data;
    if (WIDTH >= 18)
      for (int b = 0; b < WIDTH / 9; b++)
        if (!enables[b]) result[9*b +: 9] = old[9*b +: 9];
    return result;
  endfunction

  // port A, or the write side of the 36-bit pseudo dual port
  always @(posedge CLKA or posedge (RSTA && RESETMODE == "ASYNC")) begin
    automatic int word = int'(address_a >> ADDRESS_LOW);
    if (RSTA) begin
      latch_a <= '0;
      register_a <= '0;
    end else begin
      if (OCEA) register_a <= latch_a;
      if (CEA && select_a) begin
        if (WIDE) begin
          if (WEA) memory[word] <= merge(memory[word], WIDTH'({data_in_b, data_in_a}), address_a[3:0]);
        end else if (WEA) begin
          automatic logic [WIDTH-1:0] written = merge(memory[word], WIDTH'(data_in_a), {2'b00, address_a[1:0]});
          memory[word] <= written;
          if (WRITEMODE_A == "WRITETHROUGH") latch_a <= 18'(written);
          else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= 18'(memory[word]);
        end else begin
          latch_a <= 18'(memory[word]);
        end
      end
    end
  end

  // port B, or the read side of the 36-bit pseudo dual port, whose lower half leaves on the port A pins
  always @(posedge CLKB or posedge (RSTB && RESETMODE == "ASYNC")) begin
    automatic int word = int'(address_b >> ADDRESS_LOW);
    if (RSTB) begin
      latch_b <= '0;
      register_b <= '0;
      wide_latch <= '0;
      wide_register <= '0;
    end else begin
      if (OCEB) begin
        register_b <= latch_b;
        wide_register <= wide_latch;
      end
      if (CEB && select_b) begin
        if (WIDE) begin
          {latch_b, wide_latch} <= 36'(memory[word]);
        end else if (WEB) begin
          automatic logic [WIDTH-1:0] written = merge(memory[word], WIDTH'(data_in_b), {2'b00, address_b[1:0]});
          memory[word] <= written;
          if (WRITEMODE_B == "WRITETHROUGH") latch_b <= 18'(written);
          else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= 18'(memory[word]);
        end else begin
          latch_b <= 18'(memory[word]);
        end
      end
    end
  end

endmodule
