// Dual-clock FIFO with gray-coded pointers
module async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 512,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  input  logic               wr_commit,
  output logic [ADDR_BITS:0] wr_free,

  input  logic               rd_clk,
  input  logic               rd_rst_n,
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data,
  input  logic               rd_take
);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // write side
  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] write_ptr_next;
  logic [ADDR_BITS:0] published_gray;
  logic [ADDR_BITS:0] read_gray_meta;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_gray;

  assign write_ptr_next = write_ptr + (ADDR_BITS+1)'(wr_en);

  // Uncommitted entries count as used, so a request never outgrows the space seen at its start.
  assign wr_free = (ADDR_BITS+1)'(DEPTH) - (write_ptr - from_gray(read_gray_sync));

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      write_ptr      <= '0;
      published_gray <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
    end else begin
      write_ptr      <= write_ptr_next;
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      if (wr_commit)
        published_gray <= to_gray(write_ptr_next);
    end

  // read side
  logic [ADDR_BITS:0] read_ptr;
  logic [ADDR_BITS:0] write_gray_meta;
  logic [ADDR_BITS:0] write_gray_sync;
  logic               ram_valid;
  logic               out_free;
  logic               move;
  logic               fetch;
  logic [WIDTH-1:0]   ram_data;

  assign out_free = !rd_valid || rd_take;
  assign move     = ram_valid && out_free;
  assign fetch    = (read_ptr != from_gray(write_gray_sync)) && (!ram_valid || move);

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      read_ptr        <= '0;
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      ram_valid       <= 1'b0;
      rd_valid        <= 1'b0;
    end else begin
      write_gray_meta <= published_gray;
      write_gray_sync <= write_gray_meta;
      if (fetch) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= to_gray(read_ptr + 1'b1);
      end
      ram_valid <= fetch || (ram_valid && !move);
      rd_valid  <= move || (rd_valid && !rd_take);
    end

  always_ff @(posedge rd_clk)
    if (move) rd_data <= ram_data;

  ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en),
    .wr_addr (write_ptr[ADDR_BITS-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (read_ptr[ADDR_BITS-1:0]),
    .rd_data (ram_data)
  );

endmodule
