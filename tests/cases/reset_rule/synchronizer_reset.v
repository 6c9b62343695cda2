// Synchronizer flops with a reset of their own
module synchronizer_reset (
  input  wire clk,
  input  wire clk_other,
  input  wire reset,
  input  wire other_rst_n,
  output reg  released
);
  wire rst_n;
  reg  released_meta;

  reset_chain chain (.clk(clk), .reset(reset), .rst_n(rst_n));

  always @(posedge clk_other or negedge other_rst_n)
    if (!other_rst_n) begin
      released_meta <= 1'b0;
      released      <= 1'b0;
    end else begin
      released_meta <= rst_n;
      released      <= released_meta;
    end
endmodule
