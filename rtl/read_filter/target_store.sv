// Target window and threshold store
module target_store (
  input  logic        clk,
  input  logic        rst_n,

  // lane 0
  input  logic        ref_rd_en_0,
  input  logic [10:0] ref_rd_addr_0,
  output logic [79:0] ref_rd_data_0,
  input  logic        thr_rd_en_0,
  input  logic [9:0]  thr_rd_addr_0,
  output logic [23:0] thr_rd_data_0,

  // lane 1
  input  logic        ref_rd_en_1,
  input  logic [10:0] ref_rd_addr_1,
  output logic [79:0] ref_rd_data_1,
  input  logic        thr_rd_en_1,
  input  logic [9:0]  thr_rd_addr_1,
  output logic [23:0] thr_rd_data_1,

  // host writes
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic        wr_threshold,
  input  logic        wr_bank,
  input  logic [12:0] wr_index,
  input  logic [23:0] wr_data
);

  // Host writes borrow the lane 1 port of the array they address, so they wait
  // only for a cycle in which lane 1 leaves that port idle.
  logic level_write;
  logic threshold_write;

  assign wr_ready        = rst_n && (wr_threshold ? !thr_rd_en_1 : !ref_rd_en_1);
  assign level_write     = wr_valid && wr_ready && !wr_threshold;
  assign threshold_write = wr_valid && wr_ready && wr_threshold;

  // level j of a target sits in column j mod 8, row j / 8
  logic [10:0] level_write_addr;
  logic [2:0]  level_write_column;

  assign level_write_addr   = {wr_bank, wr_index[12:9], wr_index[8:3]};
  assign level_write_column = wr_index[2:0];

  // Lanes read only bound banks. Host writes go only to a bank that is
  // neither active nor bound, and a write is done before the register bus
  // takes its next access, so no commit can make the bank active, and no
  // read can bind it, before the write. No lane reads a word being written,
  // and the two ports of each array never meet on one word.

  // level columns
  logic [79:0] ref_ram_0;
  logic [79:0] ref_ram_1;

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic write_here;

    assign write_here = level_write && level_write_column == 3'(column);

    ram_2rw #(.WIDTH(10), .DEPTH(2048), .COLLISION_FREE(1'b1)) u_levels (
      .clk       (clk),
      .a_en      (ref_rd_en_0),
      .a_wr_en   (1'b0),
      .a_addr    (ref_rd_addr_0),
      .a_wr_data (10'd0),
      .a_rd_data (ref_ram_0[10*column +: 10]),
      .b_en      (ref_rd_en_1 || write_here),
      .b_wr_en   (write_here),
      .b_addr    (write_here ? level_write_addr : ref_rd_addr_1),
      .b_wr_data (wr_data[9:0]),
      .b_rd_data (ref_ram_1[10*column +: 10])
    );
  end

  // thresholds, bank in the top address bit
  logic [23:0] thr_ram_0;
  logic [23:0] thr_ram_1;

  ram_2rw #(.WIDTH(24), .DEPTH(1024), .COLLISION_FREE(1'b1)) u_thresholds (
    .clk       (clk),
    .a_en      (thr_rd_en_0),
    .a_wr_en   (1'b0),
    .a_addr    (thr_rd_addr_0),
    .a_wr_data (24'd0),
    .a_rd_data (thr_ram_0),
    .b_en      (thr_rd_en_1 || threshold_write),
    .b_wr_en   (threshold_write),
    .b_addr    (threshold_write ? {wr_bank, wr_index[8:0]} : thr_rd_addr_1),
    .b_wr_data (wr_data),
    .b_rd_data (thr_ram_1)
  );

  // register the read data, two cycles after the enable
  logic ref_pending_0, ref_pending_1, thr_pending_0, thr_pending_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_pending_0 <= 1'b0;
      ref_pending_1 <= 1'b0;
      thr_pending_0 <= 1'b0;
      thr_pending_1 <= 1'b0;
      ref_rd_data_0 <= '0;
      ref_rd_data_1 <= '0;
      thr_rd_data_0 <= '0;
      thr_rd_data_1 <= '0;
    end else begin
      ref_pending_0 <= ref_rd_en_0;
      ref_pending_1 <= ref_rd_en_1;
      thr_pending_0 <= thr_rd_en_0;
      thr_pending_1 <= thr_rd_en_1;
      if (ref_pending_0) ref_rd_data_0 <= ref_ram_0;
      if (ref_pending_1) ref_rd_data_1 <= ref_ram_1;
      if (thr_pending_0) thr_rd_data_0 <= thr_ram_0;
      if (thr_pending_1) thr_rd_data_1 <= thr_ram_1;
    end
  end

endmodule
