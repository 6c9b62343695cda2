// True dual-port RAM, behavioural ASIC model
module ram_2rw #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024,
  // 1 when the user never accesses one word from both ports in one cycle
  // while either port writes it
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

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (a_en) begin
      if (a_wr_en) mem[a_addr] <= a_wr_data;
      else         a_rd_data   <= mem[a_addr];
    end
    if (b_en) begin
      if (b_wr_en) mem[b_addr] <= b_wr_data;
      else         b_rd_data   <= mem[b_addr];
    end
  end

`ifndef SYNTHESIS
  // the promise of COLLISION_FREE, checked in every simulation
  always @(posedge clk)
    if (COLLISION_FREE && a_en && b_en && (a_wr_en || b_wr_en) && a_addr == b_addr)
      $error("ram_2rw: both ports access word %0d in one cycle with a write, against COLLISION_FREE", a_addr);
`endif

endmodule
