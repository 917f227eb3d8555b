module sdram_ooc import ct_pkg::*; (
  input  logic ctx_clk,
  input  logic ctx_reset,
  input  logic sdram_clk,
  input  logic sdram_reset,
  input  logic command_valid,
  output logic command_ready,
  input  sdram_command_t command,
  output logic read_valid,
  input  logic read_ready,
  output sdram_read_t read_data,
  output logic done_valid,
  input  logic done_ready,
  output logic [SDRAM_ID_BITS-1:0] done_id,
  output logic pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n,
  output logic [1:0] pad_ba,
  output logic [12:0] pad_a,
  output logic [3:0] pad_dqm,
  output logic [31:0] pad_dq_out,
  output logic pad_dq_enable,
  input  logic [31:0] pad_dq_rise,
  input  logic [31:0] pad_dq_fall,
  output logic init_done
);
  logic local_command_valid, local_command_ready;
  sdram_command_t local_command;
  async_fifo #(.WIDTH($bits(sdram_command_t)), .DEPTH_LOG2(2)) u_command_fifo (
    .write_clk(ctx_clk), .write_reset(ctx_reset),
    .write_valid(command_valid), .write_ready(command_ready), .write_data(command),
    .read_clk(sdram_clk), .read_reset(sdram_reset),
    .read_valid(local_command_valid), .read_ready(local_command_ready), .read_data(local_command));
  logic local_read_valid, local_read_ready;
  sdram_read_t local_read_data;
  logic [3:0] local_read_fill;
  async_fifo #(.WIDTH($bits(sdram_read_t)), .DEPTH_LOG2(3)) u_read_fifo (
    .write_clk(sdram_clk), .write_reset(sdram_reset),
    .write_valid(local_read_valid), .write_ready(local_read_ready), .write_data(local_read_data),
    .write_fill(local_read_fill),
    .read_clk(ctx_clk), .read_reset(ctx_reset),
    .read_valid, .read_ready, .read_data);
  sdram_controller u_controller (
    .clk(sdram_clk), .reset(sdram_reset),
    .command_valid(local_command_valid), .command_ready(local_command_ready), .command(local_command),
    .read_valid(local_read_valid), .read_ready(local_read_ready), .read_data(local_read_data),
    .read_fill(local_read_fill),
    .done_valid, .done_ready, .done_id,
    .pad_cke, .pad_cs_n, .pad_ras_n, .pad_cas_n, .pad_we_n, .pad_ba, .pad_a, .pad_dqm,
    .pad_dq_out, .pad_dq_enable, .pad_dq_rise, .pad_dq_fall, .init_done);
endmodule
