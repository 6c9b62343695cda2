// Reset synchronizer
module reset_sync #(
  parameter int STAGES  = 2,
  parameter int SOURCES = 1
) (
  input  logic               clk,
  input  logic [SOURCES-1:0] reset_async,
  output logic               rst_n,
  output logic               pending
);

  // Each request clears its own chain with nothing in front of it, so a request from another
  // clock domain reaches a flop of this domain through routing only. Every flop starts in reset,
  // as the configuration leaves it. A simulation cannot rely on a button press at power-up to
  // clear them, because the press is debounced.
  logic [SOURCES-1:0] released;
  logic               caught_n;

  for (genvar source = 0; source < SOURCES; source++) begin : requests
    logic [STAGES-1:0] chain = '0;

    always_ff @(posedge clk or posedge reset_async[source])
      if (reset_async[source]) chain <= '0;
      else                     chain <= {chain[STAGES-2:0], 1'b1};

    assign released[source] = chain[STAGES-1];
  end

  // combine the released requests in this domain
  logic hold;

  assign hold = ~&released;

  if (SOURCES == 1) begin : single
    assign caught_n = released[0];
  end else begin : combined
    logic held_n = 1'b0;

    always_ff @(posedge clk or posedge hold)
      if (hold) held_n <= 1'b0;
      else      held_n <= 1'b1;

    assign caught_n = held_n;
  end

  // Assert the reset on a clock edge too. The domain's logic uses it as a synchronous reset
  // and as data, and the registers that it does not reset must never see it change between
  // edges. The chains hold a request while the clock is stopped.
  logic [1:0] assert_sync = '0;

  always_ff @(posedge clk)
    assert_sync <= {assert_sync[0], caught_n};

  assign rst_n = assert_sync[1];

  // Flag a request from its arrival until this domain has left the reset it causes. The flag
  // is set at once, so it holds while the clock is stopped, and the other side of a FIFO
  // takes it as a reset request so that it never leaves reset before this side has been reset.
  logic pending_flag = 1'b1;

  always_ff @(posedge clk or posedge hold)
    if (hold) pending_flag <= 1'b1;
    else      pending_flag <= !(caught_n && assert_sync[1]);

  assign pending = pending_flag;

endmodule
