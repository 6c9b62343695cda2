// Eject line decoder
`timescale 1ns / 1ps
module eject_decoder (
  input logic eject
);

  localparam realtime HALF_BIT = 40.0;
  localparam int      FRAME_BITS = 40;

  int    log_file = 0;
  int    frames = 0;
  int    errors = 0;
  bit    enabled = 1'b1;
  realtime last_frame_end = -1.0e9;

  function automatic logic [7:0] crc8(input logic [27:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 27; i >= 0; i--)
      crc = (crc[7] ^ bits[i]) ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  task automatic report(input string message);
    errors++;
    $display("eject_decoder: error at %0.1f ns: %s", $realtime, message);
    if (log_file != 0) $fdisplay(log_file, "eject_error %s", message);
  endtask

  // Decode from the first rising edge, sampling each half-bit in its middle.
  initial begin
    logic [FRAME_BITS-1:0] frame;
    logic                  first_half;
    logic                  second_half;
    realtime               start;
    forever begin
      @(posedge eject);
      start = $realtime;
      if (enabled && start - last_frame_end < 4 * 2 * HALF_BIT)
        report($sformatf("frame starts %0.1f ns after the last one", start - last_frame_end));
      frame = '0;
      for (int i = FRAME_BITS - 1; i >= 0; i--) begin
        #(HALF_BIT / 2.0);
        first_half = eject;
        #(HALF_BIT);
        second_half = eject;
        #(HALF_BIT / 2.0);
        if (first_half === second_half)
          report($sformatf("no mid-bit transition in bit %0d", i));
        frame[i] = !first_half;
      end
      last_frame_end = $realtime;

      // the line must be low after the frame
      #(HALF_BIT / 2.0);
      if (eject !== 1'b0) report("line not low after a frame");
      frames++;
      if (frame[39:36] !== 4'b0101) report($sformatf("preamble %b", frame[39:36]));
      if (frame[8] !== 1'b0) report("bit 8 set");
      if (crc8(frame[35:8]) !== frame[7:0])
        report($sformatf("CRC %02h, expected %02h in frame %010h", frame[7:0], crc8(frame[35:8]), frame));
      if (log_file != 0)
        $fdisplay(log_file, "eject %0d %0d %0d", frame[35:25], frame[24:9], longint'($realtime));
    end
  end

endmodule
