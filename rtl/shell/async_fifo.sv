// Dual-clock FIFO with gray-coded pointers
module async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 512,
  parameter bit OUTPUT_REGISTER = 1'b1,
  parameter bit REFILL_ON_TAKE = 1'b1,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  input  logic               wr_commit,
  input  logic               wr_discard,
  output logic [ADDR_BITS:0] wr_free,

  input  logic               rd_clk,
  input  logic               rd_rst_n,
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data,
  input  logic               rd_take,
  output logic [ADDR_BITS:0] rd_written
);

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Decode each bit as the parity of the bits above it. The usual chain from the top bit
  // down maps to one LUT level per bit.
  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    for (int i = 0; i <= ADDR_BITS; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  // write side
  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] write_ptr_next;
  logic [ADDR_BITS:0] write_target;
  logic [ADDR_BITS:0] committed;
  logic [ADDR_BITS:0] published_gray;
  logic [ADDR_BITS:0] read_gray_meta;
  logic [ADDR_BITS:0] read_gray_sync;
  logic [ADDR_BITS:0] read_seen;
  logic [ADDR_BITS:0] read_gray;

  assign write_ptr_next = write_ptr + (ADDR_BITS+1)'(wr_en);
  assign write_target   = wr_discard ? committed : write_ptr_next;

  // Uncommitted entries count as used, so a request never outgrows the space seen at its start.
  // The free count is a flop that takes this cycle's write at once and sees reads late. A
  // discard drops every entry since the last commit, together with a write in its own cycle.
  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      write_ptr      <= '0;
      committed      <= '0;
      published_gray <= '0;
      read_gray_meta <= '0;
      read_gray_sync <= '0;
      read_seen      <= '0;
      wr_free        <= (ADDR_BITS+1)'(DEPTH);
    end else begin
      write_ptr      <= write_target;
      read_gray_meta <= read_gray;
      read_gray_sync <= read_gray_meta;
      read_seen      <= from_gray(read_gray_sync);
      wr_free        <= (ADDR_BITS+1)'(DEPTH) - (write_target - read_seen);
      if (wr_commit && !wr_discard) begin
        committed      <= write_ptr_next;
        published_gray <= to_gray(write_ptr_next);
      end
    end

  // read side
  logic [ADDR_BITS:0] read_ptr;
  logic [ADDR_BITS:0] read_next;
  logic [ADDR_BITS:0] write_gray_meta;
  logic [ADDR_BITS:0] write_gray_sync;
  logic               filled;
  logic               ram_valid;
  logic               last_valid;
  logic               move;
  logic               drain;
  logic               advance;
  logic               ram_drain;
  logic               fetch;
  logic [WIDTH-1:0]   ram_data;

  // Words pass the RAM read, the RAM output register where there is one, and rd_data.
  // Without REFILL_ON_TAKE a stage refills only when flops say that the stage after it moves,
  // which keeps rd_take off the RAM enables but allows two takes in three cycles.
  assign move  = last_valid && (!rd_valid || rd_take);
  assign drain = REFILL_ON_TAKE ? move : last_valid && !rd_valid;
  assign fetch = filled && (!ram_valid || ram_drain);

  // Keep the empty test in a flop, worked out for either outcome of this cycle's fetch.
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      read_ptr        <= '0;
      read_next       <= (ADDR_BITS+1)'(1);
      read_gray       <= '0;
      write_gray_meta <= '0;
      write_gray_sync <= '0;
      rd_written      <= '0;
      filled          <= 1'b0;
      ram_valid       <= 1'b0;
      rd_valid        <= 1'b0;
    end else begin
      write_gray_meta <= published_gray;
      write_gray_sync <= write_gray_meta;
      rd_written      <= from_gray(write_gray_sync);
      filled          <= fetch ? read_next != rd_written : read_ptr != rd_written;
      if (fetch) begin
        read_ptr  <= read_next;
        read_next <= read_next + 1'b1;
        read_gray <= to_gray(read_next);
      end
      ram_valid <= fetch || (ram_valid && !advance);
      rd_valid  <= move || (rd_valid && !rd_take);
    end

  always_ff @(posedge rd_clk)
    if (move) rd_data <= ram_data;

  if (OUTPUT_REGISTER) begin : g_output_register
    logic out_valid;

    assign advance    = ram_valid && (!out_valid || drain);
    assign ram_drain  = advance;
    assign last_valid = out_valid;

    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n) out_valid <= 1'b0;
      else           out_valid <= advance || (out_valid && !move);

    fifo_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
      .wr_clk  (wr_clk),
      .wr_en   (wr_en && !wr_discard),
      .wr_addr (write_ptr[ADDR_BITS-1:0]),
      .wr_data (wr_data),
      .rd_clk  (rd_clk),
      .rd_en   (fetch),
      .rd_addr (read_ptr[ADDR_BITS-1:0]),
      .out_en  (advance),
      .rd_data (ram_data)
    );
  end else begin : g_ram_output
    assign advance    = move;
    assign ram_drain  = drain;
    assign last_valid = ram_valid;

    ram_1r1w #(.WIDTH(WIDTH), .DEPTH(DEPTH)) storage (
      .wr_clk  (wr_clk),
      .wr_en   (wr_en && !wr_discard),
      .wr_addr (write_ptr[ADDR_BITS-1:0]),
      .wr_data (wr_data),
      .rd_clk  (rd_clk),
      .rd_en   (fetch),
      .rd_addr (read_ptr[ADDR_BITS-1:0]),
      .rd_data (ram_data)
    );
  end

endmodule
