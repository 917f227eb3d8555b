module async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic write_clk,
  input  logic write_reset,
  input  logic write_valid,
  output logic write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic [DEPTH_LOG2:0] write_fill,
  input  logic read_clk,
  input  logic read_reset,
  output logic read_valid,
  input  logic read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic [DEPTH_LOG2:0] read_fill
);

  localparam int POINTER_BITS = DEPTH_LOG2 + 1;
  localparam int DEPTH = 1 << DEPTH_LOG2;

  if (DEPTH_LOG2 < 2) begin : g_depth_check
    $error("async_fifo needs DEPTH_LOG2 of 2 or more");
  end

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t binary;
    binary[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int index = POINTER_BITS - 2; index >= 0; index--) binary[index] = binary[index+1] ^ value[index];
    return binary;
  endfunction

  // hold both sides while either side is in reset
  // Either reset clears every pointer on both sides at once, through the
  // asynchronous assertion of the two hold signals, so the FIFO restarts
  // empty even when the other side's clock is stopped.
  logic write_hold;
  logic read_hold;
  logic either_reset;

  assign either_reset = write_reset | read_reset;

  reset_sync u_write_hold (
    .clk(write_clk),
    .async_reset(either_reset),
    .reset(write_hold)
  );

  reset_sync u_read_hold (
    .clk(read_clk),
    .async_reset(either_reset),
    .reset(read_hold)
  );

  pointer_t read_pointer;
  pointer_t read_gray;
  pointer_t write_gray_meta;
  pointer_t write_gray_sync;
  logic read_available;

  // write side
  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_gray_meta;
  pointer_t read_gray_sync;
  logic write_accept;

  // full when the pointers differ only in their top two gray bits
  assign write_ready = !write_hold
      && write_gray != {~read_gray_sync[POINTER_BITS-1:POINTER_BITS-2], read_gray_sync[POINTER_BITS-3:0]};
  assign write_accept = write_valid && write_ready;

  // words held as the write side sees them, never fewer than the true count
  assign write_fill = write_pointer - from_gray(read_gray_sync);

  always_ff @(posedge write_clk or posedge write_hold)
    if (write_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= to_gray(write_pointer + 1'b1);
    end

  always_ff @(posedge write_clk or posedge write_hold)
    if (write_hold) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
    end

  // read side

  assign read_available = write_gray_sync != read_gray;

  always_ff @(posedge read_clk or posedge read_hold)
    if (read_hold) begin
      write_gray_meta <= '0;
      write_gray_sync <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_sync <= write_gray_meta;
    end

  if (DEPTH_LOG2 <= 5) begin : g_distributed

    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk)
      if (write_accept) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;

    assign read_valid = !read_hold && read_available;
    assign read_data = memory[read_pointer[DEPTH_LOG2-1:0]];
    assign read_fill = read_hold ? '0 : from_gray(write_gray_sync) - read_pointer;

    always_ff @(posedge read_clk or posedge read_hold)
      if (read_hold) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (read_valid && read_ready) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end

  end else begin : g_block

    // block RAM read is registered, so one word is prefetched into the
    // output register and the RAM slot is freed when it is fetched
    logic output_valid;
    logic fetch;

    assign fetch = read_available && (!output_valid || read_ready);
    assign read_valid = !read_hold && output_valid;
    assign read_fill = read_hold ? '0 : from_gray(write_gray_sync) - read_pointer + POINTER_BITS'(output_valid);

    dual_clock_ram #(
      .WIDTH(WIDTH),
      .DEPTH_LOG2(DEPTH_LOG2)
    ) u_memory (
      .write_clk(write_clk),
      .write_enable(write_accept),
      .write_address(write_pointer[DEPTH_LOG2-1:0]),
      .write_data(write_data),
      .read_clk(read_clk),
      .read_enable(fetch),
      .read_address(read_pointer[DEPTH_LOG2-1:0]),
      .read_data(read_data)
    );

    always_ff @(posedge read_clk or posedge read_hold)
      if (read_hold) begin
        read_pointer <= '0;
        read_gray <= '0;
        output_valid <= 1'b0;
      end else begin
        if (fetch) begin
          read_pointer <= read_pointer + 1'b1;
          read_gray <= to_gray(read_pointer + 1'b1);
        end
        if (fetch) output_valid <= 1'b1;
        else if (read_ready) output_valid <= 1'b0;
      end

  end

endmodule
