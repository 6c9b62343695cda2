// Read filter subsystem
module read_filter
  import rf_pkg::*;
#(
  parameter int BAND_WIDTH = 70
) (
  input  logic         clk_link,
  input  logic         rst_link_n,
  input  logic [1:0]   link_data_rise,
  input  logic [1:0]   link_data_fall,
  input  logic         link_frame_rise,
  input  logic         link_frame_fall,
  input  logic         link_pll_locked,
  output logic         link_hold_reset,

  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         mem_port_up,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [23:4]  mem_req_addr,
  output logic [4:0]   mem_req_beats,
  output logic [127:0] mem_req_wdata,
  output logic [15:0]  mem_req_wmask,
  input  logic         mem_rsp_valid,
  input  logic [127:0] mem_rsp_rdata,

  input  logic         reg_req_valid,
  output logic         reg_req_ready,
  input  logic         reg_req_write,
  input  logic [23:2]  reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,
  output logic [1:0]   reg_rsp_status,

  output logic         record_valid,
  input  logic         record_ready,
  output logic [127:0] record_data,

  output logic         eject_clk,
  output logic         eject_phase,
  output logic         eject_data
);

  // link front end
  logic        marker_toggle;
  logic        sample_valid, sample_ready, sample_row_start;
  logic [10:0] sample_channel;
  logic [15:0] sample_data;
  logic        row_received, row_dropped;
  logic        link_up, link_lost;

  link_receiver u_link_receiver (
    .clk_link, .rst_link_n,
    .link_data_rise, .link_data_fall, .link_frame_rise, .link_frame_fall,
    .marker_toggle,
    .clk_core, .rst_core_n, .link_lost, .link_hold_reset,
    .sample_valid, .sample_ready, .sample_channel, .sample_data, .sample_row_start,
    .row_received, .row_dropped
  );

  // Flag a link-domain reset from a link-domain register, so that the
  // monitor's asynchronous input comes from a flop with no logic after it.
  // The link reset lasts at least two link cycles, so this flop sees every one.
  logic link_in_reset;

  always_ff @(posedge clk_link) link_in_reset <= !rst_link_n;

  link_monitor u_link_monitor (
    .clk_core, .rst_core_n,
    .marker_toggle, .link_pll_locked, .link_in_reset,
    .link_hold_reset, .link_up, .link_lost
  );

  // channel settings
  logic        settings_ready;
  logic        set_valid;
  logic [10:0] set_channel;
  logic [1:0]  set_field;
  logic [15:0] set_data;
  logic [10:0] host_rd_channel;
  logic [1:0]  host_rd_field;
  logic [15:0] host_rd_data;
  logic [10:0] seg_rd_channel, norm_rd_channel, match_rd_channel;
  logic        seg_rd_enable, match_rd_action;
  logic [15:0] seg_rd_open_level, norm_rd_offset, norm_rd_scale;

  channel_settings u_channel_settings (
    .clk_core, .rst_core_n,
    .settings_ready,
    .set_valid, .set_channel, .set_field, .set_data,
    .host_rd_channel, .host_rd_field, .host_rd_data,
    .seg_rd_channel, .seg_rd_enable, .seg_rd_open_level,
    .norm_rd_channel, .norm_rd_offset, .norm_rd_scale,
    .match_rd_channel, .match_rd_action
  );

  // segmenter and normalizer
  logic [15:0] event_threshold;
  logic [23:0] read_timeout;
  logic        host_disable_valid, disable_ready;
  logic [10:0] host_disable_channel;
  logic        table_disable_valid, table_disable_ready;
  logic [10:0] table_disable_channel;
  logic        seg_valid, seg_ready;
  event_kind_t seg_kind;
  logic [10:0] seg_channel;
  logic [16:0] seg_mean;
  logic        ev_valid, ev_ready;
  event_kind_t ev_kind;
  logic [10:0] ev_channel;
  logic [7:0]  ev_level;

  event_segmenter u_event_segmenter (
    .clk_core, .rst_core_n,
    .sample_valid, .sample_ready, .sample_channel, .sample_data, .sample_row_start,
    .event_threshold, .read_timeout, .link_lost,
    .host_disable_valid, .host_disable_channel, .disable_ready,
    .table_disable_valid, .table_disable_ready, .table_disable_channel,
    .seg_rd_channel, .seg_rd_enable, .seg_rd_open_level,
    .seg_valid, .seg_ready, .seg_kind, .seg_channel, .seg_mean
  );

  event_normalizer u_event_normalizer (
    .clk_core, .rst_core_n,
    .seg_valid, .seg_ready, .seg_kind, .seg_channel, .seg_mean,
    .norm_rd_channel, .norm_rd_offset, .norm_rd_scale,
    .ev_valid, .ev_ready, .ev_kind, .ev_channel, .ev_level
  );

  // per-read table
  logic        store_valid, store_ready, store_entry;
  logic [10:0] store_channel;
  logic [15:0] store_read;
  logic [8:0]  store_index;
  logic [15:0] store_record;
  logic        chunk_req_valid, chunk_req_ready, chunk_req_entry;
  logic [10:0] chunk_req_channel;
  logic [15:0] chunk_req_read;
  logic [2:0]  chunk_req_index;
  logic        chunk_req_late;
  logic        chunk_rsp_valid, chunk_rsp_go, chunk_rsp_bank, chunk_rsp_trace;
  logic [15:0] chunk_rsp_live;
  logic        outcome_valid, outcome_ready, outcome_entry, outcome_last;
  logic [10:0] outcome_channel;
  logic [15:0] outcome_read;
  logic [3:0]  outcome_target;
  job_status_t outcome_status;
  logic [9:0]  outcome_count;
  logic [11:0] outcome_cost;
  logic        overrun_valid, overrun_ready, overrun_entry;
  logic [10:0] overrun_channel;
  logic [15:0] overrun_read;
  logic        commit_valid, commit_bank;
  logic        trace_arm_valid;
  logic [10:0] trace_arm_channel;
  logic [7:0]  arm_generation, chunk_rsp_generation;
  logic [15:0] target_mask_0, target_mask_1;
  logic        active_bank;
  logic [1:0]  bank_bound;
  logic        trace_armed, trace_done;
  logic        eject_valid, eject_ready;
  logic [10:0] eject_channel;
  logic [15:0] eject_read;
  logic        read_started, decision_made, overrun, late_read;
  logic [23:0] time_now;

  read_table u_read_table (
    .clk (clk_core), .rst_n (rst_core_n),
    .ev_valid, .ev_ready, .ev_kind, .ev_channel, .ev_level,
    .store_valid, .store_ready, .store_channel, .store_entry, .store_read,
    .store_index, .store_record,
    .chunk_req_valid, .chunk_req_ready, .chunk_req_channel, .chunk_req_entry,
    .chunk_req_read, .chunk_req_index, .chunk_req_late,
    .chunk_rsp_valid, .chunk_rsp_go, .chunk_rsp_bank, .chunk_rsp_live, .chunk_rsp_trace,
    .chunk_rsp_generation,
    .outcome_valid, .outcome_ready, .outcome_channel, .outcome_entry, .outcome_read,
    .outcome_target, .outcome_status, .outcome_count, .outcome_cost, .outcome_last,
    .overrun_valid, .overrun_ready, .overrun_channel, .overrun_entry, .overrun_read,
    .host_disable_valid (table_disable_valid), .host_disable_ready (table_disable_ready),
    .host_disable_channel (table_disable_channel),
    .commit_valid, .commit_bank,
    .trace_arm_valid, .trace_arm_channel, .trace_arm_generation (arm_generation),
    .target_mask_0, .target_mask_1,
    .link_lost, .mem_up (mem_port_up),
    .active_bank, .bank_bound, .trace_armed, .trace_done,
    .match_rd_channel, .match_rd_action,
    .record_valid, .record_ready, .record_data,
    .eject_valid, .eject_ready, .eject_channel, .eject_read,
    .time_now,
    .read_started, .decision_made, .overrun, .late_read
  );

  // event queue and memory port
  logic         queue_wr_valid, queue_wr_ready;
  logic [19:0]  queue_wr_addr;
  logic [127:0] queue_wr_data;
  logic [15:0]  queue_wr_mask;
  logic         queued_valid, queued_ready, queued_entry;
  logic [10:0]  queued_channel;
  logic [15:0]  queued_read;
  logic [2:0]   queued_index;
  logic [23:0]  queued_stamp;

  event_queue u_event_queue (
    .clk (clk_core), .rst_n (rst_core_n), .mem_up (mem_port_up), .time_now,
    .store_valid, .store_ready, .store_channel, .store_entry, .store_read,
    .store_index, .store_record,
    .queue_wr_valid, .queue_wr_ready, .queue_wr_addr, .queue_wr_data, .queue_wr_mask,
    .queued_valid, .queued_ready, .queued_channel, .queued_entry, .queued_read,
    .queued_index, .queued_stamp,
    .overrun_valid, .overrun_ready, .overrun_channel, .overrun_entry, .overrun_read
  );

  logic         chunk_rd_valid, chunk_rd_ready;
  logic [19:0]  chunk_rd_addr;
  logic [4:0]   chunk_rd_beats;
  logic [6:0]   chunk_rd_tag;
  logic         state_rd_valid, state_rd_ready;
  logic [19:0]  state_rd_addr;
  logic [4:0]   state_rd_beats;
  logic [6:0]   state_rd_tag;
  logic         state_wr_valid, state_wr_ready;
  logic [19:0]  state_wr_addr;
  logic [4:0]   state_wr_beats;
  logic [127:0] state_wr_data;
  logic         read_valid, read_chunk, read_last;
  logic [6:0]   read_tag;
  logic [4:0]   read_beat;
  logic [127:0] read_data;

  memory_port u_memory_port (
    .clk (clk_core), .rst_n (rst_core_n), .mem_port_up,
    .queue_wr_valid, .queue_wr_ready, .queue_wr_addr, .queue_wr_data, .queue_wr_mask,
    .chunk_rd_valid, .chunk_rd_ready, .chunk_rd_addr, .chunk_rd_beats, .chunk_rd_tag,
    .state_rd_valid, .state_rd_ready, .state_rd_addr, .state_rd_beats, .state_rd_tag,
    .state_wr_valid, .state_wr_ready, .state_wr_addr, .state_wr_beats, .state_wr_data,
    .read_valid, .read_chunk, .read_tag, .read_beat, .read_last, .read_data,
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr, .mem_req_beats,
    .mem_req_wdata, .mem_req_wmask, .mem_rsp_valid, .mem_rsp_rdata
  );

  // lanes and scheduler
  logic         test_lane_order, test_hold_chunks;
  logic [23:0]  dispatch_limit;
  logic         chunk_wr_en;
  logic [6:0]   chunk_wr_addr;
  logic [63:0]  chunk_wr_data;
  logic [1:0]         job_valid, job_ready, job_first, job_bank, job_trace;
  logic [1:0][7:0]    job_generation;
  logic [1:0][9:0]    job_horizon;
  logic [1:0][3:0]    job_target;
  logic [1:0][1:0]    job_slot;
  logic [1:0][15:0]   job_tag;
  logic [1:0]         state_load_valid;
  logic [1:0][127:0]  state_load_data;
  logic [1:0]         state_store_valid, state_store_ready, state_store_last;
  logic [1:0][127:0]  state_store_data;
  logic [1:0][15:0]   state_store_tag;
  logic [1:0]         job_outcome_valid, job_outcome_ready;
  logic [1:0][15:0]   job_outcome_tag;
  job_status_t        job_outcome_status [2];
  logic [1:0][9:0]    job_outcome_count;
  logic [1:0][11:0]   job_outcome_cost;
  logic [1:0]         lane_busy;
  logic [1:0]         ref_rd_en, thr_rd_en;
  logic [1:0][10:0]   ref_rd_addr;
  logic [1:0][79:0]   ref_rd_data;
  logic [1:0][9:0]    thr_rd_addr;
  logic [1:0][23:0]   thr_rd_data;
  logic [1:0]         trace_valid;
  logic [1:0][13:0]   trace_addr;
  logic [1:0][35:0]   trace_data;
  logic [1:0][7:0]    trace_generation;

  chunk_scheduler #(.BAND_WIDTH (BAND_WIDTH)) u_chunk_scheduler (
    .clk (clk_core), .rst_n (rst_core_n), .mem_up (mem_port_up),
    .lane_order (test_lane_order), .hold_chunks (test_hold_chunks), .arm_generation,
    .time_now, .dispatch_limit,
    .queued_valid, .queued_ready, .queued_channel, .queued_entry, .queued_read,
    .queued_index, .queued_stamp,
    .chunk_req_valid, .chunk_req_ready, .chunk_req_channel, .chunk_req_entry,
    .chunk_req_read, .chunk_req_index, .chunk_req_late,
    .chunk_rsp_valid, .chunk_rsp_go, .chunk_rsp_bank, .chunk_rsp_live, .chunk_rsp_trace,
    .chunk_rsp_generation,
    .outcome_valid, .outcome_ready, .outcome_channel, .outcome_entry, .outcome_read,
    .outcome_target, .outcome_status, .outcome_count, .outcome_cost, .outcome_last,
    .chunk_rd_valid, .chunk_rd_ready, .chunk_rd_addr, .chunk_rd_beats, .chunk_rd_tag,
    .state_rd_valid, .state_rd_ready, .state_rd_addr, .state_rd_beats, .state_rd_tag,
    .state_wr_valid, .state_wr_ready, .state_wr_addr, .state_wr_beats, .state_wr_data,
    .read_valid, .read_chunk, .read_tag, .read_beat, .read_last, .read_data,
    .chunk_wr_en, .chunk_wr_addr, .chunk_wr_data,
    .job_valid_0 (job_valid[0]), .job_ready_0 (job_ready[0]), .job_first_0 (job_first[0]),
    .job_horizon_0 (job_horizon[0]), .job_bank_0 (job_bank[0]), .job_target_0 (job_target[0]),
    .job_slot_0 (job_slot[0]), .job_trace_0 (job_trace[0]), .job_tag_0 (job_tag[0]),
    .job_generation_0 (job_generation[0]),
    .state_load_valid_0 (state_load_valid[0]), .state_load_data_0 (state_load_data[0]),
    .state_store_valid_0 (state_store_valid[0]), .state_store_ready_0 (state_store_ready[0]),
    .state_store_data_0 (state_store_data[0]), .state_store_last_0 (state_store_last[0]),
    .state_store_tag_0 (state_store_tag[0]),
    .job_outcome_valid_0 (job_outcome_valid[0]), .job_outcome_ready_0 (job_outcome_ready[0]),
    .job_outcome_tag_0 (job_outcome_tag[0]), .job_outcome_status_0 (job_outcome_status[0]),
    .job_outcome_count_0 (job_outcome_count[0]), .job_outcome_cost_0 (job_outcome_cost[0]),
    .lane_busy_0 (lane_busy[0]),
    .job_valid_1 (job_valid[1]), .job_ready_1 (job_ready[1]), .job_first_1 (job_first[1]),
    .job_horizon_1 (job_horizon[1]), .job_bank_1 (job_bank[1]), .job_target_1 (job_target[1]),
    .job_slot_1 (job_slot[1]), .job_trace_1 (job_trace[1]), .job_tag_1 (job_tag[1]),
    .job_generation_1 (job_generation[1]),
    .state_load_valid_1 (state_load_valid[1]), .state_load_data_1 (state_load_data[1]),
    .state_store_valid_1 (state_store_valid[1]), .state_store_ready_1 (state_store_ready[1]),
    .state_store_data_1 (state_store_data[1]), .state_store_last_1 (state_store_last[1]),
    .state_store_tag_1 (state_store_tag[1]),
    .job_outcome_valid_1 (job_outcome_valid[1]), .job_outcome_ready_1 (job_outcome_ready[1]),
    .job_outcome_tag_1 (job_outcome_tag[1]), .job_outcome_status_1 (job_outcome_status[1]),
    .job_outcome_count_1 (job_outcome_count[1]), .job_outcome_cost_1 (job_outcome_cost[1]),
    .lane_busy_1 (lane_busy[1])
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    align_lane #(.BAND_WIDTH (BAND_WIDTH)) u_align_lane (
      .clk (clk_core), .rst_n (rst_core_n),
      .job_valid (job_valid[lane]), .job_ready (job_ready[lane]),
      .job_first (job_first[lane]), .job_horizon (job_horizon[lane]),
      .job_bank (job_bank[lane]), .job_target (job_target[lane]),
      .job_slot (job_slot[lane]), .job_trace (job_trace[lane]), .job_tag (job_tag[lane]),
      .job_generation (job_generation[lane]),
      .state_load_valid (state_load_valid[lane]), .state_load_data (state_load_data[lane]),
      .state_store_valid (state_store_valid[lane]), .state_store_ready (state_store_ready[lane]),
      .state_store_data (state_store_data[lane]), .state_store_last (state_store_last[lane]),
      .state_store_tag (state_store_tag[lane]),
      .outcome_valid (job_outcome_valid[lane]), .outcome_ready (job_outcome_ready[lane]),
      .outcome_tag (job_outcome_tag[lane]), .outcome_status (job_outcome_status[lane]),
      .outcome_count (job_outcome_count[lane]), .outcome_cost (job_outcome_cost[lane]),
      .chunk_wr_en, .chunk_wr_addr, .chunk_wr_data,
      .ref_rd_en (ref_rd_en[lane]), .ref_rd_addr (ref_rd_addr[lane]),
      .ref_rd_data (ref_rd_data[lane]),
      .thr_rd_en (thr_rd_en[lane]), .thr_rd_addr (thr_rd_addr[lane]),
      .thr_rd_data (thr_rd_data[lane]),
      .trace_valid (trace_valid[lane]), .trace_addr (trace_addr[lane]),
      .trace_data (trace_data[lane]), .trace_generation (trace_generation[lane]),
      .busy (lane_busy[lane])
    );
  end

  // target windows and thresholds
  logic        target_wr_valid, target_wr_ready, target_wr_threshold, target_wr_bank;
  logic [12:0] target_wr_index;
  logic [23:0] target_wr_data;

  target_store u_target_store (
    .clk (clk_core), .rst_n (rst_core_n),
    .ref_rd_en_0 (ref_rd_en[0]), .ref_rd_addr_0 (ref_rd_addr[0]), .ref_rd_data_0 (ref_rd_data[0]),
    .thr_rd_en_0 (thr_rd_en[0]), .thr_rd_addr_0 (thr_rd_addr[0]), .thr_rd_data_0 (thr_rd_data[0]),
    .ref_rd_en_1 (ref_rd_en[1]), .ref_rd_addr_1 (ref_rd_addr[1]), .ref_rd_data_1 (ref_rd_data[1]),
    .thr_rd_en_1 (thr_rd_en[1]), .thr_rd_addr_1 (thr_rd_addr[1]), .thr_rd_data_1 (thr_rd_data[1]),
    .wr_valid (target_wr_valid), .wr_ready (target_wr_ready),
    .wr_threshold (target_wr_threshold), .wr_bank (target_wr_bank),
    .wr_index (target_wr_index), .wr_data (target_wr_data)
  );

  // trace capture
  logic        trace_rd_valid, trace_rd_done, trace_clearing;
  logic [13:0] trace_rd_addr;
  logic [35:0] trace_rd_data;

  trace_capture u_trace_capture (
    .clk (clk_core), .rst_n (rst_core_n),
    .trace_valid_0 (trace_valid[0]), .trace_addr_0 (trace_addr[0]), .trace_data_0 (trace_data[0]),
    .trace_generation_0 (trace_generation[0]),
    .trace_valid_1 (trace_valid[1]), .trace_addr_1 (trace_addr[1]), .trace_data_1 (trace_data[1]),
    .trace_generation_1 (trace_generation[1]),
    .trace_rd_valid, .trace_rd_addr, .trace_rd_data, .trace_rd_done,
    .trace_armed, .trace_done, .trace_clearing, .arm_generation
  );

  // eject line
  logic eject_sent, eject_dropped;

  eject_transmitter u_eject_transmitter (
    .clk_core, .rst_core_n,
    .eject_valid, .eject_ready, .eject_channel, .eject_read,
    .eject_clk, .eject_phase, .eject_data,
    .eject_sent, .eject_dropped
  );

  // registers and counters
  logic count_event, count_chunk, count_job;

  assign count_event = ev_valid && ev_ready && ev_kind == EV_EVENT;
  assign count_chunk = queued_valid && queued_ready;
  assign count_job   = outcome_valid && outcome_ready;

  register_block #(.BAND_WIDTH (BAND_WIDTH), .LANES (2)) u_register_block (
    .clk_core, .rst_core_n,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .event_threshold, .read_timeout, .target_mask_0, .target_mask_1,
    .trace_arm_valid, .trace_arm_channel, .arm_generation, .commit_valid, .commit_bank,
    .test_lane_order, .test_hold_chunks, .dispatch_limit,
    .active_bank, .bank_bound, .link_up, .mem_up (mem_port_up),
    .trace_armed, .trace_done, .trace_clearing,
    .settings_ready, .set_valid, .set_channel, .set_field, .set_data,
    .host_rd_channel, .host_rd_field, .host_rd_data,
    .host_disable_valid, .host_disable_channel, .disable_ready,
    .target_wr_valid, .target_wr_ready, .target_wr_threshold, .target_wr_bank,
    .target_wr_index, .target_wr_data,
    .trace_rd_valid, .trace_rd_addr, .trace_rd_data, .trace_rd_done,
    .row_received, .row_dropped, .count_event, .read_started, .count_chunk,
    .count_job, .decision_made, .overrun, .link_lost, .eject_sent, .eject_dropped, .late_read
  );

endmodule
