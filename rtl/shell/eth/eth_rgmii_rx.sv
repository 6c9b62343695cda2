// RGMII receive pads
module eth_rgmii_rx #(
  parameter int DELAY_TAPS = 18
) (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  input  logic       rst_n,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data
);

  logic [3:0] rise_data;
  logic [3:0] fall_data;
  logic       rise_ctl;
  logic       fall_ctl;
  logic [3:0] delayed_data;
  logic       delayed_ctl;

  // The PHY delays RXC by 2 ns, so both edges sample the middle of the data eye at the pins.
  // Delay every data pin in its I/O cell by the clock's insertion through the global network,
  // so the eye stays centred at the capture cell. The tap count is derived in the Ethernet
  // timing budget.
  for (genvar i = 0; i < 4; i++) begin : g_data
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) data_delay (
      .A(rgmii_rxd[i]), .Z(delayed_data[i])
    );

    IDDRX1F data_ddr (
      .D(delayed_data[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise_data[i]), .Q1(fall_data[i])
    );
  end

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) ctl_delay (
    .A(rgmii_rx_ctl), .Z(delayed_ctl)
  );

  IDDRX1F ctl_ddr (
    .D(delayed_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rise_ctl), .Q1(fall_ctl)
  );

  // register the byte, low nibble first on the wire
  always_ff @(posedge rgmii_rxc or negedge rst_n)
    if (!rst_n) begin
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
      rx_data <= '0;
    end else begin
      rx_dv   <= rise_ctl;
      rx_er   <= rise_ctl ^ fall_ctl;
      rx_data <= {fall_data, rise_data};
    end

endmodule
