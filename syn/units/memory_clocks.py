# Clock targets of the memory unit, a third above the full-size clocks
ctx.addClock("clk_mem", 178)
ctx.addClock("clk_core", 67)
