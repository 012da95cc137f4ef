-- Credit requests, grants and the two resets of DOWNY-VQM

const
  VOQS: 2;
  FIFO_DEPTH: 2;
  CORE_SLOTS: 2;
  FAB_RESETS: 2;
  CORE_RESETS: 2;

  -- 0 is the specified protocol. The others put back one earlier or literal
  -- choice each, and every one of them must fail (*DOWNY-VQM protocol models*).
  VARIANT: 0;

type
  voq_t: scalarset(VOQS);
  fifo_index: 0..FIFO_DEPTH-1;
  fifo_count: 0..FIFO_DEPTH;
  slot_t: 1..CORE_SLOTS;

  core_phase: enum { CORE_RUN, CORE_ASSERTED, CORE_RESET, CORE_INIT };
  fab_phase: enum { FAB_RUN, FAB_RESET, FAB_WAIT };

  fifo_t: record
    count: fifo_count;
    entry: array [fifo_index] of voq_t;
  end;

  grant_slot: record
    busy: boolean;
    voq: voq_t;
    stale: boolean;
    epoch: boolean;
  end;

var
  core: core_phase;
  fab: fab_phase;
  fab_sees_core_reset: boolean;
  core_sees_fab_reset: boolean;

  eligible: array [voq_t] of boolean;
  pending: array [voq_t] of boolean;
  epoch: boolean;

  requests: fifo_t;
  grants: fifo_t;
  core_grants: array [slot_t] of grant_slot;

  -- requests that the fabric scheduler holds and has not yet granted
  scheduler: array [voq_t] of 0..2;

  fab_resets_left: 0..FAB_RESETS;
  core_resets_left: 0..CORE_RESETS;

-- FIFO helpers

procedure push(var f: fifo_t; v: voq_t);
begin
  f.entry[f.count] := v;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  for i: fifo_index do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    endif;
  endfor;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure flush(var f: fifo_t);
begin
  f.count := 0;
  undefine f.entry;
end;

procedure free_slot(s: slot_t);
begin
  undefine core_grants[s];
  core_grants[s].busy := false;
end;

-- Queries

function core_runs(): boolean;
begin
  return core = CORE_RUN | core = CORE_ASSERTED;
end;

function grant_ready(): boolean;
begin
  return fab = FAB_RUN & !fab_sees_core_reset;
end;

function settled(): boolean;
begin
  return core = CORE_RUN & fab = FAB_RUN & !fab_sees_core_reset & !core_sees_fab_reset;
end;

function is_stale(s: slot_t): boolean;
begin
  if VARIANT = 1 then
    return core_grants[s].epoch != epoch;
  endif;
  return core_grants[s].stale;
end;

function fifo_holds(f: fifo_t; v: voq_t): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := 0;
  for i: fifo_index do
    if i < f.count then
      if f.entry[i] = v then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Live requests of v: not yet answered, or answered by a grant that will still clear pending
function in_flight(v: voq_t): 0..8;
var n: 0..8;
begin
  n := scheduler[v] + fifo_holds(requests, v) + fifo_holds(grants, v);
  for s: slot_t do
    if core_grants[s].busy then
      if core_grants[s].voq = v & !is_stale(s) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Reset actions

procedure core_sees_fabric_reset();
begin
  core_sees_fab_reset := true;
  for v: voq_t do
    pending[v] := false;
  endfor;
  flush(requests);
  flush(grants);
  if VARIANT = 1 then
    epoch := !epoch;
  else
    for s: slot_t do
      if core_grants[s].busy then
        core_grants[s].stale := true;
      endif;
    endfor;
  endif;
end;

procedure enter_slot(s: slot_t; v: voq_t);
begin
  core_grants[s].busy := true;
  core_grants[s].voq := v;
  if VARIANT = 1 then
    core_grants[s].epoch := epoch;
  else
    core_grants[s].stale := false;
  endif;
end;

startstate
begin
  core := CORE_RUN;
  fab := FAB_RUN;
  fab_sees_core_reset := false;
  core_sees_fab_reset := false;
  for v: voq_t do
    eligible[v] := false;
    pending[v] := false;
    scheduler[v] := 0;
  endfor;
  undefine epoch;
  if VARIANT = 1 then
    epoch := false;
  endif;
  flush(requests);
  flush(grants);
  for s: slot_t do
    free_slot(s);
  endfor;
  fab_resets_left := FAB_RESETS;
  core_resets_left := CORE_RESETS;
end;

-- Core reset

rule "core reset asserted"
  core = CORE_RUN & core_resets_left > 0
==>
begin
  core := CORE_ASSERTED;
  core_resets_left := core_resets_left - 1;
end;

-- The fabric side drops grant_ready and req_valid and flushes its halves
-- before it acknowledges. The scheduler is taken to drop the block's
-- requests here; nothing in the block can make it do so.
rule "fabric side sees core reset"
  core = CORE_ASSERTED & !fab_sees_core_reset
==>
begin
  fab_sees_core_reset := true;
  flush(requests);
  flush(grants);
  if VARIANT != 4 then
    for v: voq_t do
      scheduler[v] := 0;
    endfor;
  endif;
end;

rule "core logic enters reset"
  core = CORE_ASSERTED & (fab_sees_core_reset | VARIANT = 3)
==>
begin
  core := CORE_RESET;
  for v: voq_t do
    eligible[v] := false;
    pending[v] := false;
  endfor;
  flush(requests);
  flush(grants);
  for s: slot_t do
    free_slot(s);
  endfor;
end;

rule "core reset released"
  core = CORE_RESET
==>
begin
  core := CORE_INIT;
end;

rule "initialization done"
  core = CORE_INIT
==>
begin
  core := CORE_RUN;
end;

rule "fabric side sees initialization done"
  core = CORE_RUN & fab_sees_core_reset
==>
begin
  fab_sees_core_reset := false;
end;

-- Fabric reset

-- Grants already written stay readable on the core side until the core
-- sees the reset, because its copy of the write pointer lags.
rule "fabric reset asserted"
  fab != FAB_RESET & fab_resets_left > 0
==>
begin
  fab := FAB_RESET;
  fab_resets_left := fab_resets_left - 1;
  flush(requests);
  for v: voq_t do
    scheduler[v] := 0;
  endfor;
end;

rule "core side sees fabric reset"
  fab = FAB_RESET & !core_sees_fab_reset & core_runs()
==>
begin
  core_sees_fabric_reset();
end;

-- Same cycle as the reset view: a request issued with the set winning over
-- the reset clear, or a grant read out of the FIFO into a fresh slot.
ruleset v: voq_t do
  rule "core side sees fabric reset as a request issues"
    VARIANT = 2 & fab = FAB_RESET & !core_sees_fab_reset & core_runs() &
    eligible[v] & !pending[v]
  ==>
  begin
    core_sees_fabric_reset();
    pending[v] := true;
  end;
end;

ruleset s: slot_t do
  rule "core side sees fabric reset as a grant leaves the FIFO"
    VARIANT = 5 & fab = FAB_RESET & !core_sees_fab_reset & core_runs() &
    grants.count > 0 & !core_grants[s].busy
  ==>
  var v: voq_t;
  begin
    v := grants.entry[0];
    core_sees_fabric_reset();
    enter_slot(s, v);
  end;
end;

-- The minimum reset length lets the core side see the reset before release.
rule "fabric reset released"
  fab = FAB_RESET & (core_sees_fab_reset | core = CORE_RESET | core = CORE_INIT)
==>
begin
  fab := FAB_WAIT;
end;

rule "core side sees fabric release"
  fab != FAB_RESET & core_sees_fab_reset & core_runs()
==>
begin
  core_sees_fab_reset := false;
end;

rule "fabric side sees core flush"
  fab = FAB_WAIT & !core_sees_fab_reset
==>
begin
  fab := FAB_RUN;
end;

-- Core operation

ruleset v: voq_t do
  rule "op leaves the VOQ eligible"
    core_runs() & !eligible[v]
  ==>
  begin
    eligible[v] := true;
  end;

  rule "op leaves the VOQ not eligible"
    core_runs() & eligible[v]
  ==>
  begin
    eligible[v] := false;
  end;

  rule "request issued"
    core_runs() & !core_sees_fab_reset & eligible[v] & !pending[v] &
    requests.count < FIFO_DEPTH
  ==>
  begin
    push(requests, v);
    pending[v] := true;
  end;
end;

rule "grant leaves the crossing FIFO"
  core_runs() & grants.count > 0 & exists s: slot_t do !core_grants[s].busy endexists
==>
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !core_grants[s].busy then
      enter_slot(s, grants.entry[0]);
      placed := true;
    endif;
  endfor;
  pop(grants);
end;

-- Slots retire in any order, because grants of different VOQs use different banks.
ruleset s: slot_t do
  rule "grant op applied"
    core_runs() & core_grants[s].busy
  ==>
  var v: voq_t;
  begin
    v := core_grants[s].voq;
    if !is_stale(s) then
      assert pending[v] "live grant for a VOQ without a pending request";
      assert in_flight(v) = 1 "grant clears the pending bit of a newer request";
      pending[v] := false;
    endif;
    free_slot(s);
  end;
end;

-- Fabric scheduler

ruleset v: voq_t do
  rule "scheduler takes a request"
    fab = FAB_RUN & !fab_sees_core_reset & requests.count > 0 & requests.entry[0] = v
  ==>
  begin
    assert core_runs() "req_ transfer while the core logic is in reset";
    assert scheduler[v] = 0 "second request of a VOQ reaches the scheduler";
    scheduler[v] := scheduler[v] + 1;
    pop(requests);
  end;

  rule "scheduler sends a grant"
    scheduler[v] > 0 & grant_ready() & grants.count < FIFO_DEPTH
  ==>
  begin
    assert core_runs() & !core_sees_fab_reset "grant_ transfer while the core logic is in reset";
    push(grants, v);
    scheduler[v] := scheduler[v] - 1;
  end;
end;

-- Properties

invariant "at most one outstanding request per VOQ"
  forall v: voq_t do in_flight(v) <= 1 endforall;

invariant "pending set exactly while a request is live"
  settled() -> forall v: voq_t do pending[v] = (in_flight(v) = 1) endforall;

liveness "every pending bit can clear"
  forall v: voq_t do !pending[v] endforall;
