-- CONSTANTS

const
  LINES: 3;             -- all in one set
  WAYS: 2;
  ENTRIES: 2;           -- miss table
  STAGING: 1;           -- log staging queue
  VALUES: 2;
  READ_HIT_LIMIT: 7;

  -- true: C-stage forwarding that changes the outcome of the L stage re-injects the op
  REINJECT_ON_CHANGE: true;

  -- false: a hit that appears only in C (an install one ahead) is not re-injected
  REINJECT_ON_NEW_HIT: true;

  -- injected tag errors: 0 none, 1 correctable only, 2 also uncorrectable
  TAG_ERRORS: 1;

  -- false: no close or rollback; the run starts with one checkpointed line instead
  EPOCHS: false;

  -- false: the liveness properties hold trivially, so the run checks safety only
  CHECK_PROGRESS: true;

  -- true: a filled entry replays only once its install has left W
  REPLAY_AFTER_INSTALL_WRITE: false;

  -- true: a write hit forwards its data to younger ops only from the C register
  NO_W_FORWARD: false;

-- TYPES

type
  line_t: scalarset(LINES);
  way_t: 0..WAYS - 1;
  entry_t: 0..ENTRIES - 1;
  value_t: 0..VALUES - 1;
  staging_count_t: 0..STAGING;
  age_t: 0..READ_HIT_LIMIT + 1;

  tag_error_t: enum { CLEAN, SINGLE, DOUBLE };

  tag_row: record
    line: line_t;
    fault: tag_error_t;
  end;

  state_bits: record
    valid: boolean;
    written: boolean;
    checkpointed: boolean;
  end;

  kind_t: enum { LOOKUP, INSTALL };

  op_record: record
    kind: kind_t;
    write: boolean;
    line: line_t;
    data: value_t;         -- write data
    entry: entry_t;        -- undefined for a new request
    scrub_way: way_t;      -- corrected tag carried by a scrub
    age: age_t;            -- read on the hit path only
    way: way_t;            -- install way

    -- macro outputs (L stage)
    tags: array [way_t] of tag_row;
    lines: array [way_t] of value_t;

    -- L register
    bits: array [way_t] of state_bits;
    match: array [way_t] of boolean;
    hit: boolean;
    hit_way: way_t;
    victim: way_t;         -- undefined: every way reserved
    victim_line: line_t;
    muxed: value_t;        -- undefined: way empty
    faults: array [way_t] of tag_error_t;
    fault_lines: array [way_t] of line_t;

    -- C register
    write_back: boolean;   -- data and W=1 at W
    state_write: boolean;  -- epoch_state write at W
    state_way: way_t;
    state_value: state_bits;
    tag_write: boolean;
    log: boolean;
    respond: boolean;
  end;

  entry_state_t: enum { FREE, ISSUED, WAIT_LINE, WAIT_VICTIM, WAIT_SET, MISS, FILLED };

  entry_record: record
    state: entry_state_t;
    write: boolean;
    line: line_t;
    data: value_t;
    way: way_t;            -- reserved way (MISS, FILLED and its replay)
  end;

  victim_record: record
    line: line_t;
    data: value_t;
  end;

  fill_record: record
    id: entry_t;
    data: value_t;
  end;

  epoch_request_t: enum { NONE, CLOSE, ROLLBACK };

-- STATE

var
  -- arrays and epoch_state
  tags: array [way_t] of tag_row;
  lines: array [way_t] of value_t;
  bits: array [way_t] of state_bits;
  pointer: way_t;
  injected: boolean;

  -- pipeline registers
  stage_a: op_record;
  stage_l: op_record;
  stage_c: op_record;
  stage_w: op_record;
  stage_x: op_record;     -- W register
  full_a: boolean;
  full_l: boolean;
  full_c: boolean;
  full_w: boolean;
  full_x: boolean;

  -- miss table and buffers
  entries: array [entry_t] of entry_record;
  older: array [entry_t] of array [entry_t] of boolean;
  fill: fill_record;
  fill_full: boolean;
  victim_buffer: victim_record;
  victim_full: boolean;
  staging_used: staging_count_t;
  epoch_request: epoch_request_t;

  -- memory and reference
  memory: array [line_t] of value_t;
  latest: array [line_t] of value_t;
  checkpoint: array [line_t] of value_t;

-- FUNCTIONS

-- A replay issued from FILLED keeps the way until its lookup completes. Releasing
-- it at issue lets two misses of one set take the way from each other forever,
-- because the replay right behind its install is re-injected.
function reserved_by_table(w: way_t): boolean;
begin
  return exists e: entry_t do
    (entries[e].state = MISS | entries[e].state = FILLED
     | (entries[e].state = ISSUED & !isundefined(entries[e].way)))
    & entries[e].way = w
  endexists;
end;

function install_in_flight(e: entry_t): boolean;
begin
  return (full_a & stage_a.kind = INSTALL & stage_a.entry = e)
    | (full_l & stage_l.kind = INSTALL & stage_l.entry = e)
    | (full_c & stage_c.kind = INSTALL & stage_c.entry = e)
    | (full_w & stage_w.kind = INSTALL & stage_w.entry = e);
end;

function entry_parked(e: entry_t): boolean;
begin
  return entries[e].state != FREE & entries[e].state != ISSUED;
end;

function free_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state = FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function new_in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if full_a & stage_a.kind = LOOKUP & isundefined(stage_a.entry) then count := count + 1; endif;
  if full_l & stage_l.kind = LOOKUP & isundefined(stage_l.entry) then count := count + 1; endif;
  if full_c & stage_c.kind = LOOKUP & isundefined(stage_c.entry) then count := count + 1; endif;
  return count;
end;

function writes_in_flight(): 0..ENTRIES + 3;
var count: 0..ENTRIES + 3;
begin
  count := 0;
  if full_a & stage_a.kind = LOOKUP & stage_a.write & isundefined(stage_a.entry) then count := count + 1; endif;
  if full_l & stage_l.kind = LOOKUP & stage_l.write & isundefined(stage_l.entry) then count := count + 1; endif;
  if full_c & stage_c.kind = LOOKUP & stage_c.write & isundefined(stage_c.entry) then count := count + 1; endif;
  if full_w & stage_w.kind = LOOKUP & stage_w.log then count := count + 1; endif;
  for e: entry_t do
    if entries[e].state != FREE & entries[e].write then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function write_slot_due(): boolean;
begin
  return full_c & stage_c.kind = LOOKUP & (stage_c.write | !isundefined(stage_c.scrub_way));
end;

function pipeline_empty(): boolean;
begin
  return !full_a & !full_l & !full_c & !full_w;
end;

function table_empty(): boolean;
begin
  return forall e: entry_t do entries[e].state = FREE endforall;
end;

function line_waiting(e: entry_t): boolean;
begin
  return exists j: entry_t do
    older[j][e] & entry_parked(j) & entries[j].line = entries[e].line
  endexists;
end;

function eligible(e: entry_t): boolean;
begin
  switch entries[e].state
  case FILLED:
    return !REPLAY_AFTER_INSTALL_WRITE | !install_in_flight(e);
  case WAIT_LINE:
    return !line_waiting(e);
  case WAIT_VICTIM:
    return !victim_full;
  case WAIT_SET:
    return exists w: way_t do !reserved_by_table(w) endexists;
  else
    return false;
  endswitch;
end;

-- PROCEDURES

procedure clear_op(var op: op_record);
begin
  undefine op;
end;

procedure allocate(var op: op_record);
var chosen: entry_t;
begin
  if !isundefined(op.entry) then
    return;
  endif;
  assert free_entries() > 0 "no miss entry for an accepted request";
  for e: entry_t do
    if entries[e].state = FREE then
      chosen := e;
    endif;
  endfor;
  for j: entry_t do
    older[j][chosen] := entries[j].state != FREE;
    older[chosen][j] := false;
  endfor;
  entries[chosen].write := op.write;
  entries[chosen].line := op.line;
  if op.write then
    entries[chosen].data := op.data;
  endif;
  entries[chosen].state := ISSUED;
  op.entry := chosen;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := FREE;
  for j: entry_t do
    older[e][j] := false;
    older[j][e] := false;
  endfor;
end;

-- Epoch bits of the set as the L stage reads them: flops plus the write in W.
procedure read_bits(var row: array [way_t] of state_bits);
begin
  row := bits;
  if full_w & stage_w.state_write then
    row[stage_w.state_way] := stage_w.state_value;
  endif;
end;

-- L stage of the op now in L, given the C-stage outcome of the op ahead.
procedure stage_l_compute();
var row: array [way_t] of state_bits;
var reserved: array [way_t] of boolean;
var found: boolean;
var w: way_t;
begin
  alias op: stage_l do
    if op.kind = INSTALL then
      return;
    endif;

    read_bits(row);
    op.bits := row;
    op.hit := false;
    for v: way_t do
      op.match[v] := !isundefined(op.tags[v].line) & op.tags[v].line = op.line;
      op.faults[v] := CLEAN;
      if row[v].valid & op.tags[v].fault != CLEAN
         & (isundefined(op.scrub_way) | op.scrub_way != v) then
        op.faults[v] := op.tags[v].fault;
        op.fault_lines[v] := op.tags[v].line;
      endif;
      if row[v].valid & op.match[v] then
        op.hit := true;
        op.hit_way := v;
      endif;
    endfor;

    -- victim choice
    for v: way_t do
      reserved[v] := reserved_by_table(v);
    endfor;
    found := false;
    for v: way_t do
      if !found & !row[v].valid & !reserved[v] then
        op.victim := v;
        found := true;
      endif;
    endfor;
    w := pointer;
    for k: way_t do
      if !found & !reserved[w] then
        op.victim := w;
        found := true;
      endif;
      w := (w + 1) % WAYS;
    endfor;
    if !found then
      undefine op.victim;
    endif;

    -- way mux
    if op.hit then
      op.muxed := op.lines[op.hit_way];
    elsif found & row[op.victim].valid then
      op.muxed := op.lines[op.victim];
      op.victim_line := op.tags[op.victim].line;
    endif;
    undefine op.tags;
    undefine op.lines;
  endalias;
end;

-- C STAGE

procedure stage_c_compute(var reinject: boolean);
var row: array [way_t] of state_bits;
var data: array [way_t] of value_t;
var forwarded: array [way_t] of boolean;
var hit: boolean;
var hit_way: way_t;
var victim_dirty: boolean;
var error_way: way_t;
begin
  reinject := false;

  alias op: stage_c do
    if op.kind = INSTALL then
      op.state_write := true;
      op.state_way := op.way;
      op.state_value.valid := true;
      op.state_value.written := false;
      op.state_value.checkpointed := false;
      return;
    endif;

    op.write_back := false;
    op.state_write := false;
    op.tag_write := false;
    op.respond := false;

    -- state and data forwarding, distance 2 then 1
    row := op.bits;
    for v: way_t do
      forwarded[v] := false;
    endfor;
    if full_x & stage_x.kind = LOOKUP & stage_x.write_back & !NO_W_FORWARD then
      data[stage_x.state_way] := stage_x.data;
      forwarded[stage_x.state_way] := true;
    endif;
    if full_x & stage_x.state_write then
      row[stage_x.state_way] := stage_x.state_value;
    endif;
    if full_w & stage_w.kind = LOOKUP & stage_w.write_back then
      data[stage_w.state_way] := stage_w.data;
      forwarded[stage_w.state_way] := true;
    endif;
    if full_w & stage_w.state_write then
      row[stage_w.state_way] := stage_w.state_value;
    endif;

    -- tag errors in ways still valid
    undefine error_way;
    for v: way_t do
      if row[v].valid & op.faults[v] != CLEAN then
        error_way := v;
      endif;
    endfor;
    if !isundefined(error_way) then
      if op.faults[error_way] = SINGLE then
        allocate(op);
        op.scrub_way := error_way;
        reinject := true;
        return;
      endif;

      -- The line is lost: later reads see memory, and so does a rollback if
      -- memory held its only checkpoint copy.
      if row[error_way].written | row[error_way].checkpointed then
        latest[op.fault_lines[error_way]] := memory[op.fault_lines[error_way]];
        if row[error_way].checkpointed & !row[error_way].written then
          checkpoint[op.fault_lines[error_way]] := memory[op.fault_lines[error_way]];
        endif;
      endif;

      op.state_write := true;
      op.state_way := error_way;
      op.state_value.valid := false;
      op.state_value.written := false;
      op.state_value.checkpointed := false;
      op.respond := true;
      if !isundefined(op.entry) then
        free_entry(op.entry);
        undefine op.entry;
      endif;
      undefine op.age;
      return;
    endif;
    op.tag_write := !isundefined(op.scrub_way);

    -- older entries of the same line
    if exists j: entry_t do
      entries[j].state != FREE & entries[j].line = op.line
      & (isundefined(op.entry) | older[j][op.entry])
    endexists then
      allocate(op);
      if exists j: entry_t do
        entry_parked(j) & entries[j].line = op.line & older[j][op.entry]
      endexists then
        entries[op.entry].state := WAIT_LINE;
        undefine entries[op.entry].way;
        undefine op.age;
        op.tag_write := false;
      else
        reinject := true;
      endif;
      return;
    endif;

    hit := false;
    for v: way_t do
      if row[v].valid & op.match[v] then
        hit := true;
        hit_way := v;
      endif;
    endfor;

    -- The way mux was set in L, so a changed outcome cannot use the muxed line.
    if REINJECT_ON_CHANGE
       & ((op.hit & (!hit | hit_way != op.hit_way)) | (REINJECT_ON_NEW_HIT & hit & !op.hit)) then
      allocate(op);
      reinject := true;
      op.tag_write := false;
      return;
    endif;

    if hit then
      assert !exists j: entry_t do
        entries[j].state != FREE & entries[j].line = op.line
        & (isundefined(op.entry) | older[j][op.entry])
      endexists "request overtook an older one to its line";

      if forwarded[hit_way] then
        op.muxed := data[hit_way];
      endif;

      if op.write then
        if row[hit_way].checkpointed & !row[hit_way].written then
          assert !isundefined(op.muxed) & op.muxed = checkpoint[op.line]
            "logged old line is not the checkpoint value";
          op.log := true;
        endif;
        op.write_back := true;
        op.state_write := true;
        op.state_way := hit_way;
        op.state_value := row[hit_way];
        op.state_value.written := true;
        latest[op.line] := op.data;
      else
        assert !isundefined(op.muxed) & op.muxed = latest[op.line] "read returned a stale value";
      endif;

      op.respond := true;
      if !isundefined(op.entry) then
        if entries[op.entry].state = ISSUED then
          free_entry(op.entry);
        endif;
      endif;
      undefine op.entry;
      return;
    endif;

    -- miss
    allocate(op);
    undefine op.age;
    op.tag_write := false;
    if victim_full & victim_buffer.line = op.line then
      entries[op.entry].state := WAIT_VICTIM;
      undefine entries[op.entry].way;
      return;
    endif;
    if isundefined(op.victim) then
      entries[op.entry].state := WAIT_SET;
      undefine entries[op.entry].way;
      return;
    endif;
    victim_dirty := row[op.victim].valid & (row[op.victim].written | row[op.victim].checkpointed);
    if victim_dirty & victim_full then
      entries[op.entry].state := WAIT_VICTIM;
      undefine entries[op.entry].way;
      return;
    endif;

    -- evict and send the miss
    if row[op.victim].valid then
      pointer := (pointer + 1) % WAYS;
      op.state_write := true;
      op.state_way := op.victim;
      op.state_value.valid := false;
      op.state_value.written := false;
      op.state_value.checkpointed := false;
    endif;
    if victim_dirty then
      if forwarded[op.victim] then
        op.muxed := data[op.victim];
      endif;
      assert !isundefined(op.muxed) & op.muxed = latest[op.victim_line] "victim carries a stale value";
      victim_buffer.line := op.victim_line;
      victim_buffer.data := op.muxed;
      victim_full := true;
    endif;
    entries[op.entry].state := MISS;
    entries[op.entry].way := op.victim;
  endalias;
end;

-- W STAGE

procedure stage_w_apply();
begin
  alias op: stage_w do
    if op.respond & !isundefined(op.age) then
      assert op.age + 1 <= READ_HIT_LIMIT "read hit answered late";
    endif;

    if op.kind = LOOKUP & op.log then
      assert staging_used < STAGING "staging push refused";
      staging_used := staging_used + 1;
    endif;
    if op.kind = LOOKUP & op.write_back then
      assert !op.log | staging_used > 0 "data written before its old line was staged";
      assert !(full_a & stage_a.kind = LOOKUP) "data macro read and written on one edge";
      lines[op.state_way] := op.data;
    endif;
    if op.kind = LOOKUP & op.tag_write then
      assert !(full_a & stage_a.kind = LOOKUP) "tag macro read and written on one edge";
      tags[op.scrub_way].fault := CLEAN;
    endif;
    if op.state_write then
      bits[op.state_way] := op.state_value;
    endif;
  endalias;
end;

-- CLOCK EDGE

procedure load_a(var op: op_record; kind: kind_t);
begin
  undefine op;
  op.kind := kind;
  op.write_back := false;
  op.state_write := false;
  op.tag_write := false;
  op.respond := false;
  op.log := false;
end;

-- Only what forwarding and the W-stage writes use survives the C register.
procedure retire_fields(var op: op_record);
begin
  undefine op.write; undefine op.line; undefine op.way;
  if op.kind = LOOKUP then undefine op.entry; endif;
  undefine op.bits; undefine op.match; undefine op.hit; undefine op.hit_way;
  undefine op.victim; undefine op.victim_line; undefine op.muxed;
  undefine op.faults; undefine op.fault_lines;
  if !op.write_back then undefine op.data; endif;
  if !op.tag_write then undefine op.scrub_way; endif;
  if !op.respond then undefine op.age; endif;
  if !op.state_write then undefine op.state_way; undefine op.state_value; endif;
end;

procedure edge(request: boolean; write: boolean; line: line_t);
var reinject: boolean;
var again: op_record;
var ready: boolean;
var replay: boolean;
var chosen: entry_t;
var slot: boolean;
var install: boolean;
begin
  -- registered state for the A choice
  slot := write_slot_due();
  install := fill_full;
  replay := false;
  for e: entry_t do
    if !replay & eligible(e) & forall j: entry_t do !(older[j][e] & eligible(j)) endforall then
      replay := true;
      chosen := e;
    endif;
  endfor;
  ready := epoch_request = NONE
    & free_entries() > new_in_flight()
    & (ENTRIES - free_entries()) + new_in_flight() < ENTRIES
    & (!write | staging_used + writes_in_flight() < STAGING);

  -- macro reads and install writes at this edge
  if full_a & stage_a.kind = LOOKUP then
    stage_a.tags := tags;
    stage_a.lines := lines;
  endif;
  if full_a & stage_a.kind = INSTALL then
    tags[stage_a.way].line := stage_a.line;
    tags[stage_a.way].fault := CLEAN;
    lines[stage_a.way] := stage_a.data;
  endif;

  -- stages, oldest first
  if full_w then
    stage_w_apply();
  endif;
  reinject := false;
  if full_c then
    stage_c_compute(reinject);
  endif;
  if full_l then
    stage_l_compute();
  endif;

  -- ages
  if full_a & !isundefined(stage_a.age) & stage_a.age < READ_HIT_LIMIT + 1 then stage_a.age := stage_a.age + 1; endif;
  if full_l & !isundefined(stage_l.age) & stage_l.age < READ_HIT_LIMIT + 1 then stage_l.age := stage_l.age + 1; endif;
  if full_c & !isundefined(stage_c.age) & stage_c.age < READ_HIT_LIMIT + 1 then stage_c.age := stage_c.age + 1; endif;

  -- shift
  if reinject then
    load_a(again, LOOKUP);
    again.write := stage_c.write;
    again.line := stage_c.line;
    if stage_c.write then again.data := stage_c.data; endif;
    again.entry := stage_c.entry;
    if !isundefined(stage_c.scrub_way) then again.scrub_way := stage_c.scrub_way; endif;
    if !isundefined(stage_c.age) then again.age := stage_c.age; endif;
  endif;

  stage_x := stage_w;
  full_x := full_w;
  if full_x then
    undefine stage_x.scrub_way; undefine stage_x.age; undefine stage_x.respond;
    undefine stage_x.log; undefine stage_x.tag_write; undefine stage_x.entry;
  endif;
  stage_w := stage_c;
  full_w := full_c & !reinject;
  if full_w then
    retire_fields(stage_w);
  else
    undefine stage_w;
  endif;
  stage_c := stage_l;
  full_c := full_l;
  stage_l := stage_a;
  full_l := full_a;
  if !full_x then undefine stage_x; endif;

  -- A by priority
  full_a := true;
  if reinject then
    stage_a := again;
  elsif slot then
    full_a := false;
    undefine stage_a;
  elsif install then
    load_a(stage_a, INSTALL);
    stage_a.line := entries[fill.id].line;
    stage_a.data := fill.data;
    stage_a.way := entries[fill.id].way;
    stage_a.entry := fill.id;
    entries[fill.id].state := FILLED;
    undefine fill;
    fill_full := false;
  elsif replay then
    load_a(stage_a, LOOKUP);
    stage_a.write := entries[chosen].write;
    stage_a.line := entries[chosen].line;
    if entries[chosen].write then stage_a.data := entries[chosen].data; endif;
    stage_a.entry := chosen;
    entries[chosen].state := ISSUED;
  elsif request & ready then
    load_a(stage_a, LOOKUP);
    stage_a.write := write;
    stage_a.line := line;
    if write then
      stage_a.data := 1 - latest[line];
    elsif exists w: way_t do bits[w].valid & tags[w].line = line endexists
          & !exists e: entry_t do entries[e].state != FREE & entries[e].line = line endexists then
      stage_a.age := 0;
    endif;
  else
    full_a := false;
    undefine stage_a;
  endif;
end;

rule "clock edge, no request"
  true
==>
var line: line_t;
begin
  undefine line;
  edge(false, false, line);
end;

ruleset line: line_t; write: boolean do
  rule "clock edge with request"
    epoch_request = NONE
  ==>
  begin
    edge(true, write, line);
  end;
end;

-- ENVIRONMENT

ruleset e: entry_t do
  rule "fill arrives"
    entries[e].state = MISS & !fill_full
  ==>
  begin
    fill.id := e;
    fill.data := memory[entries[e].line];
    fill_full := true;
  end;
end;

rule "victim taken and in memory"
  victim_full
==>
begin
  memory[victim_buffer.line] := victim_buffer.data;
  undefine victim_buffer;
  victim_full := false;
end;

rule "log write response"
  staging_used > 0
==>
begin
  staging_used := staging_used - 1;
end;

ruleset w: way_t; double: boolean do
  rule "tag error injected"
    !injected & bits[w].valid & TAG_ERRORS > (double ? 1 : 0)
  ==>
  begin
    tags[w].fault := double ? DOUBLE : SINGLE;
    injected := true;
  end;
end;

ruleset rollback: boolean do
  rule "close or rollback requested"
    EPOCHS & epoch_request = NONE
  ==>
  begin
    epoch_request := rollback ? ROLLBACK : CLOSE;
  end;
end;

rule "close or rollback applied"
  epoch_request != NONE & pipeline_empty() & table_empty() & !fill_full & !victim_full
  & (epoch_request = CLOSE | staging_used = 0)
==>
begin
  for w: way_t do
    if epoch_request = CLOSE then
      bits[w].checkpointed := bits[w].checkpointed | bits[w].written;
      bits[w].written := false;
    elsif !(bits[w].valid & bits[w].checkpointed & !bits[w].written) then
      undefine tags[w];
      undefine lines[w];
      bits[w].valid := false;
      bits[w].written := false;
      bits[w].checkpointed := false;
    endif;
  endfor;
  for l: line_t do
    if epoch_request = CLOSE then
      checkpoint[l] := latest[l];
    else
      latest[l] := checkpoint[l];
      memory[l] := checkpoint[l];
    endif;
  endfor;
  undefine stage_x;
  full_x := false;
  epoch_request := NONE;
end;

-- START

ruleset first: line_t do startstate
begin
  undefine tags;
  undefine lines;
  for w: way_t do
    bits[w].valid := false;
    bits[w].written := false;
    bits[w].checkpointed := false;
  endfor;
  if !EPOCHS then
    tags[0].line := first;
    tags[0].fault := CLEAN;
    lines[0] := 0;
    bits[0].valid := true;
    bits[0].checkpointed := true;
  endif;
  pointer := 0;
  injected := false;

  undefine stage_a; undefine stage_l; undefine stage_c; undefine stage_w; undefine stage_x;
  full_a := false; full_l := false; full_c := false; full_w := false; full_x := false;

  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
    for j: entry_t do
      older[e][j] := false;
    endfor;
  endfor;
  undefine fill;
  fill_full := false;
  undefine victim_buffer;
  victim_full := false;
  staging_used := 0;
  epoch_request := NONE;

  for l: line_t do
    memory[l] := 0;
    latest[l] := 0;
    checkpoint[l] := 0;
  endfor;
end;
end;

-- PROPERTIES

invariant "one line in one way"
  forall w: way_t do forall x: way_t do
    w = x | !bits[w].valid | !bits[x].valid | tags[w].line != tags[x].line
  endforall endforall;

invariant "no hit on a line being fetched"
  forall e: entry_t do
    entries[e].state != MISS
    | !exists w: way_t do bits[w].valid & tags[w].line = entries[e].line endexists
  endforall;

liveness "every request answered"
  !CHECK_PROGRESS | (table_empty() & pipeline_empty());

liveness "close and rollback complete"
  !CHECK_PROGRESS | epoch_request = NONE;
