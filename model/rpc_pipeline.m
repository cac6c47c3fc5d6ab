-- two sets in two banks and two logical ways, with one lock entry so that the
-- second move waits for it. requests go to set 0 only, set 1 starts with a
-- dirty line in its non-retained way, each line is written at most once,
-- there is a single low-power entry and no record error (the message model
-- covers those). a channel holds one claim and presents its next request only
-- after that claim's done, so its responses are in grant order by construction
-- and only asserted here. a second claim per channel, or a request waiting
-- behind a claim, did not finish in ten minutes. the lookup bubble comes after 3
-- lost cycles instead of 16, a scan read is passed over at its first lost
-- cycle instead of its eighth, and the update pipeline may take any source
-- that can issue, which covers every round-robin order. lookups only take
-- their bank, their answers are not checked

const
  SETS: 2;
  MOVES: 1;
  CLAIMS: 1;
  VERSION_MAX: 1;
  LOST: 2;
  NON_RETAINED: 0;
  RETAINED: 1;
  WAIT_LIMIT: 3;

  -- protocol fixes, each false gives the protocol before the fix
  CHECK_PENDING_GRANT: true;
  STALL_READ_AFTER_READ: true;
  LOOKUP_BUBBLE: true;

type
  set_t: 0..SETS-1;
  way_t: 0..1;
  entry_t: 0..MOVES-1;
  slot_t: 0..CLAIMS-1;
  count_t: 0..CLAIMS;
  version_t: 0..LOST;
  wait_t: 0..WAIT_LIMIT+1;

  phase_t: enum { RUN, SCAN, FLUSH, OFF };
  channel_t: enum { SNOOP, FILL };
  op_t: enum { CLEAN, INVALIDATE, FILL_CLEAN, FILL_DIRTY, MARK_DIRTY };
  source_t: enum { NO_SOURCE, SNOOP_SOURCE, FILL_SOURCE, COMMIT_SOURCE, SCAN_SOURCE };
  scan_t: enum { SET_WAITING, SET_OPEN, SET_READING, SET_ALLOCATING, SET_CLOSED };
  move_t: enum { MOVE_FREE, MOVE_READ, MOVE_WRITE, MOVE_COMMIT, MOVE_UPDATE };

  -- a bank taken by a lookup, or SETS for none
  lookup_t: 0..SETS;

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
    set: set_t;
    way: way_t;
    op: op_t;
    issued: boolean;
    responded: boolean;
    response: response_t;
  end;

  update_t: record
    source: source_t;
    set: set_t;
    way: way_t;
    op: op_t;
    entry: entry_t;
  end;

  stage_t: record
    valid: boolean;
    update: update_t;
    value: set_record_t;
    changed: boolean;
    draining: boolean;
    response: response_t;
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
  end;

var
  -- record banks and write buffers
  bank: array [set_t] of set_record_t;
  buffered: array [set_t] of boolean;
  buffer: array [set_t] of set_record_t;
  buffer_relocation: array [set_t] of boolean;
  lost: array [set_t] of wait_t;

  -- ghost data
  data: array [set_t] of array [way_t] of version_t;
  memory: array [set_t] of array [way_t] of version_t;
  latest: array [set_t] of array [way_t] of version_t;

  -- request channels: pins, pin registers, grants and claims
  present: array [channel_t] of request_t;
  registered: array [channel_t] of boolean;
  ready: array [channel_t] of boolean;
  claim: array [channel_t] of array [slot_t] of claim_t;
  claims: array [channel_t] of count_t;
  done: array [channel_t] of boolean;

  -- update pipeline
  read_stage: stage_t;
  write_stage: stage_t;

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
  return scan[s].state = SET_OPEN | scan[s].state = SET_READING | scan[s].state = SET_ALLOCATING;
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
    for i: slot_t do
      if i < claims[c] & claim[c][i].set = s & claim[c][i].way = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function grant_pending(s: set_t; l: way_t): boolean;
begin
  for c: channel_t do
    if ready[c] & present[c].set = s & present[c].way = l then
      return true;
    end;
  end;
  return false;
end;

function set_requested(s: set_t): boolean;
begin
  for c: channel_t do
    for i: slot_t do
      if i < claims[c] & claim[c][i].set = s then
        return true;
      end;
    end;
    if CHECK_PENDING_GRANT & ready[c] & present[c].set = s then
      return true;
    end;
  end;
  return false;
end;

function pending_updates(s: set_t; l: way_t): 0..CLAIMS*2+MOVES;
var
  n: 0..CLAIMS*2+MOVES;
begin
  n := 0;
  for c: channel_t do
    for i: slot_t do
      if i < claims[c] & claim[c][i].set = s & claim[c][i].way = l & !claim[c][i].responded then
        n := n + 1;
      end;
    end;
  end;
  for e: entry_t do
    if lock[e].state != MOVE_FREE & lock[e].set = s &
       (lock[e].source = l | (!lock[e].to_fabric & lock[e].target = l)) then
      n := n + 1;
    end;
  end;
  return n;
end;

function relocation_stage(st: stage_t): boolean;
begin
  return st.valid & (st.update.source = COMMIT_SOURCE | st.update.source = SCAN_SOURCE);
end;

function relocation_busy(): boolean;
begin
  return relocation_stage(read_stage) | relocation_stage(write_stage) |
         (exists e: entry_t do lock[e].state != MOVE_FREE end) |
         (exists b: set_t do buffered[b] & buffer_relocation[b] end);
end;

function in_flight(b: set_t): boolean;
begin
  return (read_stage.valid & read_stage.update.set = b) |
         (write_stage.valid & write_stage.update.set = b);
end;

-- port order: lookup, buffered write, write from the update pipeline, update read
function port_free(b: set_t; lookup: lookup_t): boolean;
begin
  return lookup != b & !buffered[b] &
         !(write_stage.valid & write_stage.changed & write_stage.update.set = b) &
         !(STALL_READ_AFTER_READ & in_flight(b));
end;

function port_free_but_lookup(b: set_t): boolean;
begin
  return port_free(b, SETS);
end;

function first_unissued(c: channel_t): count_t;
begin
  for i: slot_t do
    if i < claims[c] & !claim[c][i].issued then
      return i;
    end;
  end;
  return CLAIMS;
end;

function scan_ready(t: set_t): boolean;
begin
  return scan[t].state = SET_OPEN & !set_requested(t);
end;

function commit_entry(): entry_t;
begin
  for e: entry_t do
    if lock[e].state = MOVE_COMMIT then
      return e;
    end;
  end;
  error "no commit waiting";
end;

function commit_waiting(): boolean;
begin
  return exists e: entry_t do lock[e].state = MOVE_COMMIT end;
end;

-- the bank that a source reads next, or SETS when it has nothing to issue
function source_bank(k: source_t): lookup_t;
var
  i: count_t;
begin
  switch k
  case SNOOP_SOURCE:
    i := first_unissued(SNOOP);
    if i < CLAIMS then
      return claim[SNOOP][i].set;
    end;
  case FILL_SOURCE:
    i := first_unissued(FILL);
    if i < CLAIMS then
      return claim[FILL][i].set;
    end;
  case COMMIT_SOURCE:
    if commit_waiting() then
      return lock[commit_entry()].set;
    end;
  case SCAN_SOURCE:
    for t: set_t do
      if scan_ready(t) then
        return t;
      end;
    end;
  else
  end;
  return SETS;
end;

function can_issue(k: source_t; lookup: lookup_t): boolean;
var
  b: lookup_t;
begin
  b := source_bank(k);
  return b != SETS & port_free(b, lookup);
end;

function modify(u: update_t; r: set_record_t; draining: boolean): set_record_t;
var
  n: set_record_t;
  p: way_t;
begin
  n := r;
  switch u.source
  case SNOOP_SOURCE, FILL_SOURCE:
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
      if !(draining & r.remap[u.way] = NON_RETAINED) & r.valid[u.way] then
        n.dirty[u.way] := true;
      end;
    end;
  case COMMIT_SOURCE:
    if lock[u.entry].to_fabric then
      n.valid[lock[u.entry].source] := false;
      n.dirty[lock[u.entry].source] := false;
    else
      p := n.remap[lock[u.entry].source];
      n.remap[lock[u.entry].source] := n.remap[lock[u.entry].target];
      n.remap[lock[u.entry].target] := p;
    end;
  case SCAN_SOURCE:
    for l: way_t do
      if r.valid[l] & !r.dirty[l] & r.remap[l] = NON_RETAINED then
        n.valid[l] := false;
      end;
    end;
  else
  end;
  return n;
end;

procedure clear_request(c: channel_t);
begin
  present[c].valid := false;
  undefine present[c].set;
  undefine present[c].way;
  undefine present[c].op;
end;

procedure pop_claim(c: channel_t);
begin
  for i: slot_t do
    if i < CLAIMS - 1 then
      claim[c][i] := claim[c][i + 1];
    end;
  end;
  undefine claim[c][CLAIMS - 1];
  claims[c] := claims[c] - 1;
end;

procedure clear_stage(var st: stage_t);
begin
  st.valid := false;
  undefine st.update;
  undefine st.value;
  undefine st.changed;
  undefine st.draining;
  undefine st.response;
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
  r := claim[c][0].response;
  s := claim[c][0].set;
  l := claim[c][0].way;
  if r.retry then
    return;
  end;

  -- claims can outlast FLUSH
  if phase = OFF & r.physical = NON_RETAINED &
     (r.hit | claim[c][0].op = FILL_CLEAN | claim[c][0].op = FILL_DIRTY | claim[c][0].op = MARK_DIRTY) then
    error "tag pipeline accesses a bank that is off";
  end;

  switch claim[c][0].op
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
    buffered[s] := false;
    undefine buffer[s];
    undefine buffer_relocation[s];
    lost[s] := 0;
    scan[s].state := SET_WAITING;
    undefine scan[s].copy;
  end;
  for c: channel_t do
    clear_request(c);
    registered[c] := false;
    ready[c] := false;
    for i: slot_t do
      undefine claim[c][i];
    end;
    claims[c] := 0;
    done[c] := false;
  end;
  clear_stage(read_stage);
  clear_stage(write_stage);
  phase := RUN;
  for e: entry_t do
    clear_entry(e);
  end;
end;

-- tag pipeline inputs for the next cycle

ruleset t: 0..0; l: way_t; op: op_t do
  rule "snoop presented"
    !present[SNOOP].valid & claims[SNOOP] = 0 & (op = CLEAN | op = INVALIDATE)
  ==>
  begin
    present[SNOOP].valid := true;
    present[SNOOP].set := t;
    present[SNOOP].way := l;
    present[SNOOP].op := op;
  end;

  rule "fill presented"
    !present[FILL].valid & claims[FILL] = 0 &
    (op = FILL_CLEAN | ((op = FILL_DIRTY | op = MARK_DIRTY) & latest[t][l] < VERSION_MAX))
  ==>
  begin
    present[FILL].valid := true;
    present[FILL].set := t;
    present[FILL].way := l;
    present[FILL].op := op;
  end;
end;

ruleset c: channel_t do
  rule "done asserted"
    claims[c] > 0 & claim[c][0].responded & !done[c]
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
  begin
    if lock[e].to_fabric then
      memory[lock[e].set][lock[e].source] := lock[e].staged;
    else
      data[lock[e].set][lock[e].target_physical] := lock[e].staged;
    end;
    lock[e].state := MOVE_COMMIT;
  end;
end;

-- one clock cycle: the bank a lookup takes and the source the update pipeline issues

ruleset lookup: lookup_t; pick: source_t do
rule "clock"
  !(LOOKUP_BUBBLE & lookup != SETS & exists b: set_t do lost[b] >= WAIT_LIMIT end) &
  ((pick = NO_SOURCE & forall k: source_t do !can_issue(k, lookup) end) |
   (pick != NO_SOURCE & can_issue(pick, lookup)))
==>
var
  grant: array [channel_t] of boolean;
  wanted: array [set_t] of boolean;
  taken: array [set_t] of boolean;
  passed: array [set_t] of boolean;
  read_bank: lookup_t;
  old: set_record_t;
  u: update_t;
  s: set_t;
  i: count_t;
  r: response_t;
  opened: boolean;
  allocated: boolean;
  all_closed: boolean;
  target_found: boolean;
  free_entry: entry_t;
  entry_found: boolean;
begin
  -- the read and the scan reads passed over, from the state at the clock edge
  read_bank := source_bank(pick);
  for t: set_t do
    passed[t] := scan_ready(t) & lookup = t & !(pick = SCAN_SOURCE & read_bank = t);
  end;

  -- accesses that lose their bank to this cycle's lookup
  for b: set_t do
    wanted[b] := buffered[b];
    taken[b] := (lookup = b);
  end;
  for k: source_t do
    if k != NO_SOURCE & source_bank(k) != SETS then
      if port_free_but_lookup(source_bank(k)) then
        wanted[source_bank(k)] := true;
      end;
    end;
  end;

  -- scan opens a set, seen by this cycle's compare and read from the next
  opened := false;
  for t: set_t do
    if phase = SCAN & !opened & scan[t].state = SET_WAITING then
      scan[t].state := SET_OPEN;
      opened := true;
    end;
  end;

  -- compare on the pin registers, a pending grant counts as a claim
  for c: channel_t do
    grant[c] := false;
    if registered[c] & !ready[c] & claims[c] < CLAIMS then
      s := present[c].set;
      grant[c] := !locked(s, present[c].way) & !is_open(s) & !claimed(s, present[c].way);
      if CHECK_PENDING_GRANT & c = FILL & ready[SNOOP] &
         present[SNOOP].set = s & present[SNOOP].way = present[FILL].way then
        grant[c] := false;
      end;
      if CHECK_PENDING_GRANT & c = SNOOP & ready[FILL] &
         present[FILL].set = s & present[FILL].way = present[SNOOP].way then
        grant[c] := false;
      end;
    end;
  end;
  if grant[SNOOP] & grant[FILL] &
     present[SNOOP].set = present[FILL].set & present[SNOOP].way = present[FILL].way then
    grant[FILL] := false;
  end;

  -- transfers, and the pin registers for the next compare
  for c: channel_t do
    if ready[c] then
      assert present[c].valid "grant without a request";
      claim[c][claims[c]].set := present[c].set;
      claim[c][claims[c]].way := present[c].way;
      claim[c][claims[c]].op := present[c].op;
      claim[c][claims[c]].issued := false;
      claim[c][claims[c]].responded := false;
      undefine claim[c][claims[c]].response;
      claims[c] := claims[c] + 1;
      clear_request(c);
      registered[c] := false;
    else
      registered[c] := present[c].valid;
    end;
  end;
  ready := grant;

  -- write stage: record, response, end of a move or of a scan read
  if write_stage.valid then
    u := write_stage.update;
    s := u.set;
    if write_stage.changed then
      -- the record it read must still be the current one
      old := visible(s);
      assert write_stage.value = modify(u, old, write_stage.draining) "an update of the set was lost";
      if lookup = s then
        assert !buffered[s] "write buffer overrun";
        buffered[s] := true;
        buffer[s] := write_stage.value;
        buffer_relocation[s] := relocation_stage(write_stage);
      elsif buffered[s] then
        bank[s] := buffer[s];
        buffer[s] := write_stage.value;
        buffer_relocation[s] := relocation_stage(write_stage);
        taken[s] := true;
      else
        bank[s] := write_stage.value;
        taken[s] := true;
      end;
    end;
    switch u.source
    case SNOOP_SOURCE, FILL_SOURCE:
      for c: channel_t do
        if (c = SNOOP) = (u.source = SNOOP_SOURCE) then
          i := CLAIMS;
          for j: slot_t do
            if i = CLAIMS & j < claims[c] & !claim[c][j].responded then
              i := j;
            end;
          end;
          assert i < CLAIMS & claim[c][i].issued & claim[c][i].set = u.set & claim[c][i].way = u.way
            "response out of grant order";
          claim[c][i].responded := true;
          claim[c][i].response := write_stage.response;
        end;
      end;
    case COMMIT_SOURCE:
      clear_entry(u.entry);
    case SCAN_SOURCE:
      scan[s].copy := write_stage.value;
      scan[s].state := SET_ALLOCATING;
    else
    end;
  end;

  -- read stage moves on
  write_stage := read_stage;

  -- update read
  if pick != NO_SOURCE then
    s := read_bank;
    taken[s] := true;
    u.source := pick;
    u.set := s;
    undefine u.way;
    undefine u.op;
    undefine u.entry;
    switch pick
    case SNOOP_SOURCE, FILL_SOURCE:
      for c: channel_t do
        if (c = SNOOP) = (pick = SNOOP_SOURCE) then
          i := first_unissued(c);
          u.way := claim[c][i].way;
          u.op := claim[c][i].op;
          claim[c][i].issued := true;
        end;
      end;
    case COMMIT_SOURCE:
      u.entry := commit_entry();
      lock[u.entry].state := MOVE_UPDATE;
    case SCAN_SOURCE:
      scan[s].state := SET_READING;
    else
    end;
    read_stage.valid := true;
    read_stage.update := u;
    read_stage.draining := (phase != RUN);
    old := visible(s);
    read_stage.value := modify(u, old, read_stage.draining);
    read_stage.changed := (read_stage.value != old);
    if pick = SNOOP_SOURCE | pick = FILL_SOURCE then
      r.physical := old.remap[u.way];
      r.hit := old.valid[u.way];
      r.dirty := old.dirty[u.way];
      r.retry := ((u.op = FILL_CLEAN | u.op = FILL_DIRTY | u.op = MARK_DIRTY) &
                  phase != RUN & r.physical = NON_RETAINED) |
                 (u.op = MARK_DIRTY & !old.valid[u.way]);
      read_stage.response := r;
    else
      undefine read_stage.response;
    end;
  else
    clear_stage(read_stage);
  end;

  -- a scan read whose bank is taken by a lookup passes its set over
  for t: set_t do
    if passed[t] then
      scan[t].state := SET_WAITING;
    end;
  end;

  -- buffered writes drain into banks left idle
  for b: set_t do
    if buffered[b] & !taken[b] & lookup != b then
      bank[b] := buffer[b];
      buffered[b] := false;
      undefine buffer[b];
      undefine buffer_relocation[b];
      taken[b] := true;
    end;
  end;

  -- count cycles lost to lookups in a row
  for b: set_t do
    if lookup = b & wanted[b] then
      if lost[b] <= WAIT_LIMIT then
        lost[b] := lost[b] + 1;
      end;
    else
      lost[b] := 0;
    end;
  end;

  -- allocation, one per cycle, and the set closes with its last one
  allocated := false;
  for t: set_t do
    if !allocated & scan[t].state = SET_ALLOCATING then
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
      if !exists k: way_t do
           scan[t].copy.valid[k] & scan[t].copy.dirty[k] & scan[t].copy.remap[k] = NON_RETAINED
         end then
        scan[t].state := SET_CLOSED;
        undefine scan[t].copy;
      end;
    end;
  end;

  -- tag pipeline data access and done
  for c: channel_t do
    if done[c] then
      tag_access(c);
      pop_claim(c);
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
    if !relocation_busy() then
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
    !(grant_pending(s, l) & locked(s, l)) &
    !(ready[SNOOP] & ready[FILL] & present[SNOOP].set = present[FILL].set &
      present[SNOOP].way = present[FILL].way) &
    !(grant_pending(s, l) & claimed(s, l))
  end end;

invariant "updates of one line in grant and allocation order"
  forall s: set_t do forall l: way_t do
    pending_updates(s, l) <= 1
  end end;

invariant "quiet lines hold the latest data"
  forall s: set_t do forall l: way_t do
    (claimed(s, l) | locked(s, l)) |
    ((valid_of(s, l) -> data[s][remap_of(s, l)] = latest[s][l]) &
     ((!valid_of(s, l) | !dirty_of(s, l)) -> memory[s][l] = latest[s][l]))
  end end;

invariant "no line in a bank that is off"
  phase = OFF ->
    forall s: set_t do forall l: way_t do
      valid_of(s, l) -> remap_of(s, l) = RETAINED
    end end;

invariant "a record access waits a bounded time for its bank"
  forall b: set_t do
    lost[b] <= WAIT_LIMIT
  end;

liveness "snoop answered"
  claims[SNOOP] = 0 & !present[SNOOP].valid;

liveness "fill answered"
  claims[FILL] = 0 & !present[FILL].valid;

liveness "flush ends"
  phase != FLUSH;
