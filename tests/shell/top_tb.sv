// Top-level smoke testbench: clocks, resets and memory port of the shell
`timescale 1ns / 1ps
module top_tb;

  logic clk_ref = 0;
  logic link_clk = 0;
  logic reset_button_n = 0;

  always #20 clk_ref = ~clk_ref;
  always #5.001 link_clk = ~link_clk;

  wire        eject;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  wire [3:0]  led;

  pullup (mdio);

  levanter_top dut (
    .link_clk       (link_clk),
    .link_data      (2'b00),
    .link_frame     (1'b0),
    .eject          (eject),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq),
    .rgmii_rxc      (clk_ref),
    .rgmii_rx_ctl   (1'b0),
    .rgmii_rxd      (4'b0000),
    .rgmii_txc      (rgmii_txc),
    .rgmii_tx_ctl   (rgmii_tx_ctl),
    .rgmii_txd      (rgmii_txd),
    .mdc            (mdc),
    .mdio           (mdio),
    .phy_reset_n    (phy_reset_n),
    .clk_ref_ur     (clk_ref),
    .clk_ref_ul     (clk_ref),
    .reset_button_n (reset_button_n),
    .led            (led)
  );

  // SDRAM without board delays
  logic [31:0] model_dq;
  logic        model_drive;

  assign sdram_dq = model_drive ? model_dq : 'z;

  sdram_model model (
    .clk (sdram_clk), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n), .we_n (sdram_we_n), .ba (sdram_ba), .a (sdram_a),
    .dqm (sdram_dqm), .dq_in (sdram_dq), .dq_out (model_dq), .dq_drive (model_drive)
  );

  int errors = 0;

  initial begin
    $display("top_tb: start");
    #500 reset_button_n = 1;

    // wait for the PLLs and the resets
    wait (dut.locked_ur && dut.locked_ul && dut.locked_ll);
    $display("%0t top_tb: PLLs locked", $time);
    wait (dut.rst_core_n && dut.rst_mem_n);
    $display("%0t top_tb: core and memory out of reset", $time);

    // the SDRAM power-up takes 100 us
    fork
      wait (dut.mem_port_up);
      #300us;
    join_any
    if (!dut.mem_port_up) begin
      $display("top_tb: ERROR memory port not up");
      errors++;
    end else begin
      $display("%0t top_tb: memory port up", $time);
    end

    // let the controller refresh a few times
    #50us;

    // every control output known after reset
    if (^{eject, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, led} === 1'bx) begin
      $display("top_tb: ERROR unknown control output: eject %b, SDRAM command %b%b%b%b%b, lights %b",
               eject, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, led);
      errors++;
    end

    // press the button and come back
    reset_button_n = 0;
    #1us;
    if (dut.mem_port_up || dut.rst_core_n) begin
      $display("top_tb: ERROR button did not reset the shell");
      errors++;
    end
    reset_button_n = 1;
    fork
      wait (dut.mem_port_up);
      #300us;
    join_any
    if (!dut.mem_port_up) begin
      $display("top_tb: ERROR memory port not up after the button");
      errors++;
    end

    $display("top_tb: %0d SDRAM model errors, %0d errors", model.errors, errors);
    if (errors == 0 && model.errors == 0) $display("top_tb: PASS");
    else                                  $display("top_tb: FAIL");
    $finish;
  end

endmodule
