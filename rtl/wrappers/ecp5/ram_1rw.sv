// Single-port RAM, prototype implementation, inferred block RAM
module ram_1rw #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 en,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [WIDTH-1:0]     rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk)
    if (en) begin
      if (wr_en) mem[addr] <= wr_data;
      else       rd_data   <= mem[addr];
    end

endmodule
