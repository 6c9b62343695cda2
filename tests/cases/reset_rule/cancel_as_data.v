// Combined reset of two domains used as a cancel
module cancel_as_data (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [1:0] hold,
  input  wire       request,
  output reg  [2:0] queued
);
  reg [1:0] chain_a;
  reg [1:0] chain_b;
  reg       held_n;
  wire      released = chain_a[1] & chain_b[1];
  wire      cancel = ~held_n;

  always @(posedge clk or posedge hold[0])
    if (hold[0]) chain_a <= 2'b00;
    else         chain_a <= {chain_a[0], 1'b1};

  always @(posedge clk or posedge hold[1])
    if (hold[1]) chain_b <= 2'b00;
    else         chain_b <= {chain_b[0], 1'b1};

  always @(posedge clk or negedge released)
    if (!released) held_n <= 1'b0;
    else           held_n <= 1'b1;

  always @(posedge clk)
    if (!rst_n)       queued <= 3'd0;
    else if (request) queued <= queued + 3'd1;
    else if (cancel)  queued <= 3'd0;
endmodule
