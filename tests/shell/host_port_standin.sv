// Host port stand-in for shell tests
module host_port (
  input  logic         clk_eth_tx,
  input  logic         clk_eth_tx90,
  input  logic         eth_rx_reset_async,
  input  logic         eth_tx_reset_async,
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic         mdc,
  input  logic         mdio_i,
  output logic         mdio_o,
  output logic         mdio_oe,
  output logic         phy_reset_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         reg_req_valid,
  input  logic         reg_req_ready,
  output logic         reg_req_write,
  output logic [23:2]  reg_req_addr,
  output logic [31:0]  reg_req_wdata,
  input  logic         reg_rsp_valid,
  input  logic [31:0]  reg_rsp_rdata,
  input  logic [1:0]   reg_rsp_status,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [127:0] record_data,
  output logic [4:0]   domain_reset
);

  logic rst_tx_n;
  logic rst_rx_n;

  reset_sync tx_sync (.clk(clk_eth_tx), .reset_async(eth_tx_reset_async), .rst_n(rst_tx_n));
  reset_sync rx_sync (.clk(rgmii_rxc),  .reset_async(eth_rx_reset_async), .rst_n(rst_rx_n));

  // testbench-driven register
  logic [4:0] domain_reset_request = '0;

  always_ff @(posedge clk_eth_tx) domain_reset <= domain_reset_request;

  assign rgmii_txc     = clk_eth_tx90;
  assign rgmii_tx_ctl  = 1'b0;
  assign rgmii_txd     = {rgmii_rxd[3:1], rgmii_rx_ctl & rst_rx_n};
  assign mdc           = 1'b0;
  assign mdio_o        = 1'b0;
  assign mdio_oe       = 1'b0;
  assign phy_reset_n   = rst_tx_n;
  assign reg_req_valid = 1'b0;
  assign reg_req_write = 1'b0;
  assign reg_req_addr  = '0;
  assign reg_req_wdata = '0;
  assign record_ready  = rst_core_n;

endmodule
