-- Trigger, outcome and record release across the TTC crossing

const
  SLOTS: 3;
  DEPTH: 2;
  TAGS: 6;

type
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  depth_t: 0..DEPTH;
  state_t: enum { FREE, WAIT, SENT, DROP };
  result_t: enum { OK_SENT, DISCARDED };

  slot_r: record
    state: state_t;
    tag: tag_t;
  end;

  outcome_r: record
    tag: tag_t;
    result: result_t;
  end;

  -- trigger crossing to ttc_clk, outcome crossing back
  trigger_q: record
    n: depth_t;
    item: array [0..DEPTH-1] of tag_t;
  end;

  outcome_q: record
    n: depth_t;
    item: array [0..DEPTH-1] of outcome_r;
  end;

  -- tags that reached the TTC system, oldest first
  sent_q: record
    n: 0..SLOTS + DEPTH;
    item: array [0..SLOTS + DEPTH - 1] of tag_t;
  end;

var
  slot: array [slot_t] of slot_r;
  alloc: slot_t;
  answer: slot_t;
  release: slot_t;
  used: count_t;
  next_tag: tag_t;
  to_ttc: trigger_q;
  to_core: outcome_q;
  ttc_alive: boolean;
  hold: boolean;
  flushed: boolean;
  sent: sent_q;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].tag;
end;

procedure push_sent(t: tag_t);
begin
  assert sent.n < SLOTS + DEPTH "ghost queue overflow";
  sent.item[sent.n] := t;
  sent.n := sent.n + 1;
end;

procedure pop_sent(t: tag_t);
begin
  assert sent.n > 0 "record released for a trigger the TTC system never received";
  assert sent.item[0] = t "record released out of order or for another trigger";
  for i: 0..SLOTS + DEPTH - 2 do
    if i + 1 < sent.n then
      sent.item[i] := sent.item[i + 1];
    end;
  end;
  sent.n := sent.n - 1;
  undefine sent.item[sent.n];
end;

startstate
begin
  for s: slot_t do
    clear_slot(s);
  end;
  alloc := 0;
  answer := 0;
  release := 0;
  used := 0;
  next_tag := 0;
  to_ttc.n := 0;
  undefine to_ttc.item;
  to_core.n := 0;
  undefine to_core.item;
  ttc_alive := true;
  hold := false;
  flushed := false;
  sent.n := 0;
  undefine sent.item;
end;

-- core: a trigger is queued only with a free record slot
rule "queue trigger"
  !hold & used < SLOTS & to_ttc.n < DEPTH
==>
begin
  slot[alloc].state := WAIT;
  slot[alloc].tag := next_tag;
  to_ttc.item[to_ttc.n] := next_tag;
  to_ttc.n := to_ttc.n + 1;
  alloc := (alloc + 1) % SLOTS;
  used := used + 1;
  next_tag := (next_tag + 1) % TAGS;
end;

-- TTC sender: the outcome is written only after the last beat
ruleset result: result_t do
  rule "sender decides"
    ttc_alive & to_ttc.n > 0 & to_core.n < DEPTH
  ==>
  var t: tag_t;
  begin
    t := to_ttc.item[0];
    for i: 0..DEPTH - 2 do
      if i + 1 < to_ttc.n then
        to_ttc.item[i] := to_ttc.item[i + 1];
      end;
    end;
    to_ttc.n := to_ttc.n - 1;
    undefine to_ttc.item[to_ttc.n];
    if result = OK_SENT then
      push_sent(t);
    end;
    to_core.item[to_core.n].tag := t;
    to_core.item[to_core.n].result := result;
    to_core.n := to_core.n + 1;
  end;
end;

-- core: outcomes arrive in order and must match the oldest waiting slot
rule "apply outcome"
  to_core.n > 0 & !flushed
==>
var o: outcome_r;
begin
  o := to_core.item[0];
  for i: 0..DEPTH - 2 do
    if i + 1 < to_core.n then
      to_core.item[i] := to_core.item[i + 1];
    end;
  end;
  to_core.n := to_core.n - 1;
  undefine to_core.item[to_core.n];
  assert slot[answer].state = WAIT "outcome with no waiting trigger";
  assert slot[answer].tag = o.tag "outcome for another trigger";
  if o.result = OK_SENT then
    slot[answer].state := SENT;
  else
    slot[answer].state := DROP;
  end;
  answer := (answer + 1) % SLOTS;
end;

-- record builder: release or free the oldest slot
rule "release record"
  used > 0 & (slot[release].state = SENT | slot[release].state = DROP)
==>
begin
  if slot[release].state = SENT then
    pop_sent(slot[release].tag);
  end;
  clear_slot(release);
  release := (release + 1) % SLOTS;
  used := used - 1;
end;

-- TTC clock stops: the ttc_clk side freezes at once
rule "TTC clock stops"
  ttc_alive & !hold
==>
begin
  ttc_alive := false;
end;

-- clock monitor raises the core hold some time later
rule "core sees loss"
  !ttc_alive & !hold
==>
begin
  hold := true;
end;

-- core drains visible outcomes, then marks the rest lost and resets both crossings
rule "flush after loss"
  hold & !flushed & to_core.n = 0
==>
begin
  while slot[answer].state = WAIT do
    slot[answer].state := DROP;
    answer := (answer + 1) % SLOTS;
  end;
  to_ttc.n := 0;
  undefine to_ttc.item;
  flushed := true;
end;

-- TTC clock returns once the crossings are reset
rule "TTC clock returns"
  hold & flushed & !ttc_alive
==>
begin
  ttc_alive := true;
end;

-- next SOB releases the hold
rule "SOB after loss"
  hold & flushed & ttc_alive & used = 0
==>
begin
  hold := false;
  flushed := false;
end;

invariant "every sent trigger keeps a record"
  (used = 0 & to_core.n = 0) -> sent.n = 0;

invariant "slot count matches states"
  used = (alloc + SLOTS - release) % SLOTS
  | (used = SLOTS & alloc = release);
