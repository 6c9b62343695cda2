// ASIC clock gate and clock divider in the simulator
`timescale 1ns / 1ps
module clock_gate_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic noise = 1'b0;
  logic gated_clk;
  logic divided_clk;
  logic divided_phase;

  always #5 clk = !clk;

  // The enable comes from a flop, as in the design, and a second input
  // changes at random while the clock is high, which the latch must hide.
  clock_gate gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (noise),
    .clk_out     (gated_clk)
  );

  clock_divider divider (
    .clk_in  (clk),
    .rst_n   (rst_n),
    .clk_out (divided_clk),
    .phase   (divided_phase)
  );

  int unsigned count = 0;
  int unsigned captured = 0;
  int unsigned divided_captured = 0;
  bit          noise_high = 1'b0;

  always_ff @(posedge clk) begin
    count  <= count + 1;
    enable <= $urandom_range(1);
  end

  // The gated flop must take the source flop's value from before the edge.
  // The divided clock is a flop output, so its edge comes a delta after the
  // source edge, and its flop takes the value from after it. Silicon with a
  // balanced clock tree takes the value from before, so the eject
  // transmitter must work with both.
  always_ff @(posedge gated_clk) captured <= count;
  always_ff @(posedge divided_clk) if (divided_phase) divided_captured <= count;

  int     errors = 0;
  int     gated_edges = 0;
  int     expected_edges = 0;
  int     divided_edges = 0;
  logic   latched;
  realtime rise_time;

  task automatic error(input string message);
    errors++;
    if (errors <= 10) $display("clock_gate_tb: error at %0.1f ns: %s", $realtime, message);
  endtask

  // expected gate state, from the enable as it stands at the rising edge
  always @(negedge clk) noise_high = 1'b0;
  always @(posedge clk) begin
    latched = enable | noise;
    if (latched) expected_edges++;
    #1;
    if (gated_clk !== latched) error($sformatf("gated clock %b, enable latched %b", gated_clk, latched));
    if (latched && captured != count - 1)
      error($sformatf("gated flop took %0d, the source flop held %0d", captured, count - 1));
  end

  // random changes of the second input while the clock is high
  initial forever begin
    @(posedge clk);
    #($urandom_range(1, 4));
    noise = $urandom_range(3) == 0;
    #1 noise = 1'b0;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
    rise_time = $realtime;
    if (clk !== 1'b1) error("gated clock rises while the clock is low");
  end
  always @(negedge gated_clk)
    if ($realtime - rise_time < 4.999) error($sformatf("gated pulse of %0.1f ns", $realtime - rise_time));

  always @(posedge divided_clk) begin
    divided_edges++;
    if (clk !== 1'b1) error("divided clock rises while the clock is low");
    #1;
    if (divided_phase && divided_captured != count)
      error($sformatf("divided flop took %0d, the source flop took %0d", divided_captured, count));
  end

  initial begin
    #22 rst_n = 1'b1;
    #100000;
    $display("clock_gate_tb: %0d gated edges, %0d expected, %0d divided edges in %0d cycles", gated_edges,
             expected_edges, divided_edges, count);
    if (gated_edges != expected_edges) error("gated edge count");
    if (divided_edges < int'(count) / 2 - 2 || divided_edges > int'(count) / 2 + 1) error("divided edge count");
    if (gated_edges == 0 || divided_edges == 0) error("no edge seen");
    if (errors == 0) $display("clock_gate_tb: PASS");
    else $display("clock_gate_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
