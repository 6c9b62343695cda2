// Synthesized memory shapes against the behavioural wrappers
`timescale 1ns / 1ps
module block_ram_tb;

  localparam int CYCLES = 40000;

  logic         clk_a = 1'b0;
  logic         clk_b = 1'b0;
  logic [255:0] stimulus_a = '0;
  logic [63:0]  stimulus_b = '0;
  logic [393:0] expected;
  logic [393:0] netlist;

  // The clocks never share an edge, so the order of a write and a read
  // of one word on different clocks is the same in both builds.
  always #5 clk_a = !clk_a;
  initial begin
    #0.1;
    forever #3.5 clk_b = !clk_b;
  end

  block_ram_shapes reference (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .results(expected));

  block_ram_shapes_netlist synthesized (.clk_a, .clk_b, .stimulus_a, .stimulus_b, .results(netlist));

  // new inputs 1 ns after each edge, with blocking assignments
  always @(posedge clk_a) begin
    #1;
    for (int i = 0; i < 8; i++) stimulus_a[32 * i +: 32] = $urandom;
  end
  always @(posedge clk_b) begin
    #1;
    stimulus_b = {$urandom, $urandom};
  end

  int errors = 0;
  int cycles = 0;
  int changes = 0;
  logic [393:0] last = '0;

  always @(negedge clk_a) begin
    cycles++;
    if (expected !== last) changes++;
    last = expected;
    if (netlist !== expected) begin
      errors++;
      if (errors <= 10)
        $display("block_ram_tb: cycle %0d: bits %h differ", cycles, netlist ^ expected);
    end
    if (cycles == CYCLES) begin
      $display("block_ram_tb: %0d cycles, outputs changed in %0d", cycles, changes);
      if (errors == 0 && changes > CYCLES / 2) $display("block_ram_tb: PASS");
      else $display("block_ram_tb: FAIL, %0d cycles differ", errors);
      $finish;
    end
  end

endmodule
