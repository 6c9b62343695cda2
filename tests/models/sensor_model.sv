// Sensor link model
`timescale 1ns / 1ps
module sensor_model (
  output logic       link_clk,
  output logic [1:0] link_data,
  output logic       link_frame
);

  localparam int CHANNELS = 2048;

  // clock offset in ppm, and a hold that stops the clock low
  real     ppm = 0.0;
  bit      hold_clock = 1'b0;
  realtime next_step = 0.0;

  // row handed over by the testbench
  logic [15:0] row_words[CHANNELS];
  bit          row_pending = 1'b0;
  bit          row_bad_crc = 1'b0;
  bit          row_cut = 1'b0;
  int          cut_after = CHANNELS / 2;

  // progress
  int     rows_sent = 0;
  int     rows_cut = 0;
  longint words_sent = 0;
  bit     in_row = 1'b0;
  int     row_word = 0;
  bit     cut_reached = 1'b0;

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--)
      value = (value[15] ^ word[i]) ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
    return value;
  endfunction

  // Wait for the next quarter period from its ideal time, not from the
  // last rounded step. An offset of 80 ppm moves a 2.5 ns quarter by 0.2 ps,
  // which a delay on the 1 ps step would round away.
  task automatic quarter_step();
    next_step += 2.5 * (1.0 + ppm * 1.0e-6);
    #(next_step - $realtime);
  endtask

  // Launch each bit a quarter period before the clock edge that captures it,
  // so that the edge sits in the middle of the bit.
  task automatic send_word(input logic [15:0] word, input bit first);
    logic [7:0] frame_bits;
    frame_bits = first ? 8'b1111_1100 : 8'b1111_0000;
    for (int cycle = 0; cycle < 4; cycle++) begin
      for (int half = 0; half < 2; half++) begin
        int bit_index;
        if (hold_clock) begin
          while (hold_clock) #1;
          next_step = $realtime;
        end
        bit_index = 7 - (2 * cycle + half);
        quarter_step();
        link_data  = {word[bit_index], word[8 + bit_index]};
        link_frame = frame_bits[bit_index];
        quarter_step();
        link_clk = (half == 0);
      end
    end
    words_sent++;
  endtask

  initial begin
    logic [15:0] crc;
    link_clk   = 1'b0;
    link_data  = 2'b00;
    link_frame = 1'b0;
    forever begin
      if (!row_pending) begin
        send_word(16'h0000, 1'b0);
      end else begin
        // send the row, cut it short if asked
        in_row = 1'b1;
        crc = 16'hFFFF;
        for (row_word = 0; row_word < CHANNELS; row_word++) begin
          if (row_cut && row_word == cut_after) break;
          send_word(row_words[row_word], row_word == 0);
          crc = crc16(crc, row_words[row_word]);
        end
        if (row_cut && row_word == cut_after) begin
          cut_reached = 1'b1;
          rows_cut++;
          while (row_cut) send_word(16'h0000, 1'b0);
          cut_reached = 1'b0;
        end else begin
          send_word(row_bad_crc ? ~crc : crc, 1'b0);
          rows_sent++;
        end
        in_row = 1'b0;
        row_pending = 1'b0;
      end
    end
  end

endmodule
