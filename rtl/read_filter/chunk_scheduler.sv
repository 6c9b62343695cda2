// Chunk scheduler and state swap
module chunk_scheduler
  import rf_pkg::*;
#(
  parameter int BAND_WIDTH = 70,
  localparam int BEATS = state_beats(BAND_WIDTH)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_up,
  input  logic         lane_order,
  input  logic         hold_chunks,
  input  logic [23:0]  time_now,
  input  logic [23:0]  dispatch_limit,
  input  logic [7:0]   arm_generation,

  // ready chunks from the event queue
  input  logic         queued_valid,
  output logic         queued_ready,
  input  logic [10:0]  queued_channel,
  input  logic         queued_entry,
  input  logic [15:0]  queued_read,
  input  logic [2:0]   queued_index,
  input  logic [23:0]  queued_stamp,

  // per-read table
  output logic         chunk_req_valid,
  input  logic         chunk_req_ready,
  output logic [10:0]  chunk_req_channel,
  output logic         chunk_req_entry,
  output logic [15:0]  chunk_req_read,
  output logic [2:0]   chunk_req_index,
  output logic         chunk_req_late,
  input  logic         chunk_rsp_valid,
  input  logic         chunk_rsp_go,
  input  logic         chunk_rsp_bank,
  input  logic [15:0]  chunk_rsp_live,
  input  logic         chunk_rsp_trace,
  input  logic [7:0]   chunk_rsp_generation,

  output logic         outcome_valid,
  input  logic         outcome_ready,
  output logic [10:0]  outcome_channel,
  output logic         outcome_entry,
  output logic [15:0]  outcome_read,
  output logic [3:0]   outcome_target,
  output job_status_t  outcome_status,
  output logic [9:0]   outcome_count,
  output logic [11:0]  outcome_cost,
  output logic         outcome_last,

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

  // chunk buffer fill, both lanes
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
  input  logic         lane_busy_1
);

  localparam int HISTORY    = history(BAND_WIDTH);
  localparam int SLOTS      = 4;
  localparam int JOBS       = 8;
  localparam int LANE_JOBS  = JOBS / 2;
  localparam int BUFFERS    = 4;
  localparam int STATE_BITS = BEATS * 128;
  localparam int HEADER     = 2 * BAND_WIDTH * COST_BITS;

  // Feed this band state to a lane whose load was lost to a memory reset,
  // because the lane waits for every beat. Every cell is INF and the status
  // is stopped, so the dropped job ends at once.
  function automatic logic [STATE_BITS-1:0] filler_state();
    logic [STATE_BITS-1:0] state;
    state = '0;
    for (int bit_index = 0; bit_index < HEADER; bit_index++)
      state[bit_index] = 1'b1;
    state[HEADER + 21 +: 2] = 2'd2;
    state[HEADER + 33 +: 12] = 12'(INF);
    return state;
  endfunction

  localparam logic [STATE_BITS-1:0] FILLER = filler_state();

  // first event read for chunk c, never before event 0
  function automatic logic [8:0] first_event(input logic [2:0] index);
    int first;
    first = 64 * int'(index) - HISTORY;
    if (first < 0)
      first = 0;
    return 9'(first);
  endfunction

  function automatic logic [5:0] first_beat(input logic [2:0] index);
    return 6'(int'(first_event(index)) / 8);
  endfunction

  function automatic logic [4:0] first_row(input logic [2:0] index);
    return 5'((int'(first_event(index)) - 64 * int'(index) + HISTORY) / 8);
  endfunction

  function automatic logic [4:0] read_beats(input logic [2:0] index);
    return 5'((64 * int'(index) + 64 - int'(first_event(index))) / 8);
  endfunction

  function automatic logic [19:0] state_address(input logic [10:0] channel,
                                                input logic [3:0] target);
    return STATE_BASE[23:4] + {1'b0, channel, target, 4'd0};
  endfunction

  // Only the low three tag bits are sent, so the upper ones come back zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] unused_tags;
  assign unused_tags = state_store_tag_0 | state_store_tag_1 | job_outcome_tag_0 | job_outcome_tag_1;
  /* verilator lint_on UNUSEDSIGNAL */

  // lane ports as arrays
  logic         lane_job_ready      [2];
  logic         lane_busy           [2];
  logic         lane_store_valid    [2];
  logic [127:0] lane_store_data     [2];
  logic         lane_store_last     [2];
  logic [2:0]   lane_store_job      [2];
  logic         lane_store_ready    [2];
  logic         lane_outcome_valid  [2];
  logic [2:0]   lane_outcome_job    [2];
  job_status_t  lane_outcome_status [2];
  logic [9:0]   lane_outcome_count  [2];
  logic [11:0]  lane_outcome_cost   [2];
  logic         lane_outcome_ready  [2];

  assign lane_job_ready[0]      = job_ready_0;
  assign lane_job_ready[1]      = job_ready_1;
  assign lane_busy[0]           = lane_busy_0;
  assign lane_busy[1]           = lane_busy_1;
  assign lane_store_valid[0]    = state_store_valid_0;
  assign lane_store_valid[1]    = state_store_valid_1;
  assign lane_store_data[0]     = state_store_data_0;
  assign lane_store_data[1]     = state_store_data_1;
  assign lane_store_last[0]     = state_store_last_0;
  assign lane_store_last[1]     = state_store_last_1;
  assign lane_store_job[0]      = state_store_tag_0[2:0];
  assign lane_store_job[1]      = state_store_tag_1[2:0];
  assign lane_outcome_valid[0]  = job_outcome_valid_0;
  assign lane_outcome_valid[1]  = job_outcome_valid_1;
  assign lane_outcome_job[0]    = job_outcome_tag_0[2:0];
  assign lane_outcome_job[1]    = job_outcome_tag_1[2:0];
  assign lane_outcome_status[0] = job_outcome_status_0;
  assign lane_outcome_status[1] = job_outcome_status_1;
  assign lane_outcome_count[0]  = job_outcome_count_0;
  assign lane_outcome_count[1]  = job_outcome_count_1;
  assign lane_outcome_cost[0]   = job_outcome_cost_0;
  assign lane_outcome_cost[1]   = job_outcome_cost_1;
  assign state_store_ready_0    = lane_store_ready[0];
  assign state_store_ready_1    = lane_store_ready[1];
  assign job_outcome_ready_0    = lane_outcome_ready[0];
  assign job_outcome_ready_1    = lane_outcome_ready[1];

  // Keep flushing after a memory reset until every dropped job has left the lanes.
  logic flush_hold;
  logic flushing;
  logic flush_done;

  assign flushing = !mem_up || flush_hold;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_hold <= 1'b0;
    else if (!mem_up)
      flush_hold <= 1'b1;
    else if (flush_done)
      flush_hold <= 1'b0;
  end

  // chunk slots, allocated and dispatched in ring order
  logic [SLOTS-1:0] slot_used;
  logic [SLOTS-1:0] slot_issuing;
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] slot_free;
  logic [10:0]      slot_channel   [SLOTS];
  logic             slot_entry     [SLOTS];
  logic [15:0]      slot_read      [SLOTS];
  logic [2:0]       slot_index     [SLOTS];
  logic             slot_bank      [SLOTS];
  logic             slot_trace     [SLOTS];
  logic [7:0]       slot_generation [SLOTS];
  logic [15:0]      slot_remaining [SLOTS];
  logic [4:0]       slot_total     [SLOTS];
  logic [4:0]       slot_passed    [SLOTS];
  logic [1:0]       alloc_pointer;
  logic [1:0]       dispatch_pointer;

  // job table, entries 0 to 3 for lane 0 and 4 to 7 for lane 1
  logic [JOBS-1:0]  job_used;
  logic [JOBS-1:0]  job_taken;
  logic [JOBS-1:0]  job_dropped;
  logic [JOBS-1:0]  job_reported;
  logic [JOBS-1:0]  job_paused;
  logic [JOBS-1:0]  job_store_taken;
  logic [JOBS-1:0]  job_store_written;
  logic [JOBS-1:0]  job_retire;
  logic [10:0]      job_channel [JOBS];
  logic             job_entry   [JOBS];
  logic [15:0]      job_read    [JOBS];
  logic [3:0]       job_target  [JOBS];
  logic [1:0]       job_slot    [JOBS];

  // take a chunk and ask the table
  logic        candidate_valid;
  logic [10:0] candidate_channel;
  logic        candidate_entry;
  logic [15:0] candidate_read;
  logic [2:0]  candidate_index;
  logic [23:0] candidate_stamp;
  logic [23:0] candidate_age;
  logic        response_wait;
  logic        response_discard;
  logic        same_read;
  logic        request_open;
  logic        allocate;
  logic [15:0] live;

  assign queued_ready = rst_n && !candidate_valid && !flushing && !hold_chunks;

  always_comb begin
    same_read = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_used[slot] && slot_channel[slot] == candidate_channel
          && slot_entry[slot] == candidate_entry)
        same_read = 1'b1;
  end

  // Raise the request one cycle after the candidate qualifies, from a
  // register, to keep the slot compare out of the table's grant. Only a
  // memory reset can disqualify a waiting request, and the table ignores the
  // request while mem_up is low, so the request seen there stays the same.
  assign request_open = candidate_valid && !response_wait && !same_read && !flush_hold
                        && !slot_used[alloc_pointer] && !chunk_rd_valid;

  assign chunk_req_channel = candidate_channel;
  assign chunk_req_entry   = candidate_entry;
  assign chunk_req_read    = candidate_read;
  assign chunk_req_index   = candidate_index;

  // age in whole microseconds, modulo 2^24
  assign candidate_age = time_now - candidate_stamp;

  // A response always comes cycles after its request was taken, so only
  // response_wait qualifies it. A go with no live target is taken as a drop.
  assign live     = chunk_rsp_live;
  assign allocate = chunk_rsp_valid && response_wait && !response_discard && !flushing
                    && chunk_rsp_go && live != 16'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      chunk_req_valid  <= 1'b0;
      chunk_req_late   <= 1'b0;
      response_wait    <= 1'b0;
      response_discard <= 1'b0;
      chunk_rd_valid   <= 1'b0;
    end else begin
      chunk_req_valid <= request_open && mem_up && !(chunk_req_valid && chunk_req_ready);

      // Test the age in the cycle that raises the request, and hold the flag
      // with the request, so the table sees one value however long it waits.
      if (!chunk_req_valid)
        chunk_req_late <= candidate_age > dispatch_limit;

      if (queued_valid && queued_ready) begin
        candidate_valid   <= 1'b1;
        candidate_channel <= queued_channel;
        candidate_entry   <= queued_entry;
        candidate_read    <= queued_read;
        candidate_index   <= queued_index;
        candidate_stamp   <= queued_stamp;
      end

      if (chunk_req_valid && chunk_req_ready)
        response_wait <= 1'b1;

      if (chunk_rsp_valid && response_wait) begin
        response_wait    <= 1'b0;
        response_discard <= 1'b0;
        candidate_valid  <= 1'b0;
      end

      if (chunk_rd_valid && chunk_rd_ready)
        chunk_rd_valid <= 1'b0;

      if (allocate) begin
        chunk_rd_valid <= 1'b1;
        chunk_rd_addr  <= EVENT_BASE[23:4]
                          + {1'b0, candidate_channel, candidate_entry,
                             first_beat(candidate_index)};
        chunk_rd_beats <= read_beats(candidate_index);
        chunk_rd_tag   <= {alloc_pointer, first_row(candidate_index)};
      end

      // drop the front end, and ignore a response still owed
      if (!mem_up) begin
        candidate_valid <= 1'b0;
        chunk_rd_valid  <= 1'b0;
        if (response_wait && !chunk_rsp_valid)
          response_discard <= 1'b1;
      end
    end
  end

  // pick the next job of the oldest slot
  logic [1:0]  head;
  logic        head_ready;
  logic [3:0]  next_target;
  logic        slot_conflict;
  logic        lane_open [2];
  logic [1:0]  lane_free_job [2];
  logic        lane_has_free [2];
  logic        issue;
  logic        issue_lane;
  logic [2:0]  issue_job;
  logic        desc_valid [2];
  logic        desc_taken [2];
  logic        load_pending [2];
  logic [19:0] load_address [2];
  logic [5:0]  load_owed [2];

  assign head       = dispatch_pointer;
  assign head_ready = slot_issuing[head] && slot_filled[head] && !flushing;

  always_comb begin
    next_target = 4'd0;
    for (int target = TARGETS - 1; target >= 0; target--)
      if (slot_remaining[head][target])
        next_target = 4'(target);
  end

  // A job waits while either lane holds a job of the same channel and target.
  // That includes its own lane, so a state load never overtakes the store of
  // the job ahead of it.
  always_comb begin
    slot_conflict = 1'b0;
    for (int job = 0; job < JOBS; job++)
      if (job_used[job] && job_channel[job] == slot_channel[head]
          && job_target[job] == next_target)
        slot_conflict = 1'b1;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_free_job[lane] = 2'd0;
      lane_has_free[lane] = 1'b0;
      for (int job = LANE_JOBS - 1; job >= 0; job--)
        if (!job_used[lane * LANE_JOBS + job]) begin
          lane_free_job[lane] = 2'(job);
          lane_has_free[lane] = 1'b1;
        end
      lane_open[lane] = !desc_valid[lane] && lane_job_ready[lane]
                        && !load_pending[lane] && lane_has_free[lane];
    end
  end

  // prefer an idle lane, then lane 0, or lane 1 when the host asks for it
  assign issue_lane = lane_order
      ? !(lane_open[0] && (!lane_open[1] || (lane_busy[1] && !lane_busy[0])))
      : lane_open[1] && (!lane_open[0] || (lane_busy[0] && !lane_busy[1]));
  assign issue      = head_ready && !slot_conflict && (lane_open[0] || lane_open[1]);
  assign issue_job  = {issue_lane, lane_free_job[issue_lane]};

  assign desc_taken[0] = job_valid_0 && job_ready_0;
  assign desc_taken[1] = job_valid_1 && job_ready_1;
  assign job_valid_0   = desc_valid[0];
  assign job_valid_1   = desc_valid[1];

  // A chunk traced under an earlier arm gives untraced jobs, because the
  // clear after the arm may already have passed their entries.
  logic issue_trace;

  assign issue_trace = slot_trace[head] && slot_generation[head] == arm_generation;

  // descriptor registers
  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      desc_valid[0] <= 1'b0;
      desc_valid[1] <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++)
        if (desc_taken[lane])
          desc_valid[lane] <= 1'b0;
      if (issue)
        desc_valid[issue_lane] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !issue_lane) begin
      job_first_0   <= slot_index[head] == 3'd0;
      job_horizon_0 <= {slot_index[head] + 4'd1, 6'd0};
      job_bank_0    <= slot_bank[head];
      job_target_0  <= next_target;
      job_slot_0    <= head;
      job_trace_0   <= issue_trace;
      job_generation_0 <= arm_generation;
      job_tag_0     <= {13'd0, issue_job};
    end
    if (issue && issue_lane) begin
      job_first_1   <= slot_index[head] == 3'd0;
      job_horizon_1 <= {slot_index[head] + 4'd1, 6'd0};
      job_bank_1    <= slot_bank[head];
      job_target_1  <= next_target;
      job_slot_1    <= head;
      job_trace_1   <= issue_trace;
      job_generation_1 <= arm_generation;
      job_tag_1     <= {13'd0, issue_job};
    end
  end

  // slot bookkeeping
  logic [1:0]       outcome_slot_next;
  logic             outcome_pass;
  logic [1:0]       out_slot;
  logic [SLOTS-1:0] slot_busy;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_busy[slot] = slot_issuing[slot] || (outcome_valid && out_slot == 2'(slot));
      for (int job = 0; job < JOBS; job++)
        if (job_used[job] && job_slot[job] == 2'(slot))
          slot_busy[slot] = 1'b1;
      slot_free[slot] = slot_used[slot] && !slot_busy[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      slot_used        <= '0;
      slot_issuing     <= '0;
      slot_filled      <= '0;
      alloc_pointer    <= 2'd0;
      dispatch_pointer <= 2'd0;
    end else begin
      slot_used <= slot_used & ~slot_free;

      if (allocate) begin
        slot_used[alloc_pointer]      <= 1'b1;
        slot_issuing[alloc_pointer]   <= 1'b1;
        slot_filled[alloc_pointer]    <= 1'b0;
        slot_channel[alloc_pointer]   <= candidate_channel;
        slot_entry[alloc_pointer]     <= candidate_entry;
        slot_read[alloc_pointer]      <= candidate_read;
        slot_index[alloc_pointer]     <= candidate_index;
        slot_bank[alloc_pointer]      <= chunk_rsp_bank;
        slot_trace[alloc_pointer]     <= chunk_rsp_trace;
        slot_generation[alloc_pointer] <= chunk_rsp_generation;
        slot_remaining[alloc_pointer] <= live;
        slot_total[alloc_pointer]     <= 5'($countones(live));
        slot_passed[alloc_pointer]    <= 5'd0;
        alloc_pointer                 <= alloc_pointer + 2'd1;
      end

      if (read_valid && read_chunk && read_last)
        slot_filled[read_tag[6:5]] <= 1'b1;

      if (issue) begin
        slot_remaining[head][next_target] <= 1'b0;
        if ((slot_remaining[head] & ~(16'd1 << next_target)) == 16'd0) begin
          slot_issuing[head] <= 1'b0;
          dispatch_pointer   <= dispatch_pointer + 2'd1;
        end
      end

      if (outcome_pass)
        slot_passed[outcome_slot_next] <= slot_passed[outcome_slot_next] + 5'd1;
    end
  end

  // state loads after the lane has taken its job
  function automatic logic job_first_of(input int lane);
    return lane == 0 ? job_first_0 : job_first_1;
  endfunction

  logic       load_lane;
  logic [4:0] load_beat [2];
  logic       load_response [2];

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      load_pending[0] <= 1'b0;
      load_pending[1] <= 1'b0;
    end else begin
      if (state_rd_valid && state_rd_ready)
        load_pending[load_lane] <= 1'b0;
      for (int lane = 0; lane < 2; lane++)
        if (desc_taken[lane] && !job_first_of(lane)) begin
          load_pending[lane] <= 1'b1;
          load_address[lane] <= state_address(lane == 0 ? job_channel[job_tag_0[2:0]]
                                                        : job_channel[job_tag_1[2:0]],
                                              lane == 0 ? job_target_0 : job_target_1);
        end
    end
  end

  assign load_lane      = !load_pending[0];
  assign state_rd_valid = (load_pending[0] || load_pending[1]) && mem_up;
  assign state_rd_addr  = load_address[load_lane];
  assign state_rd_beats = 5'(BEATS);
  assign state_rd_tag   = {6'd0, load_lane};

  // beats owed to each lane, paid with filler during a flush
  assign load_response[0] = read_valid && !read_chunk && !read_tag[0];
  assign load_response[1] = read_valid && !read_chunk && read_tag[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_owed[0]          <= 6'd0;
      load_owed[1]          <= 6'd0;
      load_beat[0]          <= 5'd0;
      load_beat[1]          <= 5'd0;
      state_load_valid_0    <= 1'b0;
      state_load_valid_1    <= 1'b0;
    end else begin
      state_load_valid_0 <= 1'b0;
      state_load_valid_1 <= 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        logic deliver;
        logic [127:0] data;
        deliver = 1'b0;
        data    = read_data;
        if (load_response[lane] && mem_up) begin
          deliver = 1'b1;
        end else if (flushing && load_owed[lane] != 6'd0) begin
          deliver = 1'b1;
          data    = FILLER[128 * load_beat[lane] +: 128];
        end
        load_owed[lane] <= load_owed[lane]
                           + (desc_taken[lane] && !job_first_of(lane) ? 6'(BEATS) : 6'd0)
                           - 6'(deliver);
        if (deliver)
          load_beat[lane] <= load_beat[lane] == 5'(BEATS - 1) ? 5'd0 : load_beat[lane] + 5'd1;
        if (lane == 0) begin
          state_load_valid_0 <= deliver;
          state_load_data_0  <= data;
        end else begin
          state_load_valid_1 <= deliver;
          state_load_data_1  <= data;
        end
      end
    end
  end

  // fill the chunk buffers with levels
  always_ff @(posedge clk) begin
    if (!rst_n)
      chunk_wr_en <= 1'b0;
    else
      chunk_wr_en <= read_valid && read_chunk;
    chunk_wr_addr <= {read_tag[6:5], read_tag[4:0] + read_beat};
    for (int event_index = 0; event_index < 8; event_index++)
      chunk_wr_data[8 * event_index +: 8] <= read_data[16 * event_index +: 8];
  end

  // job outcomes to the table, lane 0 first
  logic       out_free;
  logic [2:0] outcome_job_next;
  logic       outcome_lane;

  assign out_free = !outcome_valid || outcome_ready;

  always_comb begin
    lane_outcome_ready[0] = rst_n && (job_dropped[lane_outcome_job[0]] || out_free);
    lane_outcome_ready[1] = rst_n && (job_dropped[lane_outcome_job[1]]
                                      || (out_free && !(lane_outcome_valid[0]
                                                        && !job_dropped[lane_outcome_job[0]])));
    outcome_lane = !(lane_outcome_valid[0] && !job_dropped[lane_outcome_job[0]]);
    outcome_job_next  = lane_outcome_job[outcome_lane];
    outcome_slot_next = job_slot[outcome_job_next];
    outcome_pass = lane_outcome_valid[outcome_lane] && !job_dropped[outcome_job_next]
                   && out_free && !flushing;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      outcome_valid <= 1'b0;
    end else begin
      if (outcome_ready)
        outcome_valid <= 1'b0;
      if (outcome_pass) begin
        outcome_valid   <= 1'b1;
        out_slot        <= outcome_slot_next;
        outcome_channel <= job_channel[outcome_job_next];
        outcome_entry   <= job_entry[outcome_job_next];
        outcome_read    <= job_read[outcome_job_next];
        outcome_target  <= job_target[outcome_job_next];
        outcome_status  <= lane_outcome_status[outcome_lane];
        outcome_count   <= lane_outcome_count[outcome_lane];
        outcome_cost    <= lane_outcome_cost[outcome_lane];
        outcome_last    <= slot_passed[outcome_slot_next] + 5'd1
                           == slot_total[outcome_slot_next];
      end
    end
  end

  // collect stored states for whole writes
  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILL,
    BUFFER_FULL
  } buffer_state_t;

  buffer_state_t buffer_state [BUFFERS];
  logic          fill_active [2];
  logic [1:0]    fill_buffer [2];
  logic [3:0]    fill_beat   [2];
  logic [1:0]    free_buffer;
  logic          any_free_buffer;
  logic          store_lane;
  logic          store_write;
  logic          store_keep [2];

  logic [1:0]    full_buffer [BUFFERS];
  logic [2:0]    full_job    [BUFFERS];
  logic [1:0]    full_head;
  logic [1:0]    full_tail;
  logic [2:0]    full_count;
  logic          drain_primed;
  logic [3:0]    drain_beat;
  logic          drain_read;
  logic [5:0]    buffer_read_address;
  logic          drain_done;

  always_comb begin
    free_buffer     = 2'd0;
    any_free_buffer = 1'b0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--)
      if (buffer_state[buffer] == BUFFER_FREE) begin
        free_buffer     = 2'(buffer);
        any_free_buffer = 1'b1;
      end
  end

  // Take one store beat per cycle, lane 0 first. Beats of dropped jobs are taken and discarded.
  always_comb begin
    for (int lane = 0; lane < 2; lane++)
      store_keep[lane] = lane_store_valid[lane] && !job_dropped[lane_store_job[lane]]
                         && !flushing && (fill_active[lane] || any_free_buffer);
    store_lane = !store_keep[0];
    store_write = store_keep[store_lane];
    lane_store_ready[0] = rst_n && (job_dropped[lane_store_job[0]] || store_keep[0]);
    lane_store_ready[1] = rst_n && (job_dropped[lane_store_job[1]]
                                    || (store_keep[1] && !store_keep[0]));
  end

  ram_1r1w #(.WIDTH(128), .DEPTH(BUFFERS * 16)) store_buffers (
    .wr_clk  (clk),
    .wr_en   (store_write),
    .wr_addr ({fill_active[store_lane] ? fill_buffer[store_lane] : free_buffer,
               fill_beat[store_lane]}),
    .wr_data (lane_store_data[store_lane]),
    .rd_clk  (clk),
    .rd_en   (drain_read),
    .rd_addr (buffer_read_address),
    .rd_data (state_wr_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      for (int buffer = 0; buffer < BUFFERS; buffer++)
        buffer_state[buffer] <= BUFFER_FREE;
      fill_active[0] <= 1'b0;
      fill_active[1] <= 1'b0;
      fill_beat[0]   <= 4'd0;
      fill_beat[1]   <= 4'd0;
      full_head      <= 2'd0;
      full_tail      <= 2'd0;
      full_count     <= 3'd0;
    end else begin
      if (store_write) begin
        if (!fill_active[store_lane]) begin
          fill_active[store_lane] <= 1'b1;
          fill_buffer[store_lane] <= free_buffer;
          buffer_state[free_buffer] <= BUFFER_FILL;
        end
        fill_beat[store_lane] <= fill_beat[store_lane] + 4'd1;
        if (lane_store_last[store_lane]) begin
          fill_active[store_lane] <= 1'b0;
          fill_beat[store_lane]   <= 4'd0;
          buffer_state[fill_active[store_lane] ? fill_buffer[store_lane] : free_buffer]
            <= BUFFER_FULL;
          full_buffer[full_tail] <= fill_active[store_lane] ? fill_buffer[store_lane]
                                                            : free_buffer;
          full_job[full_tail]    <= lane_store_job[store_lane];
          full_tail              <= full_tail + 2'd1;
        end
      end
      if (drain_done) begin
        buffer_state[full_buffer[full_head]] <= BUFFER_FREE;
        full_head <= full_head + 2'd1;
      end
      full_count <= full_count + 3'(store_write && lane_store_last[store_lane])
                    - 3'(drain_done);
    end
  end

  // drain the oldest full buffer, one beat read ahead
  assign drain_done     = state_wr_valid && state_wr_ready && drain_beat == 4'(BEATS - 1);
  assign state_wr_valid = drain_primed && mem_up;
  assign state_wr_addr  = state_address(job_channel[full_job[full_head]],
                                        job_target[full_job[full_head]]);
  assign state_wr_beats = 5'(BEATS);
  assign drain_read     = (!drain_primed && full_count != 3'd0)
                          || (state_wr_valid && state_wr_ready && !drain_done);
  assign buffer_read_address = {full_buffer[full_head],
                                drain_primed ? drain_beat + 4'd1 : 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      drain_primed <= 1'b0;
      drain_beat   <= 4'd0;
    end else if (drain_done) begin
      drain_primed <= 1'b0;
      drain_beat   <= 4'd0;
    end else if (drain_read) begin
      drain_primed <= 1'b1;
      if (drain_primed)
        drain_beat <= drain_beat + 4'd1;
    end
  end

  // job table
  logic [JOBS-1:0] job_outcome_seen;
  logic [JOBS-1:0] job_store_seen;

  always_comb begin
    job_outcome_seen = '0;
    job_store_seen   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_outcome_valid[lane] && lane_outcome_ready[lane])
        job_outcome_seen[lane_outcome_job[lane]] = 1'b1;
      if (lane_store_valid[lane] && lane_store_ready[lane] && lane_store_last[lane])
        job_store_seen[lane_store_job[lane]] = 1'b1;
    end
    for (int job = 0; job < JOBS; job++)
      job_retire[job] = job_used[job] && job_reported[job]
                        && (!job_paused[job]
                            || (job_dropped[job] ? job_store_taken[job] : job_store_written[job]));
  end

  assign flush_done = job_used == '0 && load_owed[0] == 6'd0 && load_owed[1] == 6'd0
                      && !response_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_used          <= '0;
      job_taken         <= '0;
      job_dropped       <= '0;
      job_reported      <= '0;
      job_paused        <= '0;
      job_store_taken   <= '0;
      job_store_written <= '0;
    end else begin
      for (int job = 0; job < JOBS; job++) begin
        if (job_retire[job])
          job_used[job] <= 1'b0;
        if (job_outcome_seen[job]) begin
          job_reported[job] <= 1'b1;
          job_paused[job]   <= lane_outcome_status[job / LANE_JOBS] == JOB_PAUSED;
        end
        if (job_store_seen[job])
          job_store_taken[job] <= 1'b1;
        if (drain_done && full_job[full_head] == 3'(job))
          job_store_written[job] <= 1'b1;
        if (desc_taken[job / LANE_JOBS] && (job / LANE_JOBS == 0 ? job_tag_0[2:0]
                                                                  : job_tag_1[2:0]) == 3'(job))
          job_taken[job] <= 1'b1;

        // drop jobs the lanes hold, forget the ones they never took
        if (!mem_up && job_used[job]) begin
          job_dropped[job] <= 1'b1;
          if (!job_taken[job] && !(desc_taken[job / LANE_JOBS]
                                   && (job / LANE_JOBS == 0 ? job_tag_0[2:0]
                                                           : job_tag_1[2:0]) == 3'(job)))
            job_used[job] <= 1'b0;
        end
      end

      if (issue) begin
        job_used[issue_job]          <= 1'b1;
        job_taken[issue_job]         <= 1'b0;
        job_dropped[issue_job]       <= 1'b0;
        job_reported[issue_job]      <= 1'b0;
        job_paused[issue_job]        <= 1'b0;
        job_store_taken[issue_job]   <= 1'b0;
        job_store_written[issue_job] <= 1'b0;
        job_channel[issue_job]       <= slot_channel[head];
        job_entry[issue_job]         <= slot_entry[head];
        job_read[issue_job]          <= slot_read[head];
        job_target[issue_job]        <= next_target;
        job_slot[issue_job]          <= head;
      end
    end
  end

endmodule
