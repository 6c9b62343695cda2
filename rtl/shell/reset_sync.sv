// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_async,
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  // assert at once, release after STAGES edges
  always_ff @(posedge clk or posedge reset_async)
    if (reset_async) chain <= '0;
    else             chain <= {chain[STAGES-2:0], 1'b1};

  assign rst_n = chain[STAGES-1];

endmodule
