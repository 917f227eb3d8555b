module sdram_io #(
  parameter int ENABLE_DELAY = 3
) (
  input  logic clk,
  input  logic reset,

  input  logic cke,
  input  logic cs_n,
  input  logic ras_n,
  input  logic cas_n,
  input  logic we_n,
  input  logic [1:0] ba,
  input  logic [12:0] a,
  input  logic [3:0] dqm,
  input  logic [31:0] dq_out,
  input  logic dq_enable,
  output logic [31:0] dq_rise,
  output logic [31:0] dq_fall,

  output logic sdram_cke,
  output logic sdram_cs_n,
  output logic sdram_ras_n,
  output logic sdram_cas_n,
  output logic sdram_we_n,
  output logic [1:0] sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0] sdram_dqm,
  inout  wire [31:0] sdram_dq
);

  localparam int CONTROL_BITS = 24;

  logic [CONTROL_BITS-1:0] control;
  logic [CONTROL_BITS-1:0] control_pad;

  assign control = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = control_pad;

  // command and address registers in the output cells
  for (genvar bit_index = 0; bit_index < CONTROL_BITS; bit_index++) begin : control_cell
    ODDRX1F u_oddr (
      .SCLK(clk),
      .RST(1'b0),
      .D0(control[bit_index]),
      .D1(control[bit_index]),
      .Q(control_pad[bit_index])
    );
  end

  // The last enable stage is the tristate register of each DQ pin's I/O cell,
  // one instance a pin holding the active-low T. nextpnr packs it beside the
  // pin's ODDRX1F only when it drives a BB alone, so it is not left to inference.
  logic [ENABLE_DELAY-2:0] enable_line;
  logic release_next;

  always_ff @(posedge clk)
    if (reset) enable_line <= '0;
    else enable_line <= {enable_line[ENABLE_DELAY-3:0], dq_enable};

  assign release_next = reset || !enable_line[ENABLE_DELAY-2];

  logic [31:0] dq_pad_out;
  logic [31:0] dq_pad_in;
  logic [31:0] dq_release;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : data_cell
    ODDRX1F u_oddr (
      .SCLK(clk),
      .RST(1'b0),
      .D0(dq_out[bit_index]),
      .D1(dq_out[bit_index]),
      .Q(dq_pad_out[bit_index])
    );

    OFS1P3BX u_release (
      .D(release_next),
      .SP(1'b1),
      .SCLK(clk),
      .PD(1'b0),
      .Q(dq_release[bit_index])
    );

    BB u_pad (
      .I(dq_pad_out[bit_index]),
      .T(dq_release[bit_index]),
      .O(dq_pad_in[bit_index]),
      .B(sdram_dq[bit_index])
    );

    IDDRX1F u_iddr (
      .D(dq_pad_in[bit_index]),
      .SCLK(clk),
      .RST(1'b0),
      .Q0(dq_rise[bit_index]),
      .Q1(dq_fall[bit_index])
    );
  end

endmodule
