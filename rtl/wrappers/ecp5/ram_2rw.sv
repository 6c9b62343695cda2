// True dual-port RAM, prototype implementation on DP16KD
module ram_2rw #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024,
  // 1 when the user never accesses one word from both ports in one cycle
  // while either port writes it. The wrapper then adds no collision logic,
  // and a port's read data holds from its read until its next read.
  parameter bit COLLISION_FREE = 1'b0,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 a_en,
  input  logic                 a_wr_en,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_wr_data,
  output logic [WIDTH-1:0]     a_rd_data,
  input  logic                 b_en,
  input  logic                 b_wr_en,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_wr_data,
  output logic [WIDTH-1:0]     b_rd_data
);

  // Yosys 0.69 does not map this memory to true dual-port blocks, because
  // its block library gives no result for a read of a word that the other
  // port writes in the same cycle, which the behavioural model defines. The
  // blocks are placed here instead, and that collision is resolved in fabric.

  // block shape, the widest port that holds DEPTH words
  localparam int SLICE  = DEPTH <= 1024 ? 18 : DEPTH <= 2048 ? 9 : DEPTH <= 4096 ? 4 : DEPTH <= 8192 ? 2 : 1;
  localparam int SHIFT  = DEPTH <= 1024 ? 4 : DEPTH <= 2048 ? 3 : DEPTH <= 4096 ? 2 : DEPTH <= 8192 ? 1 : 0;
  localparam int BLOCKS = (WIDTH + SLICE - 1) / SLICE;
  localparam int PADDED = BLOCKS * SLICE;

  if (DEPTH > 16384) begin : g_too_deep
    $error("ram_2rw: DEPTH above 16384 needs address decoding, which is not built");
  end

  // collisions
  logic same_addr;
  logic a_write, b_write;
  logic a_read, b_read;

  assign same_addr = a_addr == b_addr;
  assign b_write   = b_en && b_wr_en;
  assign b_read    = b_en && !b_wr_en;
  assign a_read    = a_en && !a_wr_en;

  // Drop the port A write when both ports write one address, so that port B
  // wins as in the model. The block would otherwise leave the word undefined.
  assign a_write = a_en && a_wr_en && !(!COLLISION_FREE && b_write && same_addr);

  // Both ports use READBEFOREWRITE, so a writing port returns the old word.
  // A read that meets a write of the other port takes that old word, and a
  // port that wrote or was idle repeats its last read, as the model does.
  logic a_take_own, a_take_other, b_take_own, b_take_other;

  always_ff @(posedge clk) begin
    a_take_own   <= a_read && !(b_write && same_addr);
    a_take_other <= a_read && b_write && same_addr;
    b_take_own   <= b_read && !(a_write && same_addr);
    b_take_other <= b_read && a_write && same_addr;
  end

  // blocks, whose unused data bits are left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]       a_block_addr, b_block_addr;
  logic [PADDED-1:0] a_padded_in, b_padded_in;
  logic [PADDED-1:0] a_padded_out, b_padded_out;

  // At width 18 the two lowest address bits are byte write enables.
  always_comb begin
    a_block_addr = 14'(a_addr) << SHIFT;
    b_block_addr = 14'(b_addr) << SHIFT;
    if (SLICE == 18) begin
      a_block_addr[1:0] = 2'b11;
      b_block_addr[1:0] = 2'b11;
    end
  end

  assign a_padded_in = PADDED'(a_wr_data);
  assign b_padded_in = PADDED'(b_wr_data);

  // idle port A when its write is dropped
  logic a_enable;

  assign a_enable = a_read || a_write;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] a_block_in, b_block_in;
    logic [17:0] a_block_out, b_block_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign a_block_in = 18'(a_padded_in[block * SLICE +: SLICE]);
    assign b_block_in = 18'(b_padded_in[block * SLICE +: SLICE]);

    DP16KD #(
      .DATA_WIDTH_A        (SLICE),
      .DATA_WIDTH_B        (SLICE),
      .REGMODE_A           ("NOREG"),
      .REGMODE_B           ("NOREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         (COLLISION_FREE ? "NORMAL" : "READBEFOREWRITE"),
      .WRITEMODE_B         (COLLISION_FREE ? "NORMAL" : "READBEFOREWRITE"),
      .GSR                 ("AUTO")
    ) u_ram (
      .CLKA(clk), .CEA(a_enable), .OCEA(1'b1), .WEA(a_write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA0(a_block_addr[0]), .ADA1(a_block_addr[1]), .ADA2(a_block_addr[2]), .ADA3(a_block_addr[3]),
      .ADA4(a_block_addr[4]), .ADA5(a_block_addr[5]), .ADA6(a_block_addr[6]), .ADA7(a_block_addr[7]),
      .ADA8(a_block_addr[8]), .ADA9(a_block_addr[9]), .ADA10(a_block_addr[10]), .ADA11(a_block_addr[11]),
      .ADA12(a_block_addr[12]), .ADA13(a_block_addr[13]),
      .DIA0(a_block_in[0]), .DIA1(a_block_in[1]), .DIA2(a_block_in[2]), .DIA3(a_block_in[3]),
      .DIA4(a_block_in[4]), .DIA5(a_block_in[5]), .DIA6(a_block_in[6]), .DIA7(a_block_in[7]),
      .DIA8(a_block_in[8]), .DIA9(a_block_in[9]), .DIA10(a_block_in[10]), .DIA11(a_block_in[11]),
      .DIA12(a_block_in[12]), .DIA13(a_block_in[13]), .DIA14(a_block_in[14]), .DIA15(a_block_in[15]),
      .DIA16(a_block_in[16]), .DIA17(a_block_in[17]),
      .DOA0(a_block_out[0]), .DOA1(a_block_out[1]), .DOA2(a_block_out[2]), .DOA3(a_block_out[3]),
      .DOA4(a_block_out[4]), .DOA5(a_block_out[5]), .DOA6(a_block_out[6]), .DOA7(a_block_out[7]),
      .DOA8(a_block_out[8]), .DOA9(a_block_out[9]), .DOA10(a_block_out[10]), .DOA11(a_block_out[11]),
      .DOA12(a_block_out[12]), .DOA13(a_block_out[13]), .DOA14(a_block_out[14]), .DOA15(a_block_out[15]),
      .DOA16(a_block_out[16]), .DOA17(a_block_out[17]),

      .CLKB(clk), .CEB(b_en), .OCEB(1'b1), .WEB(b_write), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB0(b_block_addr[0]), .ADB1(b_block_addr[1]), .ADB2(b_block_addr[2]), .ADB3(b_block_addr[3]),
      .ADB4(b_block_addr[4]), .ADB5(b_block_addr[5]), .ADB6(b_block_addr[6]), .ADB7(b_block_addr[7]),
      .ADB8(b_block_addr[8]), .ADB9(b_block_addr[9]), .ADB10(b_block_addr[10]), .ADB11(b_block_addr[11]),
      .ADB12(b_block_addr[12]), .ADB13(b_block_addr[13]),
      .DIB0(b_block_in[0]), .DIB1(b_block_in[1]), .DIB2(b_block_in[2]), .DIB3(b_block_in[3]),
      .DIB4(b_block_in[4]), .DIB5(b_block_in[5]), .DIB6(b_block_in[6]), .DIB7(b_block_in[7]),
      .DIB8(b_block_in[8]), .DIB9(b_block_in[9]), .DIB10(b_block_in[10]), .DIB11(b_block_in[11]),
      .DIB12(b_block_in[12]), .DIB13(b_block_in[13]), .DIB14(b_block_in[14]), .DIB15(b_block_in[15]),
      .DIB16(b_block_in[16]), .DIB17(b_block_in[17]),
      .DOB0(b_block_out[0]), .DOB1(b_block_out[1]), .DOB2(b_block_out[2]), .DOB3(b_block_out[3]),
      .DOB4(b_block_out[4]), .DOB5(b_block_out[5]), .DOB6(b_block_out[6]), .DOB7(b_block_out[7]),
      .DOB8(b_block_out[8]), .DOB9(b_block_out[9]), .DOB10(b_block_out[10]), .DOB11(b_block_out[11]),
      .DOB12(b_block_out[12]), .DOB13(b_block_out[13]), .DOB14(b_block_out[14]), .DOB15(b_block_out[15]),
      .DOB16(b_block_out[16]), .DOB17(b_block_out[17])
    );

    assign a_padded_out[block * SLICE +: SLICE] = a_block_out[SLICE-1:0];
    assign b_padded_out[block * SLICE +: SLICE] = b_block_out[SLICE-1:0];
  end

  // Read data. Without collisions the blocks' outputs are the read data, as
  // WRITEMODE NORMAL keeps a port's output through its writes.
  logic [WIDTH-1:0] a_last, b_last;

  always_comb begin
    if (COLLISION_FREE) begin
      a_rd_data = a_padded_out[WIDTH-1:0];
      b_rd_data = b_padded_out[WIDTH-1:0];
    end else begin
      a_rd_data = a_last;
      if (a_take_own)   a_rd_data = a_padded_out[WIDTH-1:0];
      if (a_take_other) a_rd_data = b_padded_out[WIDTH-1:0];
      b_rd_data = b_last;
      if (b_take_own)   b_rd_data = b_padded_out[WIDTH-1:0];
      if (b_take_other) b_rd_data = a_padded_out[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    a_last <= a_rd_data;
    b_last <= b_rd_data;
  end

`ifndef SYNTHESIS
  // the promise of COLLISION_FREE, checked in every simulation
  always @(posedge clk)
    if (COLLISION_FREE && a_en && b_en && (a_wr_en || b_wr_en) && same_addr)
      $error("ram_2rw: both ports access word %0d in one cycle with a write, against COLLISION_FREE", a_addr);
`endif

endmodule

`ifdef SYNTHESIS
// Block RAM interface for read_slang, which does not see the parameters of
// the cell library's blackbox. Simulation takes the model in its place.
(* blackbox *)
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";
endmodule
`endif
