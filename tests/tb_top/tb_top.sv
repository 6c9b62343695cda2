// Top-level testbench at the pins
`timescale 1ns / 1ps
module tb_top;

  parameter int BAND_WIDTH = 70;
  localparam int STATE_BEATS = rf_pkg::state_beats(BAND_WIDTH);

  `include "board_harness.svh"

  // With +bad_sdram_timing, put two refresh commands on the SDRAM model's
  // command lines back to back, to see it catch the short refresh cycle.
  initial if ($test$plusargs("bad_sdram_timing")) begin
    #500000;
    @(negedge sdram_clk);
    refresh_override = 1'b1;
    repeat (2) @(negedge sdram_clk);
    refresh_override = 1'b0;
  end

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

  // state loads at the memory port, 13 beats at W = 64 and 14 at W = 70
  int state_loads = 0;
  int min_state_loads;
  always @(negedge dut.clk_core)
    if (dut.rst_core_n && dut.mem_req_valid && dut.mem_req_ready && !dut.mem_req_write
        && (dut.mem_req_beats == 5'd13 || dut.mem_req_beats == 5'd14))
      state_loads++;

  // jobs taken by each lane
  int lane_jobs[2] = '{0, 0};
  always @(negedge dut.clk_core)
    if (dut.rst_core_n)
      for (int lane = 0; lane < 2; lane++)
        if (dut.filter.job_valid[lane] && dut.filter.job_ready[lane]) lane_jobs[lane]++;

  // first memory request after the port comes up again
  bit     memory_was_reset = 1'b0;
  bit     memory_port_was_down = 1'b0;
  longint memory_up_cycle = 0;
  longint request_cycle = 0;
  longint core_cycle = 0;
  int     first_request_wait = -1;
  int     first_request_delay = -1;
  always @(negedge dut.clk_core) begin
    core_cycle++;
    if (memory_was_reset) begin
      if (!dut.mem_port_up) memory_port_was_down = 1'b1;
      else if (memory_port_was_down) begin
        if (memory_up_cycle == 0) memory_up_cycle = core_cycle;
        if (dut.mem_req_valid && request_cycle == 0) request_cycle = core_cycle;
        if (dut.mem_req_valid && dut.mem_req_ready) begin
          first_request_delay = int'(request_cycle - memory_up_cycle);
          first_request_wait = int'(core_cycle - request_cycle);
          memory_was_reset = 1'b0;
          memory_port_was_down = 1'b0;
          memory_up_cycle = 0;
          request_cycle = 0;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // random memory stalls
  // ------------------------------------------------------------------

  // Hold the controller's request input low on random memory cycles, so
  // that requests wait in the port. The force changes on the falling edge,
  // because on the rising edge it races the flops that sample the request.
  int stall_percent = 0;
  always @(negedge dut.clk_mem)
    if (stall_percent > 0) begin
      if (int'($urandom_range(99)) < stall_percent) force dut.sdram.request_valid = 1'b0;
      else release dut.sdram.request_valid;
    end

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
  int     pending_checks = 0;
  string  fault;
  bit     both_lanes;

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
    wait (!host_in_use);
    host.command(8'(opcode), 32'(address), count, status, done);
    commands++;
    if (opcode == 2 && status == 1) write_refusals++;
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
    if (host.bridge_on) bridge_gate();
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
    host.rows_sent = rows_total;
    if (rows_total % 50 == 0)
      progress($sformatf("%0d rows sent, %0d records received, %0d ejects, %0.3f ms", rows_total,
                         host.records, ejects.frames, $realtime / 1.0e6));
  endtask

  // ------------------------------------------------------------------
  // host program through the UDP bridge
  // ------------------------------------------------------------------

  // Hand the host port to the program. The power-up epoch marker has been
  // dropped already, so the program's first record is record 1.
  task automatic bridge_open();
    bit ok;
    if (!host.bridge_wanted) stop_run("the stimulus needs +host_bridge=PORT");
    check_power_up_marker();
    host.bridge_start(ok);
    check("bridge_open", ok, $sformatf("data port %0d, control port %0d", host.bridge_data_port,
                                       host.bridge_control_port));
    if (!ok) stop_run("no UDP bridge");
    progress($sformatf("bridge ports %0d %0d", host.bridge_data_port, host.bridge_control_port));
  endtask

  // Hold the rows while the program works, until it asks for more. Each
  // request is answered once the rows before it have reached the segmenter.
  task automatic bridge_gate();
    int requests;
    while (rows_total >= host.bridge_rows) begin
      requests = host.bridge_requests;
      settle_rows();
      host.bridge_answer(rows_total);
      progress($sformatf("rows held after row %0d for the host program at %0.3f ms", rows_total,
                         $realtime / 1.0e6));
      wait (host.bridge_requests != requests || host.bridge_ended);
      if (host.bridge_ended && rows_total >= host.bridge_rows)
        stop_run($sformatf("the host program ended with %0d rows sent", rows_total));
    end
  endtask

  // After the last row, answer every request at once and wait for the
  // program's end, then take the host port back.
  task automatic bridge_close();
    settle_rows();
    host.bridge_rows_done = 1'b1;
    host.bridge_answer(rows_total);
    progress($sformatf("all %0d rows sent, waiting for the host program at %0.3f ms", rows_total,
                       $realtime / 1.0e6));
    wait (host.bridge_ended);
    host.bridge_stop();
    $fdisplay(log_file, "bridge_device %012h %08h", host.device_mac, host.device_ip);
    check("host_bridge", host.bridge_send_errors == 0,
          $sformatf("%0d commands, %0d replies and %0d decision datagrams passed, %0d send errors",
                    host.bridge_commands, host.bridge_replies, host.bridge_datagrams, host.bridge_send_errors));
    progress($sformatf("host program ended at %0.3f ms", $realtime / 1.0e6));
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
    wait (!host_in_use);
    host.command(8'd1, 32'(address), count, status, done);
    if (status != 0 || done != count) begin
      $fdisplay(log_file, "trace_error 0x%06h %0d %0d", address, status, done);
      return;
    end
    for (int i = 0; i < count; i += 2)
      $fdisplay(log_file, "trace_entry %0d %0d %0d", (address - 32'h120000) / 8 + i / 2,
                host.reply_words[i], host.reply_words[i + 1]);
  endtask

  // Read back the event ring of a read from the SDRAM model. Event k is the
  // 16-bit word at byte EVENT_BASE + channel * 2048 + entry * 1024 + 2k, and
  // the controller places word address w in bank w[7:6], row w[21:10] and
  // column {w[9:8], w[5:0]}.
  task automatic ring_read(input int channel, input int read, input int entry, input int count);
    int          address;
    int          word;
    int          index;
    logic [31:0] data;
    for (int k = 0; k < count; k++) begin
      address = 32'h800000 + channel * 2048 + entry * 1024 + 2 * k;
      word = address >> 2;
      index = ((word >> 6 & 3) * 4096 + (word >> 10)) * 256 + ((word >> 8 & 3) << 6 | (word & 63));
      data = sdram.memory[index];
      $fdisplay(log_file, "ring_entry %0d %0d %0d %0d %0d", channel, read, k,
                address[1] ? data[31:16] : data[15:0], sdram.written[index]);
    end
    progress($sformatf("event ring of read %0d of channel %0d read back, %0d events", read, channel, count));
  endtask

  // scenario actions, each placed before the row that it hits
  task automatic action(input string name, input int argument);
    int status;
    int done;
    progress($sformatf("action %s before row %0d at %0.3f ms", name, rows_total, $realtime / 1.0e6));
    $fdisplay(log_file, "action %s %0d %0d", name, rows_total, longint'($realtime));
    case (name)
      "host_errors": host_errors();
      "link_reset_short": begin
        fork
          link_reset_short();
        join_none
      end
      "start_in_flight": begin
        fork
          start_in_flight(argument);
        join_none
      end
      "start_in_flight_disable": begin
        fork
          start_in_flight_disable(argument % 2048, argument / 2048);
        join_none
      end
      "receive_reset": ethernet_reset(1'b0);
      "transmit_reset_now": ethernet_reset(1'b1);
      "core_reset_now": begin
        settle_rows();
        core_reset_now();
      end
      "link_stop": begin
        // stop the forwarded clock half way through the row, then resume with idle words
        fork
          begin
            cut_next_row();
            wait (sensor.cut_reached);
            $fdisplay(log_file, "abort link %0d", rows_total - 1);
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
        fork
          begin
            cut_next_row();
            wait (sensor.cut_reached);
            $fdisplay(log_file, "abort link %0d", rows_total - 1);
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
        memory_was_reset = 1'b1;
        pending_checks++;
        $fdisplay(log_file, "abort memory %0d", row_on_link());
        command_words_one(32'h4);
        if (fault == "memory_reset_write") force dut.resets.domain_reset = 5'b10000;
        host.command(8'd2, 32'h200000, 1, status, done);
        release dut.resets.domain_reset;
        check("memory_reset_write", status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
        #2000;
        command_words_one(32'h0);
        host.command(8'd2, 32'h200000, 1, status, done);
        check("memory_release_write", status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
        fork
          memory_up_check();
        join_none
        wait (dut.mem_port_up === 1'b1);
      end
      "records_held": records_held();
      "link_loss_burst": link_loss_burst();
      "memory_reset_burst": memory_reset_burst();
      "trace_ready": begin
        fork
          trace_ready(argument % 2048, argument / 2048);
        join_none
      end
      "trace_rearm": trace_rearm(argument);
      "lock_loss": lock_loss(argument % 2048, argument / 2048);
      "read_count": begin
        settle_rows();
        wait (!host_in_use);
        host.command(8'd1, 32'h00004C, 1, status, done);
        $fdisplay(log_file, "reads_at %0d %0d", rows_total, status == 0 ? int'(host.reply_words[0]) : -1);
        progress($sformatf("READS %0d before row %0d, status %0d", host.reply_words[0], rows_total, status));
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
    if (!core) begin
      ethernet_reset(1'b1);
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
    while (!(dut.mem_req_valid && dut.mem_req_ready && !dut.mem_req_write && dut.mem_req_beats == 5'(STATE_BEATS))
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
    if (fault != "core_first_access") release dut.resets.domain_reset;

    // send the first access as the reset ends
    host.command(8'd1, 32'h000000, 1, status, done);
    check("first_access_after_core_reset", status == 0 && host.reply_words[0] == 32'h4C564E54,
          $sformatf("ID read status %0d value %08h at %0.3f ms", status, host.reply_words[0],
                    $realtime / 1.0e6));
    release dut.resets.domain_reset;
    #20000;
    sensor.row_cut = 1'b0;
    $fdisplay(log_file, "core_reset_row %0d", first_row);
    progress($sformatf("core reset, the new epoch starts at row %0d", first_row));
    if (fault == "replay_status") force dut.resets.domain_reset = 5'b00010;
    replay_setup();
    release dut.resets.domain_reset;
    hold_rows = 1'b0;
  endtask

  // The epoch marker of the power-up reset (record 0) is dropped, since
  // nobody has subscribed yet, so the first record seen is record 1.
  task automatic check_power_up_marker();
    int status;
    int done;
    host.command(8'd1, 32'h200014, 1, status, done);
    release dut.host.record_dropped;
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
    wait (!host_in_use);
    host.command(8'd1, 32'h000040, 13, status, done);
    if (status != 0 || done != 13) begin
      check("counters_read", 1'b0, $sformatf("status %0d after %0d words", status, done));
      return;
    end
    text = "";
    for (int i = 0; i < 13; i++) text = {text, $sformatf(" %0d", host.reply_words[i])};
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
      if (dut.mem_req_valid && dut.mem_req_ready && dut.mem_req_write == store && dut.mem_req_beats == 5'(STATE_BEATS))
        break;
    end
    #300;
    $fdisplay(log_file, "memory_reset %0d %0d %0d", store, longint'($realtime), rows_total);
    $fdisplay(log_file, "abort memory %0d", row_on_link());
    progress($sformatf("memory reset at %0.3f ms, %0d SDRAM writes and %0d reads so far", $realtime / 1.0e6,
                       sdram.writes, sdram.reads));
    memory_was_reset = 1'b1;
    pending_checks++;
    force dut.resets.domain_reset = 5'b00100;
    #2000;
    release dut.resets.domain_reset;
    memory_up_check();
  endtask

  // The first request after the port comes up must be taken at once, and the
  // log names the row on the link then, after which reads start normally.
  task automatic memory_up_check();
    wait (dut.mem_port_up === 1'b0);
    wait (dut.mem_port_up === 1'b1);
    if (fault == "memory_first_request") begin
      @(posedge dut.mem_req_valid);
      force dut.mem_req_ready = 1'b0;
      repeat (10) @(posedge dut.clk_core);
      release dut.mem_req_ready;
    end
    $fdisplay(log_file, "memory_up %0d", row_on_link());
    progress($sformatf("memory port up again at %0.3f ms, row %0d on the link", $realtime / 1.0e6, row_on_link()));
    wait (first_request_wait >= 0);
    check("first_memory_request_after_reset", first_request_wait <= 2,
          $sformatf("presented %0d cycles after the port came up and taken %0d cycles later", first_request_delay,
                    first_request_wait));
    first_request_wait = -1;
    pending_checks--;
  endtask

  // row on the link pins, or the next one if none is
  function automatic int row_on_link();
    return sensor.row_pending ? rows_total - 1 : rows_total;
  endfunction

  // ------------------------------------------------------------------
  // host-port errors and Ethernet resets
  // ------------------------------------------------------------------

  // Send frames that the host port must drop or ignore and commands that it
  // must answer as malformed, then check that it still answers correctly.
  task automatic host_errors();
    string       dropped[6];
    string       malformed[7];
    logic [7:0]  opcode;
    logic [31:0] address;
    int          count;
    int          status;
    int          done;
    int          frames_before;
    bit          answered;
    dropped = '{"fcs", "runt", "ip_checksum", "ip_options", "fragment", "short_payload"};
    malformed = '{"magic", "opcode", "opcode_zero", "unaligned", "count_zero", "count_large", "short_write"};
    host.command(8'd1, 32'h200014, 1, status, done);
    frames_before = int'(host.reply_words[0][15:0]);

    foreach (dropped[i]) begin
      host.command_unanswered(8'd1, 32'h000000, 1, dropped[i], 100, answered);
      check({"frame_dropped_", dropped[i]}, !answered, answered ? "answered" : "no reply in 100 us");
    end
    host.command_unanswered(8'd1, 32'h000000, 1, "other_station", 100, answered);
    check("frame_ignored_other_station", !answered, answered ? "answered" : "no reply in 100 us");

    // A malformed write would set READ_TIMEOUT to 5 samples, which the
    // record comparison would show.
    foreach (malformed[i]) begin
      opcode = 8'd1;
      address = 32'h000000;
      count = 1;
      case (malformed[i])
        "opcode": opcode = 8'd5;
        "opcode_zero": opcode = 8'd0;
        "unaligned": address = 32'h000002;
        "count_zero": count = 0;
        "count_large": count = 257;
        "short_write": begin
          opcode = 8'd2;
          address = 32'h000010;
          host.command_words[0] = 32'd5;
        end
        default: ;
      endcase
      host.command(opcode, address, count, status, done, 100, 1, malformed[i]);
      check({"malformed_", malformed[i]}, status == 4 && done == 0, $sformatf("status %0d count %0d", status, done));
    end

    host.command(8'd1, 32'h200014, 1, status, done);
    check("frames_dropped_counted", status == 0 && int'(host.reply_words[0][15:0]) == ((frames_before + 6) & 16'hFFFF),
          $sformatf("HOST_COUNTERS frames dropped %0d, %0d before", host.reply_words[0][15:0], frames_before));
    host.command(8'd1, 32'h000000, 1, status, done);
    check("access_after_host_errors", status == 0 && host.reply_words[0] == 32'h4C564E54,
          $sformatf("ID status %0d value %08h", status, host.reply_words[0]));
  endtask

  // Pulse an Ethernet reset through DOMAIN_RESET. A command sent while the
  // receive side is in reset must get no reply, and a command whose preamble
  // starts at the first receive clock after the reset must be answered. A
  // transmit reset drops the subscription, so subscribe again after it.
  task automatic ethernet_reset(input bit transmit);
    string  name;
    int     status;
    int     done;
    int     replies;
    longint start;
    longint released;
    longint preamble;
    name = transmit ? "transmit" : "receive";
    command_words_one(transmit ? 32'h10 : 32'h08);
    host.command(8'd2, 32'h200000, 1, status, done, 200, 5);
    check({name, "_reset_write"}, status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
    start = longint'($realtime);
    while (dut.host.rst_rx_n !== 1'b0 && longint'($realtime) - start < 20000) @(posedge rgmii_rxc);
    check({name, "_reset_seen"}, dut.host.rst_rx_n === 1'b0,
          $sformatf("receive side in reset %0d ns after the reply", longint'($realtime) - start));

    // one command inside the reset, one at its end
    replies = host.replies;
    host.send_only(8'd1, 32'h000000, 1);
    wait (host.wire_bytes.size() == 0);
    check({name, "_reset_command_inside"}, dut.host.rst_rx_n === 1'b0,
          $sformatf("command frame sent %0d ns after the reply, receive side in reset", longint'($realtime) - start));
    host.hold_wire = 1'b1;
    fork
      host.command(8'd1, 32'h000000, 1, status, done, 100, 1);
      begin
        wait (dut.host.rst_rx_n === 1'b1);
        released = longint'($realtime);
        if (fault == "receive_first_access") force dut.resets.domain_reset = 5'b01000;
        @(negedge rgmii_rxc);
        host.hold_wire = 1'b0;
        @(posedge rgmii_rx_ctl);
        preamble = longint'($realtime);
        if (fault == "receive_first_access") begin
          #2000;
          release dut.resets.domain_reset;
        end
      end
    join
    check({name, "_reset_refused"}, host.replies == replies + 1,
          $sformatf("%0d replies to the command in reset and the one after", host.replies - replies));
    check({"first_access_after_", name, "_reset"}, status == 0 && host.reply_words[0] == 32'h4C564E54,
          $sformatf("ID read status %0d value %08h, preamble %0d ns after the release", status,
                    host.reply_words[0], preamble - released));
    if (transmit) begin
      if (fault == "transmit_subscription") force dut.resets.domain_reset = 5'b10000;
      host.command(8'd3, 32'h0, 1, status, done);
      release dut.resets.domain_reset;
      check("subscribe_after_transmit_reset", status == 0, $sformatf("status %0d", status));
    end
  endtask

  // ------------------------------------------------------------------
  // link losses
  // ------------------------------------------------------------------

  // Cut the row that the action is placed before half way, once the sensor
  // has started it, since the row before it may still be on the link.
  task automatic cut_next_row();
    int row;
    row = rows_total;
    wait (rows_total == row + 1 && sensor.in_row);
    sensor.cut_after = sensor.CHANNELS / 2;
    sensor.row_cut = 1'b1;
  endtask

  // Reset the link domain for one core cycle half way through a row. The
  // monitor must hold the link in reset for at least 10 us, a row sent in
  // the hold must be neither received nor dropped, and the row that starts
  // as the hold ends must be received. The log names the cut row and the
  // row sent in the hold, which the model sees as dropped.
  task automatic link_reset_short();
    longint pulse;
    longint released;
    int     received[3];
    int     dropped[3];
    int     row;
    pending_checks++;
    cut_next_row();
    wait (sensor.cut_reached);
    row = rows_total - 1;
    hold_rows = 1'b1;
    @(posedge dut.clk_core);
    if (fault == "link_monitor_blind") force dut.filter.u_link_monitor.link_in_reset = 1'b0;
    force dut.resets.domain_reset = 5'b00001;
    pulse = longint'($realtime);
    @(posedge dut.clk_core);
    release dut.resets.domain_reset;
    $fdisplay(log_file, "abort link %0d", row);
    progress($sformatf("link reset of one core cycle in row %0d at %0.3f ms", row, $realtime / 1.0e6));

    // the monitor must take it as a loss
    while (!dut.link_hold_reset && longint'($realtime) - pulse < 5000) @(negedge dut.clk_core);
    check("link_monitor_tripped", dut.link_hold_reset === 1'b1,
          $sformatf("link held %0d ns after the pulse", longint'($realtime) - pulse));
    if (!dut.link_hold_reset) begin
      sensor.row_cut = 1'b0;
      hold_rows = 1'b0;
      pending_checks--;
      return;
    end
    read_row_counters(received[0], dropped[0]);

    // one whole row inside the hold
    sensor.row_cut = 1'b0;
    wait (!sensor.row_pending);
    hold_rows = 1'b0;
    wait (sensor.row_pending);
    hold_rows = 1'b1;
    $fdisplay(log_file, "link_hold_row %0d", rows_total - 1);
    wait (!sensor.row_pending);
    check("row_inside_link_hold", dut.rst_link_n === 1'b0,
          $sformatf("row %0d ended %0.1f us after the pulse, link in reset %0d", rows_total - 1,
                    ($realtime - pulse) / 1000.0, !dut.rst_link_n));

    // the next row starts as the hold ends
    wait (dut.rst_link_n === 1'b1);
    released = longint'($realtime);
    if (fault == "link_first_row") force dut.rst_link_n = 1'b0;
    check("link_hold_length", released - pulse >= 10000,
          $sformatf("link domain held %0.1f us", (released - pulse) / 1000.0));
    hold_rows = 1'b0;
    wait (sensor.in_row);
    progress($sformatf("row %0d starts %0d ns after the link release", rows_total - 1,
                       longint'($realtime) - released));
    if (fault == "link_first_row") begin
      #3000;
      release dut.rst_link_n;
    end
    read_row_counters(received[1], dropped[1]);
    check("rows_in_link_hold", received[1] == received[0] && dropped[1] == dropped[0],
          $sformatf("ROWS_RECEIVED %0d and ROWS_DROPPED %0d after the hold row, %0d and %0d before it",
                    received[1], dropped[1], received[0], dropped[0]));

    // The core takes the row only when it has finished the row it was
    // reading at the loss, so hold the next row back and wait up to 1 ms for
    // a count to move.
    hold_rows = 1'b1;
    wait (!sensor.row_pending);
    received[2] = received[1];
    dropped[2] = dropped[1];
    for (int i = 0; i < 100 && received[2] == received[1] && dropped[2] == dropped[1]; i++) begin
      #10000;
      read_row_counters(received[2], dropped[2]);
    end
    hold_rows = 1'b0;
    check("first_row_after_link_hold", received[2] == received[1] + 1 && dropped[2] == dropped[1],
          $sformatf("ROWS_RECEIVED %0d and ROWS_DROPPED %0d after the first row, %0d and %0d before, %0.1f us after the pulse",
                    received[2], dropped[2], received[1], dropped[1], ($realtime - pulse) / 1000.0));
    pending_checks--;
  endtask

  task automatic read_row_counters(output int received, output int dropped);
    int status;
    int done;
    host.command(8'd1, 32'h000040, 2, status, done);
    received = status == 0 ? int'(host.reply_words[0]) : -1;
    dropped = status == 0 ? int'(host.reply_words[1]) : -1;
  endtask

  // Log each link loss, the time the segmenter takes to clear after it, and
  // every row dropped in the 400 us after it.
  longint loss_time = -1;
  bit     clearing_last = 1'b0;
  always @(negedge dut.clk_core) begin
    if (dut.rst_core_n && dut.filter.link_lost) begin
      loss_time = longint'($realtime);
      $fdisplay(log_file, "link_loss %0d", loss_time);
    end
    if (loss_time >= 0 && dut.filter.row_dropped && longint'($realtime) - loss_time < 400000) begin
      $fdisplay(log_file, "row_dropped_after_loss %0d", longint'($realtime) - loss_time);
      progress($sformatf("row dropped %0.1f us after the link loss", ($realtime - loss_time) / 1000.0));
    end
    if (clearing_last && !dut.filter.u_event_segmenter.clearing && loss_time >= 0)
      progress($sformatf("segmenter cleared %0.1f us after the link loss", ($realtime - loss_time) / 1000.0));
    clearing_last = dut.filter.u_event_segmenter.clearing;
  end

  // Stall the table's event input as a read start enters the segmenter's
  // queue, and take the link PLL out of lock, so that the start is still on
  // its way to the table when the link loss reaches it. The row on the link
  // is cut, and rows wait until the monitor releases the link.
  task automatic start_in_flight(input int channel);
    int row;
    pending_checks++;
    do @(negedge dut.clk_core);
    while (!(dut.filter.u_event_segmenter.p_valid && dut.filter.u_event_segmenter.first_valid
             && dut.filter.u_event_segmenter.first_kind == rf_pkg::EV_START
             && dut.filter.u_event_segmenter.p_channel == 11'(channel)));
    force dut.filter.ev_valid = 1'b0;
    force dut.locked_ll = 1'b0;
    hold_rows = 1'b1;
    row = row_on_link();
    if (sensor.row_pending) begin
      sensor.cut_after = sensor.in_row ? sensor.row_word + 1 : 1;
      sensor.row_cut = 1'b1;
    end
    $fdisplay(log_file, "abort link %0d", row);
    $fdisplay(log_file, "start_in_flight %0d %0d 7", channel, row);
    progress($sformatf("start of channel %0d in flight at the link loss, row %0d cut", channel, row));
    wait (dut.filter.link_lost === 1'b1);
    repeat (4) @(negedge dut.clk_core);
    release dut.filter.ev_valid;
    #2000;
    release dut.locked_ll;
    wait (dut.rst_link_n === 1'b0);
    wait (dut.rst_link_n === 1'b1);
    sensor.row_cut = 1'b0;
    hold_rows = 1'b0;
    progress($sformatf("link up again at %0.3f ms", $realtime / 1.0e6));
    pending_checks--;
  endtask

  // Take the link PLL out of lock for a number of core cycles as the core
  // reaches a channel of the row just sent, so that the rest of that row is
  // still in the bridge at the loss. The next row waits until the link is up.
  task automatic lock_loss(input int channel, input int cycles);
    int row;
    pending_checks++;
    hold_rows = 1'b1;
    row = rows_total - 1;
    fork
      begin
        longint row_end;
        longint forced;
        int     reached;
        bit     streaming;
        bit     lost;
        wait (!sensor.row_pending);
        row_end = core_cycle;
        do @(negedge dut.clk_core);
        while (!(dut.filter.sample_valid && dut.filter.sample_ready && int'(dut.filter.sample_channel) >= channel)
               && core_cycle - row_end < 10000);
        force dut.locked_ll = 1'b0;
        forced = core_cycle;

        // the point that the core has reached in the row as the loss reaches the segmenter
        fork
          begin
            repeat (cycles) @(negedge dut.clk_core);
            release dut.locked_ll;
          end
          begin
            while (!dut.filter.link_lost && core_cycle - forced < 200) @(negedge dut.clk_core);
            lost = dut.filter.link_lost;
            reached = int'(dut.filter.sample_channel);
            streaming = dut.filter.u_link_receiver.streaming;
          end
        join
        $fdisplay(log_file, "lock_loss %0d %0d %0d %0d", row, reached, forced - row_end, cycles);
        check("lock_loss_in_row", lost && streaming && reached > 0,
              $sformatf("link lost %0d cycles after the lock, at channel %0d of row %0d, %0d cycles after its last word at the pins, lock lost for %0d cycles",
                        core_cycle - forced, reached, row, forced - row_end, cycles));
        wait (dut.rst_link_n === 1'b0);
        wait (dut.rst_link_n === 1'b1);
        hold_rows = 1'b0;
        progress($sformatf("link up again at %0.3f ms", $realtime / 1.0e6));
        pending_checks--;
      end
    join_none
  endtask

  // Stall the table's event input as a read start enters the segmenter's
  // queue, and disable the channel while the start waits. The write is the
  // case's disable before the next row, which the stimulus leaves out.
  task automatic start_in_flight_disable(input int channel, input int match_action);
    int status;
    int done;
    int row;
    pending_checks++;
    do @(negedge dut.clk_core);
    while (!(dut.filter.u_event_segmenter.p_valid && dut.filter.u_event_segmenter.first_valid
             && dut.filter.u_event_segmenter.first_kind == rf_pkg::EV_START
             && dut.filter.u_event_segmenter.p_channel == 11'(channel)));
    force dut.filter.ev_valid = 1'b0;
    row = row_on_link();
    $fdisplay(log_file, "start_in_flight %0d %0d 6", channel, row);
    progress($sformatf("start of channel %0d in flight at its disable, row %0d on the link", channel, row));
    fork
      begin
        wait (dut.filter.host_disable_valid === 1'b1);
        repeat (4) @(negedge dut.clk_core);
        release dut.filter.ev_valid;
      end
      begin
        command_words_one(32'(match_action << 1));
        host.command(8'd2, 32'h010000 + 32'(16 * channel), 1, status, done);
        check("disable_with_start_in_flight", status == 0, $sformatf("CONTROL write status %0d", status));
      end
    join
    pending_checks--;
  endtask

  // ------------------------------------------------------------------
  // disable bursts and trace readiness
  // ------------------------------------------------------------------

  // A command issued by a forked scenario task keeps the host model to
  // itself, since the model answers one command at a time.
  bit     host_in_use = 1'b0;
  int     write_refusals = 0;
  int     refused_disables = 0;
  int     refused_changed = 0;
  longint burst_loss_time = -1;
  int     burst_attempts_in_sweep = 0;
  bit     expect_refused;

  // Write a disable, and repeat the write while the core refuses it
  // (status 1). A refused disable must leave the channel enabled.
  task automatic retry_write(input int address, input int count, input int expected);
    int          status;
    int          done;
    int          attempts;
    logic [31:0] previous;
    logic [31:0] value;
    settle_rows();
    wait (!host_in_use);
    value = host.command_words[0];
    previous = value | 32'h1;
    attempts = 0;
    forever begin
      host.command_words[0] = value;
      host.command(8'd2, 32'(address), count, status, done);
      attempts++;
      if (burst_loss_time >= 0 && longint'($realtime) - burst_loss_time < 81920) burst_attempts_in_sweep++;
      if (status != 1 || attempts >= 2000) break;
      write_refusals++;
      refused_disables++;
      $fdisplay(log_file, "refused_write 0x%06h %0d %0d", address, attempts, longint'($realtime));
      host.command(8'd1, 32'(address), 1, status, done);
      if (status != 0 || host.reply_words[0] != previous) begin
        refused_changed++;
        progress($sformatf("register 0x%06h reads %08h after a refused write, %08h before", address,
                           host.reply_words[0], previous));
      end
    end
    commands++;
    if (attempts > 1)
      progress($sformatf("write of %08h to 0x%06h taken at attempt %0d at %0.3f ms", value, address, attempts,
                         $realtime / 1.0e6));
    if (status != expected) begin
      command_mismatches++;
      $display("tb_top: command 2 at 0x%06h: status %0d after %0d attempts, expected status %0d", address, status,
               attempts, expected);
      $fdisplay(log_file, "command_mismatch 2 0x%06h %0d %0d %0d", address, status, done, expected);
    end
  endtask

  // Hold the record input of the host port low, as a host port that takes
  // no records would, so that the table's record queue fills and the
  // disables behind it back up into both disable queues. The hold ends
  // 20 us after the first refused disable, or after 2 ms.
  task automatic records_held();
    int     refused_before;
    longint since;
    settle_rows();
    force dut.record_ready = 1'b0;
    refused_before = refused_disables;
    pending_checks++;
    progress($sformatf("records held at the host port at %0.3f ms", $realtime / 1.0e6));
    fork
      begin
        since = longint'($realtime);
        while (refused_disables == refused_before && longint'($realtime) - since < 2000000) #1000;
        #20000;
        release dut.record_ready;
        check("disable_refused_with_records_held", refused_disables > refused_before,
              $sformatf("%0d disables refused in %0.1f us with records held", refused_disables - refused_before,
                        ($realtime - since) / 1000.0));
        pending_checks--;
      end
    join_none
  endtask

  // Reset the link domain for one core cycle between rows, then let the
  // disables that follow go out at once, while the table sweeps.
  task automatic link_loss_burst();
    longint previous;
    longint pulse;
    settle_rows();
    hold_rows = 1'b1;
    previous = loss_time;
    @(posedge dut.clk_core);
    force dut.resets.domain_reset = 5'b00001;
    @(posedge dut.clk_core);
    release dut.resets.domain_reset;
    pulse = longint'($realtime);
    $fdisplay(log_file, "abort link %0d", row_on_link());
    while (loss_time == previous && longint'($realtime) - pulse < 5000) @(negedge dut.clk_core);
    check("link_loss_before_burst", loss_time != previous,
          $sformatf("link loss %0d ns after the pulse", loss_time - pulse));
    burst_loss_time = loss_time;
    burst_attempts_in_sweep = 0;
    rows_since_command = 1'b0;
    pending_checks++;
    fork
      begin
        #81920;
        check("disables_inside_link_sweep", burst_attempts_in_sweep >= 5,
              $sformatf("%0d disable writes answered in the 82 us after the loss, %0d disables refused so far",
                        burst_attempts_in_sweep, refused_disables));
        burst_loss_time = -1;
        wait (dut.rst_link_n === 1'b1);
        hold_rows = 1'b0;
        pending_checks--;
      end
    join_none
  endtask

  // Reset the memory domain between rows through DOMAIN_RESET, then let
  // the disables that follow go out at once, while the table sweeps. They
  // find no read to abort, and once both queues hold four the rest are
  // refused until the sweep ends.
  task automatic memory_reset_burst();
    int     status;
    int     done;
    int     refused_before;
    longint reset_time;
    settle_rows();
    hold_rows = 1'b1;
    memory_was_reset = 1'b1;
    pending_checks += 2;
    $fdisplay(log_file, "abort memory %0d", row_on_link());
    command_words_one(32'h4);
    host.command(8'd2, 32'h200000, 1, status, done);
    reset_time = longint'($realtime);
    #2000;
    command_words_one(32'h0);
    host.command(8'd2, 32'h200000, 1, status, done);
    check("memory_release_write", status == 0, $sformatf("DOMAIN_RESET write status %0d", status));
    burst_loss_time = reset_time;
    burst_attempts_in_sweep = 0;
    refused_before = refused_disables;
    rows_since_command = 1'b0;
    fork
      memory_up_check();
      begin
        #300000;
        check("disables_inside_memory_sweep", burst_attempts_in_sweep >= 9,
              $sformatf("%0d disable writes answered in the 82 us after the reset", burst_attempts_in_sweep));
        check("disable_refused_in_memory_sweep", refused_disables > refused_before,
              $sformatf("%0d disables refused", refused_disables - refused_before));
        burst_loss_time = -1;
        wait (dut.mem_port_up === 1'b1);
        hold_rows = 1'b0;
        pending_checks--;
      end
    join_none
  endtask

  // register bus probe for the trace after an arm
  bit          trace_probe = 1'b0;
  int          trace_probe_channel;
  int          trace_probe_entry;
  logic [23:0] probe_address;
  bit          probe_write;
  logic [31:0] probe_wdata;
  longint      arm_cycle = -1;
  longint      capture_end_cycle = -1;
  longint      first_allowed_cycle = -1;
  longint      last_refused_cycle = -1;
  logic [31:0] first_allowed_data;
  int          trace_refused = 0;
  int          trace_refused_data = 0;
  int          trace_stale = 0;
  int          trace_allowed = 0;
  int          clear_seen = 0;
  int          done_in_clear = 0;
  int          done_seen = 0;
  int          status_done_early = 0;
  logic [31:0] probe_status;
  logic [23:0] old_entry_address;

  always @(negedge dut.clk_core) if (trace_probe && dut.rst_core_n) begin
    if (dut.reg_req_valid && dut.reg_req_ready) begin
      probe_address = {dut.reg_req_addr, 2'b00};
      probe_write = dut.reg_req_write;
      probe_wdata = dut.reg_req_wdata;
      if (probe_write && probe_address == 24'h00001C && probe_wdata[16]) arm_cycle = core_cycle;
    end
    if (dut.reg_rsp_valid && !probe_write && arm_cycle >= 0) begin
      if (probe_address == 24'h000008) probe_status = dut.reg_rsp_rdata;
      if (probe_address == 24'h00001C) begin
        if (dut.reg_rsp_rdata[18]) clear_seen++;
        if (dut.reg_rsp_rdata[17]) done_seen++;
        if (dut.reg_rsp_rdata[17] && dut.reg_rsp_rdata[18]) done_in_clear++;
        if (probe_status[6] && dut.reg_rsp_rdata[18]) status_done_early++;
      end
      if (probe_address == old_entry_address || probe_address == old_entry_address + 4) begin
        if (dut.reg_rsp_status == 2'd1) begin
          trace_refused++;
          last_refused_cycle = core_cycle;
          if (dut.reg_rsp_rdata != 0) trace_refused_data++;
        end else if (dut.reg_rsp_status == 2'd0) begin
          trace_allowed++;
          if (first_allowed_cycle < 0) begin
            first_allowed_cycle = core_cycle;
            first_allowed_data = dut.reg_rsp_rdata;
          end
          if (dut.reg_rsp_rdata != 0) trace_stale++;
        end
      end
    end
    if (dut.record_valid && dut.record_ready && arm_cycle >= 0 && capture_end_cycle < 0
        && int'(dut.record_data[79:69]) == trace_probe_channel)
      capture_end_cycle = core_cycle;
  end

  // Arm a channel whose next read takes no entry, about 8 us before the
  // segmenter reaches that channel in the next row, and read an entry of
  // the earlier trace until the register bus answers it. The probe above
  // judges every access at the register bus.
  task automatic trace_ready(input int channel, input int entry);
    int          status;
    int          done;
    int          row;
    logic [31:0] old_value;
    longint      start;
    wait (!host_in_use);
    host_in_use = 1'b1;
    pending_checks++;
    row = rows_total;
    trace_probe_channel = channel;
    trace_probe_entry = entry;
    old_entry_address = 24'h120000 + 24'(8 * entry);

    // the earlier trace is done and holds the entry
    host.command(8'd1, 32'(old_entry_address), 2, status, done);
    old_value = host.reply_words[0];
    check("trace_entry_before_arm", status == 0 && (old_value != 0 || host.reply_words[1] != 0),
          $sformatf("entry %0d status %0d value %01h%08h", entry, status, host.reply_words[1][3:0], old_value));
    trace_probe = 1'b1;

    // the row of the read start has left the link when the core starts on it
    wait (rows_total == row + 1);
    wait (!sensor.row_pending);
    do @(negedge dut.clk_core);
    while (!(dut.filter.u_event_segmenter.p_valid && int'(dut.filter.u_event_segmenter.p_channel) >= channel - 400
             && int'(dut.filter.u_event_segmenter.p_channel) < channel));
    command_words_one(32'(channel) | 32'h10000);
    host.command(8'd2, 32'h00001C, 1, status, done);
    check("trace_arm_write", status == 0, $sformatf("TRACE_CONTROL write status %0d", status));
    progress($sformatf("channel %0d armed at %0.3f ms", channel, $realtime / 1.0e6));

    // read the entry and the status until an access is allowed, and once more
    start = longint'($realtime);
    while (longint'($realtime) - start < 1000000) begin
      host.command(8'd1, 32'(old_entry_address), 2, status, done);
      $fdisplay(log_file, "trace_ready_read %0d %0d %0d %0d", longint'($realtime) - start, status,
                host.reply_words[0], host.reply_words[1]);
      host.command(8'd1, 32'h000008, 6, status, done);
      $fdisplay(log_file, "trace_ready_status %0d %0d %08h %08h", longint'($realtime) - start, status,
                host.reply_words[0], host.reply_words[5]);
      if (trace_allowed >= 4) break;
    end
    trace_probe = 1'b0;
    host_in_use = 1'b0;

    check("trace_capture_ended_in_clear", capture_end_cycle >= 0 && capture_end_cycle - arm_cycle < 1024,
          $sformatf("record of channel %0d %0d cycles after the arm", channel, capture_end_cycle - arm_cycle));
    check("trace_clear_flag", clear_seen > 0, $sformatf("TRACE_CONTROL bit 18 read 1 %0d times", clear_seen));
    check("trace_refused_in_clear", trace_refused > 0 && trace_refused_data == 0,
          $sformatf("%0d entry reads refused, %0d of them with data", trace_refused, trace_refused_data));
    check("trace_first_allowed_read", first_allowed_cycle > last_refused_cycle && last_refused_cycle > arm_cycle
          && first_allowed_data == 0,
          $sformatf("last refused %0d and first allowed %0d cycles after the arm, value %08h (before the arm %08h)",
                    last_refused_cycle - arm_cycle, first_allowed_cycle - arm_cycle, first_allowed_data, old_value));
    check("trace_no_old_value", trace_stale == 0 && trace_allowed > 0,
          $sformatf("%0d of %0d allowed entry reads gave a non-zero value", trace_stale, trace_allowed));
    check("trace_done_after_clear", done_seen > 0 && done_in_clear == 0 && status_done_early == 0,
          $sformatf("done read %0d times, %0d of them with the clear running, STATUS early %0d", done_seen,
                    done_in_clear, status_done_early));
    pending_checks--;
  endtask

  // traced chunks answered, and lanes and jobs after the record of a traced read
  int traced_chunks = 0;
  int rearm_channel = -1;
  bit rearm_capture_ended = 1'b0;
  int rearm_busy_lanes = 0;
  int rearm_jobs = 0;
  int rearm_writes = 0;

  always @(negedge dut.clk_core)
    if (dut.rst_core_n && dut.filter.chunk_rsp_valid && dut.filter.chunk_rsp_go && dut.filter.chunk_rsp_trace)
      traced_chunks++;

  always @(negedge dut.clk_core) if (rearm_channel >= 0 && dut.rst_core_n) begin
    if (rearm_capture_ended)
      for (int lane = 0; lane < 2; lane++) begin
        if (dut.filter.job_valid[lane] && dut.filter.job_ready[lane]) rearm_jobs++;
        if (dut.filter.trace_valid[lane]) rearm_writes++;
      end
    if (!rearm_capture_ended && dut.record_valid && dut.record_ready
        && int'(dut.record_data[79:69]) == rearm_channel) begin
      rearm_capture_ended = 1'b1;
      rearm_busy_lanes = int'(dut.filter.lane_busy[0]) + int'(dut.filter.lane_busy[1]);
    end
  end

  // The case arms the next channel during the capture, where the arm waits,
  // and holds an untraced chunk ahead of the traced read's chunk. As soon as
  // the table answers the traced chunk, the traced read's channel is
  // disabled, so that the capture ends and the clear starts while the lanes
  // run the other chunk and the traced read's jobs wait in the scheduler.
  // The disable is the case's own directive before the next row, which the
  // stimulus leaves out.
  task automatic trace_rearm(input int channel);
    int     status;
    int     done;
    longint start;
    bit     answered;
    wait (!host_in_use);
    host_in_use = 1'b1;
    pending_checks++;
    rearm_channel = channel;

    // wait for the table to answer a traced chunk, which it may have done already
    start = longint'($realtime);
    while (traced_chunks == 0 && longint'($realtime) - start < 5000000) @(negedge dut.clk_core);
    answered = traced_chunks > 0;
    check("trace_rearm_chunk_answered", answered, $sformatf("%0d traced chunks answered, waited %0.1f us",
                                                            traced_chunks, ($realtime - start) / 1000.0));

    command_words_one(32'h0);
    host.command(8'd2, 32'h010000 + 32'(16 * channel), 1, status, done);
    check("trace_rearm_disable_write", status == 0, $sformatf("CONTROL write status %0d", status));
    progress($sformatf("channel %0d disabled at %0.3f ms", channel, $realtime / 1.0e6));
    host_in_use = 1'b0;

    // the scenario needs busy lanes at the record and jobs issued after it
    fork
      begin
        #200000;
        $fdisplay(log_file, "trace_rearm %0d %0d %0d", rearm_busy_lanes, rearm_jobs, rearm_writes);
        check("trace_rearm_jobs_after_record", rearm_capture_ended && rearm_busy_lanes > 0 && rearm_jobs >= 16,
              $sformatf("record of channel %0d %0s, %0d lanes busy at it, %0d jobs taken and %0d trace entries written after it",
                        channel, rearm_capture_ended ? "seen" : "not seen", rearm_busy_lanes, rearm_jobs,
                        rearm_writes));
        rearm_channel = -1;
        pending_checks--;
      end
    join_none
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
    if (!$value$plusargs("fault=%s", fault)) fault = "";
    both_lanes = $test$plusargs("both_lanes");
    expect_refused = $test$plusargs("expect_refused");
    if (!$value$plusargs("min_state_loads=%d", min_state_loads)) min_state_loads = 0;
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

    // Each planted fault breaks the design at one reset, to show that the
    // check of that reset fails. This one stops the host port counting
    // dropped records.
    if (fault == "power_up_marker") force dut.host.record_dropped = 1'b0;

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
    host.command(8'd1, 32'h000004, 1, status, done);
    check("config_register_read", status == 0 && host.reply_words[0] == {8'd0, 8'd2, 8'd16, 8'(BAND_WIDTH)},
          $sformatf("CONFIG status %0d value %08h", status, host.reply_words[0]));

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
      end else if (keyword == "retry_write") begin
        if ($fscanf(stim_file, "%h %d %d", address, count, expected) != 3) stop_run("unreadable retry_write");
        read_write_words(count, words);
        retry_write(address, count, expected);
        setup_lines.push_back($sformatf("write %h %0d %0d%s", address, count, expected, words));
      end else if (keyword == "commit") begin
        if ($fscanf(stim_file, "%d", value) != 1) stop_run("unreadable commit");
        run_command(4, value, 1, 0);
        setup_lines.push_back($sformatf("commit %0d", value));
      end else if (keyword == "row") begin
        if ($fscanf(stim_file, "%d %d %d", bad, idle, active) != 3) stop_run("unreadable row");
        send_row(bad != 0, idle, active);
      end else if (keyword == "action") begin
        if ($fscanf(stim_file, "%s %d", words, value) != 2) stop_run("unreadable action");
        action(words, value);
      end else if (keyword == "drain") begin
        drain();
      end else if (keyword == "bridge_open") begin
        bridge_open();
      end else if (keyword == "bridge_close") begin
        bridge_close();
      end else if (keyword == "counters") begin
        read_counters();
      end else if (keyword == "ring_read") begin
        if ($fscanf(stim_file, "%d %d %d %d", address, value, count, expected) != 4) stop_run("unreadable ring_read");
        ring_read(address, value, count, expected);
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
    int status;
    int done;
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
    check("reset_checks_finished", pending_checks == 0, $sformatf("%0d reset checks still waiting", pending_checks));
    if (expect_refused) begin
      host.command(8'd1, 32'h000060, 1, status, done);
      check("refused_writes_counted", status == 0 && int'(host.reply_words[0]) == write_refusals
            && refused_changed == 0,
            $sformatf("REFUSED_WRITES %0d, %0d writes refused, %0d disables among them, %0d registers changed by a refused write",
                      host.reply_words[0], write_refusals, refused_disables, refused_changed));
    end
    $fdisplay(log_file, "state_loads %0d", state_loads);
    progress($sformatf("%0d state loads", state_loads));
    if (min_state_loads > 0)
      check("state_loads", state_loads >= min_state_loads,
            $sformatf("%0d state loads, at least %0d needed", state_loads, min_state_loads));
    if (both_lanes)
      check("both_lanes", lane_jobs[0] > 0 && lane_jobs[1] > 0,
            $sformatf("%0d jobs on lane 0, %0d on lane 1", lane_jobs[0], lane_jobs[1]));
    $fdisplay(log_file, "summary rows %0d records %0d gaps %0d gap_records %0d epochs %0d ejects %0d lane_jobs %0d %0d",
              rows_total, host.records, host.gaps, host.gap_records, host.epochs, ejects.frames, lane_jobs[0],
              lane_jobs[1]);
    $display("tb_top: %0d rows, %0d records, %0d gaps, %0d epochs, %0d ejects at %0.3f ms", rows_total,
             host.records, host.gaps, host.epochs, ejects.frames, $realtime / 1.0e6);
    $display("tb_top: %0d passed, %0d failed", checks_passed, checks_failed);
    $fclose(log_file);
    $finish;
  endtask

  // With +chunk_log, log every chunk that enters the ready-chunk FIFO and
  // every chunk request as it is raised, with its late flag, so that the
  // record check can hold each flag against the chunk's age.
  bit chunk_log;
  bit chunk_request_seen = 1'b0;

  initial chunk_log = $test$plusargs("chunk_log");

  always @(negedge dut.clk_core)
    if (chunk_log && dut.rst_core_n && log_file != 0) begin
      if (dut.filter.u_event_queue.fifo_push)
        $fdisplay(log_file, "chunk_ready %0d %0d %0d %0d", dut.filter.u_event_queue.write_channel,
                  dut.filter.u_event_queue.write_read, dut.filter.u_event_queue.write_index[8:6],
                  longint'($realtime));
      if (dut.filter.chunk_req_valid && !chunk_request_seen)
        $fdisplay(log_file, "chunk_request %0d %0d %0d %0d %0d %0d", dut.filter.chunk_req_channel,
                  dut.filter.chunk_req_read, dut.filter.chunk_req_index, dut.filter.chunk_req_late,
                  longint'($realtime), dut.filter.time_now);
      chunk_request_seen = dut.filter.chunk_req_valid;
    end

  // flush the log and the output every simulated millisecond
  initial forever #1000000 $fflush();

  // time limit
  initial begin
    #1;
    #(longint'(max_ms) * 1000000);
    stop_run($sformatf("time-out after %0d ms of simulated time", max_ms));
  end

endmodule
