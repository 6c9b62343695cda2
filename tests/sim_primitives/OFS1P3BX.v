// Output pad register with asynchronous preset, simulation model
`timescale 1ns / 1ps
module OFS1P3BX (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire PD,
  output reg  Q
);
  parameter GSR = "ENABLED";

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
