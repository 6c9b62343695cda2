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
  TAG_DEPTH: 2;
  STORE_BUFFERS: 2;
  BEATS: 2;
  RESETS: 1;

  -- run with one read whose every chunk must be decided (no abort possible)
  EVERY_READ_DECIDED: false;

  -- rules under check, each one turned off alone to show what it prevents
  SLOT_HELD_TO_STORE: true;
  STRICT_READY_ORDER: true;
  RESET_CLEARS_ENGINE: true;
  ABORT_START_WHILE_DOWN: true;
  DECIDE_AT_END: true;
  STORE_LOCKED: true;
  SLOT_HELD_TO_PORT: true;
  LANE_STORE_DRAINS_ALONE: true;
  CHUNK_READY_AT_WRITE: true;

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
  tag_index_t: 0..TAG_DEPTH-1;
  tag_count_t: 0..TAG_DEPTH;
  buffer_index_t: 0..STORE_BUFFERS-1;
  buffer_count_t: 0..STORE_BUFFERS;
  beat_count_t: 0..BEATS;
  work_t: 0..4095;
  reset_count_t: 0..RESETS;

  entry_state_t: enum { FREE, OPEN, ENDED, DECIDED, ABORTED };
  lane_phase_t: enum { IDLE, LOAD_REQUEST, LOAD_WAIT, RUN };
  outcome_t: enum { PAUSED, FINISHED };
  request_kind_t: enum { EVENT_WRITE, CHUNK_READ, LOAD, STORE };
  source_t: enum { NONE, QUEUE, CHUNK, STATE_LOAD, STATE_STORE };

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
    store: content_t;
    outcome_valid: boolean;
    outcome: outcome_t;
    outcome_job: job_t;
  end;

  request_r: record
    kind: request_kind_t;
    channel: channel_t;
    target: target_t;
    read: read_t;
    chunk: chunk_t;
    data: content_t;
  end;

  -- event write of a chunk's last group
  event_write_r: record
    channel: channel_t;
    entry: entry_t;
    read: read_t;
    chunk: chunk_t;
  end;

  tag_r: record
    chunk: boolean;
    lane: lane_t;
  end;

var
  segmenter: array[channel_t] of segmenter_r;
  entries: array[channel_t] of array[entry_t] of entry_r;
  ready: array[ready_index_t] of ready_r;
  ready_count: ready_count_t;
  head_active: boolean;
  head_index: ready_index_t;
  head_issued: array[target_t] of boolean;
  head_filled: boolean;
  chunk_read_valid: boolean;
  lanes: array[lane_t] of lane_r;

  -- event queue write register
  queue_valid: boolean;
  queue: event_write_r;

  -- scheduler store buffers, drained oldest first
  buffers: array[buffer_index_t] of content_t;
  buffer_count: buffer_count_t;
  drain_sent: beat_count_t;

  -- core side of the port: class round robin and the list of read tags
  last_chunk: boolean;
  last_store: boolean;
  tags: array[tag_index_t] of tag_r;
  tag_count: tag_count_t;

  -- bridge and memory side
  mem_up: boolean;
  resets: reset_count_t;
  port: array[port_index_t] of request_r;
  port_count: port_count_t;
  staging_valid: boolean;
  staging_beats: beat_count_t;
  staging_data: content_t;
  staging_corrupt: boolean;
  response_left: beat_count_t;
  response_chunk: boolean;
  response_data: content_t;
  memory: array[channel_t] of array[target_t] of content_t;

  -- ghosts
  records: array[channel_t] of array[read_t] of 0..2;
  tainted: array[channel_t] of array[read_t] of boolean;
  latest: array[channel_t] of array[target_t] of content_t;
  events_written: array[channel_t] of array[read_t] of chunk_count_t;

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

  -- a store waiting in the scheduler until its last beat is granted
  for b: buffer_index_t do
    if SLOT_HELD_TO_STORE & SLOT_HELD_TO_PORT & b < buffer_count
       & buffers[b].channel = c & buffers[b].target = t then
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
  if EVERY_READ_DECIDED then
    assert s = DECIDED "read aborted in a run that cannot abort";
  end;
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

-- a chunk is ready once its last event write is in the port
procedure chunk_ready(w: event_write_r);
begin
  if !entry_live(w.channel, w.entry, w.read) then
    return;
  end;
  if ready_count = READY_DEPTH then
    finish(w.channel, w.entry, ABORTED);
  else
    ready[ready_count].channel := w.channel;
    ready[ready_count].entry := w.entry;
    ready[ready_count].read := w.read;
    ready[ready_count].chunk := w.chunk;
    ready_count := ready_count + 1;
    entries[w.channel][w.entry].queued := entries[w.channel][w.entry].queued + 1;
  end;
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
  undefine lanes[l].store;
  lanes[l].outcome_valid := false;
  undefine lanes[l].outcome;
  undefine lanes[l].outcome_job;
end;

function finished(): boolean;
begin
  if !mem_up | ready_count != 0 | port_count != 0 | tag_count != 0
     | staging_valid | response_left != 0 | queue_valid | chunk_read_valid
     | buffer_count != 0 then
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
    for r: read_t do events_written[c][r] := 0; end;
  end;
  undefine ready;
  ready_count := 0;
  head_active := false;
  undefine head_index;
  undefine head_issued;
  head_filled := false;
  chunk_read_valid := false;
  for l: lane_t do clear_lane(l); end;
  queue_valid := false;
  undefine queue;
  undefine buffers;
  buffer_count := 0;
  drain_sent := 0;
  last_chunk := false;
  last_store := false;
  undefine tags;
  tag_count := 0;
  mem_up := true;
  resets := 0;
  undefine port;
  port_count := 0;
  staging_valid := false;
  undefine staging_beats;
  undefine staging_data;
  undefine staging_corrupt;
  response_left := 0;
  undefine response_chunk;
  undefine response_data;
end;

-- progress measure

-- Each item weighs more than all the items it can create. Read starts,
-- read ends, memory resets and memory up are bounded events and need not
-- lower the measure.
const
  RESPONSE_WEIGHT: 1;
  WRITE_WEIGHT: 1;
  CHUNK_READ_WEIGHT: 2;
  LOAD_WEIGHT: BEATS + 1;
  CHUNK_OFFER_WEIGHT: CHUNK_READ_WEIGHT + 1;
  OUTCOME_WEIGHT: 1;
  BUFFER_WEIGHT: BEATS + 2;
  LANE_STORE_WEIGHT: BUFFER_WEIGHT + 1;
  RUN_WEIGHT: OUTCOME_WEIGHT + LANE_STORE_WEIGHT + 1;
  LOAD_WAIT_WEIGHT: RUN_WEIGHT + 1;
  LOAD_REQUEST_WEIGHT: LOAD_WAIT_WEIGHT + LOAD_WEIGHT + 1;
  JOB_WEIGHT: LOAD_REQUEST_WEIGHT + 1;
  READY_WEIGHT: CHUNK_OFFER_WEIGHT + TARGETS * JOB_WEIGHT + 1;
  QUEUE_WEIGHT: WRITE_WEIGHT + READY_WEIGHT + 1;
  RAISE_WEIGHT: QUEUE_WEIGHT + READY_WEIGHT + 1;
  CLOSED_WEIGHT: 1;
  LIVE_WEIGHT: CLOSED_WEIGHT + 1;

function work(): work_t;
var w: 0..8191;
begin
  w := 0;
  for c: channel_t do
    for e: entry_t do
      switch entries[c][e].state
      case OPEN:
        w := w + LIVE_WEIGHT + (CHUNKS - entries[c][e].raised) * RAISE_WEIGHT;
      case ENDED:
        w := w + LIVE_WEIGHT;
      case DECIDED:
        w := w + CLOSED_WEIGHT;
      case ABORTED:
        w := w + CLOSED_WEIGHT;
      else
      end;
    end;
  end;
  if queue_valid then w := w + QUEUE_WEIGHT; end;
  w := w + READY_WEIGHT * ready_count;
  if head_active then
    w := w - READY_WEIGHT;
    if chunk_read_valid then w := w + CHUNK_OFFER_WEIGHT; end;
    for t: target_t do
      if entries[ready[head_index].channel][ready[head_index].entry].live[t]
         & !head_issued[t] then
        w := w + JOB_WEIGHT;
      end;
    end;
  end;
  for l: lane_t do
    switch lanes[l].phase
    case LOAD_REQUEST: w := w + LOAD_REQUEST_WEIGHT;
    case LOAD_WAIT: w := w + LOAD_WAIT_WEIGHT;
    case RUN: w := w + RUN_WEIGHT;
    else
    end;
    if lanes[l].outcome_valid then w := w + OUTCOME_WEIGHT; end;
    if lanes[l].store_valid then w := w + LANE_STORE_WEIGHT; end;
  end;
  w := w + BUFFER_WEIGHT * buffer_count - drain_sent;
  for k: port_index_t do
    if k < port_count then
      switch port[k].kind
      case LOAD: w := w + LOAD_WEIGHT;
      case CHUNK_READ: w := w + CHUNK_READ_WEIGHT;
      else w := w + WRITE_WEIGHT;
      end;
    end;
  end;
  w := w + RESPONSE_WEIGHT * response_left;
  assert w <= 4095 "progress measure out of range";
  return w;
end;

procedure made_progress(before: work_t);
begin
  assert work() < before "step without progress";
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

  -- the table counts the chunk as its last event passes to the event queue
  rule "chunk raise"
    segmenter[c].open & segmenter[c].has_entry
    & entries[c][segmenter[c].entry].state = OPEN
    & entries[c][segmenter[c].entry].raised < CHUNKS
    & !queue_valid
  ==>
  var e: entry_t; w: event_write_r; before: work_t;
  begin
    before := work();
    e := segmenter[c].entry;
    w.channel := c;
    w.entry := e;
    w.read := entries[c][e].read;
    w.chunk := entries[c][e].raised;
    entries[c][e].raised := entries[c][e].raised + 1;

    -- events are discarded while the memory side is down
    if !mem_up then
      tainted[c][w.read] := true;
    else
      queue_valid := true;
      queue := w;
      if !CHUNK_READY_AT_WRITE then
        chunk_ready(w);
      end;
    end;
    made_progress(before);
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

procedure lane_store(l: lane_t);
begin
  buffers[buffer_count] := lanes[l].store;
  buffer_count := buffer_count + 1;
  lanes[l].store_valid := false;
  undefine lanes[l].store;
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
  var c: channel_t; e: entry_t; before: work_t;
  begin
    before := work();
    c := ready[i].channel;
    e := ready[i].entry;

    -- drop chunks of reads that are no longer open or ended
    if !entry_live(c, e, ready[i].read) then
      entries[c][e].queued := entries[c][e].queued - 1;
      ready_remove(i);
      made_progress(before);
      return;
    end;

    assert ready[i].chunk = entries[c][e].done "chunk served out of order";
    head_active := true;
    head_index := i;
    for t: target_t do head_issued[t] := false; end;
    head_filled := false;
    chunk_read_valid := true;
    entries[c][e].busy := true;
    entries[c][e].serving := true;
    made_progress(before);
  end;
end;

rule "drop chunk"
  head_active & head_filled
  & !entry_live(ready[head_index].channel, ready[head_index].entry, ready[head_index].read)
==>
var c: channel_t; e: entry_t; before: work_t;
begin
  before := work();
  c := ready[head_index].channel;
  e := ready[head_index].entry;
  entries[c][e].serving := false;
  entries[c][e].queued := entries[c][e].queued - 1;
  ready_remove(head_index);
  head_active := false;
  undefine head_index;
  undefine head_issued;
  head_filled := false;
  if entries[c][e].jobs = 0 then
    chunk_done(c, e);
  end;
  made_progress(before);
end;

ruleset l: lane_t do

  rule "job issue"
    head_active & head_filled & lanes[l].phase = IDLE & !lanes[l].outcome_valid
    & entry_live(ready[head_index].channel, ready[head_index].entry, ready[head_index].read)
    & targets_left()
    & !slot_taken(ready[head_index].channel, next_target(), l)
  ==>
  var c: channel_t; e: entry_t; t: target_t; before: work_t;
  begin
    before := work();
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
      head_filled := false;
    end;
    made_progress(before);
  end;

  ruleset o: outcome_t do
    rule "job end"
      lanes[l].phase = RUN & !lanes[l].outcome_valid & !lanes[l].store_valid
    ==>
    var j: job_t; before: work_t;
    begin
      before := work();
      j := lanes[l].job;
      lanes[l].outcome_valid := true;
      lanes[l].outcome := o;
      lanes[l].outcome_job := j;
      if o = PAUSED then
        lanes[l].store_valid := true;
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
      made_progress(before);
    end;
  end;

  -- the lane's store chain hands the band to a scheduler store buffer
  rule "lane store"
    LANE_STORE_DRAINS_ALONE & lanes[l].store_valid & mem_up
    & buffer_count < STORE_BUFFERS
  ==>
  var before: work_t;
  begin
    before := work();
    lane_store(l);
    made_progress(before);
  end;

  rule "outcome"
    lanes[l].outcome_valid
  ==>
  var j: job_t; c: channel_t; e: entry_t; before: work_t;
  begin
    before := work();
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
    made_progress(before);
  end;

end;

-- memory port

function tags_full(): boolean;
begin
  return tag_count = TAG_DEPTH;
end;

function load_offered(): boolean;
begin
  for l: lane_t do
    if lanes[l].phase = LOAD_REQUEST then return true; end;
  end;
  return false;
end;

-- event writes and chunk reads first, each class round robin, a store held to its last beat
function choose(): source_t;
var queue_request, chunk_request, load_request, store_request: boolean;
begin
  if STORE_LOCKED & drain_sent != 0 then
    return STATE_STORE;
  end;
  queue_request := queue_valid;
  chunk_request := chunk_read_valid & !tags_full();
  load_request := load_offered() & !tags_full();
  store_request := buffer_count != 0;
  if queue_request | chunk_request then
    if chunk_request & (!queue_request | !last_chunk) then
      return CHUNK;
    end;
    return QUEUE;
  end;
  if load_request | store_request then
    if store_request & (!load_request | !last_store) then
      return STATE_STORE;
    end;
    return STATE_LOAD;
  end;
  return NONE;
end;

procedure port_push(request: request_r);
begin
  port[port_count] := request;
  port_count := port_count + 1;
end;

procedure tag_push(chunk: boolean; l: lane_t);
begin
  tags[tag_count].chunk := chunk;
  if chunk then
    undefine tags[tag_count].lane;
  else
    tags[tag_count].lane := l;
  end;
  tag_count := tag_count + 1;
end;

procedure tag_pop();
begin
  for k: tag_index_t do
    if k + 1 < tag_count then tags[k] := tags[k + 1]; end;
  end;
  undefine tags[tag_count - 1];
  tag_count := tag_count - 1;
end;

-- The bridge takes every transfer after a write's first beat as the next
-- beat of that write, whatever its source, so a transfer from another
-- source between a store's beats corrupts the store and is itself lost.
procedure stage_beat(data: content_t);
var request: request_r;
begin
  staging_beats := staging_beats + 1;
  if data.garbage then
    staging_corrupt := true;
  elsif data.channel != staging_data.channel | data.target != staging_data.target
        | data.read != staging_data.read | data.chunk != staging_data.chunk then
    staging_corrupt := true;
  end;

  -- the write goes to the slot named by its first beat
  if staging_beats = BEATS then
    request.kind := STORE;
    request.channel := staging_data.channel;
    request.target := staging_data.target;
    undefine request.read;
    undefine request.chunk;
    if staging_corrupt then
      request.data := garbage();
    else
      request.data := staging_data;
    end;
    port_push(request);
    staging_valid := false;
    undefine staging_beats;
    undefine staging_data;
    undefine staging_corrupt;
  end;
end;

rule "port grant"
  mem_up & (staging_valid | port_count < PORT_DEPTH) & choose() != NONE
==>
var source: source_t; request: request_r; l: lane_t; w: event_write_r; before: work_t;
begin
  before := work();
  source := choose();
  undefine request;
  switch source
  case QUEUE:
    w := queue;
    queue_valid := false;
    undefine queue;
    last_chunk := false;
    if staging_valid then
      stage_beat(garbage());
    else
      request.kind := EVENT_WRITE;
      request.channel := w.channel;
      request.read := w.read;
      request.chunk := w.chunk;
      port_push(request);
    end;
    if CHUNK_READY_AT_WRITE then
      chunk_ready(w);
    end;

  case CHUNK:
    chunk_read_valid := false;
    last_chunk := true;
    tag_push(true, 0);
    if staging_valid then
      stage_beat(garbage());
    else
      request.kind := CHUNK_READ;
      request.channel := ready[head_index].channel;
      request.read := ready[head_index].read;
      request.chunk := ready[head_index].chunk;
      port_push(request);
    end;

  case STATE_LOAD:
    if lanes[0].phase = LOAD_REQUEST then l := 0; else l := 1; end;
    lanes[l].phase := LOAD_WAIT;
    last_store := false;
    tag_push(false, l);
    if staging_valid then
      stage_beat(garbage());
    else
      request.kind := LOAD;
      request.channel := lanes[l].job.channel;
      request.target := lanes[l].job.target;
      port_push(request);
    end;

  case STATE_STORE:
    if drain_sent = 0 then
      assert !staging_valid "write start while another write is staged";
      staging_valid := true;
      staging_beats := 0;
      staging_data := buffers[0];
      staging_corrupt := false;
    else
      assert staging_valid "write beat without its start";
    end;
    stage_beat(buffers[0]);
    drain_sent := drain_sent + 1;

    -- the store leaves the scheduler with its last beat
    if drain_sent = BEATS then
      drain_sent := 0;
      last_store := true;
      for b: buffer_index_t do
        if b + 1 < buffer_count then buffers[b] := buffers[b + 1]; end;
      end;
      undefine buffers[buffer_count - 1];
      buffer_count := buffer_count - 1;
    end;
  else
    error "grant with nothing offered";
  end;
  made_progress(before);
end;

rule "memory execute"
  mem_up & port_count > 0 & response_left = 0
==>
var request: request_r; c: channel_t; r: read_t; before: work_t;
begin
  before := work();
  request := port[0];
  for k: port_index_t do
    if k + 1 < port_count then port[k] := port[k + 1]; end;
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;
  switch request.kind
  case STORE:
    memory[request.channel][request.target] := request.data;
  case EVENT_WRITE:
    events_written[request.channel][request.read] := request.chunk + 1;
  case LOAD:
    response_left := BEATS;
    response_chunk := false;
    response_data := memory[request.channel][request.target];
  case CHUNK_READ:
    c := request.channel;
    r := request.read;
    response_left := 1;
    response_chunk := true;
    if events_written[c][r] > request.chunk then
      response_data.garbage := false;
      response_data.channel := c;
      undefine response_data.target;
      response_data.read := r;
      response_data.chunk := request.chunk;
    else
      response_data := garbage();
    end;
  end;
  made_progress(before);
end;

-- read beats go where the oldest tag says, since the memory returns none
rule "read beat"
  mem_up & response_left > 0
==>
var l: lane_t; j: job_t; c: channel_t; before: work_t;
begin
  before := work();
  assert tag_count > 0 "read beat with no read outstanding";

  if tags[0].chunk then
    assert response_chunk "state beat routed to the chunk buffer";
    assert head_active & !head_filled "chunk beat with no chunk waiting";
    c := ready[head_index].channel;
    assert !response_data.garbage "chunk read returned events not yet written";
    assert response_data.channel = c & response_data.read = ready[head_index].read
           & response_data.chunk = ready[head_index].chunk
      "chunk read returned another chunk";
    response_left := response_left - 1;
    if response_left = 0 then
      undefine response_data;
      undefine response_chunk;
      head_filled := true;
      tag_pop();
    end;
    made_progress(before);
    return;
  end;

  assert !response_chunk "chunk beat routed to a lane";
  l := tags[0].lane;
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

  -- a store chain that shifts only as load beats arrive
  if !LANE_STORE_DRAINS_ALONE & lanes[l].store_valid & buffer_count < STORE_BUFFERS then
    lane_store(l);
  end;

  response_left := response_left - 1;
  if response_left = 0 then
    undefine response_data;
    undefine response_chunk;
  end;
  lanes[l].beats := lanes[l].beats + 1;
  if lanes[l].beats = BEATS then
    lanes[l].phase := RUN;
    undefine lanes[l].beats;
    tag_pop();
  end;
  made_progress(before);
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
  undefine staging_beats;
  undefine staging_data;
  undefine staging_corrupt;
  response_left := 0;
  undefine response_chunk;
  undefine response_data;
  queue_valid := false;
  undefine queue;
  for c: channel_t do
    for t: target_t do memory[c][t] := garbage(); end;
    for r: read_t do events_written[c][r] := 0; end;
  end;

  -- reset the core side of the port and the swap engine
  if RESET_CLEARS_ENGINE then
    for l: lane_t do clear_lane(l); end;
    undefine tags;
    tag_count := 0;
    last_chunk := false;
    last_store := false;
    undefine buffers;
    buffer_count := 0;
    drain_sent := 0;
    head_active := false;
    undefine head_index;
    undefine head_issued;
    head_filled := false;
    chunk_read_valid := false;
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
  var before: work_t;
  begin
    before := work();
    undefine entries[c][e];
    entries[c][e].state := FREE;
    made_progress(before);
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
