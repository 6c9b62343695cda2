// Full-load probes
`timescale 1ns / 1ps

// steps, busy cycles, jobs and job switches of one lane
module lane_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       run,
  input logic       busy,
  input logic       load,
  input logic       first,
  input logic       shadow_ready,
  input logic [2:0] shadow_state,
  input logic       run_valid,
  input logic       move_out,
  input logic       retire_valid,
  input logic       retire_pending,
  input logic       store_active,
  input logic       store_ready,
  input logic       outcome_valid,
  input logic       outcome_ready,
  input logic [2:0] port_use
);

  longint cycles = 0;
  longint steps = 0;
  longint busy_cycles = 0;
  longint jobs = 0;
  longint cycle = 0;
  longint last_step = -1;
  bit     first_pending = 1'b0;
  bit     ready_at_last = 1'b0;

  // Switches with the next job preloaded at the last step, and all others.
  // A preloaded switch after a first-chunk job is kept apart, because the
  // store of the job before may still hold it.
  bit     loaded_first = 1'b0;
  bit     running_first = 1'b0;
  bit     ended_first = 1'b0;
  longint after_first = 0;
  int     after_first_max = 0;
  longint after_first_lengths[int];
  longint after_first_causes[int][CAUSES];
  longint preloaded = 0;
  longint preloaded_sum = 0;
  int     preloaded_max = 0;
  longint other = 0;
  longint other_sum = 0;
  int     other_max = 0;

  // What holds each cycle between the last step of one job and the first
  // step of the next. The labels are in the order of the tests below.
  localparam int CAUSES = 12;

  function automatic string cause_name(input int label);
    case (label)
      0:       return "load";
      1:       return "move_out";
      2:       return "store_wait_port";
      3:       return "store_beats";
      4:       return "outcome_wait";
      5:       return "retire_pipeline";
      6:       return "retire_other";
      7:       return "ended_other";
      8:       return "no_job";
      9:       return "shadow_beats";
      10:      return "shadow_fetch";
      default: return "ready_to_load";
    endcase
  endfunction

  localparam logic [2:0] SHADOW_FREE  = 3'd0;
  localparam logic [2:0] SHADOW_BEATS = 3'd1;

  int     gap_causes[CAUSES];
  int     job_steps = 0;
  int     ended_steps = 0;

  // switch lengths, bucketed above 100 cycles, and the cycles of each cause summed by length
  longint preloaded_lengths[int];
  longint other_lengths[int];
  longint preloaded_causes[int][CAUSES];
  longint other_causes[int][CAUSES];

  // steps of the job that ended before a preloaded switch longer than two cycles
  longint long_after_steps[int];

  // cycle-by-cycle view of the first long preloaded switches
  localparam int TRACED = 6;
  int     traced_length = 2;
  string  gap_text = "";
  string  traces[$];

  // What the memory port did while the store of the retiring job waited,
  // from the move-out of that job: idle, stalled, state store, state load,
  // event write, chunk read.
  int     store_wait[6];
  int     ended_store_wait[6];

  always @(posedge clk) if (rst_n) begin
    if (move_out) begin
      ended_store_wait = store_wait;
      foreach (store_wait[i]) store_wait[i] = 0;
    end else if (store_active && !store_ready) begin
      store_wait[port_use]++;
    end
  end

  function automatic string port_text(input int counts[6]);
    return $sformatf(" | store waited: port idle %0d, stalled %0d, state stores %0d, state loads %0d, event writes %0d, chunk reads %0d",
                     counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
  endfunction

  function automatic int cause();
    if (load) return 0;
    if (run_valid) begin
      if (move_out) return 1;
      if (retire_valid) begin
        if (store_active && !store_ready) return 2;
        if (store_active) return 3;
        if (outcome_valid && !outcome_ready) return 4;
        if (retire_pending) return 5;
        return 6;
      end
      return 7;
    end
    if (shadow_state == SHADOW_FREE) return 8;
    if (shadow_state == SHADOW_BEATS) return 9;
    if (!shadow_ready) return 10;
    return 11;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      cycles++;
      if (busy) busy_cycles++;
      if (load) begin
        jobs++;
        first_pending = 1'b1;
        loaded_first = first;
      end
      if (run) begin
        steps++;
        if (first_pending) begin
          ended_steps = job_steps;
          job_steps = 0;
          ended_first = running_first;
          running_first = loaded_first;
        end
        if (first_pending && last_step >= 0) begin
          int gap, key;
          gap = int'(cycle - last_step - 1);
          key = gap <= 100 ? gap : gap < 1000 ? gap / 100 * 100 : gap < 10000 ? gap / 1000 * 1000 : 10000;
          if (ready_at_last && ended_first) begin
            after_first++;
            if (gap > after_first_max) after_first_max = gap;
            if (!after_first_lengths.exists(key)) begin
              after_first_lengths[key] = 0;
              foreach (gap_causes[i]) after_first_causes[key][i] = 0;
            end
            after_first_lengths[key]++;
            foreach (gap_causes[i]) after_first_causes[key][i] += gap_causes[i];
          end else if (ready_at_last) begin
            preloaded++;
            preloaded_sum += gap;
            if (gap > preloaded_max) preloaded_max = gap;
            if (!preloaded_lengths.exists(key)) begin
              preloaded_lengths[key] = 0;
              foreach (gap_causes[i]) preloaded_causes[key][i] = 0;
            end
            preloaded_lengths[key]++;
            foreach (gap_causes[i]) preloaded_causes[key][i] += gap_causes[i];
          end else begin
            other++;
            other_sum += gap;
            if (gap > other_max) other_max = gap;
            if (!other_lengths.exists(key)) begin
              other_lengths[key] = 0;
              foreach (gap_causes[i]) other_causes[key][i] = 0;
            end
            other_lengths[key]++;
            foreach (gap_causes[i]) other_causes[key][i] += gap_causes[i];
          end

          // keep the longest preloaded switches cycle by cycle
          if (ready_at_last && gap > 2) begin
            if (!long_after_steps.exists(ended_steps)) long_after_steps[ended_steps] = 0;
            long_after_steps[ended_steps]++;
            if (gap > traced_length) begin
              traces.delete();
              traced_length = gap;
            end
            if (gap == traced_length && traces.size() < TRACED)
              traces.push_back($sformatf("%0d %0d %0d %0d%s%s", gap, longint'($realtime), ended_steps, ended_first,
                                         gap_text, port_text(ended_store_wait)));
          end
        end
        first_pending = 1'b0;
        last_step = cycle;
        ready_at_last = shadow_ready;
        job_steps++;
        foreach (gap_causes[i]) gap_causes[i] = 0;
        gap_text = "";
      end else if (last_step >= 0) begin
        int label;
        label = cause();
        gap_causes[label]++;
        if (gap_text.len() < 200) gap_text = {gap_text, " ", cause_name(label)};
      end
    end
  end

  function automatic string text(input string name);
    return $sformatf("%s_cycles=%0d %s_steps=%0d %s_busy=%0d %s_jobs=%0d %s_switches=%0d %s_switch_sum=%0d %s_switch_max=%0d %s_gaps=%0d %s_gap_sum=%0d %s_gap_max=%0d %s_first_switches=%0d %s_first_switch_max=%0d",
                     name, cycles, name, steps, name, busy_cycles, name, jobs, name, preloaded, name,
                     preloaded_sum, name, preloaded_max, name, other, name, other_sum, name, other_max,
                     name, after_first, name, after_first_max);
  endfunction

  // one line per switch length, with its cycles by cause
  task automatic write_switches(input int file, input string name);
    string causes;
    foreach (preloaded_lengths[gap]) begin
      causes = "";
      foreach (gap_causes[i]) causes = {causes, $sformatf(" %s=%0d", cause_name(i), preloaded_causes[gap][i])};
      $fdisplay(file, "switch %s preloaded %0d %0d%s", name, gap, preloaded_lengths[gap], causes);
    end
    foreach (after_first_lengths[gap]) begin
      causes = "";
      foreach (gap_causes[i]) causes = {causes, $sformatf(" %s=%0d", cause_name(i), after_first_causes[gap][i])};
      $fdisplay(file, "switch %s after_first %0d %0d%s", name, gap, after_first_lengths[gap], causes);
    end
    foreach (other_lengths[gap]) begin
      causes = "";
      foreach (gap_causes[i]) causes = {causes, $sformatf(" %s=%0d", cause_name(i), other_causes[gap][i])};
      $fdisplay(file, "switch %s other %0d %0d%s", name, gap, other_lengths[gap], causes);
    end
    foreach (long_after_steps[count])
      $fdisplay(file, "switch_after %s %0d %0d", name, count, long_after_steps[count]);
    foreach (traces[i]) $fdisplay(file, "switch_trace %s %s", name, traces[i]);
  endtask

endmodule

module full_load_probes;

  int    probe_file = 0;
  string probe_path;

  // ------------------------------------------------------------------
  // lanes
  // ------------------------------------------------------------------

  localparam logic [2:0] SHADOW_READY = 3'd5;

  // memory port use in a cycle, for the lanes' store waits
  logic [2:0] port_use;
  always_comb
    if (!tb_full_load.dut.mem_req_valid)     port_use = 3'd0;
    else if (!tb_full_load.dut.mem_req_ready) port_use = 3'd1;
    else if (tb_full_load.dut.mem_req_write) port_use = tb_full_load.dut.mem_req_beats >= 13 ? 3'd2 : 3'd4;
    else port_use = tb_full_load.dut.mem_req_beats inside {5'd13, 5'd14} ? 3'd3 : 3'd5;

  // The lane keeps no flag of a first job, so note it as the job is taken
  logic [1:0] shadow_first;
  always @(posedge tb_full_load.dut.clk_core) begin
    if (tb_full_load.dut.filter.g_lane[0].u_align_lane.job_fire)
      shadow_first[0] <= tb_full_load.dut.filter.g_lane[0].u_align_lane.job_first;
    if (tb_full_load.dut.filter.g_lane[1].u_align_lane.job_fire)
      shadow_first[1] <= tb_full_load.dut.filter.g_lane[1].u_align_lane.job_first;
  end

  lane_probe lane_0 (
    .clk            (tb_full_load.dut.clk_core),
    .rst_n          (tb_full_load.dut.rst_core_n),
    .run            (tb_full_load.dut.filter.g_lane[0].u_align_lane.run),
    .busy           (tb_full_load.dut.filter.g_lane[0].u_align_lane.busy),
    .load           (tb_full_load.dut.filter.g_lane[0].u_align_lane.load_q),
    .first          (shadow_first[0]),
    .shadow_ready   (tb_full_load.dut.filter.g_lane[0].u_align_lane.shadow_state == SHADOW_READY),
    .shadow_state   (tb_full_load.dut.filter.g_lane[0].u_align_lane.shadow_state),
    .run_valid      (tb_full_load.dut.filter.g_lane[0].u_align_lane.run_valid),
    .move_out       (tb_full_load.dut.filter.g_lane[0].u_align_lane.move_out),
    .retire_valid   (tb_full_load.dut.filter.g_lane[0].u_align_lane.retire_valid),
    .retire_pending (tb_full_load.dut.filter.g_lane[0].u_align_lane.retire_pending),
    .store_active   (tb_full_load.dut.filter.g_lane[0].u_align_lane.store_active),
    .store_ready    (tb_full_load.dut.filter.g_lane[0].u_align_lane.state_store_ready),
    .outcome_valid  (tb_full_load.dut.filter.g_lane[0].u_align_lane.outcome_valid),
    .outcome_ready  (tb_full_load.dut.filter.g_lane[0].u_align_lane.outcome_ready),
    .port_use       (port_use)
  );

  lane_probe lane_1 (
    .clk            (tb_full_load.dut.clk_core),
    .rst_n          (tb_full_load.dut.rst_core_n),
    .run            (tb_full_load.dut.filter.g_lane[1].u_align_lane.run),
    .busy           (tb_full_load.dut.filter.g_lane[1].u_align_lane.busy),
    .load           (tb_full_load.dut.filter.g_lane[1].u_align_lane.load_q),
    .first          (shadow_first[1]),
    .shadow_ready   (tb_full_load.dut.filter.g_lane[1].u_align_lane.shadow_state == SHADOW_READY),
    .shadow_state   (tb_full_load.dut.filter.g_lane[1].u_align_lane.shadow_state),
    .run_valid      (tb_full_load.dut.filter.g_lane[1].u_align_lane.run_valid),
    .move_out       (tb_full_load.dut.filter.g_lane[1].u_align_lane.move_out),
    .retire_valid   (tb_full_load.dut.filter.g_lane[1].u_align_lane.retire_valid),
    .retire_pending (tb_full_load.dut.filter.g_lane[1].u_align_lane.retire_pending),
    .store_active   (tb_full_load.dut.filter.g_lane[1].u_align_lane.store_active),
    .store_ready    (tb_full_load.dut.filter.g_lane[1].u_align_lane.state_store_ready),
    .outcome_valid  (tb_full_load.dut.filter.g_lane[1].u_align_lane.outcome_valid),
    .outcome_ready  (tb_full_load.dut.filter.g_lane[1].u_align_lane.outcome_ready),
    .port_use       (port_use)
  );

  // ------------------------------------------------------------------
  // memory port, SDRAM and ready-chunk FIFO
  // ------------------------------------------------------------------

  longint read_requests = 0;
  longint read_beats = 0;
  longint state_loads = 0;
  longint write_requests = 0;
  longint write_beats = 0;
  longint write_bytes = 0;
  longint state_stores = 0;
  int     beats_left = 0;
  int     fifo_max = 0;

  always @(posedge tb_full_load.dut.clk_core) if (tb_full_load.dut.rst_core_n) begin
    if (tb_full_load.dut.mem_req_valid && tb_full_load.dut.mem_req_ready) begin
      if (tb_full_load.dut.mem_req_write) begin
        write_beats++;
        write_bytes += $countones(tb_full_load.dut.mem_req_wmask);
        if (beats_left == 0) begin
          write_requests++;
          if (tb_full_load.dut.mem_req_beats == tb_full_load.dut.filter.u_chunk_scheduler.state_wr_beats) state_stores++;
          beats_left = int'(tb_full_load.dut.mem_req_beats) - 1;
        end else begin
          beats_left--;
        end
      end else begin
        read_requests++;
        read_beats += tb_full_load.dut.mem_req_beats;
        if (tb_full_load.dut.mem_req_beats == tb_full_load.dut.filter.u_chunk_scheduler.state_rd_beats) state_loads++;
      end
    end
    if (int'(tb_full_load.dut.filter.u_event_queue.fifo_count) > fifo_max)
      fifo_max = int'(tb_full_load.dut.filter.u_event_queue.fifo_count);
  end

  // Log when the ready-chunk FIFO fills and empties, and when the lanes
  // fall idle with it empty, to time the clearing of a burst of chunks.
  bit fifo_filled = 1'b0;
  bit all_idle = 1'b1;

  always @(posedge tb_full_load.dut.clk_core) if (tb_full_load.dut.rst_core_n && probe_file != 0) begin
    bit filled, idle;
    filled = tb_full_load.dut.filter.u_event_queue.fifo_count != 0;
    idle = !filled && !tb_full_load.dut.filter.g_lane[0].u_align_lane.busy
        && !tb_full_load.dut.filter.g_lane[1].u_align_lane.busy;
    if (filled != fifo_filled)
      $fdisplay(probe_file, "fifo %s %0d", filled ? "filled" : "empty", longint'($realtime));
    if (idle != all_idle)
      $fdisplay(probe_file, "lanes %s %0d", idle ? "idle" : "working", longint'($realtime));
    fifo_filled = filled;
    all_idle = idle;
  end

  // With +chunk_log, every chunk that enters the ready-chunk FIFO, every
  // chunk request with its late flag and every chunk overrun go to the
  // testbench log, where the record check holds each flag against the
  // chunk's age and each overrun against OVERRUNS.
  bit chunk_log;
  bit request_seen = 1'b0;

  initial chunk_log = $test$plusargs("chunk_log");

  always @(negedge tb_full_load.dut.clk_core)
    if (chunk_log && tb_full_load.dut.rst_core_n && tb_full_load.log_file != 0) begin
      if (tb_full_load.dut.filter.u_event_queue.fifo_push)
        $fdisplay(tb_full_load.log_file, "chunk_ready %0d %0d %0d %0d", tb_full_load.dut.filter.u_event_queue.write_channel,
                  tb_full_load.dut.filter.u_event_queue.write_read, tb_full_load.dut.filter.u_event_queue.write_index[8:6],
                  longint'($realtime));
      if (tb_full_load.dut.filter.chunk_req_valid && !request_seen)
        $fdisplay(tb_full_load.log_file, "chunk_request %0d %0d %0d %0d %0d %0d", tb_full_load.dut.filter.chunk_req_channel,
                  tb_full_load.dut.filter.chunk_req_read, tb_full_load.dut.filter.chunk_req_index,
                  tb_full_load.dut.filter.chunk_req_late, longint'($realtime), tb_full_load.dut.filter.time_now);
      request_seen = tb_full_load.dut.filter.chunk_req_valid;

      // chunk overruns as stage E of the per-read table takes them
      if (tb_full_load.dut.filter.u_read_table.e_valid && tb_full_load.dut.filter.u_read_table.e_op.kind == 4'd9)
        $fdisplay(tb_full_load.log_file, "chunk_overrun %0d %0d %0d %0d %0d", tb_full_load.dut.filter.u_read_table.e_op.channel,
                  tb_full_load.dut.filter.u_read_table.e_op.read, tb_full_load.dut.filter.u_read_table.mem_up,
                  tb_full_load.dut.filter.u_read_table.read_match, longint'($realtime));
    end

  // rows into and out of the link bridge, two rows deep
  always @(posedge tb_full_load.dut.filter.u_link_receiver.clk_link) if (probe_file != 0) begin
    if (tb_full_load.dut.filter.u_link_receiver.rst_link_n && tb_full_load.dut.filter.u_link_receiver.link_open
        && tb_full_load.dut.filter.u_link_receiver.word_valid) begin
      if (tb_full_load.dut.filter.u_link_receiver.word_first)
        $fdisplay(probe_file, "bridge start %0d %0d", longint'($realtime),
                  tb_full_load.dut.filter.u_link_receiver.bridge_full);
      else if (tb_full_load.dut.filter.u_link_receiver.in_row && tb_full_load.dut.filter.u_link_receiver.writing
               && tb_full_load.dut.filter.u_link_receiver.word_index == 12'd2048
               && tb_full_load.dut.filter.u_link_receiver.crc == tb_full_load.dut.filter.u_link_receiver.word_data)
        $fdisplay(probe_file, "bridge written %0d 0", longint'($realtime));
    end
  end

  always @(posedge tb_full_load.dut.clk_core) if (probe_file != 0)
    if (tb_full_load.dut.rst_core_n && tb_full_load.dut.filter.u_link_receiver.bridge_open
        && tb_full_load.dut.filter.u_link_receiver.advance && tb_full_load.dut.filter.u_link_receiver.streaming
        && tb_full_load.dut.filter.u_link_receiver.read_index == 11'd2047)
      $fdisplay(probe_file, "bridge read %0d 0", longint'($realtime));

  // longest waits of a sample for the segmenter and of an event write for the memory port
  int sample_wait = 0;
  int sample_wait_max = 0;
  int event_write_wait = 0;
  int event_write_wait_max = 0;

  // cycles in which each step of the event path is held back
  longint sample_stall = 0;
  longint event_stall = 0;
  longint store_stall = 0;
  longint write_stall = 0;
  longint record_stall = 0;

  always @(posedge tb_full_load.dut.clk_core) if (tb_full_load.dut.rst_core_n) begin
    if (tb_full_load.dut.filter.sample_valid && !tb_full_load.dut.filter.sample_ready) sample_stall++;
    if (tb_full_load.dut.filter.ev_valid && !tb_full_load.dut.filter.ev_ready) event_stall++;
    if (tb_full_load.dut.filter.store_valid && !tb_full_load.dut.filter.store_ready) store_stall++;
    if (tb_full_load.dut.filter.queue_wr_valid && !tb_full_load.dut.filter.queue_wr_ready) write_stall++;
    if (tb_full_load.dut.record_valid && !tb_full_load.dut.record_ready) record_stall++;
  end

  always @(posedge tb_full_load.dut.clk_core) if (tb_full_load.dut.rst_core_n) begin
    if (tb_full_load.dut.filter.sample_valid && !tb_full_load.dut.filter.sample_ready) sample_wait++;
    else sample_wait = 0;
    if (sample_wait > sample_wait_max) sample_wait_max = sample_wait;
    if (tb_full_load.dut.filter.queue_wr_valid && !tb_full_load.dut.filter.queue_wr_ready) event_write_wait++;
    else event_write_wait = 0;
    if (event_write_wait > event_write_wait_max) event_write_wait_max = event_write_wait;
  end

  // A memory cycle is busy while the controller holds a request or an open
  // row, or a refresh is still running (tRFC of 9 cycles).
  localparam logic [2:0] SDRAM_IDLE = 3'd4;
  localparam logic [3:0] CMD_READ   = 4'b0101;
  localparam logic [3:0] CMD_WRITE  = 4'b0100;

  longint memory_cycles = 0;
  longint memory_busy = 0;
  longint memory_words = 0;

  always @(posedge tb_full_load.dut.clk_mem) if (tb_full_load.dut.rst_mem_n) begin
    memory_cycles++;
    if (tb_full_load.dut.sdram.state != SDRAM_IDLE || tb_full_load.dut.sdram.words_left != 0
        || tb_full_load.dut.sdram.since_refresh < 4'd9)
      memory_busy++;
    if (tb_full_load.dut.sdram.command == CMD_READ || tb_full_load.dut.sdram.command == CMD_WRITE)
      memory_words++;
  end

  // ------------------------------------------------------------------
  // rows, records and the relock sequence
  // ------------------------------------------------------------------

  int cut_rows = 0;

  // the row that ends is the last one handed over, since the next waits for it
  always @(negedge tb_full_load.sensor.row_pending) begin
    bit cut;
    cut = tb_full_load.sensor.rows_cut != cut_rows;
    cut_rows = tb_full_load.sensor.rows_cut;
    if (probe_file != 0)
      $fdisplay(probe_file, "row_end %0d %0d %0d", tb_full_load.rows_total - 1, longint'($realtime), cut);
  end

  // every record count reached, at the end of its datagram on the pins
  always @(tb_full_load.host.records)
    if (probe_file != 0) $fdisplay(probe_file, "arrival %0d %0d", tb_full_load.host.records, longint'($realtime));

  // rows taken by the core, and the steps after a link stop
  bit      stopped = 1'b0;
  bit      restarted = 1'b0;
  bit      seen_sample = 1'b0;
  bit      seen_start = 1'b0;
  bit      seen_go = 1'b0;
  bit      seen_aligned = 1'b0;
  bit      last_link_up = 1'b0;
  bit      last_link_reset = 1'b0;

  task automatic event_line(input string name);
    if (probe_file != 0) $fdisplay(probe_file, "relock %s %0d", name, longint'($realtime));
  endtask

  always @(posedge tb_full_load.dut.clk_core) if (tb_full_load.dut.rst_core_n && probe_file != 0) begin
    if (tb_full_load.dut.filter.row_received) $fdisplay(probe_file, "received %0d", longint'($realtime));
    if (tb_full_load.dut.filter.row_dropped) $fdisplay(probe_file, "dropped %0d", longint'($realtime));
    if (stopped) begin
      if (tb_full_load.dut.filter.link_lost) event_line("link_lost");
      if (tb_full_load.dut.filter.link_up != last_link_up)
        event_line(tb_full_load.dut.filter.link_up ? "link_up" : "link_down");
      if (tb_full_load.dut.rst_link_n != last_link_reset)
        event_line(tb_full_load.dut.rst_link_n ? "link_reset_released" : "link_reset");
      if (restarted && tb_full_load.dut.filter.row_received && !seen_sample) event_line("row_received");
      if (restarted && !seen_sample && tb_full_load.dut.filter.sample_valid && tb_full_load.dut.filter.sample_ready) begin
        seen_sample = 1'b1;
        event_line("first_sample");
      end
      if (seen_sample && !seen_start && tb_full_load.dut.filter.read_started) begin
        seen_start = 1'b1;
        event_line("first_read_start");
      end
      if (seen_start && !seen_go && tb_full_load.dut.filter.chunk_rsp_valid && tb_full_load.dut.filter.chunk_rsp_go) begin
        seen_go = 1'b1;
        event_line("first_chunk_go");
      end
      if (seen_go && !seen_aligned && tb_full_load.dut.filter.outcome_valid && tb_full_load.dut.filter.outcome_ready
          && tb_full_load.dut.filter.outcome_last) begin
        seen_aligned = 1'b1;
        event_line("first_chunk_aligned");
      end
    end
    last_link_up = tb_full_load.dut.filter.link_up;
    last_link_reset = tb_full_load.dut.rst_link_n;
  end

  always @(tb_full_load.dut.locked_ll)
    if (stopped) event_line(tb_full_load.dut.locked_ll ? "pll_locked" : "pll_unlocked");

  // ------------------------------------------------------------------
  // output
  // ------------------------------------------------------------------

  function automatic string text();
    return $sformatf("%s %s memory_read_requests=%0d memory_read_beats=%0d state_loads=%0d memory_write_requests=%0d memory_write_beats=%0d memory_write_bytes=%0d state_stores=%0d sdram_cycles=%0d sdram_busy=%0d sdram_words=%0d fifo_max=%0d sample_wait_max=%0d event_write_wait_max=%0d sample_stall=%0d event_stall=%0d store_stall=%0d write_stall=%0d record_stall=%0d",
                     lane_0.text("lane0"), lane_1.text("lane1"), read_requests, read_beats, state_loads,
                     write_requests, write_beats, write_bytes, state_stores, memory_cycles, memory_busy,
                     memory_words, fifo_max, sample_wait_max, event_write_wait_max, sample_stall, event_stall,
                     store_stall, write_stall, record_stall);
  endfunction

  task automatic open();
    if (!$value$plusargs("probe=%s", probe_path)) probe_path = "probes.txt";
    probe_file = $fopen(probe_path, "w");
    if (probe_file == 0) begin
      $display("full_load_probes: cannot write %s", probe_path);
      $fatal(1);
    end
  endtask

  task automatic row_start(input int row);
    if (row == 0 && probe_file != 0) $fdisplay(probe_file, "first_row %0d", longint'($realtime));
  endtask

  task automatic snapshot(input string mark, input int row, input string counters);
    $fdisplay(probe_file, "snapshot %s %0d %0d%s %s", mark, row, longint'($realtime), counters, text());
    $fflush(probe_file);
  endtask

  task automatic link_stopped(input int row);
    stopped = 1'b1;
    $fdisplay(probe_file, "relock stop %0d %0d", longint'($realtime), row);
  endtask

  task automatic link_restarted();
    restarted = 1'b1;
    event_line("restart");
  endtask

  task automatic finish();
    if (probe_file == 0) return;
    $fdisplay(probe_file, "final %0d %s", longint'($realtime), text());
    lane_0.write_switches(probe_file, "lane0");
    lane_1.write_switches(probe_file, "lane1");
    $fclose(probe_file);
    probe_file = 0;
  endtask

  initial forever #1000000 if (probe_file != 0) $fflush(probe_file);

endmodule
