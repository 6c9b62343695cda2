// Event segmenter
module event_segmenter
  import rf_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic [10:0] sample_channel,
  input  logic [15:0] sample_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Rows always arrive whole and in channel order, so the row start is
  // not needed here.
  input  logic        sample_row_start,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [15:0] event_threshold,
  input  logic [23:0] read_timeout,
  input  logic        link_lost,
  input  logic        host_disable_valid,
  input  logic [10:0] host_disable_channel,
  output logic        disable_ready,

  // disables passed on to the per-read table
  output logic        table_disable_valid,
  input  logic        table_disable_ready,
  output logic [10:0] table_disable_channel,

  output logic [10:0] seg_rd_channel,
  input  logic        seg_rd_enable,
  input  logic [15:0] seg_rd_open_level,

  output logic        seg_valid,
  input  logic        seg_ready,
  output event_kind_t seg_kind,
  output logic [10:0] seg_channel,
  output logic [16:0] seg_mean
);

  localparam int QUEUE_DEPTH = 16;

  typedef enum logic [1:0] {
    PHASE_UNKNOWN = 2'd0,
    PHASE_OPEN    = 2'd1,
    PHASE_READ    = 2'd2
  } phase_t;

  typedef struct packed {
    phase_t      phase;
    logic [7:0]  n;
    logic [23:0] sum;
    logic [23:0] count;
  } channel_state_t;

  typedef struct packed {
    event_kind_t kind;
    logic [10:0] channel;
    logic [16:0] mean;
  } record_t;

  // rounded reciprocal R[n] for n from 5
  function automatic logic [13:0] reciprocal(input int n);
    if (n < 5) return 14'd0;
    return 14'(((1 << 17) + n) / (2 * n));
  endfunction

  logic [13:0] recip_table [256];

  for (genvar i = 0; i < 256; i++) begin : g_recip
    assign recip_table[i] = reciprocal(i);
  end

  // ---------------------------------------------------------------- clearing

  localparam int RESTART_DEPTH = 4;

  logic        s1_valid, s2_valid, p_valid, s3_valid;
  logic        pipeline_empty;
  logic [4:0]  queue_count;
  logic        wipe_room;
  logic        check_valid;

  assign pipeline_empty = !s1_valid && !s2_valid && !p_valid && !s3_valid;
  assign wipe_room      = 6'(queue_count) + 6'(check_valid) < 6'(QUEUE_DEPTH);

  logic        clear_pending;
  logic        clearing;
  logic        clear_reports;
  logic [10:0] clear_index;
  logic        clear_issue;

  assign clear_issue = clearing && wipe_room;

  // clear every channel after reset and after a link loss
  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      clear_pending <= 1'b1;
      clearing      <= 1'b0;
      clear_reports <= 1'b0;
      clear_index   <= '0;
    end else if (link_lost) begin
      clear_pending <= 1'b1;
      clearing      <= 1'b0;
      clear_index   <= '0;
      // No sample is taken before the clearing after reset has finished, so a
      // loss during it needs no end records, and the phases read from the
      // unwritten RAM are ignored.
      if (!clear_pending && !clearing) clear_reports <= 1'b1;
    end else if (clear_pending) begin
      if (pipeline_empty && !check_valid) begin
        clear_pending <= 1'b0;
        clearing      <= 1'b1;
      end
    end else if (clear_issue) begin
      clear_index <= clear_index + 11'd1;
      if (clear_index == 11'(CHANNELS - 1)) clearing <= 1'b0;
    end

  // A disabled channel is put in phase unknown at once, because it may be
  // enabled again before its next sample arrives. Disables are queued, since
  // one that must end a read waits for room in the record queue. The host
  // port refuses a disable while all four places are taken.
  logic [10:0] restart_queue [RESTART_DEPTH];
  logic [1:0]  restart_head, restart_tail;
  logic [2:0]  restart_count;
  logic        restart_push;
  logic        restart_issue;
  logic        restart_flush;

  // A queued disable is first passed on to the table, in order and only
  // while the table's queue has room, and is cleared here afterwards. The
  // table's abort therefore never follows the abort end of the clearing.
  logic [1:0]  handoff_head;
  logic [2:0]  handoff_count;
  logic        handoff;

  // Drop disables that a pending or running clearing covers.
  assign restart_flush = link_lost || clear_pending || clearing;
  assign restart_push  = host_disable_valid && !restart_flush;
  assign disable_ready = restart_count != 3'(RESTART_DEPTH);
  assign restart_issue = !restart_flush && restart_count != handoff_count && pipeline_empty && !check_valid
                         && wipe_room;

  // pass the oldest disable not yet handed on, or a new one at once
  assign table_disable_valid   = !restart_flush && (handoff_count != 3'd0 || host_disable_valid);
  assign table_disable_channel = handoff_count != 3'd0 ? restart_queue[handoff_head] : host_disable_channel;
  assign handoff               = table_disable_valid && table_disable_ready;

  always_ff @(posedge clk_core)
    if (!rst_core_n || restart_flush) begin
      restart_head  <= '0;
      restart_tail  <= '0;
      restart_count <= '0;
      handoff_head  <= '0;
      handoff_count <= '0;
    end else begin
      if (restart_push) begin
        restart_queue[restart_tail] <= host_disable_channel;
        restart_tail                <= restart_tail + 2'd1;
      end
      if (restart_issue) restart_head <= restart_head + 2'd1;
      if (handoff)       handoff_head <= handoff_head + 2'd1;
      restart_count <= restart_count + 3'(restart_push) - 3'(restart_issue);
      handoff_count <= handoff_count + 3'(restart_push) - 3'(handoff);
    end

`ifndef SYNTHESIS
  // The host port refuses a disable that finds the queue full, so a push
  // never meets a full queue, and no disable is cleared before it is handed on.
  always @(posedge clk_core)
    if (rst_core_n) begin
      if (restart_push && restart_count == 3'(RESTART_DEPTH))
        $error("event_segmenter: disable of channel %0d pushed into a full queue", host_disable_channel);
      if (handoff_count > restart_count)
        $error("event_segmenter: %0d disables to hand on with %0d queued", handoff_count, restart_count);
    end
`endif

  // Read the channel first and clear it a cycle later, so that a read in
  // progress gets an abort end. The table has usually aborted that read
  // already, but its start may still be on its way to the table, and the
  // abort end then gives it the reason of the clearing.
  logic        wipe_read;
  logic [10:0] wipe_channel;
  logic        wipe_report;
  logic [10:0] check_channel;
  logic        check_report;
  logic        check_disable;
  logic        end_push;

  assign wipe_read    = clear_issue || restart_issue;
  assign wipe_channel = clearing ? clear_index : restart_queue[restart_head];
  assign wipe_report  = !clearing || clear_reports;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      check_valid   <= 1'b0;
      check_channel <= '0;
      check_report  <= 1'b0;
      check_disable <= 1'b0;
    end else begin
      check_valid <= wipe_read;
      if (wipe_read) begin
        check_channel <= wipe_channel;
        check_report  <= wipe_report;
        check_disable <= !clearing;
      end
    end

  // ---------------------------------------------------------------- stage 0

  logic       take;
  logic       room;

  logic [2:0] in_flight;

  // reserve two records for every sample not yet queued
  assign in_flight    = 3'(s1_valid) + 3'(s2_valid) + 3'(p_valid) + 3'(s3_valid) + 3'd1;
  assign room         = 6'(queue_count) + {2'd0, in_flight, 1'b0} <= 6'(QUEUE_DEPTH);
  assign sample_ready = rst_core_n && !clear_pending && !clearing && !link_lost && room
                        && restart_count == 3'd0 && !check_valid && !host_disable_valid;
  assign take         = sample_valid && sample_ready;

  channel_state_t state_rd, state_wr;
  logic           state_wr_en;
  logic [10:0]    state_wr_addr;

  ram_1r1w #(.WIDTH($bits(channel_state_t)), .DEPTH(CHANNELS)) state_ram (
    .wr_clk  (clk_core),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr),
    .rd_clk  (clk_core),
    .rd_en   (take || wipe_read),
    .rd_addr (wipe_read ? wipe_channel : sample_channel),
    .rd_data (state_rd)
  );

  assign seg_rd_channel = sample_channel;

  logic [10:0] s1_channel;
  logic [15:0] s1_sample;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      s1_valid   <= 1'b0;
      s1_channel <= '0;
      s1_sample  <= '0;
    end else begin
      s1_valid <= take;
      if (take) begin
        s1_channel <= sample_channel;
        s1_sample  <= sample_data;
      end
    end

  // ---------------------------------------------------------------- stage 1

  // register the state and settings as they leave the RAMs
  channel_state_t s2_state_rd;
  logic [10:0]    s2_channel;
  logic [15:0]    s2_sample;
  logic [15:0]    s2_open_level;
  logic           s2_enable;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      s2_valid      <= 1'b0;
      s2_state_rd   <= '0;
      s2_channel    <= '0;
      s2_sample     <= '0;
      s2_open_level <= '0;
      s2_enable     <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_state_rd   <= state_rd;
        s2_channel    <= s1_channel;
        s2_sample     <= s1_sample;
        s2_open_level <= seg_rd_open_level;
        s2_enable     <= seg_rd_enable;
      end
    end

  // ---------------------------------------------------------------- stage 2

  // The products come from the multipliers into registers of their own, so
  // that no multiplier lies on the path of the decision.
  logic [23:0]    sample_times_n, threshold_times_n;
  logic [23:0]    count_next;

  assign sample_times_n    = 24'(s2_sample) * 24'(s2_state_rd.n);
  assign threshold_times_n = 24'(event_threshold) * 24'(s2_state_rd.n);
  assign count_next        = s2_state_rd.count == 24'hFFFFFF ? s2_state_rd.count : s2_state_rd.count + 24'd1;

  channel_state_t p_state_rd;
  logic [10:0]    p_channel;
  logic [15:0]    p_sample;
  logic           p_enable;
  logic           p_blocked;
  logic           p_timed_out;
  logic [23:0]    p_sample_times_n, p_threshold_times_n;
  logic [23:0]    p_count_next;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= s2_valid;
      if (s2_valid) begin
        p_state_rd          <= s2_state_rd;
        p_channel           <= s2_channel;
        p_sample            <= s2_sample;
        p_enable            <= s2_enable;
        p_blocked           <= s2_sample < s2_open_level;
        p_timed_out         <= read_timeout != 24'd0 && s2_state_rd.count >= read_timeout;
        p_sample_times_n    <= sample_times_n;
        p_threshold_times_n <= threshold_times_n;
        p_count_next        <= count_next;
      end
    end

  // ---------------------------------------------------------------- decision

  logic           blocked;
  logic [24:0]    deviation;
  logic           far;
  logic           timed_out;
  logic           long_enough;
  channel_state_t state_next;
  logic           first_valid, second_valid;
  event_kind_t    first_kind, second_kind;

  assign blocked     = p_blocked;
  assign deviation   = p_sample_times_n >= p_state_rd.sum ? 25'(p_sample_times_n - p_state_rd.sum)
                                                          : 25'(p_state_rd.sum - p_sample_times_n);
  assign far         = deviation > 25'(p_threshold_times_n);
  assign timed_out   = p_timed_out;
  assign long_enough = p_state_rd.n >= 8'd5;

  // apply the first rule that holds
  always_comb begin
    state_next       = p_state_rd;
    first_valid      = 1'b0;
    first_kind       = EV_EVENT;
    second_valid     = 1'b0;
    second_kind      = EV_END;
    if (!p_enable) begin
      state_next.phase = PHASE_UNKNOWN;
    end else begin
      case (p_state_rd.phase)
        PHASE_UNKNOWN:
          if (!blocked) state_next.phase = PHASE_OPEN;
        PHASE_OPEN:
          if (blocked) begin
            first_valid      = 1'b1;
            first_kind       = EV_START;
            state_next.phase = PHASE_READ;
            state_next.n     = 8'd1;
            state_next.sum   = 24'(p_sample);
            state_next.count = 24'd1;
          end
        PHASE_READ:
          if (!blocked) begin
            first_valid      = long_enough;
            second_valid     = 1'b1;
            second_kind      = EV_END;
            state_next.phase = PHASE_OPEN;
          end else if (timed_out) begin
            first_valid      = long_enough;
            second_valid     = 1'b1;
            second_kind      = EV_TIMEOUT;
            state_next.phase = PHASE_UNKNOWN;
          end else if ((long_enough && far) || p_state_rd.n == 8'd255) begin
            first_valid      = 1'b1;
            state_next.n     = 8'd1;
            state_next.sum   = 24'(p_sample);
            state_next.count = p_count_next;
          end else begin
            state_next.n     = p_state_rd.n + 8'd1;
            state_next.sum   = p_state_rd.sum + 24'(p_sample);
            state_next.count = p_count_next;
          end
        default:
          state_next.phase = PHASE_UNKNOWN;
      endcase
    end
  end

  logic           s3_first_valid, s3_second_valid;
  event_kind_t    s3_first_kind, s3_second_kind;
  logic [10:0]    s3_channel;
  logic [23:0]    s3_sum;
  logic [13:0]    s3_recip;
  channel_state_t s3_state;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      s3_valid        <= 1'b0;
      s3_first_valid  <= 1'b0;
      s3_second_valid <= 1'b0;
    end else begin
      s3_valid        <= p_valid;
      s3_first_valid  <= p_valid && first_valid;
      s3_second_valid <= p_valid && second_valid;
      if (p_valid) begin
        s3_first_kind  <= first_kind;
        s3_second_kind <= second_kind;
        s3_channel     <= p_channel;
        s3_sum         <= p_state_rd.sum;
        s3_recip       <= recip_table[p_state_rd.n];
        s3_state       <= state_next;
      end
    end

  // ---------------------------------------------------------------- stage 3

  logic [16:0] mean;
  logic [15:0] fraction_unused;

  // The mean reaches 65,648 near full scale, where R[n] rounds up, so the
  // product keeps 33 bits.
  assign {mean, fraction_unused} = 33'(s3_sum) * 33'(s3_recip) + 33'd32768;

  // write back, or clear a channel
  assign state_wr_en   = check_valid || s3_valid;
  assign state_wr_addr = check_valid ? check_channel : s3_channel;
  assign state_wr      = check_valid ? '0 : s3_state;

  // end the read of a channel being cleared
  assign end_push = check_valid && check_report && state_rd.phase == PHASE_READ;

  // ---------------------------------------------------------------- queue

  record_t     queue [QUEUE_DEPTH];
  logic [3:0]  queue_head, queue_tail;
  record_t     first_record, second_record;
  logic        first_push;
  logic        pop;
  logic [1:0]  pushed;

  // A channel is cleared only while no sample is in the stages, so the end
  // of a cleared read takes the slot of the first record. An end carries its
  // abort reason in the mean field, and 0 for an ordinary end.
  always_comb begin
    first_record  = {s3_first_kind, s3_channel, s3_first_kind == EV_EVENT ? mean : 17'd0};
    if (end_push) first_record = {EV_END, check_channel, 17'(check_disable ? REASON_DISABLED : REASON_LOST)};
    second_record = {s3_second_kind, s3_channel, 17'd0};
    first_push    = s3_first_valid || end_push;
    pushed        = 2'(first_push) + 2'(s3_second_valid);
  end

  assign pop = seg_valid && seg_ready;

  // push the first record ahead of the second
  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) queue[i] <= '0;
    end else begin
      if (first_push)
        queue[queue_tail] <= first_record;
      if (s3_second_valid)
        queue[first_push ? queue_tail + 4'd1 : queue_tail] <= second_record;
    end

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_tail  <= queue_tail + 4'(pushed);
      queue_head  <= queue_head + 4'(pop);
      queue_count <= queue_count + 5'(pushed) - 5'(pop);
    end

  record_t head;

  assign head        = queue[queue_head];
  assign seg_valid   = queue_count != 5'd0;
  assign seg_kind    = head.kind;
  assign seg_channel = head.channel;
  assign seg_mean    = head.mean;

endmodule
