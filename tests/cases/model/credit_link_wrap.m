-- Expected error: invariant "counter never wraps" failed
-- Credit link model with the counter of release 1.1, which wraps at the top
--
-- The counter is WIDTH bits rather than 8, so that a flood past the top takes
-- a few steps. Only the top value and the rule there matter, and they are the
-- same at any width. The array holds ENTRIES beats and returns one credit per
-- free entry. Besides that it may return up to EXTRA credits it does not owe,
-- more than the counter can hold, and it may stop doing so at any point.

const
  WIDTH: 2;
  TOP: (1 << WIDTH) - 1;
  ENTRIES: 2;
  EXTRA: TOP + 2;
  QUEUE: 4;
  SLOTS: 8;

type
  credit_t: 0..TOP;

  -- arr{j}_credit on an edge, and why the array drives it
  line_t: enum { NONE, OWED, SURPLUS };

var
  -- packer
  credit: credit_t;
  queued: 0..QUEUE;
  slots_left: 0..SLOTS;
  slots_sent: 0..SLOTS;

  -- array
  held: 0..ENTRIES;
  owed: 0..ENTRIES + EXTRA;
  extra_left: 0..EXTRA;

  -- credits taken less beats, with no width limit
  balance: 0..ENTRIES + EXTRA;

-- drain
rule "slot into the queue"
  slots_left > 0 & queued < QUEUE
==>
begin
  slots_left := slots_left - 1;
  queued := queued + 1;
end;

-- One clk_div4 edge. An edge with neither a beat nor a credit changes
-- nothing, so it is left out.
ruleset line: line_t do
  rule "clk_div4 edge"
    (line = NONE -> credit != 0 & queued != 0)
    & (line = OWED -> owed > 0)
    & (line = SURPLUS -> extra_left > 0)
  ==>
  var beat: boolean;
      taken: boolean;
      size: 1..2;
  begin
    beat := credit != 0 & queued != 0;

    -- array side of the credit line
    cover "surplus credit while idle" line = SURPLUS & queued = 0;
    cover "surplus credit mid-traffic" line = SURPLUS & beat & slots_sent > 0;
    if line = OWED then
      owed := owed - 1;
    elsif line = SURPLUS then
      extra_left := extra_left - 1;
    end;

    -- counter
    taken := line != NONE;
    cover "credit and beat at the top" line != NONE & beat & credit = TOP;
    credit := (credit + (taken ? 1 : 0) - (beat ? 1 : 0)) % (TOP + 1);
    balance := balance + (taken ? 1 : 0) - (beat ? 1 : 0);

    -- beat, two slots when the queue has them
    if beat then
      size := queued >= 2 ? 2 : 1;
      queued := queued - size;
      slots_sent := slots_sent + size;

      -- A beat into a full buffer is lost at the array and never frees an
      -- entry. Only a surplus credit lets the output send it.
      cover "beat lost at a full buffer" held = ENTRIES;
      if held < ENTRIES then
        held := held + 1;
      end;
    end;
  end;
end;

rule "array frees an entry"
  held > 0
==>
begin
  held := held - 1;
  owed := owed + 1;
end;

rule "array keeps to its rule from now on"
  extra_left > 0
==>
begin
  extra_left := 0;
end;

-- The model is checked with deadlock detection, so a state with slots still
-- to send and no rule that can move them is an error. A run that has sent
-- every slot ends here, and this rule stays enabled.
rule "run ends"
  slots_sent = SLOTS
==>
begin
end;

startstate
begin
  credit := 0;
  queued := 0;
  slots_left := SLOTS;
  slots_sent := 0;
  held := 0;
  owed := ENTRIES;
  extra_left := EXTRA;
  balance := 0;
end;

invariant "counter never wraps"
  credit = balance;
