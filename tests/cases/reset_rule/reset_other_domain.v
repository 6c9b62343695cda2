// Reset of one domain used as data in another
module reset_other_domain (
  input  wire clk,
  input  wire clk_other,
  input  wire reset,
  input  wire d,
  output reg  q
);
  wire rst_n;

  reset_chain chain (.clk(clk), .reset(reset), .rst_n(rst_n));

  always @(posedge clk_other) q <= d & rst_n;
endmodule
