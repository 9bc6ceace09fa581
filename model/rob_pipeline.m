-- Sainfoin-HD reorder buffer write and drain pipeline, one clk_fast cycle a rule
--
-- The write side registers each flit from stage 3 and, on the next clk_fast
-- edge, writes a copy into its slot or drops it. The drain works on every
-- second edge (clk_div2), registers a read address on one edge and takes the
-- data on the next, and decides the following slot on the same edge, so that
-- it goes from the end-of-event slot of D to the first copy of D + 1 without
-- an idle cycle. The write side keeps its own copy of D and follows the
-- drain's D one stamp per clk_fast edge, clearing the count of the slot it
-- leaves, so that freeing a slot and moving the window happen together.
--
-- Size: two slots of two copies, stamps modulo 8 from 7, watermarks up to
-- stamp 1, at most four copies. Flits obey the message order: a copy's stamp
-- is newer than the last watermark when it is sent. Left out: the stall guard,
-- RUN, the array link and its credits (the drain never waits for a beat).

const
  MOD: 8;
  START: 7;
  FINAL: 1;
  WINDOW: 2;
  SLOT_SIZE: 2;
  COPIES: 4;

type
  stamp_t: 0..MOD-1;
  slot_t: 0..WINDOW-1;
  entry_t: 0..SLOT_SIZE-1;
  copy_id_t: 0..COPIES-1;

  flit_t: record
    valid: boolean;
    is_mark: boolean;
    stamp: stamp_t;
    horizon: stamp_t;
    horizon_valid: boolean;
    id: copy_id_t;
  end;

  -- what the drain puts on its output at the next clk_div2 edge
  drain_step_t: enum { IDLE, READ, EOE };

var
  phase: 0..1;
  input_reg: flit_t;

  -- write side, clk_fast
  d_write: stamp_t;
  w: stamp_t;
  horizon: stamp_t;
  horizon_valid: boolean;
  count: array[slot_t] of 0..SLOT_SIZE;
  ram: array[slot_t] of array[entry_t] of copy_id_t;

  -- drain, clk_div2
  d_drain: stamp_t;
  next_entry: 0..SLOT_SIZE;
  step: drain_step_t;
  read_slot: slot_t;
  read_entry: entry_t;
  read_stamp: stamp_t;
  eoe_stamp: stamp_t;
  eoe_count: 0..SLOT_SIZE;
  eoe_incomplete: boolean;
  was_closed: boolean;

  -- environment and ghost state
  copies_sent: 0..COPIES;
  copy_stamp: array[copy_id_t] of stamp_t;
  written: array[copy_id_t] of boolean;
  drained: array[copy_id_t] of boolean;
  lost: array[stamp_t] of boolean;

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

procedure raise_horizon(s: stamp_t);
begin
  if !horizon_valid | newer(s, horizon) then
    horizon := s;
    horizon_valid := true;
  end;
end;

-- an entry is in use by the drain from the edge that registers its address
-- to the edge that takes its data
function reading(i: slot_t): boolean;
begin
  return step = READ & read_slot = i;
end;

-- clk_div2 edge
procedure drain_edge();
var i: slot_t;
    id: copy_id_t;
    closed: boolean;
    copies_of_d: 0..COPIES;
begin
  switch step
  case READ:
    id := ram[read_slot][read_entry];
    if isundefined(id) then
      error "drain read an empty entry";
    end;
    if copy_stamp[id] != read_stamp then
      error "drain read a copy of another stamp";
    end;
    if drained[id] then
      error "copy read twice";
    end;
    drained[id] := true;
  case EOE:
    copies_of_d := 0;
    for c: copy_id_t do
      if c < copies_sent & copy_stamp[c] = eoe_stamp & written[c] then
        copies_of_d := copies_of_d + 1;
        if !drained[c] then
          error "stamp ended with a written copy not read";
        end;
      end;
    end;
    if copies_of_d != eoe_count then
      error "end-of-event count differs from the copies written";
    end;
    if lost[eoe_stamp] & !eoe_incomplete then
      error "stamp lost a copy but is not flagged incomplete";
    end;
  case IDLE:
    if was_closed then
      error "drain idle while its stamp was closed";
    end;
  end;

  closed := at_or_past(w, d_drain);
  was_closed := closed;
  i := d_drain % WINDOW;
  undefine read_slot;
  undefine read_entry;
  undefine read_stamp;
  undefine eoe_stamp;
  undefine eoe_count;
  undefine eoe_incomplete;

  if closed & next_entry < count[i] then
    step := READ;
    read_slot := i;
    read_entry := next_entry;
    read_stamp := d_drain;
    next_entry := next_entry + 1;
  elsif closed then
    step := EOE;
    eoe_stamp := d_drain;
    eoe_count := next_entry;
    eoe_incomplete := horizon_valid & at_or_past(horizon, d_drain);
    d_drain := plus(d_drain, 1);
    next_entry := 0;
  else
    step := IDLE;
  end;
end;

-- clk_fast edge, with the drain's registers as they were before the edge
procedure write_edge(d_seen: stamp_t);
var f: flit_t;
    i: slot_t;
    s: stamp_t;
    leaving: slot_t;
begin
  f := input_reg;

  if f.valid & f.is_mark then
    w := f.stamp;
    if f.horizon_valid then
      raise_horizon(f.horizon);
    end;
  elsif f.valid then
    s := f.stamp;
    i := s % WINDOW;
    if newer(d_write, s) then
      error "copy dropped as late";
    elsif newer(s, plus(d_write, WINDOW - 1)) then
      lost[s] := true;
      raise_horizon(s);
    elsif !newer(s, w) then
      error "copy dropped as closed";
    elsif count[i] = SLOT_SIZE then
      lost[s] := true;
      raise_horizon(s);
    else
      if reading(i) then
        error "write into a slot the drain is reading";
      end;
      ram[i][count[i]] := f.id;
      count[i] := count[i] + 1;
      written[f.id] := true;
    end;
  end;

  -- follow the drain's D one stamp per edge
  if d_write != d_seen then
    leaving := d_write % WINDOW;
    if reading(leaving) then
      error "slot freed while the drain reads it";
    end;
    for e: entry_t do
      if e < count[leaving] then
        if !drained[ram[leaving][e]] then
          error "slot freed with a copy not read";
        end;
      end;
    end;
    count[leaving] := 0;
    undefine ram[leaving];
    d_write := plus(d_write, 1);
    if horizon_valid & newer(d_write, horizon) then
      horizon_valid := false;
      undefine horizon;
    end;
  end;
end;

procedure clock(next: flit_t);
var d_seen: stamp_t;
begin
  d_seen := d_drain;
  if phase = 0 then
    drain_edge();
  end;
  write_edge(d_seen);
  input_reg := next;
  phase := 1 - phase;
end;

-- one clk_fast cycle per rule, with what stage 3 delivers in it

rule "cycle without a flit"
  true
==>
var f: flit_t;
begin
  undefine f;
  f.valid := false;
  clock(f);
end;

-- the newest watermark stage 3 has sent, which may still sit in the input
-- register
function newest_mark(): stamp_t;
begin
  if input_reg.valid & input_reg.is_mark then
    return input_reg.stamp;
  end;
  return w;
end;

ruleset lost_before: boolean do
  rule "cycle with a watermark"
    newest_mark() != FINAL
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.valid := true;
    f.is_mark := true;
    f.stamp := plus(newest_mark(), 1);
    f.horizon_valid := lost_before;
    if lost_before then
      f.horizon := f.stamp;
      lost[f.stamp] := true;
    end;
    clock(f);
  end;
end;

ruleset ahead: 1..3 do
  -- Stamps stay within one past the window, which the stall guard ensures
  -- at full size.
  rule "cycle with a copy"
    copies_sent < COPIES
    & at_or_past(plus(d_write, WINDOW), plus(newest_mark(), ahead))
  ==>
  var f: flit_t;
  begin
    undefine f;
    f.valid := true;
    f.is_mark := false;
    f.stamp := plus(newest_mark(), ahead);
    f.id := copies_sent;
    copy_stamp[copies_sent] := f.stamp;
    copies_sent := copies_sent + 1;
    clock(f);
  end;
end;

startstate
begin
  undefine input_reg;
  input_reg.valid := false;
  phase := 0;
  d_write := START;
  d_drain := START;
  w := minus(START, 1);
  undefine horizon;
  horizon_valid := false;
  for i: slot_t do
    count[i] := 0;
  end;
  undefine ram;
  next_entry := 0;
  step := IDLE;
  undefine read_slot;
  undefine read_entry;
  undefine read_stamp;
  undefine eoe_stamp;
  undefine eoe_count;
  undefine eoe_incomplete;
  was_closed := false;
  copies_sent := 0;
  undefine copy_stamp;
  for c: copy_id_t do
    written[c] := false;
    drained[c] := false;
  end;
  for s: stamp_t do
    lost[s] := false;
  end;
end;

invariant "write side at most one stamp behind the drain"
  d_write = d_drain | plus(d_write, 1) = d_drain;

invariant "horizon never older than D"
  horizon_valid -> at_or_past(horizon, d_write);

invariant "slot counts within the window"
  forall i: slot_t do
    count[i] <= SLOT_SIZE
  end;

-- every written copy of a closed stamp reaches the output
liveness "closed stamps drain"
  newer(d_drain, w);
