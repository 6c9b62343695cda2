// Two-flop reset synchronizer for the reset rule cases
module reset_chain (
  input  wire clk,
  input  wire reset,
  output wire rst_n
);
  reg [1:0] chain;

  always @(posedge clk or posedge reset)
    if (reset) chain <= 2'b00;
    else       chain <= {chain[0], 1'b1};

  assign rst_n = chain[1];
endmodule
