// First synchronizer flop used before the second
module synchronizer_tap (
  input  wire clk,
  input  wire clk_other,
  input  wire reset,
  input  wire d,
  output reg  released,
  output reg  early
);
  wire rst_n;
  reg  released_meta;

  reset_chain chain (.clk(clk), .reset(reset), .rst_n(rst_n));

  always @(posedge clk_other) begin
    released_meta <= rst_n;
    released      <= released_meta;
    early         <= released_meta & d;
  end
endmodule
