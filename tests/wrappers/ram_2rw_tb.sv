// True dual-port RAM wrapper against its behavioural model
`timescale 1ns / 1ps
module ram_2rw_tb #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 2048,
  parameter int SEED  = 1
);
  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int CYCLES    = 20000;

  logic                 clk = 1'b0;
  logic                 a_en = 1'b0, a_wr_en = 1'b0, b_en = 1'b0, b_wr_en = 1'b0;
  logic [ADDR_BITS-1:0] a_addr = '0, b_addr = '0;
  logic [WIDTH-1:0]     a_wr_data = '0, b_wr_data = '0;
  logic [WIDTH-1:0]     a_rd_data, b_rd_data, a_expected, b_expected;

  ram_2rw #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .clk, .a_en, .a_wr_en, .a_addr, .a_wr_data, .a_rd_data,
    .b_en, .b_wr_en, .b_addr, .b_wr_data, .b_rd_data
  );

  ram_2rw_model #(.WIDTH(WIDTH), .DEPTH(DEPTH)) model (
    .clk, .a_en, .a_wr_en, .a_addr, .a_wr_data, .a_rd_data(a_expected),
    .b_en, .b_wr_en, .b_addr, .b_wr_data, .b_rd_data(b_expected)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int collisions = 0;
  int random_state;
  bit checking = 1'b0;
  bit a_seen = 1'b0, b_seen = 1'b0;

  function automatic logic [31:0] draw();
    random_state = random_state * 1103515245 + 12345;
    return 32'(random_state >>> 8);
  endfunction

  // draw addresses from a few words most of the time to force collisions
  function automatic logic [ADDR_BITS-1:0] pick_addr();
    logic [31:0] value = draw();
    if (value[3:0] < 4'd12) return ADDR_BITS'(value[10:8]);
    return ADDR_BITS'(value[31:8] % DEPTH);
  endfunction

  // compare after every edge once a port has read
  always @(posedge clk) #1 if (checking) begin
    if (a_seen && a_rd_data !== a_expected) begin
      errors++;
      if (errors <= 10) $display("ram_2rw_tb: %0t port A read %h, model %h", $time, a_rd_data, a_expected);
    end
    if (b_seen && b_rd_data !== b_expected) begin
      errors++;
      if (errors <= 10) $display("ram_2rw_tb: %0t port B read %h, model %h", $time, b_rd_data, b_expected);
    end
  end

  initial begin
    random_state = SEED;
    $display("ram_2rw_tb: WIDTH %0d, DEPTH %0d, seed %0d", WIDTH, DEPTH, SEED);

    // Drive the ports on the falling edge with blocking assignments. In an
    // initial block Verilator runs a nonblocking assignment as a blocking one,
    // which would race the clock edge.

    // fill every word through both ports
    for (int index = 0; index < DEPTH; index += 2) begin
      @(negedge clk);
      a_en = 1'b1; a_wr_en = 1'b1; a_addr = ADDR_BITS'(index); a_wr_data = WIDTH'(draw());
      b_en = index + 1 < DEPTH; b_wr_en = 1'b1; b_addr = ADDR_BITS'(index + 1); b_wr_data = WIDTH'(draw());
    end

    // random traffic on both ports
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      logic [31:0] choice;
      @(negedge clk);
      checking = 1'b1;
      if (a_en && !a_wr_en) a_seen = 1'b1;
      if (b_en && !b_wr_en) b_seen = 1'b1;
      choice = draw();
      a_en = choice[0] | choice[1]; a_wr_en = choice[2] & choice[3]; a_addr = pick_addr(); a_wr_data = WIDTH'(draw());
      b_en = choice[4] | choice[5]; b_wr_en = choice[6] & choice[7]; b_addr = pick_addr(); b_wr_data = WIDTH'(draw());
      if (a_en && b_en && (a_wr_en || b_wr_en) && a_addr == b_addr) collisions++;
    end

    @(negedge clk);
    a_en = 1'b0; b_en = 1'b0;
    repeat (3) @(negedge clk);
    $display("ram_2rw_tb: %0d cycles, %0d same-address accesses with a write, %0d mismatches",
             CYCLES, collisions, errors);
    if (errors == 0 && collisions > 0) $display("ram_2rw_tb: PASS");
    else $display("ram_2rw_tb: FAIL");
    $finish;
  end

endmodule
