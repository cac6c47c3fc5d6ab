-- two sets in two banks and two logical ways, with one lock entry so that the
-- second move waits for it. requests go to set 0 only, set 1 starts with a
-- dirty line in its non-retained way, each channel has one request in flight,
-- each line is written at most once, there is a single low-power entry and no
-- record error (the message model covers those)

const
  SETS: 2;
  MOVES: 1;
  QUEUE_DEPTH: 6;
  VERSION_MAX: 1;
  LOST: 2;
  NON_RETAINED: 0;
  RETAINED: 1;
  WAIT_LIMIT: 3;

  -- protocol fixes, each false gives the decided protocol before the fix
  CHECK_PENDING_GRANT: true;
  STALL_READ_AFTER_READ: true;
  LOOKUP_BUBBLE: true;

type
  set_t: 0..SETS-1;
  way_t: 0..1;
  entry_t: 0..MOVES-1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  version_t: 0..LOST;
  wait_t: 0..WAIT_LIMIT+1;

  phase_t: enum { RUN, SCAN, FLUSH, OFF };
  channel_t: enum { SNOOP, FILL };
  op_t: enum { CLEAN, INVALIDATE, FILL_CLEAN, FILL_DIRTY, MARK_DIRTY };
  kind_t: enum { REQUEST, COMMIT, CLOSE };
  scan_t: enum { SET_WAITING, SET_OPEN, SET_ALLOCATING, SET_CLOSING, SET_CLOSED };
  move_t: enum { MOVE_FREE, MOVE_READ, MOVE_WRITE, MOVE_COMMIT };

  -- lookup input: a bank, or none
  lookup_t: 0..SETS;
  -- request input: none, or set * 2 + way with an operation
  present_t: 0..2*SETS;

  set_record_t: record
    remap: array [way_t] of way_t;
    valid: array [way_t] of boolean;
    dirty: array [way_t] of boolean;
  end;

  request_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    op: op_t;
  end;

  response_t: record
    physical: way_t;
    hit: boolean;
    dirty: boolean;
    retry: boolean;
  end;

  claim_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    op: op_t;
    responded: boolean;
    response: response_t;
  end;

  update_t: record
    kind: kind_t;
    channel: channel_t;
    set: set_t;
    way: way_t;
    op: op_t;
    entry: entry_t;
  end;

  stage_t: record
    valid: boolean;
    update: update_t;
    value: set_record_t;
    draining: boolean;
  end;

  lock_entry_t: record
    state: move_t;
    set: set_t;
    source: way_t;
    source_physical: way_t;
    to_fabric: boolean;
    target: way_t;
    target_physical: way_t;
    staged: version_t;
  end;

  open_set_t: record
    state: scan_t;
    copy: set_record_t;
    allocated: boolean;
  end;

var
  -- record bank, write buffer and the in-order reference
  bank: array [set_t] of set_record_t;
  buffered: array [set_t] of boolean;
  buffer: array [set_t] of set_record_t;
  reference: array [set_t] of set_record_t;

  -- ghost data
  data: array [set_t] of array [way_t] of version_t;
  memory: array [set_t] of array [way_t] of version_t;
  latest: array [set_t] of array [way_t] of version_t;

  -- request channels and claims
  request: array [channel_t] of request_t;
  grant: array [channel_t] of boolean;
  claim: array [channel_t] of claim_t;
  done: array [channel_t] of boolean;

  -- update pipeline
  queue: array [slot_t] of update_t;
  queue_count: count_t;
  read_stage: stage_t;
  write_stage: stage_t;
  read_wait: wait_t;

  -- relocation
  phase: phase_t;
  scan: array [set_t] of open_set_t;
  lock: array [entry_t] of lock_entry_t;

function visible(s: set_t): set_record_t;
begin
  if buffered[s] then
    return buffer[s];
  end;
  return bank[s];
end;

function remap_of(s: set_t; l: way_t): way_t;
begin
  if buffered[s] then
    return buffer[s].remap[l];
  end;
  return bank[s].remap[l];
end;

function valid_of(s: set_t; l: way_t): boolean;
begin
  if buffered[s] then
    return buffer[s].valid[l];
  end;
  return bank[s].valid[l];
end;

function dirty_of(s: set_t; l: way_t): boolean;
begin
  if buffered[s] then
    return buffer[s].dirty[l];
  end;
  return bank[s].dirty[l];
end;

function is_open(s: set_t): boolean;
begin
  return scan[s].state = SET_OPEN | scan[s].state = SET_ALLOCATING | scan[s].state = SET_CLOSING;
end;

function locked(s: set_t; l: way_t): boolean;
begin
  for e: entry_t do
    if lock[e].state != MOVE_FREE & lock[e].set = s &
       (lock[e].source = l | (!lock[e].to_fabric & lock[e].target = l)) then
      return true;
    end;
  end;
  return false;
end;

function claimed(s: set_t; l: way_t): boolean;
begin
  for c: channel_t do
    if claim[c].valid & claim[c].set = s & claim[c].way = l then
      return true;
    end;
  end;
  return false;
end;

function set_claimed(s: set_t): boolean;
begin
  for c: channel_t do
    if claim[c].valid & claim[c].set = s then
      return true;
    end;
  end;
  return false;
end;

function grant_pending(s: set_t; l: way_t): boolean;
begin
  for c: channel_t do
    if grant[c] & request[c].set = s & request[c].way = l then
      return true;
    end;
  end;
  return false;
end;

function set_in_flight(s: set_t): boolean;
begin
  return (read_stage.valid & read_stage.update.set = s) |
         (write_stage.valid & write_stage.update.set = s);
end;

function line_in_pipeline(s: set_t; l: way_t): boolean;
begin
  for i: slot_t do
    if i < queue_count & queue[i].set = s & queue[i].kind = REQUEST & queue[i].way = l then
      return true;
    end;
  end;
  return false;
end;

function modify(u: update_t; r: set_record_t; draining: boolean): set_record_t;
var
  n: set_record_t;
  p: way_t;
begin
  n := r;
  switch u.kind
  case REQUEST:
    switch u.op
    case CLEAN:
      n.dirty[u.way] := false;
    case INVALIDATE:
      n.valid[u.way] := false;
      n.dirty[u.way] := false;
    case FILL_CLEAN, FILL_DIRTY:
      if !(draining & r.remap[u.way] = NON_RETAINED) then
        n.valid[u.way] := true;
        n.dirty[u.way] := (u.op = FILL_DIRTY);
      end;
    case MARK_DIRTY:
      if r.valid[u.way] then
        n.dirty[u.way] := true;
      end;
    end;
  case COMMIT:
    if lock[u.entry].to_fabric then
      n.valid[lock[u.entry].source] := false;
      n.dirty[lock[u.entry].source] := false;
    else
      p := n.remap[lock[u.entry].source];
      n.remap[lock[u.entry].source] := n.remap[lock[u.entry].target];
      n.remap[lock[u.entry].target] := p;
    end;
  case CLOSE:
    for l: way_t do
      if r.valid[l] & !r.dirty[l] & r.remap[l] = NON_RETAINED then
        n.valid[l] := false;
      end;
    end;
  end;
  return n;
end;

procedure push(u: update_t);
begin
  assert queue_count < QUEUE_DEPTH "update queue overflow";
  queue[queue_count] := u;
  queue_count := queue_count + 1;
end;

procedure pop();
begin
  for i: slot_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure clear_request(c: channel_t);
begin
  request[c].valid := false;
  undefine request[c].set;
  undefine request[c].way;
  undefine request[c].op;
end;

procedure clear_claim(c: channel_t);
begin
  claim[c].valid := false;
  undefine claim[c].set;
  undefine claim[c].way;
  undefine claim[c].op;
  claim[c].responded := false;
  undefine claim[c].response;
end;

procedure clear_stage(var st: stage_t);
begin
  st.valid := false;
  undefine st.update;
  undefine st.value;
  undefine st.draining;
end;

procedure clear_entry(e: entry_t);
begin
  lock[e].state := MOVE_FREE;
  undefine lock[e].set;
  undefine lock[e].source;
  undefine lock[e].source_physical;
  undefine lock[e].to_fabric;
  undefine lock[e].target;
  undefine lock[e].target_physical;
  undefine lock[e].staged;
end;

procedure tag_access(c: channel_t);
var
  r: response_t;
  s: set_t;
  l: way_t;
  v: version_t;
begin
  r := claim[c].response;
  s := claim[c].set;
  l := claim[c].way;
  if r.retry then
    return;
  end;
  switch claim[c].op
  case CLEAN, INVALIDATE:
    if r.hit then
      v := data[s][r.physical];
      assert v = latest[s][l] "snoop reads stale data";
      if r.dirty then
        memory[s][l] := v;
      end;
    end;
  case FILL_CLEAN:
    latest[s][l] := memory[s][l];
    data[s][r.physical] := latest[s][l];
  case FILL_DIRTY, MARK_DIRTY:
    latest[s][l] := latest[s][l] + 1;
    data[s][r.physical] := latest[s][l];
  end;
end;

startstate
begin
  for s: set_t do
    for l: way_t do
      bank[s].remap[l] := l;
      bank[s].valid[l] := false;
      bank[s].dirty[l] := false;
      data[s][l] := 0;
      memory[s][l] := 0;
      latest[s][l] := 0;
    end;
    if s = 1 then
      bank[s].valid[NON_RETAINED] := true;
      bank[s].dirty[NON_RETAINED] := true;
    end;
    reference[s] := bank[s];
    buffered[s] := false;
    undefine buffer[s];
    scan[s].state := SET_WAITING;
    undefine scan[s].copy;
    scan[s].allocated := false;
  end;
  for c: channel_t do
    clear_request(c);
    grant[c] := false;
    clear_claim(c);
    done[c] := false;
  end;
  for i: slot_t do
    undefine queue[i];
  end;
  queue_count := 0;
  clear_stage(read_stage);
  clear_stage(write_stage);
  read_wait := 0;
  phase := RUN;
  for e: entry_t do
    clear_entry(e);
  end;
end;

-- inputs for the next cycle

ruleset t: 0..0; l: way_t; op: op_t do
  rule "snoop presented"
    !request[SNOOP].valid & !claim[SNOOP].valid & (op = CLEAN | op = INVALIDATE)
  ==>
  begin
    request[SNOOP].valid := true;
    request[SNOOP].set := t;
    request[SNOOP].way := l;
    request[SNOOP].op := op;
  end;

  rule "fill presented"
    !request[FILL].valid & !claim[FILL].valid &
    (op = FILL_CLEAN | ((op = FILL_DIRTY | op = MARK_DIRTY) & latest[t][l] < VERSION_MAX))
  ==>
  begin
    request[FILL].valid := true;
    request[FILL].set := t;
    request[FILL].way := l;
    request[FILL].op := op;
  end;
end;

ruleset c: channel_t do
  rule "done asserted"
    claim[c].valid & claim[c].responded & !done[c]
  ==>
  begin
    done[c] := true;
  end;
end;

rule "software sets enter"
  phase = RUN
==>
begin
  phase := SCAN;
end;

-- data array and fabric, between clock edges

ruleset e: entry_t do
  rule "source beats returned"
    lock[e].state = MOVE_READ
  ==>
  begin
    lock[e].staged := data[lock[e].set][lock[e].source_physical];
    assert lock[e].staged = latest[lock[e].set][lock[e].source] "move reads stale data";
    lock[e].state := MOVE_WRITE;
  end;

  rule "target beats accepted"
    lock[e].state = MOVE_WRITE
  ==>
  var
    u: update_t;
  begin
    if lock[e].to_fabric then
      memory[lock[e].set][lock[e].source] := lock[e].staged;
    else
      data[lock[e].set][lock[e].target_physical] := lock[e].staged;
    end;
    lock[e].state := MOVE_COMMIT;
    u.kind := COMMIT;
    undefine u.channel;
    u.set := lock[e].set;
    undefine u.way;
    undefine u.op;
    u.entry := e;
    push(u);
  end;
end;

-- one clock cycle

ruleset lookup: lookup_t do
rule "clock"
  !(LOOKUP_BUBBLE & read_wait >= WAIT_LIMIT & lookup != SETS)
==>
var
  busy: array [set_t] of boolean;
  match: array [channel_t] of boolean;
  next_grant: array [channel_t] of boolean;
  u: update_t;
  s: set_t;
  l: way_t;
  n: set_record_t;
  r: response_t;
  read_issued: boolean;
  read_blocked: boolean;
  opened: boolean;
  just_opened: array [set_t] of boolean;
  allocated: boolean;
  all_closed: boolean;
  target_found: boolean;
  free_entry: entry_t;
  entry_found: boolean;
begin
  -- lookups win the bank
  for b: set_t do
    busy[b] := (lookup = b);
  end;

  -- scan opens a set, seen by this cycle's compare
  opened := false;
  for t: set_t do
    just_opened[t] := false;
    if phase = SCAN & !opened & scan[t].state = SET_WAITING then
      scan[t].state := SET_OPEN;
      just_opened[t] := true;
      opened := true;
    end;
  end;

  -- request compare
  for c: channel_t do
    match[c] := true;
    if request[c].valid & !grant[c] then
      s := request[c].set;
      l := request[c].way;
      match[c] := locked(s, l) | is_open(s) | claimed(s, l) |
                  (CHECK_PENDING_GRANT & grant_pending(s, l));
    end;
  end;
  if request[FILL].valid & !grant[FILL] & request[SNOOP].valid & !grant[SNOOP] & !match[SNOOP] &
     request[SNOOP].set = request[FILL].set & request[SNOOP].way = request[FILL].way then
    match[FILL] := true;
  end;
  for c: channel_t do
    next_grant[c] := request[c].valid & !grant[c] & !match[c];
  end;

  -- transfers, snoop ahead of fill
  for c: channel_t do
    if grant[c] then
      claim[c].valid := true;
      claim[c].set := request[c].set;
      claim[c].way := request[c].way;
      claim[c].op := request[c].op;
      claim[c].responded := false;
      u.kind := REQUEST;
      u.channel := c;
      u.set := request[c].set;
      u.way := request[c].way;
      u.op := request[c].op;
      undefine u.entry;
      push(u);
      clear_request(c);
    end;
  end;
  grant := next_grant;

  -- write stage, into the bank or its write buffer
  if write_stage.valid then
    u := write_stage.update;
    s := u.set;
    reference[s] := modify(u, reference[s], write_stage.draining);
    assert write_stage.value = reference[s] "updates of one set applied out of order";
  end;

  -- read stage: modify and respond
  if read_stage.valid then
    u := read_stage.update;
    n := modify(u, read_stage.value, phase != RUN);
    if u.kind = REQUEST then
      r.physical := read_stage.value.remap[u.way];
      r.hit := read_stage.value.valid[u.way];
      r.dirty := read_stage.value.dirty[u.way];
      r.retry := ((u.op = FILL_CLEAN | u.op = FILL_DIRTY) & phase != RUN &
                  r.physical = NON_RETAINED) |
                 (u.op = MARK_DIRTY & !read_stage.value.valid[u.way]);
      claim[u.channel].responded := true;
      claim[u.channel].response := r;
    end;
  end;

  -- update read issue
  read_issued := false;
  read_blocked := false;
  if queue_count > 0 then
    s := queue[0].set;
    if busy[s] then
      read_blocked := true;
    elsif !(STALL_READ_AFTER_READ & set_in_flight(s)) then
      busy[s] := true;
      read_issued := true;
    end;
  end;

  -- retire the write stage
  if write_stage.valid then
    u := write_stage.update;
    s := u.set;
    if !busy[s] then
      bank[s] := write_stage.value;
      busy[s] := true;
      buffered[s] := false;
      undefine buffer[s];
    else
      buffered[s] := true;
      buffer[s] := write_stage.value;
    end;
    switch u.kind
    case COMMIT:
      clear_entry(u.entry);
    case CLOSE:
      scan[s].state := SET_CLOSED;
      undefine scan[s].copy;
      scan[s].allocated := false;
    else
    end;
  end;

  -- advance the pipeline
  if read_stage.valid then
    write_stage.valid := true;
    write_stage.update := read_stage.update;
    write_stage.value := modify(read_stage.update, read_stage.value, phase != RUN);
    write_stage.draining := (phase != RUN);
  else
    clear_stage(write_stage);
  end;
  if read_issued then
    read_stage.valid := true;
    read_stage.update := queue[0];
    read_stage.value := visible(queue[0].set);
    pop();
  else
    clear_stage(read_stage);
  end;

  -- scan read, or pass the set over when its bank is taken
  for t: set_t do
    if !read_issued & scan[t].state = SET_OPEN & !just_opened[t] & !set_claimed(t) then
      if busy[t] then
        read_blocked := true;
        scan[t].state := SET_WAITING;
      else
        busy[t] := true;
        read_issued := true;
        scan[t].copy := visible(t);
        scan[t].allocated := false;
        scan[t].state := SET_ALLOCATING;
      end;
    end;
  end;

  -- drain write buffers into idle banks
  for t: set_t do
    if buffered[t] & !busy[t] then
      bank[t] := buffer[t];
      buffered[t] := false;
      undefine buffer[t];
      busy[t] := true;
    end;
  end;

  if read_issued then
    read_wait := 0;
  elsif read_blocked & lookup != SETS & read_wait <= WAIT_LIMIT then
    read_wait := read_wait + 1;
  end;

  -- allocation, one per cycle
  allocated := false;
  for t: set_t do
    if !allocated & scan[t].state = SET_ALLOCATING & !scan[t].allocated then
      entry_found := false;
      for e: entry_t do
        if !entry_found & lock[e].state = MOVE_FREE then
          free_entry := e;
          entry_found := true;
        end;
      end;
      for k: way_t do
        if !allocated & entry_found & scan[t].copy.valid[k] & scan[t].copy.dirty[k] &
           scan[t].copy.remap[k] = NON_RETAINED & !grant_pending(t, k) then
          assert !claimed(t, k) "move allocated on a claimed line";
          lock[free_entry].state := MOVE_READ;
          lock[free_entry].set := t;
          lock[free_entry].source := k;
          lock[free_entry].source_physical := scan[t].copy.remap[k];
          lock[free_entry].to_fabric := true;
          scan[t].copy.dirty[k] := false;
          target_found := false;
          for m: way_t do
            if !target_found & scan[t].copy.remap[m] = RETAINED & !scan[t].copy.valid[m] then
              assert !claimed(t, m) "move targets a claimed line";
              lock[free_entry].to_fabric := false;
              lock[free_entry].target := m;
              lock[free_entry].target_physical := RETAINED;
              scan[t].copy.valid[m] := true;
              target_found := true;
            end;
          end;
          allocated := true;
        end;
      end;
      scan[t].allocated := true;
      for k: way_t do
        if scan[t].copy.valid[k] & scan[t].copy.dirty[k] & scan[t].copy.remap[k] = NON_RETAINED then
          scan[t].allocated := false;
        end;
      end;
    end;
  end;

  -- closing update once every move of the set is allocated
  for t: set_t do
    if scan[t].state = SET_ALLOCATING & scan[t].allocated then
      scan[t].state := SET_CLOSING;
      u.kind := CLOSE;
      undefine u.channel;
      u.set := t;
      undefine u.way;
      undefine u.op;
      undefine u.entry;
      push(u);
    end;
  end;

  -- tag pipeline data access and done
  for c: channel_t do
    if done[c] then
      tag_access(c);
      clear_claim(c);
      done[c] := false;
    end;
  end;

  -- power sequence
  if phase = SCAN then
    all_closed := true;
    for t: set_t do
      if scan[t].state != SET_CLOSED then
        all_closed := false;
      end;
    end;
    if all_closed then
      phase := FLUSH;
    end;
  elsif phase = FLUSH then
    if queue_count = 0 & !read_stage.valid & !write_stage.valid &
       !claim[SNOOP].valid & !claim[FILL].valid &
       forall e: entry_t do lock[e].state = MOVE_FREE end then
      phase := OFF;
      for t: set_t do
        data[t][NON_RETAINED] := LOST;
      end;
    end;
  end;
end;
end;

-- properties

invariant "remap is a permutation"
  forall s: set_t do
    remap_of(s, 0) != remap_of(s, 1)
  end;

invariant "one owner per line"
  forall s: set_t do forall l: way_t do
    !(claimed(s, l) & locked(s, l)) &
    !(claim[SNOOP].valid & claim[FILL].valid &
      claim[SNOOP].set = claim[FILL].set & claim[SNOOP].way = claim[FILL].way)
  end end;

invariant "quiet lines hold the latest data"
  forall s: set_t do forall l: way_t do
    (claimed(s, l) | locked(s, l) | line_in_pipeline(s, l)) |
    ((valid_of(s, l) -> data[s][remap_of(s, l)] = latest[s][l]) &
     ((!valid_of(s, l) | !dirty_of(s, l)) -> memory[s][l] = latest[s][l]))
  end end;

invariant "no line in a bank that is off"
  phase = OFF ->
    forall s: set_t do forall l: way_t do
      valid_of(s, l) -> remap_of(s, l) = RETAINED
    end end;

invariant "a record read waits a bounded time for its bank"
  read_wait <= WAIT_LIMIT;

liveness "snoop answered"
  !claim[SNOOP].valid & !request[SNOOP].valid;

liveness "fill answered"
  !claim[FILL].valid & !request[FILL].valid;

liveness "flush ends"
  phase != FLUSH;
