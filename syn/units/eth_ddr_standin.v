// Fabric stand-ins for the DDR I/O cells, out of context only

// Replace each DDR cell with rising-edge flops, because IOLOGIC needs a placed
// pin and an out-of-context build has none. The fabric paths into and out of
// the I/O cells keep their start and end points.
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  parameter GSR = "ENABLED";

  always @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= D ^ RST;
  end
endmodule

module ODDRX1F (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);
  parameter GSR = "ENABLED";

  reg first;
  reg second;

  always @(posedge SCLK) begin
    first  <= D0;
    second <= D1 ^ RST;
  end

  assign Q = first ^ second;
endmodule

