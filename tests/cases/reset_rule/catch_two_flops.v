// Reset catch flop with a two-flop synchronizer
module catch_two_flops (
  input  wire clk,
  input  wire rst_n,
  input  wire other_reset,
  input  wire step,
  output reg  [1:0] state
);
  reg caught;
  reg seen_meta;
  reg seen;

  // catch a reset of any length
  always @(posedge clk or posedge other_reset)
    if (other_reset) caught <= 1'b1;
    else             caught <= 1'b0;

  // synchronize it with two plain flops
  always @(posedge clk) begin
    seen_meta <= caught;
    seen      <= seen_meta;
  end

  always @(posedge clk)
    if (!rst_n)    state <= 2'd0;
    else if (seen) state <= 2'd2;
    else if (step) state <= state + 2'd1;
endmodule
