// Alignment lane
module align_lane
  import rf_pkg::*;
#(
  parameter int BAND_WIDTH = 64,
  localparam int BEATS = state_beats(BAND_WIDTH)
) (
  input  logic         clk,
  input  logic         rst_n,

  // job descriptor, taken while the previous job still runs
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_first,      // start from bands 0 and 1, no state load
  input  logic [9:0]   job_horizon,    // events available, 64(c + 1)
  input  logic         job_bank,
  input  logic [3:0]   job_target,
  input  logic [1:0]   job_slot,       // chunk buffer slot
  input  logic         job_trace,
  input  logic [15:0]  job_tag,

  // state beats of the taken job, exactly BEATS of them unless job_first
  input  logic         state_load_valid,
  input  logic [127:0] state_load_data,

  // state beats of a paused job
  output logic         state_store_valid,
  input  logic         state_store_ready,
  output logic [127:0] state_store_data,
  output logic         state_store_last,
  output logic [15:0]  state_store_tag,

  // job outcome
  output logic         outcome_valid,
  input  logic         outcome_ready,
  output logic [15:0]  outcome_tag,
  output job_status_t  outcome_status,
  output logic [9:0]   outcome_count,
  output logic [11:0]  outcome_cost,

  // chunk buffer fill, 8 levels per row, event 8r + q in bits 8q + 7:8q
  input  logic         chunk_wr_en,
  input  logic [6:0]   chunk_wr_addr,  // slot, row
  input  logic [63:0]  chunk_wr_data,

  // target store read ports, data two cycles after the enable
  output logic         ref_rd_en,
  output logic [10:0]  ref_rd_addr,    // bank, target, row of 8 levels
  input  logic [79:0]  ref_rd_data,    // level 8r + q in bits 10q + 9:10q
  output logic         thr_rd_en,
  output logic [9:0]   thr_rd_addr,    // bank, n - 1
  input  logic [23:0]  thr_rd_data,    // bound 23:12, pass 11:0

  // trace entries
  output logic         trace_valid,
  output logic [13:0]  trace_addr,
  output logic [35:0]  trace_data,

  output logic         busy
);

endmodule
