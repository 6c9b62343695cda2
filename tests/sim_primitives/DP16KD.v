// True dual-port block RAM, simulation model
`timescale 1ns / 1ps
module DP16KD (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter GSR = "ENABLED";

  // address bits below the word address, per port width
  localparam SHIFT_A = DATA_WIDTH_A == 18 ? 4 : DATA_WIDTH_A == 9 ? 3 : DATA_WIDTH_A == 4 ? 2 :
                       DATA_WIDTH_A == 2 ? 1 : 0;
  localparam SHIFT_B = DATA_WIDTH_B == 18 ? 4 : DATA_WIDTH_B == 9 ? 3 : DATA_WIDTH_B == 4 ? 2 :
                       DATA_WIDTH_B == 2 ? 1 : 0;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [2:0]  csa = {CSA2, CSA1, CSA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  csb = {CSB2, CSB1, CSB0};
  reg  [17:0] doa;
  reg  [17:0] dob;
  reg  [17:0] doa_register;
  reg  [17:0] dob_register;

  // With REGMODE OUTREG the port drives its output register, loaded from the read latch by OCE.
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
    REGMODE_A == "OUTREG" ? doa_register : doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
    REGMODE_B == "OUTREG" ? dob_register : dob;

  // The array starts cleared, as the default INITVAL loads it. Both ports
  // must address it with one width, so a word index is the same on both.
  reg [17:0] mem [0:16383];
  integer i;

  initial begin
    for (i = 0; i < 16384; i = i + 1) mem[i] = 18'd0;
    doa = 18'd0;
    dob = 18'd0;
    doa_register = 18'd0;
    dob_register = 18'd0;
    if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 &&
        DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18))
      $fatal(1, "DP16KD model: port widths %0d and %0d not supported", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD model: REGMODE %0s and %0s not supported", REGMODE_A, REGMODE_B);
  end

  // chip select, CSDECODE "0bxyz" names CS2, CS1, CS0
  wire a_selected = csa == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire b_selected = csb == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};

  // word address and write mask, byte enables on AD1:0 at width 18
  wire [13:0] a_word = ada >> SHIFT_A;
  wire [13:0] b_word = adb >> SHIFT_B;
  wire [17:0] a_mask = DATA_WIDTH_A == 18 ? {{9{ada[1]}}, {9{ada[0]}}} : (18'd1 << DATA_WIDTH_A) - 18'd1;
  wire [17:0] b_mask = DATA_WIDTH_B == 18 ? {{9{adb[1]}}, {9{adb[0]}}} : (18'd1 << DATA_WIDTH_B) - 18'd1;

  // Step both ports on CLKA while the two clocks are one net. The first time
  // they differ the ports split, and each then steps on its own clock. A
  // split port no longer sees what the other port does at the same edge, so
  // a read of a word that the other clock writes is not flagged.
  reg split = 1'b0;

  always @(CLKA or CLKB)
    if (CLKA !== CLKB) split = 1'b1;

  // Step both ports. A port reading a word that the other port writes in
  // the same cycle gets unknown data, and two writes to one word leave it
  // unknown, because the block gives no defined result for either.
  reg        a_on, b_on, a_write, b_write, same_word, b_here;
  reg [17:0] a_old, b_old, a_new, b_new;

  always @(posedge CLKA) begin
    b_here    = !split && CLKB === 1'b1;
    a_on      = CEA && a_selected;
    b_on      = b_here && CEB && b_selected;
    a_write   = a_on && WEA;
    b_write   = b_on && WEB;
    same_word = a_word == b_word;
    a_old     = mem[a_word];
    b_old     = mem[b_word];
    a_new     = (a_old & ~a_mask) | (dia & a_mask);
    b_new     = (b_old & ~b_mask) | (dib & b_mask);

    if (a_write && b_write && same_word) mem[a_word] <= 18'bx;
    else begin
      if (a_write) mem[a_word] <= a_new;
      if (b_write) mem[b_word] <= b_new;
    end

    if (RSTA && RESETMODE == "SYNC") doa_register <= 18'd0;
    else if (OCEA)                   doa_register <= doa;

    if (RSTA && RESETMODE == "SYNC") doa <= 18'd0;
    else if (a_on) begin
      if (!a_write)                        doa <= b_write && same_word ? 18'bx : a_old;
      else if (WRITEMODE_A == "WRITETHROUGH")    doa <= a_new;
      else if (WRITEMODE_A == "READBEFOREWRITE") doa <= a_old;
    end

    if (b_here) begin
      if (RSTB && RESETMODE == "SYNC") dob_register <= 18'd0;
      else if (OCEB)                   dob_register <= dob;

      if (RSTB && RESETMODE == "SYNC") dob <= 18'd0;
      else if (b_on) begin
        if (!b_write)                        dob <= a_write && same_word ? 18'bx : b_old;
        else if (WRITEMODE_B == "WRITETHROUGH")    dob <= b_new;
        else if (WRITEMODE_B == "READBEFOREWRITE") dob <= b_old;
      end
    end
  end

  // port B on its own clock
  reg        b_alone_on, b_alone_write;
  reg [17:0] b_alone_old, b_alone_new;

  always @(posedge CLKB)
    if (split || CLKA !== 1'b1) begin
      b_alone_on    = CEB && b_selected;
      b_alone_write = b_alone_on && WEB;
      b_alone_old   = mem[b_word];
      b_alone_new   = (b_alone_old & ~b_mask) | (dib & b_mask);

      if (b_alone_write) mem[b_word] <= b_alone_new;

      if (RSTB && RESETMODE == "SYNC") dob_register <= 18'd0;
      else if (OCEB)                   dob_register <= dob;

      if (RSTB && RESETMODE == "SYNC") dob <= 18'd0;
      else if (b_alone_on) begin
        if (!b_alone_write)                        dob <= b_alone_old;
        else if (WRITEMODE_B == "WRITETHROUGH")    dob <= b_alone_new;
        else if (WRITEMODE_B == "READBEFOREWRITE") dob <= b_alone_old;
      end
    end

  // asynchronous reset of the outputs
  always @(posedge RSTA)
    if (RESETMODE == "ASYNC") begin
      doa          <= 18'd0;
      doa_register <= 18'd0;
    end
  always @(posedge RSTB)
    if (RESETMODE == "ASYNC") begin
      dob          <= 18'd0;
      dob_register <= 18'd0;
    end

endmodule
