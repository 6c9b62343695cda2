// ECP5 cells of the shell for simulation
`include "common_sim.vh"

// Bidirectional pad buffer. The Yosys model goes through TRELLIS_IO, whose
// tristate the simulator rejects, so the pad is modelled here.
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
