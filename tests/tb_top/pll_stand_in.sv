// Phase-locked loop stand-in for Verilator runs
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

  // Feedback from CLKOP only. Every output edge is placed on a grid that
  // starts at the last reference window, so the outputs follow a drifting
  // input and run on at the last rate when it stops.
  localparam integer VCO_PER_WINDOW = CLKFB_DIV * CLKOP_DIV;
  localparam integer LOCK_WINDOWS = 4;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  realtime window_start = 0.0;
  realtime window_length = 0.0;
  integer  input_edges = 0;
  integer  good_windows = 0;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
  end

  // measure the reference window
  always @(posedge CLKI) begin
    input_edges = input_edges + 1;
    if (input_edges >= CLKI_DIV) begin
      input_edges = 0;
      if (window_start > 0.0) begin
        window_length = $realtime - window_start;
        if (good_windows < LOCK_WINDOWS) good_windows = good_windows + 1;
      end
      window_start = $realtime;
      LOCK = good_windows >= LOCK_WINDOWS && !RST;
    end
  end

  // drop the lock when the reference stops
  always begin
    if (window_length > 0.0) begin
      #(window_length / 4.0);
      if ($realtime - window_start > 1.5 * window_length) begin
        good_windows = 0;
        LOCK = 1'b0;
      end
    end else begin
      #10;
    end
  end

  // time of the next edge of one output after now, and its level
  function automatic realtime next_edge(input integer divider, input integer cphase, input integer fphase,
                                        output reg level);
    realtime vco;
    realtime half;
    realtime offset;
    realtime start;
    longint  index;
    vco = window_length / VCO_PER_WINDOW;
    half = vco * divider / 2.0;
    offset = vco * ((cphase - (divider - 1)) + fphase / 8.0);
    while (offset < 0.0) offset = offset + vco * divider;
    start = window_start + offset;
    index = longint'(($realtime - start) / half);
    if (index < 0) index = 0;
    while (start + index * half <= $realtime + 0.001) index = index + 1;
    level = (index % 2 == 0);
    return start + index * half;
  endfunction

  task automatic run_output(input integer which, input integer divider, input integer cphase,
                            input integer fphase);
    realtime edge_time;
    reg      level;
    forever begin
      if (window_length <= 0.0 || RST) begin
        #10;
      end else begin
        edge_time = next_edge(divider, cphase, fphase, level);
        #(edge_time - $realtime);
        case (which)
          0: CLKOP = level;
          1: CLKOS = level;
          2: CLKOS2 = level;
          default: CLKOS3 = level;
        endcase
      end
    end
  endtask

  initial if (CLKOP_ENABLE == "ENABLED")  run_output(0, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE);
  initial if (CLKOS_ENABLE == "ENABLED")  run_output(1, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(2, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(3, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);

endmodule
