// Full-load testbench at the pins
`timescale 1ns / 1ps
module tb_full_load;

  // band width of the read filter, 64 or 70, set by run.sh
  parameter int BAND_WIDTH = 70;

  `include "board_harness.svh"

  full_load_probes probes ();

  // ------------------------------------------------------------------
  // checks of the read_filter boundary
  // ------------------------------------------------------------------

  int boundary_errors = 0;
  int write_beats_left = 0;
  logic [23:4] write_address;

  task automatic boundary_error(input string message);
    boundary_errors++;
    if (boundary_errors <= 20) $display("tb_full_load: boundary error at %0.1f ns: %s", $realtime, message);
  endtask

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
    end else if (dut.mem_req_valid && dut.mem_req_ready) begin
      if (dut.mem_req_beats == 0 || dut.mem_req_beats > 17) boundary_error("beat count out of range");
      if (dut.mem_req_write) begin
        write_beats_left = int'(dut.mem_req_beats) - 1;
        write_address = dut.mem_req_addr;
      end
    end
  end


  // ------------------------------------------------------------------
  // stimulus
  // ------------------------------------------------------------------

  int      log_file;
  int      stim_file;
  string   stim_path;
  string   log_path;
  string   scenario;
  int      expected_records;
  int      max_ms;
  int      checks_passed = 0;
  int      checks_failed = 0;
  int      rows_total = 0;
  int      commands = 0;
  int      command_mismatches = 0;
  bit      rows_since_command = 1'b0;
  realtime row_period;
  realtime next_row_at = 0.0;
  realtime stop_ns;

  task automatic progress(input string text);
    $display("tb_full_load: %s", text);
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
    probes.finish();
    $display("tb_full_load: %0d passed, %0d failed", checks_passed, checks_failed);
    $fclose(log_file);
    $finish;
  endtask

  // Let the rows in the link pipeline reach the segmenter before a
  // setting changes, as the model applies host directives between rows.
  task automatic settle_rows();
    if (rows_since_command) begin
      wait (!sensor.row_pending);
      #100000;
      rows_since_command = 1'b0;
    end
  endtask

  // A scenario action can send its own commands while the rows go on, and
  // the host model takes one command at a time.
  semaphore host_access = new(1);

  task automatic run_command(input int opcode, input int address, input int count, input int expected);
    int status;
    int done;
    settle_rows();
    host_access.get(1);
    if (opcode == 2) read_write_words(count);
    host.command(8'(opcode), 32'(address), count, status, done);
    host_access.put(1);
    commands++;
    if (status != expected || (status == 0 && opcode == 2 && done != count)) begin
      command_mismatches++;
      if (command_mismatches <= 20)
        $display("tb_full_load: command %0d at 0x%06h: status %0d after %0d of %0d words, expected status %0d",
                 opcode, address, status, done, count, expected);
      $fdisplay(log_file, "command_mismatch %0d 0x%06h %0d %0d %0d", opcode, address, status, done, expected);
    end
  endtask

  // Hand one row to the sensor model at the sensor's row rate. A row that
  // is held up by a command starts the period again from its own start.
  task automatic send_row(input bit bad, input int idle, input int active);
    int channel;
    int value;
    wait (!sensor.row_pending);
    if ($realtime < next_row_at) #(next_row_at - $realtime);
    for (int c = 0; c < sensor.CHANNELS; c++) sensor.row_words[c] = 16'(idle);
    for (int i = 0; i < active; i++) begin
      if ($fscanf(stim_file, "%d %d", channel, value) != 2) stop_run("unreadable row");
      sensor.row_words[channel] = 16'(value);
    end
    sensor.row_bad_crc = bad;
    sensor.row_pending = 1'b1;
    probes.row_start(rows_total);
    next_row_at = $realtime + row_period;
    rows_since_command = 1'b1;
    rows_total++;
    if (rows_total % 100 == 0)
      progress($sformatf("%0d rows sent, %0d records received, %0d ejects, %0.3f ms", rows_total,
                         host.records, ejects.frames, $realtime / 1.0e6));
  endtask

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

    // Wait for the lanes and the ready-chunk FIFO to stay idle for 500 us, because
    // chunks of the last rows still make jobs after every record is in.
    begin
      longint idle_since;
      idle_since = longint'($realtime);
      while (longint'($realtime) - idle_since < 500000 && longint'($realtime) - quiet_since < 20000000) begin
        #10000;
        if (!probes.all_idle) idle_since = longint'($realtime);
      end
    end
    progress($sformatf("drained with %0d records of %0d expected at %0.3f ms", host.records,
                       expected_records, $realtime / 1.0e6));
  endtask

  task automatic trace_read(input int address, input int count);
    int status;
    int done;
    host_access.get(1);
    host.command(8'd1, 32'(address), count, status, done);
    host_access.put(1);
    if (status != 0 || done != count) begin
      $fdisplay(log_file, "trace_error 0x%06h %0d %0d", address, status, done);
      return;
    end
    for (int i = 0; i < count; i += 2)
      $fdisplay(log_file, "trace_entry %0d %0d %0d", (address - 32'h120000) / 8 + i / 2,
                host.reply_words[i], host.reply_words[i + 1]);
  endtask

  // read the thirteen counters, into the log or into the probe file
  task automatic read_counters(input string mark);
    int    status;
    int    done;
    string text;
    host_access.get(1);
    host.command(8'd1, 32'h000040, 13, status, done);
    host_access.put(1);
    if (status != 0 || done != 13) begin
      check("counters_read", 1'b0, $sformatf("status %0d after %0d words", status, done));
      return;
    end
    text = "";
    for (int i = 0; i < 13; i++) text = {text, $sformatf(" %0d", host.reply_words[i])};
    if (mark == "") begin
      $fdisplay(log_file, "counters%s", text);
      progress({"counters", text});
    end else begin
      probes.snapshot(mark, rows_total, text);
      progress($sformatf("snapshot %s before row %0d at %0.3f ms:%s", mark, rows_total, $realtime / 1.0e6, text));
    end
  endtask

  // The record of the power-up reset is dropped before the subscription.
  task automatic check_power_up_marker();
    int status;
    int done;
    host.command(8'd1, 32'h200014, 1, status, done);
    check("power_up_marker_dropped", status == 0 && host.reply_words[0][31:16] == 16'd1,
          $sformatf("HOST_COUNTERS status %0d, %0d records dropped before the subscription", status,
                    host.reply_words[0][31:16]));
    host.next_record = 1;
  endtask

  task automatic read_write_words(input int count);
    logic [31:0] value;
    for (int i = 0; i < count; i++) begin
      if ($fscanf(stim_file, "%h", value) != 1) stop_run("unreadable write data");
      host.command_words[i] = value;
    end
  endtask

  // Stop the forwarded clock half way through the next row, so that the
  // PLL loses lock, then let idle words run until the next row is due. The
  // cut is armed only once the row before has left the sensor model.
  task automatic link_stop();
    wait (!sensor.row_pending);
    progress($sformatf("link stop in row %0d for %0.1f us", rows_total, stop_ns / 1000.0));
    $fdisplay(log_file, "action link_stop %0d %0d", rows_total, longint'($realtime));
    sensor.cut_after = sensor.CHANNELS / 2;
    sensor.row_cut = 1'b1;
    fork
      begin
        wait (sensor.cut_reached);
        $fdisplay(log_file, "abort link %0d", rows_total - 1);
        probes.link_stopped(rows_total - 1);
        sensor.hold_clock = 1'b1;
        #(stop_ns);
        sensor.hold_clock = 1'b0;
        probes.link_restarted();
        #20000;
        sensor.row_cut = 1'b0;
      end
    join_none
  endtask

  // Reset the memory domain through DOMAIN_RESET once the ready-chunk FIFO
  // is full, and release it after the given time while the rows go on.
  task automatic memory_reset_full(input int hold_us);
    fork
      begin
        int status;
        int done;
        wait (dut.filter.u_event_queue.fifo_full === 1'b1);
        @(negedge dut.clk_core);
        $fdisplay(log_file, "abort memory %0d", rows_total - 1);
        $fdisplay(log_file, "memory_reset_full %0d %0d %0d", dut.filter.u_event_queue.fifo_count,
                  longint'($realtime), rows_total - 1);
        progress($sformatf("memory reset in row %0d at %0.3f ms with %0d chunks in the ready-chunk FIFO, held %0d us",
                           rows_total - 1, $realtime / 1.0e6, dut.filter.u_event_queue.fifo_count, hold_us));
        host_access.get(1);
        host.command_words[0] = 32'h4;
        host.command(8'd2, 32'h200000, 1, status, done);
        host_access.put(1);
        check("memory_reset_write", status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
        #(longint'(hold_us) * 1000);
        host_access.get(1);
        host.command_words[0] = 32'h0;
        host.command(8'd2, 32'h200000, 1, status, done);
        host_access.put(1);
        check("memory_release_write", status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
        wait (dut.mem_port_up === 1'b1);
        $fdisplay(log_file, "memory_up %0d %0d", rows_total - 1, longint'($realtime));
        progress($sformatf("memory port up again in row %0d at %0.3f ms", rows_total - 1, $realtime / 1.0e6));
      end
    join_none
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
    real   row_us;
    real   stop_us;

    if (!$value$plusargs("stim=%s", stim_path)) stim_path = "stim.txt";
    if (!$value$plusargs("log=%s", log_path)) log_path = "top.log";
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "full_load";
    if (!$value$plusargs("records=%d", expected_records)) expected_records = 0;
    if (!$value$plusargs("max_ms=%d", max_ms)) max_ms = 1000;
    if (!$value$plusargs("row_us=%f", row_us)) row_us = 200.0;
    if (!$value$plusargs("stop_us=%f", stop_us)) stop_us = 50.0;
    row_period = row_us * 1000.0;
    stop_ns = stop_us * 1000.0;
    host.ppm = -30.0;

    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("tb_full_load: cannot write %s", log_path);
      $fatal(1);
    end
    host.log_file = log_file;
    ejects.log_file = log_file;
    probes.open();
    stim_file = $fopen(stim_path, "r");
    if (stim_file == 0) stop_run({"cannot read ", stim_path});
    $display("tb_full_load: scenario %s, %0d records expected, one row every %0.1f us, band width %0d", scenario,
             expected_records, row_us, BAND_WIDTH);

    // power up
    #1000 reset_button_n = 1'b1;
    wait (led[0] === 1'b1 && led[1] === 1'b1);
    $display("tb_full_load: core out of reset and memory up at %0.3f ms", $realtime / 1.0e6);

    host.arp(ok);
    check("arp", ok, $sformatf("station address %012h", host.device_mac));
    if (!ok) stop_run("no ARP reply");
    host.command(8'd1, 32'h000000, 1, status, done);
    check("id_register_read", status == 0 && host.reply_words[0] == 32'h4C564E54,
          $sformatf("ID status %0d value %08h", status, host.reply_words[0]));
    if (status != 0) stop_run("the core registers do not answer");
    host.command(8'd1, 32'h000004, 1, status, done);
    check("band_width", status == 0 && host.reply_words[0][7:0] == 8'(BAND_WIDTH),
          $sformatf("GLOBAL status %0d, band width %0d, testbench %0d", status, host.reply_words[0][7:0],
                    BAND_WIDTH));

    forever begin
      if ($fscanf(stim_file, "%s", keyword) != 1) stop_run("stimulus ended without an end line");
      if (keyword == "subscribe") begin
        run_command(3, 0, 1, 0);
        check_power_up_marker();
      end else if (keyword == "write") begin
        if ($fscanf(stim_file, "%h %d %d", address, count, expected) != 3) stop_run("unreadable write");
        run_command(2, address, count, expected);
      end else if (keyword == "commit") begin
        if ($fscanf(stim_file, "%d", value) != 1) stop_run("unreadable commit");
        run_command(4, value, 1, 0);
      end else if (keyword == "row") begin
        if ($fscanf(stim_file, "%d %d %d", bad, idle, active) != 3) stop_run("unreadable row");
        send_row(bad != 0, idle, active);
      end else if (keyword == "action") begin
        // each action line carries an argument, which link_stop does not use
        if ($fscanf(stim_file, "%s %d", words, value) != 2) stop_run("unreadable action");
        if (words == "link_stop") link_stop();
        else if (words == "memory_reset_full") memory_reset_full(value);
        else stop_run({"unknown action ", words});
      end else if (keyword == "snapshot") begin
        if ($fscanf(stim_file, "%s", words) != 1) stop_run("unreadable snapshot");
        read_counters(words);
      end else if (keyword == "drain") begin
        drain();
        read_counters("drained");
      end else if (keyword == "counters") begin
        read_counters("");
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
          $sformatf("%0d inits, %0d writes, %0d reads, %0d refreshes, worst refresh gap %0.1f ns, %0d errors",
                    sdram.inits, sdram.writes, sdram.reads, sdram.refreshes, sdram.worst_refresh_gap,
                    sdram.errors));
    check("eject_line", ejects.errors == 0, $sformatf("%0d frames, %0d errors", ejects.frames, ejects.errors));
    check("read_filter_boundary", boundary_errors == 0, $sformatf("%0d errors", boundary_errors));
    probes.finish();
    $fdisplay(log_file, "summary rows %0d records %0d gaps %0d gap_records %0d epochs %0d ejects %0d",
              rows_total, host.records, host.gaps, host.gap_records, host.epochs, ejects.frames);
    $display("tb_full_load: %0d rows, %0d records, %0d gaps, %0d ejects at %0.3f ms", rows_total,
             host.records, host.gaps, ejects.frames, $realtime / 1.0e6);
    $display("tb_full_load: %0d passed, %0d failed", checks_passed, checks_failed);
    $fclose(log_file);
    $finish;
  endtask

  // flush the log every simulated millisecond
  initial forever #1000000 $fflush();

  // time limit
  initial begin
    #1;
    #(longint'(max_ms) * 1000000);
    stop_run($sformatf("time-out after %0d ms of simulated time", max_ms));
  end

endmodule
