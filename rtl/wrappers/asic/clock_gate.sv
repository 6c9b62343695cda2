// Clock gate, behavioural ASIC model
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_latched;

  // latch the enable while the clock is low
  always_latch
    if (!clk_in) enable_latched = enable | test_enable;

  assign clk_out = clk_in & enable_latched;

endmodule
