-- Sainfoin-HD message protocol: stamp checkers, one switch, reorder windows
--
-- Two links feed the two inputs of one switch, whose two outputs each end in
-- a reorder buffer. Stamps run modulo 8 with the half-range compare, the run
-- starts at stamp 7 so that it wraps, and a link sends at most one hit per
-- stamp up to stamp 1 (START + 2). The window has two slots of one copy, so
-- early and full drops both happen.
--
-- Cut down to finish in about four minutes on two threads: switch input
-- buffers of one entry, no register between switch and reorder buffer, the
-- drain runs as soon as a stamp closes, link 1 sends every hit to both
-- outputs and has no faults, and link 0 has at most two faults (a word
-- dropped at a full FIFO, a corrupted word, a repeated end-of-event word).
--
-- Left out: copy B, link resets and the rejoin rule, the stall guard (it needs
-- half a wrap of silence), RUN falling and rising again, counters, and all
-- cycle timing (the pipeline model covers the reorder buffer's timing).

const
  MOD: 8;
  START: 7;
  FINAL: 1;
  WINDOW: 2;
  SLOT_SIZE: 1;
  HITS_PER_STAMP: 1;
  QUEUE: 1;
  FAULTS: 2;

type
  stamp_t: 0..MOD-1;
  link_t: 0..1;
  output_t: 0..1;
  slot_t: 0..WINDOW-1;

  flit_t: record
    is_mark: boolean;
    stamp: stamp_t;
    mask: array[output_t] of boolean;
    link: link_t;
    horizon: stamp_t;
    horizon_valid: boolean;
  end;

  queue_t: record
    count: 0..QUEUE;
    entry: array[0..QUEUE-1] of flit_t;
  end;

  source_t: record
    enabled: boolean;
    stamp: stamp_t;
    hits: 0..HITS_PER_STAMP;
    done: boolean;
    lost: boolean;
  end;

  checker_t: record
    last: stamp_t;
    joined: boolean;
    clean: boolean;
    doubt: boolean;
    horizon: stamp_t;
    horizon_valid: boolean;
  end;

  slot_data_t: record
    count: 0..SLOT_SIZE;
    stamp: array[0..SLOT_SIZE-1] of stamp_t;
  end;

  rob_t: record
    d: stamp_t;
    w: stamp_t;
    horizon: stamp_t;
    horizon_valid: boolean;
    slot: array[slot_t] of slot_data_t;
  end;

var
  source: array[link_t] of source_t;
  checker: array[link_t] of checker_t;
  input: array[link_t] of queue_t;
  input_mark: array[link_t] of stamp_t;
  input_horizon: array[link_t] of stamp_t;
  input_horizon_valid: array[link_t] of boolean;
  sent_mark: array[output_t] of stamp_t;
  rob: array[output_t] of rob_t;
  faults_left: 0..FAULTS;

  -- ghost state for the checks
  expected: array[output_t] of array[stamp_t] of 0..2;
  lost: array[stamp_t] of boolean;
  eoe_sent: array[link_t] of stamp_t;

-- stamp arithmetic

function newer(a: stamp_t; b: stamp_t): boolean;
begin
  return (a + MOD - b) % MOD >= 1 & (a + MOD - b) % MOD <= MOD / 2 - 1;
end;

function at_or_past(a: stamp_t; b: stamp_t): boolean;
begin
  return a = b | newer(a, b);
end;

function plus(a: stamp_t; n: 0..MOD-1): stamp_t;
begin
  return (a + n) % MOD;
end;

function minus(a: stamp_t; n: 0..MOD-1): stamp_t;
begin
  return (a + MOD - n) % MOD;
end;

function in_run(s: stamp_t): boolean;
begin
  return at_or_past(s, START) & at_or_past(FINAL, s);
end;

-- queues

procedure push(var q: queue_t; f: flit_t);
begin
  assert q.count < QUEUE "push into a full queue";
  q.entry[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QUEUE-1 do
    if i < QUEUE - 1 then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[QUEUE - 1];
  q.count := q.count - 1;
end;

-- stamp checker

procedure raise_checker(l: link_t; s: stamp_t);
begin
  if !checker[l].horizon_valid | newer(s, checker[l].horizon) then
    checker[l].horizon := s;
    checker[l].horizon_valid := true;
  end;
end;

procedure send_copy(l: link_t; s: stamp_t; to0: boolean; to1: boolean);
var f: flit_t;
begin
  undefine f;
  f.is_mark := false;
  f.stamp := s;
  f.mask[0] := to0;
  f.mask[1] := to1;
  f.link := l;
  push(input[l], f);
end;

procedure send_mark(l: link_t; w: stamp_t);
var f: flit_t;
begin
  undefine f;
  f.is_mark := true;
  f.stamp := w;
  f.horizon_valid := checker[l].horizon_valid;
  if checker[l].horizon_valid then
    f.horizon := checker[l].horizon;
    if at_or_past(w, checker[l].horizon) then
      checker[l].horizon_valid := false;
      undefine checker[l].horizon;
    end;
  end;
  push(input[l], f);
end;

-- One word from the link FIFO. kind: 0 hit, 1 end-of-event, 2 malformed.
-- The lost flag marks a word written after a FIFO overflow drop.
procedure check_word(l: link_t; kind: 0..2; s: stamp_t; to0: boolean; to1: boolean; lost_flag: boolean);
begin
  if !checker[l].joined then
    if kind != 2 & newer(s, checker[l].last) then
      checker[l].joined := true;
      if !checker[l].clean then
        raise_checker(l, s);
      end;
    else
      checker[l].clean := kind = 1 & s = checker[l].last;
      return;
    end;
  end;

  -- A word lost at the FIFO came after the last end-of-event word. When the
  -- flagged word itself is malformed or stale its stamp bounds nothing, so
  -- the next end-of-event word accepted raises the horizon instead.
  if lost_flag then
    raise_checker(l, plus(checker[l].last, 1));
    if kind != 2 & newer(s, checker[l].last) then
      raise_checker(l, s);
    else
      checker[l].doubt := true;
    end;
  end;

  -- A malformed word can belong to any stamp up to the next end-of-event
  -- word, so that word raises the horizon too.
  if kind = 2 then
    raise_checker(l, plus(checker[l].last, 1));
    checker[l].doubt := true;
  elsif !newer(s, checker[l].last) then
    raise_checker(l, s);
  elsif kind = 0 then
    if to0 | to1 then
      send_copy(l, s, to0, to1);
    end;
  else
    if checker[l].doubt then
      raise_checker(l, s);
      checker[l].doubt := false;
    end;
    checker[l].last := s;
    send_mark(l, s);
  end;
end;

-- links

function link_can_send(l: link_t): boolean;
begin
  return source[l].enabled & !source[l].done & input[l].count < QUEUE;
end;

-- faults on link 0 only
function may_fail(l: link_t): boolean;
begin
  return l = 0 & faults_left > 0;
end;

procedure next_stamp(l: link_t);
begin
  if source[l].stamp = FINAL then
    source[l].done := true;
  end;
  source[l].stamp := plus(source[l].stamp, 1);
  source[l].hits := 0;
end;

procedure note_hit(l: link_t; to0: boolean; to1: boolean);
var s: stamp_t;
begin
  s := source[l].stamp;
  if in_run(s) then
    if to0 then expected[0][s] := expected[0][s] + 1; end;
    if to1 then expected[1][s] := expected[1][s] + 1; end;
  end;
  source[l].hits := source[l].hits + 1;
end;

-- A hit without a route makes no flit, so every hit here has one.
ruleset l: link_t; to0: boolean; to1: boolean do
  rule "link sends a hit"
    link_can_send(l) & source[l].hits < HITS_PER_STAMP & (to0 | to1)
    & in_run(source[l].stamp) & (l = 0 | (to0 & to1))
  ==>
  begin
    note_hit(l, to0, to1);
    check_word(l, 0, source[l].stamp, to0, to1, source[l].lost);
    source[l].lost := false;
  end;
end;

ruleset l: link_t do
  rule "link hit dropped at a full FIFO"
    link_can_send(l) & source[l].hits < HITS_PER_STAMP & may_fail(l)
  ==>
  begin
    if in_run(source[l].stamp) then
      lost[source[l].stamp] := true;
    end;
    source[l].hits := source[l].hits + 1;
    source[l].lost := true;
    faults_left := faults_left - 1;
  end;

  rule "link hit corrupted"
    link_can_send(l) & source[l].hits < HITS_PER_STAMP & may_fail(l)
  ==>
  begin
    if in_run(source[l].stamp) then
      lost[source[l].stamp] := true;
    end;
    source[l].hits := source[l].hits + 1;
    check_word(l, 2, source[l].stamp, false, false, source[l].lost);
    source[l].lost := false;
    faults_left := faults_left - 1;
  end;

  rule "link sends end-of-event"
    link_can_send(l)
  ==>
  begin
    check_word(l, 1, source[l].stamp, false, false, source[l].lost);
    source[l].lost := false;
    eoe_sent[l] := source[l].stamp;
    next_stamp(l);
  end;

  rule "link end-of-event dropped at a full FIFO"
    link_can_send(l) & may_fail(l)
  ==>
  begin
    source[l].lost := true;
    faults_left := faults_left - 1;
    next_stamp(l);
  end;

  rule "link end-of-event corrupted"
    link_can_send(l) & may_fail(l)
  ==>
  begin
    check_word(l, 2, source[l].stamp, false, false, source[l].lost);
    source[l].lost := false;
    faults_left := faults_left - 1;
    next_stamp(l);
  end;

  -- Before the join a repeated end-of-event word of START - 1 looks like a
  -- clean join to the checker, so the repeat is only made after it.
  rule "link repeats its last end-of-event"
    link_can_send(l) & may_fail(l) & checker[l].joined
  ==>
  begin
    check_word(l, 1, minus(source[l].stamp, 1), false, false, source[l].lost);
    source[l].lost := false;
    faults_left := faults_left - 1;
  end;
end;

-- reorder buffer

procedure raise_rob(o: output_t; s: stamp_t);
begin
  if !rob[o].horizon_valid | newer(s, rob[o].horizon) then
    rob[o].horizon := s;
    rob[o].horizon_valid := true;
  end;
end;

-- D is drained as soon as it closes. Drain timing is in the pipeline model.
procedure drain(o: output_t);
var d: stamp_t;
    i: slot_t;
    incomplete: boolean;
begin
  d := rob[o].d;
  i := d % WINDOW;
  incomplete := rob[o].horizon_valid & at_or_past(rob[o].horizon, d);

  if !in_run(d) then
    error "drain of a stamp outside the run";
  end;
  for e := 0 to SLOT_SIZE - 1 do
    if e < rob[o].slot[i].count then
      if rob[o].slot[i].stamp[e] != d then
        error "slot holds a copy of another stamp";
      end;
    end;
  end;
  if rob[o].slot[i].count > expected[o][d] then
    error "drained more copies than were sent";
  end;
  if !incomplete & (lost[d] | rob[o].slot[i].count != expected[o][d]) then
    error "stamp lost a copy but is not flagged incomplete";
  end;

  undefine rob[o].slot[i].stamp;
  rob[o].slot[i].count := 0;
  rob[o].d := plus(d, 1);
  if rob[o].horizon_valid & newer(rob[o].d, rob[o].horizon) then
    rob[o].horizon_valid := false;
    undefine rob[o].horizon;
  end;
end;

-- stage 3 to the reorder input is always taken
procedure deliver(o: output_t; f: flit_t);
var s: stamp_t;
    i: slot_t;
begin
  s := f.stamp;

  if f.is_mark then
    if !newer(s, rob[o].w) then
      error "reorder watermark not newer than W";
    end;
    rob[o].w := s;
    if f.horizon_valid then
      raise_rob(o, f.horizon);
    end;
    while at_or_past(rob[o].w, rob[o].d) do
      drain(o);
    end;
  elsif !newer(s, input_mark[f.link]) then
    error "a watermark overtook a copy of its own link";
  elsif newer(rob[o].d, s) then
    error "copy dropped as late";
  elsif newer(s, plus(rob[o].d, WINDOW - 1)) then
    raise_rob(o, s);
  elsif !newer(s, rob[o].w) then
    error "copy dropped as closed";
  else
    i := s % WINDOW;
    if rob[o].slot[i].count = SLOT_SIZE then
      raise_rob(o, s);
    else
      rob[o].slot[i].stamp[rob[o].slot[i].count] := s;
      rob[o].slot[i].count := rob[o].slot[i].count + 1;
    end;
  end;
end;

-- switch

function switch_mark(): stamp_t;
begin
  if !source[1].enabled then
    return input_mark[0];
  elsif newer(input_mark[0], input_mark[1]) then
    return input_mark[1];
  else
    return input_mark[0];
  end;
end;

ruleset i: link_t; o: output_t do
  rule "switch forwards a copy"
    input[i].count > 0 & !input[i].entry[0].is_mark
    & input[i].entry[0].mask[o]
  ==>
  var f: flit_t;
  begin
    f := input[i].entry[0];
    undefine f.mask;
    deliver(o, f);
    input[i].entry[0].mask[o] := false;
    if !input[i].entry[0].mask[0] & !input[i].entry[0].mask[1] then
      pop(input[i]);
    end;
  end;
end;

ruleset i: link_t do
  rule "switch takes a watermark"
    input[i].count > 0 & input[i].entry[0].is_mark
  ==>
  var f: flit_t;
  begin
    f := input[i].entry[0];
    if !newer(f.stamp, input_mark[i]) then
      error "switch input watermark not newer than the stored one";
    end;
    input_mark[i] := f.stamp;
    if f.horizon_valid then
      if !input_horizon_valid[i] | newer(f.horizon, input_horizon[i]) then
        input_horizon[i] := f.horizon;
        input_horizon_valid[i] := true;
      end;
    end;
    pop(input[i]);
  end;
end;

ruleset o: output_t do
  rule "switch sends a watermark"
    newer(switch_mark(), sent_mark[o])
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.is_mark := true;
    f.stamp := switch_mark();
    f.horizon_valid := false;
    for i: link_t do
      if input_horizon_valid[i] then
        if !f.horizon_valid | newer(input_horizon[i], f.horizon) then
          f.horizon := input_horizon[i];
          f.horizon_valid := true;
        end;
      end;
    end;
    sent_mark[o] := f.stamp;
    deliver(o, f);

    for i: link_t do
      if input_horizon_valid[i]
         & at_or_past(sent_mark[0], input_horizon[i])
         & at_or_past(sent_mark[1], input_horizon[i]) then
        input_horizon_valid[i] := false;
        undefine input_horizon[i];
      end;
    end;
  end;
end;

-- run start: stored watermarks at START - 1, checkers not joined.
-- start0: 0 link 0 is still in stamp START - 1, 1 it is inside START and
-- missed some of its words, 2 it is inside START + 1. start1 is the same for
-- link 1, except that 2 leaves it disabled.

ruleset start0: 0..2; start1: 0..2 do
  startstate
  begin
    undefine source;
    undefine checker;
    undefine input;
    undefine rob;
    undefine expected;
    undefine lost;
    undefine input_horizon;

    for s: stamp_t do
      lost[s] := false;
      for o: output_t do
        expected[o][s] := 0;
      end;
    end;

    for l: link_t do
      source[l].enabled := true;
      source[l].done := false;
      source[l].lost := false;
      source[l].hits := 0;
      source[l].stamp := minus(START, 1);
      checker[l].last := minus(START, 1);
      checker[l].joined := false;
      checker[l].clean := false;
      checker[l].doubt := false;
      checker[l].horizon_valid := false;
      input[l].count := 0;
      input_mark[l] := minus(START, 1);
      input_horizon_valid[l] := false;
      eoe_sent[l] := minus(START, 1);
    end;

    for l: link_t do
      if (l = 0 & start0 >= 1) | (l = 1 & start1 = 1) then
        source[l].stamp := START;
        lost[START] := true;
      end;
      if l = 0 & start0 = 2 then
        source[l].stamp := plus(START, 1);
        lost[plus(START, 1)] := true;
      end;
    end;
    if start1 = 2 then
      source[1].enabled := false;
      undefine source[1].stamp;
      undefine source[1].hits;
      undefine source[1].lost;
      undefine checker[1];
      undefine eoe_sent[1];
      input_mark[1] := minus(START, 1);
    end;

    for o: output_t do
      sent_mark[o] := minus(START, 1);
      rob[o].d := START;
      rob[o].w := minus(START, 1);
      rob[o].horizon_valid := false;
      for i: slot_t do
        rob[o].slot[i].count := 0;
      end;
    end;
    faults_left := FAULTS;
  end;
end;

-- checks that hold in every state

invariant "reorder horizon never older than D"
  forall o: output_t do
    rob[o].horizon_valid -> at_or_past(rob[o].horizon, rob[o].d)
  end;

invariant "W never more than one stamp behind D"
  forall o: output_t do
    at_or_past(rob[o].w, minus(rob[o].d, 1))
  end;

-- Every stamp that all enabled links closed with an intact end-of-event word
-- has drained once the links are done and the network is empty. The model
-- is checked with deadlock detection on, so a state with queued flits and
-- no rule to move them is an error too.

function closable(): stamp_t;
begin
  if !source[1].enabled then
    return eoe_sent[0];
  elsif newer(eoe_sent[0], eoe_sent[1]) then
    return eoe_sent[1];
  else
    return eoe_sent[0];
  end;
end;

rule "run ends"
  forall l: link_t do
    (!source[l].enabled | source[l].done) & input[l].count = 0
  end
  & forall o: output_t do
    !newer(switch_mark(), sent_mark[o])
  end
==>
begin
  for o: output_t do
    if !newer(rob[o].d, closable()) then
      error "a closed stamp never drained";
    end;
  end;
end;
