module ctx_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit OUTPUT_REGISTER = 0,
  parameter bit FLAG_REGISTERS = 0,
  parameter int CLEAR_BITS = 0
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
  logic [DEPTH_LOG2:0] count_next;
  logic count_one;

  assign write_fire = write_valid && write_ready;
  assign read_fire = read_valid && read_ready;
  assign count_next = count + (DEPTH_LOG2 + 1)'(write_fire) - (DEPTH_LOG2 + 1)'(read_fire);

  always_ff @(posedge clk) begin
    if (reset) count <= '0;
    else count <= count_next;
  end

  if (FLAG_REGISTERS) begin : flags
    // both flags are flip-flops loaded from the next count, and so are the
    // flags for one word held and one place left, so that the handshakes
    // meet only the last select and not the count's add and compare
    logic count_last;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_valid <= 1'b0;
        write_ready <= 1'b1;
        count_one <= 1'b0;
        count_last <= DEPTH_LOG2 == 0;
      end else begin
        read_valid <= write_fire || (read_valid && !(read_fire && count_one));
        write_ready <= read_fire || (write_ready && !(write_fire && count_last));
        if (write_fire != read_fire) begin
          count_one <= write_fire ? !read_valid : count == (DEPTH_LOG2 + 1)'(2);
          count_last <= read_fire ? !write_ready : count == (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - 2);
        end
      end
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (!reset)
        assert (read_valid == (count != '0) && write_ready == (count != (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2))
                && count_one == (count == (DEPTH_LOG2 + 1)'(1))
                && count_last == (count == (DEPTH_LOG2 + 1)'((1 << DEPTH_LOG2) - 1)))
          else $error("ctx_fifo: flags differ from the count %0d", count);
    end
`endif
  end else begin : flag_compares
    assign read_valid = count != '0;
    assign write_ready = count != (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2);
    assign count_one = count == (DEPTH_LOG2 + 1)'(1);
  end

  // the next free word is written whether or not a write is offered, so
  // the write handshake drives only the count, and a free word is not read
  if (OUTPUT_REGISTER) begin : places
    // two places only (DEPTH_LOG2 of 1), the head always in the first, so the
    // read data is a flip-flop and the select sits on the write side
    // the low CLEAR_BITS of the read data are zero while the buffer is empty
    localparam logic [WIDTH-1:0] CLEAR_MASK = WIDTH'((1 << CLEAR_BITS) - 1);
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] first_next;
    logic [WIDTH-1:0] second;
    assign read_data = first;

    always_comb begin
      first_next = first;
      if (!read_valid || (count_one && read_fire)) first_next = write_data;
      else if (read_fire) first_next = second;
      if (reset || (!write_fire && (!read_valid || (read_fire && count_one))))
        first_next = first_next & ~CLEAR_MASK;
    end

    always_ff @(posedge clk) begin
      first <= first_next;
      if (count_one && !read_fire) second <= write_data;
    end
  end else begin : ring
    logic [WIDTH-1:0] memory [1 << DEPTH_LOG2];
    logic [DEPTH_LOG2-1:0] write_pointer;
    logic [DEPTH_LOG2-1:0] read_pointer;

    assign read_data = memory[read_pointer];

    always_ff @(posedge clk) begin
      if (write_ready) memory[write_pointer] <= write_data;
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
