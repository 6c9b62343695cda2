// Input pad register with asynchronous clear, simulation model
`timescale 1ns / 1ps
module IFS1P3DX (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);
  parameter GSR = "ENABLED";

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
