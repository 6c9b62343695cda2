// Clock gate, prototype implementation
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  // pass the clock through; gated registers also carry the enable
  assign clk_out = clk_in;

endmodule
