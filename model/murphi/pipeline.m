-- One bank of the DOWNY-VQM pipeline, cycle by cycle

const
  VOQS: 2;
  DEPTH_MAX: 2;
  QUEUE_DEPTH: 2;
  RECORD_DEPTH: 6;
  RAW_HOLD: 5;
  ENQUEUES: 3;
  GRANTS: 1;
  RAW_WRITES: 1;
  PROFILE_WRITES: 1;
  STALLS: true;

  -- 0 is the specified pipeline. The others put back one earlier or literal
  -- choice each, and every one of them must fail (*DOWNY-VQM protocol models*).
  VARIANT: 0;

type
  voq_t: 0..VOQS-1;
  sweep_t: 0..VOQS;
  depth_t: 0..DEPTH_MAX;
  queue_index: 0..QUEUE_DEPTH-1;
  queue_count: 0..QUEUE_DEPTH;
  history_index: 1..3;

  ecc_t: enum { ECC_CLEAN, ECC_SINGLE, ECC_DOUBLE, ECC_GARBAGE };
  op_kind: enum { OP_EVENT, OP_RAW, OP_SWEEP };

  -- taint marks data built on a word that failed ECC; only the checks read it
  word_t: record
    depth: depth_t;
    xoff: boolean;
    overflow: boolean;
    underflow: boolean;
    corrected: boolean;
    uncorrectable: boolean;
    taint: boolean;
  end;

  stored_t: record
    word: word_t;
    ecc: ecc_t;
  end;

  enq_entry: record
    raw: boolean;
    voq: voq_t;
    planted: ecc_t;
    depth: depth_t;
  end;

  enq_queue_t: record
    count: queue_count;
    entry: array [queue_index] of enq_entry;
  end;

  voq_queue_t: record
    count: queue_count;
    entry: array [queue_index] of voq_t;
  end;

  op_t: record
    valid: boolean;
    kind: op_kind;
    voq: voq_t;
    enq: boolean;
    deq: boolean;
    grant: boolean;
    read: stored_t;
    planted: ecc_t;
    word: word_t;
    xoff_from_w: boolean;
    failed: boolean;
    expect: word_t;
    expect_error: boolean;
  end;

  history_t: record
    valid: boolean;
    voq: voq_t;
    word: word_t;
  end;

var
  sram: array [voq_t] of stored_t;
  enq_queue: enq_queue_t;
  deq_queue: voq_queue_t;
  grant_queue: voq_queue_t;
  stage_a: op_t;
  stage_r: op_t;
  stage_d: op_t;
  stage_c: op_t;
  stage_w: op_t;
  history: array [history_index] of history_t;
  records: 0..RECORD_DEPTH;
  hold: 0..RAW_HOLD;
  second_levels: boolean;
  sweeping: boolean;
  sweep_next: sweep_t;
  config_busy: boolean;
  enqueues_left: 0..ENQUEUES;
  grants_left: 0..GRANTS;
  raw_writes_left: 0..RAW_WRITES;
  profile_writes_left: 0..PROFILE_WRITES;

  -- reference state, read only by the checks
  golden: array [voq_t] of word_t;
  golden_ecc: array [voq_t] of ecc_t;
  flow_state: array [voq_t] of boolean;
  packets: array [voq_t] of depth_t;
  lost: array [voq_t] of boolean;
  grants_open: array [voq_t] of 0..GRANTS;

-- Levels and words

function off_level(): depth_t;
begin
  if second_levels then
    return 0;
  endif;
  return 1;
end;

function on_level(): depth_t;
begin
  return 1;
end;

function hysteresis(previous: boolean; depth: depth_t): boolean;
begin
  if !previous & depth > off_level() then
    return true;
  endif;
  if previous & depth < on_level() then
    return false;
  endif;
  return previous;
end;

function reset_word(): word_t;
var w: word_t;
begin
  w.depth := 0;
  w.xoff := false;
  w.overflow := false;
  w.underflow := false;
  w.corrected := false;
  w.uncorrectable := false;
  w.taint := false;
  return w;
end;

function replaced_word(): word_t;
var w: word_t;
begin
  w := reset_word();
  w.uncorrectable := true;
  return w;
end;

-- Depth and sticky flags; xoff is left for W
function apply_events(w: word_t; enq: boolean; deq: boolean): word_t;
var
  result: word_t;
  sum: -1..DEPTH_MAX + 1;
begin
  result := w;
  sum := w.depth;
  if enq then
    sum := sum + 1;
  endif;
  if deq then
    sum := sum - 1;
  endif;
  if sum > DEPTH_MAX then
    result.depth := DEPTH_MAX;
    result.overflow := true;
  elsif sum < 0 then
    result.depth := 0;
    result.underflow := true;
  else
    result.depth := sum;
  endif;
  return result;
end;

function same_data(a: word_t; b: word_t): boolean;
begin
  return a.depth = b.depth & a.overflow = b.overflow & a.underflow = b.underflow &
         a.corrected = b.corrected & a.uncorrectable = b.uncorrectable;
end;

function stable(w: word_t): boolean;
begin
  return hysteresis(w.xoff, w.depth) = w.xoff;
end;

-- Queues

function enq_holds(v: voq_t; skip_head: boolean): boolean;
begin
  for i: queue_index do
    if i < enq_queue.count & !(skip_head & i = 0) then
      if enq_queue.entry[i].voq = v then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure pop_enq();
begin
  for i: queue_index do
    if i + 1 < enq_queue.count then
      enq_queue.entry[i] := enq_queue.entry[i + 1];
    endif;
  endfor;
  enq_queue.count := enq_queue.count - 1;
  undefine enq_queue.entry[enq_queue.count];
end;

procedure pop_voq(var q: voq_queue_t);
begin
  for i: queue_index do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure push_voq(var q: voq_queue_t; v: voq_t);
begin
  q.entry[q.count] := v;
  q.count := q.count + 1;
end;

-- Issue

function in_flight(): 0..5;
var n: 0..5;
begin
  n := 0;
  if stage_a.valid then n := n + 1; endif;
  if stage_r.valid then n := n + 1; endif;
  if stage_d.valid then n := n + 1; endif;
  if stage_c.valid then n := n + 1; endif;
  if stage_w.valid then n := n + 1; endif;
  return n;
end;

-- Every op in flight may still push one record.
function can_issue(): boolean;
begin
  if hold > 0 then
    return false;
  endif;
  if VARIANT = 5 then
    return records < RECORD_DEPTH;
  endif;
  return records + in_flight() + 1 <= RECORD_DEPTH;
end;

function head_ready(source: 0..2): boolean;
begin
  if source = 0 then
    return enq_queue.count > 0;
  elsif source = 1 then
    return deq_queue.count > 0 & (VARIANT = 6 | !enq_holds(deq_queue.entry[0], false));
  else
    return grant_queue.count > 0;
  endif;
end;

function pick_allowed(pick: 0..3): boolean;
begin
  if pick < 3 then
    return can_issue() & head_ready(pick);
  endif;
  return !can_issue() | !(head_ready(0) | head_ready(1) | head_ready(2));
end;

function sweep_in_flight(): boolean;
begin
  return (stage_a.valid & stage_a.kind = OP_SWEEP) | (stage_r.valid & stage_r.kind = OP_SWEEP) |
         (stage_d.valid & stage_d.kind = OP_SWEEP) | (stage_c.valid & stage_c.kind = OP_SWEEP) |
         (stage_w.valid & stage_w.kind = OP_SWEEP);
end;

function quiescent(): boolean;
begin
  return enq_queue.count = 0 & deq_queue.count = 0 & grant_queue.count = 0 &
         in_flight() = 0 & !config_busy;
end;

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

-- Reference result of an op, in issue order
procedure reference_issue(var o: op_t);
var v: voq_t;
begin
  v := o.voq;
  o.expect_error := false;
  if o.kind = OP_RAW then
    golden[v] := o.word;
    golden[v].taint := false;
    golden_ecc[v] := o.planted;
    lost[v] := true;
  elsif golden_ecc[v] = ECC_DOUBLE then
    golden[v] := replaced_word();
    golden_ecc[v] := ECC_CLEAN;
    o.expect_error := true;
  else
    if golden_ecc[v] = ECC_SINGLE then
      golden[v].corrected := true;
      golden_ecc[v] := ECC_CLEAN;
    endif;
    golden[v] := apply_events(golden[v], o.enq, o.deq);
  endif;
  o.expect := golden[v];
  undefine o.expect.xoff;
  undefine o.expect.taint;
end;

-- Operand select and adds for the op in D. Sources, youngest first: C, W, then
-- the three history registers; the SRAM data and its ECC verdict come last.
procedure stage_c_compute(var o: op_t; w_out: word_t);
var
  source: word_t;
  found: boolean;
  bad_read: boolean;
  v: voq_t;
begin
  v := o.voq;
  o.xoff_from_w := false;
  o.failed := false;
  if o.kind = OP_RAW then
    undefine o.read;
    return;
  endif;

  found := true;
  bad_read := o.read.ecc = ECC_DOUBLE | o.read.ecc = ECC_GARBAGE;
  if stage_c.valid & stage_c.voq = v then
    source := stage_c.word;
    o.xoff_from_w := VARIANT != 1;
  elsif stage_w.valid & stage_w.voq = v then
    if VARIANT = 1 then
      source := stage_w.word;
    else
      source := w_out;
    endif;
  elsif history[1].valid & history[1].voq = v then
    source := history[1].word;
  elsif history[2].valid & history[2].voq = v then
    source := history[2].word;
  elsif history[3].valid & history[3].voq = v then
    source := history[3].word;
  else
    found := false;
  endif;

  if !found then
    if bad_read then
      o.failed := true;
      if o.read.ecc = ECC_DOUBLE then
        source := o.read.word;
      else
        source := reset_word();
        source.taint := true;
      endif;
    else
      source := o.read.word;
      if o.read.ecc = ECC_SINGLE then
        source.corrected := true;
      endif;
    endif;
  elsif VARIANT = 2 & bad_read then
    o.failed := true;
  endif;

  if !lost[v] & o.deq & !o.enq & source.depth = 0 & !o.failed then
    error "dequeue applied before its enqueue";
  endif;

  if o.failed & VARIANT != 3 then
    o.word := replaced_word();
  else
    o.word := apply_events(source, o.enq, o.deq);
  endif;
  if o.xoff_from_w then
    undefine o.word.xoff;
  endif;
  undefine o.read;
end;

startstate
begin
  for v: voq_t do
    sram[v].word := reset_word();
    sram[v].ecc := ECC_CLEAN;
    golden[v] := reset_word();
    golden_ecc[v] := ECC_CLEAN;
    flow_state[v] := false;
    packets[v] := 0;
    lost[v] := false;
    grants_open[v] := 0;
  endfor;
  undefine enq_queue;
  enq_queue.count := 0;
  undefine deq_queue;
  deq_queue.count := 0;
  undefine grant_queue;
  grant_queue.count := 0;
  clear_op(stage_a);
  clear_op(stage_r);
  clear_op(stage_d);
  clear_op(stage_c);
  clear_op(stage_w);
  for h: history_index do
    undefine history[h];
    history[h].valid := false;
  endfor;
  records := 0;
  hold := 0;
  second_levels := false;
  sweeping := false;
  undefine sweep_next;
  config_busy := false;
  enqueues_left := ENQUEUES;
  grants_left := GRANTS;
  raw_writes_left := RAW_WRITES;
  profile_writes_left := PROFILE_WRITES;
end;

-- Sources

ruleset v: voq_t do
  rule "enqueue accepted"
    enq_queue.count < QUEUE_DEPTH & packets[v] < DEPTH_MAX & enqueues_left > 0
  ==>
  begin
    enqueues_left := enqueues_left - 1;
    enq_queue.entry[enq_queue.count].raw := false;
    enq_queue.entry[enq_queue.count].voq := v;
    enq_queue.count := enq_queue.count + 1;
    packets[v] := packets[v] + 1;
  end;

  rule "dequeue accepted"
    deq_queue.count < QUEUE_DEPTH & packets[v] > 0
  ==>
  begin
    push_voq(deq_queue, v);
    packets[v] := packets[v] - 1;
  end;

  rule "grant accepted"
    grant_queue.count < QUEUE_DEPTH & grants_left > 0
  ==>
  begin
    grants_left := grants_left - 1;
    push_voq(grant_queue, v);
    grants_open[v] := grants_open[v] + 1;
  end;

  ruleset planted: ecc_t; depth: depth_t do
    rule "raw write accepted"
      (planted = ECC_SINGLE | planted = ECC_DOUBLE) & !config_busy &
      raw_writes_left > 0 & enq_queue.count < QUEUE_DEPTH
    ==>
    begin
      enq_queue.entry[enq_queue.count].raw := true;
      enq_queue.entry[enq_queue.count].voq := v;
      enq_queue.entry[enq_queue.count].planted := planted;
      enq_queue.entry[enq_queue.count].depth := depth;
      enq_queue.count := enq_queue.count + 1;
      raw_writes_left := raw_writes_left - 1;
      config_busy := true;
    end;
  end;
end;

rule "profile write accepted"
  !config_busy & profile_writes_left > 0
==>
begin
  second_levels := !second_levels;
  profile_writes_left := profile_writes_left - 1;
  if VARIANT != 8 then
    sweeping := true;
    sweep_next := 0;
    config_busy := true;
  endif;
end;

-- One core clock edge. pick 0 to 2 names the queue head whose VOQ issues;
-- 3 issues a sweep op or nothing.
ruleset stat_ready: boolean; pick: 0..3 do
  rule "clock edge"
    pick_allowed(pick) & (stat_ready | STALLS)
  ==>
  var
    v: voq_t;
    w_out: word_t;
    w_record: boolean;
    previous: boolean;
    reference: boolean;
    next_c: op_t;
    next_a: op_t;
    raw: boolean;
  begin
    -- W: hysteresis, record, checks against the reference
    undefine w_out;
    w_record := false;
    if stage_w.valid then
      v := stage_w.voq;
      w_out := stage_w.word;
      if stage_w.kind = OP_RAW then
        w_out.xoff := flow_state[v];
        config_busy := false;
      else
        if stage_w.xoff_from_w then
          assert history[1].valid & history[1].voq = v "xoff loop without the op ahead in W";
          previous := history[1].word.xoff;
        else
          previous := stage_w.word.xoff;
        endif;
        if stage_w.failed then
          w_out := replaced_word();
          w_record := true;
        else
          w_out.xoff := hysteresis(previous, w_out.depth);
          w_record := w_out.xoff != previous;
        endif;

        assert same_data(w_out, stage_w.expect) "word differs from the sum of applied events";
        assert !w_out.taint | w_out.uncorrectable "double error laundered into a clean codeword";
        assert stage_w.failed = stage_w.expect_error "ECC verdict differs from the stored codeword";
        if stage_w.expect_error then
          reference := false;
        else
          reference := hysteresis(flow_state[v], stage_w.expect.depth);
        endif;
        assert w_out.xoff = reference "flow state differs from the reference";
        assert w_record = (stage_w.expect_error | reference != flow_state[v]) "flow change lost or duplicated";
        flow_state[v] := reference;

        if stage_w.grant & !(VARIANT = 7 & stage_w.failed) then
          grants_open[v] := grants_open[v] - 1;
        endif;
      endif;
    endif;

    -- C: operand select and adds for the op in D
    next_c := stage_d;
    if next_c.valid then
      stage_c_compute(next_c, w_out);
    endif;

    -- A: arbitration and merge, with the SRAM read
    clear_op(next_a);
    raw := false;
    if pick < 3 then
      next_a.valid := true;
      next_a.kind := OP_EVENT;
      if pick = 0 then
        v := enq_queue.entry[0].voq;
      elsif pick = 1 then
        v := deq_queue.entry[0];
      else
        v := grant_queue.entry[0];
      endif;
      next_a.voq := v;
      next_a.enq := false;
      next_a.deq := false;
      next_a.grant := false;
      if pick = 0 & enq_queue.entry[0].raw then
        raw := true;
        next_a.kind := OP_RAW;
        next_a.planted := enq_queue.entry[0].planted;
        next_a.word := reset_word();
        next_a.word.depth := enq_queue.entry[0].depth;
        next_a.word.taint := enq_queue.entry[0].planted = ECC_DOUBLE;
        pop_enq();
      else
        if enq_queue.count > 0 then
          if !enq_queue.entry[0].raw & enq_queue.entry[0].voq = v then
            next_a.enq := true;
          endif;
        endif;
        if grant_queue.count > 0 then
          if grant_queue.entry[0] = v then
            next_a.grant := true;
            pop_voq(grant_queue);
          endif;
        endif;
        if deq_queue.count > 0 then
          if deq_queue.entry[0] = v & (VARIANT = 6 | !enq_holds(v, next_a.enq)) then
            next_a.deq := true;
            pop_voq(deq_queue);
          endif;
        endif;
        if next_a.enq then
          pop_enq();
        endif;
      endif;
    elsif can_issue() & sweeping & sweep_next < VOQS then
      next_a.valid := true;
      next_a.kind := OP_SWEEP;
      next_a.voq := sweep_next;
      next_a.enq := false;
      next_a.deq := false;
      next_a.grant := false;
      sweep_next := sweep_next + 1;
    endif;

    if next_a.valid then
      v := next_a.voq;
      if stage_w.valid & stage_w.voq = v then
        next_a.read.ecc := ECC_GARBAGE;
      else
        next_a.read := sram[v];
      endif;
      reference_issue(next_a);
    endif;

    if raw & VARIANT = 4 then
      hold := RAW_HOLD - 1;
    elsif raw then
      hold := RAW_HOLD;
    elsif hold > 0 then
      hold := hold - 1;
    endif;

    -- Macro write and record buffer
    if stage_w.valid then
      v := stage_w.voq;
      sram[v].word := w_out;
      if stage_w.kind = OP_RAW then
        sram[v].ecc := stage_w.planted;
      else
        sram[v].ecc := ECC_CLEAN;
      endif;
    endif;
    if w_record then
      assert records < RECORD_DEPTH "record buffer overflow, record lost";
      records := records + 1;
    endif;
    if stat_ready & records > 0 then
      records := records - 1;
    endif;

    -- Shift
    history[3] := history[2];
    history[2] := history[1];
    if stage_w.valid then
      history[1].valid := true;
      history[1].voq := stage_w.voq;
      history[1].word := w_out;
    else
      undefine history[1];
      history[1].valid := false;
    endif;
    stage_w := stage_c;
    stage_c := next_c;
    stage_d := stage_r;
    stage_r := stage_a;
    stage_a := next_a;

    if sweeping & sweep_next = VOQS & !sweep_in_flight() then
      sweeping := false;
      undefine sweep_next;
      config_busy := false;
    endif;
  end;
end;

-- Properties

invariant "settled words match the reference"
  quiescent() -> forall v: voq_t do
    same_data(sram[v].word, golden[v]) & sram[v].ecc = golden_ecc[v] &
    sram[v].word.xoff = flow_state[v] & grants_open[v] = 0 &
    (sram[v].ecc != ECC_CLEAN | stable(sram[v].word))
  endforall;

liveness "every event and access drains"
  quiescent();
