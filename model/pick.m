-- rxtl pick and advance

const
  P_DEPTH : 2;
  Q_DEPTH : 2;
  IDS : 2;

  -- 0 design, 1 no satisfied pointer, 2 IDO ignores the hash count,
  -- 3 P issue keeps its hash count, 4 pointer check one entry late,
  -- 5 fixed priority NP, Cpl, P
  VARIANT : 0;

  -- 1 judges rule 5 against older P TLPs only
  STRICT : 0;

  P : 0;
  NP : 1;
  CPL : 2;
  NONE : 3;

type
  class_t : 0..2;
  pick_t : 0..3;
  id_t : 0..IDS-1;
  hash_t : 0..1;
  pptr_t : 0..2*P_DEPTH-1;
  pcount_t : 0..P_DEPTH;
  pslot_t : 0..P_DEPTH-1;
  qslot_t : 0..Q_DEPTH-1;
  qcount_t : 0..Q_DEPTH;

  -- NP or Cpl entry. Older is ground truth kept by the model alone: the
  -- number of P entries that arrived before this one and are still queued.
  -- Because P leaves in order, they are the first older entries of the P
  -- queue. An entry that the satisfied pointer has passed is undefined.
  entry_t : record
    id : id_t;
    ido : boolean;
    ro : boolean;
    barrier : pptr_t;
    older : pcount_t;
  end;

  -- Entry 0 is the head. Known is the satisfied pointer u counted from the
  -- head, so entries 0 to known-1 are known satisfied.
  queue_t : record
    entry : array [qslot_t] of entry_t;
    count : qcount_t;
    known : qcount_t;
  end;

var
  -- P queue, entry 0 at p_head. Barriers are kept relative to p_head, so a
  -- P issue decrements every barrier mod 2*P_DEPTH. The design's absolute
  -- pointers give the same differences, and only differences are compared.
  p_id : array [pslot_t] of id_t;
  p_count : pcount_t;
  hash_count : array [hash_t] of pcount_t;

  queue : array [NP..CPL] of queue_t;

  ready : array [class_t] of boolean;
  last : class_t;
  p_wait : 0..2;

function hash(id : id_t) : hash_t;
begin
  if id = 0 then
    return 0;
  end;
  return 1;
end;

function wrap(value : 0..4*P_DEPTH) : pptr_t;
begin
  return value % (2 * P_DEPTH);
end;

-- P entry at barrier-1 is outside the window [p_head, p_tail)
function fresh(barrier : pptr_t) : boolean;
begin
  return wrap(barrier + 2 * P_DEPTH - 1) >= p_count;
end;

function head_satisfied(c : class_t) : boolean;
begin
  if VARIANT != 1 & queue[c].known > 0 then
    return true;
  end;
  return fresh(queue[c].entry[0].barrier);
end;

function eligible(c : class_t) : boolean;
begin
  if !ready[c] then
    return false;
  end;
  if c = P then
    return p_count > 0;
  end;
  if queue[c].count = 0 then
    return false;
  end;
  alias head : queue[c].entry[0] do
    if head_satisfied(c) then
      return true;
    end;
    if c = CPL & head.ro then
      return true;
    end;
    return head.ido & (VARIANT = 2 | hash_count[hash(head.id)] = 0);
  end;
end;

function next_class(c : class_t) : class_t;
begin
  if c = CPL then
    return P;
  end;
  return c + 1;
end;

-- round robin from the class after the last pick
function choose() : pick_t;
var
  c : class_t;
begin
  c := last;
  if VARIANT = 5 then
    c := P;
  end;
  for i : 1..3 do
    c := next_class(c);
    if eligible(c) then
      return c;
    end;
  end;
  return NONE;
end;

function older_of(c : class_t) : pcount_t;
begin
  if queue[c].known > 0 then
    return 0;
  end;
  return queue[c].entry[0].older;
end;

-- rules 2 and 3 for the head, with IDs compared by hash. Without STRICT the
-- IDO exception also needs every younger P to differ, as the design does.
function may_leave(c : class_t) : boolean;
var
  older : pcount_t;
begin
  if c = P then
    return p_count > 0;
  end;
  if queue[c].count = 0 then
    return false;
  end;
  older := older_of(c);
  alias head : queue[c].entry[0] do
    if older = 0 | (c = CPL & head.ro) then
      return true;
    end;
    if !head.ido then
      return false;
    end;
    for i : pslot_t do
      if (i < older | (STRICT = 0 & i < p_count))
         & hash(p_id[i]) = hash(head.id) then
        return false;
      end;
    end;
    return true;
  end;
end;

function queued_with_hash(h : hash_t) : pcount_t;
var
  total : pcount_t;
begin
  total := 0;
  for i : pslot_t do
    if i < p_count & hash(p_id[i]) = h then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure check_passed(c : class_t);
var
  older : pcount_t;
begin
  older := older_of(c);
  alias head : queue[c].entry[0] do
    for i : pslot_t do
      if i < older then
        if !(c = CPL & head.ro) & !(head.ido & p_id[i] != head.id) then
          if c = NP then
            error "rule 2: NP passed an older P";
          else
            error "rule 3: Cpl passed an older P";
          end;
        end;
      end;
    end;
  end;
end;

procedure issue_p();
begin
  if VARIANT != 3 then
    hash_count[hash(p_id[0])] := hash_count[hash(p_id[0])] - 1;
  end;

  for i : pslot_t do
    if i + 1 < p_count then
      p_id[i] := p_id[i + 1];
    end;
  end;
  undefine p_id[p_count - 1];
  p_count := p_count - 1;

  for c : NP..CPL do
    for j : qslot_t do
      if j < queue[c].count then
        alias e : queue[c].entry[j] do
          if !isundefined(e.barrier) then
            e.barrier := wrap(e.barrier + 2 * P_DEPTH - 1);
          end;
          if !isundefined(e.older) & e.older > 0 then
            e.older := e.older - 1;
          end;
        end;
      end;
    end;
  end;
end;

procedure pop(c : class_t);
begin
  for j : qslot_t do
    if j + 1 < queue[c].count then
      queue[c].entry[j] := queue[c].entry[j + 1];
    end;
  end;
  undefine queue[c].entry[queue[c].count - 1];
  queue[c].count := queue[c].count - 1;
end;

startstate
begin
  undefine p_id;
  p_count := 0;
  for h : hash_t do
    hash_count[h] := 0;
  end;
  for c : NP..CPL do
    undefine queue[c].entry;
    queue[c].count := 0;
    queue[c].known := 0;
  end;
  for c : class_t do
    ready[c] := false;
  end;
  last := CPL;
  p_wait := 0;
end;

-- One core_clk edge: pick, ordering test, ready test and pointer update
-- from the registers of this cycle. The arrival rules that follow are the
-- results written at the same edge, seen by the next pick.
ruleset ready_p : boolean; ready_np : boolean; ready_cpl : boolean do
  rule "clock"
    true
  ==>
  var
    pick : pick_t;
    advance : array [NP..CPL] of boolean;
  begin
    pick := choose();

    -- count cycles an eligible P waits
    if eligible(P) & pick != P then
      if p_wait = 2 then
        error "rule 4: P held back by NP or Cpl";
      end;
      p_wait := p_wait + 1;
    else
      p_wait := 0;
    end;

    -- check the entry at the satisfied pointer
    for c : NP..CPL do
      advance[c] := false;
      if VARIANT != 1 & queue[c].known < queue[c].count then
        alias e : queue[c].entry[queue[c].known] do
          if fresh(e.barrier) | (VARIANT = 4 & e.barrier >= p_count) then
            if e.older != 0 then
              error "satisfied pointer passes an unsatisfied entry";
            end;
            advance[c] := true;
          end;
        end;
      end;
    end;

    -- issue
    if pick = P then
      issue_p();
    elsif pick != NONE then
      check_passed(pick);
      pop(pick);
    end;
    if pick != NONE then
      last := pick;
    end;

    -- move the satisfied pointers and drop what they passed
    for c : NP..CPL do
      if advance[c] & pick = c then
        if queue[c].known > 0 then
          undefine queue[c].entry[queue[c].known - 1];
        end;
      elsif advance[c] then
        undefine queue[c].entry[queue[c].known];
        queue[c].known := queue[c].known + 1;
      elsif pick = c & queue[c].known > 0 then
        queue[c].known := queue[c].known - 1;
      end;
    end;

    ready[P] := ready_p;
    ready[NP] := ready_np;
    ready[CPL] := ready_cpl;
  end;
end;

-- Results of the receive path, in slot order. Arrivals per cycle are
-- limited by queue space only, which covers the four of the design. A Cpl
-- with RO and IDO behaves as RO alone and is left out.
ruleset id : id_t do
  rule "P arrives"
    p_count < P_DEPTH
  ==>
  begin
    hash_count[hash(id)] := hash_count[hash(id)] + 1;
    p_id[p_count] := id;
    p_count := p_count + 1;
  end;
end;

ruleset c : NP..CPL; id : id_t; ido : boolean; ro : boolean do
  rule "NP or Cpl arrives"
    queue[c].count < Q_DEPTH & (c = CPL | !ro) & !(ro & ido)
  ==>
  begin
    alias e : queue[c].entry[queue[c].count] do
      e.id := id;
      e.ido := ido;
      e.ro := ro;
      e.barrier := p_count;
      e.older := p_count;
    end;
    queue[c].count := queue[c].count + 1;
  end;
end;

invariant "hash counts match the P queue"
  forall h : hash_t do
    hash_count[h] = queued_with_hash(h)
  end;

invariant "rule 5: a ready TLP that may leave is picked"
  (exists c : class_t do ready[c] & may_leave(c) end) -> choose() != NONE;
