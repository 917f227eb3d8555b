module mdio_master #(
  parameter int DIVIDER = 40
) (
  input  logic clk,
  input  logic reset,

  // command, taken on start while idle
  input  logic start,
  input  logic side,
  input  logic read,
  input  logic [4:0] phy_address,
  input  logic [4:0] register_address,
  input  logic [15:0] write_data,
  output logic busy,
  output logic done,
  output logic no_answer,
  output logic [15:0] read_data,

  // pins, index 0 is link A and 1 is link B
  output logic [1:0] mdc,
  output logic mdio_out,
  output logic [1:0] mdio_drive,
  input  logic [1:0] mdio_in
);

  localparam int HALF = DIVIDER / 2;
  localparam int PHASE_BITS = $clog2(DIVIDER);

  // bit positions in the 64-bit frame
  localparam int READ_DRIVEN_BITS = 46;
  localparam int TURNAROUND_ZERO = 47;
  localparam int FIRST_DATA = 48;
  localparam int FRAME_BITS = 64;

  // input synchronizers, idle high like the pull-up
  logic [1:0] line;

  for (genvar s = 0; s < 2; s++) begin : input_sync
    sync_bit #(.RESET_VALUE(1'b1)) u_sync (
      .clk(clk),
      .reset(reset),
      .data_in(mdio_in[s]),
      .data_out(line[s])
    );
  end

  // frame sequencer
  logic [PHASE_BITS-1:0] phase;
  logic [6:0] bit_count;
  logic [63:0] frame;
  logic side_q;
  logic read_q;
  logic answered;
  logic [15:0] shift_in;
  logic sample;

  assign sample = line[side_q];

  always_ff @(posedge clk)
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
      no_answer <= 1'b0;
      read_data <= '0;
      mdc <= '0;
      mdio_out <= 1'b1;
      mdio_drive <= '0;
      phase <= '0;
      bit_count <= '0;
      frame <= '0;
      side_q <= 1'b0;
      read_q <= 1'b0;
      answered <= 1'b0;
      shift_in <= '0;
    end else begin
      done <= 1'b0;

      if (!busy) begin
        if (start) begin
          busy <= 1'b1;
          phase <= '0;
          bit_count <= '0;
          side_q <= side;
          read_q <= read;
          answered <= 1'b0;
          frame <= {32'hFFFFFFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address,
                    read ? 2'b11 : 2'b10, read ? 16'hFFFF : write_data};
        end
      end else begin
        phase <= phase == PHASE_BITS'(DIVIDER - 1) ? '0 : phase + 1'b1;

        // falling edge, next bit or end of frame
        if (phase == '0) begin
          mdc[side_q] <= 1'b0;
          if (bit_count == 7'(FRAME_BITS)) begin
            busy <= 1'b0;
            done <= 1'b1;
            mdio_drive <= '0;
            mdio_out <= 1'b1;
            if (read_q) begin
              no_answer <= !answered;
              read_data <= shift_in;
            end
          end else begin
            mdio_out <= frame[63];
            mdio_drive[side_q] <= !read_q || bit_count < 7'(READ_DRIVEN_BITS);
            frame <= {frame[62:0], 1'b1};
          end
        end

        // rising edge, phy sampled
        if (phase == PHASE_BITS'(HALF)) begin
          mdc[side_q] <= 1'b1;
          if (bit_count == 7'(TURNAROUND_ZERO)) answered <= !sample;
          if (bit_count >= 7'(FIRST_DATA)) shift_in <= {shift_in[14:0], sample};
        end

        if (phase == PHASE_BITS'(DIVIDER - 1)) bit_count <= bit_count + 1'b1;
      end
    end

endmodule
