// RGMII transmit pads
module eth_rgmii_tx #(
  parameter bit SHIFTED_CLOCK = 1'b1
) (
  input  logic       clk_eth_tx,
  input  logic       clk_eth_tx90,
  input  logic       tx_en,
  input  logic [7:0] tx_data,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  for (genvar i = 0; i < 4; i++) begin : g_data
    ODDRX1F data_ddr (
      .SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i+4]), .Q(rgmii_txd[i])
    );
  end

  // TX_ER is never sent, so the falling-edge bit repeats TX_EN
  ODDRX1F ctl_ddr (
    .SCLK(clk_eth_tx), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl)
  );

  // With SHIFTED_CLOCK, TXC comes from the 90 degree PLL output and the PHY's own TX delay
  // must be off. Without it, TXC is edge-aligned and the PHY must add the delay.
  if (SHIFTED_CLOCK) begin : g_shifted
    ODDRX1F clock_ddr (
      .SCLK(clk_eth_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
    );
  end else begin : g_aligned
    ODDRX1F clock_ddr (
      .SCLK(clk_eth_tx), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
    );
  end

endmodule
