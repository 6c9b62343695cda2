// Reset used as the enable of a pointer that another reset clears
module reset_as_enable (
  input  wire       clk,
  input  wire       reset,
  input  wire       other_rst_n,
  input  wire       valid,
  output reg  [3:0] pointer
);
  wire rst_n;

  reset_chain chain (.clk(clk), .reset(reset), .rst_n(rst_n));

  always @(posedge clk or negedge other_rst_n)
    if (!other_rst_n)        pointer <= 4'd0;
    else if (rst_n && valid) pointer <= pointer + 4'd1;
endmodule
