module resets (
  input  logic osc_clk,
  input  logic board_reset_n,
  input  logic pll_locked,
  input  logic [3:0] rx_clk,
  input  logic clk125,
  input  logic ctx_clk,
  input  logic domain_hold,
  input  logic [3:0] rx_hold,
  input  logic engine_restart,
  output logic osc_reset,
  output logic [3:0] rx_reset,
  output logic tx_reset,
  output logic sdram_reset,
  output logic register_reset,
  output logic engine_reset
);

  logic hold_all;
  logic ctx_reset;
  logic sdram_restart;
  logic engine_restart_ctx;

  reset_sync u_osc_reset (
    .clk(osc_clk),
    .async_reset(~board_reset_n),
    .reset(osc_reset)
  );

  // every request is an oscillator-domain register or the pll lock, so none can glitch from logic
  assign hold_all = ~pll_locked | domain_hold;

  for (genvar p = 0; p < 4; p++) begin : port
    reset_sync u_rx_reset (
      .clk(rx_clk[p]),
      .async_reset(hold_all | rx_hold[p]),
      .reset(rx_reset[p])
    );
  end

  // The sdram controller restarts with every reset of the engine, because a
  // command that it took before the reset would otherwise answer, with a read
  // or a write-done token, into the restarted cold-tier unit. engine_reset is
  // a register of the context clock and may take the lane alone.
  reset_sync #(.WIDTH(2)) u_clk125_reset (
    .clk(clk125),
    .async_reset({engine_restart | engine_reset, hold_all}),
    .reset({sdram_restart, tx_reset})
  );

  // The register block keeps its settings and statistics over an engine
  // restart and over a reset of the context domain alone, so its lane takes
  // only a board reset and a pll loss.
  reset_sync #(.WIDTH(3)) u_ctx_reset (
    .clk(ctx_clk),
    .async_reset({osc_reset | ~pll_locked, engine_restart, hold_all}),
    .reset({register_reset, engine_restart_ctx, ctx_reset})
  );

  // the combined resets fan out over whole units, so each leaves a register,
  // which starts asserted so that no unit runs before the first edge
  initial begin
    sdram_reset = 1'b1;
    engine_reset = 1'b1;
  end

  always_ff @(posedge clk125) sdram_reset <= tx_reset | sdram_restart;
  always_ff @(posedge ctx_clk) engine_reset <= ctx_reset | engine_restart_ctx;

endmodule
