// Dual-clock FIFO with frame commit and discard
module eth_async_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH_BITS = 12,
  parameter bit REFILL_ON_POP = 1'b1
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  wr_commit,
  input  logic                  wr_discard,
  output logic [DEPTH_BITS:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_pop,
  output logic [DEPTH_BITS:0]   rd_written
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit as the parity of the bits above it. The usual chain from the top bit
  // down maps to one LUT level per bit.
  function automatic logic [DEPTH_BITS:0] from_gray(input logic [DEPTH_BITS:0] value);
    logic [DEPTH_BITS:0] result;
    for (int i = 0; i <= DEPTH_BITS; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  // write side
  logic [DEPTH_BITS:0] write_ptr;
  logic [DEPTH_BITS:0] write_next;
  logic [DEPTH_BITS:0] write_target;
  logic [DEPTH_BITS:0] committed;
  logic [DEPTH_BITS:0] write_gray;
  logic [DEPTH_BITS:0] read_gray;
  logic [DEPTH_BITS:0] read_gray_seen;
  logic [DEPTH_BITS:0] read_seen;

  assign write_next   = write_ptr + (DEPTH_BITS+1)'(wr_en);
  assign write_target = wr_discard ? committed : write_next;

  // Uncommitted entries count as used, so a frame never outgrows the space seen at its start.
  // The free count is a flop that takes this cycle's write at once and sees reads late.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      write_ptr  <= '0;
      committed  <= '0;
      write_gray <= '0;
      read_seen  <= '0;
      wr_free    <= (DEPTH_BITS+1)'(DEPTH);
    end else begin
      write_ptr <= write_target;
      read_seen <= from_gray(read_gray_seen);
      wr_free   <= (DEPTH_BITS+1)'(DEPTH) - (write_target - read_seen);
      if (wr_commit && !wr_discard) begin
        committed  <= write_next;
        write_gray <= to_gray(write_next);
      end
    end

  eth_sync #(.WIDTH(DEPTH_BITS+1)) read_ptr_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .in(read_gray), .out(read_gray_seen)
  );

  // read side, block RAM output then an output register
  logic [DEPTH_BITS:0] read_ptr;
  logic [DEPTH_BITS:0] read_next;
  logic [DEPTH_BITS:0] write_gray_seen;
  logic                filled;
  logic                ram_valid;
  logic [WIDTH-1:0]    ram_data;
  logic                move;
  logic                fetch;

  // Without REFILL_ON_POP the block RAM is refilled from registered state only, which keeps
  // the consumer's pop logic off the RAM enables but allows two pops in three cycles.
  assign move = ram_valid && (!rd_valid || rd_pop);

  if (REFILL_ON_POP) begin : g_refill_on_pop
    assign fetch = filled && (!ram_valid || move);
  end else begin : g_refill_registered
    assign fetch = filled && (!ram_valid || !rd_valid);
  end

  // Decode the pointer in its own stage and keep the empty test in a flop, worked out for
  // either outcome of this cycle's fetch.
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      read_ptr   <= '0;
      read_next  <= (DEPTH_BITS+1)'(1);
      read_gray  <= '0;
      filled     <= 1'b0;
      ram_valid  <= 1'b0;
      rd_valid   <= 1'b0;
      rd_written <= '0;
    end else begin
      rd_written <= from_gray(write_gray_seen);
      filled     <= fetch ? read_next != rd_written : read_ptr != rd_written;
      if (fetch) begin
        read_ptr  <= read_next;
        read_next <= read_next + 1'b1;
        read_gray <= to_gray(read_next);
      end
      ram_valid <= fetch || (ram_valid && !move);
      rd_valid  <= move || (rd_valid && !rd_pop);
    end

  always_ff @(posedge rd_clk)
    if (move) rd_data <= ram_data;

  eth_sync #(.WIDTH(DEPTH_BITS+1)) write_ptr_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .in(write_gray), .out(write_gray_seen)
  );

  ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en && !wr_discard),
    .wr_addr (write_ptr[DEPTH_BITS-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (read_ptr[DEPTH_BITS-1:0]),
    .rd_data (ram_data)
  );

endmodule
