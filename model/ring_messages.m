-- Cayenne-RS credit protocol at message level, scaled to three stops

-- The ring is scaled from eight stops of three registers to three stops of
-- one register each, so a slot moves one stop per cycle and the ring holds
-- three slots. Stop s sees in cycle t the slot owned by (t - s) mod 3, which
-- keeps ownership consistent all the way round, as 24 mod 8 = 0 does in the
-- design. The owner's S2 field write is made in the same step as its S1
-- decision. Agent injects and buffer reads may happen in any number between
-- two ring cycles, a superset of one per cycle.

const
  STOPS: 3;
  CLASSES: 2;
  ENTRIES: 3;
  QUEUE: 1;
  SEQS: 2;
  MAX_SIZE: 2;

  -- Return fields carry at most one credit, against 15 in the design, so an
  -- accumulator holding two credits needs two fields.
  COUNT_MAX: 1;

  -- Wrong variants for the failure runs, 0 is the design.
  --   1  the ownership rule ignores reservations
  --   2  the return target leaves the credit field full
  --   3  credits a stop owes itself go out in its own slots
  --   4  buffer reads take the newest flit of a class
  --   5  one pool is a credit larger than the budget allows
  VARIANT: 0;

type
  stop_t: 0..STOPS-1;
  class_t: 0..CLASSES-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..SEQS-1;
  size_t: 0..MAX_SIZE+1;
  outstanding_t: 0..MAX_SIZE+1;
  accumulator_t: 0..MAX_SIZE+1;
  count_t: 1..COUNT_MAX;
  distance_t: 1..STOPS;
  pick_t: 0..STOPS*CLASSES;

  flit_t: record
    valid: boolean;
    dest: stop_t;
    src: stop_t;
    cls: class_t;
    seq: seq_t;
  end;

  field_kind_t: enum { FIELD_EMPTY, FIELD_RETURN, FIELD_RESERVE };

  field_t: record
    kind: field_kind_t;
    cls: class_t;
    target: stop_t;
    count: count_t;
  end;

  slot_t: record
    flit: flit_t;
    crd: field_t;
  end;

  queued_t: record
    dest: stop_t;
    seq: seq_t;
  end;

  queue_t: record
    count: 0..QUEUE;
    item: array[0..QUEUE-1] of queued_t;
  end;

  list_t: record
    count: 0..ENTRIES;
    item: array[entry_t] of entry_t;
  end;

  buffer_t: record
    entry: array[entry_t] of flit_t;
    list: array[class_t] of list_t;
  end;

var
  cycle: stop_t;
  slot: array[stop_t] of slot_t;

  queue: array[stop_t] of array[class_t] of queue_t;
  next_seq: array[stop_t] of array[stop_t] of array[class_t] of seq_t;
  last_class: array[stop_t] of class_t;
  outstanding: array[stop_t] of array[stop_t] of array[class_t] of outstanding_t;

  buffer: array[stop_t] of buffer_t;
  expect_seq: array[stop_t] of array[stop_t] of array[class_t] of seq_t;
  accumulator: array[stop_t] of array[stop_t] of array[class_t] of accumulator_t;

-- Pool sizes
-- Stop 1 sends class 0 to stop 0 with a pool of 2 and class 1 to stop 2.
-- Stop 2 sends class 1 to stop 0 and class 0 to itself. Stop 0 only
-- receives. Each buffer holds exactly the credits that point at it, three at
-- stop 0 and two at stop 2.
function size(s: stop_t; d: stop_t; c: class_t): size_t;
begin
  if s = 1 & d = 0 & c = 0 then return 2; endif;
  if s = 1 & d = 2 & c = 1 then return 1; endif;
  if s = 2 & d = 0 & c = 1 then return (VARIANT = 5 ? 2 : 1); endif;
  if s = 2 & d = 2 & c = 0 then return 1; endif;
  return 0;
end;

function entries(d: stop_t): 0..ENTRIES;
begin
  if d = 0 then return 3; endif;
  if d = 2 then return 2; endif;
  return 0;
end;

function distance(a: stop_t; b: stop_t): distance_t;
begin
  if a = b then return STOPS; endif;
  return (b + STOPS - a) % STOPS;
end;

function slot_at(s: stop_t): stop_t;
begin
  return (cycle + STOPS - s) % STOPS;
end;

-- The one stop that sees its own slot in this cycle
function writer(): stop_t;
begin
  for s: stop_t do
    if slot_at(s) = s then return s; endif;
  endfor;
  error "no stop sees its own slot";
  return 0;
end;

function has_credit(s: stop_t; c: class_t): boolean;
var d: stop_t;
begin
  if queue[s][c].count = 0 then return false; endif;
  d := queue[s][c].item[0].dest;
  return outstanding[s][d][c] < size(s, d, c);
end;

function any_return(s: stop_t): boolean;
begin
  for src: stop_t do
    for c: class_t do
      if accumulator[s][src][c] > 0 then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- Where the credits of pool (s, d, c) are
function ring_count(s: stop_t; d: stop_t; c: class_t): 0..STOPS;
var n: 0..STOPS;
begin
  n := 0;
  for o: stop_t do
    if slot[o].flit.valid & slot[o].flit.src = s & slot[o].flit.dest = d & slot[o].flit.cls = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function buffer_count(s: stop_t; d: stop_t; c: class_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if buffer[d].entry[e].valid & buffer[d].entry[e].src = s & buffer[d].entry[e].cls = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function returning(s: stop_t; d: stop_t; c: class_t): 0..STOPS*COUNT_MAX;
var n: 0..STOPS*COUNT_MAX;
begin
  n := 0;
  for o: stop_t do
    if slot[o].crd.kind = FIELD_RETURN & slot[o].crd.target = s & slot[o].crd.cls = c & o = d then
      n := n + slot[o].crd.count;
    endif;
  endfor;
  return n;
end;

function flow_empty(s: stop_t; d: stop_t; c: class_t): boolean;
begin
  if queue[s][c].count != 0 then
    if queue[s][c].item[0].dest = d then return false; endif;
  endif;
  return ring_count(s, d, c) = 0 & buffer_count(s, d, c) = 0;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_field(var f: field_t);
begin
  undefine f;
  f.kind := FIELD_EMPTY;
end;

-- Eject into the receive buffer
procedure eject(s: stop_t; f: flit_t);
var found: boolean;
    e: entry_t;
    c: class_t;
begin
  found := false;
  for i: entry_t do
    if !found & i < entries(s) & !buffer[s].entry[i].valid then
      found := true;
      e := i;
    endif;
  endfor;
  assert found "flit arrived at a full receive buffer";
  assert !buffer[s].entry[e].valid "buffer entry written twice before it was freed";

  buffer[s].entry[e] := f;
  c := f.cls;
  buffer[s].list[c].item[buffer[s].list[c].count] := e;
  buffer[s].list[c].count := buffer[s].list[c].count + 1;
end;

-- One stop's S1 and S2 work on the slot passing it
procedure stop_cycle(s: stop_t; reserve: boolean; pick: pick_t);
var o: stop_t;
    free: boolean;
    reserved: boolean;
    eligible: array[class_t] of boolean;
    chosen: class_t;
    d: stop_t;
    src: stop_t;
    c: class_t;
    n: count_t;
begin
  o := slot_at(s);

  -- Own slot coming back
  if o = s then
    assert slot[o].crd.kind != FIELD_RETURN "credit field arrived full at its owner";
    if slot[o].crd.kind = FIELD_RESERVE then
      assert !slot[o].flit.valid | slot[o].flit.dest = s "reserved slot came back to its owner occupied";
    endif;
  endif;

  -- Eject
  free := !slot[o].flit.valid;
  if slot[o].flit.valid & slot[o].flit.dest = s then
    eject(s, slot[o].flit);
    clear_flit(slot[o].flit);
    free := true;
  endif;

  -- Credit consume
  if slot[o].crd.kind = FIELD_RETURN & slot[o].crd.target = s then
    c := slot[o].crd.cls;
    assert outstanding[s][o][c] >= slot[o].crd.count "return for a pool without that many credits outstanding";
    outstanding[s][o][c] := outstanding[s][o][c] - slot[o].crd.count;
    if VARIANT != 2 then
      clear_field(slot[o].crd);
    endif;
  endif;

  -- Insert
  reserved := slot[o].crd.kind = FIELD_RESERVE & o != s & VARIANT != 1;
  for k: class_t do
    eligible[k] := false;
    if has_credit(s, k) then
      d := queue[s][k].item[0].dest;
      eligible[k] := !reserved | distance(s, d) <= distance(s, o);
    endif;
  endfor;

  if free & (eligible[0] | eligible[1]) then
    if eligible[0] & eligible[1] then
      chosen := 1 - last_class[s];
    elsif eligible[0] then
      chosen := 0;
    else
      chosen := 1;
    endif;
    last_class[s] := chosen;

    d := queue[s][chosen].item[0].dest;
    slot[o].flit.valid := true;
    slot[o].flit.dest := d;
    slot[o].flit.src := s;
    slot[o].flit.cls := chosen;
    slot[o].flit.seq := queue[s][chosen].item[0].seq;
    outstanding[s][d][chosen] := outstanding[s][d][chosen] + 1;
    assert outstanding[s][d][chosen] <= size(s, d, chosen) "pool overdrawn";

    for i := 0 to QUEUE-1 do
      if i + 1 < queue[s][chosen].count then
        queue[s][chosen].item[i] := queue[s][chosen].item[i+1];
      else
        undefine queue[s][chosen].item[i];
      endif;
    endfor;
    queue[s][chosen].count := queue[s][chosen].count - 1;
  endif;

  -- Owner writes the credit field
  if o = s then
    clear_field(slot[o].crd);
    if reserve then
      slot[o].crd.kind := FIELD_RESERVE;
    elsif pick != STOPS*CLASSES then
      src := pick / CLASSES;
      c := pick % CLASSES;
      assert src != s | VARIANT = 3 "own accumulator used";
      assert accumulator[s][src][c] > 0 "empty accumulator chosen";
      if accumulator[s][src][c] < COUNT_MAX then
        n := accumulator[s][src][c];
      else
        n := COUNT_MAX;
      endif;
      accumulator[s][src][c] := accumulator[s][src][c] - n;
      slot[o].crd.kind := FIELD_RETURN;
      slot[o].crd.cls := c;
      slot[o].crd.target := src;
      slot[o].crd.count := n;
    endif;
  endif;
end;

-- A head holding a credit after this cycle's insert, the condition under
-- which the owner may reserve
function waiting(s: stop_t): boolean;
var o: stop_t;
    free: boolean;
begin
  o := slot_at(s);
  free := !slot[o].flit.valid | slot[o].flit.dest = s;
  if free then
    return has_credit(s, 0) & has_credit(s, 1);
  endif;
  return has_credit(s, 0) | has_credit(s, 1);
end;

-- Reset
startstate "reset"
begin
  cycle := 0;
  for o: stop_t do
    clear_flit(slot[o].flit);
    clear_field(slot[o].crd);
  endfor;
  for s: stop_t do
    last_class[s] := 1;
    for c: class_t do
      queue[s][c].count := 0;
      undefine queue[s][c].item;
      buffer[s].list[c].count := 0;
      undefine buffer[s].list[c].item;
    endfor;
    for e: entry_t do
      clear_flit(buffer[s].entry[e]);
    endfor;
    for d: stop_t do
      for c: class_t do
        next_seq[s][d][c] := 0;
        expect_seq[s][d][c] := 0;
        outstanding[s][d][c] := 0;
        accumulator[s][d][c] := 0;
      endfor;
    endfor;
  endfor;
end;

-- Ring cycle
-- The stop that sees its own slot may reserve it whenever one of its heads
-- still waits with a credit, which covers the starvation policy. Otherwise it
-- writes a return from the non-empty accumulator named by pick, any of them,
-- which covers every choice policy, and leaves the field empty only when it
-- has no credits to return.
ruleset reserve: boolean; pick: pick_t do
  rule "ring cycle"
    (reserve -> pick = STOPS*CLASSES & waiting(writer())) &
    (!reserve -> ((pick = STOPS*CLASSES) = !any_return(writer()))) &
    (pick != STOPS*CLASSES -> accumulator[writer()][pick / CLASSES][pick % CLASSES] > 0)
  ==>
  var w: stop_t;
  begin
    w := writer();
    for s: stop_t do
      if s = w then
        stop_cycle(s, reserve, pick);
      else
        stop_cycle(s, false, STOPS*CLASSES);
      endif;
    endfor;
    cycle := (cycle + 1) % STOPS;
  end;
endruleset;

-- Agent injects
ruleset s: stop_t; d: stop_t; c: class_t do
  rule "inject"
    size(s, d, c) > 0 & queue[s][c].count < QUEUE
  ==>
  begin
    queue[s][c].item[queue[s][c].count].dest := d;
    queue[s][c].item[queue[s][c].count].seq := next_seq[s][d][c];
    queue[s][c].count := queue[s][c].count + 1;
    if size(s, d, c) > 1 then
      next_seq[s][d][c] := (next_seq[s][d][c] + 1) % SEQS;
    endif;
  end;
endruleset;

-- Buffer read
-- The entry is freed and its credit goes to the accumulator, or straight to
-- the own pool for a self-addressed flit.
ruleset d: stop_t; c: class_t do
  rule "read"
    buffer[d].list[c].count > 0
  ==>
  var e: entry_t;
      f: flit_t;
      last: entry_t;
  begin
    if VARIANT = 4 then
      last := buffer[d].list[c].count - 1;
      e := buffer[d].list[c].item[last];
      undefine buffer[d].list[c].item[last];
    else
      e := buffer[d].list[c].item[0];
      for i: entry_t do
        if i + 1 < buffer[d].list[c].count then
          buffer[d].list[c].item[i] := buffer[d].list[c].item[i+1];
        else
          undefine buffer[d].list[c].item[i];
        endif;
      endfor;
    endif;
    buffer[d].list[c].count := buffer[d].list[c].count - 1;

    f := buffer[d].entry[e];
    assert f.valid "read of a free buffer entry";
    assert f.dest = d & f.cls = c "flit in the wrong buffer or list";
    assert f.seq = expect_seq[d][f.src][c] "flit lost, repeated or out of order";
    if size(f.src, d, c) > 1 then
      expect_seq[d][f.src][c] := (expect_seq[d][f.src][c] + 1) % SEQS;
    endif;
    clear_flit(buffer[d].entry[e]);

    if f.src = d & VARIANT != 3 then
      assert outstanding[d][d][c] > 0 "self return without a credit outstanding";
      outstanding[d][d][c] := outstanding[d][d][c] - 1;
    else
      accumulator[d][f.src][c] := accumulator[d][f.src][c] + 1;
    endif;

    -- Sequence numbers restart once a flow is empty, so that equal states merge
    if flow_empty(f.src, d, c) then
      next_seq[f.src][d][c] := 0;
      expect_seq[d][f.src][c] := 0;
    endif;
  end;
endruleset;

-- Credit conservation
invariant "credits conserved"
  forall s: stop_t do forall d: stop_t do forall c: class_t do
    size(s, d, c) > 0 ->
      outstanding[s][d][c] =
        ring_count(s, d, c) + buffer_count(s, d, c) + returning(s, d, c) +
        (s = d & VARIANT != 3 ? 0 : accumulator[d][s][c])
  endforall endforall endforall;

invariant "no overdraw"
  forall s: stop_t do forall d: stop_t do forall c: class_t do
    outstanding[s][d][c] <= size(s, d, c)
  endforall endforall endforall;

-- Deadlock
-- Unless the ring is quiet, something can move: a flit or a credit field in
-- the ring, a buffered flit, an accumulator waiting for an owned slot, or a
-- head holding a credit.
function quiet(): boolean;
begin
  for s: stop_t do
    for c: class_t do
      if queue[s][c].count != 0 | buffer[s].list[c].count != 0 then return false; endif;
      for d: stop_t do
        if outstanding[s][d][c] != 0 then return false; endif;
      endfor;
    endfor;
  endfor;
  return true;
end;

function can_move(): boolean;
begin
  for s: stop_t do
    if slot[s].flit.valid | slot[s].crd.kind = FIELD_RETURN | any_return(s) then return true; endif;
    for c: class_t do
      if buffer[s].list[c].count != 0 | has_credit(s, c) then return true; endif;
    endfor;
  endfor;
  return false;
end;

invariant "no deadlock"
  quiet() | can_move();
