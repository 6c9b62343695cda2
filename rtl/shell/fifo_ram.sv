// FIFO block RAM with output register
module fifo_ram #(
  parameter int WIDTH = 144,
  parameter int DEPTH = 512,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_clk,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  input  logic                 out_en,
  output logic [WIDTH-1:0]     rd_data
);

  // Yosys 0.69 does not place a read register in the block's output
  // register, so the blocks are instantiated here with REGMODE OUTREG. Port A
  // writes on wr_clk and port B reads on rd_clk. The read lands in the block's
  // latch when rd_en is high and moves to rd_data when out_en is high.

  // block shape, the widest port that holds DEPTH words
  localparam int SLICE  = DEPTH <= 1024 ? 18 : DEPTH <= 2048 ? 9 : DEPTH <= 4096 ? 4 : DEPTH <= 8192 ? 2 : 1;
  localparam int SHIFT  = DEPTH <= 1024 ? 4 : DEPTH <= 2048 ? 3 : DEPTH <= 4096 ? 2 : DEPTH <= 8192 ? 1 : 0;
  localparam int BLOCKS = (WIDTH + SLICE - 1) / SLICE;
  localparam int PADDED = BLOCKS * SLICE;

  if (DEPTH > 16384) begin : g_too_deep
    $error("fifo_ram: DEPTH above 16384 needs address decoding, which is not built");
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]       write_address, read_address;
  logic [PADDED-1:0] padded_in, padded_out;

  // At width 18 the two lowest address bits are byte write enables.
  always_comb begin
    write_address = 14'(wr_addr) << SHIFT;
    read_address  = 14'(rd_addr) << SHIFT;
    if (SLICE == 18) begin
      write_address[1:0] = 2'b11;
      read_address[1:0]  = 2'b11;
    end
  end

  assign padded_in = PADDED'(wr_data);

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [17:0] block_in;
    logic [17:0] block_out;
    logic [17:0] port_a_out;
    /* verilator lint_on UNUSEDSIGNAL */

    assign block_in = 18'(padded_in[block * SLICE +: SLICE]);

    DP16KD #(
      .DATA_WIDTH_A        (SLICE),
      .DATA_WIDTH_B        (SLICE),
      .REGMODE_A           ("NOREG"),
      .REGMODE_B           ("OUTREG"),
      .RESETMODE           ("SYNC"),
      .ASYNC_RESET_RELEASE ("SYNC"),
      .CSDECODE_A          ("0b000"),
      .CSDECODE_B          ("0b000"),
      .WRITEMODE_A         ("NORMAL"),
      .WRITEMODE_B         ("NORMAL"),
      .GSR                 ("AUTO")
    ) u_ram (
      .CLKA(wr_clk), .CEA(wr_en), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA0(write_address[0]), .ADA1(write_address[1]), .ADA2(write_address[2]), .ADA3(write_address[3]),
      .ADA4(write_address[4]), .ADA5(write_address[5]), .ADA6(write_address[6]), .ADA7(write_address[7]),
      .ADA8(write_address[8]), .ADA9(write_address[9]), .ADA10(write_address[10]), .ADA11(write_address[11]),
      .ADA12(write_address[12]), .ADA13(write_address[13]),
      .DIA0(block_in[0]), .DIA1(block_in[1]), .DIA2(block_in[2]), .DIA3(block_in[3]),
      .DIA4(block_in[4]), .DIA5(block_in[5]), .DIA6(block_in[6]), .DIA7(block_in[7]),
      .DIA8(block_in[8]), .DIA9(block_in[9]), .DIA10(block_in[10]), .DIA11(block_in[11]),
      .DIA12(block_in[12]), .DIA13(block_in[13]), .DIA14(block_in[14]), .DIA15(block_in[15]),
      .DIA16(block_in[16]), .DIA17(block_in[17]),
      .DOA0(port_a_out[0]), .DOA1(port_a_out[1]), .DOA2(port_a_out[2]), .DOA3(port_a_out[3]),
      .DOA4(port_a_out[4]), .DOA5(port_a_out[5]), .DOA6(port_a_out[6]), .DOA7(port_a_out[7]),
      .DOA8(port_a_out[8]), .DOA9(port_a_out[9]), .DOA10(port_a_out[10]), .DOA11(port_a_out[11]),
      .DOA12(port_a_out[12]), .DOA13(port_a_out[13]), .DOA14(port_a_out[14]), .DOA15(port_a_out[15]),
      .DOA16(port_a_out[16]), .DOA17(port_a_out[17]),

      .CLKB(rd_clk), .CEB(rd_en), .OCEB(out_en), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB0(read_address[0]), .ADB1(read_address[1]), .ADB2(read_address[2]), .ADB3(read_address[3]),
      .ADB4(read_address[4]), .ADB5(read_address[5]), .ADB6(read_address[6]), .ADB7(read_address[7]),
      .ADB8(read_address[8]), .ADB9(read_address[9]), .ADB10(read_address[10]), .ADB11(read_address[11]),
      .ADB12(read_address[12]), .ADB13(read_address[13]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0),
      .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0),
      .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(block_out[0]), .DOB1(block_out[1]), .DOB2(block_out[2]), .DOB3(block_out[3]),
      .DOB4(block_out[4]), .DOB5(block_out[5]), .DOB6(block_out[6]), .DOB7(block_out[7]),
      .DOB8(block_out[8]), .DOB9(block_out[9]), .DOB10(block_out[10]), .DOB11(block_out[11]),
      .DOB12(block_out[12]), .DOB13(block_out[13]), .DOB14(block_out[14]), .DOB15(block_out[15]),
      .DOB16(block_out[16]), .DOB17(block_out[17])
    );

    assign padded_out[block * SLICE +: SLICE] = block_out[SLICE-1:0];
  end

  assign rd_data = padded_out[WIDTH-1:0];

endmodule
