// Synchronous uses of a synchronized reset
module sync_reset_lut (
  input  wire       clk,
  input  wire       clk_other,
  input  wire       reset,
  input  wire       other_rst_n,
  input  wire       a,
  input  wire       b,
  output reg  [3:0] count,
  output reg        mixed,
  output reg        released
);
  wire rst_n;
  reg  released_meta;

  reset_chain chain (.clk(clk), .reset(reset), .rst_n(rst_n));

  always @(posedge clk)
    if (!rst_n) count <= 4'd0;
    else        count <= count + 4'd1;

  // the flop's own clear is taken, so this reset goes into the LUT
  always @(posedge clk or negedge other_rst_n)
    if (!other_rst_n) mixed <= 1'b0;
    else              mixed <= rst_n & (a ^ b);

  always @(posedge clk_other) begin
    released_meta <= rst_n;
    released      <= released_meta;
  end
endmodule
