`timescale 1ns / 1ps

module unknown_watch #(
  parameter NAME = "",
  parameter WIDTH = 1
) (
  input wire checking,
  input wire enable,
  input wire [WIDTH-1:0] value
);

  integer reports = 0;

  // The check waits 10 ps after a change, so that a pin and its enable,
  // which change in one time step, are seen after both have settled.
  // An x or z bit makes the reduction x.
  always @(value or checking or enable) begin
    #0.01;
    if (checking && enable === 1'b1 && (^value) === 1'bx) begin
      if (reports < 3) $display("ERROR unknown %0s = %b at %.3f us", NAME, value, $realtime / 1000.0);
      reports = reports + 1;
    end
  end

endmodule
