module ctx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit OUTPUT_REGISTER = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [DEPTH_LOG2:0] count
);

  logic write_fire;
  logic read_fire;

  assign write_ready = count != (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2);
  assign read_valid = count != '0;
  assign write_fire = write_valid && write_ready;
  assign read_fire = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (reset) count <= '0;
    else count <= count + (DEPTH_LOG2 + 1)'(write_fire) - (DEPTH_LOG2 + 1)'(read_fire);
  end

  if (OUTPUT_REGISTER) begin : places
    // two places only (DEPTH_LOG2 of 1), the head always in the first, so the
    // read data is a flip-flop and the select sits on the write side
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    assign read_data = first;

    always_ff @(posedge clk) begin
      if (count == '0 || (count == (DEPTH_LOG2 + 1)'(1) && read_fire)) begin
        if (write_fire) first <= write_data;
      end else if (read_fire) begin
        first <= second;
      end
      if (write_fire && count == (DEPTH_LOG2 + 1)'(1) && !read_fire) second <= write_data;
    end
  end else begin : ring
    logic [WIDTH-1:0] memory [1 << DEPTH_LOG2];
    logic [DEPTH_LOG2-1:0] write_pointer;
    logic [DEPTH_LOG2-1:0] read_pointer;

    assign read_data = memory[read_pointer];

    always_ff @(posedge clk) begin
      if (write_fire) memory[write_pointer] <= write_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (write_fire) write_pointer <= write_pointer + 1'b1;
        if (read_fire) read_pointer <= read_pointer + 1'b1;
      end
    end
  end

endmodule
