-- rxtl pick and advance

const
  P_DEPTH : 2;
  NP_DEPTH : 3;
  CPL_DEPTH : 1;
  -- runs per class
  Q_DEPTH : 2;
  IDS : 2;

  -- 0 design, 1 no satisfied pointer, 2 IDO ignores the hash count,
  -- 3 P issue keeps its hash count, 4 pointer check one run late,
  -- 5 fixed priority NP, Cpl, P, 6 merge without raising the barrier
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
  qslot_t : 0..NP_DEPTH-1;
  qcount_t : 0..NP_DEPTH;
  rslot_t : 0..Q_DEPTH-1;
  rcount_t : 0..Q_DEPTH;

  -- NP or Cpl entry. Older is ground truth kept by the model alone: the
  -- number of P entries that arrived before this one and are still queued.
  -- Because P leaves in order, they are the first older entries of the P
  -- queue.
  entry_t : record
    id : id_t;
    ido : boolean;
    ro : boolean;
    older : pcount_t;
  end;

  -- Run of entries with one barrier. Bound is ground truth for rule 5: the
  -- queued P entries older than the entry that set the barrier, so it
  -- counts the P entries that a merge adds. A satisfied run drops its
  -- barrier.
  run_t : record
    barrier : pptr_t;
    bound : pcount_t;
    size : 1..NP_DEPTH;
    sat : boolean;
  end;

  -- Entry 0 and run 0 are the heads. Check is the satisfied pointer
  -- counted from run 0, so runs 0 to check-1 are satisfied. Same tells
  -- that no P arrived since the barrier of the last run was set. Lapsed
  -- records a run that retired at this edge (1 unsatisfied, 2 satisfied),
  -- because the design still counts its slot and can still join it.
  queue_t : record
    entry : array [qslot_t] of entry_t;
    count : qcount_t;
    run : array [rslot_t] of run_t;
    runs : rcount_t;
    check : rcount_t;
    same : boolean;
    lapsed : 0..2;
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

function depth(c : class_t) : qcount_t;
begin
  if c = CPL then
    return CPL_DEPTH;
  end;
  return NP_DEPTH;
end;

-- P entry at barrier-1 is outside the window [p_head, p_tail)
function fresh(barrier : pptr_t) : boolean;
begin
  return wrap(barrier + 2 * P_DEPTH - 1) >= p_count;
end;

function head_satisfied(c : class_t) : boolean;
begin
  alias head : queue[c].run[0] do
    if VARIANT != 1 & head.sat then
      return true;
    end;
    return fresh(head.barrier);
  end;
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

-- rules 2 and 3 for the head, with IDs compared by hash and the older P
-- entries that merges add. Without STRICT the IDO exception also needs
-- every younger P to differ, as the design does.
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
  older := queue[c].run[0].bound;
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

function run_total(c : class_t) : 0..Q_DEPTH*NP_DEPTH;
var
  total : 0..Q_DEPTH*NP_DEPTH;
begin
  total := 0;
  for r : rslot_t do
    if r < queue[c].runs then
      total := total + queue[c].run[r].size;
    end;
  end;
  return total;
end;

-- rules 2 and 3 against the true older P entries of the head
procedure check_passed(c : class_t);
begin
  alias head : queue[c].entry[0] do
    for i : pslot_t do
      if i < head.older then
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
      if j < queue[c].count & queue[c].entry[j].older > 0 then
        queue[c].entry[j].older := queue[c].entry[j].older - 1;
      end;
    end;
    for r : rslot_t do
      if r < queue[c].runs then
        alias run : queue[c].run[r] do
          if !isundefined(run.barrier) then
            run.barrier := wrap(run.barrier + 2 * P_DEPTH - 1);
          end;
          if run.bound > 0 then
            run.bound := run.bound - 1;
          end;
        end;
      end;
    end;
  end;
end;

-- pop the head entry and retire its run when it was the last one
procedure pop(c : class_t);
begin
  alias q : queue[c] do
    for j : qslot_t do
      if j + 1 < q.count then
        q.entry[j] := q.entry[j + 1];
      end;
    end;
    undefine q.entry[q.count - 1];
    q.count := q.count - 1;

    if q.run[0].size > 1 then
      q.run[0].size := q.run[0].size - 1;
    else
      if q.run[0].sat then
        q.lapsed := 2;
      else
        q.lapsed := 1;
      end;
      for r : rslot_t do
        if r + 1 < q.runs then
          q.run[r] := q.run[r + 1];
        end;
      end;
      undefine q.run[q.runs - 1];
      q.runs := q.runs - 1;
      if q.check > 0 then
        q.check := q.check - 1;
      end;
    end;
  end;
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
    undefine queue[c].run;
    queue[c].runs := 0;
    queue[c].check := 0;
    queue[c].same := false;
    queue[c].lapsed := 0;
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

    -- check the run at the satisfied pointer
    for c : NP..CPL do
      queue[c].lapsed := 0;
      advance[c] := false;
      if VARIANT != 1 & queue[c].check < queue[c].runs then
        alias run : queue[c].run[queue[c].check] do
          if fresh(run.barrier) | (VARIANT = 4 & run.barrier >= p_count) then
            if run.bound != 0 then
              error "satisfied pointer passes an unsatisfied run";
            end;
            advance[c] := true;
          end;
        end;
      end;
    end;

    -- issue, and drop the test of a run that retired at the pointer
    if pick = P then
      issue_p();
    elsif pick != NONE then
      check_passed(pick);
      if queue[pick].run[0].size = 1 & queue[pick].check = 0 then
        advance[pick] := false;
      end;
      pop(pick);
    end;
    if pick != NONE then
      last := pick;
    end;

    -- latch the satisfied bits
    for c : NP..CPL do
      if advance[c] then
        alias run : queue[c].run[queue[c].check] do
          run.sat := true;
          undefine run.barrier;
        end;
        queue[c].check := queue[c].check + 1;
      end;
    end;

    ready[P] := ready_p;
    ready[NP] := ready_np;
    ready[CPL] := ready_cpl;
  end;
end;

-- Results of the receive path, in slot order. Arrivals per cycle are
-- limited by queue space only, which covers the four of the design. A Cpl
-- with RO and IDO behaves as RO alone and is left out. The ID of an NP or
-- Cpl without IDO is never compared, so it is fixed at 0.
ruleset id : id_t do
  rule "P arrives"
    p_count < P_DEPTH
  ==>
  begin
    hash_count[hash(id)] := hash_count[hash(id)] + 1;
    p_id[p_count] := id;
    p_count := p_count + 1;
    for c : NP..CPL do
      queue[c].same := false;
    end;
  end;
end;

-- An entry joins the last run when no P arrived since its barrier was set,
-- and a run that retired at this edge still counts as the last run. When
-- the table was full at the start of the cycle, the entry joins the last
-- run and raises its barrier.
ruleset c : NP..CPL; id : id_t; ido : boolean; ro : boolean do
  rule "NP or Cpl arrives"
    queue[c].count < depth(c) & (c = CPL | !ro) & !(ro & ido) & (ido | id = 0)
  ==>
  begin
    alias q : queue[c] do
      alias e : q.entry[q.count] do
        e.id := id;
        e.ido := ido;
        e.ro := ro;
        e.older := p_count;
      end;
      q.count := q.count + 1;

      if q.runs = 0 & q.lapsed != 0 & q.same then
        q.run[0].bound := p_count;
        q.run[0].size := 1;
        if q.lapsed = 2 then
          q.run[0].sat := true;
          q.check := 1;
        else
          q.run[0].barrier := p_count;
          q.run[0].sat := false;
        end;
        q.runs := 1;
        q.lapsed := 0;
      elsif q.runs > 0 & q.same then
        q.run[q.runs - 1].size := q.run[q.runs - 1].size + 1;
      elsif q.runs + (q.lapsed != 0 ? 1 : 0) = Q_DEPTH then
        alias run : q.run[q.runs - 1] do
          run.size := run.size + 1;
          run.bound := p_count;
          if VARIANT != 6 then
            run.barrier := p_count;
            run.sat := false;
            if q.check = q.runs then
              q.check := q.runs - 1;
            end;
          end;
        end;
      else
        alias run : q.run[q.runs] do
          run.barrier := p_count;
          run.bound := p_count;
          run.size := 1;
          run.sat := false;
        end;
        q.runs := q.runs + 1;
      end;
      q.same := true;
    end;
  end;
end;

invariant "hash counts match the P queue"
  forall h : hash_t do
    hash_count[h] = queued_with_hash(h)
  end;

invariant "run sizes match the queue"
  forall c : NP..CPL do
    queue[c].count = run_total(c)
  end;

invariant "rule 5: a ready TLP that may leave is picked"
  (exists c : class_t do ready[c] & may_leave(c) end) -> choose() != NONE;
