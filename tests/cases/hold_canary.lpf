# Hold canary pins, clock routed through the fabric
LOCATE COMP "clk" SITE "P3";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "d" SITE "A10";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "T20";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
