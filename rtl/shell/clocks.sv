// Shell clock generation
module clocks (
  input  logic clk_ref_ur,
  input  logic clk_ref_ul,
  input  logic link_clk_in,

  output logic clk_core,
  output logic clk_mem,
  output logic clk_mem_shifted,
  output logic locked_ur,

  output logic clk_eth_tx,
  output logic clk_eth_tx90,
  output logic locked_ul,

  output logic clk_link,
  output logic locked_ll
);

  // PLL_UR, 25 MHz in, VCO 400 MHz
  // CLKOP 133.33 MHz, CLKOS 133.33 MHz at 165 degrees for the SDRAM clock pin,
  // CLKOS2 50 MHz
  (* LOC = "EHXPLL_UR" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (3),
    .CLKFB_DIV        (16),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (3),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (3),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (3),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (8),
    .CLKOS2_CPHASE    (7),
    .CLKOS2_FPHASE    (0)
  ) pll_ur (
    .CLKI         (clk_ref_ur),
    .CLKFB        (clk_mem),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_mem),
    .CLKOS        (clk_mem_shifted),
    .CLKOS2       (clk_core),
    .CLKOS3       (),
    .LOCK         (locked_ur),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL_UL, 25 MHz in, VCO 500 MHz
  // CLKOP 125 MHz, CLKOS 125 MHz one VCO cycle (90 degrees) later
  (* LOC = "EHXPLL_UL" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0)
  ) pll_ul (
    .CLKI         (clk_ref_ul),
    .CLKFB        (clk_eth_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_eth_tx),
    .CLKOS        (clk_eth_tx90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked_ul),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL_LL, 100 MHz forwarded clock in, VCO 600 MHz, CLKOP 100 MHz
  (* LOC = "EHXPLL_LL" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0)
  ) pll_ll (
    .CLKI         (link_clk_in),
    .CLKFB        (clk_link),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_link),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (locked_ll),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
