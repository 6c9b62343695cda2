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
  LATE_REQUESTS: 1;

  -- rules under check, each one turned off alone to show what it prevents
  FORWARD: true;
  BYPASS: true;
  STALL_FOR_R: true;
  DECIDE_AT_END: true;
  CHUNK_AFTER_END: true;
  COUNT_DROPPED: true;
  RELEASE_AT_FREE: true;
  BIND_AT_WRITE: true;
  START_BEFORE_EVENTS: true;
  AGE_AFTER_LOOKUP: true;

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
  events_t: 0..READS + COMMITS + DISABLES + LINK_LOSSES + MEMORY_RESETS;
  work_t: 0..1023;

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
    done: chunk_count_t;
    queued: 0..CHUNKS;
    busy: boolean;
    jobs: lane_count_t;
    live: array[target_t] of boolean;
  end;

  row_t: array[entry_t] of entry_r;

  channel_r: record
    open_valid: boolean;
    open_entry: entry_t;
    held: array[entry_t] of boolean;
  end;

  op_r: record
    kind: op_kind_t;
    read: read_t;
    chunk: chunk_t;
    horizon: chunk_count_t;
    target: target_t;
    finished: boolean;
    late: boolean;
    sweep: sweep_kind_t;
    bank: bank_t;
    entry: entry_t;
  end;

  job_r: record
    read: read_t;
    target: target_t;
  end;

var
  -- table, channel word and the pipeline stages C, R and E
  row: row_t;
  channel: channel_r;
  c_valid: boolean;
  c_op: op_r;
  r_valid: boolean;
  r_op: op_r;
  r_entry: entry_t;
  r_has_entry: boolean;
  r_channel: channel_r;
  r_row: row_t;
  e_valid: boolean;
  e_op: op_r;
  e_entry: entry_t;
  e_has_entry: boolean;
  e_channel: channel_r;
  e_row: row_t;
  channel_old: channel_r;
  wrote_entry: array[entry_t] of boolean;
  wrote_channel: boolean;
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
  disable_next: entry_t;
  sweep_valid: boolean;
  sweep_next: entry_t;
  sweep_kind: sweep_kind_t;
  sweeping: boolean;
  swap_reset: boolean;
  commits: 0..COMMITS;
  disables: 0..DISABLES;
  link_losses: 0..LINK_LOSSES;
  memory_resets: 0..MEMORY_RESETS;
  late_requests: 0..LATE_REQUESTS;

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
  closed[x.read] := false;
  x.state := DECIDED;
  undefine x.horizon;
  undefine x.done;
  undefine x.live;
  if !RELEASE_AT_FREE & x.bound then
    bound[x.bank] := bound[x.bank] - 1;
    x.bound := false;
  end;
end;

procedure aborted(var x: entry_r);
begin
  add_record(x.read);
  closed[x.read] := false;
  x.state := ABORTED;
  undefine x.horizon;
  undefine x.done;
  undefine x.live;
  if !RELEASE_AT_FREE & x.bound then
    bound[x.bank] := bound[x.bank] - 1;
    x.bound := false;
  end;
end;

function in_flight(valid: boolean; op: op_r; read: read_t): boolean;
begin
  return valid & (op.kind = OUTCOME | op.kind = REQUEST) & op.read = read;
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
  if in_flight(c_valid, c_op, read) | in_flight(r_valid, r_op, read)
     | in_flight(e_valid, e_op, read) then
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

-- RAM writes of stage E, remembered for the bypass
procedure write_entry(e: entry_t; x: entry_r);
begin
  row[e] := x;
  wrote_entry[e] := true;
end;

procedure write_channel(c: channel_r);
begin
  channel := c;
  wrote_channel := true;
end;

-- stage E
procedure write_back(op: op_r; entry: entry_t; has_entry: boolean; snapshot: row_t; now: channel_r);
var x: entry_r; hit: boolean; target: entry_t; next: channel_r;
begin
  hit := false;
  undefine target;
  next := now;

  switch op.kind
  case START:
    next.open_valid := false;
    if !has_entry then
      -- overrun, no entry to hold the read
      add_record(op.read);
      write_channel(next);
      return;
    end;
    assert snapshot[entry].state = FREE "start written over a held entry";

    -- the event queue learns the entry before the first event is written
    if segmenter_open & segmenter_read = op.read then
      segmenter_entry := true;
    end;
    x := snapshot[entry];
    x.state := OPEN;
    x.read := op.read;
    x.bank := start_bank(op);
    x.bound := true;
    bound[x.bank] := bound[x.bank] + 1;
    x.horizon := 0;
    x.done := 0;
    x.queued := 0;
    x.busy := false;
    x.jobs := 0;
    for t: target_t do x.live[t] := true; end;
    write_entry(entry, x);
    next.open_valid := true;
    next.open_entry := entry;
    next.held[entry] := true;
    write_channel(next);
    return;

  case READ_END:
    for e: entry_t do
      if row[e].state = OPEN & row[e].read = op.read then
        closed[op.read] := true;
      end;
    end;
    next.open_valid := false;
    write_channel(next);
    if !has_entry then return; end;
    x := snapshot[entry];
    if x.state != OPEN then return; end;
    assert x.read = op.read "end applied to another read";
    x.state := ENDED;
    x.horizon := op.horizon;
    if x.done = op.horizon & (op.horizon = 0 | DECIDE_AT_END) then
      decided(x);
    end;
    try_free(x);
    if x.state = FREE then next.held[entry] := false; end;
    write_entry(entry, x);
    write_channel(next);
    return;

  case SWEEP, DISABLE:
    x := snapshot[op.entry];
    if in_work(x.state) then
      aborted(x);
    end;
    if op.kind = SWEEP & op.sweep = MEMORY_RESET then
      if x.state != FREE then
        -- jobs were dropped by the reset
        if x.busy then
          x.busy := false;
          x.queued := x.queued - 1;
        end;
        x.jobs := 0;
      end;
    else
      next.open_valid := false;
    end;
    try_free(x);
    if x.state = FREE then next.held[op.entry] := false; end;
    write_entry(op.entry, x);
    write_channel(next);
    if op.kind = SWEEP & op.entry = ENTRIES - 1 then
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
        x.queued := x.queued + 1;
      end;
    end;

  case REQUEST:
    if !AGE_AFTER_LOOKUP & op.late then
      x.queued := x.queued - 1;
      if in_work(x.state) then aborted(x); else add_record(x.read); end;

    -- a late chunk is not served and aborts a read that would get go
    elsif in_work(x.state) & !swap_reset & op.late & any_live(x) then
      x.queued := x.queued - 1;
      aborted(x);

    -- answered go
    elsif in_work(x.state) & !swap_reset then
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

    -- dropped, as is every chunk taken while the swap engine is in reset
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
  write_entry(target, x);
  if x.state = FREE then
    next.held[target] := false;
    write_channel(next);
  end;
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

-- a sweep goes ahead of every other request, a disable ahead of the rest
function grantable(s: source_t): boolean;
begin
  if s != RESET_SWEEP & sweep_valid then return false; end;
  if s != RESET_SWEEP & s != HOST & host_valid then return false; end;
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
    if (c_valid & c_op.kind = REQUEST) | (r_valid & r_op.kind = REQUEST)
       | (e_valid & e_op.kind = REQUEST) then
      return false;
    end;
    for e: entry_t do
      if find(row, ready[0].read, e) & row[e].busy then return false; end;
    end;
    return true;
  case HOST: return host_valid;
  case RESET_SWEEP: return sweep_valid;
  end;
end;

function take(s: source_t; late: boolean): op_r;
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
    op.late := late;
    for i: ready_index_t do
      if i + 1 < ready_count then ready[i] := ready[i + 1]; end;
    end;
    undefine ready[ready_count - 1];
    ready_count := ready_count - 1;
  case HOST:
    -- one op per entry
    undefine op;
    op.kind := DISABLE;
    op.entry := disable_next;
    if disable_next = ENTRIES - 1 then
      host_valid := false;
      undefine disable_next;
    else
      disable_next := disable_next + 1;
    end;
  case RESET_SWEEP:
    undefine op;
    op.kind := SWEEP;
    op.sweep := sweep_kind;
    op.entry := sweep_next;
    if sweep_next = ENTRIES - 1 then
      sweep_valid := false;
      undefine sweep_kind;
      undefine sweep_next;
    else
      sweep_next := sweep_next + 1;
    end;
  end;
  if op.kind = START & !BIND_AT_WRITE then op.bank := active_bank; end;
  return op;
end;

-- a start or end picks its entry from the channel word, so it waits in C
-- while an op ahead of it can still change that word
function stall_c(): boolean;
begin
  return c_valid & (c_op.kind = START | c_op.kind = READ_END)
         & (e_valid | (STALL_FOR_R & r_valid));
end;

function pipe_free(): boolean;
begin
  return !c_valid | !stall_c();
end;

-- one clock edge of the table pipeline
procedure advance(s: source_t; grant: boolean; late: boolean);
var before: row_t; channel_before: channel_r; view: channel_r; stall: boolean;
    op: op_r; entry: entry_t; has_entry: boolean; snapshot: row_t; now: channel_r; valid: boolean;
begin
  before := row;
  channel_before := channel;
  stall := stall_c();
  for e: entry_t do wrote_entry[e] := false; end;
  wrote_channel := false;

  -- E writes back
  valid := e_valid;
  if valid then
    op := e_op;
    if !isundefined(e_entry) then entry := e_entry; end;
    has_entry := e_has_entry;
    snapshot := e_row;
    now := e_channel;
  end;
  e_valid := false;
  undefine e_op;
  undefine e_entry;
  undefine e_has_entry;
  undefine e_row;
  undefine e_channel;
  if valid then
    write_back(op, entry, has_entry, snapshot, now);
  end;

  -- R moves to E and takes in the write of E
  if r_valid then
    e_valid := true;
    e_op := r_op;
    if !isundefined(r_entry) then e_entry := r_entry; end;
    e_has_entry := r_has_entry;
    e_row := r_row;
    e_channel := r_channel;
    if BYPASS then
      for e: entry_t do
        if wrote_entry[e] then e_row[e] := row[e]; end;
      end;
      if wrote_channel then e_channel := channel; end;
    end;
    r_valid := false;
    undefine r_op;
    undefine r_entry;
    undefine r_has_entry;
    undefine r_row;
    undefine r_channel;
  end;

  -- C picks its entry from the channel word read at the last edge and moves to R
  if c_valid & !stall then
    if FORWARD then view := channel_before; else view := channel_old; end;
    r_valid := true;
    r_op := c_op;
    switch c_op.kind
    case START:
      r_has_entry := false;
      for e: entry_t do
        if !r_has_entry & !view.held[e] then
          r_has_entry := true;
          r_entry := e;
        end;
      end;
    case READ_END:
      r_has_entry := view.open_valid;
      if view.open_valid then r_entry := view.open_entry; end;
    case SWEEP, DISABLE:
      r_has_entry := true;
      r_entry := c_op.entry;
    else
      -- given entry, found by read number in E
      r_has_entry := true;
    end;
    r_channel := view;
    if BYPASS & wrote_channel then r_channel := channel; end;
    if FORWARD then r_row := row; else r_row := before; end;
    c_valid := false;
    undefine c_op;
  end;

  -- the channel RAM is read at every edge, the write of this edge is missed
  if !FORWARD then channel_old := channel_before; end;

  if grant then
    c_valid := true;
    c_op := take(s, late);
  end;

  for e: entry_t do wrote_entry[e] := false; end;
  wrote_channel := false;
end;

function finished(): boolean;
begin
  if started != READS | segmenter_open | segment_valid | write_count != 0
     | ready_count != 0 | c_valid | r_valid | e_valid | host_valid | sweep_valid | sweeping
     | issue_valid then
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

-- progress measure

-- Every rule but "all reads finished" must count one of the bounded events
-- or lower the work left, so no run can loop. Together with the stuck-state
-- check this makes every run end in finished(), and Rumur's liveness pass,
-- far too slow at this size, is not needed.
function events(): events_t;
begin
  return started + commits + disables + link_losses + memory_resets;
end;

function stage_work(valid: boolean; op: op_r; stage: 0..2): work_t;
begin
  if !valid then return 0; end;
  switch op.kind
  case CHUNK: return 17 + stage;
  case REQUEST: return 13 + stage;
  else return 1 + stage;
  end;
end;

-- Each item weighs more than all the items it can create. The weights hold
-- for two targets, a request in E creating up to two jobs of weight 6.
function work(): work_t;
var w: work_t;
begin
  w := 0;
  if segmenter_open then
    w := w + 5 + 21 * (CHUNKS - segmenter_chunks);
  end;
  if segment_valid then w := w + 4; end;
  w := w + 20 * write_count;
  w := w + stage_work(c_valid, c_op, 2) + stage_work(r_valid, r_op, 1)
         + stage_work(e_valid, e_op, 0);
  w := w + 16 * ready_count;
  if issue_valid then
    for t: target_t do
      if issue_mask[t] then w := w + 6; end;
    end;
  end;
  for l: lane_t do
    if lane_busy[l] then w := w + 5; end;
    if outcome_valid[l] then w := w + 4; end;
  end;
  if host_valid then w := w + 4 * (ENTRIES - disable_next); end;
  if sweep_valid then w := w + 4 * (ENTRIES - sweep_next); end;
  return w;
end;

procedure made_progress(events_before: events_t; work_before: work_t);
begin
  assert events() > events_before | (events() = events_before & work() < work_before)
    "step without progress";
end;

startstate
begin
  for e: entry_t do
    undefine row[e];
    row[e].state := FREE;
  end;
  channel.open_valid := false;
  undefine channel.open_entry;
  for e: entry_t do channel.held[e] := false; end;
  c_valid := false;
  undefine c_op;
  r_valid := false;
  undefine r_op;
  undefine r_entry;
  undefine r_has_entry;
  undefine r_channel;
  undefine r_row;
  e_valid := false;
  undefine e_op;
  undefine e_entry;
  undefine e_has_entry;
  undefine e_channel;
  undefine e_row;
  undefine channel_old;
  for e: entry_t do wrote_entry[e] := false; end;
  wrote_channel := false;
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
  undefine disable_next;
  sweep_valid := false;
  undefine sweep_next;
  undefine sweep_kind;
  sweeping := false;
  swap_reset := false;
  commits := 0;
  disables := 0;
  link_losses := 0;
  memory_resets := 0;
  late_requests := 0;
  for r: read_t do
    records[r] := 0;
    closed[r] := false;
  end;
end;

-- clock

ruleset s: source_t do
  rule "cycle with grant"
    grantable(s) & pipe_free()
  ==>
  var events_before: events_t; work_before: work_t;
  begin
    events_before := events();
    work_before := work();
    advance(s, true, false);
    made_progress(events_before, work_before);
  end;
end;

-- The scheduler finds its chunk older than the dispatch limit. The limit is
-- left out, so any chunk request can be the late one.
rule "cycle with late chunk request"
  late_requests < LATE_REQUESTS & grantable(SCHEDULER) & pipe_free()
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  late_requests := late_requests + 1;
  advance(SCHEDULER, true, true);
  made_progress(events_before, work_before);
end;

-- A waiting request other than the scheduler's is granted as soon as C can
-- take it. Its source can raise it in any later cycle instead, so no timing
-- is lost, and idle cycles with a request waiting only add states.
rule "cycle without grant"
  (c_valid | r_valid | e_valid)
  & !(pipe_free() & exists s: source_t do s != SCHEDULER & grantable(s) end)
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  advance(SEGMENTER, false, false);
  made_progress(events_before, work_before);
end;

-- segmenter and event queue

-- a new read waits until a disable or link loss has reached the table
rule "read start"
  !segmenter_open & !segment_valid & started < READS & !host_valid & !sweeping
  & !(c_valid & c_op.kind = DISABLE) & !(r_valid & r_op.kind = DISABLE)
  & !(e_valid & e_op.kind = DISABLE)
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  segmenter_open := true;
  segmenter_read := started;
  segmenter_chunks := 0;
  segmenter_entry := false;
  segment_valid := true;
  undefine segment_op;
  segment_op.kind := START;
  segment_op.read := started;
  started := started + 1;
  made_progress(events_before, work_before);
end;

rule "chunk written"
  segmenter_open & (segmenter_entry | !START_BEFORE_EVENTS) & segmenter_chunks < CHUNKS & write_count < WRITE_DEPTH
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  undefine write_path[write_count];
  write_path[write_count].kind := CHUNK;
  write_path[write_count].read := segmenter_read;
  write_path[write_count].chunk := segmenter_chunks;
  write_count := write_count + 1;
  segmenter_chunks := segmenter_chunks + 1;
  made_progress(events_before, work_before);
end;

rule "read end"
  segmenter_open & !segment_valid
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  segment_valid := true;
  undefine segment_op;
  segment_op.kind := READ_END;
  segment_op.read := segmenter_read;
  segment_op.horizon := segmenter_chunks;
  segmenter_open := false;
  undefine segmenter_read;
  undefine segmenter_chunks;
  segmenter_entry := false;
  made_progress(events_before, work_before);
end;

-- the last event of a chunk and the timeout come in the same sample
rule "timeout at a chunk boundary"
  segmenter_open & (segmenter_entry | !START_BEFORE_EVENTS) & !segment_valid & segmenter_chunks < CHUNKS & write_count < WRITE_DEPTH
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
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
  made_progress(events_before, work_before);
end;

-- lanes

-- issue in target order to whichever lane is free
ruleset l: lane_t do
  rule "job issue"
    issue_valid & !lane_busy[l] & !outcome_valid[l]
  ==>
  var chosen: boolean; left: boolean; events_before: events_t; work_before: work_t;
  begin
    events_before := events();
    work_before := work();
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
    made_progress(events_before, work_before);
  end;
end;

ruleset l: lane_t; f: boolean do
  rule "job outcome"
    lane_busy[l] & !outcome_valid[l]
  ==>
  var events_before: events_t; work_before: work_t;
  begin
    events_before := events();
    work_before := work();
    outcome_valid[l] := true;
    undefine outcome[l];
    outcome[l].kind := OUTCOME;
    outcome[l].read := lane_job[l].read;
    outcome[l].target := lane_job[l].target;
    outcome[l].finished := f;
    lane_busy[l] := false;
    undefine lane_job[l];
    made_progress(events_before, work_before);
  end;
end;

-- host

rule "commit"
  commits < COMMITS
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  commits := commits + 1;
  active_bank := 1 - active_bank;
  made_progress(events_before, work_before);
end;

rule "disable"
  disables < DISABLES & !host_valid & !segment_valid
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  disables := disables + 1;
  host_valid := true;
  disable_next := 0;

  -- the segmenter drops the open read without an end
  if segmenter_open then
    segmenter_open := false;
    undefine segmenter_read;
    undefine segmenter_chunks;
    segmenter_entry := false;
  end;
  made_progress(events_before, work_before);
end;

rule "link loss"
  link_losses < LINK_LOSSES & !sweep_valid & !sweeping & !segment_valid
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  link_losses := link_losses + 1;
  sweep_valid := true;
  sweeping := true;
  sweep_kind := LINK_LOSS;
  sweep_next := 0;
  if segmenter_open then
    segmenter_open := false;
    undefine segmenter_read;
    undefine segmenter_chunks;
    segmenter_entry := false;
  end;
  made_progress(events_before, work_before);
end;

rule "memory reset"
  memory_resets < MEMORY_RESETS & !sweep_valid & !sweeping
==>
var events_before: events_t; work_before: work_t;
begin
  events_before := events();
  work_before := work();
  memory_resets := memory_resets + 1;
  sweep_valid := true;
  sweeping := true;
  sweep_kind := MEMORY_RESET;
  sweep_next := 0;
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
  if c_valid & c_op.kind = OUTCOME then
    c_valid := false;
    undefine c_op;
  end;
  if r_valid & r_op.kind = OUTCOME then
    r_valid := false;
    undefine r_op;
    undefine r_entry;
    undefine r_has_entry;
    undefine r_row;
    undefine r_channel;
  end;
  if e_valid & e_op.kind = OUTCOME then
    e_valid := false;
    undefine e_op;
    undefine e_entry;
    undefine e_has_entry;
    undefine e_row;
    undefine e_channel;
  end;
  made_progress(events_before, work_before);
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
          & !(c_valid & c_op.kind = START & start_bank(c_op) = b)
          & !(r_valid & r_op.kind = START & start_bank(r_op) = b)
          & !(e_valid & e_op.kind = START & start_bank(e_op) = b))
  end;

invariant "held entries match the table"
  forall e: entry_t do channel.held[e] = (row[e].state != FREE) end;

invariant "bound counts match the table"
  RELEASE_AT_FREE -> forall b: bank_t do bound[b] = bound_in_table(b) end;
