// Link losses at the read_filter boundary
`timescale 1ns/1ps
module tb_link;

  // Rows leave the sensor every 5,000 words (200 us at 40 ns a word), as at
  // the sensor's 5 kHz.
  localparam int ROW_WORDS    = 2049;
  localparam int PERIOD_WORDS = 5000;
  localparam int WATCH_CYCLES = 50;
  localparam int LOCK_CYCLES  = 5000;

  localparam logic [23:0] STATUS        = 24'h000008;
  localparam logic [23:0] ROWS_RECEIVED = 24'h000040;
  localparam logic [23:0] LINK_LOSSES   = 24'h000064;

  // A restarted link must pass a row to the core within the rest of the
  // interrupted row period, one whole row and 1 us for the reset release,
  // the bridge reopening and the pointer crossing.
  localparam realtime ROW_BOUND = (PERIOD_WORDS + ROW_WORDS) * 40.0 + 1000.0;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  always #10 clk_core = !clk_core;

  // sensor, frame gate and DDR capture
  logic       link_clk;
  logic [1:0] link_data;
  logic       link_frame;
  logic       frame_enable = 1'b1;
  logic [1:0] link_data_rise, link_data_fall;
  logic       link_frame_rise, link_frame_fall;

  sensor_model u_sensor (.link_clk, .link_data, .link_frame);

  for (genvar pair = 0; pair < 2; pair++) begin : data_capture
    IDDRX1F data_ddr (
      .D (link_data[pair]), .SCLK (link_clk), .RST (1'b0),
      .Q0 (link_data_rise[pair]), .Q1 (link_data_fall[pair])
    );
  end

  IDDRX1F frame_ddr (
    .D (link_frame & frame_enable), .SCLK (link_clk), .RST (1'b0),
    .Q0 (link_frame_rise), .Q1 (link_frame_fall)
  );

  // Model the shell's link reset. A request clears the release chain at
  // once, the reset is asserted on the next clk_link edge and released on
  // the third edge after every request has cleared, so with clk_link
  // stopped it neither asserts nor releases.
  logic       link_hold_reset;
  logic       host_link_reset = 1'b1;
  logic       link_reset_request;
  logic [1:0] release_chain = '0;
  logic       rst_link_n = 1'b0;

  assign link_reset_request = link_hold_reset === 1'b1 || host_link_reset;

  always @(posedge link_clk or posedge link_reset_request)
    if (link_reset_request) release_chain <= '0;
    else                    release_chain <= {release_chain[0], 1'b1};

  always @(posedge link_clk) rst_link_n <= release_chain[1];

  // register bus
  logic        reg_req_valid = 1'b0;
  logic        reg_req_ready;
  logic [21:0] reg_req_addr = '0;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic [1:0]  reg_rsp_status;

  read_filter u_dut (
    .clk_link (link_clk), .rst_link_n,
    .link_data_rise, .link_data_fall, .link_frame_rise, .link_frame_fall,
    .link_pll_locked (1'b1), .link_hold_reset,
    .clk_core, .rst_core_n,
    .mem_port_up (1'b1), .mem_req_valid (), .mem_req_ready (1'b1), .mem_req_write (),
    .mem_req_addr (), .mem_req_beats (), .mem_req_wdata (), .mem_req_wmask (),
    .mem_rsp_valid (1'b0), .mem_rsp_rdata ('0),
    .reg_req_valid, .reg_req_ready, .reg_req_write (1'b0), .reg_req_addr, .reg_req_wdata ('0),
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .record_valid (), .record_ready (1'b1), .record_data (),
    .eject_clk (), .eject_phase (), .eject_data ()
  );

  // ---------------------------------------------------------------- rows

  // hand the sensor a row after every PERIOD_WORDS - ROW_WORDS idle words
  int row_number = 0;

  initial begin
    longint idle_start;
    forever begin
      wait (!u_sensor.row_pending);
      idle_start = u_sensor.words_sent;
      wait (u_sensor.words_sent >= idle_start + (PERIOD_WORDS - ROW_WORDS));
      for (int channel = 0; channel < 2048; channel++)
        u_sensor.row_words[channel] = 16'(16'h2000 + 16'(row_number * 7) + 16'(channel));
      row_number++;
      u_sensor.row_pending = 1'b1;
    end
  end

  // ---------------------------------------------------------------- monitors

  int      hold_rises = 0;
  realtime hold_rise_time = 0.0;
  realtime hold_fall_time = 0.0;
  int      rows_seen = 0;
  realtime row_time = 0.0;

  always @(posedge link_hold_reset) begin
    hold_rises++;
    hold_rise_time = $realtime;
  end

  always @(negedge link_hold_reset) hold_fall_time = $realtime;

  realtime reset_time = 0.0;

  always @(negedge rst_link_n) reset_time = $realtime;

  always @(posedge clk_core)
    if (u_dut.row_received === 1'b1) begin
      rows_seen++;
      row_time = $realtime;
    end

  // ---------------------------------------------------------------- checks

  int passed = 0;
  int failed = 0;
  string case_name = "startup";

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else begin
      failed++;
      $display("tb_link: %s: check %s FAILED: %s", case_name, name, detail);
    end
  endtask

  task automatic finish();
    $display("tb_link: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // read one register through the bus
  task automatic read_register(input logic [23:0] address, output logic [31:0] value);
    int waited;
    @(negedge clk_core);
    reg_req_addr  = address[23:2];
    reg_req_valid = 1'b1;
    @(posedge clk_core);
    while (!reg_req_ready) @(posedge clk_core);
    @(negedge clk_core);
    reg_req_valid = 1'b0;
    waited = 0;
    while (!reg_rsp_valid && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    check("register_reply", reg_rsp_valid && reg_rsp_status == 2'd0,
          $sformatf("read of %06h answered status %0d after %0d cycles", address, reg_rsp_status, waited));
    value = reg_rsp_rdata;
  endtask

  function automatic string microseconds(input real value);
    return $sformatf("%0.2f us", value / 1000.0);
  endfunction

  // stop a run that hangs
  initial begin
    #10ms;
    $display("tb_link: %s: time-out at %s", case_name, microseconds($realtime));
    failed++;
    finish();
  end

  // Wait for link_hold_reset to reach a level, for at most limit core
  // cycles, and give the cycles waited.
  task automatic wait_hold(input logic level, input int limit, output int cycles);
    cycles = 0;
    while (link_hold_reset !== level && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
  endtask

  // Wait until the sensor is early in a row, so that no row start follows
  // closely on a restart.
  task automatic wait_mid_row();
    wait (u_sensor.in_row && u_sensor.row_word >= 100 && u_sensor.row_word < 1000);
  endtask

  // stop clk_link low after its next falling edge
  task automatic stop_link_clock();
    @(posedge link_clk);
    #3 u_sensor.hold_clock = 1'b1;
    #5;
  endtask

  // request a link reset for 40 ns
  task automatic pulse_host_link_reset();
    host_link_reset = 1'b1;
    #40 host_link_reset = 1'b0;
  endtask

  // Check that a row reaches the core within ROW_BOUND of start, that
  // ROWS_RECEIVED moved past rows_earlier, and that the link is up.
  task automatic expect_rows(input real start, input logic [31:0] rows_earlier, input string event_name);
    logic [31:0] value;
    int          rows_at_start;
    rows_at_start = rows_seen;
    while (rows_seen == rows_at_start && $realtime <= start + ROW_BOUND) @(posedge clk_core);
    check("row_within_bound", rows_seen > rows_at_start && row_time - start <= ROW_BOUND,
          $sformatf("no row within %s of %s at %s", microseconds(ROW_BOUND), event_name, microseconds(start)));
    if (rows_seen > rows_at_start)
      $display("tb_link: %s: first row %s after %s", case_name, microseconds(row_time - start), event_name);
    read_register(ROWS_RECEIVED, value);
    check("rows_received_moved", value > rows_earlier, $sformatf("ROWS_RECEIVED %0d, %0d before", value, rows_earlier));
    read_register(STATUS, value);
    check("link_up_again", value[3], $sformatf("STATUS %08h", value));
  endtask

  // ---------------------------------------------------------------- cases

  logic [31:0] losses_before;
  logic [31:0] rows_before;
  int          holds_before;

  // name the case and take the counts it starts from
  task automatic begin_case(input string name, input string action);
    case_name = name;
    read_register(LINK_LOSSES, losses_before);
    read_register(ROWS_RECEIVED, rows_before);
    holds_before = hold_rises;
    $display("tb_link: %s: LINK_LOSSES %0d, %s", case_name, losses_before, action);
  endtask

  // check the losses counted and the holds seen since the case began
  task automatic expect_losses(input string name, input int losses, input int holds);
    logic [31:0] value;
    read_register(LINK_LOSSES, value);
    check({name, "_count"}, value == losses_before + losses,
          $sformatf("LINK_LOSSES %0d, %0d when the case began", value, losses_before));
    check({name, "_holds"}, hold_rises == holds_before + holds,
          $sformatf("%0d holds since the case began, the last rising at %s", hold_rises - holds_before,
                    microseconds(hold_rise_time)));
  endtask

  logic [31:0] status;
  realtime     restart_time;
  int          cycles;

  initial begin
    $display("tb_link: %s: core and link reset", case_name);
    repeat (8) @(posedge clk_core);
    rst_core_n = 1'b1;
    #200 host_link_reset = 1'b0;
    wait (reg_req_ready === 1'b1);
    while (rows_seen == 0 && $realtime <= ROW_BOUND + 50us) @(posedge clk_core);
    check("first_row", rows_seen >= 1, "no row after the reset");
    read_register(STATUS, status);
    check("link_up", status[3], $sformatf("STATUS %08h", status));
    losses_before = 0;
    holds_before  = 0;
    expect_losses("no_loss_at_start", 0, 0);

    // clock stopped through the whole hold
    begin_case("stop_through_hold", "stopping clk_link in a row with the marker toggle at 1");

    // Stop while the receiver's marker toggle stands at 1, because only
    // then does a reset that clears the toggle change it.
    wait_mid_row();
    wait (u_dut.marker_toggle === 1'b0);
    wait (u_dut.marker_toggle === 1'b1);
    repeat (3) @(posedge link_clk);
    stop_link_clock();
    check("toggle_at_stop", u_dut.marker_toggle === 1'b1, "the marker toggle stood at 0 when clk_link stopped");

    wait_hold(1'b1, 2 * WATCH_CYCLES, cycles);
    check("loss_after_watch", link_hold_reset === 1'b1 && cycles >= WATCH_CYCLES - 5 && cycles <= WATCH_CYCLES + 10,
          $sformatf("hold %0d cycles after the stop", cycles));
    $display("tb_link: %s: link_hold_reset rose %0d cycles after the stop", case_name, cycles);
    expect_losses("loss_in_hold", 1, 1);

    wait_hold(1'b0, LOCK_CYCLES + 100, cycles);
    check("hold_length", link_hold_reset === 1'b0 && (hold_fall_time - hold_rise_time) / 20.0 >= LOCK_CYCLES
          && (hold_fall_time - hold_rise_time) / 20.0 <= LOCK_CYCLES + 10,
          $sformatf("hold of %0.0f cycles", (hold_fall_time - hold_rise_time) / 20.0));
    $display("tb_link: %s: hold released after %s, clk_link still stopped", case_name,
             microseconds(hold_fall_time - hold_rise_time));

    #200us;
    check("reset_waits_for_clock", rst_link_n === 1'b1, "rst_link_n changed with clk_link stopped");
    check("waiting_for_marker", u_dut.link_up === 1'b0 && link_hold_reset === 1'b0,
          $sformatf("link_up %b, link_hold_reset %b", u_dut.link_up, link_hold_reset));

    $display("tb_link: %s: restarting clk_link", case_name);
    u_sensor.hold_clock = 1'b0;
    restart_time = $realtime;
    #100;
    check("reset_at_restart", reset_time > restart_time && rst_link_n === 1'b1,
          $sformatf("rst_link_n last fell at %s, restart at %s", microseconds(reset_time), microseconds(restart_time)));
    expect_rows(restart_time, rows_before, "the clock restart");
    expect_losses("no_loss_at_restart", 1, 1);

    // short pause, restarted inside the hold
    begin_case("short_pause", "clk_link stopped for 20 us");
    wait_mid_row();
    stop_link_clock();
    #20us;
    u_sensor.hold_clock = 1'b0;
    wait_hold(1'b0, LOCK_CYCLES + 100, cycles);
    expect_rows(hold_fall_time, rows_before, "the hold release");
    expect_losses("one_loss", 1, 1);

    // host link reset while the link is up
    begin_case("reset_while_up", "40 ns link reset request");
    wait_mid_row();
    pulse_host_link_reset();
    wait_hold(1'b1, 2 * WATCH_CYCLES, cycles);
    check("reset_is_loss", link_hold_reset === 1'b1 && cycles <= 10,
          $sformatf("hold %0d cycles after the reset", cycles));
    $display("tb_link: %s: link_hold_reset rose %0d cycles after the reset request", case_name, cycles);
    wait_hold(1'b0, LOCK_CYCLES + 100, cycles);
    expect_rows(hold_fall_time, rows_before, "the hold release");
    expect_losses("one_loss", 1, 1);

    // host link reset while waiting for a marker after a hold
    begin_case("reset_after_hold", "frame pair held low, link reset request after the hold");
    frame_enable = 1'b0;
    wait_hold(1'b1, 2 * WATCH_CYCLES, cycles);
    wait_hold(1'b0, LOCK_CYCLES + 100, cycles);
    #5us;
    pulse_host_link_reset();
    #10us;
    check("waiting_after_reset", u_dut.link_up === 1'b0 && link_hold_reset === 1'b0,
          $sformatf("link_up %b, link_hold_reset %b", u_dut.link_up, link_hold_reset));
    wait_mid_row();
    frame_enable = 1'b1;
    expect_rows($realtime, rows_before, "the frame restart");
    expect_losses("no_loss_in_wait", 1, 1);

    // host link reset while waiting for a marker after a core reset
    case_name = "reset_after_core_reset";
    $display("tb_link: %s: core reset with the frame pair held low", case_name);

    // Reset the core and hold the frame low just after the marker toggle
    // rises, so the monitor comes out of the reset with no marker to find
    // and the toggle at 1 for the link reset to clear.
    wait (u_dut.marker_toggle === 1'b0);
    wait (u_dut.marker_toggle === 1'b1);
    @(negedge clk_core) rst_core_n = 1'b0;
    frame_enable = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    check("toggle_at_reset", u_dut.marker_toggle === 1'b1, "the marker toggle stood at 0 after the core reset");
    wait (reg_req_ready === 1'b1);
    begin_case("reset_after_core_reset", "link reset request");
    check("counter_cleared", losses_before == 0, $sformatf("LINK_LOSSES %0d after the core reset", losses_before));
    pulse_host_link_reset();
    #10us;
    check("waiting_after_reset", u_dut.link_up === 1'b0 && link_hold_reset === 1'b0,
          $sformatf("link_up %b, link_hold_reset %b", u_dut.link_up, link_hold_reset));
    expect_losses("no_loss_in_wait", 0, 0);
    wait_mid_row();
    frame_enable = 1'b1;
    expect_rows($realtime, rows_before, "the frame restart");
    expect_losses("no_loss_at_relock", 0, 0);

    finish();
  end

endmodule
