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
  input  logic       clk_eth_tx,

  output logic       rst_link_n,
  output logic       rst_core_n,
  output logic       rst_mem_n,
  output logic       eth_rx_reset_async,
  output logic       eth_tx_reset_async
);

  // Debounce the button on the internal oscillator, which runs before and without any PLL lock.
  // The button state changes only after the pin has held the other level for STABLE_CYCLES.
  localparam int STABLE_CYCLES = 16384;

  logic                             clk_button;
  logic [1:0]                       button_sync = 2'b11;
  logic [$clog2(STABLE_CYCLES)-1:0] stable_count = '0;
  logic                             button = 1'b0;
  logic                             pressed;

  OSCG #(.DIV(128)) button_clock (.OSC(clk_button));

  assign pressed = !button_sync[1];

  always_ff @(posedge clk_button) begin
    button_sync <= {button_sync[0], reset_button_n};
    if (pressed == button) begin
      stable_count <= '0;
    end else if (stable_count == $bits(stable_count)'(STABLE_CYCLES - 1)) begin
      button       <= pressed;
      stable_count <= '0;
    end else begin
      stable_count <= stable_count + 1'b1;
    end
  end

  // The PLL lock outputs are asynchronous inputs. Each reaches its synchronizers through one
  // inverter and is never combined with another source before them.
  logic unlocked_ur;
  logic unlocked_ul;
  logic unlocked_ll;

  assign unlocked_ur = ~locked_ur;
  assign unlocked_ul = ~locked_ul;
  assign unlocked_ll = ~locked_ll;

  // release each reset in its own domain, one synchronizer per source
  reset_sync #(.SOURCES(4)) link_sync (
    .clk(clk_link), .reset_async({button, unlocked_ll, link_hold_reset, domain_reset[0]}), .rst_n(rst_link_n), .pending()
  );
  reset_sync #(.SOURCES(3)) core_sync (
    .clk(clk_core), .reset_async({button, unlocked_ur, domain_reset[1]}), .rst_n(rst_core_n), .pending()
  );
  reset_sync #(.SOURCES(3)) mem_sync (
    .clk(clk_mem), .reset_async({button, unlocked_ur, domain_reset[2]}), .rst_n(rst_mem_n), .pending()
  );

  // Hand the Ethernet resets to the host port as registers of the transmit domain, so that its
  // receive and core-side synchronizers see one register each and no logic.
  logic eth_tx_n;
  logic eth_rx_n;

  reset_sync #(.SOURCES(3)) eth_tx_sync (
    .clk(clk_eth_tx), .reset_async({button, unlocked_ul, domain_reset[4]}), .rst_n(eth_tx_n), .pending()
  );
  reset_sync #(.SOURCES(2)) eth_rx_sync (
    .clk(clk_eth_tx), .reset_async({button, domain_reset[3]}), .rst_n(eth_rx_n), .pending()
  );

  always_ff @(posedge clk_eth_tx or negedge eth_tx_n)
    if (!eth_tx_n) eth_tx_reset_async <= 1'b1;
    else           eth_tx_reset_async <= 1'b0;

  always_ff @(posedge clk_eth_tx or negedge eth_rx_n)
    if (!eth_rx_n) eth_rx_reset_async <= 1'b1;
    else           eth_rx_reset_async <= 1'b0;

endmodule
