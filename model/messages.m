-- CONSTANTS

const
  LINES: 2;             -- all in one set
  WAYS: 1;
  ENTRIES: 2;           -- miss table
  STAGING: 2;           -- log staging queue
  VICTIM_LIMIT: 1;      -- victims taken and not done
  VALUES: 2;

  -- true: a miss to a line still in the victim buffer is sent at once
  SKIP_VICTIM_CHECK: false;

  -- false: no close or rollback is requested
  EPOCHS: true;

-- TYPES

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS - 1;
  entry_t: 0..ENTRIES - 1;
  value_t: 0..VALUES - 1;
  staging_t: 0..STAGING - 1;
  staging_count_t: 0..STAGING;
  victim_t: 0..VICTIM_LIMIT - 1;
  victim_count_t: 0..VICTIM_LIMIT;

  way_record: record
    valid: boolean;
    written: boolean;
    checkpointed: boolean;
    tag: line_t;
    data: value_t;
  end;

  entry_state_t: enum { FREE, WAIT_LINE, WAIT_VICTIM, WAIT_SET, MISS, FILLED };

  entry_record: record
    state: entry_state_t;
    write: boolean;
    line: line_t;
    data: value_t;        -- write data
    way: way_t;           -- reserved way (MISS, FILLED)
    sent: boolean;        -- mu_miss taken (MISS)
  end;

  victim_record: record
    line: line_t;
    data: value_t;
    written: boolean;
  end;

  staging_record: record
    line: line_t;
    data: value_t;
    current: boolean;     -- logged in the open epoch
  end;

  fill_record: record
    id: entry_t;
    data: value_t;
    failed: boolean;
  end;

  epoch_state_t: enum { OPEN, CLOSE_PENDING, ROLLBACK_PENDING, RESTORE_WAIT };
  controller_state_t: enum { IDLE, REQUESTED, RESTORING, RESTORED };

-- STATE

var
  -- slice
  ways: array [way_t] of way_record;
  pointer: way_t;
  entries: array [entry_t] of entry_record;
  older: array [entry_t] of array [entry_t] of boolean;   -- older[i][j]: i is older than j
  victim_buffer: victim_record;
  victim_buffer_full: boolean;
  victims_out: victim_count_t;
  staging: array [staging_t] of staging_record;
  staging_used: staging_count_t;
  epoch_state: epoch_state_t;

  -- miss unit and memory
  miss_pending: array [entry_t] of boolean;
  miss_line: array [entry_t] of line_t;
  fill: fill_record;
  fill_full: boolean;
  victim_queue: array [victim_t] of victim_record;
  victim_queue_used: victim_count_t;
  memory: array [line_t] of value_t;
  kept: array [line_t] of value_t;          -- undefined: no copy kept
  log_region: array [line_t] of value_t;    -- last entry of the open epoch per line

  -- checkpoint controller
  controller: controller_state_t;

  -- reference
  latest: array [line_t] of value_t;
  checkpoint: array [line_t] of value_t;

-- FUNCTIONS

function hit_way(line: line_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = line then
      return w;
    endif;
  endfor;
  return 0;
end;

function is_hit(line: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = line endexists;
end;

function reserved(w: way_t): boolean;
begin
  return exists e: entry_t do
    (entries[e].state = MISS | entries[e].state = FILLED) & entries[e].way = w
  endexists;
end;

function dirty(w: way_t): boolean;
begin
  return ways[w].valid & (ways[w].written | ways[w].checkpointed);
end;

function choose_victim(): way_t;
var w: way_t;
begin
  for v: way_t do
    if !ways[v].valid & !reserved(v) then
      return v;
    endif;
  endfor;

  w := pointer;
  for k: way_t do
    if !reserved(w) then
      return w;
    endif;
    w := (w + 1) % WAYS;
  endfor;
  error "no unreserved way";
  return 0;
end;

function writes_in_table(): staging_count_t;
var count: staging_count_t;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].write then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function table_empty(): boolean;
begin
  return forall e: entry_t do entries[e].state = FREE endforall;
end;

function in_victim_queue(line: line_t): boolean;
begin
  return exists v: victim_t do v < victim_queue_used & victim_queue[v].line = line endexists;
end;

-- Value of the line as the rest of the system sees it.
function visible(line: line_t): value_t;
var result: value_t;
begin
  if is_hit(line) then
    return ways[hit_way(line)].data;
  endif;
  if victim_buffer_full & victim_buffer.line = line then
    return victim_buffer.data;
  endif;
  result := memory[line];
  for v: victim_t do
    if v < victim_queue_used & victim_queue[v].line = line then
      result := victim_queue[v].data;
    endif;
  endfor;
  return result;
end;

-- SLICE PROCEDURES

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for j: entry_t do
    older[e][j] := false;
    older[j][e] := false;
  endfor;
end;

procedure stage(line: line_t; data: value_t);
begin
  assert staging_used < STAGING "staging push refused";
  staging[staging_used].line := line;
  staging[staging_used].data := data;
  staging[staging_used].current := true;
  staging_used := staging_used + 1;
end;

procedure complete(e: entry_t);
var w: way_t;
begin
  alias entry: entries[e] do
    assert !exists j: entry_t do
      older[j][e] & entries[j].state != FREE & entries[j].line = entry.line
    endexists "request overtook an older one to its line";

    w := hit_way(entry.line);
    if entry.write then
      if ways[w].checkpointed & !ways[w].written then
        stage(entry.line, ways[w].data);
      endif;
      ways[w].data := entry.data;
      ways[w].written := true;
      latest[entry.line] := entry.data;
    else
      assert ways[w].data = latest[entry.line] "read returned a stale value";
    endif;
  endalias;
  free_entry(e);
end;

procedure lookup(e: entry_t);
var v: way_t;
begin
  alias entry: entries[e] do
    if exists j: entry_t do
      older[j][e] & entries[j].state != FREE & entries[j].line = entry.line
    endexists then
      entry.state := WAIT_LINE;
      return;
    endif;

    if entry.state = FILLED then
      assert is_hit(entry.line) & hit_way(entry.line) = entry.way "fill replay missed its way";
    endif;

    if is_hit(entry.line) then
      complete(e);
      return;
    endif;

    if !SKIP_VICTIM_CHECK & victim_buffer_full & victim_buffer.line = entry.line then
      entry.state := WAIT_VICTIM;
      return;
    endif;

    if forall w: way_t do reserved(w) endforall then
      entry.state := WAIT_SET;
      return;
    endif;

    v := choose_victim();
    if dirty(v) & (victim_buffer_full | victims_out = VICTIM_LIMIT) then
      entry.state := WAIT_VICTIM;
      return;
    endif;

    -- evict
    if ways[v].valid then
      pointer := (pointer + 1) % WAYS;
    endif;
    if dirty(v) then
      victim_buffer.line := ways[v].tag;
      victim_buffer.data := ways[v].data;
      victim_buffer.written := ways[v].written & !ways[v].checkpointed;
      victim_buffer_full := true;
    endif;
    undefine ways[v];
    ways[v].valid := false;

    entry.state := MISS;
    entry.way := v;
    entry.sent := false;
  endalias;
end;

-- CLUSTER REQUESTS

ruleset line: line_t; write: boolean; data: value_t do
  rule "cluster request"
    epoch_state = OPEN
    & exists e: entry_t do entries[e].state = FREE endexists
    & (!write | staging_used + writes_in_table() < STAGING)
    & (!write | data = 1 - latest[line])
  ==>
  var e: entry_t;
  begin
    for f: entry_t do
      if entries[f].state = FREE then
        e := f;
      endif;
    endfor;

    entries[e].write := write;
    entries[e].line := line;
    if write then
      entries[e].data := data;
    endif;
    for j: entry_t do
      older[j][e] := entries[j].state != FREE;
      older[e][j] := false;
    endfor;
    entries[e].state := WAIT_LINE;

    lookup(e);
  end;
end;

-- MISS TABLE

ruleset e: entry_t do
  rule "retry parked entry"
    entries[e].state = WAIT_LINE | entries[e].state = WAIT_VICTIM | entries[e].state = WAIT_SET
  ==>
  begin
    lookup(e);
  end;

  rule "replay filled entry"
    entries[e].state = FILLED
  ==>
  begin
    lookup(e);
    assert entries[e].state = FREE "fill replay did not complete";
  end;
end;

-- MISS UNIT

ruleset e: entry_t do
  rule "miss unit takes miss"
    entries[e].state = MISS & !entries[e].sent
  ==>
  begin
    assert epoch_state != RESTORE_WAIT "miss sent before restore done";
    assert !miss_pending[e] "miss id reused";
    entries[e].sent := true;
    miss_pending[e] := true;
    miss_line[e] := entries[e].line;
  end;

  ruleset failed: boolean do
    rule "miss unit sends fill"
      miss_pending[e] & !fill_full & !in_victim_queue(miss_line[e])
    ==>
    begin
      fill.id := e;
      fill.data := memory[miss_line[e]];
      fill.failed := failed;
      fill_full := true;
      miss_pending[e] := false;
      undefine miss_line[e];
    end;
  end;
end;

rule "slice takes fill"
  fill_full
==>
var e: entry_t;
begin
  e := fill.id;
  alias entry: entries[e] do
    assert entry.state = MISS & entry.sent "fill for an entry that awaits none";

    if fill.failed then
      for j: entry_t do
        if j != e & entries[j].state = WAIT_LINE & entries[j].line = entry.line then
          free_entry(j);
        endif;
      endfor;
      free_entry(e);
    else
      ways[entry.way].valid := true;
      ways[entry.way].written := false;
      ways[entry.way].checkpointed := false;
      ways[entry.way].tag := entry.line;
      ways[entry.way].data := fill.data;
      entry.state := FILLED;
    endif;
  endalias;

  undefine fill;
  fill_full := false;
end;

-- VICTIMS

rule "victim beats taken"
  victim_buffer_full & victims_out < VICTIM_LIMIT
==>
begin
  assert victim_queue_used < VICTIM_LIMIT "miss unit victim queue overflow";
  victim_queue[victim_queue_used] := victim_buffer;
  victim_queue_used := victim_queue_used + 1;
  victims_out := victims_out + 1;
  undefine victim_buffer;
  victim_buffer_full := false;
end;

rule "victim in memory, vict_done"
  victim_queue_used > 0
==>
begin
  alias victim: victim_queue[0] do
    if victim.written & isundefined(kept[victim.line]) then
      kept[victim.line] := memory[victim.line];
    endif;
    memory[victim.line] := victim.data;
  endalias;

  for v: victim_t do
    if v + 1 < victim_queue_used then
      victim_queue[v] := victim_queue[v + 1];
    endif;
  endfor;
  victim_queue_used := victim_queue_used - 1;
  undefine victim_queue[victim_queue_used];

  assert victims_out > 0 "vict_done with no victim out";
  victims_out := victims_out - 1;
end;

-- LOG

rule "log burst written and answered"
  staging_used > 0
==>
begin
  if staging[0].current then
    log_region[staging[0].line] := staging[0].data;
  endif;

  for s: staging_t do
    if s + 1 < staging_used then
      staging[s] := staging[s + 1];
    endif;
  endfor;
  staging_used := staging_used - 1;
  undefine staging[staging_used];
end;

-- CHECKPOINT CONTROLLER

ruleset rollback: boolean do
  rule "controller requests close or rollback"
    EPOCHS & controller = IDLE
  ==>
  begin
    assert epoch_state = OPEN "request while the slice is busy";
    controller := REQUESTED;
    epoch_state := rollback ? ROLLBACK_PENDING : CLOSE_PENDING;
  end;
end;

rule "slice applies close or rollback"
  (epoch_state = CLOSE_PENDING | epoch_state = ROLLBACK_PENDING)
  & table_empty() & !fill_full & !victim_buffer_full & victims_out = 0
  & (epoch_state = CLOSE_PENDING | staging_used = 0)
==>
begin
  assert controller = REQUESTED "ep_req_ready without a request";
  assert forall e: entry_t do !miss_pending[e] endforall "fill outstanding at epoch change";

  if epoch_state = CLOSE_PENDING then
    for w: way_t do
      if ways[w].valid then
        ways[w].checkpointed := ways[w].checkpointed | ways[w].written;
        ways[w].written := false;
      endif;
    endfor;
    for l: line_t do
      checkpoint[l] := latest[l];
      undefine kept[l];
      undefine log_region[l];
    endfor;
    for s: staging_t do
      if s < staging_used then
        staging[s].current := false;
      endif;
    endfor;
    epoch_state := OPEN;
    controller := IDLE;
  else
    for w: way_t do
      if ways[w].valid & ways[w].checkpointed & !ways[w].written then
        ways[w].written := false;
      else
        undefine ways[w];
        ways[w].valid := false;
      endif;
    endfor;
    for l: line_t do
      latest[l] := checkpoint[l];
    endfor;
    epoch_state := RESTORE_WAIT;
    controller := RESTORING;
  endif;
end;

rule "controller restores memory"
  controller = RESTORING
==>
begin
  for l: line_t do
    if !isundefined(kept[l]) then
      memory[l] := kept[l];
    endif;
  endfor;
  for l: line_t do
    if !isundefined(log_region[l]) then
      memory[l] := log_region[l];
    endif;
  endfor;
  controller := RESTORED;
end;

rule "ep_restore_done"
  controller = RESTORED
==>
begin
  assert epoch_state = RESTORE_WAIT "ep_restore_done not expected";
  for l: line_t do
    assert visible(l) = checkpoint[l] "line not at its checkpoint value after restore";
  endfor;
  epoch_state := OPEN;
  controller := IDLE;
end;

-- START

startstate
begin
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  pointer := 0;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
    for j: entry_t do
      older[e][j] := false;
    endfor;
    miss_pending[e] := false;
    undefine miss_line[e];
  endfor;
  undefine victim_buffer;
  victim_buffer_full := false;
  victims_out := 0;
  undefine staging;
  staging_used := 0;
  epoch_state := OPEN;

  undefine fill;
  fill_full := false;
  undefine victim_queue;
  victim_queue_used := 0;
  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
    checkpoint[l] := 0;
  endfor;
  undefine kept;
  undefine log_region;
  controller := IDLE;
end;

-- PROPERTIES

invariant "one line in one way"
  forall w: way_t do forall x: way_t do
    w = x | !ways[w].valid | !ways[x].valid | ways[w].tag != ways[x].tag
  endforall endforall;

invariant "no hit on a line being fetched"
  forall e: entry_t do
    entries[e].state != MISS | !is_hit(entries[e].line)
  endforall;

invariant "fetched way stays reserved"
  forall e: entry_t do
    entries[e].state != FILLED
    | (ways[entries[e].way].valid & ways[entries[e].way].tag = entries[e].line)
  endforall;

invariant "reservations distinct"
  forall e: entry_t do forall f: entry_t do
    e = f
    | !(entries[e].state = MISS | entries[e].state = FILLED)
    | !(entries[f].state = MISS | entries[f].state = FILLED)
    | entries[e].way != entries[f].way
  endforall endforall;

invariant "victims counted"
  victims_out = victim_queue_used;

invariant "latest value visible"
  epoch_state = RESTORE_WAIT
  | forall l: line_t do visible(l) = latest[l] endforall;

invariant "logged value is the checkpoint value"
  forall s: staging_t do
    s >= staging_used | !staging[s].current
    | staging[s].data = checkpoint[staging[s].line]
  endforall;

liveness "every request answered"
  table_empty();

liveness "close and rollback complete"
  epoch_state = OPEN & controller = IDLE;
