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
  string planted = "";

  initial void'($value$plusargs("plant=%s", planted));

  task automatic finish();
    $display("tb_eth_reset: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // A planted check is given an expectation that the right value cannot meet, so that the run
  // must fail there. The run ends after it.
  task automatic result(input string name, input bit good, input string detail);
    if (good) begin
      passed++;
      $display("tb_eth_reset: check %s passed, %s", name, detail);
    end else begin
      failed++;
      $display("tb_eth_reset: check %s FAILED, %s", name, detail);
    end
    if (name == planted) finish();
  endtask

  task automatic check(input string name, input int actual, input int expected, input string what);
    string detail;
    if (name == planted) expected++;
    detail = $sformatf("%s %0d", what, actual);
    if (actual != expected) detail = {detail, $sformatf(", expected %0d", expected)};
    result(name, actual == expected, detail);
  endtask

  task automatic check_range(input string name, input int actual, input int low, input int high,
                             input string what);
    int width;
    width = high - low + 1;
    if (name == planted) begin
      low += width;
      high += width;
    end
    result(name, actual >= low && actual <= high,
           $sformatf("%s %0d, expected %0d to %0d", what, actual, low, high));
  endtask

  task automatic check_order(input string name, input string actual, input string expected);
    string detail;
    if (name == planted) expected = {expected, " read_reset"};
    detail = {"resets in order: ", actual};
    if (actual != expected) detail = {detail, ", expected ", expected};
    result(name, actual == expected, detail);
  endtask

  task automatic note(input string message);
    $display("tb_eth_reset: %s", message);
  endtask

  // observed state
  function automatic int dropped();
    return int'(dut.command.frames_dropped);
  endfunction

  int    receive_resets = 0;
  int    frames_resets = 0;
  int    bytes_read = 0;
  int    unknown_bytes = 0;
  int    frame_ends = 0;
  string reset_order = "";
  time   request_time;
  time   read_reset_time;
  time   read_release_time;
  time   receive_release_time;

  function automatic void log_reset(input string event_name);
    if (reset_order == "") reset_order = event_name;
    else                   reset_order = {reset_order, " ", event_name};
  endfunction

  always @(negedge dut.rst_rx_n) begin
    receive_resets++;
    log_reset("receive_reset");
  end

  always @(posedge dut.rst_rx_n) begin
    receive_release_time = $time;
    log_reset("receive_release");
  end

  always @(negedge dut.frame_fifo.rd_rst_n) begin
    frames_resets++;
    read_reset_time = $time;
    log_reset("read_reset");
  end

  always @(posedge dut.frame_fifo.rd_rst_n) begin
    read_release_time = $time;
    log_reset("read_release");
  end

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
    request_time = $time;
    if (transmit) eth_tx_reset_async <= 1'b1;
    else          eth_rx_reset_async <= 1'b1;
    cycles(pulse_cycles);
    eth_tx_reset_async <= 1'b0;
    eth_rx_reset_async <= 1'b0;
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

  // The read side is asserted on the second clk_eth_tx edge after the request. A read side reset
  // taken from the requests themselves is released on the sixth edge after the request ends, so
  // holding for 250 cycles shows that it waits for the receive side.
  localparam int ASSERT_NS   = 16;
  localparam int HOLD_CYCLES = 250;

  // reset with rgmii_rxc stopped
  task automatic reset_while_stopped(input string name, input bit transmit);
    int earlier;
    int asserted_ns;
    stop_receive_clock();
    earlier = frames_resets;
    reset_order = "";
    pulse(transmit);
    cycles(HOLD_CYCLES);
    asserted_ns = frames_resets > earlier ? int'(read_reset_time) - int'(request_time) : -1;
    check({name, "_frames_asserted"}, asserted_ns, ASSERT_NS, "ns from the request to the read side's reset");
    check({name, "_frames_held"}, int'(!dut.frame_fifo.rd_rst_n && dut.command.rx_flush), 1,
          "read side and parser flush held in reset");
    check({name, "_receive_waits"}, int'(dut.rst_rx_n), 1, "receive reset while rgmii_rxc is stopped");
  endtask

  // The receive domain's pending flag clears one rgmii_rxc edge after its release. The read side
  // follows on the fifth clk_eth_tx edge after that (two chain flops, two assertion flops and the
  // reset copy), so more than 40 ns and at most 48 ns after the receive release.
  localparam int RELEASE_MIN_NS = 41;
  localparam int RELEASE_MAX_NS = 48;

  // restart rgmii_rxc and follow both resets
  task automatic clock_returns(input string name);
    int earlier;
    int release_ns;
    earlier = receive_resets;
    start_receive_clock();
    receive_reset_passed({name, "_receive_reset"}, earlier);
    for (int i = 0; i < pulse_cycles + 50 && !dut.frame_fifo.rd_rst_n; i++) cycles(1);
    release_ns = dut.frame_fifo.rd_rst_n ? int'(read_release_time) - int'(receive_release_time) : -1;
    check_order({name, "_reset_order"}, reset_order, "read_reset receive_reset receive_release read_release");
    check_range({name, "_frames_release"}, release_ns, RELEASE_MIN_NS, RELEASE_MAX_NS,
                "ns from the receive domain's release to the read side's");
  endtask

  // A good frame has passed, so the write side's published pointer is not 0. The FIFO must
  // deliver nothing until a new frame is sent. The wait of 100 us after the clock returns
  // covers a read side that runs once through its whole pointer range.
  task automatic no_stale_entries(input string name, input bit transmit);
    int frames_before;
    int bytes_before;
    int unknown_before;
    int replies_before;
    frames_before = frame_ends;
    bytes_before = bytes_read;
    unknown_before = unknown_bytes;
    replies_before = host.replies;

    reset_while_stopped(name, transmit);
    note($sformatf("while rgmii_rxc was stopped the FIFO delivered %0d bytes, %0d frame ends, %0d unknown bytes",
                   bytes_read - bytes_before, frame_ends - frames_before, unknown_bytes - unknown_before));

    clock_returns(name);
    cycles(12_500);
    note($sformatf("in all the FIFO delivered %0d bytes, %0d frame ends, %0d unknown bytes, %0d replies",
                   bytes_read - bytes_before, frame_ends - frames_before, unknown_bytes - unknown_before,
                   host.replies - replies_before));
    check({name, "_entries"}, bytes_read - bytes_before, 0, "bytes read from the FIFO with no frame sent");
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
    reset_while_stopped("stopped", 1'b0);
    check("stopped_no_early_drop", dropped(), drops, "frames dropped before rgmii_rxc returns");

    // clock back, receive domain through its reset
    clock_returns("stopped");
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

    // stale entries after a receive reset
    note("receive reset with rgmii_rxc stopped after a good frame");
    drops = dropped();
    no_stale_entries("stale", 1'b0);
    check("stale_no_drop", dropped(), drops, "frames dropped after the receive reset");
    read_counters("stale_command", drops);

    // stale entries after a transmit reset, which clears the counter
    note("transmit reset with rgmii_rxc stopped after a good frame");
    no_stale_entries("stale_transmit", 1'b1);
    check("stale_transmit_no_drop", dropped(), 0, "frames dropped after the transmit reset");
    send_counted_bad_frame("stale_transmit_later_drop");
    read_counters("stale_transmit_command", 1);
    check("stale_host_model_errors", host.errors - errors_before, 0, "errors reported by the RGMII host model");

    finish();
  end

  // time-out
  initial begin
    #2ms;
    check("time_out", 1, 0, "simulation time-outs");
    finish();
  end

endmodule
