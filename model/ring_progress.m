-- Cayenne-RS forward progress, scaled to three stops

-- The ring is scaled as in ring_messages.m: three stops of one register, three
-- slots, stop s sees the slot owned by (t - s) mod 3 in cycle t. Stop 0 is
-- modelled exactly, with its two class heads, round-robin, starvation timers
-- and reservations. Its heads are offered at any time with any destination
-- and hold a credit until they are inserted. Stops 1 and 2 are free to insert
-- a flit for any destination into any slot that is free at them and allowed
-- by the ownership rule, and to reserve any slot they own. That covers every
-- mix of their own heads, credits and starvation. Flits eject at their
-- destination without a buffer, and credit fields carry only the reservation,
-- because returns never change an insert. The ring looks the same from every
-- stop, so one observed stop stands for all.

const
  STOPS: 3;
  CLASSES: 2;

  -- Starving after one revolution, as 24 cycles is one revolution of the
  -- eight-stop ring.
  STARVE: 3;

  -- Longest wait of a head that holds a credit, derived in doc/models.rst.
  WAIT_BOUND: 13;

  -- Wrong variants for the failure runs, 0 is the design.
  --   1  reservations are never made
  --   2  the ownership rule ignores reservations
  --   3  the class choice always prefers class 0
  --   4  the design, checked against a bound one cycle shorter
  VARIANT: 0;

type
  stop_t: 0..STOPS-1;
  class_t: 0..CLASSES-1;
  distance_t: 1..STOPS;
  wait_t: 0..WAIT_BOUND+1;

  -- What another stop does with the slot passing it: 0 to STOPS-1 inserts a
  -- flit for that destination, STOPS leaves the slot alone.
  action_t: 0..STOPS;

  head_t: record
    valid: boolean;
    dest: stop_t;
  end;

  slot_t: record
    valid: boolean;
    dest: stop_t;
    reserved: boolean;
  end;

var
  cycle: stop_t;
  slot: array[stop_t] of slot_t;
  head: array[class_t] of head_t;
  wait: array[class_t] of wait_t;
  reserve_next: boolean;
  last_class: class_t;

function distance(a: stop_t; b: stop_t): distance_t;
begin
  if a = b then return STOPS; endif;
  return (b + STOPS - a) % STOPS;
end;

function slot_at(s: stop_t): stop_t;
begin
  return (cycle + STOPS - s) % STOPS;
end;

function allowed(s: stop_t; d: stop_t; o: stop_t): boolean;
begin
  return !slot[o].reserved | o = s | VARIANT = 2 | distance(s, d) <= distance(s, o);
end;

procedure eject(s: stop_t; o: stop_t);
begin
  if o = s & slot[o].reserved then
    assert !slot[o].valid | slot[o].dest = s "reserved slot came back to its owner occupied";
  endif;
  if slot[o].valid & slot[o].dest = s then
    slot[o].valid := false;
    undefine slot[o].dest;
  endif;
end;

-- Another stop
procedure other_cycle(s: stop_t; action: action_t; reserve: boolean);
var o: stop_t;
begin
  o := slot_at(s);
  eject(s, o);
  if action != STOPS then
    assert !slot[o].valid & allowed(s, action, o) "action not allowed";
    slot[o].valid := true;
    slot[o].dest := action;
  endif;
  if o = s then
    slot[o].reserved := reserve;
  endif;
end;

-- The observed stop
procedure observed_cycle();
var s: stop_t;
    o: stop_t;
    eligible: array[class_t] of boolean;
    chosen: class_t;
    starving: boolean;
begin
  s := 0;
  o := slot_at(s);
  eject(s, o);

  -- Insert
  for k: class_t do
    eligible[k] := false;
    if head[k].valid then
      eligible[k] := allowed(s, head[k].dest, o);
    endif;
  endfor;

  if !slot[o].valid & (eligible[0] | eligible[1]) then
    if eligible[0] & eligible[1] then
      chosen := (VARIANT = 3 ? 0 : 1 - last_class);
    elsif eligible[0] then
      chosen := 0;
    else
      chosen := 1;
    endif;
    last_class := chosen;
    slot[o].valid := true;
    slot[o].dest := head[chosen].dest;
    head[chosen].valid := false;
    undefine head[chosen].dest;
  endif;

  -- Starvation timers
  for k: class_t do
    if head[k].valid then
      wait[k] := wait[k] + 1;
      assert wait[k] <= WAIT_BOUND - (VARIANT = 4 ? 1 : 0) "head held a credit beyond the wait bound";
    else
      wait[k] := 0;
    endif;
  endfor;

  -- Owner writes the credit field
  if o = s then
    starving := wait[0] >= STARVE | wait[1] >= STARVE;
    if starving & reserve_next & VARIANT != 1 then
      slot[o].reserved := true;
      reserve_next := false;
    else
      slot[o].reserved := false;
      reserve_next := true;
    endif;
  endif;
end;

startstate "reset"
begin
  cycle := 0;
  for o: stop_t do
    slot[o].valid := false;
    undefine slot[o].dest;
    slot[o].reserved := false;
  endfor;
  reserve_next := true;
  last_class := 1;
  for c: class_t do
    head[c].valid := false;
    undefine head[c].dest;
    wait[c] := 0;
  endfor;
end;

-- Ring cycle
-- Stops 1 and 2 act first only for convenience, since every stop works on
-- its own slot.
ruleset first: action_t; second: action_t; reserve: boolean do
  rule "ring cycle"
    (first = STOPS | (!slot[slot_at(1)].valid | slot[slot_at(1)].dest = 1) & allowed(1, first, slot_at(1))) &
    (second = STOPS | (!slot[slot_at(2)].valid | slot[slot_at(2)].dest = 2) & allowed(2, second, slot_at(2))) &
    (reserve -> slot_at(1) = 1 | slot_at(2) = 2)
  ==>
  begin
    other_cycle(1, first, reserve & slot_at(1) = 1);
    other_cycle(2, second, reserve & slot_at(2) = 2);
    observed_cycle();
    cycle := (cycle + 1) % STOPS;
  end;
endruleset;

-- A new head, holding a credit
ruleset c: class_t; d: stop_t do
  rule "offer"
    !head[c].valid
  ==>
  begin
    head[c].valid := true;
    head[c].dest := d;
  end;
endruleset;
