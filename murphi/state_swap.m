-- State swap protocol

const
  CHANNELS: 1;
  TARGETS: 2;
  READS: 2;
  CHUNKS: 3;
  LANES: 2;
  ENTRIES: 2;
  READY_DEPTH: 2;
  PORT_DEPTH: 2;
  BEATS: 2;
  RESETS: 1;

  -- rules under check, each one turned off alone to show what it prevents
  SLOT_HELD_TO_STORE: true;
  STRICT_READY_ORDER: true;
  RESET_CLEARS_ENGINE: true;
  ABORT_START_WHILE_DOWN: true;
  DECIDE_AT_END: true;

type
  channel_t: 0..CHANNELS-1;
  target_t: 0..TARGETS-1;
  read_t: 0..READS-1;
  read_count_t: 0..READS;
  chunk_t: 0..CHUNKS-1;
  chunk_count_t: 0..CHUNKS;
  lane_t: 0..LANES-1;
  lane_count_t: 0..LANES;
  entry_t: 0..ENTRIES-1;
  ready_index_t: 0..READY_DEPTH-1;
  ready_count_t: 0..READY_DEPTH;
  port_index_t: 0..PORT_DEPTH-1;
  port_count_t: 0..PORT_DEPTH;
  beat_count_t: 0..BEATS;
  reset_count_t: 0..RESETS;

  entry_state_t: enum { FREE, OPEN, ENDED, DECIDED, ABORTED };
  lane_phase_t: enum { IDLE, LOAD_REQUEST, LOAD_WAIT, RUN };
  outcome_t: enum { PAUSED, FINISHED };
  request_kind_t: enum { LOAD, STORE };

  -- band state content, tagged by the job that stored it
  content_t: record
    garbage: boolean;
    channel: channel_t;
    target: target_t;
    read: read_t;
    chunk: chunk_t;
  end;

  job_t: record
    channel: channel_t;
    entry: entry_t;
    read: read_t;
    chunk: chunk_t;
    target: target_t;
  end;

  entry_r: record
    state: entry_state_t;
    read: read_t;
    live: array[target_t] of boolean;
    raised: chunk_count_t;
    done: chunk_count_t;
    queued: ready_count_t;
    busy: boolean;
    serving: boolean;
    jobs: lane_count_t;
  end;

  segmenter_r: record
    started: read_count_t;
    open: boolean;
    has_entry: boolean;
    entry: entry_t;
  end;

  ready_r: record
    channel: channel_t;
    entry: entry_t;
    read: read_t;
    chunk: chunk_t;
  end;

  lane_r: record
    phase: lane_phase_t;
    job: job_t;
    beats: beat_count_t;
    store_valid: boolean;
    store_sent: beat_count_t;
    store: content_t;
    outcome_valid: boolean;
    outcome: outcome_t;
    outcome_job: job_t;
  end;

  request_r: record
    kind: request_kind_t;
    channel: channel_t;
    target: target_t;
    data: content_t;
  end;

var
  segmenter: array[channel_t] of segmenter_r;
  entries: array[channel_t] of array[entry_t] of entry_r;
  ready: array[ready_index_t] of ready_r;
  ready_count: ready_count_t;
  head_active: boolean;
  head_index: ready_index_t;
  head_issued: array[target_t] of boolean;
  lanes: array[lane_t] of lane_r;

  -- memory side of the port
  mem_up: boolean;
  resets: reset_count_t;
  port: array[port_index_t] of request_r;
  port_count: port_count_t;
  staging_valid: boolean;
  staging_lane: lane_t;
  staging_beats: beat_count_t;
  response_left: beat_count_t;
  response_data: content_t;
  memory: array[channel_t] of array[target_t] of content_t;

  -- core side order of outstanding loads, since read beats carry no tag
  load_order: array[lane_t] of lane_t;
  load_count: lane_count_t;

  -- ghosts
  records: array[channel_t] of array[read_t] of 0..2;
  tainted: array[channel_t] of array[read_t] of boolean;
  latest: array[channel_t] of array[target_t] of content_t;

-- helpers

function garbage(): content_t;
var c: content_t;
begin
  c.garbage := true;
  undefine c.channel;
  undefine c.target;
  undefine c.read;
  undefine c.chunk;
  return c;
end;

function same_slot(j: job_t; c: channel_t; t: target_t): boolean;
begin
  return j.channel = c & j.target = t;
end;

function slot_taken(c: channel_t; t: target_t; asking: lane_t): boolean;
begin
  for l: lane_t do
    if l != asking & lanes[l].phase != IDLE & same_slot(lanes[l].job, c, t) then
      return true;
    end;
    if SLOT_HELD_TO_STORE & lanes[l].store_valid
       & lanes[l].store.channel = c & lanes[l].store.target = t then
      return true;
    end;
  end;
  return false;
end;

function entry_live(c: channel_t; e: entry_t; r: read_t): boolean;
begin
  return (entries[c][e].state = OPEN | entries[c][e].state = ENDED)
         & entries[c][e].read = r;
end;

function any_live(c: channel_t; e: entry_t): boolean;
begin
  for t: target_t do
    if entries[c][e].live[t] then return true; end;
  end;
  return false;
end;

function next_target(): target_t;
var c: channel_t; e: entry_t;
begin
  c := ready[head_index].channel;
  e := ready[head_index].entry;
  for t: target_t do
    if entries[c][e].live[t] & !head_issued[t] then return t; end;
  end;
  error "no target left to issue";
end;

function targets_left(): boolean;
var c: channel_t; e: entry_t;
begin
  c := ready[head_index].channel;
  e := ready[head_index].entry;
  for t: target_t do
    if entries[c][e].live[t] & !head_issued[t] then return true; end;
  end;
  return false;
end;

procedure add_record(c: channel_t; r: read_t);
begin
  assert records[c][r] = 0 "second decision record for one read";
  records[c][r] := 1;
end;

procedure finish(c: channel_t; e: entry_t; s: entry_state_t);
begin
  if s = DECIDED then
    assert !tainted[c][entries[c][e].read] "read decided on events lost in a memory reset";
  end;
  add_record(c, entries[c][e].read);
  entries[c][e].state := s;
end;

-- apply the decision rules at the end of a chunk or at read end
procedure decide(c: channel_t; e: entry_t);
begin
  if !any_live(c, e) | entries[c][e].done = CHUNKS then
    finish(c, e, DECIDED);
  elsif entries[c][e].state = ENDED & entries[c][e].done = entries[c][e].raised then
    finish(c, e, DECIDED);
  end;
end;

procedure ready_remove(i: ready_index_t);
begin
  for k: ready_index_t do
    if k >= i & k + 1 < ready_count then
      ready[k] := ready[k + 1];
    end;
  end;
  undefine ready[ready_count - 1];
  ready_count := ready_count - 1;
end;

procedure chunk_done(c: channel_t; e: entry_t);
begin
  entries[c][e].busy := false;
  if entry_live(c, e, entries[c][e].read) then
    entries[c][e].done := entries[c][e].done + 1;
    decide(c, e);
  end;
end;

procedure clear_lane(l: lane_t);
begin
  lanes[l].phase := IDLE;
  undefine lanes[l].job;
  undefine lanes[l].beats;
  lanes[l].store_valid := false;
  undefine lanes[l].store_sent;
  undefine lanes[l].store;
  lanes[l].outcome_valid := false;
  undefine lanes[l].outcome;
  undefine lanes[l].outcome_job;
end;

function finished(): boolean;
begin
  if !mem_up | ready_count != 0 | port_count != 0 | load_count != 0
     | staging_valid | response_left != 0 then
    return false;
  end;
  for c: channel_t do
    if segmenter[c].started != READS | segmenter[c].open then return false; end;
    for e: entry_t do
      if entries[c][e].state != FREE then return false; end;
    end;
  end;
  for l: lane_t do
    if lanes[l].phase != IDLE | lanes[l].store_valid | lanes[l].outcome_valid then
      return false;
    end;
  end;
  return true;
end;

startstate
begin
  for c: channel_t do
    segmenter[c].started := 0;
    segmenter[c].open := false;
    segmenter[c].has_entry := false;
    undefine segmenter[c].entry;
    for e: entry_t do
      undefine entries[c][e];
      entries[c][e].state := FREE;
    end;
    for r: read_t do
      records[c][r] := 0;
      tainted[c][r] := false;
    end;
    for t: target_t do
      memory[c][t] := garbage();
      latest[c][t] := garbage();
    end;
  end;
  undefine ready;
  ready_count := 0;
  head_active := false;
  undefine head_index;
  undefine head_issued;
  for l: lane_t do clear_lane(l); end;
  mem_up := true;
  resets := 0;
  undefine port;
  port_count := 0;
  staging_valid := false;
  undefine staging_lane;
  undefine staging_beats;
  response_left := 0;
  undefine response_data;
  undefine load_order;
  load_count := 0;
end;

-- sensor side

ruleset c: channel_t do

  rule "read start"
    !segmenter[c].open & segmenter[c].started < READS
  ==>
  var r: read_t; found: boolean;
  begin
    r := segmenter[c].started;
    segmenter[c].started := segmenter[c].started + 1;
    segmenter[c].open := true;
    segmenter[c].has_entry := false;
    undefine segmenter[c].entry;
    found := false;

    -- abort at once while the memory side is down
    if ABORT_START_WHILE_DOWN & !mem_up then
      add_record(c, r);
      return;
    end;

    for e: entry_t do
      if !found & entries[c][e].state = FREE then
        found := true;
        segmenter[c].has_entry := true;
        segmenter[c].entry := e;
        entries[c][e].state := OPEN;
        entries[c][e].read := r;
        for t: target_t do entries[c][e].live[t] := true; end;
        entries[c][e].raised := 0;
        entries[c][e].done := 0;
        entries[c][e].queued := 0;
        entries[c][e].busy := false;
        entries[c][e].serving := false;
        entries[c][e].jobs := 0;
      end;
    end;

    -- overrun when both entries are held
    if !found then
      add_record(c, r);
    end;
  end;

  rule "chunk raise"
    segmenter[c].open & segmenter[c].has_entry
    & entries[c][segmenter[c].entry].state = OPEN
    & entries[c][segmenter[c].entry].raised < CHUNKS
  ==>
  var e: entry_t;
  begin
    e := segmenter[c].entry;
    if !mem_up then
      tainted[c][entries[c][e].read] := true;
    end;
    if ready_count = READY_DEPTH then
      finish(c, e, ABORTED);
    else
      ready[ready_count].channel := c;
      ready[ready_count].entry := e;
      ready[ready_count].read := entries[c][e].read;
      ready[ready_count].chunk := entries[c][e].raised;
      ready_count := ready_count + 1;
      entries[c][e].raised := entries[c][e].raised + 1;
      entries[c][e].queued := entries[c][e].queued + 1;
    end;
  end;

  rule "read end"
    segmenter[c].open
  ==>
  var e: entry_t;
  begin
    segmenter[c].open := false;
    if segmenter[c].has_entry then
      e := segmenter[c].entry;
      if entries[c][e].state = OPEN then
        entries[c][e].state := ENDED;
        if entries[c][e].raised = 0 | (DECIDE_AT_END & entries[c][e].done = entries[c][e].raised) then
          finish(c, e, DECIDED);
        end;
      end;
    end;
    segmenter[c].has_entry := false;
    undefine segmenter[c].entry;
  end;

end;

-- scheduler

function waiting(i: ready_index_t): boolean;
begin
  return entry_live(ready[i].channel, ready[i].entry, ready[i].read)
         & entries[ready[i].channel][ready[i].entry].busy;
end;

-- a bypass may pass only chunks that wait for their own read
function can_take(i: ready_index_t): boolean;
begin
  if head_active | i >= ready_count | (i != 0 & STRICT_READY_ORDER) | waiting(i) then
    return false;
  end;
  for k: ready_index_t do
    if k < i & !waiting(k) then return false; end;
  end;
  return true;
end;

ruleset i: ready_index_t do
  rule "take chunk"
    can_take(i)
  ==>
  var c: channel_t; e: entry_t;
  begin
    c := ready[i].channel;
    e := ready[i].entry;

    -- drop chunks of reads that are no longer open or ended
    if !entry_live(c, e, ready[i].read) then
      entries[c][e].queued := entries[c][e].queued - 1;
      ready_remove(i);
      return;
    end;

    assert ready[i].chunk = entries[c][e].done "chunk served out of order";
    head_active := true;
    head_index := i;
    for t: target_t do head_issued[t] := false; end;
    entries[c][e].busy := true;
    entries[c][e].serving := true;
  end;
end;

rule "drop chunk"
  head_active
  & !entry_live(ready[head_index].channel, ready[head_index].entry, ready[head_index].read)
==>
var c: channel_t; e: entry_t;
begin
  c := ready[head_index].channel;
  e := ready[head_index].entry;
  entries[c][e].serving := false;
  entries[c][e].queued := entries[c][e].queued - 1;
  ready_remove(head_index);
  head_active := false;
  undefine head_index;
  undefine head_issued;
  if entries[c][e].jobs = 0 then
    chunk_done(c, e);
  end;
end;

ruleset l: lane_t do

  rule "job issue"
    head_active & lanes[l].phase = IDLE & !lanes[l].outcome_valid
    & entry_live(ready[head_index].channel, ready[head_index].entry, ready[head_index].read)
    & targets_left()
    & !slot_taken(ready[head_index].channel, next_target(), l)
  ==>
  var c: channel_t; e: entry_t; t: target_t;
  begin
    c := ready[head_index].channel;
    e := ready[head_index].entry;
    t := next_target();
    head_issued[t] := true;
    entries[c][e].jobs := entries[c][e].jobs + 1;
    lanes[l].job.channel := c;
    lanes[l].job.entry := e;
    lanes[l].job.read := ready[head_index].read;
    lanes[l].job.chunk := ready[head_index].chunk;
    lanes[l].job.target := t;
    if ready[head_index].chunk = 0 then
      lanes[l].phase := RUN;
    else
      lanes[l].phase := LOAD_REQUEST;
      lanes[l].beats := 0;
    end;

    -- retire the chunk once its last job is out
    if !targets_left() then
      entries[c][e].serving := false;
      entries[c][e].queued := entries[c][e].queued - 1;
      ready_remove(head_index);
      head_active := false;
      undefine head_index;
      undefine head_issued;
    end;
  end;

  rule "load request"
    lanes[l].phase = LOAD_REQUEST & mem_up & !staging_valid & port_count < PORT_DEPTH
  ==>
  begin
    port[port_count].kind := LOAD;
    port[port_count].channel := lanes[l].job.channel;
    port[port_count].target := lanes[l].job.target;
    undefine port[port_count].data;
    port_count := port_count + 1;
    load_order[load_count] := l;
    load_count := load_count + 1;
    lanes[l].phase := LOAD_WAIT;
  end;

  ruleset o: outcome_t do
    rule "job end"
      lanes[l].phase = RUN & !lanes[l].outcome_valid & !lanes[l].store_valid
    ==>
    var j: job_t;
    begin
      j := lanes[l].job;
      lanes[l].outcome_valid := true;
      lanes[l].outcome := o;
      lanes[l].outcome_job := j;
      if o = PAUSED then
        lanes[l].store_valid := true;
        lanes[l].store_sent := 0;
        lanes[l].store.garbage := false;
        lanes[l].store.channel := j.channel;
        lanes[l].store.target := j.target;
        lanes[l].store.read := j.read;
        lanes[l].store.chunk := j.chunk;
        latest[j.channel][j.target] := lanes[l].store;
      end;
      lanes[l].phase := IDLE;
      undefine lanes[l].job;
      undefine lanes[l].beats;
    end;
  end;

  rule "store beat"
    lanes[l].store_valid & mem_up
    & (lanes[l].store_sent != 0 | !staging_valid)
    & (lanes[l].store_sent + 1 < BEATS | port_count < PORT_DEPTH)
  ==>
  begin
    -- the port takes the beat
    if lanes[l].store_sent = 0 then
      assert !staging_valid "write start while another write is staged";
      staging_valid := true;
      staging_lane := l;
      staging_beats := 0;
    else
      assert staging_valid & staging_lane = l & staging_beats = lanes[l].store_sent
        "write beat without its start";
    end;
    staging_beats := staging_beats + 1;
    lanes[l].store_sent := lanes[l].store_sent + 1;

    -- the request enters with all its beats
    if staging_beats = BEATS then
      port[port_count].kind := STORE;
      port[port_count].channel := lanes[l].store.channel;
      port[port_count].target := lanes[l].store.target;
      port[port_count].data := lanes[l].store;
      port_count := port_count + 1;
      staging_valid := false;
      undefine staging_lane;
      undefine staging_beats;
      lanes[l].store_valid := false;
      undefine lanes[l].store_sent;
      undefine lanes[l].store;
    end;
  end;

  rule "outcome"
    lanes[l].outcome_valid
  ==>
  var j: job_t; c: channel_t; e: entry_t;
  begin
    j := lanes[l].outcome_job;
    c := j.channel;
    e := j.entry;
    assert entries[c][e].jobs > 0 "outcome with no job in flight";
    entries[c][e].jobs := entries[c][e].jobs - 1;
    if entry_live(c, e, j.read) & lanes[l].outcome != PAUSED then
      entries[c][e].live[j.target] := false;
    end;
    if entries[c][e].jobs = 0 & !entries[c][e].serving then
      chunk_done(c, e);
    end;
    lanes[l].outcome_valid := false;
    undefine lanes[l].outcome;
    undefine lanes[l].outcome_job;
  end;

end;

-- memory side

rule "memory execute"
  mem_up & port_count > 0 & response_left = 0
==>
var request: request_r;
begin
  request := port[0];
  for k: port_index_t do
    if k + 1 < port_count then port[k] := port[k + 1]; end;
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;
  if request.kind = STORE then
    memory[request.channel][request.target] := request.data;
  else
    response_left := BEATS;
    response_data := memory[request.channel][request.target];
  end;
end;

rule "read beat"
  mem_up & response_left > 0
==>
var l: lane_t; j: job_t;
begin
  assert load_count > 0 "read beat with no load outstanding";
  l := load_order[0];
  assert lanes[l].phase = LOAD_WAIT "read beat for a lane that is not loading";
  j := lanes[l].job;

  -- check the data against the job
  assert !response_data.garbage "load returned a slot never stored since reset";
  assert response_data.channel = j.channel & response_data.target = j.target
    "load returned another slot";
  assert !latest[j.channel][j.target].garbage
         & response_data.read = latest[j.channel][j.target].read
         & response_data.chunk = latest[j.channel][j.target].chunk
    "load returned data older than the last store of the slot";
  assert response_data.read = j.read & response_data.chunk + 1 = j.chunk
    "load did not return the state of the previous chunk";

  response_left := response_left - 1;
  if response_left = 0 then undefine response_data; end;
  lanes[l].beats := lanes[l].beats + 1;
  if lanes[l].beats = BEATS then
    lanes[l].phase := RUN;
    undefine lanes[l].beats;
    for k: lane_t do
      if k + 1 < load_count then load_order[k] := load_order[k + 1]; end;
    end;
    undefine load_order[load_count - 1];
    load_count := load_count - 1;
  end;
end;

rule "memory reset"
  mem_up & resets < RESETS
==>
begin
  resets := resets + 1;
  mem_up := false;
  undefine port;
  port_count := 0;
  staging_valid := false;
  undefine staging_lane;
  undefine staging_beats;
  response_left := 0;
  undefine response_data;
  for c: channel_t do
    for t: target_t do memory[c][t] := garbage(); end;
  end;

  -- reset the core side of the port and the swap engine
  if RESET_CLEARS_ENGINE then
    for l: lane_t do clear_lane(l); end;
    undefine load_order;
    load_count := 0;
    head_active := false;
    undefine head_index;
    undefine head_issued;
    for c: channel_t do
      for e: entry_t do
        if entries[c][e].state != FREE then
          entries[c][e].busy := false;
          entries[c][e].serving := false;
          entries[c][e].jobs := 0;
        end;
      end;
    end;
  end;

  -- abort every open or ended read
  for c: channel_t do
    for e: entry_t do
      if entries[c][e].state = OPEN | entries[c][e].state = ENDED then
        finish(c, e, ABORTED);
      end;
    end;
  end;
end;

rule "memory up"
  !mem_up
==>
begin
  mem_up := true;
end;

-- table

ruleset c: channel_t; e: entry_t do
  rule "entry free"
    (entries[c][e].state = DECIDED | entries[c][e].state = ABORTED)
    & entries[c][e].queued = 0 & !entries[c][e].busy & entries[c][e].jobs = 0
  ==>
  begin
    undefine entries[c][e];
    entries[c][e].state := FREE;
  end;
end;

rule "all reads finished"
  finished()
==>
begin
  for c: channel_t do
    for r: read_t do
      assert records[c][r] = 1 "read without a decision record";
    end;
  end;
end;

-- properties

invariant "one lane owns a slot"
  forall c: channel_t do forall t: target_t do
    forall l: lane_t do forall k: lane_t do
      (l != k & lanes[l].phase != IDLE & lanes[k].phase != IDLE)
        -> !(same_slot(lanes[l].job, c, t) & same_slot(lanes[k].job, c, t))
    end end
  end end;

invariant "one chunk of a read in flight"
  forall l: lane_t do forall k: lane_t do
    (l != k & lanes[l].phase != IDLE & lanes[k].phase != IDLE
     & lanes[l].job.channel = lanes[k].job.channel
     & lanes[l].job.entry = lanes[k].job.entry)
      -> lanes[l].job.chunk = lanes[k].job.chunk
  end end;

liveness "every run can finish"
  finished();
