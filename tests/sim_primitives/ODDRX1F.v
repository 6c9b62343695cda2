// Output DDR register, simulation model
`timescale 1ns / 1ps
module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  parameter GSR = "ENABLED";

  reg first;
  reg second;
  reg second_low;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) second_low <= 1'b0;
    else     second_low <= second;

  // D0 in the high phase, D1 in the low phase
  assign Q = SCLK ? first : second_low;

endmodule
