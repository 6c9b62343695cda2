// Chunk scheduler and per-read table for out-of-context timing
module admission_unit
  import rf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_up,
  input  logic         lane_order,
  input  logic         hold_chunks,
  input  logic [23:0]  dispatch_limit,
  input  logic [7:0]   arm_generation,

  // ready chunks
  input  logic         queued_valid,
  output logic         queued_ready,
  input  logic [10:0]  queued_channel,
  input  logic         queued_entry,
  input  logic [15:0]  queued_read,
  input  logic [2:0]   queued_index,
  input  logic [23:0]  queued_stamp,

  // memory port
  output logic         chunk_rd_valid,
  input  logic         chunk_rd_ready,
  output logic [19:0]  chunk_rd_addr,
  output logic [4:0]   chunk_rd_beats,
  output logic [6:0]   chunk_rd_tag,
  output logic         state_rd_valid,
  input  logic         state_rd_ready,
  output logic [19:0]  state_rd_addr,
  output logic [4:0]   state_rd_beats,
  output logic [6:0]   state_rd_tag,
  output logic         state_wr_valid,
  input  logic         state_wr_ready,
  output logic [19:0]  state_wr_addr,
  output logic [4:0]   state_wr_beats,
  output logic [127:0] state_wr_data,
  input  logic         read_valid,
  input  logic         read_chunk,
  input  logic [6:0]   read_tag,
  input  logic [4:0]   read_beat,
  input  logic         read_last,
  input  logic [127:0] read_data,

  // chunk buffers
  output logic         chunk_wr_en,
  output logic [6:0]   chunk_wr_addr,
  output logic [63:0]  chunk_wr_data,

  // lane 0
  output logic         job_valid_0,
  input  logic         job_ready_0,
  output logic         job_first_0,
  output logic [9:0]   job_horizon_0,
  output logic         job_bank_0,
  output logic [3:0]   job_target_0,
  output logic [1:0]   job_slot_0,
  output logic         job_trace_0,
  output logic [7:0]   job_generation_0,
  output logic [15:0]  job_tag_0,
  output logic         state_load_valid_0,
  output logic [127:0] state_load_data_0,
  input  logic         state_store_valid_0,
  output logic         state_store_ready_0,
  input  logic [127:0] state_store_data_0,
  input  logic         state_store_last_0,
  input  logic [15:0]  state_store_tag_0,
  input  logic         job_outcome_valid_0,
  output logic         job_outcome_ready_0,
  input  logic [15:0]  job_outcome_tag_0,
  input  job_status_t  job_outcome_status_0,
  input  logic [9:0]   job_outcome_count_0,
  input  logic [11:0]  job_outcome_cost_0,
  input  logic         lane_busy_0,

  // lane 1
  output logic         job_valid_1,
  input  logic         job_ready_1,
  output logic         job_first_1,
  output logic [9:0]   job_horizon_1,
  output logic         job_bank_1,
  output logic [3:0]   job_target_1,
  output logic [1:0]   job_slot_1,
  output logic         job_trace_1,
  output logic [7:0]   job_generation_1,
  output logic [15:0]  job_tag_1,
  output logic         state_load_valid_1,
  output logic [127:0] state_load_data_1,
  input  logic         state_store_valid_1,
  output logic         state_store_ready_1,
  input  logic [127:0] state_store_data_1,
  input  logic         state_store_last_1,
  input  logic [15:0]  state_store_tag_1,
  input  logic         job_outcome_valid_1,
  output logic         job_outcome_ready_1,
  input  logic [15:0]  job_outcome_tag_1,
  input  job_status_t  job_outcome_status_1,
  input  logic [9:0]   job_outcome_count_1,
  input  logic [11:0]  job_outcome_cost_1,
  input  logic         lane_busy_1,

  // events
  input  logic         ev_valid,
  output logic         ev_ready,
  input  event_kind_t  ev_kind,
  input  logic [10:0]  ev_channel,
  input  logic [7:0]   ev_level,
  output logic         store_valid,
  input  logic         store_ready,
  output logic [10:0]  store_channel,
  output logic         store_entry,
  output logic [15:0]  store_read,
  output logic [8:0]   store_index,
  output logic [15:0]  store_record,
  input  logic         overrun_valid,
  output logic         overrun_ready,
  input  logic [10:0]  overrun_channel,
  input  logic         overrun_entry,
  input  logic [15:0]  overrun_read,

  // host and link
  input  logic         host_disable_valid,
  output logic         host_disable_ready,
  input  logic [10:0]  host_disable_channel,
  input  logic         commit_valid,
  input  logic         commit_bank,
  input  logic         trace_arm_valid,
  input  logic [10:0]  trace_arm_channel,
  input  logic [15:0]  target_mask_0,
  input  logic [15:0]  target_mask_1,
  input  logic         link_lost,
  output logic         active_bank,
  output logic [1:0]   bank_bound,
  output logic         trace_armed,
  output logic         trace_done,
  output logic [10:0]  match_rd_channel,
  input  logic         match_rd_action,

  // records and ejects
  output logic         record_valid,
  input  logic         record_ready,
  output logic [127:0] record_data,
  output logic         eject_valid,
  input  logic         eject_ready,
  output logic [10:0]  eject_channel,
  output logic [15:0]  eject_read,
  output logic         read_started,
  output logic         decision_made,
  output logic         overrun,
  output logic         late_read,
  output logic [23:0]  time_now
);

  logic        chunk_req_valid;
  logic        chunk_req_ready;
  logic [10:0] chunk_req_channel;
  logic        chunk_req_entry;
  logic [15:0] chunk_req_read;
  logic [2:0]  chunk_req_index;
  logic        chunk_req_late;
  logic        chunk_rsp_valid;
  logic        chunk_rsp_go;
  logic        chunk_rsp_bank;
  logic [15:0] chunk_rsp_live;
  logic        chunk_rsp_trace;
  logic [7:0]  chunk_rsp_generation;
  logic [7:0]  trace_arm_generation;

  logic        outcome_valid;
  logic        outcome_ready;
  logic [10:0] outcome_channel;
  logic        outcome_entry;
  logic [15:0] outcome_read;
  logic [3:0]  outcome_target;
  job_status_t outcome_status;
  logic [9:0]  outcome_count;
  logic [11:0] outcome_cost;
  logic        outcome_last;

  assign trace_arm_generation = arm_generation;

  chunk_scheduler u_chunk_scheduler (.*);

  read_table u_read_table (.*);

endmodule
