# Levanter prototype pins, LFE5U-85F-8 CABGA381

# Sensor link, bank 6 at 2.5 V, true pins of LVDS pairs
LOCATE COMP "link_clk" SITE "P3";
IOBUF PORT "link_clk" IO_TYPE=LVDS;
FREQUENCY PORT "link_clk" 100 MHZ;
LOCATE COMP "link_data[0]" SITE "N3";
IOBUF PORT "link_data[0]" IO_TYPE=LVDS;
LOCATE COMP "link_data[1]" SITE "L3";
IOBUF PORT "link_data[1]" IO_TYPE=LVDS;
LOCATE COMP "link_frame" SITE "N2";
IOBUF PORT "link_frame" IO_TYPE=LVDS;

# Eject line, bank 6, true LVDS output on an A/B pair
LOCATE COMP "eject" SITE "P1";
IOBUF PORT "eject" IO_TYPE=LVDS;

# Reference clocks, 25 MHz on the GPLL inputs of PLL_UR and PLL_UL
LOCATE COMP "clk_ref_ur" SITE "A19";
IOBUF PORT "clk_ref_ur" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_ref_ur" 25 MHZ;
LOCATE COMP "clk_ref_ul" SITE "A6";
IOBUF PORT "clk_ref_ul" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_ref_ul" 25 MHZ;

# SDRAM, banks 2 and 3 at 3.3 V, clocked by clk_mem
LOCATE COMP "sdram_clk" SITE "E16";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cke" SITE "F16";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cs_n" SITE "D18";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ras_n" SITE "E17";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_cas_n" SITE "E18";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_we_n" SITE "F18";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[0]" SITE "F17";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_ba[1]" SITE "G18";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[0]" SITE "G16";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[1]" SITE "H16";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[2]" SITE "H18";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[3]" SITE "H17";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[4]" SITE "J17";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[5]" SITE "J16";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[6]" SITE "K16";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[7]" SITE "K17";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[8]" SITE "C20";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[9]" SITE "D19";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[10]" SITE "D20";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_a[11]" SITE "E19";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[0]" SITE "E20";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[0]" SITE "F19";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[1]" SITE "F20";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[2]" SITE "G20";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[3]" SITE "G19";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[4]" SITE "H20";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[5]" SITE "J18";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[6]" SITE "K18";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[7]" SITE "J19";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[1]" SITE "K19";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[8]" SITE "J20";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[9]" SITE "K20";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[10]" SITE "L20";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[11]" SITE "M20";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[12]" SITE "L19";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[13]" SITE "M19";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[14]" SITE "L16";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[15]" SITE "L17";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[2]" SITE "L18";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[16]" SITE "M18";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[17]" SITE "N16";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[18]" SITE "M17";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[19]" SITE "N18";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[20]" SITE "P17";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[21]" SITE "N17";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[22]" SITE "P16";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[23]" SITE "R16";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dqm[3]" SITE "R17";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[24]" SITE "T16";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[25]" SITE "N19";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[26]" SITE "N20";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[27]" SITE "P19";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[28]" SITE "P18";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[29]" SITE "P20";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[30]" SITE "R20";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdram_dq[31]" SITE "T20";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# RGMII receive, bank 0, clocked by the PHY
LOCATE COMP "rgmii_rxc" SITE "B11";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl" SITE "A10";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[0]" SITE "A11";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[1]" SITE "C11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[2]" SITE "B10";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii_rxd[3]" SITE "A9";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33;

# RGMII transmit, bank 1, clocked by clk_eth_tx
LOCATE COMP "rgmii_txc" SITE "B12";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "C12";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "D11";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "E11";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "A12";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "A13";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# PHY management, bank 1
LOCATE COMP "mdc" SITE "B13";
IOBUF PORT "mdc" IO_TYPE=LVCMOS33;
LOCATE COMP "mdio" SITE "C13";
IOBUF PORT "mdio" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "D13";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS33;

# Board button and lights, bank 0
LOCATE COMP "reset_button_n" SITE "E6";
IOBUF PORT "reset_button_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "C6";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "C7";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "D6";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "D7";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
