-- Slot and walk messages of the release 2.0 node cache and walk table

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
  Node: enum {LEAF_A, LEAF_B, UPPER};

  SlotState: enum {INVALID, PENDING, LANDED, VERIFIED, DRAINING};
  RefKind: enum {OWN, JOIN, PIN};
  WalkState: enum {FREE, LOOKUP, SETUP, WAIT, ACTIVE, ANSWER};
  Status: enum {OK, INTEGRITY};
  SetupPhase: enum {IDLE, PROBE, RESERVE};

  Content: record
    node: Node;
    good: boolean;
  end;

  -- owned is the slot flop, owner and inherited are kept for the checks
  Slot: record
    state: SlotState;
    node: Node;
    level: Level;
    good: boolean;
    owned: boolean;
    owner: WalkId;
    inherited: boolean;
  end;

  Hash: record
    walk: WalkId;
    level: Level;
    content: Content;
  end;

  Walk: record
    state: WalkState;
    line: Line;
    stop: StopLevel;
    ref: array[Level] of Way;
    kind: array[Level] of RefKind;
    status: Status;
    to_send: StopLevel;
    in_engine: StopLevel;
    failed_level: Level;
  end;

var
  slots: array[Way] of Slot;
  fetch_out: array[Way] of Node;
  in_flight: array[Way] of Hash;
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

-- A walk refers to its own slots and to its stop
function StopRefers(w: WalkId; s: Way): boolean;
begin
  return walks[w].state != FREE & !isundefined(walks[w].stop)
       & walks[w].stop < LEVEL_COUNT
       & !isundefined(walks[w].ref[walks[w].stop])
       & walks[w].ref[walks[w].stop] = s;
end;

function Referred(s: Way): boolean;
begin
  return exists w: WalkId do
    StopRefers(w, s)
    | exists l: Level do
        !isundefined(walks[w].ref[l]) & walks[w].kind[l] = OWN & walks[w].ref[l] = s
      end
  end;
end;

function Allocatable(s: Way): boolean;
begin
  return (slots[s].state = INVALID | slots[s].state = VERIFIED)
       & !slots[s].owned
       & !exists w: WalkId do StopRefers(w, s) end;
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
  slots[s].inherited := false;
end;

-- Stop of a walk

-- A pinned stop is never allocated, so a draining or invalid stop has failed
function StopFailed(w: WalkId): boolean;
begin
  return walks[w].stop < LEVEL_COUNT
       & (slots[walks[w].ref[walks[w].stop]].state = DRAINING
          | slots[walks[w].ref[walks[w].stop]].state = INVALID);
end;

function StopLanded(w: WalkId): boolean;
begin
  return walks[w].stop = LEVEL_COUNT
       | slots[walks[w].ref[walks[w].stop]].state = LANDED
       | slots[walks[w].ref[walks[w].stop]].state = VERIFIED;
end;

function StopVerified(w: WalkId): boolean;
begin
  return walks[w].stop = LEVEL_COUNT
       | slots[walks[w].ref[walks[w].stop]].state = VERIFIED;
end;

-- Next node to send, top level first
function ReadyToSend(w: WalkId): boolean;
begin
  return walks[w].state = ACTIVE & walks[w].to_send > 0
       & !StopFailed(w) & isundefined(walks[w].failed_level)
       & slots[walks[w].ref[walks[w].to_send - 1]].state = LANDED
       & (walks[w].to_send < walks[w].stop | StopLanded(w));
end;

function Resolvable(w: WalkId): boolean;
begin
  return walks[w].state = ACTIVE & walks[w].in_engine = 0
       & (StopFailed(w)
          | (StopVerified(w)
             & (!isundefined(walks[w].failed_level) | walks[w].to_send = 0)));
end;

procedure Release(w: WalkId);
begin
  for l: Level do
    if !isundefined(walks[w].ref[l]) then
      if walks[w].kind[l] = OWN then
        alias s: walks[w].ref[l] do
          assert slots[s].owned & slots[s].owner = w "release of a slot that the walk does not own";
          slots[s].owned := false;
          undefine slots[s].owner;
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
  undefine walks[w].to_send;
  undefine walks[w].in_engine;
  undefine walks[w].failed_level;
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

function HashesOf(w: WalkId): 0..WAY_COUNT;
var count: 0..WAY_COUNT;
begin
  count := 0;
  for s: Way do
    if !isundefined(in_flight[s].walk) then
      if in_flight[s].walk = w then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Start

startstate
begin
  for s: Way do
    ClearSlot(s);
    slots[s].owned := false;
    undefine slots[s].owner;
    undefine fetch_out[s];
    undefine in_flight[s];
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
        walks[w].to_send := 0;
        walks[w].in_engine := 0;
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
      setup_phase := RESERVE;
    case PENDING, LANDED:
      if level = 1 then
        cover "probe joins at the upper node" true;
      end;
      walks[w].ref[level] := s;
      walks[w].kind[level] := JOIN;
      walks[w].stop := level;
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
var level: Level;
var set_ways: 0..LEVEL_COUNT;
begin
  w := setup_walk;
  need := walks[w].stop;
  if walks[w].stop < LEVEL_COUNT then
    if StopFailed(w) then
      cover "stop of a walk in setup fails" true;
    end;
  end;
  if AllocatableCount() >= need then
    for s: Way do
      taken[s] := false;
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
        assert !Referred(chosen) "slot allocated while a walk refers to it";
        assert isundefined(fetch_out[chosen]) "allocated slot has a fetch out";
        assert isundefined(in_flight[chosen].walk) "allocated slot has a hash in flight";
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
        slots[chosen].owned := true;
        slots[chosen].owner := w;
        fetch_out[chosen] := NodeOf(walks[w].line, level);
        walks[w].ref[level] := chosen;
        walks[w].kind[level] := OWN;
      end;
    end;
    set_ways := 0;
    for l: Level do
      if !isundefined(walks[w].ref[l]) then
        if SetOf(NodeOf(walks[w].line, l)) = SetOf(NodeOf(walks[w].line, 0)) then
          set_ways := set_ways + 1;
        end;
      end;
    end;
    assert set_ways <= WAYS_PER_WALK_LIMIT "walk needs more than two ways of a set";
    walks[w].to_send := need;
    walks[w].in_engine := 0;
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

ruleset w: WalkId do
  rule "hash send"
    ReadyToSend(w)
  ==>
  var level: Level;
  var s: Way;
  begin
    level := walks[w].to_send - 1;
    s := walks[w].ref[level];
    assert walks[w].kind[level] = OWN "sent a node of another walk";
    assert isundefined(in_flight[s].walk) "node sent twice";
    if level + 1 < LEVEL_COUNT then
      assert slots[walks[w].ref[level + 1]].node = NodeOf(walks[w].line, level + 1)
             "parent way holds another node";
    end;
    in_flight[s].walk := w;
    in_flight[s].level := level;
    in_flight[s].content.node := slots[s].node;
    in_flight[s].content.good := slots[s].good;
    walks[w].to_send := level;
    walks[w].in_engine := walks[w].in_engine + 1;
  end;
end;

ruleset s: Way do
  rule "hash result"
    !isundefined(in_flight[s].walk)
  ==>
  var w: WalkId;
  begin
    w := in_flight[s].walk;
    assert slots[s].state = LANDED
           & slots[s].node = in_flight[s].content.node
           & slots[s].good = in_flight[s].content.good
           "hash result for other contents";
    assert walks[w].state = ACTIVE "hash result for a walk that is not active";
    if !in_flight[s].content.good then
      if isundefined(walks[w].failed_level) then
        walks[w].failed_level := in_flight[s].level;
      elsif in_flight[s].level > walks[w].failed_level then
        walks[w].failed_level := in_flight[s].level;
      end;
    end;
    walks[w].in_engine := walks[w].in_engine - 1;
    undefine in_flight[s];
  end;
end;

-- Walk resolution, own slots only

ruleset w: WalkId do
  rule "resolve"
    Resolvable(w)
  ==>
  var stop_failed: boolean;
  var good: boolean;
  var stop_slot: Way;
  var level: Level;
  begin
    stop_failed := StopFailed(w);
    if stop_failed then
      stop_slot := walks[w].ref[walks[w].stop];
      if slots[stop_slot].inherited & walks[w].stop = 0 then
        cover "indirect joiner answers INTEGRITY" true;
      end;
    end;
    for step: 1..LEVEL_COUNT do
      level := LEVEL_COUNT - step;
      if level < walks[w].stop then
        alias s: walks[w].ref[level] do
          good := !stop_failed
                  & (isundefined(walks[w].failed_level) | level > walks[w].failed_level);
          if good then
            assert slots[s].state = LANDED "a slot verified before it landed";
            if level + 1 < LEVEL_COUNT then
              assert slots[walks[w].ref[level + 1]].state = VERIFIED
                     "a slot verified below an unverified parent";
            end;
            slots[s].state := VERIFIED;
          else
            switch slots[s].state
            case LANDED:
              ClearSlot(s);
            case PENDING:
              slots[s].state := DRAINING;
              undefine slots[s].level;
              undefine slots[s].good;
            else
              error "failed slot in an unexpected state";
            end;
            slots[s].inherited := stop_failed;
          end;
        end;
      end;
    end;
    walks[w].state := ANSWER;
    if stop_failed | !isundefined(walks[w].failed_level) then
      walks[w].status := INTEGRITY;
    else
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

-- Ownership and references

invariant "owned flag matches the own references"
  forall s: Way do
    slots[s].owned = exists w: WalkId do
      exists l: Level do
        !isundefined(walks[w].ref[l]) & walks[w].kind[l] = OWN & walks[w].ref[l] = s
      end
    end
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
      | (!isundefined(slots[walks[w].ref[l]].owner) & slots[walks[w].ref[l]].owner = w)
    end
  end;

invariant "live slot is owned"
  forall s: Way do
    (slots[s].state != PENDING & slots[s].state != LANDED) | slots[s].owned
  end;

invariant "a stop keeps its node until it fails"
  forall w: WalkId do
    walks[w].state = FREE | isundefined(walks[w].stop) | walks[w].stop = LEVEL_COUNT
    | isundefined(walks[w].ref[walks[w].stop])
    | slots[walks[w].ref[walks[w].stop]].state = INVALID
    | slots[walks[w].ref[walks[w].stop]].node = NodeOf(walks[w].line, walks[w].stop)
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

-- Data and hashes

invariant "verified means authentic"
  forall s: Way do
    slots[s].state != VERIFIED | slots[s].good
  end;

invariant "hash in flight for a landed own slot of an active walk"
  forall s: Way do
    isundefined(in_flight[s].walk)
    | (slots[s].state = LANDED & walks[in_flight[s].walk].state = ACTIVE
       & !isundefined(walks[in_flight[s].walk].ref[in_flight[s].level])
       & walks[in_flight[s].walk].ref[in_flight[s].level] = s
       & walks[in_flight[s].walk].kind[in_flight[s].level] = OWN)
  end;

invariant "engine count matches the in-flight table"
  forall w: WalkId do
    walks[w].state != ACTIVE | walks[w].in_engine = HashesOf(w)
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

cover "every walk holds an INTEGRITY answer"
  forall w: WalkId do walks[w].state = ANSWER & walks[w].status = INTEGRITY end;

cover "failed walk waits for a node still in an engine"
  exists w: WalkId do
    walks[w].state = ACTIVE & walks[w].in_engine > 0
    & (StopFailed(w) | (!isundefined(walks[w].failed_level) & StopVerified(w)))
  end;
