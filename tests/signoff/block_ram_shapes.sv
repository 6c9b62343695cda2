// Memory shapes of the design, for the block RAM model check
module block_ram_shapes (
  input  logic         clk_a,
  input  logic         clk_b,
  input  logic [255:0] stimulus_a,
  input  logic [63:0]  stimulus_b,
  output logic [393:0] results
);

  // one write port and one read port, as the design uses them
  ram_1r1w #(.WIDTH(16), .DEPTH(4096)) bridge (
    .wr_clk(clk_b), .wr_en(stimulus_b[0]), .wr_addr(stimulus_b[12:1]), .wr_data(stimulus_b[28:13]),
    .rd_clk(clk_a), .rd_en(stimulus_a[0]), .rd_addr(stimulus_a[12:1]), .rd_data(results[15:0])
  );

  // trace banks, whose two ports never meet on one word, as the trace
  // capture uses them: port B's word differs from port A's in bit 0
  ram_2rw #(.WIDTH(36), .DEPTH(1024), .COLLISION_FREE(1'b1)) steps (
    .clk(clk_a),
    .a_en(stimulus_a[1]), .a_wr_en(stimulus_a[48]), .a_addr(stimulus_a[11:2]), .a_wr_data(stimulus_a[47:12]),
    .a_rd_data(results[393:358]),
    .b_en(stimulus_a[49]), .b_wr_en(stimulus_a[50]), .b_addr({stimulus_a[11:3], !stimulus_a[2]}),
    .b_wr_data(stimulus_a[86:51]), .b_rd_data(results[51:16])
  );

  ram_1r1w #(.WIDTH(128), .DEPTH(64)) buffers (
    .wr_clk(clk_a), .wr_en(stimulus_a[59]), .wr_addr(stimulus_a[65:60]), .wr_data(stimulus_a[193:66]),
    .rd_clk(clk_a), .rd_en(stimulus_a[194]), .rd_addr(stimulus_a[200:195]), .rd_data(results[179:52])
  );

  ram_1r1w #(.WIDTH(9), .DEPTH(2048)) staging (
    .wr_clk(clk_a), .wr_en(stimulus_a[201]), .wr_addr(stimulus_a[212:202]), .wr_data(stimulus_a[221:213]),
    .rd_clk(clk_a), .rd_en(stimulus_a[222]), .rd_addr(stimulus_a[233:223]), .rd_data(results[188:180])
  );

  ram_1r1w #(.WIDTH(1), .DEPTH(2048)) actions (
    .wr_clk(clk_a), .wr_en(stimulus_a[234]), .wr_addr(stimulus_a[245:235]), .wr_data(stimulus_a[246]),
    .rd_clk(clk_a), .rd_en(stimulus_a[247]), .rd_addr(stimulus_a[12:2]), .rd_data(results[189])
  );

  ram_1r1w #(.WIDTH(64), .DEPTH(128)) chunks (
    .wr_clk(clk_a), .wr_en(stimulus_a[248]), .wr_addr(stimulus_a[255:249]), .wr_data(stimulus_a[127:64]),
    .rd_clk(clk_a), .rd_en(stimulus_a[2]), .rd_addr(stimulus_a[30:24]), .rd_data(results[253:190])
  );

  // both ports read and write
  ram_2rw #(.WIDTH(10), .DEPTH(2048)) levels (
    .clk(clk_a),
    .a_en(stimulus_a[3]), .a_wr_en(stimulus_a[4]), .a_addr(stimulus_a[140:130]), .a_wr_data(stimulus_a[150:141]),
    .a_rd_data(results[263:254]),
    .b_en(stimulus_a[5]), .b_wr_en(stimulus_a[6]), .b_addr(stimulus_a[161:151]), .b_wr_data(stimulus_a[171:162]),
    .b_rd_data(results[273:264])
  );

  ram_2rw #(.WIDTH(24), .DEPTH(1024)) thresholds (
    .clk(clk_a),
    .a_en(stimulus_a[7]), .a_wr_en(stimulus_a[8]), .a_addr(stimulus_a[181:172]), .a_wr_data(stimulus_a[205:182]),
    .a_rd_data(results[297:274]),
    .b_en(stimulus_a[9]), .b_wr_en(stimulus_a[10]), .b_addr(stimulus_a[184:175]), .b_wr_data(stimulus_a[229:206]),
    .b_rd_data(results[321:298])
  );

  ram_2rw #(.WIDTH(2), .DEPTH(2048)) control (
    .clk(clk_a),
    .a_en(stimulus_a[11]), .a_wr_en(stimulus_a[12]), .a_addr(stimulus_a[240:230]), .a_wr_data(stimulus_a[242:241]),
    .a_rd_data(results[323:322]),
    .b_en(stimulus_a[13]), .b_wr_en(stimulus_a[14]), .b_addr(stimulus_a[237:227]), .b_wr_data(stimulus_a[244:243]),
    .b_rd_data(results[325:324])
  );

  ram_2rw #(.WIDTH(16), .DEPTH(2048)) open_reads (
    .clk(clk_a),
    .a_en(stimulus_a[15]), .a_wr_en(stimulus_a[16]), .a_addr(stimulus_a[27:17]), .a_wr_data(stimulus_a[43:28]),
    .a_rd_data(results[341:326]),
    .b_en(stimulus_a[44]), .b_wr_en(stimulus_a[45]), .b_addr(stimulus_a[25:15]), .b_wr_data(stimulus_a[61:46]),
    .b_rd_data(results[357:342])
  );

endmodule
