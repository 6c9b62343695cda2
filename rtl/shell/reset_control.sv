// Shell reset control
module reset_control (
  input  logic       reset_button_n,
  input  logic       locked_ur,
  input  logic       locked_ul,
  input  logic       locked_ll,
  input  logic       link_hold_reset,
  input  logic [4:0] domain_reset,

  input  logic       clk_link,
  input  logic       clk_core,
  input  logic       clk_mem,

  output logic       rst_link_n,
  output logic       rst_core_n,
  output logic       rst_mem_n,
  output logic       eth_rx_reset_async,
  output logic       eth_tx_reset_async
);

  logic button;

  assign button = ~reset_button_n;

  // collect the sources of each domain
  logic link_reset_async;
  logic core_reset_async;
  logic mem_reset_async;

  assign link_reset_async   = button | ~locked_ll | link_hold_reset | domain_reset[0];
  assign core_reset_async   = button | ~locked_ur | domain_reset[1];
  assign mem_reset_async    = button | ~locked_ur | domain_reset[2];
  assign eth_rx_reset_async = button | domain_reset[3];
  assign eth_tx_reset_async = button | ~locked_ul | domain_reset[4];

  // release each reset in its own domain
  reset_sync link_sync (.clk(clk_link), .reset_async(link_reset_async), .rst_n(rst_link_n));
  reset_sync core_sync (.clk(clk_core), .reset_async(core_reset_async), .rst_n(rst_core_n));
  reset_sync mem_sync  (.clk(clk_mem),  .reset_async(mem_reset_async),  .rst_n(rst_mem_n));

endmodule
