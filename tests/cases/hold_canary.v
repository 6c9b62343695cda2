// Hold canary for the nextpnr timing report
module hold_canary (
    input  wire clk,
    input  wire d,
    output wire q
);
  reg [1999:0] chain;

  always @(posedge clk) chain <= {chain[1998:0], d};

  assign q = chain[1999];
endmodule
