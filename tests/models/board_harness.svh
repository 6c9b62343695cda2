// Pins and board of levanter_top

  // pins
  wire        link_clk;
  wire [1:0]  link_data;
  wire        link_frame;
  wire        eject;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  logic       clk_ref_ur = 1'b0;
  logic       clk_ref_ul = 1'b0;
  logic       reset_button_n = 1'b0;
  wire  [3:0] led;

  // the synthesized netlist has its band width built in
`ifdef BOARD_NETLIST
  levanter_top dut (.*);
`else
  levanter_top #(.BAND_WIDTH(BAND_WIDTH)) dut (.*);
`endif

  // board models
  sensor_model sensor (.link_clk, .link_data, .link_frame);

  rgmii_host host (.rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  // The read window is checked against the clock of the SDRAM pad
  // registers. A testbench can put a refresh command on the part's command
  // lines with refresh_override, which costs less than a force on the pins.
  logic refresh_override = 1'b0;

  sdram_model sdram (
    .fpga_clk (dut.clk_mem),
    .clk      (sdram_clk),
    .cke      (sdram_cke),
    .cs_n     (sdram_cs_n & !refresh_override),
    .ras_n    (sdram_ras_n & !refresh_override),
    .cas_n    (sdram_cas_n & !refresh_override),
    .we_n     (sdram_we_n | refresh_override),
    .ba       (sdram_ba),
    .a        (sdram_a),
    .dqm      (sdram_dqm),
    .dq       (sdram_dq)
  );

  eject_decoder ejects (.eject);

  pullup (mdio);

  // board reference clocks, 25 MHz
  always #20 clk_ref_ur = !clk_ref_ur;
  always #20.0005 clk_ref_ul = !clk_ref_ul;
