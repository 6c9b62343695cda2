// Phase-locked loop, simulation model
`timescale 1ns / 1ps
module EHXPLLL (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  // Only feedback from CLKOP is modelled. The VCO runs CLKFB_DIV * CLKOP_DIV
  // cycles in every CLKI_DIV input cycles, and each output edge is placed from
  // the latest window start, so the outputs follow a drifting input.
  localparam integer VCO_PER_WINDOW = CLKFB_DIV * CLKOP_DIV;
  localparam integer LOCK_WINDOWS = 4;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  realtime window_start;
  realtime window_length;
  integer  input_edges;
  integer  good_windows;
  reg      free_running;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    window_start = 0.0;
    window_length = 0.0;
    input_edges = 0;
    good_windows = 0;
    free_running = 1'b0;
    if (FEEDBK_PATH != "CLKOP")
      $display("EHXPLLL %m: only FEEDBK_PATH CLKOP is modelled");
  end

  // Measure the reference window. The first window after a loss only moves
  // the start, because its length counts from a start that was run on.
  always @(posedge CLKI) begin
    input_edges = input_edges + 1;
    if (input_edges >= CLKI_DIV) begin
      input_edges = 0;
      if (window_start > 0.0 && !free_running) begin
        window_length = $realtime - window_start;
        if (good_windows < LOCK_WINDOWS) good_windows = good_windows + 1;
      end
      free_running = 1'b0;
      window_start = $realtime;
      LOCK = !RST && good_windows >= LOCK_WINDOWS;
    end
  end

  // Keep oscillating without a reference, and drop the lock. The check is
  // made every quarter window, and the checks that cannot yet find the
  // reference late are passed over in one wait, so that a running reference
  // costs one wake-up a window. The step is rounded to the 1 ps step of the
  // delays, and the wait ends early rather than late.
  realtime check_step;
  integer  check_count;

  always begin
    if (window_length > 0.0) begin
      check_step = $rtoi(1000.0 * (window_length / 4.0) + 0.5) / 1000.0;
      check_count = $rtoi($floor((window_start + 1.5 * window_length - $realtime) / check_step - 0.001)) + 1;
      if (check_count < 1) check_count = 1;
      #(check_count * check_step);
      if ($realtime - window_start > 1.5 * window_length) begin
        window_start = window_start + window_length;
        free_running = 1'b1;
        good_windows = 0;
        LOCK = 1'b0;
      end
    end else begin
      #10;
    end
  end

  // Time to the next edge of an output, and the level after it. The edge is
  // at least a quarter cycle away, so a window start that jumps at a relock
  // gives no runt pulse.
  task automatic next_edge(input integer divider, input integer cphase, input integer fphase,
                           output realtime delay, output reg level);
    realtime vco;
    realtime half;
    realtime base;
    real     edges;
    vco  = window_length / VCO_PER_WINDOW;
    half = vco * divider / 2.0;
    base = window_start + vco * ((cphase - (divider - 1)) + fphase / 8.0);
    edges = $floor(($realtime - base) / half + 0.5) + 1.0;
    level = (edges - 2.0 * $floor(edges / 2.0)) == 0.0;
    delay = base + edges * half - $realtime;
  endtask

  reg      op_level;
  reg      os_level;
  reg      os2_level;
  reg      os3_level;
  realtime op_wait;
  realtime os_wait;
  realtime os2_wait;
  realtime os3_wait;

  always begin
    if (window_length > 0.0 && !RST && CLKOP_ENABLE == "ENABLED") begin
      next_edge(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, op_wait, op_level);
      #(op_wait) CLKOP = op_level;
    end else #10;
  end

  always begin
    if (window_length > 0.0 && !RST && CLKOS_ENABLE == "ENABLED") begin
      next_edge(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, os_wait, os_level);
      #(os_wait) CLKOS = os_level;
    end else #10;
  end

  always begin
    if (window_length > 0.0 && !RST && CLKOS2_ENABLE == "ENABLED") begin
      next_edge(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, os2_wait, os2_level);
      #(os2_wait) CLKOS2 = os2_level;
    end else #10;
  end

  always begin
    if (window_length > 0.0 && !RST && CLKOS3_ENABLE == "ENABLED") begin
      next_edge(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, os3_wait, os3_level);
      #(os3_wait) CLKOS3 = os3_level;
    end else #10;
  end

endmodule
