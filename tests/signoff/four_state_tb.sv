// Four-state power-up run
`timescale 1ns / 1ps
module four_state_tb;

  parameter int BAND_WIDTH = 70;

  `include "board_harness.svh"

  // pin groups and the reset that must have ended before each is checked
  wire        memory_live   = dut.rst_mem_n === 1'b1;
  wire        core_live     = dut.rst_core_n === 1'b1;
  wire        transmit_live = dut.host.rst_tx_n === 1'b1;

  int errors = 0;
  int samples = 0;
  int memory_samples = 0, core_samples = 0, transmit_samples = 0, clock_edges = 0;
  realtime memory_start = 0, core_start = 0, transmit_start = 0;

  task automatic unknown(input string pins, input string value);
    errors++;
    if (errors <= 10) $display("four_state: unknown on %s at %0.1f ns: %s", pins, $realtime, value);
  endtask

  // check each group on both edges of its clock, once its reset has ended
  always @(dut.clk_mem) if (memory_live) begin
    samples++;
    memory_samples++;
    // Icarus does not pass a force on a pin through a continuous concatenation, so
    // the pins are gathered here
    if ($isunknown(sdram_cke) || $isunknown(sdram_cs_n) || $isunknown(sdram_ras_n) || $isunknown(sdram_cas_n)
        || $isunknown(sdram_we_n) || $isunknown(sdram_ba) || $isunknown(sdram_a) || $isunknown(sdram_dqm))
      unknown("SDRAM command pins", $sformatf("cke %b cs_n %b ras_n %b cas_n %b we_n %b ba %b a %b dqm %b", sdram_cke,
              sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm));
    if ($isunknown(sdram_clk)) unknown("sdram_clk", $sformatf("%b", sdram_clk));
  end

  // the SDRAM clock pin must toggle once the memory reset has ended
  always @(sdram_clk) if (memory_live) clock_edges++;

  always @(dut.clk_core) if (core_live) begin
    samples++;
    core_samples++;
    if ($isunknown(eject)) unknown("eject", $sformatf("%b", eject));
    if ($isunknown(led)) unknown("led", $sformatf("%b", led));
  end

  always @(dut.clk_eth_tx) if (transmit_live) begin
    samples++;
    transmit_samples++;
    // Icarus has reported a concatenation of these pins unknown while no pin of it ever was,
    // so each pin is tested alone
    if ($isunknown(rgmii_txc) || $isunknown(rgmii_tx_ctl) || $isunknown(rgmii_txd) || $isunknown(mdc))
      unknown("RGMII transmit and MDC", $sformatf("%b %b %b %b", rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc));
    if ($isunknown(mdio)) unknown("mdio", $sformatf("%b", mdio));
  end

  // the PHY reset comes from power-up values, so it is checked from the start
  always @(clk_ref_ul) begin
    samples++;
    if ($isunknown(phy_reset_n)) unknown("phy_reset_n", $sformatf("%b", phy_reset_n));
  end

  always @(posedge memory_live) if (memory_start == 0) memory_start = $realtime;
  always @(posedge core_live) if (core_start == 0) core_start = $realtime;
  always @(posedge transmit_live) if (transmit_start == 0) transmit_start = $realtime;

`ifdef FOUR_STATE_PLANT
  // drive an unknown onto the chip select pin for a few cycles after the memory reset ends
  initial begin
    wait (memory_live);
    #20000;
    $display("four_state: planting an unknown on sdram_cs_n at %0.1f ns", $realtime);
    force sdram_cs_n = 1'bx;
    #100;
    release sdram_cs_n;
  end
`endif

  initial begin
    int run_us;
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 400;
    $display("four_state: button held, running %0d us", run_us);
    #2000 reset_button_n = 1'b1;
    $display("four_state: button released at %0.1f ns", $realtime);
    // send an ARP request so that the transmit pins carry a frame
    #100000;
    begin
      bit ok;
      host.arp(ok);
      $display("four_state: ARP %s at %0.1f ns", ok ? "answered" : "NOT answered", $realtime);
    end
    #(run_us * 1000.0);
    $display("four_state: resets ended at memory %0.1f ns, core %0.1f ns, transmit %0.1f ns",
             memory_start, core_start, transmit_start);
    if (memory_start == 0 || core_start == 0 || transmit_start == 0) begin
      $display("four_state: FAIL, a domain never left reset");
      $finish;
    end
    $display("four_state: samples memory %0d, core %0d, transmit %0d, SDRAM clock edges %0d",
             memory_samples, core_samples, transmit_samples, clock_edges);
    if (memory_samples == 0 || core_samples == 0 || transmit_samples == 0 || clock_edges == 0)
      $display("four_state: FAIL, a pin group was never sampled or the SDRAM clock never toggled");
    else if (errors != 0)
      $display("four_state: FAIL, %0d unknown samples in %0d", errors, samples);
    else
      $display("four_state: PASS, %0d samples, no unknown control output", samples);
    $finish;
  end

endmodule
