// Sensor link and eject I/O cells
module link_io (
  input  logic       clk_link,
  input  logic [1:0] link_data,
  input  logic       link_frame,
  output logic [1:0] link_data_rise,
  output logic [1:0] link_data_fall,
  output logic       link_frame_rise,
  output logic       link_frame_fall,

  input  logic       eject_clk,
  input  logic       eject_phase,
  input  logic       eject_data,
  input  logic       rst_core_n,
  output logic       eject
);

  // capture both edges of each data pair
  for (genvar pair = 0; pair < 2; pair++) begin : data_capture
    IDDRX1F data_ddr (
      .D    (link_data[pair]),
      .SCLK (clk_link),
      .RST  (1'b0),
      .Q0   (link_data_rise[pair]),
      .Q1   (link_data_fall[pair])
    );
  end

  // capture both edges of the frame pair
  IDDRX1F frame_ddr (
    .D    (link_frame),
    .SCLK (clk_link),
    .RST  (1'b0),
    .Q0   (link_frame_rise),
    .Q1   (link_frame_fall)
  );

  // register the eject line in the pad, low in reset
  OFS1P3DX eject_reg (
    .D    (eject_data),
    .SP   (eject_phase),
    .SCLK (eject_clk),
    .CD   (~rst_core_n),
    .Q    (eject)
  );

endmodule
