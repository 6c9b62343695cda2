# Clock targets of the host port, a third above the full-size clocks
ctx.addClock("clk_eth_tx", 167)
ctx.addClock("clk_eth_tx90", 167)
ctx.addClock("rgmii_rxc", 167)
ctx.addClock("clk_core", 67)
