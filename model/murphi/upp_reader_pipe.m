-- Reader pipeline of one partition, one rule firing per clock cycle. The
-- rule "cycle" computes every register of the next cycle from the current
-- ones and this cycle's inputs (a beamformer word, a descriptor at the
-- steering, the end of a section's reads). Slot boundaries and age limits
-- are events between cycles. Slot numbers are relative to the newest slot,
-- as in the message model.

const
  QUEUE_DEPTH: 2;
  SLOT_MOD: 16;
  LATER_MAX: 7;
  AGE_SLOTS: 2;
  REL_MIN: -SLOT_MOD;
  REL_MAX: 1;
  BLANK_CYCLES: 1;
  TAIL_CYCLES: 1;

  -- beamformer input of a cycle: none, last word, or a first word of
  -- layer (n - 2) / 2 and symbol (n - 2) % 2
  BF_NONE: 0;
  BF_LAST: 1;
  BF_INPUTS: 6;

  -- descriptor at the steering in a cycle: none, malformed, or a layer
  -- and mask of the newest slot from the number (see cp_layer, cp_mask).
  -- A malformed descriptor is queued with an empty symbol mask, so that
  -- retirement rule 1 returns its credit through the one arbiter that
  -- drives cp_credit.
  CP_NONE: 0;
  CP_BAD: 1;
  CP_INPUTS: 8;

type
  layer_t: 0..1;
  symbol_t: 0..1;
  half_t: 0..1;
  position_t: 0..QUEUE_DEPTH - 1;
  count_t: 0..QUEUE_DEPTH;
  rel_t: REL_MIN..REL_MAX;
  distance_t: 0..SLOT_MOD - 1;
  symbol_set_t: array[symbol_t] of boolean;
  bf_input_t: 0..BF_INPUTS - 1;
  cp_input_t: 0..CP_INPUTS - 1;

  half_state_t: enum { FREE, FILLING, FULL };

  half_rec_t: record
    state: half_state_t;
    layer: layer_t;
    symbol: symbol_t;
    rel: rel_t;
    aged: boolean;
  end;

  -- RETIRED: retired at the end of the last cycle; slot and served bits
  -- are kept for this cycle only, so that a take of the position can be
  -- checked
  entry_state_t: enum { EMPTY, VALID, RETIRED };

  entry_t: record
    state: entry_state_t;
    layer: layer_t;
    rel: rel_t;
    mask: symbol_set_t;
    served: symbol_set_t;
    aged: boolean;
  end;

  gather_state_t: enum { G_IDLE, G_READ, G_DECIDE, G_TAIL };

  part_t: record
    -- grid
    half: array[half_t] of half_rec_t;
    older: half_t;
    writer_open: boolean;
    writer_half: half_t;

    -- queue, with the older of two valid positions
    entry: array[position_t] of entry_t;
    older_entry: position_t;

    -- registered outputs of the queue and the grid
    next_valid: array[half_t] of boolean;
    next_index: array[half_t] of position_t;
    serve_ok: array[half_t] of boolean;

    -- gather
    gather: gather_state_t;
    gather_half: half_t;
    tail: 0..TAIL_CYCLES;
    blank: array[half_t] of 0..BLANK_CYCLES;

    -- steering credits and the cp_credit register
    steer_credits: count_t;
    credit_pulse: boolean;

    -- combinational pending of this cycle, see refresh_pending
    pending: array[half_t] of boolean;
  end;

var
  p: part_t;

  -- ghost: cycles that the gather has stayed idle with a pending half, and
  -- that a first word has waited with a full half that nobody needs while
  -- no descriptor arrived
  idle_wait: 0..2;
  claim_wait: 0..2;

-- Slot arithmetic

function slot_distance(from_rel: rel_t; to_rel: rel_t): distance_t;
begin
  return ((to_rel - from_rel) % SLOT_MOD + SLOT_MOD) % SLOT_MOD;
end;

function same_slot(a: rel_t; b: rel_t): boolean;
begin
  return slot_distance(a, b) = 0;
end;

-- Table predicates on the current cycle

function matches(j: position_t; h: half_t): boolean;
begin
  return p.entry[j].state = VALID
       & p.half[h].state != FREE
       & p.entry[j].layer = p.half[h].layer
       & same_slot(p.entry[j].rel, p.half[h].rel)
       & p.entry[j].mask[p.half[h].symbol]
       & !p.entry[j].served[p.half[h].symbol];
end;

-- The pending bits are a function of the table, kept in the state and
-- refreshed after every cycle because most predicates use them. They add
-- no states.
function pending(h: half_t): boolean;
begin
  return p.pending[h];
end;

procedure refresh_pending();
begin
  for h: half_t do
    p.pending[h] := p.half[h].state = FULL
                  & exists j: position_t do matches(j, h) endexists;
  endfor;
end;

function busy(h: half_t): boolean;
begin
  return p.gather != G_IDLE & p.gather_half = h;
end;

function is_older(a: position_t; b: position_t): boolean;
begin
  return a != b & p.entry[a].state = VALID & p.entry[b].state = VALID
       & p.older_entry = a;
end;

function oldest_match(h: half_t): position_t;
var best: position_t;
var found: boolean;
begin
  found := false;
  for j: position_t do
    if matches(j, h) & (!found | is_older(j, best)) then
      best := j;
      found := true;
    endif;
  endfor;
  return best;
end;

function finished_later(j: position_t; h: half_t): boolean;
var d: distance_t;
begin
  if p.half[h].state != FULL | pending(h) then
    return false;
  endif;
  d := slot_distance(p.entry[j].rel, p.half[h].rel);
  return (p.half[h].layer = p.entry[j].layer & d >= 1 & d <= LATER_MAX)
       | (d >= 2 & d <= LATER_MAX);
end;

function retire_by_served(j: position_t): boolean;
begin
  return forall s: symbol_t do p.entry[j].mask[s] -> p.entry[j].served[s] endforall;
end;

function retire_by_later(j: position_t): boolean;
begin
  return (exists h: half_t do finished_later(j, h) endexists)
       & !(exists h: half_t do matches(j, h) endexists);
end;

function retirable(j: position_t): boolean;
begin
  return p.entry[j].state = VALID
       & (retire_by_served(j) | retire_by_later(j) | p.entry[j].aged);
end;

function aged_rel(r: rel_t): boolean;
begin
  return AGE_SLOTS != 0 & r <= -AGE_SLOTS;
end;

-- Writer's choice for a first word: a free half, half 0 first, else the
-- older full half that nobody needs
function claimable(h: half_t): boolean;
begin
  return p.half[h].state = FULL
       & !busy(h) & !pending(h) & !p.serve_ok[h];
end;

function claim_ok(h: half_t): boolean;
begin
  if p.half[h].state = FREE then
    return h = 0 | p.half[0].state != FREE;
  endif;
  return p.half[0].state != FREE & p.half[1].state != FREE
       & claimable(h)
       & (!claimable(1 - h) | p.older = h);
end;

function claim_exists(): boolean;
begin
  return exists h: half_t do claim_ok(h) endexists;
end;

function expirable(h: half_t): boolean;
begin
  return p.half[h].state = FULL & p.half[h].aged
       & !pending(h) & !busy(h) & !p.serve_ok[h];
end;

-- Input decoding

function cp_layer(c: cp_input_t): layer_t;
begin
  if c = CP_BAD then
    return 0;
  endif;
  return (c - 2) / 3;
end;

function cp_mask(c: cp_input_t; s: symbol_t): boolean;
begin
  if c = CP_BAD then
    return false;
  endif;
  return (c - 2) % 3 = 2 | (c - 2) % 3 = s;
end;

-- Register updates, each writing the next state q from the current state p

procedure clear_half(var q: part_t; h: half_t);
begin
  q.half[h].state := FREE;
  undefine q.half[h].layer;
  undefine q.half[h].symbol;
  undefine q.half[h].rel;
  undefine q.half[h].aged;
  undefine q.older;
end;

-- The data of a full half is due to every queued entry of its tag. Entries
-- that arrive in the cycle of the release are not yet queued.
function owes(j: position_t; h: half_t): boolean;
begin
  return p.entry[j].state = VALID
       & p.half[h].state = FULL
       & p.entry[j].layer = p.half[h].layer
       & p.entry[j].rel = p.half[h].rel
       & p.entry[j].mask[p.half[h].symbol]
       & !p.entry[j].served[p.half[h].symbol];
end;

procedure check_release(h: half_t);
begin
  for j: position_t do
    assert !owes(j, h) "half released before its data was served";
  endfor;
end;

procedure make_full(var q: part_t; h: half_t);
begin
  assert p.half[h].state = FILLING "end of a layer-symbol on a half that is not filling";
  q.half[h].state := FULL;
  q.half[h].aged := false;
  if p.half[1 - h].state = FULL & q.half[1 - h].state = FULL then
    q.older := 1 - h;
  endif;
end;

procedure take(var q: part_t; h: half_t; j: position_t);
var s: symbol_t;
begin
  s := p.half[h].symbol;
  assert p.entry[j].state != EMPTY "take of an empty position";
  if p.entry[j].served[s] then
    error "double take: an entry served twice for one symbol";
  endif;
  if p.entry[j].rel != p.half[h].rel then
    error "stale match: descriptor served with data of another slot";
  endif;
  for k: position_t do
    if is_older(k, j) & matches(k, h) then
      error "a younger entry served before an older one";
    endif;
  endfor;
  if p.entry[j].state = VALID then
    q.entry[j].served[s] := true;
  endif;
  q.blank[h] := BLANK_CYCLES;
end;

procedure decide(var q: part_t; h: half_t);
begin
  if p.blank[h] > 0 then
    q.gather := G_DECIDE;
  elsif p.next_valid[h] then
    take(q, h, p.next_index[h]);
    q.gather := G_READ;
  else
    q.gather := G_TAIL;
    q.tail := TAIL_CYCLES;
  endif;
end;

startstate "reset"
begin
  undefine p;
  for h: half_t do
    p.half[h].state := FREE;
    p.next_valid[h] := false;
    p.serve_ok[h] := false;
    p.pending[h] := false;
    p.blank[h] := 0;
  endfor;
  p.writer_open := false;
  for j: position_t do
    p.entry[j].state := EMPTY;
  endfor;
  p.gather := G_IDLE;
  p.steer_credits := QUEUE_DEPTH;
  p.credit_pulse := false;
  idle_wait := 0;
  claim_wait := 0;
end;

ruleset bf: bf_input_t; cp: cp_input_t; last_read: boolean do
  rule "cycle"
    (bf = BF_LAST -> p.writer_open)
    & (bf >= 2 -> claim_exists())
    & (cp != CP_NONE -> p.steer_credits > 0 | p.credit_pulse)
    & (last_read -> p.gather = G_READ)
  ==>
  var q: part_t;
  var claim: half_t;
  var claimed: boolean;
  var started: boolean;
  var retired: boolean;
  var accepted: boolean;
  var n: position_t;
  var found: boolean;
  begin
    q := p;
    claimed := false;
    started := false;

    -- positions retired last cycle become empty
    for j: position_t do
      if p.entry[j].state = RETIRED then
        q.entry[j].state := EMPTY;
        undefine q.entry[j].rel;
        undefine q.entry[j].served;
      endif;
    endfor;

    -- writer
    if bf = BF_LAST then
      make_full(q, p.writer_half);
      q.writer_open := false;
      undefine q.writer_half;
    elsif bf >= 2 then
      for h: half_t do
        if claim_ok(h) then
          claim := h;
          claimed := true;
        endif;
      endfor;
      if p.half[claim].state = FULL then
        check_release(claim);
      endif;
      if p.writer_open then
        make_full(q, p.writer_half);
      endif;
      q.half[claim].state := FILLING;
      q.half[claim].layer := (bf - 2) / 2;
      q.half[claim].symbol := (bf - 2) % 2;
      q.half[claim].rel := 0;
      undefine q.half[claim].aged;
      if p.half[claim].state = FULL then
        undefine q.older;
      endif;
      q.writer_open := true;
      q.writer_half := claim;
    endif;

    -- half expiry
    for h: half_t do
      if expirable(h) & !(claimed & claim = h) then
        check_release(h);
        clear_half(q, h);
      endif;
    endfor;

    -- gather
    for h: half_t do
      if p.blank[h] > 0 then
        q.blank[h] := p.blank[h] - 1;
      endif;
    endfor;
    switch p.gather
    case G_IDLE:
      for h: half_t do
        if !started
           & p.serve_ok[h] & p.next_valid[h] & p.blank[h] = 0
           & (!(p.serve_ok[1 - h] & p.next_valid[1 - h] & p.blank[1 - h] = 0)
              | p.older = h) then
          assert !(claimed & claim = h) "serve_ok and the writer's claim picked one half";
          take(q, h, p.next_index[h]);
          q.gather := G_READ;
          q.gather_half := h;
          started := true;
        endif;
      endfor;
    case G_READ:
      if last_read then
        decide(q, p.gather_half);
      endif;
    case G_DECIDE:
      decide(q, p.gather_half);
    case G_TAIL:
      if p.tail > 1 then
        q.tail := p.tail - 1;
      else
        q.gather := G_IDLE;
        undefine q.gather_half;
        undefine q.tail;
      endif;
    endswitch;

    -- A descriptor without a credit is dropped at the steering and never
    -- reaches the partition, so only accepted ones are explored.
    accepted := cp != CP_NONE;

    -- retirement, lowest position first
    retired := false;
    for j: position_t do
      if !retired & retirable(j) then
        if retire_by_served(j) | retire_by_later(j) then
          for h: half_t do
            assert !owes(j, h) "entry retired with a due symbol unserved";
          endfor;
        endif;
        q.entry[j].state := RETIRED;
        undefine q.entry[j].layer;
        undefine q.entry[j].mask;
        undefine q.entry[j].aged;
        retired := true;
      endif;
    endfor;

    -- steering and allocation
    q.steer_credits := p.steer_credits + (p.credit_pulse ? 1 : 0) - (accepted ? 1 : 0);
    q.credit_pulse := retired;
    if accepted then
      found := false;
      for j: position_t do
        if !found & p.entry[j].state != VALID then
          n := j;
          found := true;
        endif;
      endfor;
      if !found then
        error "descriptor arrived at a full queue";
      endif;
      q.entry[n].state := VALID;
      q.entry[n].layer := cp_layer(cp);
      q.entry[n].rel := 0;
      q.entry[n].aged := false;
      for s: symbol_t do
        q.entry[n].mask[s] := cp_mask(cp, s);
        q.entry[n].served[s] := false;
      endfor;
      if q.entry[1 - n].state = VALID then
        q.older_entry := 1 - n;
      endif;
    endif;
    if !(q.entry[0].state = VALID & q.entry[1].state = VALID) then
      undefine q.older_entry;
    endif;

    -- registered next entry and serve_ok, from this cycle's table
    for h: half_t do
      q.next_valid[h] := pending(h);
      if pending(h) then
        q.next_index[h] := oldest_match(h);
      else
        undefine q.next_index[h];
      endif;
      q.serve_ok[h] := pending(h) & !(claimed & claim = h);
    endfor;

    -- ghost progress bounds
    if p.gather = G_IDLE & (pending(0) | pending(1)) then
      assert idle_wait < 2 "gather idle for three cycles with a pending half";
      idle_wait := idle_wait + 1;
    else
      idle_wait := 0;
    endif;
    if cp = CP_NONE & !claim_exists()
       & p.half[0].state != FREE & p.half[1].state != FREE
       & (exists h: half_t do
            p.half[h].state = FULL & !pending(h) & !busy(h)
          endexists) then
      assert claim_wait < 2 "first word held for three cycles with a reclaimable half";
      claim_wait := claim_wait + 1;
    else
      claim_wait := 0;
    endif;

    p := q;
    refresh_pending();
  end;
endruleset;

-- An entry reaches its age limit at any cycle. A half reaches it at the
-- slot boundary that puts it AGE_SLOTS behind.

ruleset j: position_t do
  rule "entry reaches its age limit"
    p.entry[j].state = VALID & !p.entry[j].aged
  ==>
  begin
    p.entry[j].aged := true;
  end;
endruleset;

-- A slot boundary, at least a cycle after anything retired. An object whose
-- slot falls AGE_SLOTS behind has reached its age limit and must be gone
-- before the next boundary. A layer-symbol
-- stays open across at most one boundary, and the reader finishes with a
-- half before the second boundary after its own slot.
rule "slot tick"
  (forall h: half_t do
     (p.half[h].state = FILLING -> p.half[h].rel >= 0)
     & ((pending(h) | busy(h)) -> p.half[h].rel >= 0)
     & (p.half[h].state = FULL -> !aged_rel(p.half[h].rel))
   endforall)
  & (forall j: position_t do
       p.entry[j].state != RETIRED
       & (p.entry[j].state = VALID -> !aged_rel(p.entry[j].rel))
     endforall)
==>
begin
  for h: half_t do
    if p.half[h].state != FREE then
      assert p.half[h].rel > REL_MIN "an object outlived the slot window";
      p.half[h].rel := p.half[h].rel - 1;
      if p.half[h].state = FULL & aged_rel(p.half[h].rel) then
        p.half[h].aged := true;
      endif;
    endif;
  endfor;
  for j: position_t do
    if p.entry[j].state = VALID then
      assert p.entry[j].rel > REL_MIN "an object outlived the slot window";
      p.entry[j].rel := p.entry[j].rel - 1;
      if aged_rel(p.entry[j].rel) then
        p.entry[j].aged := true;
      endif;
    endif;
  endfor;
end;

-- Properties

invariant "writer and reader never on one half"
  p.gather != G_IDLE
  -> p.half[p.gather_half].state = FULL
     & !(p.writer_open & p.writer_half = p.gather_half);

invariant "writer fills only its own half"
  forall h: half_t do
    p.half[h].state = FILLING -> p.writer_open & p.writer_half = h
  endforall;

invariant "credits are conserved"
  p.steer_credits
  + (p.credit_pulse ? 1 : 0)
  + (p.entry[0].state = VALID ? 1 : 0)
  + (p.entry[1].state = VALID ? 1 : 0)
  = QUEUE_DEPTH;

invariant "a decision waits at most one cycle"
  p.gather = G_DECIDE -> p.blank[p.gather_half] = 0;

invariant "serve_ok only on a full half"
  forall h: half_t do p.serve_ok[h] -> p.half[h].state = FULL endforall;
