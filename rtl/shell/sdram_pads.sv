// SDRAM pad registers
module sdram_pads (
  input  logic        clk_mem,
  input  logic        clk_mem_shifted,
  input  logic        rst_mem_n,

  input  logic        cke,
  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [11:0] address,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_drive,
  output logic [31:0] dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  logic reset;

  assign reset = ~rst_mem_n;

  // forward the shifted clock through an output DDR cell
  ODDRX1F clock_ddr (
    .SCLK (clk_mem_shifted),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sdram_clk)
  );

  // register the command pins, deselected in reset
  OFS1P3BX cs_reg  (.D(command[3]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_cs_n));
  OFS1P3BX ras_reg (.D(command[2]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_ras_n));
  OFS1P3BX cas_reg (.D(command[1]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_cas_n));
  OFS1P3BX we_reg  (.D(command[0]), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(sdram_we_n));
  OFS1P3DX cke_reg (.D(cke),        .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(sdram_cke));

  // register bank and address pins
  for (genvar i = 0; i < 2; i++) begin : bank_pins
    OFS1P3DX bank_reg (.D(bank[i]), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : address_pins
    OFS1P3DX address_reg (.D(address[i]), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : mask_pins
    OFS1P3DX mask_reg (.D(dqm[i]), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(sdram_dqm[i]));
  end

  // register data out, drive enable and data in for each data pin
  for (genvar i = 0; i < 32; i++) begin : data_pins
    logic out_bit;
    logic tristate;
    logic in_bit;

    OFS1P3DX out_reg (.D(dq_out[i]), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(out_bit));
    OFS1P3BX tristate_reg (.D(~dq_drive), .SP(1'b1), .SCLK(clk_mem), .PD(reset), .Q(tristate));
    BB data_buffer (.I(out_bit), .T(tristate), .O(in_bit), .B(sdram_dq[i]));
    IFS1P3DX in_reg (.D(in_bit), .SP(1'b1), .SCLK(clk_mem), .CD(reset), .Q(dq_in[i]));
  end

endmodule
