// Top-level testbench at the pins
`timescale 1ns / 1ps
module tb_top;

  // pins
  wire        link_clk;
  wire [1:0]  link_data;
  wire        link_frame;
  wire        eject;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        mdc;
  wire        mdio;
  wire        phy_reset_n;
  logic       clk_ref_ur = 1'b0;
  logic       clk_ref_ul = 1'b0;
  logic       reset_button_n = 1'b0;
  wire  [3:0] led;

  levanter_top dut (.*);

  sensor_model sensor (
    .link_clk   (link_clk),
    .link_data  (link_data),
    .link_frame (link_frame)
  );

  rgmii_host host (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  sdram_model sdram (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  eject_decoder ejects (.eject(eject));

`ifdef TB_BAD_SDRAM_TIMING
  // put two refresh commands on the pins back to back, to see the SDRAM
  // model catch the short refresh cycle
  initial begin
    #500000;
    @(negedge sdram_clk);
    force sdram_cs_n = 1'b0;
    force sdram_ras_n = 1'b0;
    force sdram_cas_n = 1'b0;
    force sdram_we_n = 1'b1;
    repeat (2) @(negedge sdram_clk);
    release sdram_cs_n;
    release sdram_ras_n;
    release sdram_cas_n;
    release sdram_we_n;
  end
`endif

  pullup (mdio);

  // board reference clocks, 25 MHz
  always #20 clk_ref_ur = !clk_ref_ur;
  always #20.0005 clk_ref_ul = !clk_ref_ul;

  // ------------------------------------------------------------------
  // checks of the read_filter boundary
  // ------------------------------------------------------------------

  int boundary_errors = 0;
  int write_beats_left = 0;
  logic [23:4] write_address;

  task automatic boundary_error(input string message);
    boundary_errors++;
    if (boundary_errors <= 20) $display("tb_top: boundary error at %0.1f ns: %s", $realtime, message);
  endtask

  // sample at the falling edge, where the port is settled for the rising one
  always @(negedge dut.clk_core) if (dut.rst_core_n) begin
    if (dut.mem_req_valid && dut.mem_req_ready && !dut.mem_port_up)
      boundary_error("memory request taken while the memory port is down");
    if (dut.mem_rsp_valid && !dut.mem_port_up)
      boundary_error("read beat while the memory port is down");
    if (write_beats_left > 0) begin
      if (!dut.mem_req_valid || !dut.mem_req_ready)
        boundary_error("write beats not on consecutive cycles");
      else if (dut.mem_req_addr != write_address || !dut.mem_req_write)
        boundary_error("request fields changed inside a write");
      if (dut.mem_req_valid && dut.mem_req_ready) write_beats_left--;
    end else if (dut.mem_req_valid && dut.mem_req_ready && dut.mem_req_write) begin
      if (dut.mem_req_beats == 0 || dut.mem_req_beats > 17) boundary_error("beat count out of range");
      write_beats_left = int'(dut.mem_req_beats) - 1;
      write_address = dut.mem_req_addr;
    end else if (dut.mem_req_valid && dut.mem_req_ready) begin
      if (dut.mem_req_beats == 0 || dut.mem_req_beats > 17) boundary_error("beat count out of range");
    end
  end

  always @(negedge dut.clk_core) if (!dut.rst_core_n) write_beats_left = 0;

  // records handed to the host port
  int core_records = 0;
  always @(negedge dut.clk_core)
    if (dut.rst_core_n && dut.record_valid && dut.record_ready) core_records++;

  // ------------------------------------------------------------------
  // random memory stalls
  // ------------------------------------------------------------------

  // Hold the controller's request input low on random memory cycles, so
  // that requests wait in the port. The force changes on the falling edge,
  // because on the rising edge it races the flops that sample the request.
  int stall_percent = 0;
  always @(negedge dut.clk_mem)
    if (stall_percent > 0 && int'($urandom_range(99)) < stall_percent) force dut.sdram.request_valid = 1'b0;
    else release dut.sdram.request_valid;

  // ------------------------------------------------------------------
  // stimulus
  // ------------------------------------------------------------------

  int     log_file;
  int     stim_file;
  string  stim_path;
  string  log_path;
  string  scenario;
  int     expected_records;
  int     max_ms;
  int     checks_passed = 0;
  int     checks_failed = 0;
  int     rows_total = 0;
  int     commands = 0;
  int     command_mismatches = 0;
  bit     rows_since_command = 1'b0;
  bit     hold_rows = 1'b0;
  int     seed;

  // print a progress line at once, since the output is piped
  task automatic progress(input string text);
    $display("tb_top: %s", text);
    $fflush();
  endtask

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) checks_passed++;
    else checks_failed++;
    $fdisplay(log_file, "check %s %s %s", name, ok ? "passed" : "failed", detail);
    progress($sformatf("check %s %s %s", name, ok ? "passed" : "FAILED", detail));
  endtask

  task automatic stop_run(input string reason);
    check("run", 1'b0, reason);
    $display("tb_top: %0d passed, %0d failed", checks_passed, checks_failed);
    $fclose(log_file);
    $finish;
  endtask

  // wait for the rows in the link pipeline to reach the segmenter
  task automatic settle_rows();
    if (rows_since_command) begin
      wait (!sensor.row_pending);
      #100000;
      rows_since_command = 1'b0;
    end
  endtask

  task automatic run_command(input int opcode, input int address, input int count, input int expected);
    int status;
    int done;
    settle_rows();
    host.command(8'(opcode), 32'(address), count, status, done);
    commands++;
    if (status != expected || (status == 0 && opcode == 2 && done != count)) begin
      command_mismatches++;
      if (command_mismatches <= 20)
        $display("tb_top: command %0d at 0x%06h: status %0d after %0d of %0d words, expected status %0d",
                 opcode, address, status, done, count, expected);
      $fdisplay(log_file, "command_mismatch %0d 0x%06h %0d %0d %0d", opcode, address, status, done, expected);
    end
  endtask

  // send one row to the sensor model
  task automatic send_row(input bit bad, input int idle, input int active);
    int channel;
    int value;
    wait (!sensor.row_pending && !hold_rows);
    for (int c = 0; c < sensor.CHANNELS; c++) sensor.row_words[c] = 16'(idle);
    for (int i = 0; i < active; i++) begin
      if ($fscanf(stim_file, "%d %d", channel, value) != 2) stop_run("unreadable row");
      sensor.row_words[channel] = 16'(value);
    end
    sensor.row_bad_crc = bad;
    sensor.row_pending = 1'b1;
    rows_since_command = 1'b1;
    rows_total++;
    if (rows_total % 50 == 0)
      progress($sformatf("%0d rows sent, %0d records received, %0d ejects, %0.3f ms", rows_total,
                         host.records, ejects.frames, $realtime / 1.0e6));
  endtask

  // wait for the records that the model gives, or until the host port is quiet
  task automatic drain();
    longint quiet_since;
    int     last_count;
    wait (!sensor.row_pending);
    quiet_since = longint'($realtime);
    last_count = host.records;
    while (host.records < expected_records && longint'($realtime) - quiet_since < 20000000) begin
      #10000;
      if (host.records != last_count) begin
        last_count = host.records;
        quiet_since = longint'($realtime);
      end
    end
    progress($sformatf("drained with %0d records of %0d expected at %0.3f ms", host.records,
                       expected_records, $realtime / 1.0e6));
  endtask

  // read back trace entries
  task automatic trace_read(input int address, input int count);
    int status;
    int done;
    host.command(8'd1, 32'(address), count, status, done);
    if (status != 0 || done != count) begin
      $fdisplay(log_file, "trace_error 0x%06h %0d %0d", address, status, done);
      return;
    end
    for (int i = 0; i < count; i += 2)
      $fdisplay(log_file, "trace_entry %0d %0d %0d", (address - 32'h120000) / 8 + i / 2,
                host.reply_words[i], host.reply_words[i + 1]);
  endtask

  // scenario actions, each placed before the row that it hits
  task automatic action(input string name);
    int status;
    int done;
    progress($sformatf("action %s before row %0d at %0.3f ms", name, rows_total, $realtime / 1.0e6));
    $fdisplay(log_file, "action %s %0d %0d", name, rows_total, longint'($realtime));
    case (name)
      "link_stop": begin
        // stop the forwarded clock half way through the row, then resume with idle words
        sensor.cut_after = sensor.CHANNELS / 2;
        sensor.row_cut = 1'b1;
        fork
          begin
            wait (sensor.cut_reached);
            sensor.hold_clock = 1'b1;
            #5000;
            sensor.hold_clock = 1'b0;
            #300000;
            sensor.row_cut = 1'b0;
          end
        join_none
      end
      "link_reset": begin
        // hold the link domain in reset for about 2 us in the middle of the row
        sensor.cut_after = sensor.CHANNELS / 2;
        sensor.row_cut = 1'b1;
        fork
          begin
            wait (sensor.cut_reached);
            command_words_one(32'h1);
            host.command(8'd2, 32'h200000, 1, status, done);
            #2000;
            command_words_one(32'h0);
            host.command(8'd2, 32'h200000, 1, status, done);
            #300000;
            sensor.row_cut = 1'b0;
          end
        join_none
      end
      "memory_reset_store", "memory_reset_load": begin
        fork
          memory_reset(name == "memory_reset_store");
        join_none
      end
      "core_reset", "transmit_reset": begin
        fork
          reset_with_records_queued(name == "core_reset");
        join_none
      end
      "core_reset_load": begin
        fork
          core_reset_in_load();
        join_none
      end
      "memory_reset_now": begin
        // hold the memory domain in reset through DOMAIN_RESET, with the rows stopped
        settle_rows();
        command_words_one(32'h4);
        host.command(8'd2, 32'h200000, 1, status, done);
        check("memory_reset_write", status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
        #2000;
        command_words_one(32'h0);
        host.command(8'd2, 32'h200000, 1, status, done);
        wait (dut.mem_port_up === 1'b1);
        progress($sformatf("memory port up again at %0.3f ms", $realtime / 1.0e6));
      end
      default: stop_run({"unknown action ", name});
    endcase
  endtask

  // Reset the core or the Ethernet transmit side as soon as a record has
  // entered the host port, while the rows go on. A core reset cuts the row
  // in flight and holds back the rows until the setup is loaded again, and
  // the log names the first row that the new epoch sees.
  task automatic reset_with_records_queued(input bit core);
    longint start;
    int     status;
    int     done;
    start = longint'($realtime);
    do @(negedge dut.clk_core);
    while (!(dut.record_valid && dut.record_ready) && longint'($realtime) - start < 50000000);
    check({core ? "core" : "transmit", "_reset_with_records_queued"}, dut.record_valid && dut.record_ready,
          $sformatf("at %0.3f ms", $realtime / 1.0e6));
    // A transmit reset drops the subscription, so subscribe again after the pulse.
    if (!core) begin
      command_words_one(32'h10);
      host.command(8'd2, 32'h200000, 1, status, done, 200, 5);
      #5000;
      host.command(8'd3, 32'h0, 1, status, done);
      check("subscribe_after_transmit_reset", status == 0, $sformatf("status %0d", status));
      return;
    end

    core_reset_now();
  endtask

  // Reset the core 300 ns after a state load is taken, while events and
  // state move through the memory port.
  task automatic core_reset_in_load();
    longint start;
    start = longint'($realtime);
    do @(negedge dut.clk_core);
    while (!(dut.mem_req_valid && dut.mem_req_ready && !dut.mem_req_write && dut.mem_req_beats >= 13)
           && longint'($realtime) - start < 50000000);
    check("core_reset_in_load", dut.mem_req_valid && dut.mem_req_ready && !dut.mem_req_write,
          $sformatf("state load taken at %0.3f ms", $realtime / 1.0e6));
    #300;
    core_reset_now();
  endtask

  // Hold the core in reset for 2 us, cutting the row in flight, then read
  // ID as the first access and load the setup again. The log names the
  // first row that the new epoch sees.
  task automatic core_reset_now();
    int status;
    int done;
    int first_row;
    hold_rows = 1'b1;
    first_row = rows_total;
    if (sensor.row_pending) begin
      sensor.cut_after = sensor.in_row ? sensor.row_word + 1 : 1;
      sensor.row_cut = 1'b1;
    end
    force dut.resets.domain_reset = 5'b00010;
    #2000;
    host.command(8'd1, 32'h000000, 1, status, done);
    check("core_reset_status", status == 3, $sformatf("ID read in core reset gave status %0d", status));
    release dut.resets.domain_reset;

    // send the first access as the reset ends
    host.command(8'd1, 32'h000000, 1, status, done);
    check("first_access_after_core_reset", status == 0 && host.reply_words[0] == 32'h4C564E54,
          $sformatf("ID read status %0d value %08h at %0.3f ms", status, host.reply_words[0],
                    $realtime / 1.0e6));
    #20000;
    sensor.row_cut = 1'b0;
    $fdisplay(log_file, "core_reset_row %0d", first_row);
    progress($sformatf("core reset, the new epoch starts at row %0d", first_row));
    replay_setup();
    hold_rows = 1'b0;
  endtask

  // The epoch marker of the power-up reset (record 0) is dropped, since
  // nobody has subscribed yet, so the first record seen is record 1.
  task automatic check_power_up_marker();
    int status;
    int done;
    host.command(8'd1, 32'h200014, 1, status, done);
    check("power_up_marker_dropped", status == 0 && host.reply_words[0][31:16] == 16'd1,
          $sformatf("HOST_COUNTERS status %0d, %0d records dropped before the subscription", status,
                    host.reply_words[0][31:16]));
    host.next_record = 1;
  endtask

  // read the counters
  task automatic read_counters();
    int    status;
    int    done;
    string text;
    host.command(8'd1, 32'h000040, 12, status, done);
    if (status != 0 || done != 12) begin
      check("counters_read", 1'b0, $sformatf("status %0d after %0d words", status, done));
      return;
    end
    text = "";
    for (int i = 0; i < 12; i++) text = {text, $sformatf(" %0d", host.reply_words[i])};
    $fdisplay(log_file, "counters%s", text);
    progress({"counters", text});
  endtask

  task automatic command_words_one(input logic [31:0] value);
    host.command_words[0] = value;
  endtask

  // reset the memory domain in the middle of a state store or load
  task automatic memory_reset(input bit store);
    int beats;
    beats = 0;
    forever begin
      @(negedge dut.clk_core);
      if (dut.mem_req_valid && dut.mem_req_ready && dut.mem_req_write == store && dut.mem_req_beats >= 13)
        break;
    end
    #300;
    $fdisplay(log_file, "memory_reset %0d %0d %0d", store, longint'($realtime), rows_total);
    progress($sformatf("memory reset at %0.3f ms, %0d SDRAM writes and %0d reads so far", $realtime / 1.0e6,
                       sdram.writes, sdram.reads));
    force dut.resets.domain_reset = 5'b00100;
    #2000;
    release dut.resets.domain_reset;
  endtask

  // commands already sent, replayed after a core reset
  string setup_lines[$];
  int    replay_mismatches = 0;

  task automatic replay_setup();
    int    status;
    int    done;
    int    address;
    int    count;
    int    expected;
    int    value;
    string keyword;
    $display("tb_top: replaying %0d setup commands", setup_lines.size());
    foreach (setup_lines[i]) begin
      if ($sscanf(setup_lines[i], "%s", keyword) != 1) continue;
      expected = 0;
      if (keyword == "commit") begin
        void'($sscanf(setup_lines[i], "commit %d", value));
        host.command(8'd4, 32'(value), 1, status, done);
      end else if (keyword == "subscribe") begin
        host.command(8'd3, 32'h0, 1, status, done);
      end else begin
        void'($sscanf(setup_lines[i], "write %h %d %d", address, count, expected));
        load_words(setup_lines[i], count);
        host.command(8'd2, 32'(address), count, status, done);
      end
      if (status != expected) begin
        replay_mismatches++;
        if (replay_mismatches <= 10)
          progress($sformatf("replayed %s: status %0d, expected %0d", setup_lines[i].substr(0, 30), status,
                             expected));
      end
    end
    check("replayed_setup", replay_mismatches == 0, $sformatf("%0d of %0d commands with another status",
                                                              replay_mismatches, setup_lines.size()));
  endtask

  // take the data words back out of a stored write line
  task automatic load_words(input string line, input int count);
    int position;
    int found;
    logic [31:0] value;
    position = 0;
    found = 0;

    // skip the keyword, address, count and status
    for (int i = 0; i < line.len() && found < 4; i++)
      if (line[i] == " ") begin
        found++;
        position = i;
      end
    for (int i = 0; i < count; i++) begin
      int next;
      next = position + 1;
      while (next < line.len() && line[next] != " ") next++;
      void'($sscanf(line.substr(position + 1, next - 1), "%h", value));
      host.command_words[i] = value;
      position = next;
    end
  endtask

  task automatic read_write_words(input int count, output string text);
    logic [31:0] value;
    text = "";
    for (int i = 0; i < count; i++) begin
      if ($fscanf(stim_file, "%h", value) != 1) stop_run("unreadable write data");
      host.command_words[i] = value;
      text = {text, $sformatf(" %0h", value)};
    end
  endtask

  initial begin
    string keyword;
    string words;
    string skipped;
    int    address;
    int    count;
    int    expected;
    int    bad;
    int    idle;
    int    active;
    int    value;
    int    status;
    int    done;
    bit    ok;
    real   link_ppm;

    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "stim.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "top.log";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "ci";
    if (!$value$plusargs("records=%d", expected_records)) expected_records = 0;
    if (!$value$plusargs("max_ms=%d", max_ms)) max_ms = 400;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("link_ppm=%f", link_ppm)) link_ppm = 0.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sensor.ppm = link_ppm;
    host.ppm = -30.0;

    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("tb_top: cannot write %s", log_path);
      $fatal(1);
    end
    host.log_file = log_file;
    ejects.log_file = log_file;
    stim_file = $fopen(stim_path, "r");
    if (stim_file == 0) stop_run({"cannot read ", stim_path});
    $display("tb_top: scenario %s, %0d records expected, stalls %0d%%, link clock %0.1f ppm", scenario,
             expected_records, stall_percent, link_ppm);

    // power up
    #1000 reset_button_n = 1'b1;
    wait (led[0] === 1'b1 && led[1] === 1'b1);
    $display("tb_top: core out of reset and memory up at %0.3f ms", $realtime / 1.0e6);

    host.arp(ok);
    check("arp", ok, $sformatf("station address %012h", host.device_mac));
    if (!ok) stop_run("no ARP reply");

    // host-port registers answer at once
    host.command(8'd1, 32'h20000C, 1, status, done);
    check("host_register_read", status == 0 && host.reply_words[0] == 32'hC0A80A02,
          $sformatf("IP_ADDRESS status %0d value %08h", status, host.reply_words[0]));
    // Without stimulus only the shell and the models are exercised: a
    // host-port register is written and read back, and the SDRAM runs
    // its refreshes for a while.
    if (scenario == "shell") begin
      host.command_words[0] = 32'hC0A80A02;
      host.command(8'd2, 32'h20000C, 1, status, done);
      check("host_register_write", status == 0 && done == 1, $sformatf("status %0d count %0d", status, done));
      host.command(8'd1, 32'h200004, 2, status, done);
      check("mac_address_read", status == 0 && host.reply_words[0] == 32'h0000024C
            && host.reply_words[1] == 32'h564E5401,
            $sformatf("status %0d words %08h %08h", status, host.reply_words[0], host.reply_words[1]));
      #1000000;
      final_checks();
    end

    // Hold the core in reset through DOMAIN_RESET for longer than the
    // refresh interval, with the memory domain running.
    if (scenario == "core_reset_hold") begin
      host.command_words[0] = 32'h2;
      host.command(8'd2, 32'h200000, 1, status, done);
      check("domain_reset_write", status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
      host.command(8'd1, 32'h000000, 1, status, done);
      check("core_reset_status", status == 3, $sformatf("ID read in core reset gave status %0d", status));
      #50000;
      host.command_words[0] = 32'h0;
      host.command(8'd2, 32'h200000, 1, status, done);
      host.command(8'd1, 32'h000000, 1, status, done);
      check("first_access_after_core_reset", status == 0 && host.reply_words[0] == 32'h4C564E54,
            $sformatf("ID read status %0d value %08h", status, host.reply_words[0]));
      #200000;
      final_checks();
    end

    host.command(8'd1, 32'h000000, 1, status, done);
    check("id_register_read", status == 0 && host.reply_words[0] == 32'h4C564E54,
          $sformatf("ID status %0d value %08h", status, host.reply_words[0]));
    if (status != 0) stop_run("the core registers do not answer");

    forever begin
      if ($fscanf(stim_file, "%s", keyword) != 1) stop_run("stimulus ended without an end line");
      if (keyword == "subscribe") begin
        run_command(3, 0, 1, 0);
        setup_lines.push_back("subscribe");
        if (setup_lines.size() == 1) check_power_up_marker();
      end else if (keyword == "write") begin
        if ($fscanf(stim_file, "%h %d %d", address, count, expected) != 3) stop_run("unreadable write");
        read_write_words(count, words);
        run_command(2, address, count, expected);
        setup_lines.push_back($sformatf("write %h %0d %0d%s", address, count, expected, words));
      end else if (keyword == "commit") begin
        if ($fscanf(stim_file, "%d", value) != 1) stop_run("unreadable commit");
        run_command(4, value, 1, 0);
        setup_lines.push_back($sformatf("commit %0d", value));
      end else if (keyword == "row") begin
        if ($fscanf(stim_file, "%d %d %d", bad, idle, active) != 3) stop_run("unreadable row");
        send_row(bad != 0, idle, active);
      end else if (keyword == "action") begin
        if ($fscanf(stim_file, "%s", words) != 1) stop_run("unreadable action");
        action(words);
      end else if (keyword == "drain") begin
        drain();
      end else if (keyword == "counters") begin
        read_counters();
      end else if (keyword == "trace_read") begin
        if ($fscanf(stim_file, "%h %d", address, count) != 2) stop_run("unreadable trace_read");
        trace_read(address, count);
      end else if (keyword == "#") begin
        void'($fgets(skipped, stim_file));
      end else if (keyword == "end") begin
        break;
      end else begin
        stop_run({"unknown stimulus keyword ", keyword});
      end
    end

    #200000;
    final_checks();
  end

  task automatic final_checks();
    check("commands", command_mismatches == 0, $sformatf("%0d commands, %0d with an unexpected status",
                                                       commands, command_mismatches));
    check("host_port", host.errors == 0, $sformatf("%0d frames in, %0d out, %0d datagrams, %0d errors, %0d retries",
                                                   host.frames_in, host.frames_out, host.datagrams, host.errors,
                                                   host.retries));
    check("sdram", sdram.errors == 0 && sdram.inits > 0,
          $sformatf("%0d inits, %0d writes, %0d reads, %0d refreshes, worst refresh gap %0.1f ns, %0d reads of unwritten words, %0d errors",
                    sdram.inits, sdram.writes, sdram.reads, sdram.refreshes, sdram.worst_refresh_gap,
                    sdram.unwritten_reads, sdram.errors));
    check("eject_line", ejects.errors == 0, $sformatf("%0d frames, %0d errors", ejects.frames, ejects.errors));
    check("read_filter_boundary", boundary_errors == 0, $sformatf("%0d errors", boundary_errors));
    $fdisplay(log_file, "summary rows %0d records %0d gaps %0d gap_records %0d epochs %0d ejects %0d",
              rows_total, host.records, host.gaps, host.gap_records, host.epochs, ejects.frames);
    $display("tb_top: %0d rows, %0d records, %0d gaps, %0d epochs, %0d ejects at %0.3f ms", rows_total,
             host.records, host.gaps, host.epochs, ejects.frames, $realtime / 1.0e6);
    $display("tb_top: %0d passed, %0d failed", checks_passed, checks_failed);
    $fclose(log_file);
    $finish;
  endtask

  // flush the log and the output every simulated millisecond
  initial forever #1000000 $fflush();

  // time limit
  initial begin
    #1;
    #(longint'(max_ms) * 1000000);
    stop_run($sformatf("time-out after %0d ms of simulated time", max_ms));
  end

endmodule
