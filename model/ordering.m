-- rxtl ordering rules

const
  SLOTS : 4;
  IDS : 3;

  -- 0 rules as written, 1 IDO passes any ID, 2 P waits for older NP and Cpl,
  -- 3 IDO needs every queued P hash to differ, 4 rule 5 judged by true ID,
  -- 5 NP ignores older NP, 6 issue leaves the TLP marked queued
  VARIANT : 0;

type
  slot_t : scalarset(SLOTS);
  class_t : enum { P, NP, CPL };
  id_t : 0..IDS-1;
  hash_t : 0..1;
  phase_t : enum { QUEUED, ON_WIRE };

  tlp_t : record
    phase : phase_t;
    class : class_t;
    ro : boolean;
    ido : boolean;
    id : id_t;
    older : array [slot_t] of boolean;
  end;

  header_t : record
    slot : slot_t;
    passed : array [slot_t] of boolean;
  end;

var
  tlp : array [slot_t] of tlp_t;
  wire : header_t;
  ready : array [class_t] of boolean;

-- IDs 1 and 2 stand for two IDs with equal nibble XOR
function hash(id : id_t) : hash_t;
begin
  if id = 0 then
    return 0;
  end;
  return 1;
end;

function held(s : slot_t) : boolean;
begin
  return !isundefined(tlp[s].phase);
end;

function queued(s : slot_t) : boolean;
begin
  return held(s) & tlp[s].phase = QUEUED;
end;

-- exceptions of rules 2 and 3 against one older P
function may_pass(s : slot_t; p : slot_t; by_id : boolean) : boolean;
begin
  if tlp[s].class = CPL & tlp[s].ro then
    return true;
  end;
  if !tlp[s].ido then
    return false;
  end;
  if by_id then
    return tlp[s].id != tlp[p].id;
  end;
  return hash(tlp[s].id) != hash(tlp[p].id);
end;

-- rules 1 to 3, IDs compared by hash unless by_id
function rules_allow(s : slot_t; by_id : boolean) : boolean;
begin
  for x : slot_t do
    if queued(x) & tlp[s].older[x] then
      if tlp[x].class = tlp[s].class & !(VARIANT = 5 & tlp[s].class = NP) then
        return false;
      end;
      if tlp[x].class = P & tlp[s].class != P & !may_pass(s, x, by_id) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- what the block lets leave
function block_allows(s : slot_t) : boolean;
begin
  if VARIANT = 1 & tlp[s].class != P & tlp[s].ido then
    for x : slot_t do
      if queued(x) & tlp[s].older[x] & tlp[x].class = tlp[s].class then
        return false;
      end;
    end;
    return true;
  end;

  if VARIANT = 2 & tlp[s].class = P then
    for x : slot_t do
      if queued(x) & tlp[s].older[x] & tlp[x].class != P then
        return false;
      end;
    end;
  end;

  if VARIANT = 3 & tlp[s].class != P & tlp[s].ido
     & !(tlp[s].class = CPL & tlp[s].ro) then
    for x : slot_t do
      if queued(x) & tlp[s].older[x] & tlp[x].class = P then
        for y : slot_t do
          if queued(y) & tlp[y].class = P & hash(tlp[y].id) = hash(tlp[s].id) then
            return false;
          end;
        end;
      end;
    end;
  end;

  return rules_allow(s, false);
end;

function may_issue(s : slot_t) : boolean;
begin
  return queued(s) & ready[tlp[s].class] & block_allows(s);
end;

startstate
begin
  undefine tlp;
  undefine wire;
  for c : class_t do
    ready[c] := false;
  end;
end;

-- Arrivals and ready changes wait while a header is on the wire. They commute
-- with the take, and the model is half the size without them.

-- link sends a TLP
ruleset s : slot_t; c : class_t; ro : boolean; ido : boolean; id : id_t do
  rule "arrive"
    isundefined(wire.slot) & !held(s) & (c = CPL | !ro) & (c != P | !ido)
  ==>
  begin
    tlp[s].phase := QUEUED;
    tlp[s].class := c;
    tlp[s].ro := ro;
    tlp[s].ido := ido;
    tlp[s].id := id;
    for x : slot_t do
      tlp[s].older[x] := queued(x) & x != s;
    end;
  end;
end;

-- fabric moves a ready input
ruleset c : class_t do
  rule "ready"
    isundefined(wire.slot)
  ==>
  begin
    ready[c] := !ready[c];
  end;
end;

-- block sends a header
ruleset s : slot_t do
  rule "issue"
    isundefined(wire.slot) & may_issue(s)
  ==>
  begin
    wire.slot := s;
    for x : slot_t do
      wire.passed[x] := queued(x) & tlp[s].older[x];
    end;
    if VARIANT != 6 then
      tlp[s].phase := ON_WIRE;
    end;
  end;
end;

-- fabric takes the header and checks what it passed
rule "take"
  !isundefined(wire.slot)
==>
begin
  alias s : wire.slot do
    switch tlp[s].phase
    case ON_WIRE:
      for x : slot_t do
        if wire.passed[x] then
          if tlp[x].class = tlp[s].class then
            error "rule 1: TLP passed an older TLP of its class";
          end;
          if tlp[x].class = P & tlp[s].class = NP & !may_pass(s, x, true) then
            error "rule 2: NP passed an older P";
          end;
          if tlp[x].class = P & tlp[s].class = CPL & !may_pass(s, x, true) then
            error "rule 3: Cpl passed an older P";
          end;
        end;
      end;

      for x : slot_t do
        if held(x) then
          tlp[x].older[s] := false;
        end;
      end;
      undefine tlp[s];
    else
      error "header for a TLP that is not on the wire";
    end;
  end;
  undefine wire;
end;

invariant "rule 4: P is never held back by NP or Cpl"
  forall s : slot_t do
    (queued(s) & tlp[s].class = P & rules_allow(s, false)) -> block_allows(s)
  end;

invariant "rule 5: the block can issue when a ready TLP may leave"
  isundefined(wire.slot) ->
  ((exists s : slot_t do
      queued(s) & ready[tlp[s].class] & rules_allow(s, VARIANT = 4)
    end)
   ->
   (exists s : slot_t do
      may_issue(s)
    end));
