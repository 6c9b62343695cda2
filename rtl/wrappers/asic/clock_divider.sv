// Divide-by-two clock, behavioural ASIC model
module clock_divider (
  input  logic clk_in,
  input  logic rst_n,
  output logic clk_out,
  output logic phase
);

  logic divided;

  always_ff @(posedge clk_in or negedge rst_n)
    if (!rst_n) divided <= 1'b0;
    else        divided <= ~divided;

  // every divided edge is an active one
  assign clk_out = divided;
  assign phase   = 1'b1;

endmodule
