// Input delay cell, simulation model
`timescale 1ns / 1ps
module DELAYG (
  input  wire A,
  output wire Z
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // Pass the input straight through. The delay balances the clock's insertion through the
  // global network, which the simulated clock does not have.
  assign Z = A;

endmodule
