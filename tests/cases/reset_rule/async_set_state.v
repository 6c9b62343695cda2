// Asynchronously set chain feeding a state machine
module async_set_state (
  input  wire clk,
  input  wire rst_n,
  input  wire other_reset,
  input  wire step,
  output reg  [1:0] state
);
  reg [1:0] chain;
  wire      seen = chain[1];

  always @(posedge clk or posedge other_reset)
    if (other_reset) chain <= 2'b11;
    else             chain <= {chain[0], 1'b0};

  always @(posedge clk)
    if (!rst_n)    state <= 2'd0;
    else if (seen) state <= 2'd2;
    else if (step) state <= state + 2'd1;
endmodule
