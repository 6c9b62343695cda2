// Pad and tristate cells of the synthesized netlist
`timescale 1ns / 1ps

// TRELLIS_IO, renamed in the netlist. The Yosys model tests its tristate
// input against z, which neither simulator resolves, so the pad is
// modelled here as in the RTL testbench.
module netlist_pad (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  parameter DIR = "INPUT";

  if (DIR == "INPUT") begin : g_input
    assign O = B;
  end else if (DIR == "OUTPUT") begin : g_output
    assign B = T ? 1'bz : I;
    assign O = 1'bx;
  end else if (DIR == "BIDIR") begin : g_bidir
    assign B = T ? 1'bz : I;
    assign O = B;
  end else begin : g_unknown
    initial begin
      $display("netlist_pad: direction %s not modelled", DIR);
      $fatal(1);
    end
  end

endmodule

// tristate buffer left by the synthesis
module \$_TBUF_ (
  input  wire A,
  input  wire E,
  output wire Y
);
  assign Y = E ? A : 1'bz;
endmodule
