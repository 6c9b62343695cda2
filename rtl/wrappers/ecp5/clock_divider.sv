// Divide-by-two clock, prototype implementation
module clock_divider (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  logic toggle;

  always_ff @(posedge clk_in or negedge rst_n)
    if (!rst_n) toggle <= 1'b0;
    else        toggle <= ~toggle;

  // keep the source clock and mark every second edge active
  assign clk_out = clk_in;
  assign phase   = toggle;

endmodule
