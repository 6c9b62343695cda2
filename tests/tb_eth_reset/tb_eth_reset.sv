// Host port receive and transmit resets
`timescale 1ns / 1ps
module tb_eth_reset;
  import eth_pkg::*;

  // clocks
  logic clk_eth_tx = 1'b0;
  logic clk_eth_tx90 = 1'b0;
  logic clk_core = 1'b0;

  always #4 clk_eth_tx = !clk_eth_tx;
  always #10 clk_core = !clk_core;

  initial begin
    #2;
    forever #4 clk_eth_tx90 = !clk_eth_tx90;
  end

  // RGMII host with a receive clock that can be stopped
  wire       host_rxc;
  wire       rgmii_rxc;
  wire       rgmii_rx_ctl;
  wire [3:0] rgmii_rxd;
  wire       rgmii_txc;
  wire       rgmii_tx_ctl;
  wire [3:0] rgmii_txd;
  bit        rx_clock_wanted = 1'b1;
  logic      rx_clock_on = 1'b1;

  rgmii_host host (
    .rgmii_rxc(host_rxc), .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // The gate changes only while the host's clock is low, so the port never sees a short pulse.
  always @(negedge host_rxc) rx_clock_on <= rx_clock_wanted;

  assign rgmii_rxc = host_rxc && rx_clock_on;

  // port
  logic         eth_rx_reset_async = 1'b1;
  logic         eth_tx_reset_async = 1'b1;
  logic         rst_core_n = 1'b0;
  logic [4:0]   domain_reset;
  logic         reg_req_valid, reg_req_write, record_ready;
  logic [23:2]  reg_req_addr;
  logic [31:0]  reg_req_wdata;
  logic         mdc, mdio_o, mdio_oe, phy_reset_n;

  host_port dut (
    .clk_eth_tx, .clk_eth_tx90, .eth_rx_reset_async, .eth_tx_reset_async,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio_i(1'b1), .mdio_o, .mdio_oe, .phy_reset_n,
    .clk_core, .rst_core_n,
    .reg_req_valid, .reg_req_ready(1'b1), .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid(1'b0), .reg_rsp_rdata(32'h0), .reg_rsp_status(2'b00),
    .record_valid(1'b0), .record_ready, .record_data(128'h0),
    .domain_reset
  );

  // results
  int    passed = 0;
  int    failed = 0;
  int    weakness_failed = 0;
  string planted = "";

  initial void'($value$plusargs("plant=%s", planted));

  task automatic finish();
    $display("tb_eth_reset: %0d known weakness checks failed", weakness_failed);
    $display("tb_eth_reset: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // A planted check expects one more than the right value, so that the run must fail there.
  // The run ends after it.
  task automatic compare(input string label, input string name, input int actual, input int expected,
                         input string what);
    if (name == planted) expected++;
    if (actual == expected) begin
      passed++;
      $display("tb_eth_reset: %s %s passed, %s %0d", label, name, what, actual);
    end else begin
      failed++;
      if (label != "check") weakness_failed++;
      $display("tb_eth_reset: %s %s FAILED, %s %0d, expected %0d", label, name, what, actual, expected);
    end
    if (name == planted) finish();
  endtask

  task automatic check(input string name, input int actual, input int expected, input string what);
    compare("check", name, actual, expected, what);
  endtask

  task automatic weakness(input string name, input int actual, input int expected, input string what);
    compare("known weakness", name, actual, expected, what);
  endtask

  task automatic note(input string message);
    $display("tb_eth_reset: %s", message);
  endtask

  // observed state
  function automatic int dropped();
    return int'(dut.command.frames_dropped);
  endfunction

  int receive_resets = 0;
  int frames_resets = 0;
  int bytes_read = 0;
  int unknown_bytes = 0;
  int frame_ends = 0;

  always @(negedge dut.rst_rx_n) receive_resets++;
  always @(negedge dut.frame_fifo.rd_rst_n) frames_resets++;

  always @(posedge clk_eth_tx)
    if (dut.frame_pop) begin
      bytes_read++;
      if ($isunknown(dut.frame_data_rx)) unknown_bytes++;
      else if (dut.frame_data_rx[8]) frame_ends++;
    end

  // wait for a number of transmit cycles
  task automatic cycles(input int count);
    repeat (count) @(posedge clk_eth_tx);
  endtask

  // wait until the host has sent every queued byte and the port has counted the frame
  task automatic frame_sent();
    while (host.wire_bytes.size() > 0) cycles(1);
    cycles(40);
  endtask

  // send a frame of good length with a wrong FCS
  task automatic send_bad_frame();
    host.send_command(OP_READ, {8'h00, REG_COUNTERS}, 1, 0, "fcs");
    frame_sent();
  endtask

  task automatic stop_receive_clock();
    rx_clock_wanted = 1'b0;
    wait (!rx_clock_on);
  endtask

  task automatic start_receive_clock();
    rx_clock_wanted = 1'b1;
    wait (rx_clock_on);
  endtask

  // Pulse a reset request as a transmit-domain register, for as long as eth_command holds its
  // domain_reset pulse.
  int pulse_cycles;

  task automatic pulse(input bit transmit);
    @(posedge clk_eth_tx);
    if (transmit) eth_tx_reset_async <= 1'b1;
    else          eth_rx_reset_async <= 1'b1;
    cycles(pulse_cycles);
    eth_tx_reset_async <= 1'b0;
    eth_rx_reset_async <= 1'b0;
  endtask

  // Wait for the frame FIFO's read side to be reset and released. A reset still held counts -1.
  task automatic frames_reset_passed(input string name, input int earlier);
    int count;
    for (int i = 0; i < pulse_cycles + 50 && frames_resets == earlier; i++) cycles(1);
    for (int i = 0; i < pulse_cycles + 50 && !dut.frame_fifo.rd_rst_n; i++) cycles(1);
    count = dut.frame_fifo.rd_rst_n ? frames_resets - earlier : -1;
    check(name, count, 1, "frame FIFO read resets passed");
    cycles(20);
  endtask

  // wait for the receive domain to be reset and released
  task automatic receive_reset_passed(input string name, input int earlier);
    int count;
    for (int i = 0; i < pulse_cycles + 50 && receive_resets == earlier; i++) cycles(1);
    for (int i = 0; i < pulse_cycles + 50 && !dut.rst_rx_n; i++) cycles(1);
    count = dut.rst_rx_n ? receive_resets - earlier : -1;
    check(name, count, 1, "receive domain resets passed");
    cycles(20);
  endtask

  // read HOST_COUNTERS with a command, a frame that the parser takes
  task automatic read_counters(input string name, input int expected);
    int status;
    int done;
    int frames_before;
    frames_before = frame_ends;
    host.command(OP_READ, {8'h00, REG_COUNTERS}, 1, status, done, 100, 1);
    cycles(20);
    check({name, "_status"}, status, 0, "reply status");
    check({name, "_through_fifo"}, frame_ends - frames_before, 1, "frames read from the FIFO");
    check({name, "_frames_dropped"}, int'(host.reply_words[0][15:0]), expected, "frames dropped read by the host");
  endtask

  int drops;

  // send a bad frame and check that it counts one drop
  task automatic send_counted_bad_frame(input string name);
    drops = dropped();
    send_bad_frame();
    check(name, dropped(), drops + 1, "frames dropped");
    drops = dropped();
  endtask

  // bring the drop toggle to 1 with one or two counted drops
  task automatic toggle_to_one(input string name);
    send_counted_bad_frame({name, "_first_drop"});
    if (!dut.rx_drop_toggle) send_counted_bad_frame({name, "_second_drop"});
    check({name, "_toggle_at_one"}, int'(dut.rx_drop_toggle), 1, "drop toggle");
  endtask

  int resets_before;
  int frames_before;
  int bytes_before;
  int unknown_before;
  int replies_before;
  int errors_before;

  // main sequence
  initial begin
    pulse_cycles = dut.command.PULSE_CYCLES;
    host.device_mac = DEFAULT_MAC;
    host.device_mac_known = 1'b1;

    // power-up resets
    cycles(20);
    eth_rx_reset_async <= 1'b0;
    eth_tx_reset_async <= 1'b0;
    rst_core_n = 1'b1;
    cycles(50);
    check("power_up_released", {dut.rst_rx_n, dut.frame_fifo.rd_rst_n, dut.command.rst_n}, 3'b111,
          "receive, frames and transmit resets released");

    // one drop, the toggle at 1, nothing committed
    note("receive reset with rgmii_rxc stopped");
    send_counted_bad_frame("first_drop_counted");
    check("drop_toggle_at_one", int'(dut.rx_drop_toggle), 1, "drop toggle");
    check("nothing_committed", int'(dut.frame_fifo.committed), 0, "committed write pointer");

    // reset with the receive clock stopped
    stop_receive_clock();
    resets_before = frames_resets;
    fork
      pulse(1'b0);
      frames_reset_passed("stopped_frames_reset", resets_before);
    join
    check("stopped_receive_waits", int'(dut.rst_rx_n), 1, "receive reset while rgmii_rxc is stopped");
    check("stopped_no_early_drop", dropped(), drops, "frames dropped before rgmii_rxc returns");

    // clock back, receive domain through its reset
    resets_before = receive_resets;
    start_receive_clock();
    receive_reset_passed("stopped_receive_reset", resets_before);
    check("stopped_no_drop", dropped(), drops, "frames dropped after the receive reset");

    // port still counts and passes frames
    send_counted_bad_frame("stopped_later_drop");
    read_counters("stopped_command", drops);

    // receive reset with both clocks running and the toggle at 1
    note("receive and transmit resets with both clocks running");
    toggle_to_one("running_receive");
    resets_before = receive_resets;
    pulse(1'b0);
    receive_reset_passed("running_receive_reset", resets_before);
    check("running_receive_no_drop", dropped(), drops, "frames dropped after the receive reset");
    send_counted_bad_frame("running_drop_after_receive_reset");

    // transmit reset with the toggle at 1, which clears the counter
    toggle_to_one("running_transmit");
    resets_before = receive_resets;
    pulse(1'b1);
    receive_reset_passed("running_transmit_reset", resets_before);
    check("running_transmit_no_drop", dropped(), 0, "frames dropped after the transmit reset");
    send_counted_bad_frame("running_drop_after_transmit_reset");
    read_counters("running_command", 1);
    errors_before = host.errors;
    check("host_model_errors", errors_before, 0, "errors reported by the RGMII host model");

    // A good frame has passed, so the write side's published pointer is not 0. With rgmii_rxc
    // stopped, the read side is reset alone and then sees that pointer again.
    note("known weakness: receive reset with rgmii_rxc stopped after a good frame");
    drops = dropped();
    frames_before = frame_ends;
    bytes_before = bytes_read;
    unknown_before = unknown_bytes;
    replies_before = host.replies;
    stop_receive_clock();
    resets_before = frames_resets;
    fork
      pulse(1'b0);
      frames_reset_passed("stale_frames_reset", resets_before);
    join
    cycles(250);
    note($sformatf("while rgmii_rxc was stopped the FIFO delivered %0d bytes, %0d frame ends, %0d unknown bytes",
                   bytes_read - bytes_before, frame_ends - frames_before, unknown_bytes - unknown_before));
    resets_before = receive_resets;
    start_receive_clock();
    receive_reset_passed("stale_receive_reset", resets_before);
    cycles(12_500);
    note($sformatf("in all the FIFO delivered %0d bytes, %0d frame ends, %0d unknown bytes, %0d replies",
                   bytes_read - bytes_before, frame_ends - frames_before, unknown_bytes - unknown_before,
                   host.replies - replies_before));
    note($sformatf("frames dropped went from %0d to %0d, the host model reported %0d errors",
                   drops, dropped(), host.errors - errors_before));
    weakness("stale_entries", bytes_read - bytes_before, 0, "bytes read from the FIFO with no frame sent");

    // see whether the next commands are answered
    for (int attempt = 1; attempt <= 2; attempt++) begin
      int status;
      int done;
      host.quiet = 1'b1;
      host.command(OP_READ, {8'h00, REG_COUNTERS}, 1, status, done, 100, 1);
      host.quiet = 1'b0;
      if (status < 0) note($sformatf("command %0d after the stale entries: no reply", attempt));
      else            note($sformatf("command %0d after the stale entries: status %0d", attempt, status));
    end

    finish();
  end

  // time-out
  initial begin
    #2ms;
    check("time_out", 1, 0, "simulation time-outs");
    finish();
  end

endmodule
