// Levanter prototype top level
module levanter_top #(
  parameter int BAND_WIDTH = 70
) (
  // sensor link
  input  logic        link_clk,
  input  logic [1:0]  link_data,
  input  logic        link_frame,
  output logic        eject,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // board
  input  logic        clk_ref_ur,
  input  logic        clk_ref_ul,
  input  logic        reset_button_n,
  output logic [3:0]  led
);

  // clocks
  logic clk_core;
  logic clk_mem;
  logic clk_mem_shifted;
  logic clk_eth_tx;
  logic clk_eth_tx90;
  logic clk_link;
  logic locked_ur;
  logic locked_ul;
  logic locked_ll;

  clocks clock_gen (
    .clk_ref_ur      (clk_ref_ur),
    .clk_ref_ul      (clk_ref_ul),
    .link_clk_in     (link_clk),
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .clk_mem_shifted (clk_mem_shifted),
    .locked_ur       (locked_ur),
    .clk_eth_tx      (clk_eth_tx),
    .clk_eth_tx90    (clk_eth_tx90),
    .locked_ul       (locked_ul),
    .clk_link        (clk_link),
    .locked_ll       (locked_ll)
  );

  // resets
  logic       rst_link_n;
  logic       rst_core_n;
  logic       rst_mem_n;
  logic       eth_rx_reset_async;
  logic       eth_tx_reset_async;
  logic       link_hold_reset;
  logic [4:0] domain_reset;

  reset_control resets (
    .reset_button_n     (reset_button_n),
    .locked_ur          (locked_ur),
    .locked_ul          (locked_ul),
    .locked_ll          (locked_ll),
    .link_hold_reset    (link_hold_reset),
    .domain_reset       (domain_reset),
    .clk_link           (clk_link),
    .clk_core           (clk_core),
    .clk_mem            (clk_mem),
    .clk_eth_tx         (clk_eth_tx),
    .rst_link_n         (rst_link_n),
    .rst_core_n         (rst_core_n),
    .rst_mem_n          (rst_mem_n),
    .eth_rx_reset_async (eth_rx_reset_async),
    .eth_tx_reset_async (eth_tx_reset_async)
  );

  // link and eject pads
  logic [1:0] link_data_rise;
  logic [1:0] link_data_fall;
  logic       link_frame_rise;
  logic       link_frame_fall;
  logic       eject_clk;
  logic       eject_phase;
  logic       eject_data;

  link_io link_pads (
    .clk_link        (clk_link),
    .link_data       (link_data),
    .link_frame      (link_frame),
    .link_data_rise  (link_data_rise),
    .link_data_fall  (link_data_fall),
    .link_frame_rise (link_frame_rise),
    .link_frame_fall (link_frame_fall),
    .eject_clk       (eject_clk),
    .eject_phase     (eject_phase),
    .eject_data      (eject_data),
    .rst_core_n      (rst_core_n),
    .eject           (eject)
  );

  // read filter
  logic         mem_port_up;
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [23:4]  mem_req_addr;
  logic [4:0]   mem_req_beats;
  logic [127:0] mem_req_wdata;
  logic [15:0]  mem_req_wmask;
  logic         mem_rsp_valid;
  logic [127:0] mem_rsp_rdata;
  logic         reg_req_valid;
  logic         reg_req_ready;
  logic         reg_req_write;
  logic [23:2]  reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         reg_rsp_valid;
  logic [31:0]  reg_rsp_rdata;
  logic [1:0]   reg_rsp_status;
  logic         record_valid;
  logic         record_ready;
  logic [127:0] record_data;

  read_filter #(.BAND_WIDTH (BAND_WIDTH)) filter (
    .clk_link        (clk_link),
    .rst_link_n      (rst_link_n),
    .link_data_rise  (link_data_rise),
    .link_data_fall  (link_data_fall),
    .link_frame_rise (link_frame_rise),
    .link_frame_fall (link_frame_fall),
    .link_pll_locked (locked_ll),
    .link_hold_reset (link_hold_reset),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .mem_port_up     (mem_port_up),
    .mem_req_valid   (mem_req_valid),
    .mem_req_ready   (mem_req_ready),
    .mem_req_write   (mem_req_write),
    .mem_req_addr    (mem_req_addr),
    .mem_req_beats   (mem_req_beats),
    .mem_req_wdata   (mem_req_wdata),
    .mem_req_wmask   (mem_req_wmask),
    .mem_rsp_valid   (mem_rsp_valid),
    .mem_rsp_rdata   (mem_rsp_rdata),
    .reg_req_valid   (reg_req_valid),
    .reg_req_ready   (reg_req_ready),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_rsp_valid   (reg_rsp_valid),
    .reg_rsp_rdata   (reg_rsp_rdata),
    .reg_rsp_status  (reg_rsp_status),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .eject_clk       (eject_clk),
    .eject_phase     (eject_phase),
    .eject_data      (eject_data)
  );

  // memory port crossing and SDRAM
  logic         port_cancel;
  logic         port_open;
  logic         request_valid;
  logic         request_take;
  logic         request_write;
  logic [23:4]  request_addr;
  logic [4:0]   request_beats;
  logic         beat_valid;
  logic         beat_take;
  logic [127:0] beat_data;
  logic [15:0]  beat_mask;
  logic         read_push;
  logic [127:0] read_data;

  memory_bridge bridge (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .mem_port_up   (mem_port_up),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_beats (mem_req_beats),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_wmask (mem_req_wmask),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_rdata (mem_rsp_rdata),
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .port_cancel   (port_cancel),
    .port_open     (port_open),
    .request_valid (request_valid),
    .request_take  (request_take),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_beats (request_beats),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take),
    .beat_data     (beat_data),
    .beat_mask     (beat_mask),
    .read_push     (read_push),
    .read_data     (read_data)
  );

  logic        sdram_cke_next;
  logic [3:0]  sdram_command;
  logic [1:0]  sdram_bank;
  logic [11:0] sdram_address;
  logic [3:0]  sdram_mask;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_drive;
  logic [31:0] sdram_dq_in;

  sdram_controller sdram (
    .clk           (clk_mem),
    .rst_n         (rst_mem_n),
    .port_cancel   (port_cancel),
    .port_open     (port_open),
    .request_valid (request_valid),
    .request_take  (request_take),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_beats (request_beats),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take),
    .beat_data     (beat_data),
    .beat_mask     (beat_mask),
    .read_push     (read_push),
    .read_data     (read_data),
    .cke           (sdram_cke_next),
    .command       (sdram_command),
    .bank          (sdram_bank),
    .address       (sdram_address),
    .dqm           (sdram_mask),
    .dq_out        (sdram_dq_out),
    .dq_drive      (sdram_dq_drive),
    .dq_in         (sdram_dq_in)
  );

  sdram_pads sdram_io (
    .clk_mem         (clk_mem),
    .clk_mem_shifted (clk_mem_shifted),
    .rst_mem_n       (rst_mem_n),
    .cke             (sdram_cke_next),
    .command         (sdram_command),
    .bank            (sdram_bank),
    .address         (sdram_address),
    .dqm             (sdram_mask),
    .dq_out          (sdram_dq_out),
    .dq_drive        (sdram_dq_drive),
    .dq_in           (sdram_dq_in),
    .sdram_clk       (sdram_clk),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq        (sdram_dq)
  );

  // Ethernet host port
  logic mdio_i;
  logic mdio_o;
  logic mdio_oe;

  host_port host (
    .clk_eth_tx         (clk_eth_tx),
    .clk_eth_tx90       (clk_eth_tx90),
    .eth_rx_reset_async (eth_rx_reset_async),
    .eth_tx_reset_async (eth_tx_reset_async),
    .rgmii_rxc          (rgmii_rxc),
    .rgmii_rx_ctl       (rgmii_rx_ctl),
    .rgmii_rxd          (rgmii_rxd),
    .rgmii_txc          (rgmii_txc),
    .rgmii_tx_ctl       (rgmii_tx_ctl),
    .rgmii_txd          (rgmii_txd),
    .mdc                (mdc),
    .mdio_i             (mdio_i),
    .mdio_o             (mdio_o),
    .mdio_oe            (mdio_oe),
    .phy_reset_n        (phy_reset_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .reg_req_valid      (reg_req_valid),
    .reg_req_ready      (reg_req_ready),
    .reg_req_write      (reg_req_write),
    .reg_req_addr       (reg_req_addr),
    .reg_req_wdata      (reg_req_wdata),
    .reg_rsp_valid      (reg_rsp_valid),
    .reg_rsp_rdata      (reg_rsp_rdata),
    .reg_rsp_status     (reg_rsp_status),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_data        (record_data),
    .domain_reset       (domain_reset)
  );

  // MDIO pad
  assign mdio   = mdio_oe ? mdio_o : 1'bz;
  assign mdio_i = mdio;

  // status lights
  logic [24:0] heartbeat;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) heartbeat <= '0;
    else             heartbeat <= heartbeat + 1'b1;

  assign led = {heartbeat[24], rst_link_n, mem_port_up, rst_core_n};

endmodule
