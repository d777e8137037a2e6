-- Slot and walk messages of the node cache and walk table

-- Sizes

const
  WAY_COUNT: 3;
  WALK_COUNT: 3;
  LINE_COUNT: 3;
  LEVEL_COUNT: 2;
  WAYS_PER_WALK_LIMIT: 2;
  BAD_FILL_LIMIT: 2;
  STALE_FILL_LIMIT: 1;

type
  Way: scalarset(WAY_COUNT);
  WalkId: scalarset(WALK_COUNT);
  Line: 0..LINE_COUNT-1;
  Level: 0..LEVEL_COUNT-1;
  StopLevel: 0..LEVEL_COUNT;
  PinCount: 0..WALK_COUNT;
  Node: enum {LEAF_A, LEAF_B, UPPER};

  SlotState: enum {INVALID, PENDING, LANDED, VERIFIED, DRAINING};
  RefKind: enum {OWN, JOIN, PIN};
  WalkState: enum {FREE, LOOKUP, SETUP, WAIT, ACTIVE, ANSWER};
  Status: enum {OK, INTEGRITY};
  Outcome: enum {UNKNOWN, PASSED, FAILED};
  SetupPhase: enum {IDLE, PROBE, RESERVE};

  Content: record
    node: Node;
    good: boolean;
  end;

  Slot: record
    state: SlotState;
    node: Node;
    level: Level;
    good: boolean;
    mac_ok: boolean;
    mac_failed: boolean;
    hash_busy: boolean;
    hash_content: Content;
    pins: PinCount;
    owner: WalkId;
    parent: Way;
  end;

  Walk: record
    state: WalkState;
    line: Line;
    stop: StopLevel;
    ref: array[Level] of Way;
    kind: array[Level] of RefKind;
    status: Status;
  end;

var
  slots: array[Way] of Slot;
  fetch_out: array[Way] of Node;
  walks: array[WalkId] of Walk;
  outstanding: array[Line] of boolean;
  setup_phase: SetupPhase;
  setup_walk: WalkId;
  probe_level: Level;
  bad_fills_left: 0..BAD_FILL_LIMIT;
  stale_fills_left: 0..STALE_FILL_LIMIT;

-- Tree

function NodeOf(line: Line; level: Level): Node;
begin
  if level = 1 then
    return UPPER;
  elsif line = 2 then
    return LEAF_B;
  else
    return LEAF_A;
  end;
end;

function LevelOf(node: Node): Level;
begin
  if node = UPPER then
    return 1;
  else
    return 0;
  end;
end;

-- Set index
function SetOf(node: Node): 0..63;
var real_level: 0..7;
var index: 0..31;
begin
  if node = UPPER then
    real_level := 4;
    index := 0;
  elsif node = LEAF_B then
    real_level := 0;
    index := 16;
  else
    real_level := 0;
    index := 0;
  end;
  return (real_level % 4) * 16 + index % 16;
end;

-- Slot lookup

function Holds(node: Node): boolean;
begin
  return exists s: Way do
    slots[s].state != INVALID & !isundefined(slots[s].node) & slots[s].node = node
  end;
end;

function SlotOf(node: Node): Way;
var result: Way;
begin
  for s: Way do
    if slots[s].state != INVALID & !isundefined(slots[s].node) then
      if slots[s].node = node then
        result := s;
      end;
    end;
  end;
  return result;
end;

function Allocatable(s: Way): boolean;
begin
  return slots[s].pins = 0 & !slots[s].hash_busy
       & (slots[s].state = INVALID | slots[s].state = VERIFIED);
end;

function AllocatableCount(): 0..WAY_COUNT;
var count: 0..WAY_COUNT;
begin
  count := 0;
  for s: Way do
    if Allocatable(s) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearSlot(s: Way);
begin
  slots[s].state := INVALID;
  undefine slots[s].node;
  undefine slots[s].level;
  undefine slots[s].good;
  undefine slots[s].owner;
  undefine slots[s].parent;
  slots[s].mac_ok := false;
  slots[s].mac_failed := false;
end;

-- Chain outcome

function SlotOutcome(s: Way): Outcome;
var parent: Way;
begin
  if slots[s].state = VERIFIED then
    return PASSED;
  end;
  if slots[s].state = LANDED & slots[s].mac_failed then
    return FAILED;
  end;
  if slots[s].state = PENDING | slots[s].state = LANDED then
    if !isundefined(slots[s].parent) then
      parent := slots[s].parent;
      if slots[parent].state = LANDED & slots[parent].mac_failed then
        return FAILED;
      end;
    end;
  end;
  return UNKNOWN;
end;

function WalkFinal(w: WalkId): boolean;
begin
  return forall l: Level do
    isundefined(walks[w].ref[l]) | SlotOutcome(walks[w].ref[l]) != UNKNOWN
  end;
end;

function WalkFailed(w: WalkId): boolean;
begin
  return exists l: Level do
    !isundefined(walks[w].ref[l]) & SlotOutcome(walks[w].ref[l]) = FAILED
  end;
end;

function HighestFailure(w: WalkId): Way;
var result: Way;
var parent: Way;
begin
  for l: Level do
    if !isundefined(walks[w].ref[l]) then
      alias s: walks[w].ref[l] do
        if slots[s].state = LANDED & slots[s].mac_failed & isundefined(result) then
          result := s;
        end;
        if !isundefined(slots[s].parent) then
          parent := slots[s].parent;
          if slots[parent].state = LANDED & slots[parent].mac_failed then
            result := parent;
          end;
        end;
      end;
    end;
  end;
  return result;
end;

procedure Release(w: WalkId);
begin
  for l: Level do
    if !isundefined(walks[w].ref[l]) then
      alias s: walks[w].ref[l] do
        assert slots[s].pins > 0 "pin count underflow";
        slots[s].pins := slots[s].pins - 1;
        if walks[w].kind[l] = OWN & !isundefined(slots[s].owner) then
          if slots[s].owner = w then
            undefine slots[s].owner;
          end;
        end;
      end;
      undefine walks[w].ref[l];
      undefine walks[w].kind[l];
    end;
  end;
end;

procedure FreeWalk(w: WalkId);
begin
  walks[w].state := FREE;
  undefine walks[w].line;
  undefine walks[w].stop;
  undefine walks[w].status;
end;

procedure AbortSetupOf(w: WalkId);
begin
  if setup_phase != IDLE then
    if setup_walk = w then
      cover "walk in setup caught by a cascade" true;
      setup_phase := IDLE;
      undefine setup_walk;
      undefine probe_level;
    end;
  end;
end;

-- Failure cascade
procedure Cascade(top: Way);
var doomed: array[Way] of boolean;
var affected: 0..WALK_COUNT;
begin
  affected := 0;
  assert slots[top].good = false "a slot failed its MAC with good data";
  for s: Way do
    doomed[s] := false;
  end;
  doomed[top] := true;
  for s: Way do
    if (slots[s].state = PENDING | slots[s].state = LANDED)
       & !isundefined(slots[s].parent) then
      if slots[s].parent = top then
        doomed[s] := true;
      end;
    end;
  end;

  for w: WalkId do
    if walks[w].state != FREE then
      if exists l: Level do
           !isundefined(walks[w].ref[l]) & doomed[walks[w].ref[l]]
         end then
        walks[w].state := ANSWER;
        walks[w].status := INTEGRITY;
        AbortSetupOf(w);
        affected := affected + 1;
        if !isundefined(walks[w].ref[0]) then
          if walks[w].kind[0] = JOIN & !isundefined(slots[walks[w].ref[0]].owner) then
            if slots[walks[w].ref[0]].owner != slots[top].owner then
              cover "indirect joiner answers INTEGRITY" true;
            end;
          end;
        end;
      end;
    end;
  end;
  if affected = WALK_COUNT then
    cover "every walk answers INTEGRITY from one failure" true;
  end;

  for s: Way do
    if doomed[s] then
      switch slots[s].state
      case LANDED:
        ClearSlot(s);
      case PENDING:
        slots[s].state := DRAINING;
        undefine slots[s].owner;
        undefine slots[s].parent;
        undefine slots[s].level;
        undefine slots[s].good;
      else
        error "doomed slot in an unexpected state";
      end;
    end;
  end;
end;

-- Fill handling

procedure HandleFill(s: Way; content: Content; stale: boolean);
begin
  switch slots[s].state
  case PENDING:
    assert !stale "stale fill to a pending slot";
    assert slots[s].node = content.node "fill for another node";
    slots[s].state := LANDED;
    slots[s].good := content.good;
  case DRAINING:
    assert !stale "stale fill to a draining slot";
    cover "draining slot freed by its fill" true;
    ClearSlot(s);
  case INVALID, LANDED, VERIFIED:
    assert stale "fill for a slot that lost its fetch";
    cover "stale fill dropped" true;
  end;
end;

-- Counts for the invariants

function References(s: Way): 0..WALK_COUNT * LEVEL_COUNT;
var count: 0..WALK_COUNT * LEVEL_COUNT;
begin
  count := 0;
  for w: WalkId do
    for l: Level do
      if !isundefined(walks[w].ref[l]) then
        if walks[w].ref[l] = s then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function WalksFor(line: Line): 0..WALK_COUNT;
var count: 0..WALK_COUNT;
begin
  count := 0;
  for w: WalkId do
    if walks[w].state != FREE then
      if walks[w].line = line then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ResolvesHere(w: WalkId): boolean;
var top: Way;
begin
  if !WalkFailed(w) then
    return true;
  end;
  top := HighestFailure(w);
  if isundefined(slots[top].owner) then
    return false;
  end;
  return slots[top].owner = w;
end;

-- Start

startstate
begin
  for s: Way do
    ClearSlot(s);
    slots[s].pins := 0;
    slots[s].hash_busy := false;
    undefine slots[s].hash_content;
    undefine fetch_out[s];
  end;
  for w: WalkId do
    FreeWalk(w);
    for l: Level do
      undefine walks[w].ref[l];
      undefine walks[w].kind[l];
    end;
  end;
  for l: Line do
    outstanding[l] := false;
  end;
  setup_phase := IDLE;
  undefine setup_walk;
  undefine probe_level;
  bad_fills_left := BAD_FILL_LIMIT;
  stale_fills_left := STALE_FILL_LIMIT;
end;

-- Lookup acceptance

ruleset line: Line; w: WalkId do
  rule "accept lookup"
    !outstanding[line] & walks[w].state = FREE
  ==>
  begin
    outstanding[line] := true;
    walks[w].state := LOOKUP;
    walks[w].line := line;
  end;
end;

-- Tag compare and decision

ruleset w: WalkId do
  rule "lookup decision"
    walks[w].state = LOOKUP
    & !(Holds(NodeOf(walks[w].line, 0))
        & slots[SlotOf(NodeOf(walks[w].line, 0))].state = DRAINING)
  ==>
  var leaf: Node;
  var s: Way;
  begin
    leaf := NodeOf(walks[w].line, 0);
    if Holds(leaf) then
      s := SlotOf(leaf);
      switch slots[s].state
      case VERIFIED:
        assert slots[s].good "hit on tampered data";
        outstanding[walks[w].line] := false;
        FreeWalk(w);
      case PENDING, LANDED:
        cover "lookup joins at the leaf" true;
        walks[w].ref[0] := s;
        walks[w].kind[0] := JOIN;
        walks[w].stop := 0;
        slots[s].pins := slots[s].pins + 1;
        walks[w].state := ACTIVE;
      else
        error "lookup decision in an unexpected slot state";
      end;
    else
      walks[w].state := SETUP;
    end;
  end;
end;

-- Walk setup, one walk at a time

ruleset w: WalkId do
  rule "setup start"
    setup_phase = IDLE & walks[w].state = SETUP
  ==>
  begin
    setup_phase := PROBE;
    setup_walk := w;
    probe_level := 0;
  end;
end;

rule "setup probe"
  setup_phase = PROBE
==>
var w: WalkId;
var level: Level;
var node: Node;
var s: Way;
begin
  w := setup_walk;
  level := probe_level;
  node := NodeOf(walks[w].line, level);
  if Holds(node) then
    s := SlotOf(node);
    switch slots[s].state
    case VERIFIED:
      if level = 1 then
        cover "probe pins the verified upper node" true;
      end;
      walks[w].ref[level] := s;
      walks[w].kind[level] := PIN;
      walks[w].stop := level;
      slots[s].pins := slots[s].pins + 1;
      setup_phase := RESERVE;
    case PENDING, LANDED:
      if level = 1 then
        cover "probe joins at the upper node" true;
      end;
      walks[w].ref[level] := s;
      walks[w].kind[level] := JOIN;
      walks[w].stop := level;
      slots[s].pins := slots[s].pins + 1;
      setup_phase := RESERVE;
    case DRAINING:
      cover "probe waits on a draining node" true;
      walks[w].state := WAIT;
      setup_phase := IDLE;
      undefine setup_walk;
      undefine probe_level;
    else
      error "probe in an unexpected slot state";
    end;
  elsif level = LEVEL_COUNT - 1 then
    walks[w].stop := LEVEL_COUNT;
    setup_phase := RESERVE;
  else
    probe_level := level + 1;
  end;
end;

rule "setup reserve"
  setup_phase = RESERVE
==>
var w: WalkId;
var need: StopLevel;
var taken: array[Way] of boolean;
var chosen: Way;
var parent: Way;
var level: Level;
var set_ways: 0..LEVEL_COUNT;
begin
  w := setup_walk;
  need := walks[w].stop;
  if AllocatableCount() >= need then
    for s: Way do
      taken[s] := false;
    end;
    if walks[w].stop < LEVEL_COUNT then
      parent := walks[w].ref[walks[w].stop];
    end;
    for step: 1..LEVEL_COUNT do
      if step <= need then
        level := need - step;
        undefine chosen;
        for s: Way do
          if Allocatable(s) & !taken[s] & slots[s].state = VERIFIED then
            chosen := s;
          end;
        end;
        for s: Way do
          if Allocatable(s) & !taken[s] & slots[s].state = INVALID then
            chosen := s;
          end;
        end;
        assert !isundefined(chosen) "reservation found no way";
        assert slots[chosen].state != DRAINING "draining slot allocated";
        assert isundefined(fetch_out[chosen]) "allocated slot has a fetch out";
        assert !exists s: Way do
            slots[s].state != INVALID & slots[s].node = NodeOf(walks[w].line, level)
          end "fetch for a node that the cache holds";
        taken[chosen] := true;
        if slots[chosen].state = VERIFIED then
          cover "verified slot evicted" true;
        end;
        ClearSlot(chosen);
        slots[chosen].state := PENDING;
        slots[chosen].node := NodeOf(walks[w].line, level);
        slots[chosen].level := level;
        slots[chosen].owner := w;
        slots[chosen].pins := 1;
        if !isundefined(parent) then
          slots[chosen].parent := parent;
        end;
        fetch_out[chosen] := NodeOf(walks[w].line, level);
        walks[w].ref[level] := chosen;
        walks[w].kind[level] := OWN;
        parent := chosen;
      end;
    end;
    set_ways := 0;
    for l: Level do
      if !isundefined(walks[w].ref[l]) then
        if SetOf(slots[walks[w].ref[l]].node) = SetOf(slots[walks[w].ref[0]].node) then
          set_ways := set_ways + 1;
        end;
      end;
    end;
    assert set_ways <= WAYS_PER_WALK_LIMIT "walk needs more than two ways of a set";
    walks[w].state := ACTIVE;
  else
    cover "reservation failed" true;
    Release(w);
    undefine walks[w].stop;
    walks[w].state := SETUP;
  end;
  setup_phase := IDLE;
  undefine setup_walk;
  undefine probe_level;
end;

ruleset w: WalkId do
  rule "retry after draining"
    walks[w].state = WAIT
  ==>
  begin
    walks[w].state := SETUP;
  end;
end;

-- Memory side

ruleset s: Way; good: boolean do
  rule "fill"
    !isundefined(fetch_out[s]) & (good | bad_fills_left > 0)
  ==>
  var content: Content;
  begin
    content.node := fetch_out[s];
    content.good := good;
    if !good then
      bad_fills_left := bad_fills_left - 1;
    end;
    undefine fetch_out[s];
    HandleFill(s, content, false);
  end;
end;

ruleset s: Way; node: Node do
  rule "stale fill"
    stale_fills_left > 0 & isundefined(fetch_out[s])
    & slots[s].state != PENDING & slots[s].state != DRAINING
  ==>
  var content: Content;
  begin
    content.node := node;
    content.good := true;
    stale_fills_left := stale_fills_left - 1;
    HandleFill(s, content, true);
  end;
end;

-- Hash engines

ruleset s: Way do
  rule "hash load"
    slots[s].state = LANDED & !slots[s].hash_busy
    & !slots[s].mac_ok & !slots[s].mac_failed
    & (isundefined(slots[s].parent)
       | slots[slots[s].parent].state = LANDED
       | slots[slots[s].parent].state = VERIFIED)
  ==>
  begin
    if !isundefined(slots[s].parent) then
      assert slots[slots[s].parent].node = UPPER "parent way holds another node";
    end;
    slots[s].hash_busy := true;
    slots[s].hash_content.node := slots[s].node;
    slots[s].hash_content.good := slots[s].good;
  end;
end;

ruleset s: Way do
  rule "hash result"
    slots[s].hash_busy
  ==>
  begin
    switch slots[s].state
    case LANDED:
      assert slots[s].hash_content.node = slots[s].node
             & slots[s].hash_content.good = slots[s].good
             "hash result for other contents";
      if slots[s].hash_content.good then
        slots[s].mac_ok := true;
      else
        slots[s].mac_failed := true;
      end;
    case INVALID:
      cover "late hash result discarded" true;
    else
      error "hash result in an unexpected slot state";
    end;
    slots[s].hash_busy := false;
    undefine slots[s].hash_content;
  end;
end;

ruleset s: Way do
  rule "verify"
    slots[s].state = LANDED & slots[s].mac_ok
    & (isundefined(slots[s].parent) | slots[slots[s].parent].state = VERIFIED)
  ==>
  begin
    slots[s].state := VERIFIED;
    slots[s].mac_ok := false;
  end;
end;

-- Walk resolution

ruleset w: WalkId do
  rule "resolve"
    walks[w].state = ACTIVE & WalkFinal(w) & ResolvesHere(w)
  ==>
  begin
    if WalkFailed(w) then
      Cascade(HighestFailure(w));
      assert walks[w].state = ANSWER "owner missed by its own cascade";
    else
      walks[w].state := ANSWER;
      walks[w].status := OK;
    end;
  end;
end;

-- Response

ruleset w: WalkId do
  rule "answer"
    walks[w].state = ANSWER
  ==>
  var leaf: Way;
  begin
    assert outstanding[walks[w].line] "answer without an outstanding lookup";
    if walks[w].status = OK then
      leaf := walks[w].ref[0];
      assert slots[leaf].state = VERIFIED "replay of a leaf that is not verified";
      assert slots[leaf].node = NodeOf(walks[w].line, 0) "counter of another leaf";
      assert slots[leaf].good "counter from tampered data";
      for l: Level do
        if !isundefined(walks[w].ref[l]) then
          if walks[w].kind[l] = OWN then
            assert slots[walks[w].ref[l]].state = VERIFIED "owned slot not verified at answer";
          end;
        end;
      end;
    end;
    outstanding[walks[w].line] := false;
    Release(w);
    FreeWalk(w);
  end;
end;

-- Ownership and pins

invariant "pin count matches references"
  forall s: Way do
    slots[s].pins = References(s)
  end;

invariant "owner refers to its slot"
  forall s: Way do
    isundefined(slots[s].owner)
    | (walks[slots[s].owner].state != FREE
       & exists l: Level do
           !isundefined(walks[slots[s].owner].ref[l])
           & walks[slots[s].owner].ref[l] = s
           & walks[slots[s].owner].kind[l] = OWN
         end)
  end;

invariant "one owner a slot"
  forall w: WalkId do
    forall l: Level do
      isundefined(walks[w].kind[l]) | walks[w].kind[l] != OWN
      | (walks[w].state = ANSWER & walks[w].status = INTEGRITY)
      | (!isundefined(slots[walks[w].ref[l]].owner) & slots[walks[w].ref[l]].owner = w)
    end
  end;

invariant "live slot has an owner"
  forall s: Way do
    (slots[s].state != PENDING & slots[s].state != LANDED) | !isundefined(slots[s].owner)
  end;

-- Nodes and fetches

invariant "no node in two slots"
  forall s1: Way do
    forall s2: Way do
      s1 = s2 | slots[s1].state = INVALID | slots[s2].state = INVALID
      | slots[s1].node != slots[s2].node
    end
  end;

invariant "no node fetched twice"
  forall s1: Way do
    forall s2: Way do
      s1 = s2 | isundefined(fetch_out[s1]) | isundefined(fetch_out[s2])
      | fetch_out[s1] != fetch_out[s2]
    end
  end;

invariant "fetch out only for pending or draining"
  forall s: Way do
    isundefined(fetch_out[s]) = (slots[s].state != PENDING & slots[s].state != DRAINING)
  end;

invariant "level matches node"
  forall s: Way do
    isundefined(slots[s].level) | slots[s].level = LevelOf(slots[s].node)
  end;

invariant "parent way holds the parent"
  forall s: Way do
    (slots[s].state != PENDING & slots[s].state != LANDED) | slots[s].node = UPPER
    | (!isundefined(slots[s].parent)
       & slots[slots[s].parent].state != INVALID
       & slots[slots[s].parent].state != DRAINING
       & slots[slots[s].parent].node = UPPER)
  end;

-- Data

invariant "verified means authentic"
  forall s: Way do
    slots[s].state != VERIFIED | slots[s].good
  end;

invariant "MAC-ok only on its own contents"
  forall s: Way do
    !slots[s].mac_ok | (slots[s].state = LANDED & slots[s].good)
  end;

-- Lookups

invariant "outstanding lookup has exactly one walk"
  forall line: Line do
    WalksFor(line) = (outstanding[line] ? 1 : 0)
  end;

ruleset line: Line do
  liveness "lookup answered" !outstanding[line];
end;

liveness "draining ends" forall s: Way do slots[s].state != DRAINING end;

cover "lookup waits on a draining leaf"
  exists w: WalkId do
    walks[w].state = LOOKUP & Holds(NodeOf(walks[w].line, 0))
    & slots[SlotOf(NodeOf(walks[w].line, 0))].state = DRAINING
  end;
