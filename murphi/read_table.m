-- Per-read table pipeline

const
  ENTRIES: 2;
  TARGETS: 2;
  READS: 3;
  CHUNKS: 2;
  LANES: 2;
  BANKS: 2;
  READY_DEPTH: 2;
  WRITE_DEPTH: 2;
  COMMITS: 1;
  DISABLES: 1;
  LINK_LOSSES: 0;
  MEMORY_RESETS: 0;

  -- rules under check, each one turned off alone to show what it prevents
  FORWARD: true;
  DECIDE_AT_END: true;
  CHUNK_AFTER_END: true;
  COUNT_DROPPED: true;
  RELEASE_AT_FREE: true;
  BIND_AT_WRITE: true;
  START_BEFORE_EVENTS: true;

type
  entry_t: 0..ENTRIES-1;
  target_t: 0..TARGETS-1;
  read_t: 0..READS-1;
  read_count_t: 0..READS;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  bank_t: 0..BANKS-1;
  ready_index_t: 0..READY_DEPTH-1;
  ready_count_t: 0..READY_DEPTH;
  write_index_t: 0..WRITE_DEPTH-1;
  write_count_t: 0..WRITE_DEPTH;
  bound_count_t: 0..ENTRIES;

  entry_state_t: enum { FREE, OPEN, ENDED, DECIDED, ABORTED };
  op_kind_t: enum { START, CHUNK, READ_END, OUTCOME, REQUEST, DISABLE, SWEEP };
  source_t: enum { SEGMENTER, WRITE_PATH, LANE_0, LANE_1, SCHEDULER, HOST, RESET_SWEEP };
  sweep_kind_t: enum { LINK_LOSS, MEMORY_RESET };

  entry_r: record
    state: entry_state_t;
    read: read_t;
    bank: bank_t;
    bound: boolean;
    horizon: chunk_count_t;
    raised: chunk_count_t;
    done: chunk_count_t;
    queued: 0..CHUNKS;
    busy: boolean;
    jobs: lane_count_t;
    live: array[target_t] of boolean;
  end;

  row_t: array[entry_t] of entry_r;

  op_r: record
    kind: op_kind_t;
    read: read_t;
    chunk: chunk_t;
    horizon: chunk_count_t;
    target: target_t;
    finished: boolean;
    sweep: sweep_kind_t;
    bank: bank_t;
  end;

  job_r: record
    read: read_t;
    target: target_t;
  end;

var
  -- table and its pipeline register
  row: row_t;
  stage_valid: boolean;
  stage_op: op_r;
  stage_row: row_t;
  active_bank: bank_t;
  bound: array[bank_t] of bound_count_t;

  -- sources
  segmenter_open: boolean;
  segmenter_read: read_t;
  segmenter_chunks: chunk_count_t;
  segmenter_entry: boolean;
  started: read_count_t;
  segment_valid: boolean;
  segment_op: op_r;
  write_path: array[write_index_t] of op_r;
  write_count: write_count_t;
  ready: array[ready_index_t] of op_r;
  ready_count: ready_count_t;
  issue_valid: boolean;
  issue_read: read_t;
  issue_mask: array[target_t] of boolean;
  lane_busy: array[lane_t] of boolean;
  lane_job: array[lane_t] of job_r;
  outcome_valid: array[lane_t] of boolean;
  outcome: array[lane_t] of op_r;
  host_valid: boolean;
  sweep_valid: boolean;
  sweep_kind: sweep_kind_t;
  sweeping: boolean;
  swap_reset: boolean;
  commits: 0..COMMITS;
  disables: 0..DISABLES;
  link_losses: 0..LINK_LOSSES;
  memory_resets: 0..MEMORY_RESETS;

  -- ghosts
  records: array[read_t] of 0..1;
  closed: array[read_t] of boolean;

-- helpers

function find(r: row_t; read: read_t; e: entry_t): boolean;
begin
  return r[e].state != FREE & r[e].read = read;
end;

function in_work(s: entry_state_t): boolean;
begin
  return s = OPEN | s = ENDED;
end;

function any_live(x: entry_r): boolean;
begin
  for t: target_t do
    if x.live[t] then return true; end;
  end;
  return false;
end;

procedure add_record(read: read_t);
begin
  assert read < started "record for a read that never started";
  assert records[read] = 0 "second decision record for one read";
  records[read] := 1;
end;

-- check the eject rule when a decision is taken
procedure decided(var x: entry_r);
begin
  if x.state = OPEN then
    assert !closed[x.read] "eject for a read that is no longer open";
  end;
  add_record(x.read);
  x.state := DECIDED;
  if !RELEASE_AT_FREE & x.bound then
    bound[x.bank] := bound[x.bank] - 1;
    x.bound := false;
  end;
end;

procedure aborted(var x: entry_r);
begin
  add_record(x.read);
  x.state := ABORTED;
  if !RELEASE_AT_FREE & x.bound then
    bound[x.bank] := bound[x.bank] - 1;
    x.bound := false;
  end;
end;

-- look for anything that still refers to a read
function referenced(read: read_t): boolean;
begin
  for i: ready_index_t do
    if i < ready_count & ready[i].read = read then return true; end;
  end;
  if issue_valid & issue_read = read then return true; end;
  for l: lane_t do
    if lane_busy[l] & lane_job[l].read = read then return true; end;
    if outcome_valid[l] & outcome[l].read = read then return true; end;
  end;
  if stage_valid & (stage_op.kind = OUTCOME | stage_op.kind = REQUEST)
     & stage_op.read = read then
    return true;
  end;
  return false;
end;

procedure try_free(var x: entry_r);
begin
  if (x.state = DECIDED | x.state = ABORTED) & x.queued = 0 & x.jobs = 0 then
    assert !referenced(x.read) "entry freed while a chunk of it is queued or in flight";
    if x.bound then
      bound[x.bank] := bound[x.bank] - 1;
    end;
    undefine x;
    x.state := FREE;
  end;
end;

procedure chunk_end(var x: entry_r);
begin
  x.busy := false;
  x.queued := x.queued - 1;
  if in_work(x.state) then
    x.done := x.done + 1;
    if !any_live(x) | x.done = CHUNKS then
      decided(x);
    elsif x.state = ENDED & x.done = x.horizon then
      decided(x);
    end;
  end;
end;

function start_bank(op: op_r): bank_t;
begin
  if BIND_AT_WRITE then return active_bank; end;
  return op.bank;
end;

-- write stage of the pipeline
procedure write_back(op: op_r; snapshot: row_t);
var x: entry_r; hit: boolean; target: entry_t; free_found: boolean;
begin
  hit := false;
  undefine target;

  switch op.kind
  case START:
    free_found := false;
    for e: entry_t do
      if !free_found & snapshot[e].state = FREE then
        free_found := true;
        target := e;
      end;
    end;
    if !free_found then
      -- overrun, no entry to hold the read
      add_record(op.read);
      return;
    end;

    -- the event queue learns the entry before the first event is written
    if segmenter_open & segmenter_read = op.read then
      segmenter_entry := true;
    end;
    x := snapshot[target];
    x.state := OPEN;
    x.read := op.read;
    x.bank := start_bank(op);
    x.bound := true;
    bound[x.bank] := bound[x.bank] + 1;
    x.horizon := 0;
    x.raised := 0;
    x.done := 0;
    x.queued := 0;
    x.busy := false;
    x.jobs := 0;
    for t: target_t do x.live[t] := true; end;
    row[target] := x;
    return;

  case SWEEP, DISABLE:
    for e: entry_t do
      x := snapshot[e];
      if in_work(x.state) then
        aborted(x);
      end;
      if op.kind = SWEEP & op.sweep = MEMORY_RESET & x.state != FREE then
        -- jobs were dropped by the reset
        if x.busy then
          x.busy := false;
          x.queued := x.queued - 1;
        end;
        x.jobs := 0;
      end;
      try_free(x);
      row[e] := x;
    end;
    if op.kind = SWEEP then
      sweeping := false;
      if op.sweep = MEMORY_RESET then swap_reset := false; end;
    end;
    return;

  else
  end;

  for e: entry_t do
    if find(snapshot, op.read, e) then
      hit := true;
      target := e;
    end;
  end;

  -- nothing held for this read
  if !hit then
    assert op.kind != OUTCOME "outcome for a read with no entry";
    assert op.kind != REQUEST "chunk queued for a read with no entry";
    return;
  end;
  x := snapshot[target];

  switch op.kind
  case CHUNK:
    if x.state = OPEN | (CHUNK_AFTER_END & x.state = ENDED) then
      if ready_count = READY_DEPTH then
        aborted(x);
      else
        ready[ready_count] := op;
        ready_count := ready_count + 1;
        x.raised := x.raised + 1;
        x.queued := x.queued + 1;
      end;
    end;

  case READ_END:
    if x.state = OPEN then
      x.state := ENDED;
      x.horizon := op.horizon;
      if x.done = op.horizon & (op.horizon = 0 | DECIDE_AT_END) then
        decided(x);
      end;
    end;

  case REQUEST:
    -- a chunk taken while the swap engine is in reset is dropped
    if in_work(x.state) & !swap_reset then
      assert x.done = op.chunk "chunk served out of order";
      assert !issue_valid "chunk taken while jobs of another wait";
      x.busy := true;
      for t: target_t do
        issue_mask[t] := x.live[t];
        if x.live[t] then
          x.jobs := x.jobs + 1;
        end;
      end;
      if x.jobs = 0 then
        undefine issue_mask;
        chunk_end(x);
      else
        issue_valid := true;
        issue_read := op.read;
      end;
    else
      x.queued := x.queued - 1;
    end;

  case OUTCOME:
    if in_work(x.state) | COUNT_DROPPED then
      assert x.jobs > 0 "outcome with no job in flight";
      x.jobs := x.jobs - 1;
      if in_work(x.state) & op.finished then
        x.live[op.target] := false;
      end;
      if x.jobs = 0 then chunk_end(x); end;
    end;

  else
    error "unexpected operation";
  end;

  try_free(x);
  row[target] := x;
end;

function bound_in_table(b: bank_t): bound_count_t;
var n: bound_count_t;
begin
  n := 0;
  for e: entry_t do
    if row[e].state != FREE & row[e].bank = b then n := n + 1; end;
  end;
  return n;
end;

function grantable(s: source_t): boolean;
begin
  switch s
  case SEGMENTER: return segment_valid;
  case WRITE_PATH: return write_count > 0;
  case LANE_0: return outcome_valid[0];
  -- lane 0 goes first when both report
  case LANE_1: return outcome_valid[1] & !outcome_valid[0];
  case SCHEDULER:
    if ready_count = 0 | issue_valid then
      return false;
    end;
    if stage_valid & stage_op.kind = REQUEST then return false; end;
    for e: entry_t do
      if find(row, ready[0].read, e) & row[e].busy then return false; end;
    end;
    return true;
  case HOST: return host_valid;
  case RESET_SWEEP: return sweep_valid;
  end;
end;

function take(s: source_t): op_r;
var op: op_r;
begin
  switch s
  case SEGMENTER:
    op := segment_op;
    segment_valid := false;
    undefine segment_op;
  case WRITE_PATH:
    op := write_path[0];
    for i: write_index_t do
      if i + 1 < write_count then write_path[i] := write_path[i + 1]; end;
    end;
    undefine write_path[write_count - 1];
    write_count := write_count - 1;
  case LANE_0:
    op := outcome[0];
    outcome_valid[0] := false;
    undefine outcome[0];
  case LANE_1:
    op := outcome[1];
    outcome_valid[1] := false;
    undefine outcome[1];
  case SCHEDULER:
    op := ready[0];
    op.kind := REQUEST;
    for i: ready_index_t do
      if i + 1 < ready_count then ready[i] := ready[i + 1]; end;
    end;
    undefine ready[ready_count - 1];
    ready_count := ready_count - 1;
  case HOST:
    undefine op;
    op.kind := DISABLE;
    host_valid := false;
  case RESET_SWEEP:
    undefine op;
    op.kind := SWEEP;
    op.sweep := sweep_kind;
    sweep_valid := false;
    undefine sweep_kind;
  end;
  if op.kind = START then op.bank := active_bank; end;
  if op.kind = READ_END then closed[op.read] := true; end;
  return op;
end;

procedure advance(s: source_t; grant: boolean);
var before: row_t; op: op_r; written: op_r; snapshot: row_t; valid: boolean;
begin
  before := row;

  -- write the op that was read last cycle
  valid := stage_valid;
  written := stage_op;
  snapshot := stage_row;
  stage_valid := false;
  undefine stage_op;
  undefine stage_row;
  if valid then
    write_back(written, snapshot);
  end;

  -- read for the granted op, forwarded or not
  if grant then
    op := take(s);
    stage_valid := true;
    stage_op := op;
    if FORWARD then stage_row := row; else stage_row := before; end;
  end;
end;

function finished(): boolean;
begin
  if started != READS | segmenter_open | segment_valid | write_count != 0
     | ready_count != 0 | stage_valid | host_valid | sweep_valid | sweeping | issue_valid then
    return false;
  end;
  for l: lane_t do
    if lane_busy[l] | outcome_valid[l] then return false; end;
  end;
  for e: entry_t do
    if row[e].state != FREE then return false; end;
  end;
  return true;
end;

startstate
begin
  for e: entry_t do
    undefine row[e];
    row[e].state := FREE;
  end;
  stage_valid := false;
  undefine stage_op;
  undefine stage_row;
  active_bank := 0;
  for b: bank_t do bound[b] := 0; end;
  segmenter_open := false;
  undefine segmenter_read;
  undefine segmenter_chunks;
  segmenter_entry := false;
  started := 0;
  segment_valid := false;
  undefine segment_op;
  undefine write_path;
  write_count := 0;
  undefine ready;
  ready_count := 0;
  issue_valid := false;
  undefine issue_read;
  undefine issue_mask;
  for l: lane_t do
    lane_busy[l] := false;
    undefine lane_job[l];
    outcome_valid[l] := false;
    undefine outcome[l];
  end;
  host_valid := false;
  sweep_valid := false;
  undefine sweep_kind;
  sweeping := false;
  swap_reset := false;
  commits := 0;
  disables := 0;
  link_losses := 0;
  memory_resets := 0;
  for r: read_t do
    records[r] := 0;
    closed[r] := false;
  end;
end;

-- clock

ruleset s: source_t do
  rule "cycle with grant"
    grantable(s)
  ==>
  begin
    advance(s, true);
  end;
end;

rule "cycle without grant"
  stage_valid
==>
begin
  advance(SEGMENTER, false);
end;

-- segmenter and event queue

-- a new read waits until a disable or link loss has reached the table
rule "read start"
  !segmenter_open & !segment_valid & started < READS & !host_valid & !sweeping
  & !(stage_valid & stage_op.kind = DISABLE)
==>
begin
  segmenter_open := true;
  segmenter_read := started;
  segmenter_chunks := 0;
  segmenter_entry := false;
  segment_valid := true;
  undefine segment_op;
  segment_op.kind := START;
  segment_op.read := started;
  started := started + 1;
end;

rule "chunk written"
  segmenter_open & (segmenter_entry | !START_BEFORE_EVENTS) & segmenter_chunks < CHUNKS & write_count < WRITE_DEPTH
==>
begin
  undefine write_path[write_count];
  write_path[write_count].kind := CHUNK;
  write_path[write_count].read := segmenter_read;
  write_path[write_count].chunk := segmenter_chunks;
  write_count := write_count + 1;
  segmenter_chunks := segmenter_chunks + 1;
end;

rule "read end"
  segmenter_open & !segment_valid
==>
begin
  segment_valid := true;
  undefine segment_op;
  segment_op.kind := READ_END;
  segment_op.read := segmenter_read;
  segment_op.horizon := segmenter_chunks;
  segmenter_open := false;
  undefine segmenter_read;
  undefine segmenter_chunks;
  segmenter_entry := false;
end;

-- the last event of a chunk and the timeout come in the same sample
rule "timeout at a chunk boundary"
  segmenter_open & (segmenter_entry | !START_BEFORE_EVENTS) & !segment_valid & segmenter_chunks < CHUNKS & write_count < WRITE_DEPTH
==>
begin
  undefine write_path[write_count];
  write_path[write_count].kind := CHUNK;
  write_path[write_count].read := segmenter_read;
  write_path[write_count].chunk := segmenter_chunks;
  write_count := write_count + 1;
  segmenter_chunks := segmenter_chunks + 1;

  segment_valid := true;
  undefine segment_op;
  segment_op.kind := READ_END;
  segment_op.read := segmenter_read;
  segment_op.horizon := segmenter_chunks;
  segmenter_open := false;
  undefine segmenter_read;
  undefine segmenter_chunks;
  segmenter_entry := false;
end;

-- lanes

-- issue in target order to whichever lane is free
ruleset l: lane_t do
  rule "job issue"
    issue_valid & !lane_busy[l] & !outcome_valid[l]
  ==>
  var chosen: boolean; left: boolean;
  begin
    chosen := false;
    left := false;
    for t: target_t do
      if issue_mask[t] then
        if !chosen then
          chosen := true;
          issue_mask[t] := false;
          lane_busy[l] := true;
          undefine lane_job[l];
          lane_job[l].read := issue_read;
          lane_job[l].target := t;
        else
          left := true;
        end;
      end;
    end;
    if !left then
      issue_valid := false;
      undefine issue_read;
      undefine issue_mask;
    end;
  end;
end;

ruleset l: lane_t; f: boolean do
  rule "job outcome"
    lane_busy[l] & !outcome_valid[l]
  ==>
  begin
    outcome_valid[l] := true;
    undefine outcome[l];
    outcome[l].kind := OUTCOME;
    outcome[l].read := lane_job[l].read;
    outcome[l].target := lane_job[l].target;
    outcome[l].finished := f;
    lane_busy[l] := false;
    undefine lane_job[l];
  end;
end;

-- host

rule "commit"
  commits < COMMITS
==>
begin
  commits := commits + 1;
  active_bank := 1 - active_bank;
end;

rule "disable"
  disables < DISABLES & !host_valid & !segment_valid
==>
begin
  disables := disables + 1;
  host_valid := true;

  -- the segmenter drops the open read without an end
  if segmenter_open then
    segmenter_open := false;
    undefine segmenter_read;
    undefine segmenter_chunks;
    segmenter_entry := false;
  end;
end;

rule "link loss"
  link_losses < LINK_LOSSES & !sweep_valid & !sweeping & !segment_valid
==>
begin
  link_losses := link_losses + 1;
  sweep_valid := true;
  sweeping := true;
  sweep_kind := LINK_LOSS;
  if segmenter_open then
    segmenter_open := false;
    undefine segmenter_read;
    undefine segmenter_chunks;
    segmenter_entry := false;
  end;
end;

rule "memory reset"
  memory_resets < MEMORY_RESETS & !sweep_valid & !sweeping
==>
begin
  memory_resets := memory_resets + 1;
  sweep_valid := true;
  sweeping := true;
  sweep_kind := MEMORY_RESET;
  swap_reset := true;

  -- drop every job in flight
  issue_valid := false;
  undefine issue_read;
  undefine issue_mask;
  for l: lane_t do
    lane_busy[l] := false;
    undefine lane_job[l];
    outcome_valid[l] := false;
    undefine outcome[l];
  end;
  if stage_valid & stage_op.kind = OUTCOME then
    stage_valid := false;
    undefine stage_op;
    undefine stage_row;
  end;
end;

rule "all reads finished"
  finished()
==>
begin
  for r: read_t do
    assert records[r] = 1 "read without a decision record";
  end;
end;

-- properties

invariant "no bank writable while a read bound to it has work"
  forall b: bank_t do
    (b != active_bank & bound[b] = 0)
      -> (forall e: entry_t do row[e].state = FREE | row[e].bank != b end
          & !(stage_valid & stage_op.kind = START & start_bank(stage_op) = b))
  end;

invariant "bound counts match the table"
  RELEASE_AT_FREE -> forall b: bank_t do bound[b] = bound_in_table(b) end;

liveness "every run can finish"
  finished();
