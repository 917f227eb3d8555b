// The model that yosys installs maps T === 1'bz to zero, which Verilator
// takes for a tristate input and refuses on a pad. T is taken as two-state
// here, because every T in the netlist is driven by a tristate register.
// It stops at time 0 on any mode other than the bidirectional one.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire  B,
  input  logic I,
  input  logic T,
  output logic O
);

  if (DIR == "BIDIR") begin : bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : unsupported
    initial $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
  end

endmodule
