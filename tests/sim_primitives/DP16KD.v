// Block RAM simulation model
`timescale 1ns / 1ps

// The model takes the port shapes of the RTL wrappers and of the Yosys block
// RAM mapping: widths 1 to 18 per port, the 36-bit pseudo dual-port shape
// with byte enables on ADA3:0, either clock edge, INITVAL and the output
// register of REGMODE OUTREG.
//
// Two ports on one clock net that meet on a word, one of them writing, get
// an unknown read word or leave the word unknown, because the block gives
// no defined result. The netlist runs define DP16KD_READ_OLD, which gives the
// old word and keeps the last write instead, because the Yosys mapping of a
// one-clock ram_1r1w relies on the old word. Ports on different clocks see
// the other port's write from the next edge.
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
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  reg [17:0] doa = 18'd0;
  reg [17:0] dob = 18'd0;
  reg [35:0] wide = 36'd0;
  reg [17:0] doa_register = 18'd0;
  reg [17:0] dob_register = 18'd0;
  reg [35:0] wide_register = 36'd0;

  // With REGMODE OUTREG a port drives its output register, which OCE loads
  // from the read latch. The 36-bit shape takes port B's mode for both.
  wire [17:0] out_a = DATA_WIDTH_B == 36 ? (REGMODE_B == "OUTREG" ? wide_register[17:0] : wide[17:0])
                                         : (REGMODE_A == "OUTREG" ? doa_register : doa);
  wire [17:0] out_b = DATA_WIDTH_B == 36 ? (REGMODE_B == "OUTREG" ? wide_register[35:18] : wide[35:18])
                                         : (REGMODE_B == "OUTREG" ? dob_register : dob);
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // 2,048 bytes of eight data bits and a parity bit
  reg [8:0] mem [0:2047];

  // INITVAL row, 16 slots of 20 bits with an 18-bit word in each
  function [319:0] initval(input [7:0] row);
    case (row)
      8'h00: initval = INITVAL_00;
      8'h01: initval = INITVAL_01;
      8'h02: initval = INITVAL_02;
      8'h03: initval = INITVAL_03;
      8'h04: initval = INITVAL_04;
      8'h05: initval = INITVAL_05;
      8'h06: initval = INITVAL_06;
      8'h07: initval = INITVAL_07;
      8'h08: initval = INITVAL_08;
      8'h09: initval = INITVAL_09;
      8'h0A: initval = INITVAL_0A;
      8'h0B: initval = INITVAL_0B;
      8'h0C: initval = INITVAL_0C;
      8'h0D: initval = INITVAL_0D;
      8'h0E: initval = INITVAL_0E;
      8'h0F: initval = INITVAL_0F;
      8'h10: initval = INITVAL_10;
      8'h11: initval = INITVAL_11;
      8'h12: initval = INITVAL_12;
      8'h13: initval = INITVAL_13;
      8'h14: initval = INITVAL_14;
      8'h15: initval = INITVAL_15;
      8'h16: initval = INITVAL_16;
      8'h17: initval = INITVAL_17;
      8'h18: initval = INITVAL_18;
      8'h19: initval = INITVAL_19;
      8'h1A: initval = INITVAL_1A;
      8'h1B: initval = INITVAL_1B;
      8'h1C: initval = INITVAL_1C;
      8'h1D: initval = INITVAL_1D;
      8'h1E: initval = INITVAL_1E;
      8'h1F: initval = INITVAL_1F;
      8'h20: initval = INITVAL_20;
      8'h21: initval = INITVAL_21;
      8'h22: initval = INITVAL_22;
      8'h23: initval = INITVAL_23;
      8'h24: initval = INITVAL_24;
      8'h25: initval = INITVAL_25;
      8'h26: initval = INITVAL_26;
      8'h27: initval = INITVAL_27;
      8'h28: initval = INITVAL_28;
      8'h29: initval = INITVAL_29;
      8'h2A: initval = INITVAL_2A;
      8'h2B: initval = INITVAL_2B;
      8'h2C: initval = INITVAL_2C;
      8'h2D: initval = INITVAL_2D;
      8'h2E: initval = INITVAL_2E;
      8'h2F: initval = INITVAL_2F;
      8'h30: initval = INITVAL_30;
      8'h31: initval = INITVAL_31;
      8'h32: initval = INITVAL_32;
      8'h33: initval = INITVAL_33;
      8'h34: initval = INITVAL_34;
      8'h35: initval = INITVAL_35;
      8'h36: initval = INITVAL_36;
      8'h37: initval = INITVAL_37;
      8'h38: initval = INITVAL_38;
      8'h39: initval = INITVAL_39;
      8'h3A: initval = INITVAL_3A;
      8'h3B: initval = INITVAL_3B;
      8'h3C: initval = INITVAL_3C;
      8'h3D: initval = INITVAL_3D;
      8'h3E: initval = INITVAL_3E;
      8'h3F: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  integer row, slot;
  reg [17:0] word;
  initial begin
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")) begin
      $display("DP16KD: REGMODE %0s and %0s not modelled", REGMODE_A, REGMODE_B);
      $fatal(1);
    end
    if (!legal(DATA_WIDTH_A) || !legal(DATA_WIDTH_B) || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36)) begin
      $display("DP16KD: port widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $fatal(1);
    end
    for (row = 0; row < 64; row = row + 1)
      for (slot = 0; slot < 16; slot = slot + 1) begin
        word = initval(row[7:0]) >> (slot * 20);
        mem[2 * (16 * row + slot)]     = word[8:0];
        mem[2 * (16 * row + slot) + 1] = word[17:9];
      end
  end

  function legal(input integer width);
    legal = width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  function selected(input [2:0] select, input [39:0] decode);
    selected = select == {decode[23:16] == "1", decode[15:8] == "1", decode[7:0] == "1"};
  endfunction

  // read a word of the port width at a port address
  function [35:0] read_word(input integer width, input [13:0] address);
    integer bit_index;
    begin
      read_word = 36'd0;
      case (width)
        36: read_word = {mem[{address[13:5], 2'd3}], mem[{address[13:5], 2'd2}], mem[{address[13:5], 2'd1}],
                         mem[{address[13:5], 2'd0}]};
        18: read_word = {mem[{address[13:4], 1'b1}], mem[{address[13:4], 1'b0}]};
        9:  read_word = mem[address[13:3]];
        default: for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                   read_word[bit_index] = mem[((address & ~(width - 1)) + bit_index) >> 3][((address & ~(width - 1)) + bit_index) & 7];
      endcase
    end
  endfunction

  // write a word with its byte enables, which at widths 18 and 36 sit on the low address bits
  task write_word(input integer width, input [13:0] address, input [35:0] data);
    integer bit_index;
    begin
      case (width)
        36: begin
          if (address[0]) mem[{address[13:5], 2'd0}] <= data[8:0];
          if (address[1]) mem[{address[13:5], 2'd1}] <= data[17:9];
          if (address[2]) mem[{address[13:5], 2'd2}] <= data[26:18];
          if (address[3]) mem[{address[13:5], 2'd3}] <= data[35:27];
        end
        18: begin
          if (address[0]) mem[{address[13:4], 1'b0}] <= data[8:0];
          if (address[1]) mem[{address[13:4], 1'b1}] <= data[17:9];
        end
        9: mem[address[13:3]] <= data[8:0];
        default: for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
                   mem[((address & ~(width - 1)) + bit_index) >> 3][((address & ~(width - 1)) + bit_index) & 7] <= data[bit_index];
      endcase
    end
  endtask

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire on_a    = CEA && selected({CSA2, CSA1, CSA0}, CSDECODE_A);
  wire on_b    = CEB && selected({CSB2, CSB1, CSB0}, CSDECODE_B);
  wire clear_a = RESETMODE == "ASYNC" && RSTA;
  wire clear_b = RESETMODE == "ASYNC" && RSTB;

  // Two ports meet when they touch one byte, and at widths below 9 one bit of it.
  function meet(input integer width_a, input [13:0] address_a, input integer width_b, input [13:0] address_b);
    reg [13:0] bits_a, bits_b;
    begin
      bits_a = address_a & ~(width_a - 1);
      bits_b = address_b & ~(width_b - 1);
      if (width_a >= 9 && width_b >= 9)
        meet = first_byte(width_a, address_a) <= last_byte(width_b, address_b)
               && first_byte(width_b, address_b) <= last_byte(width_a, address_a);
      else if (width_a >= 9)
        meet = bits_b[13:3] >= first_byte(width_a, address_a) && bits_b[13:3] <= last_byte(width_a, address_a);
      else if (width_b >= 9)
        meet = bits_a[13:3] >= first_byte(width_b, address_b) && bits_a[13:3] <= last_byte(width_b, address_b);
      else
        meet = bits_a < bits_b + width_b && bits_b < bits_a + width_a;
    end
  endfunction

  function [10:0] first_byte(input integer width, input [13:0] address);
    first_byte = width == 36 ? {address[13:5], 2'd0} : width == 18 ? {address[13:4], 1'b0} : address[13:3];
  endfunction

  function [10:0] last_byte(input integer width, input [13:0] address);
    last_byte = width == 36 ? {address[13:5], 2'd3} : width == 18 ? {address[13:4], 1'b1} : address[13:3];
  endfunction

  // The ports share a clock until the first time the two clocks differ.
  reg split = (CLKAMUX == "INV") != (CLKBMUX == "INV");
  always @(CLKA or CLKB)
    if (CLKA !== CLKB) split = 1'b1;

`ifdef DP16KD_READ_OLD
  wire collide = 1'b0;
`else
  wire collide = !split && meet(DATA_WIDTH_A, ada, DATA_WIDTH_B, adb);
`endif
  wire a_meets_write = collide && on_b && WEB;
  wire b_meets_write = collide && on_a && WEA;

  // port A, the write port of the 36-bit shape
  always @(posedge clock_a or posedge clear_a) begin
    if (!clear_a && on_a && WEA) write_word(DATA_WIDTH_A, ada, a_meets_write ? 36'bx : {dib, dia});
    if (RSTA) doa_register <= 18'd0;
    else if (OCEA) doa_register <= doa;
    if (RSTA) doa <= 18'd0;
    else if (on_a && !WEA) doa <= a_meets_write ? 18'bx : read_word(DATA_WIDTH_A, ada);
    else if (on_a && WRITEMODE_A == "READBEFOREWRITE") doa <= read_word(DATA_WIDTH_A, ada);
    else if (on_a && WRITEMODE_A == "WRITETHROUGH") doa <= merge(DATA_WIDTH_A, ada, read_word(DATA_WIDTH_A, ada), {dib, dia});
  end

  // port B, the read port of the 36-bit shape, which drives both outputs then
  always @(posedge clock_b or posedge clear_b) begin
    if (!clear_b && on_b && WEB && DATA_WIDTH_B != 36) write_word(DATA_WIDTH_B, adb, b_meets_write ? 36'bx : {18'd0, dib});
    if (RSTB) begin
      dob_register  <= 18'd0;
      wide_register <= 36'd0;
    end else if (OCEB) begin
      dob_register  <= dob;
      wide_register <= wide;
    end
    if (RSTB) begin
      dob  <= 18'd0;
      wide <= 36'd0;
    end else if (DATA_WIDTH_B == 36) begin
      if (on_b) wide <= b_meets_write ? 36'bx : read_word(36, adb);
    end else if (on_b && !WEB) dob <= b_meets_write ? 18'bx : read_word(DATA_WIDTH_B, adb);
    else if (on_b && WRITEMODE_B == "READBEFOREWRITE") dob <= read_word(DATA_WIDTH_B, adb);
    else if (on_b && WRITEMODE_B == "WRITETHROUGH") dob <= merge(DATA_WIDTH_B, adb, read_word(DATA_WIDTH_B, adb), {18'd0, dib});
  end

  // the word that a write leaves, for WRITETHROUGH
  function [17:0] merge(input integer width, input [13:0] address, input [35:0] old, input [35:0] data);
    begin
      merge = data[17:0];
      if (width == 18) begin
        if (!address[0]) merge[8:0] = old[8:0];
        if (!address[1]) merge[17:9] = old[17:9];
      end
    end
  endfunction

endmodule
