// Input DDR register, simulation model
`timescale 1ns / 1ps
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  parameter GSR = "ENABLED";

  reg rise_bit;
  reg fall_bit;

  // sample on both edges
  always @(posedge SCLK or posedge RST)
    if (RST) rise_bit <= 1'b0;
    else     rise_bit <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  // present the pair on the next rising edge, rising-edge bit in Q0
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end

endmodule
