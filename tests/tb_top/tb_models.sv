// Sensor, eject and host model check
`timescale 1ns / 1ps

// rising edges of a clock while enabled
module clock_timer (
  input logic clock,
  input bit   enable
);

  int      edges = 0;
  realtime first_edge;
  realtime last_edge;

  always @(posedge clock) if (enable) begin
    if (edges == 0) first_edge = $realtime;
    last_edge = $realtime;
    edges++;
  end

  function automatic real mean_period();
    return (last_edge - first_edge) / (edges - 1);
  endfunction

endmodule

module tb_models;

  wire       link_clk;
  wire [1:0] link_data;
  wire       link_frame;
  logic      eject = 1'b0;

  sensor_model sensor (.link_clk(link_clk), .link_data(link_data), .link_frame(link_frame));
  eject_decoder ejects (.eject(eject));

  // RGMII host model with its receive pins idle
  wire       rgmii_rxc;
  wire       rgmii_rx_ctl;
  wire [3:0] rgmii_rxd;

  rgmii_host host (
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .rgmii_txc(1'b0), .rgmii_tx_ctl(1'b0), .rgmii_txd(4'h0)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("tb_models: check %s %s %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  // deserialize the link as the interface describes it
  logic [7:0]  frame_shift = '0;
  logic [7:0]  high_shift = '0;
  logic [7:0]  low_shift = '0;
  int          bit_count = 0;
  int          row_word = -1;
  logic [15:0] crc;
  int          good_rows = 0;
  int          bad_rows = 0;
  logic [15:0] first_words[4];

  task automatic take_bit();
    frame_shift = {frame_shift[6:0], link_frame};
    high_shift  = {high_shift[6:0], link_data[0]};
    low_shift   = {low_shift[6:0], link_data[1]};
    bit_count++;
    if (frame_shift[1:0] == 2'b01) bit_count = 1;
    if (bit_count == 8) begin
      logic [15:0] word;
      word = {high_shift, low_shift};
      if (frame_shift == 8'b1111_1100) begin
        row_word = 0;
        crc = 16'hFFFF;
      end
      if (row_word >= 0 && row_word < 2048) begin
        if (row_word < 4) first_words[row_word] = word;
        crc = sensor.crc16(crc, word);
        row_word++;
      end else if (row_word == 2048) begin
        if (word == crc) good_rows++;
        else bad_rows++;
        row_word = -1;
      end
    end
  endtask

  always @(posedge link_clk) take_bit();
  always @(negedge link_clk) take_bit();

  // time the link and host clocks over the two rows
  bit timing = 1'b0;

  clock_timer link_timer (.clock(link_clk), .enable(timing));
  clock_timer host_timer (.clock(rgmii_rxc), .enable(timing));

  // Manchester frame onto the eject line, 40 ns per half-bit
  task automatic send_eject(input logic [10:0] channel, input logic [15:0] read, input bit bad_crc);
    logic [39:0] frame;
    frame = {4'b0101, channel, read, 1'b0, 8'h00};
    frame[7:0] = ejects.crc8(frame[35:8]) ^ (bad_crc ? 8'h01 : 8'h00);
    for (int i = 39; i >= 0; i--) begin
      eject = !frame[i];
      #40;
      eject = frame[i];
      #40;
    end
    eject = 1'b0;
    #400;
  endtask

  initial begin
    sensor.ppm = 150.0;
    host.ppm = -30.0;
    #1000;
    timing = 1'b1;

    // a good row and a row with a bad CRC
    for (int c = 0; c < 2048; c++) sensor.row_words[c] = 16'(c * 7 + 3);
    sensor.row_words[1] = 16'hA5C3;
    sensor.row_bad_crc = 1'b0;
    sensor.row_pending = 1'b1;
    wait (!sensor.row_pending);
    check("row_words", first_words[0] == 16'd3 && first_words[1] == 16'hA5C3 && first_words[2] == 16'd17,
          $sformatf("first words %h %h %h", first_words[0], first_words[1], first_words[2]));
    sensor.row_bad_crc = 1'b1;
    sensor.row_pending = 1'b1;
    wait (!sensor.row_pending);
    #200;
    check("row_crc", good_rows == 1 && bad_rows == 1, $sformatf("%0d good rows, %0d bad rows", good_rows, bad_rows));

    // The offset must show in the mean period. Each edge sits within half
    // a picosecond of its ideal time, so the mean is good to 0.01 ps.
    begin
      realtime period;
      timing = 1'b0;
      period = link_timer.mean_period();
      check("link_ppm", link_timer.edges > 10000 && period > 10.0015 - 1.0e-5 && period < 10.0015 + 1.0e-5,
            $sformatf("%0d rising edges, mean period %0.6f ns against 10.001500 ns at 150 ppm", link_timer.edges,
                      period));
      period = host_timer.mean_period();
      check("host_ppm", host_timer.edges > 10000 && period > 7.99976 - 1.0e-5 && period < 7.99976 + 1.0e-5,
            $sformatf("%0d rising edges of rgmii_rxc, mean period %0.6f ns against 7.999760 ns at -30 ppm",
                      host_timer.edges, period));
    end

    // an eject frame with its CRC and one without
    send_eject(11'd1500, 16'd4, 1'b0);
    check("eject_good", ejects.frames == 1 && ejects.errors == 0,
          $sformatf("%0d frames, %0d errors", ejects.frames, ejects.errors));
    send_eject(11'd3, 16'd2, 1'b1);
    check("eject_bad_crc", ejects.frames == 2 && ejects.errors == 1,
          $sformatf("%0d frames, %0d errors", ejects.frames, ejects.errors));

    $display("tb_models: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
