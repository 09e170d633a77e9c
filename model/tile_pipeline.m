-- Cayenne-RS tile insert pipeline, cycle by cycle

-- One tile, stop 0 of a ring scaled to three stops of three registers. The
-- ring then holds nine slots and the slot in S1 in cycle t is owned by
-- t mod 3, as (t - 3s) mod 8 gives in the design. The rest of the ring is an
-- environment that presents any legal slot in S1 each cycle, and may free
-- one self-addressed credit per cycle. Between two cycles it may append to an
-- inject queue and present a size write. Own reserved slots are not tracked,
-- because the ownership rule always holds for the own slot and the
-- environment may present it free. Each queue is the head register and one
-- entry behind it.

const
  STOPS: 3;
  CLASSES: 2;
  MAX_SIZE: 2;
  COUNT_MAX: 2;
  WRITE_DEST: 2;
  WRITE_CLASS: 0;

  -- Wrong variants for the failure runs, 0 is the design.
  --   1  the candidate for the entry behind the head does not raise the pool
  --   2  head_ok and rule_ok are computed for the present head only
  --   3  a size write reaches the candidates only once it is applied
  VARIANT: 0;

type
  stop_t: 0..STOPS-1;
  class_t: 0..CLASSES-1;
  distance_t: 1..STOPS;
  size_t: 0..MAX_SIZE;
  outstanding_t: 0..MAX_SIZE+1;
  count_t: 1..COUNT_MAX;

  entry_t: record
    valid: boolean;
    dest: stop_t;
  end;

  -- returned and lowered are checker state: credits returned since the
  -- flops were loaded, and a size write that left the pool above its size
  pool_t: record
    size: size_t;
    outstanding: outstanding_t;
    returned: outstanding_t;
    lowered: boolean;
  end;

  config_t: record
    valid: boolean;
    value: size_t;
  end;

  -- S1 slot kinds
  flit_kind_t: enum { NO_FLIT, FLIT_HERE, FLIT_PASSING };
  field_kind_t: enum { FIELD_EMPTY, FIELD_RESERVE, FIELD_RETURN };

var
  cycle: stop_t;

  -- Inject queues
  head: array[class_t] of entry_t;
  behind: array[class_t] of entry_t;

  -- Insert control flops
  head_ok: array[class_t] of boolean;
  rule_ok: array[class_t] of boolean;
  last_class: class_t;

  -- Checker state, set while the flops hold the check of the present head
  fresh: array[class_t] of boolean;

  pool: array[stop_t] of array[class_t] of pool_t;
  config: config_t;

-- Class 0 goes to the own stop and to stop 2, class 1 to stops 1 and 2. The
-- three destinations give the three outcomes of the ownership rule. Sizes
-- reset to 1, except 2 for class 1 to stop 2, and size writes go to class 0
-- to stop 2.
function used(d: stop_t; c: class_t): boolean;
begin
  if c = 0 then return d = 0 | d = 2; endif;
  return d = 1 | d = 2;
end;

function reset_size(d: stop_t; c: class_t): size_t;
begin
  if d = 2 & c = 1 then return 2; endif;
  return 1;
end;

function distance(a: stop_t; b: stop_t): distance_t;
begin
  if a = b then return STOPS; endif;
  return (b + STOPS - a) % STOPS;
end;

-- Owner of the slot in S1, (t - 3s) mod 3 for stop 0
function owner(t: stop_t): stop_t;
begin
  return t;
end;

function rule_holds(d: stop_t; o: stop_t): boolean;
begin
  return o = 0 | distance(0, d) <= distance(0, o);
end;

-- Size seen by the candidates, with this cycle's size write
function size_ahead(d: stop_t; c: class_t): size_t;
begin
  if config.valid & d = WRITE_DEST & c = WRITE_CLASS & VARIANT != 3 then
    return config.value;
  endif;
  return pool[d][c].size;
end;

function credit(e: entry_t; c: class_t; raise: 0..1): boolean;
begin
  return pool[e.dest][c].outstanding + raise < size_ahead(e.dest, c);
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

startstate "reset"
begin
  cycle := 0;
  last_class := 1;
  for c: class_t do
    clear_entry(head[c]);
    clear_entry(behind[c]);
    head_ok[c] := false;
    rule_ok[c] := false;
    fresh[c] := true;
  endfor;
  for d: stop_t do
    for c: class_t do
      if used(d, c) then
        pool[d][c].size := reset_size(d, c);
        pool[d][c].outstanding := 0;
        pool[d][c].returned := 0;
        pool[d][c].lowered := false;
      else
        undefine pool[d][c];
      endif;
    endfor;
  endfor;
  undefine config;
  config.valid := false;
end;

-- One core cycle with the slot in S1 given by flit, field, field_class and
-- count, and a self-addressed credit freed by a buffer read if self_return
ruleset flit: flit_kind_t; field: field_kind_t; field_class: class_t; count: count_t;
        self_return: boolean do
  rule "cycle"
    (field != FIELD_RETURN -> field_class = 0 & count = 1) &
    (field = FIELD_RESERVE -> owner(cycle) != 0) &
    (field = FIELD_RETURN ->
       owner(cycle) != 0 & used(owner(cycle), field_class) &
       count <= pool[owner(cycle)][field_class].outstanding) &
    (self_return -> pool[0][0].outstanding > 0)
  ==>
  var o: stop_t;
      o_next: stop_t;
      free: boolean;
      reserved: boolean;
      eligible: array[class_t] of boolean;
      insert: boolean;
      chosen: class_t;
      direct: array[class_t] of boolean;
      direct_insert: boolean;
      direct_chosen: class_t;
      d: stop_t;
      raise: 0..1;
      advance: boolean;
      moves: boolean;
      ok_next: array[class_t] of boolean;
      rule_next: array[class_t] of boolean;
      fresh_next: array[class_t] of boolean;
      credit_ok: boolean;
      check_ok: boolean;
      decision_ok: boolean;
  begin
    o := owner(cycle);
    o_next := owner((cycle + 1) % STOPS);
    free := flit != FLIT_PASSING;
    reserved := field = FIELD_RESERVE;

    -- Insert decision from the flops
    for c: class_t do
      eligible[c] := head[c].valid & head_ok[c] & (!reserved | rule_ok[c]);
    endfor;
    insert := free & (eligible[0] | eligible[1]);
    chosen := 0;
    if eligible[0] & eligible[1] then
      chosen := 1 - last_class;
    elsif eligible[1] then
      chosen := 1;
    endif;

    -- Direct recomputation from the counts, leaving out the credits returned
    -- since the flops were loaded
    for c: class_t do
      direct[c] := false;
      if head[c].valid then
        d := head[c].dest;
        direct[c] := pool[d][c].outstanding + pool[d][c].returned < pool[d][c].size &
                     (!reserved | rule_holds(d, o));
      endif;
    endfor;
    direct_insert := free & (direct[0] | direct[1]);
    direct_chosen := 0;
    if direct[0] & direct[1] then
      direct_chosen := 1 - last_class;
    elsif direct[1] then
      direct_chosen := 1;
    endif;

    credit_ok := true;
    check_ok := true;
    if insert then
      d := head[chosen].dest;
      credit_ok := pool[d][chosen].outstanding < pool[d][chosen].size;
      check_ok := fresh[chosen];
    endif;
    decision_ok := insert = direct_insert & (!insert | chosen = direct_chosen);

    -- Candidates from the registered counts, picked by this cycle's insert
    for c: class_t do
      if VARIANT = 2 then
        advance := !head[c].valid;
      else
        advance := !head[c].valid | insert & chosen = c;
      endif;
      ok_next[c] := false;
      rule_next[c] := false;
      if advance then
        if behind[c].valid then
          raise := 0;
          if head[c].valid & VARIANT != 1 then
            if head[c].dest = behind[c].dest then raise := 1; endif;
          endif;
          ok_next[c] := credit(behind[c], c, raise);
          rule_next[c] := rule_holds(behind[c].dest, o_next);
        endif;
      elsif head[c].valid then
        ok_next[c] := credit(head[c], c, 0);
        rule_next[c] := rule_holds(head[c].dest, o_next);
      endif;

      -- The flops belong to the next head only if they were computed for
      -- the entry that the queue moves into the head register
      moves := !head[c].valid | insert & chosen = c;
      fresh_next[c] := advance = moves;
    endfor;

    -- Returns counted from here on are new
    for pd: stop_t do
      for pc: class_t do
        if used(pd, pc) then pool[pd][pc].returned := 0; endif;
      endfor;
    endfor;

    -- Credit consume in S1 and self return
    if field = FIELD_RETURN then
      pool[o][field_class].outstanding := pool[o][field_class].outstanding - count;
      pool[o][field_class].returned := count;
    endif;
    if self_return then
      pool[0][0].outstanding := pool[0][0].outstanding - 1;
      pool[0][0].returned := 1;
    endif;

    -- Insert into S2 and advance the queues
    if insert then
      last_class := chosen;
      d := head[chosen].dest;
      pool[d][chosen].outstanding := pool[d][chosen].outstanding + 1;
    endif;
    for c: class_t do
      if !head[c].valid | insert & chosen = c then
        head[c] := behind[c];
        clear_entry(behind[c]);
      endif;
      head_ok[c] := ok_next[c];
      rule_ok[c] := rule_next[c];
      fresh[c] := fresh_next[c];
    endfor;

    -- Size write
    if config.valid then
      pool[WRITE_DEST][WRITE_CLASS].size := config.value;
      if pool[WRITE_DEST][WRITE_CLASS].outstanding > config.value then
        pool[WRITE_DEST][WRITE_CLASS].lowered := true;
      endif;
      undefine config;
      config.valid := false;
    endif;
    for pd: stop_t do
      for pc: class_t do
        if used(pd, pc) then
          if pool[pd][pc].outstanding <= pool[pd][pc].size then
            pool[pd][pc].lowered := false;
          endif;
        endif;
      endfor;
    endfor;

    cycle := (cycle + 1) % STOPS;

    assert check_ok "new head inserted on the old head's check";
    assert credit_ok "pool overdrawn: insert from a pool with no credit";
    assert decision_ok "insert decision differs from the direct recomputation";
  end;
endruleset;

-- Agent inject into the entry behind the head
ruleset c: class_t; d: stop_t do
  rule "inject"
    used(d, c) & !behind[c].valid
  ==>
  begin
    behind[c].valid := true;
    behind[c].dest := d;
  end;
endruleset;

-- Size write, registered at the tile edge and applied in the next cycle
ruleset v: size_t do
  rule "size write"
    !config.valid
  ==>
  begin
    config.valid := true;
    config.value := v;
  end;
endruleset;

invariant "outstanding above size"
  forall d: stop_t do forall c: class_t do
    used(d, c) -> pool[d][c].outstanding <= pool[d][c].size | pool[d][c].lowered
  endforall endforall;
