// behavioural model of the ECP5 primary clock buffer with clock enable
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  timeunit 1ns;
  timeprecision 1ps;

  assign CLKO = CLKI & CE;

endmodule
