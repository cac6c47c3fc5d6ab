-- one set, two logical ways; physical way 0 is not retained, physical way 1 is
-- each line is written at most once between resets (versions 0 and 1), and a
-- run has at most one core reset and one uncorrectable record. a second write
-- per line took the run past eight minutes. the 256 idle cycles after a core
-- reset are taken as the request synchronizer having emptied with the always-on
-- side idle, and the always-on reset is left out

const
  VERSION_MAX: 1;
  LOST: 2;
  RETAINED_WAY: 1;
  QUEUE_DEPTH: 4;

  -- after a core reset the sequencer leaves ON_REQ only once the always-on
  -- side is idle and the request synchronizer has emptied; false gives the
  -- older rule that looks only at the synchronized acknowledge
  AWAIT_AON_IDLE: true;

type
  way_t: 0..1;
  version_t: 0..LOST;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;

  seq_t: enum { RUN, QUIESCE, SCAN, FLUSH, OFF_REQ, OFF, ON_REQ };
  aon_t: enum { AON_IDLE, AON_REQ, AON_ACKED, AON_RELEASE };
  scan_t: enum { SET_WAITING, SET_OPEN, SET_ALLOCATING, SET_CLOSING, SET_CLOSED };
  channel_t: enum { SNOOP, FILL };
  op_t: enum { PROBE, CLEAN, INVALIDATE, FILL_CLEAN, FILL_DIRTY, MARK_DIRTY };
  tp_state_t: enum { TP_IDLE, TP_PRESENTED, TP_WAIT_RESPONSE, TP_ACCESS };
  move_t: enum { MOVE_FREE, MOVE_READ, MOVE_STAGED, MOVE_WRITTEN, MOVE_COMMIT };
  update_kind_t: enum { UPDATE_REQUEST, UPDATE_COMMIT, UPDATE_CLOSE };

  set_record_t: record
    remap: array [way_t] of way_t;
    valid: array [way_t] of boolean;
    dirty: array [way_t] of boolean;
  end;

  update_t: record
    kind: update_kind_t;
    channel: channel_t;
    op: op_t;
    way: way_t;
  end;

  response_t: record
    physical: way_t;
    hit: boolean;
    dirty: boolean;
    retry: boolean;
    failed: boolean;
  end;

  tag_channel_t: record
    state: tp_state_t;
    op: op_t;
    way: way_t;
    response: response_t;
    response_pending: boolean;
    done_pending: boolean;
    claimed: boolean;
    claim_way: way_t;
  end;

  lock_entry_t: record
    state: move_t;
    source: way_t;
    to_fabric: boolean;
    target: way_t;
    read_pending: boolean;
    staged: version_t;
    write_pending: boolean;
    accept_pending: boolean;
  end;

var
  -- record store and ghost data
  set_record: set_record_t;
  record_error: boolean;
  error_injected: boolean;
  data: array [way_t] of version_t;
  memory: array [way_t] of version_t;
  latest: array [way_t] of version_t;
  bank_off: boolean;

  -- requests and updates
  channel: array [channel_t] of tag_channel_t;
  updates: array [slot_t] of update_t;
  update_count: count_t;

  -- relocation
  scan: scan_t;
  copy: set_record_t;
  allocated: boolean;
  skipped: boolean;
  move: lock_entry_t;

  -- power sequence
  seq: seq_t;
  drain_req: boolean;
  drain_ack: boolean;
  off_req: boolean;
  off_ack: boolean;
  core_req: boolean;
  core_ack: boolean;
  mask_off: boolean;
  after_reset: boolean;
  sync_req: boolean;
  aon: aon_t;
  aon_req: boolean;
  aon_mask: boolean;
  core_resets: 0..1;

function retained(w: way_t): boolean;
begin
  return seq = RUN | (w = RETAINED_WAY & !after_reset);
end;

function draining(): boolean;
begin
  return seq != RUN;
end;

function set_open(): boolean;
begin
  return scan = SET_OPEN | scan = SET_ALLOCATING | scan = SET_CLOSING;
end;

function aon_quiet(): boolean;
begin
  return aon = AON_IDLE & sync_req = core_req & aon_req = core_req;
end;

function locked(w: way_t): boolean;
begin
  return move.state != MOVE_FREE &
         (move.source = w | (!move.to_fabric & move.target = w));
end;

function claimed(w: way_t): boolean;
begin
  for c: channel_t do
    if channel[c].claimed & channel[c].claim_way = w then
      return true;
    end;
  end;
  return false;
end;

function any_claim(): boolean;
begin
  for c: channel_t do
    if channel[c].claimed then
      return true;
    end;
  end;
  return false;
end;

function relocation_queued(): boolean;
begin
  for i: slot_t do
    if i < update_count & updates[i].kind != UPDATE_REQUEST then
      return true;
    end;
  end;
  return false;
end;

function writing_non_retained(): boolean;
begin
  for c: channel_t do
    if channel[c].state = TP_ACCESS & !retained(channel[c].response.physical) &
       !channel[c].response.retry & !channel[c].response.failed &
       (channel[c].op = FILL_CLEAN | channel[c].op = FILL_DIRTY | channel[c].op = MARK_DIRTY) then
      return true;
    end;
  end;
  return false;
end;

function accessing_non_retained(): boolean;
begin
  for c: channel_t do
    if channel[c].state = TP_ACCESS & !retained(channel[c].response.physical) &
       !channel[c].response.retry & !channel[c].response.failed then
      return true;
    end;
  end;
  return false;
end;

function physical_of(l: way_t): way_t;
begin
  return set_record.remap[l];
end;

function logical_of(p: way_t): way_t;
begin
  for l: way_t do
    if set_record.remap[l] = p then
      return l;
    end;
  end;
  error "remap is not a permutation";
end;

function next_version(l: way_t): version_t;
begin
  return latest[l] + 1;
end;

procedure push_update(kind: update_kind_t);
begin
  assert update_count < QUEUE_DEPTH "update queue overflow";
  updates[update_count].kind := kind;
  update_count := update_count + 1;
end;

procedure pop_update();
begin
  for i: slot_t do
    if i < QUEUE_DEPTH - 1 then
      updates[i] := updates[i + 1];
    end;
  end;
  undefine updates[QUEUE_DEPTH - 1];
  update_count := update_count - 1;
end;

procedure clear_channel(c: channel_t);
begin
  channel[c].state := TP_IDLE;
  undefine channel[c].op;
  undefine channel[c].way;
  undefine channel[c].response;
  channel[c].response_pending := false;
  channel[c].done_pending := false;
  channel[c].claimed := false;
  undefine channel[c].claim_way;
end;

procedure clear_move();
begin
  move.state := MOVE_FREE;
  undefine move.source;
  undefine move.to_fabric;
  undefine move.target;
  move.read_pending := false;
  undefine move.staged;
  move.write_pending := false;
  move.accept_pending := false;
end;

procedure reset_record();
begin
  for l: way_t do
    set_record.remap[l] := l;
    set_record.valid[l] := false;
    set_record.dirty[l] := false;
  end;
  record_error := false;
end;

procedure reset_core();
begin
  -- records, tables and the tag pipeline
  reset_record();
  for c: channel_t do
    clear_channel(c);
  end;
  for i: slot_t do
    undefine updates[i];
  end;
  update_count := 0;
  scan := SET_WAITING;
  undefine copy;
  allocated := false;
  skipped := false;
  clear_move();

  -- dirty data that only the cache held is gone
  for l: way_t do
    latest[l] := memory[l];
  end;

  -- sequencer and the core side of the handshake
  seq := ON_REQ;
  after_reset := true;
  drain_req := true;
  off_req := true;
  drain_ack := false;
  off_ack := false;
  core_req := false;
  undefine mask_off;
end;

startstate
begin
  reset_record();
  error_injected := false;
  for p: way_t do
    data[p] := 0;
  end;
  for l: way_t do
    memory[l] := 0;
    latest[l] := 0;
  end;
  bank_off := false;

  for c: channel_t do
    clear_channel(c);
  end;
  for i: slot_t do
    undefine updates[i];
  end;
  update_count := 0;

  scan := SET_WAITING;
  undefine copy;
  allocated := false;
  skipped := false;
  clear_move();

  seq := RUN;
  drain_req := false;
  drain_ack := false;
  off_req := false;
  off_ack := false;
  core_req := false;
  core_ack := false;
  undefine mask_off;
  after_reset := false;
  sync_req := false;
  aon := AON_IDLE;
  aon_req := false;
  aon_mask := false;
  core_resets := 0;
end;

-- tag pipeline requests

ruleset l: way_t; op: op_t do
  rule "snoop presented"
    channel[SNOOP].state = TP_IDLE & (op = PROBE | op = CLEAN | op = INVALIDATE)
  ==>
  begin
    channel[SNOOP].state := TP_PRESENTED;
    channel[SNOOP].op := op;
    channel[SNOOP].way := l;
  end;

  rule "fill presented"
    channel[FILL].state = TP_IDLE &
    (op = FILL_CLEAN | ((op = FILL_DIRTY | op = MARK_DIRTY) & latest[l] < VERSION_MAX))
  ==>
  begin
    channel[FILL].state := TP_PRESENTED;
    channel[FILL].op := op;
    channel[FILL].way := l;
  end;
end;

-- request compare and transfer

ruleset c: channel_t do
  rule "request transferred"
    channel[c].state = TP_PRESENTED & !channel[c].claimed &
    !locked(channel[c].way) & !set_open() & !claimed(channel[c].way) &
    !(c = FILL & channel[SNOOP].state = TP_PRESENTED & channel[SNOOP].way = channel[FILL].way)
  ==>
  begin
    channel[c].state := TP_WAIT_RESPONSE;
    channel[c].claimed := true;
    channel[c].claim_way := channel[c].way;
    push_update(UPDATE_REQUEST);
    updates[update_count - 1].channel := c;
    updates[update_count - 1].op := channel[c].op;
    updates[update_count - 1].way := channel[c].way;
  end;
end;

-- record update, one message at a time in grant and allocation order

rule "record update"
  update_count > 0
==>
var
  u: update_t;
  r: response_t;
  p: way_t;
  t: way_t;
begin
  u := updates[0];
  pop_update();

  switch u.kind
  case UPDATE_REQUEST:
    if channel[u.channel].state != TP_WAIT_RESPONSE | channel[u.channel].response_pending then
      error "update for a request that is not waiting";
    end;
    p := physical_of(u.way);
    r.physical := p;
    if u.channel = SNOOP then
      r.hit := set_record.valid[u.way];
      r.dirty := set_record.dirty[u.way];
    end;
    r.retry := false;
    r.failed := record_error;
    if !record_error then
      switch u.op
      case CLEAN:
        set_record.dirty[u.way] := false;
      case INVALIDATE:
        set_record.valid[u.way] := false;
        set_record.dirty[u.way] := false;
      case FILL_CLEAN, FILL_DIRTY:
        if draining() & !retained(p) then
          r.retry := true;
        else
          set_record.valid[u.way] := true;
          set_record.dirty[u.way] := (u.op = FILL_DIRTY);
        end;
      case MARK_DIRTY:
        if !set_record.valid[u.way] then
          r.retry := true;
        else
          set_record.dirty[u.way] := true;
        end;
      end;
    end;
    channel[u.channel].response := r;
    channel[u.channel].response_pending := true;

  case UPDATE_COMMIT:
    if move.state != MOVE_COMMIT then
      error "commit without a move waiting for it";
    end;
    if record_error then
      skipped := true;
    elsif move.to_fabric then
      set_record.valid[move.source] := false;
      set_record.dirty[move.source] := false;
    else
      p := set_record.remap[move.source];
      set_record.remap[move.source] := set_record.remap[move.target];
      set_record.remap[move.target] := p;
    end;
    clear_move();

  case UPDATE_CLOSE:
    if scan != SET_CLOSING then
      error "closing update for a set that is not closing";
    end;
    if record_error then
      skipped := true;
    else
      for l: way_t do
        if set_record.valid[l] & !set_record.dirty[l] & set_record.remap[l] != RETAINED_WAY then
          set_record.valid[l] := false;
        end;
      end;
    end;
    scan := SET_CLOSED;
    undefine copy;
    allocated := false;
  end;
end;

-- responses and data accesses of the tag pipeline

ruleset c: channel_t do
  rule "response received"
    channel[c].response_pending
  ==>
  begin
    if channel[c].state != TP_WAIT_RESPONSE then
      error "response on a channel with no request waiting";
    end;
    channel[c].response_pending := false;
    channel[c].state := TP_ACCESS;
  end;

  rule "data access and done"
    channel[c].state = TP_ACCESS
  ==>
  var
    r: response_t;
    l: way_t;
    v: version_t;
  begin
    r := channel[c].response;
    l := channel[c].way;
    if !r.failed & !r.retry then
      switch channel[c].op
      case PROBE, CLEAN, INVALIDATE:
        if r.hit then
          if off_ack & !retained(r.physical) then
            error "tag pipeline reads a way it promised to leave alone";
          end;
          if bank_off & r.physical != RETAINED_WAY then
            error "tag pipeline reads a bank that is off";
          end;
          v := data[r.physical];
          assert v = latest[l] "snoop reads stale data";
          if r.dirty & channel[c].op != PROBE then
            memory[l] := v;
          end;
        end;
      case FILL_CLEAN, FILL_DIRTY, MARK_DIRTY:
        if off_ack & !retained(r.physical) then
          error "tag pipeline writes a way it promised to leave alone";
        end;
        if bank_off & r.physical != RETAINED_WAY then
          error "tag pipeline writes a bank that is off";
        end;
        if channel[c].op = FILL_CLEAN then
          latest[l] := memory[l];
        else
          latest[l] := next_version(l);
        end;
        data[r.physical] := latest[l];
      end;
    end;
    channel[c].state := TP_IDLE;
    undefine channel[c].op;
    undefine channel[c].way;
    undefine channel[c].response;
    channel[c].done_pending := true;
  end;

  rule "done received"
    channel[c].done_pending
  ==>
  begin
    if !channel[c].claimed then
      error "done without a claim";
    end;
    channel[c].done_pending := false;
    channel[c].claimed := false;
    undefine channel[c].claim_way;
  end;
end;

-- scan engine

rule "set opened"
  seq = SCAN & scan = SET_WAITING
==>
begin
  scan := SET_OPEN;
end;

rule "scan read"
  scan = SET_OPEN & !any_claim()
==>
begin
  if record_error then
    skipped := true;
    scan := SET_CLOSED;
  else
    copy := set_record;
    allocated := false;
    scan := SET_ALLOCATING;
  end;
end;

rule "move allocated"
  scan = SET_ALLOCATING & !allocated & move.state = MOVE_FREE
==>
var
  s: way_t;
  found: boolean;
begin
  found := false;
  for l: way_t do
    if copy.valid[l] & copy.dirty[l] & copy.remap[l] != RETAINED_WAY then
      s := l;
      found := true;
    end;
  end;
  if found then
    assert !claimed(s) "move allocated on a claimed line";
    move.state := MOVE_READ;
    move.source := s;
    move.read_pending := true;
    move.to_fabric := true;
    for l: way_t do
      if copy.remap[l] = RETAINED_WAY & !copy.valid[l] then
        move.to_fabric := false;
        move.target := l;
        assert !claimed(l) "move targets a claimed line";
      end;
    end;
  end;
  allocated := true;
end;

rule "set closing"
  scan = SET_ALLOCATING & allocated
==>
begin
  scan := SET_CLOSING;
  push_update(UPDATE_CLOSE);
end;

-- move data path and data array

rule "source read returns"
  move.read_pending
==>
begin
  if move.state != MOVE_READ then
    error "read return without a move reading";
  end;
  if bank_off then
    error "move reads a bank that is off";
  end;
  move.read_pending := false;
  move.staged := data[set_record.remap[move.source]];
  assert move.staged = latest[move.source] "move reads stale data";
  move.state := MOVE_STAGED;
end;

rule "beats written"
  move.state = MOVE_STAGED
==>
begin
  if move.to_fabric then
    memory[move.source] := move.staged;
  else
    data[set_record.remap[move.target]] := move.staged;
  end;
  move.state := MOVE_WRITTEN;
  move.accept_pending := true;
end;

rule "beats accepted"
  move.accept_pending
==>
begin
  if move.state != MOVE_WRITTEN then
    error "write accept without a move writing";
  end;
  move.accept_pending := false;
  move.state := MOVE_COMMIT;
  push_update(UPDATE_COMMIT);
end;

-- uncorrectable record

rule "record turns uncorrectable"
  !error_injected & !record_error
==>
begin
  record_error := true;
  error_injected := true;
end;

-- power sequence

rule "software sets enter"
  seq = RUN
==>
begin
  seq := QUIESCE;
  drain_req := true;
  scan := SET_WAITING;
  skipped := false;
end;

rule "tag pipeline drained"
  drain_req & !drain_ack & !writing_non_retained()
==>
begin
  drain_ack := true;
end;

rule "drain acknowledged"
  seq = QUIESCE & drain_ack
==>
begin
  seq := SCAN;
end;

rule "scan finished"
  seq = SCAN & scan = SET_CLOSED
==>
begin
  seq := FLUSH;
end;

-- claims and their updates are not waited for, because snoops and fills can
-- keep coming for as long as FLUSH lasts
rule "flush finished"
  seq = FLUSH & move.state = MOVE_FREE & !relocation_queued()
==>
begin
  seq := OFF_REQ;
  off_req := true;
end;

rule "tag pipeline off acknowledged"
  off_req & !off_ack & !accessing_non_retained()
==>
begin
  off_ack := true;
end;

rule "power request raised"
  seq = OFF_REQ & off_ack & !core_req
==>
begin
  mask_off := !skipped;
  aon_mask := mask_off;
  core_req := true;
end;

rule "power acknowledged"
  seq = OFF_REQ & core_req & core_ack
==>
begin
  seq := OFF;
end;

rule "software sets exit"
  seq = OFF
==>
begin
  seq := ON_REQ;
end;

rule "power request lowered"
  seq = ON_REQ & core_req & core_ack
==>
begin
  core_req := false;
end;

rule "banks on again"
  seq = ON_REQ & !core_req & !core_ack & drain_req &
  (!after_reset | !AWAIT_AON_IDLE | aon_quiet())
==>
begin
  drain_req := false;
  off_req := false;
end;

rule "tag pipeline released"
  !drain_req & (drain_ack | off_ack)
==>
begin
  drain_ack := false;
  off_ack := false;
end;

rule "back to run"
  seq = ON_REQ & !drain_req & !drain_ack & !off_ack
==>
begin
  seq := RUN;
  after_reset := false;
  off_req := false;
  undefine mask_off;
  scan := SET_WAITING;
end;

-- always-on side and power controller

rule "synchronizer takes request"
  sync_req != core_req
==>
begin
  sync_req := core_req;
end;

rule "aon samples request"
  aon_req != sync_req
==>
begin
  aon_req := sync_req;
end;

rule "aon raises pwr_req"
  aon = AON_IDLE & aon_req
==>
begin
  aon := AON_REQ;
end;

rule "power controller turns banks off"
  aon = AON_REQ
==>
begin
  if aon_mask then
    bank_off := true;
    data[0] := LOST;
  end;
  aon := AON_ACKED;
end;

rule "aon lowers pwr_req"
  aon = AON_ACKED & !aon_req
==>
begin
  aon := AON_RELEASE;
end;

rule "power controller turns banks on"
  aon = AON_RELEASE
==>
begin
  bank_off := false;
  aon := AON_IDLE;
end;

rule "core samples acknowledge"
  core_ack != (aon = AON_ACKED | aon = AON_RELEASE)
==>
begin
  core_ack := !core_ack;
end;

-- core reset alone

rule "core reset"
  core_resets = 0
==>
begin
  core_resets := 1;
  reset_core();
end;

-- properties

invariant "remap is a permutation"
  set_record.remap[0] != set_record.remap[1];

invariant "one owner per line"
  forall l: way_t do
    !(claimed(l) & locked(l)) &
    !(channel[SNOOP].claimed & channel[FILL].claimed & channel[SNOOP].claim_way = l & channel[FILL].claim_way = l)
  end;

invariant "quiet lines hold the latest data"
  forall l: way_t do
    (claimed(l) | locked(l)) |
    ((set_record.valid[l] -> data[set_record.remap[l]] = latest[l]) &
     ((!set_record.valid[l] | !set_record.dirty[l]) -> memory[l] = latest[l]))
  end;

invariant "no bank off under a line"
  bank_off ->
    forall l: way_t do
      set_record.valid[l] -> set_record.remap[l] = RETAINED_WAY
    end;

invariant "skipped relocation turns nothing off"
  (skipped & seq = OFF_REQ & core_req) -> !aon_mask;

liveness "snoop answered"
  channel[SNOOP].state = TP_IDLE;

liveness "fill answered"
  channel[FILL].state = TP_IDLE;

liveness "flush ends"
  seq != FLUSH;
