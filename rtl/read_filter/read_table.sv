// Per-read table and decision unit
module read_table
  import rf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // events from the normalizer
  input  logic         ev_valid,
  output logic         ev_ready,
  input  event_kind_t  ev_kind,
  input  logic [10:0]  ev_channel,
  input  logic [7:0]   ev_level,

  // events to the event queue
  output logic         store_valid,
  input  logic         store_ready,
  output logic [10:0]  store_channel,
  output logic         store_entry,
  output logic [15:0]  store_read,
  output logic [8:0]   store_index,
  output logic [15:0]  store_record,

  // chunk requests from the scheduler
  input  logic         chunk_req_valid,
  output logic         chunk_req_ready,
  input  logic [10:0]  chunk_req_channel,
  input  logic         chunk_req_entry,
  input  logic [15:0]  chunk_req_read,
  input  logic [2:0]   chunk_req_index,
  input  logic         chunk_req_late,
  output logic         chunk_rsp_valid,
  output logic         chunk_rsp_go,
  output logic         chunk_rsp_bank,
  output logic [15:0]  chunk_rsp_live,
  output logic         chunk_rsp_trace,
  output logic [7:0]   chunk_rsp_generation,

  // job outcomes
  input  logic         outcome_valid,
  output logic         outcome_ready,
  input  logic [10:0]  outcome_channel,
  input  logic         outcome_entry,
  input  logic [15:0]  outcome_read,
  input  logic [3:0]   outcome_target,
  input  job_status_t  outcome_status,
  input  logic [9:0]   outcome_count,
  input  logic [11:0]  outcome_cost,
  input  logic         outcome_last,

  // chunks dropped by the event queue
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
  input  logic [7:0]   trace_arm_generation,
  input  logic [15:0]  target_mask_0,
  input  logic [15:0]  target_mask_1,
  input  logic         link_lost,
  input  logic         mem_up,

  output logic         active_bank,
  output logic [1:0]   bank_bound,
  output logic         trace_armed,
  output logic         trace_done,

  // match action from the channel settings, one cycle after the channel
  output logic [10:0]  match_rd_channel,
  input  logic         match_rd_action,

  // decision records and ejects
  output logic         record_valid,
  input  logic         record_ready,
  output logic [127:0] record_data,
  output logic         eject_valid,
  input  logic         eject_ready,
  output logic [10:0]  eject_channel,
  output logic [15:0]  eject_read,

  // microseconds since the core reset, for the chunk stamps
  output logic [23:0]  time_now,

  // counter pulses
  output logic         read_started,
  output logic         decision_made,
  output logic         overrun,
  output logic         late_read
);

  localparam int ENTRIES      = 2 * CHANNELS;
  localparam int RECORD_DEPTH = 4;
  localparam int STORE_DEPTH  = 4;
  localparam int DISABLE_DEPTH = 4;

  // entry and channel words
  typedef enum logic [2:0] {
    ST_FREE      = 3'd0,
    ST_OPEN      = 3'd1,
    ST_ENDED     = 3'd2,
    ST_TIMED_OUT = 3'd3,
    ST_RESOLVED  = 3'd4
  } entry_state_t;

  typedef struct packed {
    entry_state_t state;
    logic [15:0]  read;
    logic         bank;
    logic [9:0]   events;
    logic [15:0]  live;
    logic [3:0]   queued;
    logic         best_valid;
    logic         best_pass;
    logic [3:0]   best_target;
    logic [9:0]   best_count;
    logic [11:0]  best_cost;
    logic [3:0]   stop_target;
    logic [9:0]   stop_count;
    logic [11:0]  stop_cost;
  } entry_t;

  typedef struct packed {
    logic [15:0] read;
    logic        open_valid;
    logic        open_entry;
    logic [1:0]  held;
  } channel_t;

  typedef enum logic [3:0] {
    OP_INIT    = 4'd0,
    OP_START   = 4'd1,
    OP_EVENT   = 4'd2,
    OP_END     = 4'd3,
    OP_DISABLE = 4'd4,
    OP_LINK    = 4'd5,
    OP_MEM     = 4'd6,
    OP_CHUNK   = 4'd7,
    OP_OUTCOME = 4'd8,
    OP_OVERRUN = 4'd9,
    OP_ABORT   = 4'd10
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic [10:0] channel;
    logic        entry;
    logic [15:0] read;
    logic        flag;
    logic [7:0]  level;
    logic [3:0]  target;
    job_status_t status;
    logic [9:0]  count;
    logic [11:0] cost;
  } op_t;

  localparam int ENTRY_BITS   = $bits(entry_t);
  localparam int CHANNEL_BITS_WORD = $bits(channel_t);

  // -------------------------------------------------------------------------
  // Pipeline on the entry RAM (4,096 words) and the channel RAM (2,048 words)
  //
  //   admit  arbiter picks one request, channel RAM read
  //   C      channel word, entry chosen (open entry, free entry or given),
  //          entry RAM read
  //   R      entry word registered, match action read
  //   E      entry word updated, both RAMs written, record, store, response
  //
  // The entry word reaches E from a register, so the block RAM output is not
  // part of the read-modify-write loop in E.
  // Stall: an op that chooses its entry from the channel word (start, event,
  // end, abort end) waits in C while R or E holds an op of the same channel,
  // because either may move the open entry or free one. The channel RAM is
  // read again on every cycle of the stall.
  // Bypass: the last channel write is forwarded into C and the last entry
  // write into R, which covers the write made in the cycle of each RAM read.
  // The write that E makes while an op moves into R or E is forwarded into
  // that op's channel and entry registers. An op therefore sees the writes of
  // every op granted before it.
  // A link loss or memory reset sweeps all 4,096 entries ahead of every other
  // request. A host disable goes ahead of events (two cycles, one per entry),
  // so no event that arrives after it is applied before it. Events and other
  // requests alternate when both wait, so an outcome, overrun or chunk request
  // holds an event back for one cycle.
  // -------------------------------------------------------------------------

  // credits for the output queues
  logic [2:0] record_count;
  logic       record_staged;
  logic [2:0] store_count;
  logic       record_room;
  logic       store_room;

  // pipeline registers
  logic      c_valid, r_valid, e_valid;
  op_t       c_op, r_op;
  // E uses the entry chosen in C, so the entry field of e_op is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  op_t       e_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic      c_entry, r_entry, e_entry;
  logic      c_has_entry, r_has_entry, e_has_entry;
  channel_t  c_channel, r_channel, e_channel;
  entry_t    r_word, e_word;
  logic      stall_c;
  logic      advance_c;
  logic      pipe_free;

  // sweeps
  typedef enum logic [1:0] {
    SWEEP_INIT = 2'd0,
    SWEEP_MEM  = 2'd1,
    SWEEP_LINK = 2'd2
  } sweep_kind_t;

  logic        sweep_active;
  sweep_kind_t sweep_kind;
  logic [11:0] sweep_index;
  logic        mem_pending;
  logic        link_pending;
  logic        mem_up_q;
  logic        mem_fall;
  logic        initializing;
  logic        epoch_pending;

  // host disables, two ops each
  logic [10:0] disable_queue [DISABLE_DEPTH];
  logic [1:0]  disable_head, disable_tail;
  logic [2:0]  disable_count;
  logic        disable_half;
  logic        disable_push;

  // the segmenter holds a disable until the queue has room
  assign host_disable_ready = disable_count != 3'(DISABLE_DEPTH);
  assign disable_push       = host_disable_valid && host_disable_ready;

  // arbiter
  logic take_any;
  logic chunk_wanted;
  logic want_event, want_other;
  logic pick_event;
  logic pick_sweep, pick_disable, pick_overrun, pick_outcome, pick_chunk, pick_any;
  logic grant_sweep, grant_disable, grant_overrun, grant_outcome, grant_chunk, grant_event;
  logic last_was_event;
  logic admit;
  op_t  admit_op;

  function automatic logic is_event_op(op_kind_t kind);
    return kind == OP_START || kind == OP_EVENT || kind == OP_END || kind == OP_ABORT;
  endfunction

  assign record_room = 4'(record_count) + 4'(record_staged) + 4'(c_valid) + 4'(r_valid)
                       + 4'(e_valid) + 4'(epoch_pending) < 4'(RECORD_DEPTH);
  assign store_room  = 4'(store_count) + 4'(c_valid && c_op.kind == OP_EVENT)
                       + 4'(r_valid && r_op.kind == OP_EVENT)
                       + 4'(e_valid && e_op.kind == OP_EVENT) < 4'(STORE_DEPTH);

  assign mem_fall     = mem_up_q && !mem_up;
  assign initializing = sweep_active && sweep_kind == SWEEP_INIT;
  assign stall_c   = c_valid && is_event_op(c_op.kind)
                     && ((r_valid && r_op.channel == c_op.channel) || (e_valid && e_op.channel == c_op.channel));
  assign advance_c = c_valid && !stall_c;
  assign pipe_free = !c_valid || !stall_c;
  assign take_any  = rst_n && pipe_free && record_room;

  // A sweep that is due holds back every other request, so nothing is admitted
  // between two sweeps. A reset or link loss during the first sweep after reset
  // needs no sweep of its own.
  logic sweep_due;

  assign sweep_due = sweep_active || mem_pending || link_pending;

  // The scheduler drives its chunk request from a register and drops it a
  // cycle after the memory side goes down, so ignore it while mem_up is low.
  assign chunk_wanted = chunk_req_valid && mem_up;

  // Pick the request first and qualify it with take_any last, so that the op
  // and the channel RAM address do not wait for the pipeline and credit terms.
  always_comb begin
    want_event = ev_valid && store_room;
    want_other = disable_count != 0 || overrun_valid || outcome_valid || chunk_wanted;
    pick_event = want_event && (!want_other || !last_was_event) && disable_count == 0;

    pick_sweep   = sweep_active;
    pick_disable = !sweep_due && !pick_event && disable_count != 0;
    pick_overrun = !sweep_due && !pick_event && disable_count == 0 && overrun_valid;
    pick_outcome = !sweep_due && !pick_event && disable_count == 0 && !overrun_valid && outcome_valid;
    pick_chunk   = !sweep_due && !pick_event && disable_count == 0 && !overrun_valid && !outcome_valid
                   && chunk_wanted;
    pick_any     = pick_sweep || (!sweep_due && pick_event) || pick_disable || pick_overrun
                   || pick_outcome || pick_chunk;

    grant_sweep   = take_any && pick_sweep;
    grant_event   = take_any && !sweep_due && pick_event;
    grant_disable = take_any && pick_disable;
    grant_overrun = take_any && pick_overrun;
    grant_outcome = take_any && pick_outcome;
    grant_chunk   = take_any && pick_chunk;
    admit         = take_any && pick_any;
  end

  assign ev_ready        = grant_event;
  assign overrun_ready   = grant_overrun;
  assign outcome_ready   = grant_outcome;
  assign chunk_req_ready = grant_chunk;

  // build the picked op, which enters C only when it is granted
  always_comb begin
    admit_op = '0;
    if (pick_sweep) begin
      case (sweep_kind)
        SWEEP_INIT: admit_op.kind = OP_INIT;
        SWEEP_MEM:  admit_op.kind = OP_MEM;
        default:    admit_op.kind = OP_LINK;
      endcase
      admit_op.channel = sweep_index[11:1];
      admit_op.entry   = sweep_index[0];
    end else if (!sweep_due && pick_event) begin
      // an end with a reason in its level field is an abort from the segmenter
      case (ev_kind)
        EV_START: admit_op.kind = OP_START;
        EV_EVENT: admit_op.kind = OP_EVENT;
        default:  admit_op.kind = op_kind_t'(ev_level != 8'd0 ? OP_ABORT : OP_END);
      endcase
      admit_op.channel = ev_channel;
      admit_op.flag    = ev_kind == EV_TIMEOUT;
      admit_op.level   = ev_level;
    end else if (pick_disable) begin
      admit_op.kind    = OP_DISABLE;
      admit_op.channel = disable_queue[disable_head];
      admit_op.entry   = disable_half;
    end else if (pick_overrun) begin
      admit_op.kind    = OP_OVERRUN;
      admit_op.channel = overrun_channel;
      admit_op.entry   = overrun_entry;
      admit_op.read    = overrun_read;
    end else if (pick_outcome) begin
      admit_op.kind    = OP_OUTCOME;
      admit_op.channel = outcome_channel;
      admit_op.entry   = outcome_entry;
      admit_op.read    = outcome_read;
      admit_op.flag    = outcome_last;
      admit_op.target  = outcome_target;
      admit_op.status  = outcome_status;
      admit_op.count   = outcome_count;
      admit_op.cost    = outcome_cost;
    end else if (pick_chunk) begin
      admit_op.kind    = OP_CHUNK;
      admit_op.channel = chunk_req_channel;
      admit_op.entry   = chunk_req_entry;
      admit_op.read    = chunk_req_read;
      admit_op.flag    = chunk_req_late;
    end
  end

  // chunk order is kept by the scheduler, the index is not needed here
  logic unused_index;
  assign unused_index = ^chunk_req_index;

  // sweep, disable queue and arbiter state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active   <= 1'b1;
      sweep_kind     <= SWEEP_INIT;
      sweep_index    <= '0;
      mem_pending    <= 1'b0;
      link_pending   <= 1'b0;
      mem_up_q       <= 1'b0;
      disable_head   <= '0;
      disable_tail   <= '0;
      disable_count  <= '0;
      disable_half   <= 1'b0;
      last_was_event <= 1'b0;
    end else begin
      mem_up_q <= mem_up;

      // start a sweep when the last one is done
      if (grant_sweep) begin
        sweep_index <= sweep_index + 12'd1;
        if (sweep_index == 12'(ENTRIES - 1)) sweep_active <= 1'b0;
      end else if (!sweep_active && (mem_pending || link_pending)) begin
        sweep_active <= 1'b1;
        sweep_kind   <= sweep_kind_t'(mem_pending ? SWEEP_MEM : SWEEP_LINK);
        sweep_index  <= '0;
      end
      mem_pending  <= (mem_fall && !initializing)
                      || (mem_pending && !(!sweep_active && !grant_sweep));
      link_pending <= (link_lost && !initializing)
                      || (link_pending && !(!sweep_active && !grant_sweep && !mem_pending));

      // queue disables, one op per entry
      if (disable_push) begin
        disable_queue[disable_tail] <= host_disable_channel;
        disable_tail <= disable_tail + 2'd1;
      end
      if (grant_disable) begin
        disable_half <= !disable_half;
        if (disable_half) disable_head <= disable_head + 2'd1;
      end
      disable_count <= disable_count
                       + 3'(disable_push)
                       - 3'(grant_disable && disable_half);

      if (admit) last_was_event <= grant_event;
    end
  end

  // -------------------------------------------------------------------------
  // RAMs and write history
  // -------------------------------------------------------------------------
  logic [CHANNEL_BITS_WORD-1:0] channel_rd_data;
  logic [ENTRY_BITS-1:0]        entry_rd_data;
  logic                         channel_write, entry_write;
  channel_t                     channel_next;
  entry_t                       entry_next;
  logic [11:0]                  e_index;

  assign e_index = {e_op.channel, e_entry};

  ram_1r1w #(.WIDTH(CHANNEL_BITS_WORD), .DEPTH(CHANNELS)) u_channels (
    .wr_clk  (clk),
    .wr_en   (e_valid && channel_write),
    .wr_addr (e_op.channel),
    .wr_data (channel_next),
    .rd_clk  (clk),
    .rd_en   (admit || stall_c),
    .rd_addr (stall_c ? c_op.channel : admit_op.channel),
    .rd_data (channel_rd_data)
  );

  ram_1r1w #(.WIDTH(ENTRY_BITS), .DEPTH(ENTRIES)) u_entries (
    .wr_clk  (clk),
    .wr_en   (e_valid && entry_write),
    .wr_addr (e_index),
    .wr_data (entry_next),
    .rd_clk  (clk),
    .rd_en   (advance_c),
    .rd_addr ({c_op.channel, c_entry}),
    .rd_data (entry_rd_data)
  );

  logic        channel_hist_valid;
  logic [10:0] channel_hist_addr;
  channel_t    channel_hist_data;
  logic        entry_hist_valid;
  logic [11:0] entry_hist_addr;
  entry_t      entry_hist_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_hist_valid <= 1'b0;
      entry_hist_valid   <= 1'b0;
    end else begin
      if (e_valid && channel_write) channel_hist_valid <= 1'b1;
      if (e_valid && entry_write)   entry_hist_valid   <= 1'b1;
    end
    if (e_valid && channel_write) begin
      channel_hist_addr <= e_op.channel;
      channel_hist_data <= channel_next;
    end
    if (e_valid && entry_write) begin
      entry_hist_addr <= e_index;
      entry_hist_data <= entry_next;
    end
  end

  // -------------------------------------------------------------------------
  // Stage C
  // -------------------------------------------------------------------------
  always_comb begin
    c_channel = channel_t'(channel_rd_data);
    if (channel_hist_valid && channel_hist_addr == c_op.channel) c_channel = channel_hist_data;

    // take the lowest free entry at a start, the open entry for an event
    case (c_op.kind)
      OP_START: begin
        c_entry     = c_channel.held[0];
        c_has_entry = !(c_channel.held[0] && c_channel.held[1]);
      end
      OP_EVENT, OP_END, OP_ABORT: begin
        c_entry     = c_channel.open_entry;
        c_has_entry = c_channel.open_valid;
      end
      default: begin
        c_entry     = c_op.entry;
        c_has_entry = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_op    <= '0;
    end else if (pipe_free) begin
      c_valid <= admit;
      if (admit) c_op <= admit_op;
    end
  end

  // -------------------------------------------------------------------------
  // Stage R
  // -------------------------------------------------------------------------
  logic [11:0] r_index;
  logic        c_channel_bypass, r_channel_bypass, r_entry_bypass;

  assign r_index = {r_op.channel, r_entry};

  always_comb begin
    r_word = entry_t'(entry_rd_data);
    if (entry_hist_valid && entry_hist_addr == r_index) r_word = entry_hist_data;
  end

  // take in the write that E makes as the op moves on
  assign c_channel_bypass = e_valid && channel_write && e_op.channel == c_op.channel;
  assign r_channel_bypass = e_valid && channel_write && e_op.channel == r_op.channel;
  assign r_entry_bypass   = e_valid && entry_write && e_index == r_index;

  assign match_rd_channel = r_op.channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      e_valid <= 1'b0;
      r_op    <= '0;
      e_op    <= '0;
    end else begin
      r_valid <= advance_c;
      if (advance_c) r_op <= c_op;
      e_valid <= r_valid;
      if (r_valid) e_op <= r_op;
    end
    if (advance_c) begin
      r_entry     <= c_entry;
      r_has_entry <= c_has_entry;
      r_channel   <= c_channel_bypass ? channel_next : c_channel;
    end
    if (r_valid) begin
      e_entry     <= r_entry;
      e_has_entry <= r_has_entry;
      e_channel   <= r_channel_bypass ? channel_next : r_channel;
      e_word      <= r_entry_bypass ? entry_next : r_word;
    end
  end

  // -------------------------------------------------------------------------
  // Stage E
  // -------------------------------------------------------------------------
  entry_t   entry_now;
  channel_t channel_now;

  assign entry_now   = e_word;
  assign channel_now = e_channel;

  // trace state
  typedef enum logic [1:0] {
    TRACE_IDLE    = 2'd0,
    TRACE_ARMED   = 2'd1,
    TRACE_CAPTURE = 2'd2,
    TRACE_DONE    = 2'd3
  } trace_state_t;

  trace_state_t trace_state;
  logic [10:0]  trace_channel;
  logic [11:0]  trace_entry;
  logic         arm_pending;
  logic [10:0]  arm_channel;
  logic [7:0]   arm_generation;
  logic [7:0]   trace_generation;

  // bank binding counts, one per held entry
  logic [12:0] bound_count [2];

  // outputs of stage E
  logic        resolve;
  decision_t   res_decision;
  reason_t     res_reason;
  logic [3:0]  res_target;
  logic        res_valid;
  logic [9:0]  res_count;
  logic [11:0] res_cost;
  logic        start_record;
  logic        record_push;
  logic [15:0] record_read;
  logic        record_bank;
  logic        eject_sent;
  logic        store_push;
  logic        rsp_valid, rsp_go;
  logic        free_entry;
  logic        bind_entry;
  logic        count_start, count_overrun, count_late;
  logic        trace_begin, trace_finish;

  logic        unresolved;
  logic        read_match;
  logic [3:0]  queued_after;
  logic [3:0]  chunks_aligned;
  logic [9:0]  horizon;
  logic        better;
  logic [1:0]  entry_bit;
  logic [15:0] target_bit;

  assign entry_bit  = 2'b01 << e_entry;
  assign target_bit = 16'd1 << e_op.target;

  always_comb begin
    entry_next    = entry_now;
    channel_next  = channel_now;
    entry_write   = 1'b0;
    channel_write = 1'b0;
    resolve       = 1'b0;
    res_decision  = DEC_UNDECIDED;
    res_reason    = REASON_END;
    res_target    = '0;
    res_valid     = 1'b0;
    res_count     = '0;
    res_cost      = 12'(INF);
    start_record  = 1'b0;
    store_push    = 1'b0;
    rsp_valid     = 1'b0;
    rsp_go        = 1'b0;
    free_entry    = 1'b0;
    bind_entry    = 1'b0;
    count_start   = 1'b0;
    count_overrun = 1'b0;
    count_late    = 1'b0;
    trace_begin   = 1'b0;
    trace_finish  = 1'b0;
    eject_valid   = 1'b0;
    better        = 1'b0;

    unresolved = entry_now.state == ST_OPEN || entry_now.state == ST_ENDED
                 || entry_now.state == ST_TIMED_OUT;
    read_match = entry_now.state != ST_FREE && entry_now.read == e_op.read;
    queued_after = entry_now.queued - 4'(entry_now.queued != 0);

    // chunks already retired, then the horizon after this one
    chunks_aligned = entry_now.events[9:6] - entry_now.queued;
    horizon        = {chunks_aligned + 4'd1, 6'd0};

    if (e_valid) begin
      case (e_op.kind)

        OP_INIT: begin
          entry_next    = '0;
          channel_next  = '0;
          entry_write   = 1'b1;
          channel_write = 1'b1;
        end

        OP_START: begin
          count_start           = 1'b1;
          channel_next.read       = channel_now.read + 16'd1;
          channel_next.open_valid = 1'b0;
          channel_write           = 1'b1;
          if (mem_up && e_has_entry) begin
            entry_next       = '0;
            entry_next.state = ST_OPEN;
            entry_next.read  = channel_next.read;
            entry_next.bank  = active_bank;
            entry_next.live  = active_bank ? target_mask_1 : target_mask_0;
            entry_write      = 1'b1;
            bind_entry       = 1'b1;
            channel_next.open_valid        = 1'b1;
            channel_next.open_entry        = e_entry;
            channel_next.held              = channel_now.held | entry_bit;
            trace_begin = trace_state == TRACE_ARMED && trace_channel == e_op.channel;
          end else begin
            // no entry: the read is refused with its own record
            start_record  = 1'b1;
            count_overrun = mem_up;
            res_reason    = reason_t'(mem_up ? REASON_OVERRUN : REASON_LOST);
          end
        end

        OP_EVENT: begin
          if (e_has_entry && entry_now.state == ST_OPEN && !entry_now.events[9] && mem_up) begin
            store_push        = 1'b1;
            entry_next.events = entry_now.events + 10'd1;
            entry_write       = 1'b1;
            if (entry_now.events[5:0] == 6'd63) begin
              entry_next.queued = entry_now.queued + 4'd1;
              if (entry_now.queued == 0) entry_next.best_valid = 1'b0;
            end
          end
        end

        OP_END: begin
          channel_next.open_valid = 1'b0;
          channel_write           = 1'b1;
          if (e_has_entry && entry_now.state == ST_OPEN) begin
            entry_next.state = entry_state_t'(e_op.flag ? ST_TIMED_OUT : ST_ENDED);
            entry_write      = 1'b1;
            if (entry_now.queued == 0) begin
              resolve    = 1'b1;
              free_entry = 1'b1;
              res_reason = reason_t'(e_op.flag ? REASON_TIMEOUT : REASON_END);
              res_count  = {entry_now.events[9:6], 6'd0};
              if (entry_now.best_valid) begin
                res_target = entry_now.best_target;
                res_valid  = 1'b1;
                res_cost   = entry_now.best_cost;
              end
            end
          end
        end

        // A start that was still on its way at a link loss or disable opens
        // its read after the sweep or the disable. The segmenter's abort end
        // follows it and gives the read the reason of the clearing.
        OP_ABORT: begin
          channel_next.open_valid = 1'b0;
          channel_write           = 1'b1;
          if (e_has_entry && entry_now.state == ST_OPEN) begin
            resolve    = 1'b1;
            res_reason = reason_t'({1'b0, e_op.level[2:0]});
            if (entry_now.queued == 0) free_entry = 1'b1;
          end
        end

        OP_DISABLE, OP_LINK, OP_MEM: begin
          if (e_op.kind != OP_MEM) begin
            channel_next.open_valid = 1'b0;
            channel_write           = 1'b1;
          end
          if (unresolved) begin
            resolve    = 1'b1;
            res_reason = reason_t'(e_op.kind == OP_DISABLE ? REASON_DISABLED : REASON_LOST);
          end
          if (e_op.kind == OP_MEM) begin
            entry_next.queued = '0;
            if (entry_now.state != ST_FREE) free_entry = 1'b1;
          end else if (resolve && entry_now.queued == 0) begin
            free_entry = 1'b1;
          end
        end

        // The late flag acts only where the answer would be go, so a chunk of
        // a read that already has its record never gives a second one.
        OP_CHUNK: begin
          rsp_valid = 1'b1;
          if (mem_up && read_match) begin
            if (unresolved && entry_now.live != 0 && !e_op.flag) begin
              rsp_go = 1'b1;
            end else begin
              entry_next.queued = queued_after;
              entry_write       = 1'b1;
              // undecided here for want of a live target, or late
              if (unresolved) begin
                resolve = 1'b1;
                if (entry_now.live == 0) begin
                  res_reason = REASON_STOP;
                end else begin
                  res_reason = REASON_LATE;
                  count_late = 1'b1;
                end
              end
              if (queued_after == 0) free_entry = 1'b1;
            end
          end
        end

        OP_OUTCOME: begin
          if (mem_up && read_match) begin
            entry_write = 1'b1;

            // fold the outcome into the running result
            if (unresolved && (entry_now.live & target_bit) != 0) begin
              case (e_op.status)
                JOB_PASSED: begin
                  entry_next.live = entry_now.live & ~target_bit;
                  better = !entry_now.best_valid || !entry_now.best_pass
                           || e_op.count < entry_now.best_count
                           || (e_op.count == entry_now.best_count && e_op.cost < entry_now.best_cost)
                           || (e_op.count == entry_now.best_count && e_op.cost == entry_now.best_cost
                               && e_op.target < entry_now.best_target);
                  if (better) begin
                    entry_next.best_valid  = 1'b1;
                    entry_next.best_pass   = 1'b1;
                    entry_next.best_target = e_op.target;
                    entry_next.best_count  = e_op.count;
                    entry_next.best_cost   = e_op.cost;
                  end
                end
                JOB_STOPPED: begin
                  entry_next.live = entry_now.live & ~target_bit;
                  better = entry_now.stop_count == 0
                           || e_op.count > entry_now.stop_count
                           || (e_op.count == entry_now.stop_count && e_op.cost < entry_now.stop_cost)
                           || (e_op.count == entry_now.stop_count && e_op.cost == entry_now.stop_cost
                               && e_op.target < entry_now.stop_target);
                  if (better) begin
                    entry_next.stop_target = e_op.target;
                    entry_next.stop_count  = e_op.count;
                    entry_next.stop_cost   = e_op.cost;
                  end
                end
                default: begin
                  better = !entry_now.best_valid
                           || (!entry_now.best_pass
                               && (e_op.cost < entry_now.best_cost
                                   || (e_op.cost == entry_now.best_cost
                                       && e_op.target < entry_now.best_target)));
                  if (better) begin
                    entry_next.best_valid  = 1'b1;
                    entry_next.best_pass   = 1'b0;
                    entry_next.best_target = e_op.target;
                    entry_next.best_count  = e_op.count;
                    entry_next.best_cost   = e_op.cost;
                  end
                end
              endcase
            end

            // retire the chunk and apply the decision rules
            if (e_op.flag) begin
              entry_next.queued = queued_after;
              if (unresolved) begin
                if (entry_next.best_valid && entry_next.best_pass) begin
                  resolve      = 1'b1;
                  res_decision = decision_t'(match_rd_action ? DEC_EJECT : DEC_KEEP);
                  res_reason   = REASON_PASS;
                  res_target   = entry_next.best_target;
                  res_valid    = 1'b1;
                  res_count    = entry_next.best_count;
                  res_cost     = entry_next.best_cost;
                end else if (entry_next.live == 0) begin
                  resolve      = 1'b1;
                  res_decision = decision_t'(match_rd_action ? DEC_KEEP : DEC_EJECT);
                  res_reason   = REASON_STOP;
                  res_target   = entry_next.stop_target;
                  res_valid    = 1'b1;
                  res_count    = entry_next.stop_count;
                  res_cost     = entry_next.stop_cost;
                end else if (horizon == 10'(MAX_EVENTS)
                             || (entry_now.state != ST_OPEN && queued_after == 0)) begin
                  resolve    = 1'b1;
                  res_reason = reason_t'(horizon == 10'(MAX_EVENTS) ? REASON_LIMIT
                               : entry_now.state == ST_TIMED_OUT ? REASON_TIMEOUT : REASON_END);
                  res_target = entry_next.best_target;
                  res_valid  = entry_next.best_valid;
                  res_count  = horizon;
                  res_cost   = entry_next.best_valid ? entry_next.best_cost : 12'(INF);
                end else if (queued_after != 0) begin
                  // the next chunk is already raised, start its result afresh
                  entry_next.best_valid = 1'b0;
                end
              end
              if ((resolve || !unresolved) && queued_after == 0) free_entry = 1'b1;
            end
          end
        end

        OP_OVERRUN: begin
          count_overrun = 1'b1;
          if (mem_up && read_match) begin
            entry_next.queued = queued_after;
            entry_write       = 1'b1;
            if (unresolved) begin
              resolve    = 1'b1;
              res_reason = REASON_OVERRUN;
            end
            if (queued_after == 0) free_entry = 1'b1;
          end
        end

        default: ;
      endcase

      // resolve the read, one record each
      if (resolve) begin
        entry_next.state = ST_RESOLVED;
        entry_write      = 1'b1;
        trace_finish     = trace_state == TRACE_CAPTURE && trace_entry == e_index;
        if (res_decision == DEC_EJECT && entry_now.state == ST_OPEN) eject_valid = 1'b1;
      end

      // release the entry and its bank
      if (free_entry) begin
        entry_next.state              = ST_FREE;
        entry_write                   = 1'b1;
        channel_next.held             = channel_next.held & ~entry_bit;
        channel_write                 = 1'b1;
        trace_finish                  = trace_finish
                                        || (trace_state == TRACE_CAPTURE && trace_entry == e_index);
      end

      if (start_record && trace_state == TRACE_ARMED && trace_channel == e_op.channel) trace_finish = 1'b1;
    end

    record_push = resolve || start_record;
    record_read = start_record ? channel_next.read : entry_now.read;
    record_bank = start_record ? active_bank : entry_now.bank;
    eject_sent  = eject_valid && eject_ready;
  end

  assign eject_channel = e_op.channel;
  assign eject_read    = entry_now.read;

  // -------------------------------------------------------------------------
  // Bank, trace and counters
  // -------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_bank    <= 1'b0;
      bound_count[0] <= '0;
      bound_count[1] <= '0;
    end else begin
      // a start in the cycle of a commit binds to the old bank
      if (commit_valid) active_bank <= commit_bank;
      for (int bank = 0; bank < 2; bank++)
        bound_count[bank] <= bound_count[bank]
                             + 13'(bind_entry && active_bank == 1'(bank))
                             - 13'(free_entry && entry_now.bank == 1'(bank) && e_valid);
    end
  end

  assign bank_bound = {bound_count[1] != 0, bound_count[0] != 0};

  // An arm waits while a traced read is still being captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_state      <= TRACE_IDLE;
      trace_channel    <= '0;
      trace_entry      <= '0;
      arm_pending      <= 1'b0;
      arm_channel      <= '0;
      arm_generation   <= '0;
      trace_generation <= '0;
    end else begin
      if (trace_arm_valid) begin
        arm_pending    <= 1'b1;
        arm_channel    <= trace_arm_channel;
        arm_generation <= trace_arm_generation;
      end
      if (trace_begin) begin
        trace_state <= TRACE_CAPTURE;
        trace_entry <= e_index;
      end else if (trace_finish) begin
        trace_state <= TRACE_DONE;
      end else if (arm_pending && trace_state != TRACE_CAPTURE) begin
        trace_state      <= TRACE_ARMED;
        trace_channel    <= arm_channel;
        trace_generation <= arm_generation;
        if (!trace_arm_valid) arm_pending <= 1'b0;
      end
    end
  end

  assign trace_armed = trace_state == TRACE_ARMED || trace_state == TRACE_CAPTURE;
  // hide a finished capture once a new arm waits, since its clear follows
  assign trace_done  = trace_state == TRACE_DONE && !arm_pending;

  // chunk responses, counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_rsp_valid <= 1'b0;
      chunk_rsp_go    <= 1'b0;
      chunk_rsp_bank  <= 1'b0;
      chunk_rsp_live  <= '0;
      chunk_rsp_trace <= 1'b0;
      chunk_rsp_generation <= '0;
      read_started    <= 1'b0;
      decision_made   <= 1'b0;
      overrun         <= 1'b0;
      late_read       <= 1'b0;
    end else begin
      chunk_rsp_valid <= rsp_valid;
      chunk_rsp_go    <= rsp_go;
      chunk_rsp_bank  <= rsp_go && entry_now.bank;
      chunk_rsp_live  <= rsp_go ? entry_now.live : '0;
      chunk_rsp_trace <= rsp_go && trace_state == TRACE_CAPTURE && trace_entry == e_index;
      chunk_rsp_generation <= trace_generation;
      read_started    <= count_start;
      decision_made   <= record_push;
      overrun         <= count_overrun;
      late_read       <= count_late;
    end
  end

  // -------------------------------------------------------------------------
  // Record numbers, timestamp and record queue
  // -------------------------------------------------------------------------
  logic [5:0]  microsecond_divider;
  logic [31:0] microseconds;
  logic [31:0] record_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      microsecond_divider <= '0;
      microseconds        <= '0;
    end else if (microsecond_divider == 6'd49) begin
      microsecond_divider <= '0;
      microseconds        <= microseconds + 32'd1;
    end else begin
      microsecond_divider <= microsecond_divider + 6'd1;
    end
  end

  assign time_now = microseconds[23:0];

  // The record number is added when the staged word is written, so it is left out here.
  logic [95:0] record_word;

  always_comb begin
    record_word = '0;
    if (!epoch_pending) begin
      record_word[95:80] = record_read;
      record_word[79:69] = e_op.channel;
      record_word[68:67] = res_decision;
      record_word[66:64] = res_reason[2:0];
      record_word[63:60] = res_target;
      record_word[59]    = res_valid;
      record_word[58]    = record_bank;
      record_word[57]    = eject_sent;
      record_word[56:47] = res_count;
      record_word[46:35] = res_cost;
      record_word[32]    = res_reason[3];
      record_word[31:0]  = microseconds;
    end else begin
      record_word[68:67] = DEC_EPOCH;
    end
  end

  // Stage every record in a register before the queue write, to keep the
  // decision logic of stage E off the LUT RAM write enable. The staged record
  // counts as queued and is read through the bypass while the queue is empty,
  // so the record outputs and the credit keep the timing they had without it.
  // The staged word is loaded on every cycle and only read when it is valid.
  logic [95:0]  record_staged_word;
  logic [127:0] record_queue [RECORD_DEPTH];
  logic [1:0]   record_head, record_tail;
  logic         record_in, record_out;

  assign record_in  = epoch_pending || (e_valid && record_push);
  assign record_out = record_valid && record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_pending <= 1'b1;
      record_staged <= 1'b0;
    end else begin
      record_staged <= record_in;
      if (record_in) epoch_pending <= 1'b0;
    end
    record_staged_word <= record_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_number <= '0;
      record_head   <= '0;
      record_tail   <= '0;
      record_count  <= '0;
    end else begin
      if (record_staged) begin
        record_queue[record_tail] <= {record_number, record_staged_word};
        record_tail   <= record_tail + 2'd1;
        record_number <= record_number + 32'd1;
      end
      if (record_out) record_head <= record_head + 2'd1;
      record_count <= record_count + 3'(record_staged) - 3'(record_out);
    end
  end

  assign record_valid = record_count != 0 || record_staged;
  assign record_data  = record_count != 0 ? record_queue[record_head]
                                          : {record_number, record_staged_word};

  // -------------------------------------------------------------------------
  // Store queue, emptied while the memory side is down
  // -------------------------------------------------------------------------
  typedef struct packed {
    logic [10:0] channel;
    logic        entry;
    logic [15:0] read;
    logic [8:0]  index;
    logic [15:0] record;
  } store_t;

  store_t     store_queue [STORE_DEPTH];
  store_t     store_word;
  logic [1:0] store_head, store_tail;
  logic       store_in, store_out;

  always_comb begin
    store_word.channel = e_op.channel;
    store_word.entry   = e_entry;
    store_word.read    = entry_now.read;
    store_word.index   = entry_now.events[8:0];
    store_word.record  = {entry_now.events == 0, 7'd0, e_op.level};
  end

  assign store_in  = e_valid && store_push;
  assign store_out = store_valid && store_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      store_head  <= '0;
      store_tail  <= '0;
      store_count <= '0;
    end else begin
      if (store_in) begin
        store_queue[store_tail] <= store_word;
        store_tail <= store_tail + 2'd1;
      end
      if (store_out) store_head <= store_head + 2'd1;
      store_count <= store_count + 3'(store_in) - 3'(store_out);
    end
  end

  store_t store_first;

  assign store_first   = store_queue[store_head];
  assign store_valid   = store_count != 0;
  assign store_channel = store_first.channel;
  assign store_entry   = store_first.entry;
  assign store_read    = store_first.read;
  assign store_index   = store_first.index;
  assign store_record  = store_first.record;

endmodule
