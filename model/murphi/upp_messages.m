-- Descriptor queue, credits, ping-pong ownership, replay and retirement of
-- one partition as messages between its actors. Time moves in whole slots
-- (rule "slot tick"), and every slot number is held relative to the newest
-- slot that the beamformer has reached, so that states repeat from slot to
-- slot. The visible 4-bit slot number of an object is its relative slot mod
-- SLOT_MOD, and a match is stale when the visible numbers agree but the
-- relative ones do not. An age is the number of slots that an object's
-- slot lies behind the newest one (AGE_SLOTS, 0 never ages).

const
  QUEUE_DEPTH: 2;
  LINK_DEPTH: 1;
  SLOT_MOD: 16;
  LATER_MAX: 7;
  AGE_SLOTS: 2;
  REL_MIN: -16;
  REL_MAX: 1;
  LAYER_LAG: 0;

type
  layer_t: scalarset(2);
  symbol_t: scalarset(2);
  half_t: 0..1;
  rel_t: REL_MIN..REL_MAX;
  wide_rel_t: REL_MIN - SLOT_MOD..REL_MAX;
  position_t: 0..QUEUE_DEPTH - 1;
  count_t: 0..QUEUE_DEPTH;
  link_count_t: 0..LINK_DEPTH;
  link_position_t: 0..LINK_DEPTH - 1;
  distance_t: 0..SLOT_MOD - 1;
  pause_t: 1..SLOT_MOD;
  symbol_set_t: array[symbol_t] of boolean;

  half_state_t: enum { FREE, FILLING, FULL };

  half_rec_t: record
    state: half_state_t;
    layer: layer_t;
    symbol: symbol_t;
    rel: rel_t;
  end;

  desc_t: record
    bad: boolean;
    layer: layer_t;
    rel: rel_t;
    mask: symbol_set_t;
  end;

  -- due: symbols whose data was in a full half while the entry was queued
  entry_t: record
    valid: boolean;
    layer: layer_t;
    rel: rel_t;
    mask: symbol_set_t;
    served: symbol_set_t;
    due: symbol_set_t;
  end;

  bf_kind_t: enum { BF_NONE, BF_FIRST, BF_LAST };

  bf_msg_t: record
    kind: bf_kind_t;
    layer: layer_t;
    symbol: symbol_t;
    rel: rel_t;
  end;

  eg_kind_t: enum { EG_SOP, EG_SECTION, EG_EOP };

var
  -- beamformer
  bf_msg: bf_msg_t;
  bf_open: boolean;
  bf_entered: array[layer_t] of boolean;

  -- C-plane steering and the link to the queue
  steer_credits: count_t;
  link: array[link_position_t] of desc_t;
  link_count: link_count_t;
  credits_returning: count_t;

  -- grid ownership
  half: array[half_t] of half_rec_t;
  older: half_t;
  writer_open: boolean;
  writer_half: half_t;

  -- descriptor queue, oldest in position 0
  queue: array[position_t] of entry_t;

  -- reader and egress
  reader_busy: boolean;
  reader_half: half_t;
  eg_in_message: boolean;
  eg_header: half_rec_t;

-- Slot arithmetic

function slot_distance(from_rel: rel_t; to_rel: rel_t): distance_t;
begin
  return ((to_rel - from_rel) % SLOT_MOD + SLOT_MOD) % SLOT_MOD;
end;

function same_slot(a: rel_t; b: rel_t): boolean;
begin
  return slot_distance(a, b) = 0;
end;

-- Queue and half predicates

function queue_count(): count_t;
var n: count_t;
begin
  n := 0;
  for i: position_t do
    if queue[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function matches(i: position_t; h: half_t): boolean;
begin
  return queue[i].valid
       & half[h].state != FREE
       & queue[i].layer = half[h].layer
       & same_slot(queue[i].rel, half[h].rel)
       & queue[i].mask[half[h].symbol]
       & !queue[i].served[half[h].symbol];
end;

function pending(h: half_t): boolean;
begin
  return half[h].state = FULL
       & exists i: position_t do matches(i, h) endexists;
end;

function busy(h: half_t): boolean;
begin
  return reader_busy & reader_half = h;
end;

function finished_later(i: position_t; h: half_t): boolean;
var d: distance_t;
begin
  if half[h].state != FULL | pending(h) then
    return false;
  endif;
  d := slot_distance(queue[i].rel, half[h].rel);
  return (half[h].layer = queue[i].layer & d >= 1 & d <= LATER_MAX)
       | (d >= 2 & d <= LATER_MAX);
end;

function retire_by_served(i: position_t): boolean;
begin
  return forall s: symbol_t do queue[i].mask[s] -> queue[i].served[s] endforall;
end;

function retire_by_later(i: position_t): boolean;
begin
  return (exists h: half_t do finished_later(i, h) endexists)
       & !(exists h: half_t do matches(i, h) endexists);
end;

function aged(r: wide_rel_t): boolean;
begin
  return AGE_SLOTS != 0 & r <= -AGE_SLOTS;
end;

function retire_by_age(i: position_t): boolean;
begin
  return aged(queue[i].rel);
end;

function expirable(h: half_t): boolean;
begin
  return half[h].state = FULL & aged(half[h].rel) & !pending(h) & !busy(h);
end;

function full_count(): 0..2;
var n: 0..2;
begin
  n := 0;
  for h: half_t do
    if half[h].state = FULL then n := n + 1; endif;
  endfor;
  return n;
end;

-- State changes shared by several actors

procedure clear_half(h: half_t);
begin
  half[h].state := FREE;
  undefine half[h].layer;
  undefine half[h].symbol;
  undefine half[h].rel;
end;

procedure clear_entry(i: position_t);
begin
  queue[i].valid := false;
  undefine queue[i].layer;
  undefine queue[i].rel;
  undefine queue[i].mask;
  undefine queue[i].served;
  undefine queue[i].due;
end;

-- A half is given up only when no queued entry still owes a symbol to it.
procedure check_release(h: half_t);
begin
  for i: position_t do
    if queue[i].valid
       & queue[i].layer = half[h].layer
       & queue[i].rel = half[h].rel
       & queue[i].due[half[h].symbol] then
      assert queue[i].served[half[h].symbol] "half released before its data was served";
    endif;
  endfor;
end;

procedure release_half(h: half_t);
begin
  check_release(h);
  clear_half(h);
  undefine older;
end;

procedure make_full(h: half_t);
begin
  assert half[h].state = FILLING "end of a layer-symbol on a half that is not filling";
  half[h].state := FULL;
  if half[1 - h].state = FULL then
    older := 1 - h;
  endif;
  for i: position_t do
    if queue[i].valid
       & queue[i].layer = half[h].layer
       & queue[i].rel = half[h].rel
       & queue[i].mask[half[h].symbol] then
      queue[i].due[half[h].symbol] := true;
    endif;
  endfor;
end;

procedure shift_rel(var r: rel_t; k: pause_t);
begin
  assert r - k >= REL_MIN "an object outlived the slot window";
  r := r - k;
end;

startstate "reset"
begin
  undefine bf_msg;
  bf_msg.kind := BF_NONE;
  bf_open := false;
  for l: layer_t do
    bf_entered[l] := true;
  endfor;

  steer_credits := QUEUE_DEPTH;
  undefine link;
  link_count := 0;
  credits_returning := 0;

  for h: half_t do
    undefine half[h];
    half[h].state := FREE;
  endfor;
  undefine older;
  writer_open := false;
  undefine writer_half;

  for i: position_t do
    undefine queue[i];
    queue[i].valid := false;
  endfor;

  reader_busy := false;
  undefine reader_half;
  eg_in_message := false;
  undefine eg_header;
end;

-- Beamformer

-- A layer may run one slot behind the leading layer, never more.
ruleset l: layer_t do
  rule "beamformer layer enters the slot"
    !bf_entered[l]
  ==>
  begin
    bf_entered[l] := true;
  end;
endruleset;

ruleset l: layer_t; s: symbol_t do
  rule "beamformer sends a first word"
    bf_msg.kind = BF_NONE
  ==>
  begin
    bf_msg.kind := BF_FIRST;
    bf_msg.layer := l;
    bf_msg.symbol := s;
    bf_msg.rel := bf_entered[l] ? 0 : -1;
    bf_open := true;
  end;
endruleset;

rule "beamformer sends a last word"
  bf_msg.kind = BF_NONE & bf_open
==>
begin
  bf_msg.kind := BF_LAST;
  bf_open := false;
end;

-- Writer and grid ownership

-- Accepting a first word ends an open layer-symbol and claims a half. The
-- candidates are taken from the state before the end, so the half that is
-- ended is never the one claimed.
ruleset h: half_t do
  rule "writer claims a half"
    bf_msg.kind = BF_FIRST
    & (half[h].state = FREE
         & (h = 0 | half[0].state != FREE)
       | half[0].state != FREE & half[1].state != FREE
         & half[h].state = FULL & !busy(h) & !pending(h)
         & (full_count() = 1
            | older = h
            | busy(1 - h) | pending(1 - h)))
  ==>
  begin
    if half[h].state = FULL then
      release_half(h);
    endif;
    if writer_open then
      make_full(writer_half);
    endif;
    assert !busy(h) "writer claims a half that the reader uses";
    half[h].state := FILLING;
    half[h].layer := bf_msg.layer;
    half[h].symbol := bf_msg.symbol;
    half[h].rel := bf_msg.rel;
    writer_open := true;
    writer_half := h;
    undefine bf_msg;
    bf_msg.kind := BF_NONE;
  end;
endruleset;

rule "writer takes a last word"
  bf_msg.kind = BF_LAST
==>
begin
  if !writer_open then
    error "last word with no open layer-symbol";
  endif;
  make_full(writer_half);
  writer_open := false;
  undefine writer_half;
  undefine bf_msg;
  bf_msg.kind := BF_NONE;
end;

ruleset h: half_t do
  rule "half expires"
    expirable(h)
  ==>
  begin
    release_half(h);
  end;
endruleset;

-- C-plane steering

procedure steer(bad: boolean; l: layer_t; r: rel_t; s: symbol_t; both: boolean);
begin
  if steer_credits = 0 then
    -- dropped and flagged on cp_drop
  else
    steer_credits := steer_credits - 1;
    link[link_count].bad := bad;
    if bad then
      undefine link[link_count].layer;
      undefine link[link_count].rel;
      undefine link[link_count].mask;
    else
      link[link_count].layer := l;
      link[link_count].rel := r;
      for t: symbol_t do
        link[link_count].mask[t] := both | t = s;
      endfor;
    endif;
    link_count := link_count + 1;
  endif;
end;

ruleset l: layer_t; s: symbol_t; both: boolean; r: -1..1 do
  rule "C-plane sends a descriptor"
    link_count < LINK_DEPTH
  ==>
  begin
    steer(false, l, r, s, both);
  end;
endruleset;

-- Discarded on arrival, for example a PRB count of zero
ruleset l: layer_t; s: symbol_t do
  rule "C-plane sends a malformed descriptor"
    link_count < LINK_DEPTH
  ==>
  begin
    steer(true, l, 0, s, false);
  end;
endruleset;

rule "steering takes a credit back"
  credits_returning > 0
==>
begin
  if steer_credits = QUEUE_DEPTH then
    error "credit returned with every credit at home";
  endif;
  credits_returning := credits_returning - 1;
  steer_credits := steer_credits + 1;
end;

-- Descriptor queue

rule "queue takes a descriptor"
  link_count > 0
==>
var n: count_t;
begin
  n := queue_count();
  if link[0].bad then
    assert credits_returning < QUEUE_DEPTH "credit return overflow";
    credits_returning := credits_returning + 1;
  elsif n = QUEUE_DEPTH then
    error "descriptor arrived at a full queue";
  else
    queue[n].valid := true;
    queue[n].layer := link[0].layer;
    queue[n].rel := link[0].rel;
    queue[n].mask := link[0].mask;
    for s: symbol_t do
      queue[n].served[s] := false;
      queue[n].due[s] := false;
    endfor;
    for h: half_t do
      if half[h].state = FULL
         & half[h].layer = queue[n].layer
         & half[h].rel = queue[n].rel
         & queue[n].mask[half[h].symbol] then
        queue[n].due[half[h].symbol] := true;
      endif;
    endfor;
  endif;
  for i: link_position_t do
    if i + 1 < link_count then
      link[i] := link[i + 1];
    endif;
  endfor;
  link_count := link_count - 1;
  undefine link[link_count];
end;

ruleset i: position_t do
  rule "queue retires an entry"
    queue[i].valid
    & (retire_by_served(i) | retire_by_later(i) | retire_by_age(i))
  ==>
  begin
    for s: symbol_t do
      if queue[i].due[s] then
        assert queue[i].served[s] "entry retired with a due symbol unserved";
      endif;
    endfor;
    for j: position_t do
      if j >= i & j + 1 < QUEUE_DEPTH then
        queue[j] := queue[j + 1];
      endif;
    endfor;
    clear_entry(QUEUE_DEPTH - 1);
    assert credits_returning < QUEUE_DEPTH "credit return overflow";
    credits_returning := credits_returning + 1;
  end;
endruleset;

-- Egress

-- The reader hands each message word to egress at once, because the egress
-- buffer does not change what the queue and the halves see.
procedure egress(kind: eg_kind_t; h: half_t; i: position_t);
begin
  switch kind
  case EG_SOP:
    if eg_in_message then error "start of message inside a message"; endif;
    eg_in_message := true;
    eg_header := half[h];
  case EG_SECTION:
    if !eg_in_message then error "section outside a message"; endif;
  case EG_EOP:
    if !eg_in_message then error "end of message outside a message"; endif;
    eg_in_message := false;
    undefine eg_header;
  endswitch;
  if kind != EG_EOP then
    if queue[i].layer != eg_header.layer
       | !queue[i].mask[eg_header.symbol] then
      error "section under the wrong message header";
    endif;
    if queue[i].rel != eg_header.rel then
      error "stale match: descriptor served with data of another slot";
    endif;
  endif;
end;

-- Reader

function oldest_match(h: half_t): position_t;
begin
  for i: position_t do
    if matches(i, h) then
      return i;
    endif;
  endfor;
  error "reader found no entry to take";
end;

ruleset h: half_t do
  rule "reader starts a message"
    !reader_busy
    & pending(h)
    & (!pending(1 - h) | older = h)
  ==>
  var i: position_t;
  begin
    reader_busy := true;
    reader_half := h;
    i := oldest_match(h);
    egress(EG_SOP, h, i);
    queue[i].served[half[h].symbol] := true;
  end;
endruleset;

rule "reader serves the next section"
  reader_busy & pending(reader_half)
==>
var i: position_t;
begin
  i := oldest_match(reader_half);
  egress(EG_SECTION, reader_half, i);
  queue[i].served[half[reader_half].symbol] := true;
end;

rule "reader ends the message"
  reader_busy & !pending(reader_half)
==>
begin
  egress(EG_EOP, reader_half, 0);
  reader_busy := false;
  undefine reader_half;
end;

-- Time

-- A slot boundary, or a pause of k slots with no traffic. An entry or idle
-- half at the age limit must be gone before time moves on. A layer-symbol
-- stays open across at most one boundary, and the reader serves a pending
-- half before the second boundary after its own slot. A descriptor spends
-- a few cycles on the link, never a slot boundary.
ruleset k: pause_t do
  rule "slot tick"
    (k = 1 | k = SLOT_MOD)
    & (forall l: layer_t do bf_entered[l] endforall)
    & (forall h: half_t do
         (half[h].state = FILLING -> half[h].rel >= -LAYER_LAG)
         & ((pending(h) | busy(h)) -> half[h].rel >= -LAYER_LAG)
         & (half[h].state = FULL & !pending(h) & !busy(h)
              -> !aged(half[h].rel - k + 1))
       endforall)
    & (forall i: position_t do
         queue[i].valid -> !aged(queue[i].rel - k + 1)
       endforall)
    & (bf_msg.kind = BF_FIRST -> bf_msg.rel >= -LAYER_LAG)
    & link_count = 0
    & (k = 1
       | !bf_open & bf_msg.kind = BF_NONE & !reader_busy
         & !pending(0) & !pending(1))
  ==>
  begin
    for l: layer_t do bf_entered[l] := LAYER_LAG = 0; endfor;
    if bf_msg.kind = BF_FIRST then
      shift_rel(bf_msg.rel, k);
    endif;
    for h: half_t do
      if half[h].state != FREE then
        shift_rel(half[h].rel, k);
      endif;
    endfor;
    for i: position_t do
      if queue[i].valid then
        shift_rel(queue[i].rel, k);
      endif;
    endfor;
    if eg_in_message then
      shift_rel(eg_header.rel, k);
    endif;
  end;
endruleset;

-- Properties

invariant "writer and reader never on one half"
  !(writer_open & reader_busy & writer_half = reader_half);

invariant "reader uses only a full half"
  reader_busy -> half[reader_half].state = FULL;

invariant "writer fills only its own half"
  forall h: half_t do
    half[h].state = FILLING -> writer_open & writer_half = h
  endforall;

invariant "credits are conserved"
  steer_credits + link_count + queue_count() + credits_returning = QUEUE_DEPTH;

invariant "queue holds its entries in the lowest positions"
  forall i: position_t do
    i > 0 & queue[i].valid -> queue[i - 1].valid
  endforall;

invariant "oldest first within a layer-symbol"
  forall h: half_t do forall i: position_t do forall j: position_t do
    i < j & matches(i, h) & queue[j].valid & half[h].state = FULL
      & queue[j].layer = half[h].layer & same_slot(queue[j].rel, half[h].rel)
      -> !queue[j].served[half[h].symbol] | !queue[j].mask[half[h].symbol]
  endforall endforall endforall;

invariant "egress is framed"
  eg_in_message = reader_busy;

liveness "every credit comes home"
  steer_credits = QUEUE_DEPTH & !reader_busy;
