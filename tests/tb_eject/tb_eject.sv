// Eject transmitter testbench
`timescale 1ns / 1ps
module tb_eject;

  localparam longint CYCLE         = 20;
  localparam int     FRAME_CYCLES  = 160;
  localparam longint FRAME_PERIOD  = 3520;
  localparam int     GAP_CYCLES    = 16;
  localparam int     QUEUE_FRAMES  = 64;
  localparam longint COUNT_DELAY   = 320;
  localparam int     HOLD_CYCLES   = 10;
  localparam int     STEADY_CYCLES = 14;  // clock checks resume past the hold after a reset
  localparam longint TAKE_LEAD     = 40;  // the line takes a frame one half-bit before sending it
  localparam longint BUILD_LEAD    = 20;  // the ASIC line runs one core cycle ahead
  localparam longint NEVER         = 64'd1 << 60;
  localparam longint TIME_LIMIT    = 5_000_000;

  // checks
  localparam int PREAMBLE = 0, ZERO_BIT = 1, CRC = 2, HALF_BIT_LENGTH = 3, MID_BIT = 4, ORDER = 5,
                 NONE_LOST = 6, EDGE_ALIGNED = 7, ACTIVE_EDGES = 8, CLOCK_FORM = 9, KNOWN = 10,
                 GAP = 11, PERIOD = 12, IDLE_LOW = 13, QUEUE_FULL = 14, QUEUE_SPACE = 15,
                 DROPPED = 16, SENT_WINDOW = 17, SENT_EXTRA = 18, RESET_LINE_LOW = 19,
                 RESET_READY_LOW = 20, RESET_QUEUE_LOST = 21, QUEUE_63 = 22, QUEUE_64 = 23,
                 QUEUE_FREED = 24, QUEUE_ENTERED = 25, REGISTER_TAKE = 26, BUILD_FRAMES = 27,
                 BUILD_TIMES = 28, BUILD_OUTCOMES = 29, BUILD_DROPS = 30, CHECKS = 31;

  // event kinds of the line log, and the points where the stimulus waited for the line
  localparam int FRAME_EVENT = 1, CUT_EVENT = 2, COUNT_EVENT = 3, OFFER_EVENT = 4, DROP_EVENT = 5,
                 START_WAIT = 6, DRAIN_WAIT = 7;

  // clock and transmitter
  logic clk_core = 1'b0;
  always #10 clk_core = !clk_core;

  logic        rst_core_n = 1'b0;
  logic        eject_valid = 1'b0;
  logic [10:0] eject_channel = '0;
  logic [15:0] eject_read = '0;
  int          offered_id = -1;
  wire         eject_ready, eject_clk, eject_phase, eject_data, eject_sent, eject_dropped;

  eject_transmitter dut (
    .clk_core, .rst_core_n,
    .eject_valid, .eject_ready, .eject_channel, .eject_read,
    .eject_clk, .eject_phase, .eject_data,
    .eject_sent, .eject_dropped
  );

  // options
  string divider = "";
  string log_path = "";
  string against_path = "";
  string scenario = "reset";

  // results
  int check_cases [CHECKS];
  int check_failures [CHECKS];
  int harness_failures = 0;

  function automatic string check_name(input int id);
    case (id)
      PREAMBLE:         return "preamble";
      ZERO_BIT:         return "zero_bit";
      CRC:              return "crc";
      HALF_BIT_LENGTH:  return "half_bit_length";
      MID_BIT:          return "mid_bit_transition";
      ORDER:            return "order";
      NONE_LOST:        return "none_lost";
      EDGE_ALIGNED:     return "edge_aligned";
      ACTIVE_EDGES:     return "active_edges";
      CLOCK_FORM:       return "clock_form";
      KNOWN:            return "known_outputs";
      GAP:              return "gap";
      PERIOD:           return "period";
      IDLE_LOW:         return "idle_low";
      QUEUE_FULL:       return "queue_full";
      QUEUE_SPACE:      return "queue_space";
      DROPPED:          return "dropped_count";
      SENT_WINDOW:      return "sent_window";
      SENT_EXTRA:       return "sent_extra";
      RESET_LINE_LOW:   return "reset_line_low";
      RESET_READY_LOW:  return "reset_ready_low";
      RESET_QUEUE_LOST: return "reset_queue_lost";
      QUEUE_63:         return "queue_63";
      QUEUE_64:         return "queue_64";
      QUEUE_FREED:      return "queue_freed";
      QUEUE_ENTERED:    return "queue_entered";
      REGISTER_TAKE:    return "register_take";
      BUILD_FRAMES:     return "builds_frames";
      BUILD_TIMES:      return "builds_times";
      BUILD_OUTCOMES:   return "builds_outcomes";
      BUILD_DROPS:      return "builds_drops";
      default:          return "unknown";
    endcase
  endfunction

  // Only the first three failures of a check are printed, the rest are counted.
  task automatic check(input int id, input bit good, input string detail);
    check_cases[id]++;
    if (!good) begin
      check_failures[id]++;
      if (check_failures[id] <= 3)
        $display("tb_eject: %s failed at %0d ns in %s, %s", check_name(id), $time, scenario, detail);
    end
  endtask

  task automatic note(input string message);
    $display("tb_eject: %s", message);
  endtask

  // eject contents, the first four with extreme bit patterns
  function automatic logic [10:0] channel_of(input int id);
    case (id)
      0:       return 11'h000;
      1:       return 11'h7FF;
      2:       return 11'h555;
      3:       return 11'h2AA;
      default: return 11'((id * 389 + 17) % 2048);
    endcase
  endfunction

  function automatic logic [15:0] read_of(input int id);
    case (id)
      0:       return 16'h0000;
      1:       return 16'hFFFF;
      2:       return 16'hAAAA;
      3:       return 16'h5555;
      default: return 16'((id * 40503 + 4660) % 65536);
    endcase
  endfunction

  function automatic logic [7:0] crc8(input logic [27:0] body);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 27; i >= 0; i--)
      crc = (crc[7] ^ body[i]) ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
    return crc;
  endfunction

  // ---------------------------------------------------------------- line log

  int     event_kind [$];
  int     event_epoch [$];
  longint event_time [$];
  int     event_a [$];
  int     event_b [$];
  int     event_level [$];

  function automatic string event_word(input int kind);
    case (kind)
      FRAME_EVENT: return "frame";
      CUT_EVENT:   return "cut";
      COUNT_EVENT: return "count";
      OFFER_EVENT: return "offer";
      DROP_EVENT:  return "drop";
      START_WAIT:  return "start_wait";
      default:     return "drain_wait";
    endcase
  endfunction

  // ---------------------------------------------------------------- observer

  // values at the last clk_core edge, as the register block sees them
  logic   sample_rst, sample_valid, sample_ready, sample_sent, sample_dropped;
  int     sample_id;
  longint sample_time;

  always @(posedge clk_core) begin
    sample_rst     = rst_core_n;
    sample_valid   = eject_valid;
    sample_ready   = eject_ready;
    sample_sent    = eject_sent;
    sample_dropped = eject_dropped;
    sample_id      = offered_id;
    sample_time    = $time;
  end

  int     epoch = 0;
  longint release_time = 0;
  bit     reset_started = 1'b0;
  bit     in_reset = 1'b1;
  int     cycles_since_release = 0;
  longint steady_from = NEVER;

  bit     in_frame = 1'b0;
  int     frame_cycle = 0;
  logic   frame_line [FRAME_CYCLES];
  longint frame_start = 0;
  longint previous_start = -1;
  longint last_end = -1;
  bit     last_cut = 1'b0;
  int     low_cycles = 0;
  bit     line_was_high = 1'b0;
  int     starts_total = 0;
  int     frames_total = 0;
  int     high_samples = 0;
  longint last_start_time = 0;

  int     accepted_epoch = 0;
  int     started_epoch = 0;
  int     refused_epoch = 0;
  int     drops_epoch = 0;
  int     waiting_id [$];
  longint waiting_since [$];
  longint count_due [$];
  int     lost_at_reset = 0;
  int     most_waiting = 0;
  int     accepted_total = 0;
  int     refused_total = 0;
  int     resets_total = 0;
  int     resets_from_high = 0;
  logic   last_line = 1'b0;
  longint shortest_idle = NEVER;
  longint count_delay_low = NEVER;
  longint count_delay_high = -1;

  // Queue model. It changes only at offers, takes and the refill in the cycle after either,
  // so only those edges are kept. An edge is settled once the line shows whether it took a
  // frame there, which is seen 40 ns later when the frame begins.
  int     model_queue = 0;
  bit     model_register = 1'b0;
  longint model_edge = -1;
  longint take_edge = -1;
  longint entry_edge = -1;
  longint refill_edge = -1;
  bit     refill_after_take = 1'b0;
  longint pending_time [4];
  bit     pending_offered [4];
  bit     pending_accepted [4];
  int     pending_id [4];
  int     pending_event [4];
  bit     pending_take [4];
  int     pending_count = 0;
  int     lead_offers = 0;

  task automatic log_event(input int kind, input longint t, input int a, input int b);
    event_kind.push_back(kind);
    event_epoch.push_back(epoch);
    event_time.push_back(t);
    event_a.push_back(a);
    event_b.push_back(b);
    event_level.push_back(-1);
  endtask

  always @(negedge clk_core) observe();

  task automatic observe();
    longint t;
    logic   line;
    bit     started_now;
    int     index;
    longint due;

    t    = sample_time;
    line = eject_data;

    // outputs known from the first reset on
    if (reset_started)
      check(KNOWN, ^{eject_data, eject_ready, eject_sent, eject_dropped, eject_clk, eject_phase} !== 1'bx,
            $sformatf("data %b ready %b sent %b dropped %b clock %b phase %b", eject_data, eject_ready,
                      eject_sent, eject_dropped, eject_clk, eject_phase));
    if (line === 1'b1) high_samples++;

    if (sample_rst !== 1'b1) begin
      // first edge of a reset ends the epoch
      if (!in_reset || !reset_started) begin
        resets_total++;
        if (last_line === 1'b1) resets_from_high++;
        if (in_frame) begin
          log_event(CUT_EVENT, frame_start, frame_cycle, 0);
          last_cut = 1'b1;
        end
        in_frame      = 1'b0;
        settle_edges(NEVER);
        model_queue    = 0;
        model_register = 1'b0;
        model_edge     = -1;
        take_edge      = -1;
        entry_edge     = -1;
        refill_edge    = -1;
        lost_at_reset = waiting_id.size();
        waiting_id.delete();
        waiting_since.delete();
        count_due.delete();
        steady_from   = NEVER;
      end
      reset_started = 1'b1;
      in_reset      = 1'b1;
      check(RESET_LINE_LOW, line === 1'b0, $sformatf("eject_data %b in a reset cycle", line));
      check(RESET_READY_LOW, sample_ready === 1'b0, $sformatf("eject_ready %b in a reset cycle", sample_ready));
    end else begin
      // first edge after a reset starts an epoch
      if (in_reset) begin
        epoch++;
        in_reset             = 1'b0;
        release_time         = t;
        cycles_since_release = 0;
        steady_from          = t + STEADY_CYCLES * CYCLE;
        accepted_epoch       = 0;
        started_epoch        = 0;
        refused_epoch        = 0;
        drops_epoch          = 0;
        previous_start       = -1;
      end else begin
        cycles_since_release++;
      end
      if (cycles_since_release < HOLD_CYCLES)
        check(RESET_LINE_LOW, line === 1'b0, $sformatf("eject_data %b %0d cycles after a reset", line,
                                                       cycles_since_release));

      // follow the line
      started_now = 1'b0;
      if (in_frame) begin
        frame_line[frame_cycle] = line;
        frame_cycle++;
        if (frame_cycle == FRAME_CYCLES) finish_frame(t + CYCLE);
      end else if (line === 1'b1) begin
        start_frame(t);
        started_now = 1'b1;
      end

      // count frames that have left the line
      if (sample_sent === 1'b1) begin
        check(SENT_EXTRA, count_due.size() > 0, "eject_sent with no frame waiting for its count");
        if (count_due.size() > 0) begin
          due = count_due.pop_front();
          if (t - due < count_delay_low)  count_delay_low  = t - due;
          if (t - due > count_delay_high) count_delay_high = t - due;
          check(SENT_WINDOW, t >= due && t <= due + COUNT_DELAY,
                $sformatf("frame counted %0d ns after its last half-bit ended", t - due));
        end
        log_event(COUNT_EVENT, t, 0, 0);
      end
      while (count_due.size() > 0 && t > count_due[0] + COUNT_DELAY) begin
        due = count_due.pop_front();
        check(SENT_WINDOW, 1'b0, $sformatf("frame ended at %0d ns not counted within %0d ns", due, COUNT_DELAY));
      end

      // count refused ejects
      if (sample_dropped === 1'b1) begin
        drops_epoch++;
        check(DROPPED, drops_epoch <= refused_epoch,
              $sformatf("eject_dropped cycle %0d for %0d refused ejects", drops_epoch, refused_epoch));
        log_event(DROP_EVENT, t, 0, 0);
      end

      // keep offers and the take 40 ns before a frame, and settle what is known
      if (sample_valid === 1'b1) begin
        take_offer(t, index);
        add_edge(t, 1'b1, sample_ready === 1'b1, sample_id, index, 1'b0);
      end
      if (started_now && t - TAKE_LEAD < release_time)
        check(REGISTER_TAKE, 1'b0, $sformatf("frame began less than %0d ns after the reset", TAKE_LEAD));
      else if (started_now)
        add_edge(t - TAKE_LEAD, 1'b0, 1'b0, -1, -1, 1'b1);
      if (pending_count > 0 && pending_time[0] <= t - TAKE_LEAD) settle_edges(t - TAKE_LEAD);
    end

    if (line === 1'b1) begin
      low_cycles    = 0;
      line_was_high = 1'b1;
    end else begin
      low_cycles++;
    end
    last_line = line;
  endtask

  task automatic start_frame(input longint t);
    longint idle;
    frame_start     = t;
    in_frame        = 1'b1;
    frame_line[0]   = 1'b1;
    frame_cycle     = 1;
    starts_total++;
    started_epoch++;
    last_start_time = t;
    // idle from the end of the last frame, or from the last high cycle of a cut one
    if (line_was_high) begin
      idle = last_cut ? low_cycles * CYCLE : t - last_end;
      check(GAP, idle >= GAP_CYCLES * CYCLE, $sformatf("%0d ns of idle before a frame", idle));
      if (idle < shortest_idle) shortest_idle = idle;
    end

    // a frame that was waiting when the one before it began follows it at once
    if (previous_start >= 0 && waiting_since.size() > 0 && waiting_since[0] < previous_start)
      check(PERIOD, t - previous_start == FRAME_PERIOD,
            $sformatf("queued frame began %0d ns after the one before it", t - previous_start));
    previous_start = t;
  endtask

  task automatic finish_frame(input longint frame_end);
    logic [39:0] bits;
    logic        first, second;
    int          bad_halves, bad_bits, position, dropped_id;
    longint      dropped_time;

    in_frame = 1'b0;
    last_end = frame_end;
    last_cut = 1'b0;
    frames_total++;

    // decode, a 0 as high then low and a 1 as low then high
    bad_halves = 0;
    bad_bits   = 0;
    for (int k = 0; k < FRAME_CYCLES / 2; k++)
      if (frame_line[2 * k] !== frame_line[2 * k + 1]) bad_halves++;
    for (int j = 0; j < 40; j++) begin
      first  = frame_line[4 * j];
      second = frame_line[4 * j + 2];
      if (!((first === 1'b1 && second === 1'b0) || (first === 1'b0 && second === 1'b1))) bad_bits++;
      bits[39 - j] = second;
    end
    check(HALF_BIT_LENGTH, bad_halves == 0, $sformatf("%0d of 80 half-bits not held for two cycles", bad_halves));
    check(MID_BIT, bad_bits == 0, $sformatf("%0d of 40 bits without a mid-bit transition", bad_bits));
    check(PREAMBLE, bits[39:36] === 4'b0101, $sformatf("preamble %b", bits[39:36]));
    check(ZERO_BIT, bits[8] === 1'b0, $sformatf("bit 8 is %b", bits[8]));
    check(CRC, bits[7:0] === crc8(bits[35:8]),
          $sformatf("CRC %h, expected %h for frame %h", bits[7:0], crc8(bits[35:8]), bits));

    // match the oldest eject that is still waiting
    position = -1;
    for (int i = 0; i < waiting_id.size(); i++)
      if (channel_of(waiting_id[i]) === bits[35:25] && read_of(waiting_id[i]) === bits[24:9]) begin
        position = i;
        break;
      end
    if (position == 0)
      check(ORDER, 1'b1, "");
    else if (position > 0)
      check(ORDER, 1'b0, $sformatf("frame of eject %0d passed %0d earlier ejects, the first %0d",
                                   waiting_id[position], position, waiting_id[0]));
    else
      check(ORDER, 1'b0, $sformatf("frame of channel %0d read %0d matches no waiting eject",
                                   bits[35:25], bits[24:9]));
    for (int i = 0; i <= position; i++) begin
      dropped_id   = waiting_id.pop_front();
      dropped_time = waiting_since.pop_front();
    end

    count_due.push_back(frame_end);
    log_event(FRAME_EVENT, frame_start, int'(bits[35:25]), int'(bits[24:9]));
  endtask

  // Keep the handshake now, and leave the rule to the queue model.
  task automatic take_offer(input longint t, output int index);
    bit accepted;
    accepted = sample_ready === 1'b1;
    if (accepted) begin
      accepted_epoch++;
      accepted_total++;
      waiting_id.push_back(sample_id);
      waiting_since.push_back(t);
    end else begin
      refused_epoch++;
      refused_total++;
    end
    log_event(OFFER_EVENT, t, sample_id, int'(accepted));
    index = event_kind.size() - 1;
  endtask

  // Keep the edges in time order. A take joins an offer at the same edge.
  task automatic add_edge(input longint t, input bit offered, input bit accepted, input int id,
                          input int index, input bit take);
    int at;
    at = pending_count;
    while (at > 0 && pending_time[at - 1] > t) at--;
    if (at > 0 && pending_time[at - 1] == t) begin
      pending_take[at - 1] = pending_take[at - 1] || take;
      return;
    end
    if (pending_count == 4) begin
      note("more than four edges waiting for the queue model");
      harness_failures++;
      return;
    end
    for (int i = pending_count; i > at; i--) begin
      pending_time[i]     = pending_time[i - 1];
      pending_offered[i]  = pending_offered[i - 1];
      pending_accepted[i] = pending_accepted[i - 1];
      pending_id[i]       = pending_id[i - 1];
      pending_event[i]    = pending_event[i - 1];
      pending_take[i]     = pending_take[i - 1];
    end
    pending_time[at]     = t;
    pending_offered[at]  = offered;
    pending_accepted[at] = accepted;
    pending_id[at]       = id;
    pending_event[at]    = index;
    pending_take[at]     = take;
    pending_count++;
  endtask

  // Settle the kept edges up to a time. Everything at an edge sees the state after the
  // previous edge: the offer, the refill of a free register from a queue that is not empty,
  // and the take. The model follows the outcome seen, so one wrong outcome fails once.
  task settle_edges(input longint up_to);
    int     level, waiting;
    bit     full, refill, take, offered, accepted, freed, entered, lead;
    longint t;
    string  found;
    while (pending_count > 0 && pending_time[0] <= up_to) begin
      t        = pending_time[0];
      offered  = pending_offered[0];
      accepted = pending_accepted[0];
      take     = pending_take[0];

      // apply a refill due before this edge
      if (!model_register && model_queue > 0 && model_edge + CYCLE < t) begin
        model_queue--;
        model_register    = 1'b1;
        refill_edge       = model_edge + CYCLE;
        refill_after_take = take_edge == model_edge;
      end
      level   = model_queue;
      full    = model_register;
      refill  = !full && level > 0;
      freed   = take_edge == t - CYCLE;
      entered = entry_edge == t - CYCLE;
      lead    = refill_after_take && refill_edge == t - CYCLE;

      // check the offer
      if (offered) begin
        found = $sformatf("eject %0d at %0d ns found %0d frames in the queue and the register %s, and was %s",
                          pending_id[0], t, level, full ? "full" : "free", accepted ? "taken" : "refused");
        if (level >= QUEUE_FRAMES) check(QUEUE_FULL, !accepted, found);
        else                       check(QUEUE_SPACE, accepted, found);
        if (full && level == QUEUE_FRAMES - 1) check(QUEUE_63, accepted, found);
        if (full && level == QUEUE_FRAMES)     check(QUEUE_64, !accepted, found);
        if (freed && level == QUEUE_FRAMES)    check(QUEUE_FREED, !accepted, found);
        if (entered)                           check(QUEUE_ENTERED, accepted, found);
        // The prototype refills its register one cycle later and finds one frame more.
        event_level[pending_event[0]] = level + int'(lead);
        if (lead) lead_offers++;
      end
      for (int i = 1; i < pending_count; i++) begin
        pending_time[i - 1]     = pending_time[i];
        pending_offered[i - 1]  = pending_offered[i];
        pending_accepted[i - 1] = pending_accepted[i];
        pending_id[i - 1]       = pending_id[i];
        pending_event[i - 1]    = pending_event[i];
        pending_take[i - 1]     = pending_take[i];
      end
      pending_count--;

      // apply the refill, the take and the new eject
      if (refill) begin
        model_queue--;
        model_register    = 1'b1;
        refill_edge       = t;
        refill_after_take = freed;
      end
      if (take) begin
        check(REGISTER_TAKE, full, $sformatf("line took a frame at %0d ns from an empty register", t));
        model_register = 1'b0;
        take_edge      = t;
      end
      if (offered && accepted) begin
        if (level == 0 && !model_register) entry_edge = t;
        model_queue++;
      end
      model_edge = t;
      waiting = model_queue + int'(model_register);
      if (waiting > most_waiting) most_waiting = waiting;
    end
  endtask

  // ---------------------------------------------------------------- eject_clk and eject_phase

  longint last_active_edge = -1;
  longint last_reset_edge = -1;
  longint previous_rise = -1;
  longint previous_active = -1;
  logic   previous_phase = 1'bx;

  always @(posedge clk_core)
    if (rst_core_n !== 1'b1) last_reset_edge = $time;

  always @(posedge eject_clk) begin
    if ($time >= steady_from && previous_rise >= steady_from) begin
      if (divider == "asic")
        check(CLOCK_FORM, $time - previous_rise == 2 * CYCLE && eject_phase === 1'b1,
              $sformatf("eject_clk rose %0d ns after the last rise with eject_phase %b", $time - previous_rise,
                        eject_phase));
      else
        check(CLOCK_FORM, $time - previous_rise == CYCLE && eject_phase !== previous_phase &&
                          ^{eject_phase, previous_phase} !== 1'bx,
              $sformatf("eject_clk rose %0d ns after the last rise with eject_phase %b after %b",
                        $time - previous_rise, eject_phase, previous_phase));
    end
    if (eject_phase === 1'b1) begin
      if ($time >= steady_from && previous_active >= steady_from)
        check(ACTIVE_EDGES, $time - previous_active == 2 * CYCLE,
              $sformatf("active edge %0d ns after the last", $time - previous_active));
      last_active_edge = $time;
      previous_active  = $time;
    end
    previous_rise  = $time;
    previous_phase = eject_phase;
  end

  // A reset may pull the line low on its own edge, any other change needs an active edge.
  always @(eject_data)
    if (last_reset_edge >= 0)
      check(EDGE_ALIGNED, $time == last_active_edge || (eject_data === 1'b0 && $time == last_reset_edge),
            $sformatf("eject_data went to %b away from an active eject_clk edge", eject_data));

  // ---------------------------------------------------------------- stimulus

  int next_id = 0;

  // first clk_core edge at least a delay from now
  function automatic longint edge_after(input longint delay);
    longint t;
    t = $time + delay;
    if ((t - 10) % CYCLE != 0) t += CYCLE - (t - 10) % CYCLE;
    return t;
  endfunction

  task automatic wait_edge(input longint edge_time);
    while ($time < edge_time) @(posedge clk_core);
  endtask

  // Drive one eject for the edge after the current one.
  task automatic present(input int id);
    eject_valid   <= 1'b1;
    eject_channel <= channel_of(id);
    eject_read    <= read_of(id);
    offered_id    <= id;
  endtask

  task automatic offer_at(input longint edge_time);
    if ($time > edge_time - CYCLE) begin
      note($sformatf("offer for %0d ns came too late in %s", edge_time, scenario));
      harness_failures++;
    end
    wait_edge(edge_time - CYCLE);
    present(next_id);
    next_id++;
    @(posedge clk_core);
    eject_valid <= 1'b0;
  endtask

  task automatic burst(input int count);
    if (($time - 10) % CYCLE != 0) @(posedge clk_core);
    repeat (count) begin
      present(next_id);
      next_id++;
      @(posedge clk_core);
    end
    eject_valid <= 1'b0;
  endtask

  // In a replay the stimulus waits for the times logged by the other build, not for its own
  // line, so both builds see the same inputs at the same times.
  int     replay_kind [$];
  longint replay_time [$];
  longint replay_start [$];

  task automatic replay_wait(input int kind, output longint start);
    int     unused;
    longint resume;
    if (replay_kind.size() == 0 || replay_kind[0] != kind || replay_time[0] < $time) begin
      note($sformatf("replay out of step in %s", scenario));
      harness_failures++;
      finish();
    end
    // Land on a clk_core edge through the edge event itself, so that what follows sees it.
    start = replay_start.pop_front();
    resume = replay_time.pop_front();
    unused = replay_kind.pop_front();
    if (resume > $time) begin
      #(resume - $time - 1);
      if ((resume - 10) % CYCLE == 0) @(posedge clk_core);
      else                           #1;
    end
  endtask

  task automatic wait_start(output longint start);
    int     seen;
    longint limit;
    if (against_path != "") begin
      replay_wait(START_WAIT, start);
      return;
    end
    seen  = starts_total;
    limit = $time + 2 * FRAME_PERIOD + 2000;
    while (starts_total == seen && $time < limit) begin
      @(negedge clk_core);
      #1;
    end
    if (starts_total == seen) begin
      note($sformatf("no frame began within %0d ns in %s", 2 * FRAME_PERIOD + 2000, scenario));
      start = $time;
    end else begin
      start = last_start_time;
    end
    log_event(START_WAIT, $time, int'(start), 0);
  endtask

  task automatic core_reset_at(input longint first_edge, input int cycles);
    wait_edge(first_edge - CYCLE);
    rst_core_n <= 1'b0;
    repeat (cycles) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic expect_quiet(input int id, input longint duration, input string what);
    int high_before;
    high_before = high_samples;
    repeat (duration / CYCLE) @(posedge clk_core);
    check(id, high_samples == high_before, $sformatf("line high in %0d cycles %s", high_samples - high_before, what));
  endtask

  task automatic checkpoint_drops();
    repeat (4) @(posedge clk_core);
    check(DROPPED, drops_epoch == refused_epoch,
          $sformatf("%0d eject_dropped cycles for %0d refused ejects", drops_epoch, refused_epoch));
  endtask

  task automatic drain();
    longint limit, unused;
    repeat (2) @(posedge clk_core);
    if (against_path != "") begin
      replay_wait(DRAIN_WAIT, unused);
    end else begin
      limit = $time + (waiting_id.size() + 2) * FRAME_PERIOD + 2000;
      while ((waiting_id.size() > 0 || in_frame || count_due.size() > 0) && $time < limit)
        @(posedge clk_core);
      log_event(DRAIN_WAIT, $time, 0, 0);
    end
    repeat (20) @(posedge clk_core);
    check(NONE_LOST, waiting_id.size() == 0, $sformatf("%0d accepted ejects never sent", waiting_id.size()));
    checkpoint_drops();
  endtask

  task automatic report(input string name);
    note($sformatf("%s: %0d frames, %0d ejects accepted and %0d refused so far, %0.1f us", name,
                   frames_total, accepted_total, refused_total, $time / 1000.0));
  endtask

  // ---------------------------------------------------------------- scenarios

  // single ejects on an idle line
  task automatic run_startup();
    longint start, accepted_at;
    scenario = "startup";
    expect_quiet(IDLE_LOW, 4000, "after the first reset");
    for (int i = 0; i < 4; i++) begin
      accepted_at = edge_after(2 * CYCLE);
      offer_at(accepted_at);
      wait_start(start);
      if (i == 0) note($sformatf("startup: a lone frame began %0d ns after its eject", start - accepted_at));
      drain();
      expect_quiet(IDLE_LOW, 2000, "after a lone frame");
    end
    report("startup");
  endtask

  // two ejects at once, and a second one offered around the end of a frame
  task automatic run_pairs();
    longint start;
    scenario = "pairs";
    burst(2);
    drain();
    burst(3);
    wait_start(start);
    offer_at(start + 1600);
    drain();
    for (int offset = 3000; offset <= 3600; offset += 60) begin
      offer_at(edge_after(2 * CYCLE));
      wait_start(start);
      offer_at(start + offset);
      drain();
    end
    expect_quiet(IDLE_LOW, 2000, "after the pairs");
    report("pairs");
  endtask

  // A burst fills the queue. Ejects then come in the idle gaps of every second frame and in
  // the middle of every fourth, so the queue drains slowly through its full level.
  task automatic run_burst();
    longint start;
    int     accepted_before;
    scenario = "burst";
    accepted_before = accepted_total;
    burst(80);
    checkpoint_drops();
    note($sformatf("burst: %0d of 80 ejects accepted, at most %0d frames waited behind the line",
                   accepted_total - accepted_before, most_waiting));
    for (int frame = 0; frame < 24; frame++) begin
      wait_start(start);
      if (frame % 4 == 2) offer_at(start + 1600);
      if (frame % 2 == 1) offer_at(start + 3360);
    end
    report("burst");
  endtask

  // Offers at fixed points of every frame with the queue full, among them the edge before the
  // take, the take and the next frame's first edge. The edge 20 ns before a frame begins is
  // left out, because there the ASIC build has refilled its register and the prototype has not.
  task automatic run_overload();
    longint start;
    longint offsets [6] = '{40, 1600, 3200, 3460, 3480, 3520};
    scenario = "overload";
    for (int frame = 0; frame < 30; frame++) begin
      wait_start(start);
      for (int i = 0; i < 6; i++) offer_at(start + offsets[i]);
    end
    checkpoint_drops();
    report("overload");
  endtask

  // Core resets at several points of a frame, with the queue full. New ejects are offered at
  // the first edge after the reset or after a quiet window.
  task automatic run_resets();
    longint start;
    int half_bits [8] = '{3, 7, 38, 79, 50, 84, 20, 0};
    int parities  [8] = '{1, 1, 0, 0, 1, 0, 0, 0};
    int lengths   [8] = '{1, 2, 3, 1, 40, 1, 500, 2};
    for (int variant = 0; variant < 8; variant++) begin
      scenario = $sformatf("reset %0d", variant);
      if (variant == 7) begin
        // an eject accepted just before the reset, with the line idle
        drain();
        offer_at(edge_after(2 * CYCLE));
        core_reset_at($time + CYCLE, lengths[variant]);
      end else begin
        if (variant > 0) begin
          burst(70);
          checkpoint_drops();
        end else begin
          // Offer in the cycle after the take with the queue full. The ASIC build takes this
          // eject and the prototype refuses it, and the reset clears the difference.
          wait_start(start);
          offer_at(start + 40);
          offer_at(start + FRAME_PERIOD - CYCLE);
        end
        wait_start(start);
        core_reset_at(start + 40 * half_bits[variant] + CYCLE * parities[variant], lengths[variant]);
      end
      if (variant % 2 == 0 && variant != 6) begin
        burst(3);
      end else begin
        expect_quiet(RESET_QUEUE_LOST, 8000, "after a reset with no new eject");
        burst(3);
      end
      note($sformatf("reset %0d: %0d cycles from half-bit %0d, %0d accepted ejects lost", variant,
                     lengths[variant], half_bits[variant], lost_at_reset));
      drain();
    end
    report("resets");
  endtask

  // a full queue sent to the end
  task automatic run_final();
    scenario = "final";
    burst(80);
    drain();
    expect_quiet(IDLE_LOW, 4000, "after the queue has drained");
    report("final");
  endtask

  // ---------------------------------------------------------------- builds

  // the other build's log, kept static because Icarus cannot size a queue of an automatic task
  int     other_kind [$];
  int     other_epoch [$];
  longint other_time [$];
  int     other_a [$];
  int     other_b [$];
  int     mine [$];
  int     theirs [$];
  longint last_shift = 0;

  task automatic read_log(input string path);
    int          file, count, epoch_read, a, b, kind;
    longint      t;
    logic [95:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      note({"no log of the other build in ", path});
      harness_failures++;
      finish();
    end
    while (1) begin
      count = $fscanf(file, "%s %d %d %d %d\n", word, epoch_read, t, a, b);
      if (count != 5) break;
      case (word)
        "frame":      kind = FRAME_EVENT;
        "cut":        kind = CUT_EVENT;
        "count":      kind = COUNT_EVENT;
        "offer":      kind = OFFER_EVENT;
        "drop":       kind = DROP_EVENT;
        "start_wait": kind = START_WAIT;
        default:      kind = DRAIN_WAIT;
      endcase
      if (kind == START_WAIT || kind == DRAIN_WAIT) begin
        replay_kind.push_back(kind);
        replay_time.push_back(t);
        replay_start.push_back(a);
      end else begin
        other_kind.push_back(kind);
        other_epoch.push_back(epoch_read);
        other_time.push_back(t);
        other_a.push_back(a);
        other_b.push_back(b);
      end
    end
    $fclose(file);
    note($sformatf("replaying %0d waits of %s", replay_kind.size(), path));
  endtask

  function automatic bit selected(input int group, input int kind);
    case (group)
      0:       return kind == FRAME_EVENT || kind == CUT_EVENT;
      1:       return kind == COUNT_EVENT;
      default: return kind == OFFER_EVENT;
    endcase
  endfunction

  function automatic string pair_word(input int i, input int j);
    return $sformatf("%s %0d %0d at %0d ns in epoch %0d here, %s %0d %0d at %0d ns in epoch %0d there",
                     event_word(event_kind[i]), event_a[i], event_b[i], event_time[i], event_epoch[i],
                     event_word(other_kind[j]), other_a[j], other_b[j], other_time[j], other_epoch[j]);
  endfunction

  // Both builds saw the same inputs at the same times. This build's line must run exactly one
  // core cycle ahead: the same frames, every frame, cut and count 20 ns earlier, and a cut
  // frame one cycle further on. Offers are the same, and the prototype's outcome is what its
  // queue gives, one frame fuller than this build's in the cycle after this build's refill.
  task automatic compare_builds();
    int     i, j, n, group_check, level, diff, diff_epoch, extra_here, extra_there, only_here, only_there;
    bit     predicted;
    longint shift;
    string  what;
    note($sformatf("comparing %0d line events with %0d of the other build", event_kind.size(), other_kind.size()));
    extra_here  = 0;
    extra_there = 0;
    for (int group = 0; group < 3; group++) begin
      mine.delete();
      theirs.delete();
      for (i = 0; i < event_kind.size(); i++)
        if (selected(group, event_kind[i])) mine.push_back(i);
      for (i = 0; i < other_kind.size(); i++)
        if (selected(group, other_kind[i])) theirs.push_back(i);
      group_check = group == 0 ? BUILD_FRAMES : group == 1 ? BUILD_TIMES : BUILD_OUTCOMES;
      check(group_check, mine.size() == theirs.size(),
            $sformatf("%0d events here and %0d in the other build", mine.size(), theirs.size()));
      n          = mine.size() < theirs.size() ? mine.size() : theirs.size();
      diff       = 0;
      diff_epoch = -1;
      for (int k = 0; k < n; k++) begin
        i     = mine[k];
        j     = theirs[k];
        shift = event_time[i] - other_time[j];
        what  = pair_word(i, j);
        case (group)
          0: begin
            if (event_kind[i] == FRAME_EVENT)
              check(BUILD_FRAMES, other_kind[j] == FRAME_EVENT && event_epoch[i] == other_epoch[j] &&
                                  event_a[i] == other_a[j] && event_b[i] == other_b[j], what);
            else
              check(BUILD_FRAMES, other_kind[j] == CUT_EVENT && event_epoch[i] == other_epoch[j] &&
                                  event_a[i] == other_a[j] + 1, what);
            check(BUILD_TIMES, shift == -BUILD_LEAD, what);
            if (shift != last_shift) begin
              if (shift < 0) note($sformatf("frames from %0d ns on begin %0d ns before the other build's", event_time[i], -shift));
              else           note($sformatf("frames from %0d ns on begin %0d ns after the other build's", event_time[i], shift));
              last_shift = shift;
            end
          end
          1: check(BUILD_TIMES, shift == -BUILD_LEAD, what);
          default: begin
            // track the difference of the two queues in this epoch
            if (event_epoch[i] != diff_epoch) begin
              diff       = 0;
              diff_epoch = event_epoch[i];
            end
            level     = event_level[i] - diff;
            predicted = level < QUEUE_FRAMES;
            check(BUILD_OUTCOMES, event_epoch[i] == other_epoch[j] && event_a[i] == other_a[j] && shift == 0 &&
                                  event_level[i] >= 0 && other_b[j] == int'(predicted),
                  $sformatf("%s, the other build's queue held %0d", what, level));
            diff += event_b[i] - other_b[j];
            if (event_b[i] == 1 && other_b[j] == 0) extra_there++;
            if (event_b[i] == 0 && other_b[j] == 1) extra_here++;
          end
        endcase
      end
    end
    note($sformatf("%0d offers found the other build's queue one frame fuller, %0d taken here and refused there",
                   lead_offers, extra_there));

    // drops at the same edges, and one more for every eject refused in one build only
    mine.delete();
    theirs.delete();
    for (i = 0; i < event_kind.size(); i++)
      if (event_kind[i] == DROP_EVENT) mine.push_back(i);
    for (j = 0; j < other_kind.size(); j++)
      if (other_kind[j] == DROP_EVENT) theirs.push_back(j);
    only_here  = 0;
    only_there = 0;
    i = 0;
    j = 0;
    while (i < mine.size() || j < theirs.size()) begin
      if (j == theirs.size() || (i < mine.size() && event_time[mine[i]] < other_time[theirs[j]])) begin
        only_here++;
        i++;
      end else if (i == mine.size() || other_time[theirs[j]] < event_time[mine[i]]) begin
        only_there++;
        j++;
      end else begin
        i++;
        j++;
      end
    end
    check(BUILD_DROPS, only_here == extra_here && only_there == extra_there,
          $sformatf("%0d drops here and %0d there without a drop at the same edge, for %0d and %0d ejects refused in one build only",
                    only_here, only_there, extra_here, extra_there));
  endtask

  task automatic write_log(input string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      note({"cannot write ", path});
      harness_failures++;
      return;
    end
    for (int i = 0; i < event_kind.size(); i++)
      $fdisplay(file, "%s %0d %0d %0d %0d", event_word(event_kind[i]), event_epoch[i], event_time[i],
                event_a[i], event_b[i]);
    $fclose(file);
  endtask

  task automatic finish();
    int passed, failed, last;
    passed = 0;
    failed = harness_failures;
    last   = against_path != "" ? CHECKS : BUILD_FRAMES;
    settle_edges(NEVER);
    note($sformatf("%0d frames, %0d ejects accepted, %0d refused", frames_total, accepted_total, refused_total));
    note($sformatf("shortest idle before a frame %0d ns, frames counted %0d to %0d ns after their last half-bit",
                   shortest_idle, count_delay_low, count_delay_high));
    note($sformatf("%0d of %0d core resets began with the line high", resets_from_high, resets_total));
    note($sformatf("at most %0d frames waited behind the line", most_waiting));
    for (int id = 0; id < last; id++) begin
      if (check_cases[id] == 0) begin
        failed++;
        note($sformatf("check %s FAILED, never exercised", check_name(id)));
      end else if (check_failures[id] > 0) begin
        failed++;
        note($sformatf("check %s FAILED, %0d of %0d cases", check_name(id), check_failures[id], check_cases[id]));
      end else begin
        passed++;
        note($sformatf("check %s passed, %0d cases", check_name(id), check_cases[id]));
      end
    end
    $display("tb_eject: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("divider=%s", divider));
    void'($value$plusargs("log=%s", log_path));
    void'($value$plusargs("against=%s", against_path));
    if (divider != "asic" && divider != "prototype") begin
      note({"unknown divider '", divider, "', give +divider=asic or +divider=prototype"});
      harness_failures++;
      divider = "prototype";
    end
    note($sformatf("%s divider", divider));
    if (against_path != "") read_log(against_path);

    // first reset
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;

    run_startup();
    run_pairs();
    run_burst();
    run_overload();
    run_resets();
    run_final();

    settle_edges(NEVER);
    if (log_path != "") write_log(log_path);
    if (against_path != "") compare_builds();
    finish();
  end

  initial begin
    #(TIME_LIMIT);
    note($sformatf("simulated time limit of %0d us reached in %s", TIME_LIMIT / 1000, scenario));
    harness_failures++;
    finish();
  end

endmodule
