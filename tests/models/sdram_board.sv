// SDRAM data bus on the board
`timescale 1ns / 1ps
module sdram_board #(
  parameter realtime DELAY = 5.5
) (
  inout  wire  [31:0] fpga_dq,
  inout  wire  [31:0] part_dq,
  input  logic        fpga_drives,
  input  logic [31:0] part_value,
  input  logic [3:0]  part_enable
);

  // The pad cell models have no delay, so the part's read data is returned
  // DELAY late, the clock to pad (4.5 ns) and two flights (0.5 ns each) of
  // the SDRAM timing budget. Every output has that delay, so the part sees
  // its commands and write data as before. Without it the controller takes
  // each read word after the part has let go of it, which shows only at the
  // last word of a column run.
  logic [31:0] return_data = '0;
  logic [3:0]  return_enable = '0;

  // take the delayed values when they land, each holds for a memory cycle
  always @(part_value) return_data <= #(DELAY) part_value;
  always @(part_enable) return_enable <= #(DELAY) part_enable;

  assign part_dq = fpga_drives ? fpga_dq : 32'bz;

  for (genvar b = 0; b < 4; b++) begin : g_return
    assign fpga_dq[8*b +: 8] = return_enable[b] ? return_data[8*b +: 8] : 8'bz;
  end

endmodule
