// Internal oscillator, simulation model
`timescale 1ns / 1ps
module OSCG (
  output reg OSC
);
  parameter DIV = 128;

  // nominal 310 MHz divided by DIV
  localparam real HALF_PERIOD = 1000.0 / 310.0 * DIV / 2.0;

  initial OSC = 1'b0;
  always #(HALF_PERIOD) OSC = !OSC;

endmodule
