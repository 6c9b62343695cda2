// Asynchronous clear driven on the flop's own clock, feeding a register that it does not clear
module clocked_clear (
  input  wire       clk,
  input  wire       reset,
  input  wire       valid,
  output reg  [3:0] count,
  output reg  [3:0] total
);
  wire rst_n;
  reg  [1:0] assert_sync;

  reset_chain chain (.clk(clk), .reset(reset), .rst_n(rst_n));

  always @(posedge clk)
    assert_sync <= {assert_sync[0], rst_n};

  always @(posedge clk or negedge assert_sync[1])
    if (!assert_sync[1]) count <= 4'd0;
    else if (valid)      count <= count + 4'd1;

  always @(posedge clk)
    if (valid) total <= total + count;
endmodule
