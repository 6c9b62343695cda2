// Alignment lane
module align_lane
  import rf_pkg::*;
#(
  parameter int BAND_WIDTH = 70,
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
  input  logic [7:0]   job_generation, // trace arm generation at issue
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
  output logic [7:0]   trace_generation,

  output logic         busy
);

  localparam int W        = BAND_WIDTH;
  localparam int HIST     = history(BAND_WIDTH);
  localparam int CB       = COST_BITS;
  localparam int BLOCKS   = (W + 2 + 7) / 8;
  localparam int LAST_ROW = (HIST + CHUNK - 1) / 8;
  localparam int REF_ROWS = LEVELS / 8;

  typedef logic [CB-1:0] cost_t;
  localparam cost_t INF_COST = cost_t'(INF);

  // job context, one per job in the lane
  typedef struct packed {
    logic [15:0] tag;
    logic [9:0]  horizon;
    logic        bank;
    logic [3:0]  target;
    logic [1:0]  slot;
    logic        trace;
    logic [7:0]  generation;
    logic        resolved;
    job_status_t status;
    logic [9:0]  count;
    cost_t       cost;
    cost_t       last_minimum;
  } context_t;

  // ---------------------------------------------------------------------
  // shadow of the next job
  // ---------------------------------------------------------------------

  typedef enum logic [2:0] {
    SHADOW_FREE, SHADOW_BEATS, SHADOW_SETUP, SHADOW_FETCH, SHADOW_MOVE, SHADOW_READY
  } shadow_state_t;

  shadow_state_t       shadow_state;
  logic [15:0]         shadow_tag;
  logic [9:0]          shadow_horizon;
  logic                shadow_bank;
  logic [3:0]          shadow_target;
  logic [1:0]          shadow_slot;
  logic                shadow_trace;
  logic [7:0]          shadow_generation;
  logic [4:0]          shadow_beat;
  logic                shadow_move, shadow_pause;

  logic [8:0]          shadow_events    [BLOCKS*8];
  logic [10:0]         shadow_levels    [BLOCKS*8];

  logic                job_fire;
  logic                beat_fire;
  logic                start_load;
  logic [4:0]          beat_index;
  logic                load_now;

  assign job_ready = (shadow_state == SHADOW_FREE);
  assign job_fire  = job_valid && job_ready;
  assign start_load = job_fire && job_first;
  assign beat_index = job_fire ? 5'd0 : shadow_beat;
  assign beat_fire = state_load_valid && (job_fire ? !job_first : shadow_state == SHADOW_BEATS)
                  && beat_index < 5'(BEATS);

  // initial bands 1 and 0 of a first chunk
  function automatic logic [BEATS*128-1:0] start_state();
    logic [BEATS*128-1:0] flat;
    flat = '1;
    flat[(2*(W/2) + 1)*CB +: CB] = '0;
    flat[2*W*CB +: 64] = '0;
    flat[2*W*CB +: 10]      = 10'(W/2);
    flat[2*W*CB + 10 +: 10] = 10'(-W/2 - 1);
    flat[2*W*CB + 33 +: 12] = INF_COST;
    return flat;
  endfunction

  // Shift the state beats in at the top of the load chain, so that after
  // BEATS beats position j holds beat j beside the cells that it loads, and
  // the read data reaches one beat register only. A first job sets the
  // start state through the registers' synchronous set and reset instead
  // of a select behind them.
  logic [BEATS*128-1:0] load_chain;

  always_ff @(posedge clk)
    if (start_load)     load_chain <= start_state();
    else if (beat_fire) load_chain <= {state_load_data, load_chain[BEATS*128-1:128]};

  // header fields of the shadow
  logic signed [10:0]  shadow_a, shadow_b;
  cost_t               shadow_cost;
  logic                shadow_last_move;
  assign shadow_a = 11'(signed'(load_chain[2*W*CB +: 10]));
  assign shadow_b = 11'(signed'(load_chain[2*W*CB + 10 +: 10]));
  assign shadow_last_move = load_chain[2*W*CB + 20];
  assign shadow_cost = load_chain[2*W*CB + 33 +: 12];

  // Catch the two end cells of the band as they enter the chain, so that
  // the first move compares two registers beside the port instead of the
  // two ends of the band. At W = 70 cell W - 1 starts 8 bits below the end
  // of beat 12, so its top bits are caught from the next beat.
  localparam int LAST_BIT    = 2 * (W - 1) * CB;
  localparam int LAST_BEAT   = LAST_BIT / 128;
  localparam int LAST_OFFSET = LAST_BIT % 128;
  localparam int LAST_LOW    = (128 - LAST_OFFSET < CB) ? 128 - LAST_OFFSET : CB;
  localparam int LAST_HIGH   = CB - LAST_LOW;

  cost_t                shadow_first_cell, shadow_last_cell;
  logic [LAST_LOW-1:0]  shadow_last_low;

  always_ff @(posedge clk)
    if (start_load) begin
      shadow_first_cell <= INF_COST;
      shadow_last_low   <= '1;
    end else if (beat_fire) begin
      if (beat_index == 5'd0)         shadow_first_cell <= state_load_data[0 +: CB];
      if (beat_index == 5'(LAST_BEAT)) shadow_last_low  <= state_load_data[LAST_OFFSET +: LAST_LOW];
    end

  if (LAST_HIGH > 0) begin : last_cell_split
    logic [LAST_HIGH-1:0] high;
    always_ff @(posedge clk)
      if (start_load) high <= '1;
      else if (beat_fire && beat_index == 5'(LAST_BEAT + 1)) high <= state_load_data[0 +: LAST_HIGH];
    assign shadow_last_cell = {high, shadow_last_low};
  end else begin : last_cell_whole
    assign shadow_last_cell = shadow_last_low;
  end

  // collect descriptor
  always_ff @(posedge clk)
    if (job_fire) begin
      shadow_tag     <= job_tag;
      shadow_horizon <= job_horizon;
      shadow_bank    <= job_bank;
      shadow_target  <= job_target;
      shadow_slot    <= job_slot;
      shadow_trace   <= job_trace;
      shadow_generation <= job_generation;
    end

  // fetch plan of the shadow windows
  logic signed [11:0] event_base;       // event index of slot offset 0
  logic [5:0]         event_row_first, event_row_last, event_row_issue;
  logic [2:0]         event_shift;
  logic [7:0]         event_head_start;
  logic signed [7:0]  level_row_first, level_row_last, level_row_issue;
  logic [2:0]         level_shift;
  logic signed [10:0] level_head_start;
  logic               event_issue_done, level_issue_done;
  logic [1:0]         event_pending;
  logic [2:0]         level_pending;

  logic               live_event_request, live_level_request;
  logic               shadow_event_request, shadow_level_request;

  // chunk buffer and target store returns
  logic               chunk_return_valid, chunk_return_live;
  logic [1:0]         chunk_return_row;
  logic [4:0]         chunk_return_relative;
  logic [7:0]         chunk_return_mask;
  logic [63:0]        chunk_row;

  localparam int LEVEL_RETURN = 4;   // request to level row in the lane

  logic [LEVEL_RETURN-1:0] store_return_valid, store_return_live;
  logic [1:0]         store_return_row [LEVEL_RETURN];
  logic [4:0]         store_return_relative [LEVEL_RETURN];
  logic [7:0]         store_return_mask [LEVEL_RETURN];
  logic [79:0]        level_data;

  // request that the level data in the lane belongs to
  logic               level_return_valid, level_return_live;
  logic [1:0]         level_return_row;
  logic [4:0]         level_return_relative;
  logic [7:0]         level_return_mask;

  assign level_return_valid    = store_return_valid[LEVEL_RETURN-1];
  assign level_return_live     = store_return_live[LEVEL_RETURN-1];
  assign level_return_row      = store_return_row[LEVEL_RETURN-1];
  assign level_return_relative = store_return_relative[LEVEL_RETURN-1];
  assign level_return_mask     = store_return_mask[LEVEL_RETURN-1];

  // The level read address leaves from a register, so the first shadow row
  // is asked for in the setup cycle, straight from the loaded origin.
  logic signed [7:0]  level_issue_row, level_row;
  logic [4:0]         level_issue_relative;

  assign shadow_event_request = shadow_state == SHADOW_FETCH && !event_issue_done && !live_event_request;
  assign shadow_level_request = (shadow_state == SHADOW_SETUP
                                 || (shadow_state == SHADOW_FETCH && !level_issue_done))
                             && !live_level_request;
  assign level_issue_row      = shadow_state == SHADOW_SETUP ? 8'(shadow_b >>> 3) : level_row_issue;
  assign level_issue_relative = shadow_state == SHADOW_SETUP ? 5'd0 : 5'(level_row_issue - level_row_first);

  // valid slot offsets of the events of a job
  function automatic logic event_valid(input logic signed [11:0] offset,
                                       input logic signed [11:0] base);
    return (offset + base >= 0) && (offset < 12'(HIST + CHUNK));
  endfunction

  function automatic logic level_valid(input logic signed [11:0] index);
    return (index >= 0) && (index < 12'(LEVELS));
  endfunction

  // Work out the valid events and levels of a shadow row when it is
  // requested, to keep that arithmetic off the return path.
  logic [7:0] event_issue_mask, level_issue_mask;
  always_comb
    for (int u = 0; u < 8; u++) begin
      event_issue_mask[u] = event_valid(12'({event_row_issue, 3'(u)}), event_base);
      level_issue_mask[u] = level_valid((12'(level_issue_row) <<< 3) + 12'(u));
    end

  // Place a returned row into the aligned shadow window. Rotate it in three
  // stages of constant part selects, because a variable offset scaled by the
  // field width is otherwise built as a multiplier.
  logic [8:0]  event_rotated[8];
  logic [10:0] level_rotated[8];
  always_comb begin
    logic [71:0] events_row;
    logic [87:0] levels_row;
    for (int u = 0; u < 8; u++) begin
      events_row[u*9 +: 9]  = {chunk_return_mask[u], chunk_row[u*8 +: 8]};
      levels_row[u*11 +: 11] = {level_return_mask[u], level_data[u*10 +: 10]};
    end
    if (event_shift[0]) events_row = {events_row[0 +: 9],  events_row[71:9]};
    if (event_shift[1]) events_row = {events_row[0 +: 18], events_row[71:18]};
    if (event_shift[2]) events_row = {events_row[0 +: 36], events_row[71:36]};
    if (level_shift[0]) levels_row = {levels_row[0 +: 11], levels_row[87:11]};
    if (level_shift[1]) levels_row = {levels_row[0 +: 22], levels_row[87:22]};
    if (level_shift[2]) levels_row = {levels_row[0 +: 44], levels_row[87:44]};
    for (int v = 0; v < 8; v++) begin
      event_rotated[v] = events_row[v*9 +: 9];
      level_rotated[v] = levels_row[v*11 +: 11];
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_return_valid && !chunk_return_live) begin
      for (int t = 0; t < BLOCKS*8; t++)
        if ((int'(chunk_return_relative) == t / 8 && (t % 8) < 8 - int'(event_shift))
         || (int'(chunk_return_relative) == t / 8 + 1 && (t % 8) >= 8 - int'(event_shift)))
          shadow_events[t] <= event_rotated[t % 8];
    end
    if (level_return_valid && !level_return_live) begin
      for (int t = 0; t < BLOCKS*8; t++)
        if ((int'(level_return_relative) == t / 8 && (t % 8) < 8 - int'(level_shift))
         || (int'(level_return_relative) == t / 8 + 1 && (t % 8) >= 8 - int'(level_shift)))
          shadow_levels[t] <= level_rotated[t % 8];
    end
  end

  // shadow sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_state <= SHADOW_FREE;
      shadow_beat  <= '0;
    end else begin
      case (shadow_state)
        SHADOW_FREE:
          if (job_fire) begin
            if (job_first) shadow_state <= SHADOW_SETUP;
            else           shadow_state <= SHADOW_BEATS;
            shadow_beat <= beat_fire ? 5'd1 : 5'd0;
          end
        SHADOW_BEATS:
          if (beat_fire) begin
            shadow_beat <= shadow_beat + 5'd1;
            if (shadow_beat == 5'(BEATS - 1)) shadow_state <= SHADOW_SETUP;
          end
        SHADOW_SETUP:
          shadow_state <= SHADOW_FETCH;
        SHADOW_FETCH:
          if (event_issue_done && level_issue_done && event_pending == 0 && level_pending == 0)
            shadow_state <= SHADOW_MOVE;
        SHADOW_MOVE:
          shadow_state <= SHADOW_READY;
        SHADOW_READY:
          if (load_now) shadow_state <= SHADOW_FREE;
        default:
          shadow_state <= SHADOW_FREE;
      endcase
    end
  end

  // plan the window fetches once the header is in
  always_ff @(posedge clk) begin
    if (shadow_state == SHADOW_SETUP) begin
      logic signed [11:0] base, start;
      logic signed [11:0] level_head;
      base  = 12'(shadow_horizon) - 12'sd64 - 12'(HIST);
      start = 12'(shadow_a) - 12'(W - 1) - base;
      event_base       <= base;
      event_row_first  <= 6'(start >>> 3);
      event_row_issue  <= 6'(start >>> 3);
      event_shift      <= start[2:0];
      event_head_start <= 8'(start + 12'(W + 2));
      event_row_last   <= 6'(((start + 12'(W + 2)) >>> 3) + 12'sd2);
      level_head = 12'(shadow_b) + 12'(W + 2);
      level_row_first  <= 8'(shadow_b >>> 3);
      level_row_issue  <= 8'(shadow_b >>> 3) + 8'(shadow_level_request);
      level_shift      <= shadow_b[2:0];
      level_head_start <= 11'(level_head);
      level_row_last   <= 8'((level_head >>> 3) + 12'sd2);
      event_issue_done <= 1'b0;
      level_issue_done <= 1'b0;
    end else if (shadow_state == SHADOW_FETCH) begin
      if (shadow_event_request) begin
        event_row_issue <= event_row_issue + 6'd1;
        if (event_row_issue == event_row_last) event_issue_done <= 1'b1;
      end
      if (shadow_level_request) begin
        level_row_issue <= level_row_issue + 8'sd1;
        if (level_row_issue == level_row_last) level_issue_done <= 1'b1;
      end
    end
  end

  // requests still out for the shadow
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pending <= '0;
      level_pending <= '0;
    end else begin
      event_pending <= event_pending + 2'(shadow_event_request)
                     - 2'(chunk_return_valid && !chunk_return_live);
      level_pending <= level_pending + 3'(shadow_level_request)
                     - 3'(level_return_valid && !level_return_live);
    end
  end

  // Decide the parts of the first move once the header is in, so that the
  // move and pause registers see only flags.
  logic shadow_horizon_reached, shadow_band_end, shadow_ends_ordered;

  always_ff @(posedge clk)
    if (shadow_state == SHADOW_SETUP) begin
      shadow_horizon_reached <= shadow_a + 11'sd1 >= signed'({1'b0, shadow_horizon});
      shadow_band_end        <= shadow_b >= 11'(LEVELS - W);
      shadow_ends_ordered    <= shadow_last_cell < shadow_first_cell;
    end

  // first move of the shadow
  always_ff @(posedge clk)
    if (shadow_state == SHADOW_MOVE) begin
      logic reference_move;
      reference_move = !shadow_band_end && shadow_ends_ordered;
      shadow_move  <= reference_move;
      shadow_pause <= !reference_move && shadow_horizon_reached;
    end

  // aligned shadow windows in array order
  logic [(W+2)*9-1:0]  load_events;
  logic [(W+2)*11-1:0] load_references;
  for (genvar j = 0; j < W + 2; j++) begin : load_windows
    assign load_events[j*9 +: 9]      = shadow_events[W + 1 - j];
    assign load_references[j*11 +: 11] = shadow_levels[j];
  end

  // ---------------------------------------------------------------------
  // running job and array
  // ---------------------------------------------------------------------

  context_t [1:0]      contexts;
  logic                run_valid, run_id;
  logic                retire_valid, retire_id;
  logic                next_id;
  logic                load_next, load_q;
  logic                kill;
  logic                run, move, last_move, gate_enable, gated_clk;
  logic [W*CB-1:0]     band, previous;
  logic signed [10:0]  a, b;
  logic                move_out;

  // Each of the three views below reads only some fields of a context.
  /* verilator lint_off UNUSEDSIGNAL */
  context_t            running, exit_context, retiring;
  /* verilator lint_on UNUSEDSIGNAL */

  assign running = contexts[run_id];

  // Decide a load one cycle ahead from registered state only, so that the
  // load select never waits on the move comparator.
  assign move_out  = run_valid && !run && !retire_valid && !load_q;
  assign load_next = shadow_state == SHADOW_READY && !load_q
                  && (!run_valid || move_out);
  assign load_now  = load_q;

  logic horizon_event, horizon_reference, end_event, end_reference;
  assign horizon_event     = a + 11'sd2 >= signed'({1'b0, running.horizon});
  assign horizon_reference = a + 11'sd1 >= signed'({1'b0, running.horizon});
  assign end_event         = b >= 11'(LEVELS - W);
  assign end_reference     = b + 11'sd1 >= 11'(LEVELS - W);

  logic [8:0]  event_head;
  logic [10:0] reference_head;

  // bands of the loaded state, position k's costs side by side in the slot
  logic [W*CB-1:0] load_band, load_previous;
  for (genvar k = 0; k < W; k++) begin : load_positions
    assign load_band[k*CB +: CB]     = load_chain[2*k*CB +: CB];
    assign load_previous[k*CB +: CB] = load_chain[(2*k + 1)*CB +: CB];
  end

  clock_gate array_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clk_out     (gated_clk)
  );

  align_array #(.BAND_WIDTH(W)) array (
    .clk               (clk),
    .gated_clk         (gated_clk),
    .rst_n             (rst_n),
    .load_next         (load_next),
    .kill              (kill),
    .horizon_event     (horizon_event),
    .horizon_reference (horizon_reference),
    .end_event         (end_event),
    .end_reference     (end_reference),
    .load_band         (load_band),
    .load_previous     (load_previous),
    .load_last_move    (shadow_last_move),
    .load_move         (shadow_move),
    .load_pause        (shadow_pause),
    .load_events       (load_events),
    .load_references   (load_references),
    .event_head        (event_head),
    .reference_head    (reference_head),
    .run               (run),
    .move              (move),
    .last_move         (last_move),
    .gate_enable       (gate_enable),
    .band              (band),
    .previous          (previous)
  );

  always_ff @(posedge clk)
    if (!rst_n) load_q <= 1'b0;
    else        load_q <= load_next;

  // band origin
  always_ff @(posedge clk)
    if (load_q) begin
      a <= shadow_a;
      b <= shadow_b;
    end else if (run) begin
      a <= a + 11'(!move);
      b <= b + 11'(move);
    end

  // ---------------------------------------------------------------------
  // live windows: event and level rings behind the array
  // ---------------------------------------------------------------------

  logic [7:0]         event_head_offset;
  logic [5:0]         event_row_fetch;
  logic signed [10:0] level_head_index;
  logic signed [7:0]  level_row_fetch;
  logic signed [11:0] live_base;

  assign live_base = 12'(running.horizon) - 12'sd64 - 12'(HIST);

  // Hold the rows of the running job and of the shadow in two halves of
  // each ring and swap the halves at a load, instead of copying the shadow
  // rows, so that every ring column is a small RAM with one write port.
  // Returns of the running job that arrive with the load are dropped.
  logic       ring_half;
  logic       event_ring_write, level_ring_write;
  logic       event_ring_half, level_ring_half;
  logic [7:0] event_column[8];
  logic [9:0] level_column[8];

  always_ff @(posedge clk)
    if (!rst_n)     ring_half <= 1'b0;
    else if (load_q) ring_half <= !ring_half;

  assign event_ring_write = chunk_return_valid && !(chunk_return_live && load_q);
  assign event_ring_half  = chunk_return_live ? ring_half : !ring_half;
  assign level_ring_write = level_return_valid && !(level_return_live && load_q);
  assign level_ring_half  = level_return_live ? ring_half : !ring_half;

  for (genvar u = 0; u < 8; u++) begin : ring_columns
    logic [7:0] event_entries[8];
    logic [9:0] level_entries[8];

    always_ff @(posedge clk)
      if (event_ring_write)
        event_entries[{event_ring_half, chunk_return_row}] <= chunk_row[u*8 +: 8];

    always_ff @(posedge clk)
      if (level_ring_write)
        level_entries[{level_ring_half, level_return_row}] <= level_data[u*10 +: 10];

    assign event_column[u] = event_entries[{ring_half, event_head_offset[4:3]}];
    assign level_column[u] = level_entries[{ring_half, level_head_index[4:3]}];
  end

  assign event_head = {event_valid(12'(event_head_offset), live_base),
                       event_column[event_head_offset[2:0]]};
  assign reference_head = {level_valid(12'(level_head_index)),
                           level_column[level_head_index[2:0]]};

  assign live_event_request = run_valid && !load_q && event_row_fetch <= 6'(LAST_ROW)
                           && {event_row_fetch, 3'b000} <= 9'(event_head_offset) + 9'd24;
  assign live_level_request = run_valid && !load_q && level_row_fetch < 8'(REF_ROWS)
                           && (12'(level_row_fetch) <<< 3) <= 12'(level_head_index) + 12'sd24;

  always_ff @(posedge clk) begin
    if (load_q) begin
      event_head_offset <= event_head_start;
      event_row_fetch   <= event_row_last + 6'd1;
      level_head_index  <= level_head_start;
      level_row_fetch   <= level_row_last + 8'sd1;
    end else begin
      if (run && !move)  event_head_offset <= event_head_offset + 8'd1;
      if (run && move)   level_head_index  <= level_head_index + 11'sd1;
      if (live_event_request) event_row_fetch <= event_row_fetch + 6'd1;
      if (live_level_request) level_row_fetch <= level_row_fetch + 8'sd1;
    end
  end

  // chunk buffer
  logic       chunk_rd_en;
  logic [4:0] chunk_rd_row;
  logic [1:0] chunk_rd_slot;

  assign chunk_rd_en   = live_event_request || shadow_event_request;
  assign chunk_rd_row  = live_event_request ? event_row_fetch[4:0] : event_row_issue[4:0];
  assign chunk_rd_slot = live_event_request ? running.slot : shadow_slot;

  ram_1r1w #(.WIDTH(64), .DEPTH(128)) chunk_buffer (
    .wr_clk  (clk),
    .wr_en   (chunk_wr_en),
    .wr_addr (chunk_wr_addr),
    .wr_data (chunk_wr_data),
    .rd_clk  (clk),
    .rd_en   (chunk_rd_en),
    .rd_addr ({chunk_rd_slot, chunk_rd_row}),
    .rd_data (chunk_row)
  );

  // Drop live returns that are still in flight when a job is loaded,
  // because they belong to the windows of the job that left.
  always_ff @(posedge clk)
    if (!rst_n) begin
      chunk_return_valid <= 1'b0;
      store_return_valid <= '0;
    end else begin
      chunk_return_valid    <= chunk_rd_en;
      chunk_return_live     <= live_event_request;
      chunk_return_row      <= chunk_rd_row[1:0];
      chunk_return_relative <= 5'(event_row_issue - event_row_first);
      chunk_return_mask     <= event_issue_mask;
      store_return_valid[0] <= live_level_request || shadow_level_request;
      store_return_live[0]  <= live_level_request;
      store_return_row[0]   <= level_row[1:0];
      store_return_relative[0] <= level_issue_relative;
      store_return_mask[0]  <= level_issue_mask;
      for (int k = 1; k < LEVEL_RETURN; k++) begin
        store_return_valid[k]    <= store_return_valid[k-1] && !(store_return_live[k-1] && load_q);
        store_return_live[k]     <= store_return_live[k-1];
        store_return_row[k]      <= store_return_row[k-1];
        store_return_relative[k] <= store_return_relative[k-1];
        store_return_mask[k]     <= store_return_mask[k-1];
      end
    end

  // Drive the target store from registers and take its data into registers
  // beside the port, because the store is shared by both lanes and placed
  // apart from them.
  assign level_row = live_level_request ? level_row_fetch : level_issue_row;

  always_ff @(posedge clk)
    if (!rst_n) ref_rd_en <= 1'b0;
    else begin
      ref_rd_en   <= (live_level_request || shadow_level_request)
                  && level_row >= 0 && level_row < 8'(REF_ROWS);
      ref_rd_addr <= live_level_request ? {running.bank, running.target, level_row[5:0]}
                                        : {shadow_bank, shadow_target, level_row[5:0]};
    end

  always_ff @(posedge clk)
    level_data <= ref_rd_data;

  // ---------------------------------------------------------------------
  // band minimum, pass and stop
  // ---------------------------------------------------------------------

  logic signed [10:0] step_a, step_b;
  assign step_a = a + 11'(!move);
  assign step_b = b + 11'(move);

  // Read the threshold of a step from a register loaded with the step, and
  // test it a stage after the band minimum is complete.
  cost_t threshold_pass, threshold_bound;

  always_ff @(posedge clk)
    if (!rst_n) thr_rd_en <= 1'b0;
    else begin
      thr_rd_en   <= run;
      thr_rd_addr <= {running.bank, step_a[8:0]};
    end

  always_ff @(posedge clk) begin
    threshold_pass  <= thr_rd_data[11:0];
    threshold_bound <= thr_rd_data[23:12];
  end

  // stage 0, step made
  logic               stage0_valid, stage0_id, stage0_move;
  logic signed [10:0] stage0_a, stage0_b;

  always_ff @(posedge clk)
    if (!rst_n) stage0_valid <= 1'b0;
    else begin
      stage0_valid <= run;
      stage0_id    <= run_id;
      stage0_move  <= move;
      stage0_a     <= step_a;
      stage0_b     <= step_b;
    end

  // Reduce the band four to one per stage, two compare levels each, and
  // test the threshold against the last four partial minima.
  localparam int QUADS  = (W + 3) / 4;
  localparam int PAIRS  = (QUADS + 3) / 4;

  function automatic cost_t min2(input cost_t w0, input cost_t w1);
    return (w1 < w0) ? w1 : w0;
  endfunction

  function automatic cost_t min4(input cost_t w0, input cost_t w1, input cost_t w2, input cost_t w3);
    cost_t low0, low1;
    low0 = (w1 < w0) ? w1 : w0;
    low1 = (w3 < w2) ? w3 : w2;
    return (low1 < low0) ? low1 : low0;
  endfunction

  // stage 1, minima of four cells
  logic               stage1_valid, stage1_id, stage1_move;
  logic signed [10:0] stage1_a, stage1_b;
  cost_t              quad_minimum[QUADS];

  always_ff @(posedge clk)
    if (!rst_n) stage1_valid <= 1'b0;
    else begin
      stage1_valid <= stage0_valid;
      stage1_id    <= stage0_id;
      stage1_move  <= stage0_move;
      stage1_a     <= stage0_a;
      stage1_b     <= stage0_b;
      for (int q = 0; q < QUADS; q++) begin
        cost_t cells[4];
        for (int k = 0; k < 4; k++)
          cells[k] = (4*q + k < W) ? band[(4*q + k)*CB +: CB] : INF_COST;
        quad_minimum[q] <= min4(cells[0], cells[1], cells[2], cells[3]);
      end
    end

  // stage 2, minima of up to sixteen cells
  logic               stage2_valid, stage2_id, stage2_move;
  logic signed [10:0] stage2_a, stage2_b;
  cost_t              part_minimum[4];

  always_ff @(posedge clk)
    if (!rst_n) stage2_valid <= 1'b0;
    else begin
      stage2_valid      <= stage1_valid;
      stage2_id         <= stage1_id;
      stage2_move       <= stage1_move;
      stage2_a          <= stage1_a;
      stage2_b          <= stage1_b;
      for (int g = 0; g < 4; g++) begin
        cost_t quads[8];
        for (int q = 0; q < 8; q++)
          quads[q] = (q < PAIRS && g * PAIRS + q < QUADS) ? quad_minimum[g * PAIRS + q] : INF_COST;
        if (PAIRS <= 4) part_minimum[g] <= min4(quads[0], quads[1], quads[2], quads[3]);
        else            part_minimum[g] <= min2(min4(quads[0], quads[1], quads[2], quads[3]),
                                                min4(quads[4], quads[5], quads[6], quads[7]));
      end
    end

  // stage 3, band minimum
  logic               stage3_valid, stage3_id, stage3_move;
  logic signed [10:0] stage3_a, stage3_b;
  cost_t              stage3_minimum;

  always_ff @(posedge clk)
    if (!rst_n) stage3_valid <= 1'b0;
    else begin
      stage3_valid   <= stage2_valid;
      stage3_id      <= stage2_id;
      stage3_move    <= stage2_move;
      stage3_a       <= stage2_a;
      stage3_b       <= stage2_b;
      stage3_minimum <= min4(part_minimum[0], part_minimum[1], part_minimum[2], part_minimum[3]);
    end

  // stage 4, band minimum against the threshold table
  logic               stage4_valid, stage4_id, stage4_move, stage4_pass, stage4_stop;
  logic signed [10:0] stage4_a, stage4_b;
  cost_t              stage4_minimum;

  always_ff @(posedge clk)
    if (!rst_n) stage4_valid <= 1'b0;
    else begin
      logic below_pass;
      below_pass = stage3_minimum < threshold_pass;
      stage4_valid   <= stage3_valid;
      stage4_id      <= stage3_id;
      stage4_move    <= stage3_move;
      stage4_a       <= stage3_a;
      stage4_b       <= stage3_b;
      stage4_minimum <= stage3_minimum;
      stage4_pass    <= below_pass;
      stage4_stop    <= !below_pass && stage3_minimum > threshold_bound;
    end

  // step results
  logic     exit_live;
  logic     exit_end;
  assign exit_context = contexts[stage4_id];
  assign exit_live    = stage4_valid && !exit_context.resolved;
  assign exit_end     = exit_live && (stage4_pass || stage4_stop);
  assign kill         = exit_end && run_valid && run_id == stage4_id && run;

  always_ff @(posedge clk)
    if (!rst_n) trace_valid <= 1'b0;
    else begin
      trace_valid <= exit_live && exit_context.trace;
      trace_addr  <= {exit_context.target, 10'(stage4_a + stage4_b)};
      trace_data  <= {stage4_pass ? 3'd1 : stage4_stop ? 3'd2 : 3'd0,
                      stage4_minimum, stage4_move, stage4_b[9:0], stage4_a[9:0]};
      trace_generation <= exit_context.generation;
    end

  // ---------------------------------------------------------------------
  // job contexts, retirement, state store and outcome
  // ---------------------------------------------------------------------

  logic retire_pending;
  logic store_active, store_done;
  logic [4:0] store_beat;
  logic outcome_q;

  assign retire_pending = (stage0_valid && stage0_id == retire_id)
                       || (stage1_valid && stage1_id == retire_id)
                       || (stage2_valid && stage2_id == retire_id)
                       || (stage3_valid && stage3_id == retire_id)
                       || (stage4_valid && stage4_id == retire_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid    <= 1'b0;
      run_id       <= 1'b0;
      retire_valid <= 1'b0;
      retire_id    <= 1'b0;
      next_id      <= 1'b0;
    end else begin
      // hand an ended job to retirement
      if (move_out) begin
        run_valid    <= 1'b0;
        retire_valid <= 1'b1;
        retire_id    <= run_id;
      end

      // start the next job
      if (load_q) begin
        run_valid <= 1'b1;
        run_id    <= next_id;
        next_id   <= !next_id;
      end

      if (outcome_q && outcome_ready) retire_valid <= 1'b0;
    end
  end

  // record step results and new jobs
  for (genvar i = 0; i < 2; i++) begin : context_update
    always_ff @(posedge clk)
      if (!rst_n) contexts[i].resolved <= 1'b0;
      else if (load_q && next_id == 1'(i)) begin
        contexts[i].tag          <= shadow_tag;
        contexts[i].horizon      <= shadow_horizon;
        contexts[i].bank         <= shadow_bank;
        contexts[i].target       <= shadow_target;
        contexts[i].slot         <= shadow_slot;
        contexts[i].trace        <= shadow_trace;
        contexts[i].generation   <= shadow_generation;
        contexts[i].resolved     <= 1'b0;
        contexts[i].status       <= JOB_PAUSED;
        contexts[i].count        <= shadow_horizon;
        contexts[i].cost         <= shadow_cost;
        contexts[i].last_minimum <= shadow_cost;
      end else if (exit_live && stage4_id == 1'(i)) begin
        contexts[i].last_minimum <= stage4_minimum;
        if (stage4_pass || stage4_stop) begin
          contexts[i].resolved <= 1'b1;
          if (stage4_pass) contexts[i].status <= JOB_PASSED;
          else             contexts[i].status <= JOB_STOPPED;
          contexts[i].count    <= 10'(stage4_a + 11'sd1);
          contexts[i].cost     <= stage4_minimum;
        end
      end
  end

  // Load the store chain at the switch, each beat register from its own
  // beat of the ended band, then shift it toward position 0, which drives
  // the port, one beat a cycle. The chain runs on the ungated clock, so an
  // idle lane still drains its last store.
  localparam int HEADER = 2 * W * CB - (BEATS - 1) * 128;
  if (HEADER < 0 || HEADER + 64 > 128) begin : header_split
    $error("align_lane: the state header must lie in the last state beat");
  end

  logic [BEATS*128-1:0] store_image;
  logic [127:0]         store_chain[BEATS];
  logic [127:0]         store_header;
  logic                 store_shift;
  logic [9:0]           retiring_horizon;
  cost_t                retiring_minimum;

  assign retiring         = contexts[retire_id];
  assign retiring_horizon = retiring.horizon;
  assign retiring_minimum = retiring.last_minimum;

  always_comb begin
    store_image = '0;
    for (int k = 0; k < W; k++) begin
      store_image[2*k*CB +: CB]       = band[k*CB +: CB];
      store_image[(2*k + 1)*CB +: CB] = previous[k*CB +: CB];
    end
    store_image[2*W*CB +: 10]     = a[9:0];
    store_image[2*W*CB + 10 +: 10] = b[9:0];
    store_image[2*W*CB + 20]      = last_move;
    store_image[2*W*CB + 21 +: 2] = 2'(JOB_PAUSED);
  end

  // The exit stages can still change the retiring horizon and minimum
  // while the first beat waits, so they enter the header beat on its first
  // shift, which comes only after the last step has left the stages.
  always_comb begin
    store_header = store_chain[BEATS-1];
    store_header[HEADER + 23 +: 10] = retiring_horizon;
    store_header[HEADER + 33 +: 12] = retiring_minimum;
  end

  // Offer the store from registers a cycle after it may start, so that the
  // chain's enable does not wait on the retiring context's select. The
  // retiring job cannot change meanwhile, because the next switch needs the
  // retirement to end.
  logic        store_valid, store_valid_next, store_last;
  logic [15:0] store_tag;

  // Pass the beats to the port through a two-entry buffer, so that the
  // chain shifts on the lane's own registers and the scheduler's ready
  // reaches only the buffer and its count.
  logic [1:0]   skid_count, skid_count_next;
  logic [127:0] skid_data[2];
  logic         skid_last[2];
  logic         skid_pop;

  assign store_valid_next = rst_n && !move_out && !(store_shift && store_last)
                         && retire_valid && !retire_pending && !retiring.resolved && !store_done;

  always_ff @(posedge clk)
    store_valid <= store_valid_next;

  assign store_shift     = store_active && skid_count != 2'd2;
  assign skid_pop        = skid_count != 2'd0 && state_store_ready;
  assign skid_count_next = skid_count + 2'(store_shift) - 2'(skid_pop);

  always_ff @(posedge clk)
    if (!rst_n) skid_count <= '0;
    else        skid_count <= skid_count_next;

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
    end
    if (store_shift) begin
      if (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)) begin
        skid_data[0] <= store_chain[0];
        skid_last[0] <= store_last;
      end else begin
        skid_data[1] <= store_chain[0];
        skid_last[1] <= store_last;
      end
    end
  end

  // Give every beat register its own load select and its own copy of the
  // store's valid, each in a process of its own, because Yosys merges the
  // bits of one register. The chain loads a cycle after the switch. That
  // is safe because the array, the origin and the last move hold until the
  // next job has been loaded, and the switch clears the store's valid, which
  // rises no earlier than the cycle after the chain has loaded.
  logic [BEATS-1:0] store_load, store_valid_copy, store_room_copy;

  for (genvar beat = 0; beat < BEATS; beat++) begin : store_beats
    logic [127:0] shifted;
    logic         shift;
    if (beat == BEATS - 1) begin : hold
      assign shifted = store_chain[beat];
    end else if (beat == BEATS - 2) begin : header
      assign shifted = store_header;
    end else begin : next
      assign shifted = store_chain[beat + 1];
    end

    (* keep *) always_ff @(posedge clk) begin
      store_load[beat]       <= rst_n && move_out;
      store_valid_copy[beat] <= store_valid_next;
      store_room_copy[beat]  <= !rst_n || skid_count_next != 2'd2;
    end

    assign shift = store_valid_copy[beat] && store_room_copy[beat];

    always_ff @(posedge clk)
      if (store_load[beat]) store_chain[beat] <= store_image[beat*128 +: 128];
      else if (shift)       store_chain[beat] <= shifted;
  end

  always_ff @(posedge clk)
    store_tag <= retiring.tag;

  assign store_active      = store_valid;
  assign state_store_valid = skid_count != 2'd0;
  assign state_store_data  = skid_data[0];
  assign state_store_last  = skid_last[0];
  assign state_store_tag   = store_tag;

  always_ff @(posedge clk)
    if (!rst_n || move_out) begin
      store_beat <= '0;
      store_last <= BEATS == 1;
      store_done <= 1'b0;
    end else if (store_shift) begin
      store_beat <= store_beat + 5'd1;
      store_last <= store_beat + 5'd2 == 5'(BEATS);
      if (store_last) store_done <= 1'b1;
    end

  // Hold back the outcome of a paused job until its last state beat is
  // taken, so that a later load of the same slot always follows the store.
  always_ff @(posedge clk)
    if (!rst_n) outcome_q <= 1'b0;
    else if (outcome_q) outcome_q <= !outcome_ready;
    else outcome_q <= retire_valid && !retire_pending && (retiring.resolved || (store_done && skid_count == 2'd0));

  // Register the outcome as it is offered. The retiring context is final
  // by then, because no step of its job is left in the exit stages.
  always_ff @(posedge clk)
    if (!outcome_q) begin
      outcome_tag    <= retiring.tag;
      outcome_status <= retiring.status;
      outcome_count  <= retiring.count;
      outcome_cost   <= retiring.resolved ? retiring.cost : retiring.last_minimum;
    end

  assign outcome_valid = outcome_q;

  assign busy = shadow_state != SHADOW_FREE || run_valid || retire_valid;

endmodule
