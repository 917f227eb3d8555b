`timescale 1ns / 1ps

module sdram_responder #(
  parameter real T_AC = 9.5,
  parameter real T_OH = 5.1
) (
  input wire clk,
  input wire cke,
  input wire cs_n,
  input wire ras_n,
  input wire cas_n,
  input wire we_n,
  input wire [1:0] ba,
  input wire [12:0] a,
  input wire [3:0] dqm,
  inout wire [31:0] dq
);

  localparam CAS_LATENCY = 3;
  localparam BURST = 8;

  // Bank, low row bits and column index a small memory. It starts at zero,
  // because a real part powers up holding some level on every bit and never
  // returns an unknown.
  reg [31:0] memory [0:262143];
  reg [12:0] open_row [0:3];
  reg beat_valid [0:15];
  reg [17:0] beat_index [0:15];
  reg [31:0] dq_value = 32'h0;
  reg dq_enable = 1'b0;
  integer cycle = 0;
  integer write_beats = 0;
  reg [17:0] write_index;
  integer i;

  initial begin
    for (i = 0; i < 262144; i = i + 1) memory[i] = 32'h0;
    for (i = 0; i < 16; i = i + 1) beat_valid[i] = 1'b0;
    for (i = 0; i < 4; i = i + 1) open_row[i] = 13'h0;
  end

  assign dq = dq_enable ? dq_value : 32'hzzzzzzzz;

  function [17:0] index;
    input [1:0] bank;
    input [12:0] row;
    input [8:0] column;
    index = {bank, row[6:0], column};
  endfunction

  task store;
    input [17:0] where;
    begin
      if (!dqm[0]) memory[where][7:0] = dq[7:0];
      if (!dqm[1]) memory[where][15:8] = dq[15:8];
      if (!dqm[2]) memory[where][23:16] = dq[23:16];
      if (!dqm[3]) memory[where][31:24] = dq[31:24];
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // rest of a write burst
    if (write_beats > 0) begin
      write_index[2:0] = write_index[2:0] + 3'd1;
      store(write_index);
      write_beats = write_beats - 1;
    end

    if (cke && !cs_n)
      case ({ras_n, cas_n, we_n})
        3'b011: open_row[ba] = a;
        3'b101: begin
          write_beats = 0;
          for (i = 0; i < BURST; i = i + 1) begin
            beat_valid[(cycle + CAS_LATENCY + i) % 16] = 1'b1;
            beat_index[(cycle + CAS_LATENCY + i) % 16] = index(ba, open_row[ba], {a[8:3], a[2:0] + i[2:0]});
          end
        end
        3'b100: begin
          write_index = index(ba, open_row[ba], a[8:0]);
          store(write_index);
          write_beats = BURST - 1;
        end
        default: ;
      endcase

    // read data for the next edge, after the output delay and until the hold time
    beat_valid[cycle % 16] = 1'b0;
    dq_enable <= #(T_OH) 1'b0;
    if (beat_valid[(cycle + 1) % 16]) begin
      dq_value <= #(T_AC) memory[beat_index[(cycle + 1) % 16]];
      dq_enable <= #(T_AC) 1'b1;
    end
  end

endmodule
