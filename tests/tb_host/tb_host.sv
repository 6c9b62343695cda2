// Host disables and trace reads at the register bus
`timescale 1ns/1ps
module tb_host;
  import rf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // register bus
  logic        reg_req_valid = 1'b0, reg_req_ready, reg_req_write = 1'b0;
  logic [21:0] reg_req_addr = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_rsp_valid;
  logic [31:0] reg_rsp_rdata;
  logic [1:0]  reg_rsp_status;

  // segmenter, table stand-in and trace state
  logic        link_lost = 1'b0;
  logic        table_ready = 1'b0;
  logic        trace_armed = 1'b0, trace_done = 1'b0;
  logic        lane_valid = 1'b0;
  logic [13:0] lane_addr = '0;
  logic [35:0] lane_data = '0;
  logic [7:0]  lane_generation = '0;
  logic [7:0]  arm_generation;

  logic [15:0] event_threshold, target_mask_0, target_mask_1;
  logic [23:0] read_timeout;
  logic        trace_arm_valid, commit_valid, commit_bank, test_lane_order, test_hold_chunks;
  logic [10:0] trace_arm_channel;
  logic        settings_ready, set_valid;
  logic [10:0] set_channel, host_rd_channel, seg_rd_channel, norm_rd_channel, match_rd_channel;
  logic [1:0]  set_field, host_rd_field;
  logic [15:0] set_data, host_rd_data, seg_rd_open_level, norm_rd_offset, norm_rd_scale;
  logic        seg_rd_enable, match_rd_action;
  logic        host_disable_valid, disable_ready;
  logic [10:0] host_disable_channel;
  logic        table_disable_valid;
  logic [10:0] table_disable_channel;
  logic        seg_valid;
  event_kind_t seg_kind;
  logic [10:0] seg_channel;
  logic [16:0] seg_mean;
  logic        target_wr_valid, target_wr_threshold, target_wr_bank;
  logic [12:0] target_wr_index;
  logic [23:0] target_wr_data;
  logic        trace_rd_valid, trace_rd_done, trace_clearing;
  logic [13:0] trace_rd_addr;
  logic [35:0] trace_rd_data;

  assign norm_rd_channel  = '0;
  assign match_rd_channel = '0;

  register_block u_register_block (
    .clk_core (clk), .rst_core_n (rst_n),
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .event_threshold, .read_timeout, .target_mask_0, .target_mask_1,
    .trace_arm_valid, .trace_arm_channel, .arm_generation, .commit_valid, .commit_bank,
    .test_lane_order, .test_hold_chunks, .dispatch_limit (),
    .active_bank (1'b0), .bank_bound (2'b00), .link_up (1'b1), .mem_up (1'b1),
    .trace_armed, .trace_done, .trace_clearing,
    .settings_ready, .set_valid, .set_channel, .set_field, .set_data,
    .host_rd_channel, .host_rd_field, .host_rd_data,
    .host_disable_valid, .host_disable_channel, .disable_ready,
    .target_wr_valid, .target_wr_ready (1'b1), .target_wr_threshold, .target_wr_bank,
    .target_wr_index, .target_wr_data,
    .trace_rd_valid, .trace_rd_addr, .trace_rd_data, .trace_rd_done,
    .row_received (1'b0), .row_dropped (1'b0), .count_event (1'b0), .read_started (1'b0),
    .count_chunk (1'b0), .count_job (1'b0), .decision_made (1'b0), .overrun (1'b0),
    .link_lost, .eject_sent (1'b0), .eject_dropped (1'b0), .late_read (1'b0)
  );

  channel_settings u_channel_settings (
    .clk_core (clk), .rst_core_n (rst_n), .settings_ready,
    .set_valid, .set_channel, .set_field, .set_data,
    .host_rd_channel, .host_rd_field, .host_rd_data,
    .seg_rd_channel, .seg_rd_enable, .seg_rd_open_level,
    .norm_rd_channel, .norm_rd_offset, .norm_rd_scale,
    .match_rd_channel, .match_rd_action
  );

  event_segmenter u_event_segmenter (
    .clk_core (clk), .rst_core_n (rst_n),
    .sample_valid (1'b0), .sample_ready (), .sample_channel ('0), .sample_data ('0), .sample_row_start (1'b0),
    .event_threshold, .read_timeout, .link_lost,
    .host_disable_valid, .host_disable_channel, .disable_ready,
    .table_disable_valid, .table_disable_ready (table_ready), .table_disable_channel,
    .seg_rd_channel, .seg_rd_enable, .seg_rd_open_level,
    .seg_valid, .seg_ready (1'b1), .seg_kind, .seg_channel, .seg_mean
  );

  trace_capture u_trace_capture (
    .clk, .rst_n,
    .trace_valid_0 (lane_valid), .trace_addr_0 (lane_addr), .trace_data_0 (lane_data),
    .trace_generation_0 (lane_generation),
    .trace_valid_1 (1'b0), .trace_addr_1 ('0), .trace_data_1 ('0), .trace_generation_1 ('0),
    .trace_rd_valid, .trace_rd_addr, .trace_rd_data, .trace_rd_done,
    .trace_armed, .trace_done, .trace_clearing, .arm_generation
  );

  // ---------------------------------------------------------------- checks

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok, input string detail);
    if (ok) passed++;
    else begin
      failed++;
      $display("tb_host: check %s FAILED: %s", name, detail);
    end
  endtask

  // cycles since reset
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------- bus

  task automatic access(input logic write, input logic [23:0] address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic [1:0] status);
    @(negedge clk);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = address[23:2];
    reg_req_wdata = data;
    do @(posedge clk); while (!reg_req_ready);
    @(negedge clk);
    reg_req_valid = 1'b0;
    while (!reg_rsp_valid) @(negedge clk);
    rdata  = reg_rsp_rdata;
    status = reg_rsp_status;
  endtask

  task automatic write(input logic [23:0] address, input logic [31:0] data, output logic [1:0] status);
    logic [31:0] unused;
    access(1'b1, address, data, unused, status);
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] data, output logic [1:0] status);
    access(1'b0, address, 32'd0, data, status);
  endtask

  function automatic logic [23:0] control(input int channel);
    return 24'h010000 + 24'(16 * channel);
  endfunction

  // ---------------------------------------------------------------- table stand-in

  // disables taken by the table, in order
  int handed[$];
  // disables answered with status 0, in order
  int accepted[$];

  always @(posedge clk)
    if (rst_n && table_disable_valid && table_ready) handed.push_back(int'(table_disable_channel));

  // rise and length of the clear flag
  int clear_rise = 0;
  int clear_cycles = 0;
  logic clearing_last = 1'b0;

  always @(negedge clk) begin
    if (trace_clearing && !clearing_last) begin
      clear_rise   = cycle;
      clear_cycles = 0;
    end
    if (trace_clearing) clear_cycles++;
    clearing_last = trace_clearing;
  end

  // the table arms the trace two cycles after the register write
  logic arm_q;

  always @(posedge clk) begin
    arm_q <= trace_arm_valid;
    if (arm_q) begin
      trace_armed <= 1'b1;
      trace_done  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- scenario

  task automatic disable_until_taken(input int channel, output int refusals);
    logic [1:0] status;
    refusals = 0;
    forever begin
      write(control(channel), 32'd0, status);
      if (status == 2'd0) break;
      check("refusal_status", status == 2'd1, $sformatf("disable of %0d answered %0d", channel, status));
      refusals++;
      repeat ($urandom_range(1, 12)) @(negedge clk);
    end
    accepted.push_back(channel);
  endtask

  logic [31:0] data;
  logic [1:0]  status;
  int          refusals;
  int          total_refusals;
  int          arm_cycle;
  int          mismatches;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (settings_ready);
    wait (!u_event_segmenter.clearing && !u_event_segmenter.clear_pending);
    $display("tb_host: settings filled, enabling channels 1 to 40");
    for (int channel = 1; channel <= 40; channel++) begin
      write(control(channel), 32'd1, status);
      check("enable", status == 2'd0, $sformatf("enable of %0d answered %0d", channel, status));
    end

    // four disables fill the queue while the table takes none
    $display("tb_host: four disables with the table full, then a fifth");
    for (int channel = 1; channel <= 4; channel++) begin
      write(control(channel), 32'd0, status);
      check("queued_disable", status == 2'd0, $sformatf("disable of %0d answered %0d", channel, status));
      if (status == 2'd0) accepted.push_back(channel);
    end
    write(control(5), 32'd0, status);
    check("full_queue_refuses", status == 2'd1, $sformatf("fifth disable answered %0d", status));
    read(control(5), data, status);
    check("refused_disable_leaves_enable", data[0] == 1'b1 && status == 2'd0,
          $sformatf("control of 5 reads %0h after the refusal", data));
    read(24'h000060, data, status);
    check("refusal_counted", data == 32'd1, $sformatf("REFUSED_WRITES %0d", data));
    check("nothing_handed_while_full", handed.size() == 0, $sformatf("%0d disables handed", handed.size()));

    // the table makes room, the queue drains in order and the retry is taken
    table_ready = 1'b1;
    repeat (20) @(negedge clk);
    check("queue_drained", u_event_segmenter.restart_count == 0,
          $sformatf("%0d disables left", u_event_segmenter.restart_count));
    disable_until_taken(5, refusals);
    check("retry_taken", refusals == 0, $sformatf("%0d refusals after the drain", refusals));
    repeat (20) @(negedge clk);

    // a table that takes disables now and then, with the host retrying
    $display("tb_host: 200 disables against a slow table, with retries");
    total_refusals = 0;
    fork
      begin : slow_table
        forever begin
          @(negedge clk);
          table_ready = $urandom_range(0, 15) == 0;
        end
      end
      begin
        for (int i = 0; i < 200; i++) begin
          int channel;
          channel = 6 + (i % 35);
          write(control(channel), 32'd1, status);
          disable_until_taken(channel, refusals);
          total_refusals += refusals;
        end
        disable slow_table;
      end
    join
    table_ready = 1'b1;
    repeat (40) @(negedge clk);
    check("slow_table_refused", total_refusals > 0, "the slow table never filled the queue");
    mismatches = accepted.size() == handed.size() ? 0 : 1;
    foreach (accepted[i]) if (i < handed.size() && handed[i] != accepted[i]) mismatches++;
    check("every_disable_once_in_order", mismatches == 0,
          $sformatf("%0d accepted, %0d handed, %0d differ", accepted.size(), handed.size(), mismatches));
    $display("tb_host: %0d disables taken, %0d refusals", accepted.size(), total_refusals);

    // a link loss covers the queued disables and those during its clearing
    $display("tb_host: disables queued at a link loss and during its clearing");
    table_ready = 1'b0;
    for (int channel = 1; channel <= 3; channel++) begin
      write(control(channel), 32'd1, status);
      write(control(channel), 32'd0, status);
    end
    @(negedge clk);
    link_lost = 1'b1;
    @(negedge clk);
    link_lost = 1'b0;
    write(control(4), 32'd1, status);
    write(control(4), 32'd0, status);
    check("disable_in_clearing_taken", status == 2'd0, $sformatf("answered %0d", status));
    check("clearing_running", u_event_segmenter.clearing || u_event_segmenter.clear_pending, "no clearing");
    table_ready = 1'b1;
    handed.delete();
    wait (!u_event_segmenter.clearing);
    repeat (20) @(negedge clk);
    check("covered_disables_not_handed", handed.size() == 0, $sformatf("%0d handed", handed.size()));

    // arm generation: only writes with bit 16 count, and bits 31:24 are read only
    $display("tb_host: arm generation");
    read(24'h00001C, data, status);
    check("generation_after_reset", status == 2'd0 && data[31:24] == 8'd0, $sformatf("TRACE_CONTROL %h", data));
    write(24'h00001C, 32'h5A00_0007, status);
    read(24'h00001C, data, status);
    check("generation_without_arm", data[31:24] == 8'd0, $sformatf("TRACE_CONTROL %h", data));

    // trace: an earlier capture leaves entry 5 non-zero
    $display("tb_host: trace reads around an arm");
    write(24'h00001C, 32'h0001_0007, status);
    read(24'h00001C, data, status);
    check("generation_after_arm", data[31:24] == 8'd1 && arm_generation == 8'd1,
          $sformatf("TRACE_CONTROL %h", data));
    do @(negedge clk); while (!(trace_armed && !trace_clearing));
    lane_valid      = 1'b1;
    lane_addr       = 14'd5;
    lane_data       = 36'h0_1234_5678;
    lane_generation = arm_generation;
    @(negedge clk);

    // an entry of a job issued before the arm is dropped
    lane_addr       = 14'd6;
    lane_data       = 36'h0_0BAD_0BAD;
    lane_generation = arm_generation - 8'd1;
    @(negedge clk);
    lane_valid = 1'b0;
    trace_armed = 1'b0;
    trace_done  = 1'b1;
    read(24'h120028, data, status);
    check("old_trace_readable", status == 2'd0 && data == 32'h1234_5678, $sformatf("status %0d data %h", status, data));
    read(24'h120030, data, status);
    check("earlier_generation_dropped", status == 2'd0 && data == 32'd0, $sformatf("status %0d data %h", status, data));

    // arm again; the capture ends at once with no entry
    write(24'h00001C, 32'h0001_0007, status);
    arm_cycle = cycle;
    read(24'h00001C, data, status);
    check("clear_bit_set_after_arm", data[18] == 1'b1 && data[17] == 1'b0, $sformatf("TRACE_CONTROL %h", data));
    @(negedge clk);
    trace_armed = 1'b0;
    trace_done  = 1'b1;
    read(24'h120028, data, status);
    check("read_in_clear_refused", status == 2'd1 && data == 32'd0, $sformatf("status %0d data %h", status, data));
    read(24'h000008, data, status);
    check("done_held_in_clear", data[6] == 1'b0, $sformatf("STATUS %h", data));
    read(24'h00001C, data, status);
    check("control_in_clear", data[18:16] == 3'b100, $sformatf("TRACE_CONTROL %h", data));
    while (trace_clearing) @(negedge clk);
    check("clear_rise", clear_rise - arm_cycle == 2, $sformatf("bit 18 rose %0d cycles after the reply", clear_rise - arm_cycle));
    check("clear_length", clear_cycles == 1025, $sformatf("bit 18 high for %0d cycles", clear_cycles));
    $display("tb_host: bit 18 rose %0d cycles after the arm's reply and stayed high for %0d cycles",
             clear_rise - arm_cycle, clear_cycles);
    read(24'h00001C, data, status);
    check("done_after_clear", data[18:16] == 3'b010, $sformatf("TRACE_CONTROL %h", data));
    read(24'h000008, data, status);
    check("status_done_after_clear", data[6] == 1'b1, $sformatf("STATUS %h", data));
    read(24'h120028, data, status);
    check("entry_cleared", status == 2'd0 && data == 32'd0, $sformatf("status %0d data %h", status, data));

    // two arms so far, so 254 more wrap the counter to 0
    for (int arm = 0; arm < 254; arm++) write(24'h00001C, 32'h0001_0007, status);
    read(24'h00001C, data, status);
    check("generation_wraps", data[31:24] == 8'd0, $sformatf("TRACE_CONTROL %h after 256 arms", data));

    $display("tb_host: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("tb_host: timed out");
    $display("tb_host: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
