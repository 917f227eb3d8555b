module reset_sync #(
  parameter int STAGES = 2,
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] async_reset,
  output logic [WIDTH-1:0] reset
);

  // one chain of stages for each reset request
  for (genvar i = 0; i < WIDTH; i++) begin : lane
    logic [STAGES-1:0] stages;

    always_ff @(posedge clk or posedge async_reset[i])
      if (async_reset[i]) stages <= '1;
      else stages <= {stages[STAGES-2:0], 1'b0};

    assign reset[i] = stages[STAGES-1];
  end

endmodule
