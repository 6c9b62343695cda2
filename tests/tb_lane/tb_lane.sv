// Alignment lane testbench
`timescale 1ns / 1ps
module tb_lane;
  import rf_pkg::*;

  parameter int BAND_WIDTH = 64;

  localparam int W          = BAND_WIDTH;
  localparam int HIST       = history(BAND_WIDTH);
  localparam int BEATS      = state_beats(BAND_WIDTH);
  localparam int ROWS       = (HIST + CHUNK) / 8;
  localparam int MAX_JOBS   = 2048;
  localparam int MAX_STEPS  = 1024;
  localparam int MAX_TABLES = 64;
  localparam int IDLE_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // lane ports
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic         job_first = 1'b0;
  logic [9:0]   job_horizon = '0;
  logic         job_bank = 1'b0;
  logic [3:0]   job_target = '0;
  logic [1:0]   job_slot = '0;
  logic         job_trace = 1'b0;
  logic [7:0]   job_generation = '0;
  logic [15:0]  job_tag = '0;
  logic         state_load_valid = 1'b0;
  logic [127:0] state_load_data = '0;
  logic         state_store_valid;
  logic         state_store_ready = 1'b0;
  logic [127:0] state_store_data;
  logic         state_store_last;
  logic [15:0]  state_store_tag;
  logic         outcome_valid;
  logic         outcome_ready = 1'b0;
  logic [15:0]  outcome_tag;
  job_status_t  outcome_status;
  logic [9:0]   outcome_count;
  logic [11:0]  outcome_cost;
  logic         chunk_wr_en = 1'b0;
  logic [6:0]   chunk_wr_addr = '0;
  logic [63:0]  chunk_wr_data = '0;
  logic         ref_rd_en;
  logic [10:0]  ref_rd_addr;
  logic [79:0]  ref_rd_data;
  logic         thr_rd_en;
  logic [9:0]   thr_rd_addr;
  logic [23:0]  thr_rd_data;
  logic         trace_valid;
  logic [13:0]  trace_addr;
  logic [35:0]  trace_data;
  logic [7:0]   trace_generation;
  logic         busy;

  align_lane #(.BAND_WIDTH(BAND_WIDTH)) lane (.*);

  // vectors of every job
  int           jobs;
  int           job_channel  [MAX_JOBS];
  int           job_read     [MAX_JOBS];
  int           job_targets  [MAX_JOBS];
  int           job_banks    [MAX_JOBS];
  int           job_chunk    [MAX_JOBS];
  int           job_horizons [MAX_JOBS];
  int           job_firsts   [MAX_JOBS];
  int           job_levels   [MAX_JOBS];
  int           job_limits   [MAX_JOBS];
  int           job_first_event[MAX_JOBS];
  logic [7:0]   job_events   [MAX_JOBS][HIST+CHUNK];
  int           beats_in     [MAX_JOBS];
  logic [127:0] state_in     [MAX_JOBS][BEATS];
  int           beats_out    [MAX_JOBS];
  logic [127:0] state_out    [MAX_JOBS][BEATS];
  int           first_step   [MAX_JOBS];
  int           step_count   [MAX_JOBS];
  logic [35:0]  steps        [MAX_JOBS][MAX_STEPS];
  int           expect_status[MAX_JOBS];
  int           expect_count [MAX_JOBS];
  int           expect_cost  [MAX_JOBS];

  logic [9:0]   level_table    [MAX_TABLES][LEVELS];
  logic [23:0]  threshold_table[MAX_TABLES][MAX_EVENTS];
  int           level_tables;
  int           threshold_tables;

  string vectors_path;
  string case_name;
  int    stall_percent;
  int    max_switch;
  int    lead;
  int    seed;
  int    only;

  // read one token or stop the run
  task automatic fail_parse(input string what);
    $display("tb_lane: cannot parse %s in %s", what, vectors_path);
    $display("tb_lane: 0 passed, 1 failed");
    $fatal(1);
  endtask

  task automatic read_vectors();
    int    file;
    int    code;
    int    value;
    int    id;
    int    count;
    int    start;
    string word;
    logic [127:0] beat;
    logic [35:0]  entry;
    int fields[11];

    file = $fopen(vectors_path, "r");
    if (file == 0) fail_parse("the file");
    jobs = 0;
    level_tables = 0;
    threshold_tables = 0;
    while (1) begin
      code = $fscanf(file, "%s", word);
      if (code != 1) break;
      if (word == "band_width") begin
        code = $fscanf(file, "%d", value);
        if (code != 1 || value != W) fail_parse("band_width");
      end else if (word == "history") begin
        code = $fscanf(file, "%d", value);
        if (code != 1 || value != HIST) fail_parse("history");
      end else if (word == "beats") begin
        code = $fscanf(file, "%d", value);
        if (code != 1 || value != BEATS) fail_parse("beats");
      end else if (word == "levels") begin
        code = $fscanf(file, "%d", id);
        if (code != 1 || id < 0 || id >= MAX_TABLES) fail_parse("levels id");
        for (int j = 0; j < LEVELS; j++) begin
          code = $fscanf(file, "%h", level_table[id][j]);
          if (code != 1) fail_parse("a level");
        end
        if (id >= level_tables) level_tables = id + 1;
      end else if (word == "thresholds") begin
        code = $fscanf(file, "%d", id);
        if (code != 1 || id < 0 || id >= MAX_TABLES) fail_parse("thresholds id");
        for (int n = 0; n < MAX_EVENTS; n++) begin
          code = $fscanf(file, "%h", threshold_table[id][n]);
          if (code != 1) fail_parse("a threshold");
        end
        if (id >= threshold_tables) threshold_tables = id + 1;
      end else if (word == "job") begin
        for (int f = 0; f < 11; f++) begin
          code = $fscanf(file, "%d", fields[f]);
          if (code != 1) fail_parse("a job line");
        end
        if (fields[0] != jobs || jobs >= MAX_JOBS) fail_parse("the job index");
        job_channel[jobs]  = fields[1];
        job_read[jobs]     = fields[2];
        job_targets[jobs]  = fields[3];
        job_banks[jobs]    = fields[4];
        job_chunk[jobs]    = fields[5];
        job_horizons[jobs] = fields[6];
        job_firsts[jobs]   = fields[7];
        job_levels[jobs]   = fields[9];
        job_limits[jobs]   = fields[10];
      end else if (word == "state_in") begin
        code = $fscanf(file, "%d", count);
        if (code != 1 || !(count == 0 || count == BEATS)) fail_parse("state_in");
        beats_in[jobs] = count;
        for (int i = 0; i < count; i++) begin
          code = $fscanf(file, "%h", beat);
          if (code != 1) fail_parse("a state_in beat");
          state_in[jobs][i] = beat;
        end
      end else if (word == "events") begin
        code = $fscanf(file, "%d %d", start, count);
        if (code != 2 || count != HIST + CHUNK || start != job_horizons[jobs] - CHUNK - HIST)
          fail_parse("events");
        job_first_event[jobs] = start;
        for (int i = 0; i < count; i++) begin
          code = $fscanf(file, "%h", job_events[jobs][i]);
          if (code != 1) fail_parse("an event");
        end
      end else if (word == "steps") begin
        code = $fscanf(file, "%d %d", start, count);
        if (code != 2 || count > MAX_STEPS) fail_parse("steps");
        first_step[jobs] = start;
        step_count[jobs] = count;
        for (int i = 0; i < count; i++) begin
          code = $fscanf(file, "%h", entry);
          if (code != 1) fail_parse("a step");
          steps[jobs][i] = entry;
        end
      end else if (word == "outcome") begin
        code = $fscanf(file, "%d %d %d", expect_status[jobs], expect_count[jobs], expect_cost[jobs]);
        if (code != 3) fail_parse("outcome");
      end else if (word == "state_out") begin
        code = $fscanf(file, "%d", count);
        if (code != 1 || !(count == 0 || count == BEATS)) fail_parse("state_out");
        beats_out[jobs] = count;
        for (int i = 0; i < count; i++) begin
          code = $fscanf(file, "%h", beat);
          if (code != 1) fail_parse("a state_out beat");
          state_out[jobs][i] = beat;
        end
      end else if (word == "end") begin
        jobs++;
      end else if (word == "#") begin
        code = $fgets(word, file);
        if ($sscanf(word, "%d jobs", value) == 1 && value != jobs) fail_parse("the job total");
      end else begin
        fail_parse({"the keyword ", word});
      end
    end
    $fclose(file);
    if (jobs == 0) fail_parse("any job");
    if (only >= jobs) fail_parse($sformatf("job %0d", only));
    if (only >= 0) begin
      keep_job(only);
      jobs = 1;
    end
  endtask

  // keep one job of the vectors alone, as job 0
  task automatic keep_job(input int job);
    job_channel[0]     = job_channel[job];
    job_read[0]        = job_read[job];
    job_targets[0]     = job_targets[job];
    job_banks[0]       = job_banks[job];
    job_chunk[0]       = job_chunk[job];
    job_horizons[0]    = job_horizons[job];
    job_firsts[0]      = job_firsts[job];
    job_levels[0]      = job_levels[job];
    job_limits[0]      = job_limits[job];
    job_first_event[0] = job_first_event[job];
    job_events[0]      = job_events[job];
    beats_in[0]        = beats_in[job];
    state_in[0]        = state_in[job];
    beats_out[0]       = beats_out[job];
    state_out[0]       = state_out[job];
    first_step[0]      = first_step[job];
    step_count[0]      = step_count[job];
    steps[0]           = steps[job];
    expect_status[0]   = expect_status[job];
    expect_count[0]    = expect_count[job];
    expect_cost[0]     = expect_cost[job];
  endtask

  // target store and threshold stand-ins, data two cycles after the enable
  int          bound_levels[2][TARGETS];
  int          bound_thresholds[2];
  logic [79:0] ref_stage;
  logic [23:0] thr_stage;

  always_ff @(posedge clk) begin
    if (ref_rd_en) begin
      int table_id;
      table_id = bound_levels[ref_rd_addr[10]][ref_rd_addr[9:6]];
      for (int q = 0; q < 8; q++)
        ref_stage[q*10 +: 10] <= (table_id < 0) ? 10'bx
                               : level_table[table_id][int'(ref_rd_addr[5:0]) * 8 + q];
    end
    ref_rd_data <= ref_stage;
    if (thr_rd_en) begin
      int table_id;
      table_id = bound_thresholds[thr_rd_addr[9]];
      thr_stage <= (table_id < 0) ? 24'bx : threshold_table[table_id][thr_rd_addr[8:0]];
    end
    thr_rd_data <= thr_stage;
  end

  // cycle counter and random ready
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic stall();
    return stall_percent > 0 && int'($urandom_range(99)) < stall_percent;
  endfunction


  // progress of the checks
  int     errors;
  int     job_errors[MAX_JOBS];
  int     outcomes_seen;
  int     trace_job;
  int     trace_seen[MAX_JOBS];
  longint step_start[MAX_JOBS];
  longint step_end  [MAX_JOBS];
  longint delivered [MAX_JOBS];
  int     store_job;
  int     store_beat;
  int     stored_beats[MAX_JOBS];
  longint last_activity;

  task automatic report(input int job, input string message);
    errors++;
    if (job >= 0 && job < MAX_JOBS) job_errors[job]++;
    if (errors <= 40) $display("tb_lane: error at cycle %0d, job %0d: %s", cycle, job, message);
  endtask

  // Drive and sample every port at the falling edge. Outputs of the lane
  // are registered, so what is seen there is what the next rising edge
  // takes, and the testbench never races the lane at the rising edge.

  // check trace entries in step order
  always @(negedge clk) if (rst_n && trace_valid) begin
    int index;
    int address;
    last_activity = cycle;
    while (trace_job < jobs && trace_seen[trace_job] >= step_count[trace_job])
      trace_job++;
    if (trace_job >= jobs || trace_seen[trace_job] >= step_count[trace_job]) begin
      report(trace_job, $sformatf("trace entry %h at %h with no step left", trace_data, trace_addr));
    end else begin
      index = trace_seen[trace_job];
      address = job_targets[trace_job] * 1024 + first_step[trace_job] - 2 + index;
      if (int'(trace_addr) != address || trace_data !== steps[trace_job][index])
        report(trace_job, $sformatf("step %0d: entry %h at %0d, model %h at %0d",
                                    first_step[trace_job] + index, trace_data, trace_addr,
                                    steps[trace_job][index], address));
      if (trace_generation !== 8'(trace_job))
        report(trace_job, $sformatf("step %0d: arm generation %0d, the job's is %0d",
                                    first_step[trace_job] + index, trace_generation, 8'(trace_job)));
      if (index == 0) step_start[trace_job] = cycle;
      step_end[trace_job] = cycle;
      trace_seen[trace_job]++;
    end
  end

  // Check that a store, once offered, stays offered with its tag until its
  // last beat, so that its beats leave in every cycle with ready high.
  logic store_open = 1'b0;
  int   store_open_tag;
  int   stores_closed = 0;

  // check stored band states
  always @(negedge clk) begin
    state_store_ready = rst_n && !stall();
    if (rst_n && store_open && !state_store_valid)
      report(store_open_tag, "store valid dropped before its last beat");
    else if (rst_n && store_open && int'(state_store_tag) != store_open_tag)
      report(store_open_tag, $sformatf("store tag changed to %0d before its last beat", state_store_tag));
    if (rst_n && state_store_valid) begin
      if (!store_open) store_open_tag = int'(state_store_tag);
      store_open = !(state_store_ready && state_store_last);
      if (state_store_ready && state_store_last) stores_closed++;
    end
    if (rst_n && state_store_valid && state_store_ready) begin
    last_activity = cycle;
    store_job = int'(state_store_tag);
    if (store_job >= jobs) begin
      report(store_job, "state beat with an unknown tag");
    end else if (beats_out[store_job] == 0) begin
      report(store_job, "state stored for a job that does not pause");
    end else if (stored_beats[store_job] >= BEATS) begin
      report(store_job, "more state beats than the format holds");
    end else begin
      store_beat = stored_beats[store_job];
      if (state_store_data !== state_out[store_job][store_beat])
        report(store_job, $sformatf("state beat %0d is %h, model %h", store_beat,
                                    state_store_data, state_out[store_job][store_beat]));
      if (state_store_last !== (store_beat == BEATS - 1))
        report(store_job, $sformatf("last flag %b on beat %0d", state_store_last, store_beat));
      stored_beats[store_job]++;
    end
    end
  end

  // check outcomes in job order
  always @(negedge clk) begin
    int job;
    outcome_ready = rst_n && !stall();
    if (rst_n && outcome_valid && outcome_ready) begin
    last_activity = cycle;
    job = int'(outcome_tag);
    if (job != outcomes_seen) begin
      report(outcomes_seen, $sformatf("outcome with tag %0d out of order", job));
    end else begin
      if (int'(outcome_status) != expect_status[job] || int'(outcome_count) != expect_count[job]
          || int'(outcome_cost) != expect_cost[job])
        report(job, $sformatf("outcome %0d %0d %0d, model %0d %0d %0d", outcome_status,
                              outcome_count, outcome_cost, expect_status[job], expect_count[job],
                              expect_cost[job]));
      if (stored_beats[job] != beats_out[job])
        report(job, $sformatf("outcome after %0d of %0d state beats", stored_beats[job],
                              beats_out[job]));
      if (trace_seen[job] != step_count[job])
        report(job, $sformatf("outcome after %0d of %0d steps", trace_seen[job], step_count[job]));
    end
    outcomes_seen++;
    if (outcomes_seen % 100 == 0) $display("tb_lane: %0d of %0d jobs done", outcomes_seen, jobs);
    end
  end

  // drive one job, its chunk rows and its state beats
  int slot_user[4];
  int slot_key [4];

  int job_sent;

  task automatic wait_idle();
    while (busy || outcomes_seen < job_sent) @(negedge clk);
  endtask

  task automatic send_job(input int job);
    int slot;
    int key;
    int bank;

    // rebind a table only while no job of the lane can read it
    bank = job_banks[job];
    if (bound_levels[bank][job_targets[job]] != job_levels[job]
        || bound_thresholds[bank] != job_limits[job]) begin
      wait_idle();
      bound_levels[bank][job_targets[job]] = job_levels[job];
      bound_thresholds[bank] = job_limits[job];
    end

    // reuse the slot of the previous job of the same chunk
    key = job_channel[job] * 65536 * 64 + job_read[job] * 64 + job_chunk[job];
    slot = -1;
    for (int s = 0; s < 4; s++)
      if (slot_key[s] == key) slot = s;
    if (slot >= 0) begin
      for (int i = 0; i < HIST + CHUNK; i++)
        if (job_events[job][i] !== job_events[slot_user[slot]][i]) slot = -1;
    end
    if (slot < 0) begin
      slot = job % 4;
      for (int s = 0; s < 4; s++)
        if (slot_user[s] < slot_user[slot]) slot = s;
      while (outcomes_seen <= slot_user[slot]) @(negedge clk);
      for (int row = 0; row < ROWS; row++) begin
        chunk_wr_en   = 1'b1;
        chunk_wr_addr = {2'(slot), 5'(row)};
        for (int q = 0; q < 8; q++) chunk_wr_data[q*8 +: 8] = job_events[job][row*8 + q];
        @(negedge clk);
      end
      chunk_wr_en = 1'b0;
      slot_key[slot] = key;
    end
    slot_user[slot] = job;

    // descriptor
    job_valid      = 1'b1;
    job_first      = job_firsts[job] != 0;
    job_horizon    = 10'(job_horizons[job]);
    job_bank       = 1'(bank);
    job_target     = 4'(job_targets[job]);
    job_slot       = 2'(slot);
    job_trace      = 1'b1;
    job_generation = 8'(job);
    job_tag        = 16'(job);
    while (!job_ready) @(negedge clk);
    @(negedge clk);
    job_valid = 1'b0;
    delivered[job] = cycle;

    // state beats, with random gaps when stalls are on
    for (int i = 0; i < beats_in[job]; i++) begin
      while (stall()) begin
        state_load_valid = 1'b0;
        @(negedge clk);
      end
      state_load_valid = 1'b1;
      state_load_data  = state_in[job][i];
      @(negedge clk);
      delivered[job] = cycle;
    end
    state_load_valid = 1'b0;
    job_sent = job + 1;
  endtask

  // job switch between consecutive jobs
  int     switch_pairs;
  int     switch_max;
  longint switch_sum;
  int     all_pairs;
  int     all_max;
  longint all_sum;
  longint first_cycle;
  longint last_cycle;
  longint total_steps;

  task automatic measure_switches();
    int gap;
    switch_pairs = 0;
    switch_max = 0;
    switch_sum = 0;
    all_pairs = 0;
    all_max = 0;
    all_sum = 0;
    total_steps = 0;
    first_cycle = -1;
    for (int job = 0; job < jobs; job++) begin
      total_steps += step_count[job];
      if (step_count[job] > 0) begin
        if (first_cycle < 0) first_cycle = step_start[job];
        last_cycle = step_end[job];
      end
    end
    for (int job = 0; job + 1 < jobs; job++) begin
      if (step_count[job] == 0 || step_count[job + 1] == 0) continue;
      gap = int'(step_start[job + 1] - step_end[job] - 1);
      all_pairs++;
      all_sum += gap;
      if (gap > all_max) all_max = gap;

      // count only pairs whose next job was in the lane early enough to preload
      if (delivered[job + 1] + lead <= step_end[job]) begin
        switch_pairs++;
        switch_sum += gap;
        if (gap > switch_max) switch_max = gap;
        if (gap > max_switch)
          $display("tb_lane: job switch of %0d cycles after job %0d", gap, job);
      end
    end
  endtask

  // run
  initial begin
    int passed;
    int failed;

    if (!$value$plusargs("vectors=%s", vectors_path)) vectors_path = "vectors.txt";
    if (!$value$plusargs("name=%s", case_name)) case_name = vectors_path;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("max_switch=%d", max_switch)) max_switch = 10;
    if (!$value$plusargs("lead=%d", lead)) lead = 24;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("only=%d", only)) only = -1;
    void'($urandom(seed));

    read_vectors();
    $display("tb_lane: %s, band width %0d, %0d jobs, stalls %0d%%", case_name, W, jobs, stall_percent);

    for (int b = 0; b < 2; b++) begin
      bound_thresholds[b] = -1;
      for (int t = 0; t < TARGETS; t++) bound_levels[b][t] = -1;
    end
    for (int s = 0; s < 4; s++) begin
      slot_user[s] = -1;
      slot_key[s] = -1;
    end
    errors = 0;
    outcomes_seen = 0;
    trace_job = 0;
    job_sent = 0;
    last_activity = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    fork
      for (int job = 0; job < jobs; job++) send_job(job);
      begin
        while (outcomes_seen < jobs && cycle - last_activity < IDLE_LIMIT) @(posedge clk);
      end
    join_any
    while (outcomes_seen < jobs && cycle - last_activity < IDLE_LIMIT) @(posedge clk);
    if (outcomes_seen < jobs)
      report(outcomes_seen, $sformatf("time-out, %0d of %0d outcomes after %0d idle cycles",
                                      outcomes_seen, jobs, IDLE_LIMIT));
    repeat (50) @(posedge clk);
    if (busy) report(-1, "lane still busy after the last outcome");

    // tally
    passed = 0;
    failed = 0;
    for (int job = 0; job < jobs; job++) begin
      if (job_errors[job] == 0 && trace_seen[job] == step_count[job]
          && stored_beats[job] == beats_out[job] && job < outcomes_seen)
        passed++;
      else
        failed++;
    end

    measure_switches();
    $display("tb_lane: %s W=%0d: %0d jobs, %0d steps, %0d cycles from first to last step, %0.1f cycles per job, %0.1f steps per job",
             case_name, W, jobs, total_steps, last_cycle - first_cycle + 1,
             real'(last_cycle - first_cycle + 1) / jobs, real'(total_steps) / jobs);
    $display("tb_lane: %s W=%0d: job switch over %0d pairs with a lead of %0d cycles: max %0d, mean %0.2f (all %0d pairs: max %0d, mean %0.2f)",
             case_name, W, switch_pairs, lead, switch_max,
             switch_pairs > 0 ? real'(switch_sum) / switch_pairs : 0.0,
             all_pairs, all_max, all_pairs > 0 ? real'(all_sum) / all_pairs : 0.0);
    // judge the switch only where it was measured and stalls are off
    if (stall_percent != 0 || switch_pairs == 0) begin
      $display("tb_lane: job switch not judged in this run");
    end else if (switch_max <= max_switch) begin
      passed++;
    end else begin
      failed++;
      $display("tb_lane: job switch check failed (%0d pairs, max %0d, limit %0d)",
               switch_pairs, switch_max, max_switch);
    end
    $display("tb_lane: %0d stores held valid to their last beat", stores_closed);
    $display("tb_lane: %0d errors", errors);
    $display("tb_lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) $fatal(1);
    $finish;
  end

endmodule
