-- Lookup pipeline and walk setup, one rule a clock cycle

-- Sizes

const
  WAY_COUNT: 3;
  WALK_COUNT: 2;
  LINE_COUNT: 4;
  LEVEL_COUNT: 2;
  FAIL_LIMIT: 2;

type
  Way: 0..WAY_COUNT-1;
  WayOrNone: 0..WAY_COUNT;
  WalkId: 0..WALK_COUNT-1;
  Line: 0..LINE_COUNT-1;
  LineOrNone: 0..LINE_COUNT;
  Level: 0..LEVEL_COUNT-1;
  StopLevel: 0..LEVEL_COUNT;
  PinCount: 0..WALK_COUNT;
  Node: enum {LEAF_A, LEAF_B, LEAF_C, UPPER};

  SlotState: enum {INVALID, PENDING, LANDED, VERIFIED, DRAINING};
  RefKind: enum {OWN, JOIN, PIN};
  WalkState: enum {FREE, RETRY_WAIT, IN_PIPE, SETUP, PROBING, ACTIVE, REPLAY_WAIT, FAILING};
  StageKind: enum {NEW, RETRY, REPLAY};
  Outcome: enum {UNKNOWN, PASSED, FAILED};
  SetupPhase: enum {IDLE, READ, DECIDE, RESERVE, DRAIN};

  -- slot flops and model node
  Slot: record
    state: SlotState;
    pins: PinCount;
    owner: WalkId;
    level: Level;
    parent: Way;
    tag_valid: boolean;
    mac_failed: boolean;
    node: Node;
  end;

  SlotArray: array[Way] of Slot;

  Walk: record
    state: WalkState;
    line: Line;
    stop: StopLevel;
    ref: array[Level] of Way;
    kind: array[Level] of RefKind;
  end;

  Stage: record
    valid: boolean;
    kind: StageKind;
    line: Line;
    walk: WalkId;
  end;

  -- L1 compare and counter
  Snapshot: record
    match: WayOrNone;
    state: SlotState;
    data: Node;
  end;

var
  slots: array[Way] of Slot;
  tag_macro: array[Way] of Node;
  data_macro: array[Way] of Node;
  tag_write: array[Way] of Node;
  fetch_out: array[Way] of Node;
  walks: array[WalkId] of Walk;
  stage0: Stage;
  stage1: Stage;
  stage2: Stage;
  snapshot2: Snapshot;
  lookup_ready: boolean;
  outstanding: array[Line] of boolean;
  setup_phase: SetupPhase;
  setup_walk: WalkId;
  setup_level: Level;
  probe: Snapshot;
  fails_left: 0..FAIL_LIMIT;

-- Tree

function NodeOf(line: Line; level: Level): Node;
begin
  if level = 1 then
    return UPPER;
  elsif line = 3 then
    return LEAF_C;
  elsif line = 2 then
    return LEAF_B;
  else
    return LEAF_A;
  end;
end;

-- Tag compare
function Compare(start: SlotArray; node: Node; skip: WayOrNone): Snapshot;
var result: Snapshot;
begin
  result.match := WAY_COUNT;
  for s: Way do
    if !isundefined(tag_macro[s]) & !start[s].tag_valid & start[s].state != INVALID then
      if tag_macro[s] = node then
        cover "tag-valid bit hides a stale tag" true;
      end;
    end;
    if !isundefined(tag_macro[s]) & start[s].tag_valid & start[s].state != INVALID then
      if tag_macro[s] = node then
        result.match := s;
        result.state := start[s].state;
        if s != skip & !isundefined(data_macro[s]) then
          result.data := data_macro[s];
        end;
      end;
    end;
  end;
  return result;
end;

function Allocatable(start: SlotArray; s: Way): boolean;
begin
  return start[s].pins = 0
       & (start[s].state = INVALID | start[s].state = VERIFIED);
end;

function FreeWalks(): 0..WALK_COUNT;
var count: 0..WALK_COUNT;
begin
  count := 0;
  for w: WalkId do
    if walks[w].state = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function NewInPipe(): 0..3;
var count: 0..3;
begin
  count := 0;
  if stage0.valid & stage0.kind = NEW then count := count + 1; end;
  if stage1.valid & stage1.kind = NEW then count := count + 1; end;
  if stage2.valid & stage2.kind = NEW then count := count + 1; end;
  return count;
end;

function WaitingForPipe(): boolean;
begin
  return exists w: WalkId do
    walks[w].state = REPLAY_WAIT | walks[w].state = RETRY_WAIT
  end;
end;

procedure ClearSlot(s: Way);
begin
  slots[s].state := INVALID;
  undefine slots[s].owner;
  undefine slots[s].level;
  undefine slots[s].parent;
  undefine slots[s].node;
  slots[s].mac_failed := false;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.line;
  undefine stage.walk;
end;

procedure FreeWalk(w: WalkId);
begin
  walks[w].state := FREE;
  undefine walks[w].line;
  undefine walks[w].stop;
  for l: Level do
    undefine walks[w].ref[l];
    undefine walks[w].kind[l];
  end;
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

procedure Answer(line: Line);
begin
  assert outstanding[line] "answer without an outstanding lookup";
  outstanding[line] := false;
end;

-- Chain outcome

function SlotOutcome(start: SlotArray; s: Way): Outcome;
var parent: Way;
begin
  if start[s].state = VERIFIED then
    return PASSED;
  end;
  if start[s].state = LANDED & start[s].mac_failed then
    return FAILED;
  end;
  if (start[s].state = PENDING | start[s].state = LANDED)
     & !isundefined(start[s].parent) then
    parent := start[s].parent;
    if start[parent].state = LANDED & start[parent].mac_failed then
      return FAILED;
    end;
  end;
  return UNKNOWN;
end;

function HighestFailure(start: SlotArray; w: WalkId): WayOrNone;
var result: WayOrNone;
var parent: Way;
begin
  result := WAY_COUNT;
  for l: Level do
    if !isundefined(walks[w].ref[l]) then
      alias s: walks[w].ref[l] do
        if start[s].state = LANDED & start[s].mac_failed & result = WAY_COUNT then
          result := s;
        end;
        if (start[s].state = PENDING | start[s].state = LANDED)
           & !isundefined(start[s].parent) then
          parent := start[s].parent;
          if start[parent].state = LANDED & start[parent].mac_failed then
            result := parent;
          end;
        end;
      end;
    end;
  end;
  return result;
end;

function WalkFinal(start: SlotArray; w: WalkId): boolean;
begin
  return forall l: Level do
    isundefined(walks[w].ref[l]) | SlotOutcome(start, walks[w].ref[l]) != UNKNOWN
  end;
end;

-- Start

startstate
begin
  for s: Way do
    ClearSlot(s);
    slots[s].pins := 0;
    slots[s].tag_valid := false;
    undefine tag_macro[s];
    undefine data_macro[s];
    undefine tag_write[s];
    undefine fetch_out[s];
  end;
  for w: WalkId do
    FreeWalk(w);
  end;
  ClearStage(stage0);
  ClearStage(stage1);
  ClearStage(stage2);
  undefine snapshot2;
  lookup_ready := true;
  for l: Line do
    outstanding[l] := false;
  end;
  setup_phase := IDLE;
  undefine setup_walk;
  undefine setup_level;
  undefine probe;
  fails_left := FAIL_LIMIT;
end;

-- One clock cycle

ruleset input_line: LineOrNone; fill: WayOrNone; result: WayOrNone; failing: boolean do
  rule "cycle"
    (input_line = LINE_COUNT | (lookup_ready & !outstanding[input_line]))
    & (fill = WAY_COUNT | !isundefined(fetch_out[fill]))
    & (result = WAY_COUNT
       | (slots[result].state = LANDED & !slots[result].mac_failed
          & (failing -> fails_left > 0)
          & (isundefined(slots[result].parent)
             | slots[slots[result].parent].state = VERIFIED
             | (failing & slots[slots[result].parent].state = LANDED))))
    & (result != WAY_COUNT | !failing)
  ==>
  var start: SlotArray;
  var walks_start: array[WalkId] of Walk;
  var state_written: array[Way] of boolean;
  var tag_port_busy: boolean;
  var next_snapshot: Snapshot;
  var next_probe: Snapshot;
  var doomed: array[Way] of boolean;
  var top: WayOrNone;
  var walk: WalkId;
  var found: boolean;
  var leaf: Node;
  var need: StopLevel;
  var count: 0..WAY_COUNT;
  var parent: Way;
  var chosen: Way;
  var taken: array[Way] of boolean;
  var level: Level;
  var next_stage0: Stage;
  var current: SlotState;
  begin
    start := slots;
    walks_start := walks;
    for s: Way do
      state_written[s] := false;
    end;

    -- L1 read of tags, slot flops and counters
    tag_port_busy := stage1.valid;
    undefine next_snapshot;
    if stage1.valid then
      next_snapshot := Compare(start, NodeOf(stage1.line, 0), fill);
      if next_snapshot.match != WAY_COUNT & next_snapshot.match = fill then
        cover "lookup skips the way being filled" true;
      end;
    end;

    -- probe read, when the tag macros are free
    undefine next_probe;
    if setup_phase = READ & !tag_port_busy then
      next_probe := Compare(start, NodeOf(walks[setup_walk].line, setup_level), WAY_COUNT);
      tag_port_busy := true;
    end;

    -- fill
    if fill != WAY_COUNT then
      switch start[fill].state
      case PENDING:
        slots[fill].state := LANDED;
        data_macro[fill] := fetch_out[fill];
      case DRAINING:
        cover "draining slot freed by its fill" true;
        ClearSlot(fill);
      else
        error "fill for a slot that lost its fetch";
      end;
      state_written[fill] := true;
      undefine fetch_out[fill];
    end;

    -- hash result and compare
    if result != WAY_COUNT then
      if failing then
        slots[result].mac_failed := true;
        fails_left := fails_left - 1;
      else
        assert !state_written[result] "two writers of one slot state";
        slots[result].state := VERIFIED;
        state_written[result] := true;
      end;
    end;

    -- walk resolution
    for w: WalkId do
      if walks_start[w].state = ACTIVE & WalkFinal(start, w) then
        top := HighestFailure(start, w);
        if top = WAY_COUNT then
          walks[w].state := REPLAY_WAIT;
        elsif !isundefined(start[top].owner) then
          if start[top].owner = w then
            for s: Way do
              doomed[s] := (s = top)
                | ((start[s].state = PENDING | start[s].state = LANDED)
                   & !isundefined(start[s].parent) & start[s].parent = top);
            end;
            for v: WalkId do
              if walks_start[v].state != FREE then
                if exists l: Level do
                     !isundefined(walks_start[v].ref[l]) & doomed[walks_start[v].ref[l]]
                   end then
                  walks[v].state := FAILING;
                end;
              end;
            end;
            -- fill and failure in one cycle
            for s: Way do
              if doomed[s] then
                if state_written[s] & start[s].state = PENDING & slots[s].state = LANDED then
                  cover "fill lands in the cycle its walk fails" true;
                  ClearSlot(s);
                else
                  assert !state_written[s] "two writers of one slot state";
                end;
                state_written[s] := true;
                switch start[s].state
                case LANDED:
                  ClearSlot(s);
                case PENDING:
                  if slots[s].state != INVALID then
                    slots[s].state := DRAINING;
                    undefine slots[s].owner;
                    undefine slots[s].parent;
                    undefine slots[s].level;
                  end;
                else
                  error "doomed slot in an unexpected state";
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    -- L2 decision
    if stage2.valid then
      leaf := NodeOf(stage2.line, 0);
      if stage2.kind = REPLAY then
        walk := stage2.walk;
        assert snapshot2.match != WAY_COUNT & snapshot2.state = VERIFIED "replay missed";
        assert !isundefined(snapshot2.data) & snapshot2.data = leaf "replay with another counter";
        Answer(stage2.line);
        Release(walk);
        FreeWalk(walk);
      elsif snapshot2.match != WAY_COUNT & snapshot2.state = VERIFIED then
        assert !isundefined(snapshot2.data) "hit on a counter that was not read";
        assert snapshot2.data = leaf "hit with another counter";
        Answer(stage2.line);
        if stage2.kind = RETRY then
          FreeWalk(stage2.walk);
        end;
      else
        if stage2.kind = RETRY then
          walk := stage2.walk;
        else
          found := false;
          for w: WalkId do
            if !found & walks[w].state = FREE then
              walk := w;
              found := true;
            end;
          end;
          assert found "miss found no free walk entry";
          walks[walk].line := stage2.line;
        end;
        -- join bypass
        undefine current;
        if snapshot2.match != WAY_COUNT then
          current := snapshot2.state;
          if current != slots[snapshot2.match].state then
            cover "L2 join bypass changes the decision" true;
            current := slots[snapshot2.match].state;
          end;
        end;
        if snapshot2.match = WAY_COUNT | current = INVALID then
          walks[walk].state := SETUP;
        elsif current = DRAINING then
          cover "lookup waits on a draining leaf" true;
          walks[walk].state := RETRY_WAIT;
        else
          cover "lookup joins at the leaf" true;
          walks[walk].ref[0] := snapshot2.match;
          walks[walk].kind[0] := JOIN;
          walks[walk].stop := 0;
          slots[snapshot2.match].pins := slots[snapshot2.match].pins + 1;
          walks[walk].state := ACTIVE;
        end;
      end;
    end;

    -- walk setup
    if setup_phase = READ | setup_phase = DECIDE | setup_phase = RESERVE then
      if walks[setup_walk].state != PROBING then
        cover "walk in setup caught by a cascade" true;
        setup_phase := IDLE;
      end;
    end;
    switch setup_phase
    case IDLE:
      found := false;
      for w: WalkId do
        if !found & walks_start[w].state = SETUP & walks[w].state = SETUP then
          walks[w].state := PROBING;
          setup_walk := w;
          found := true;
        end;
      end;
      if found then
        setup_phase := READ;
        setup_level := 0;
      else
        undefine setup_walk;
        undefine setup_level;
      end;
    case READ:
      if !isundefined(next_probe.match) then
        setup_phase := DECIDE;
      end;
    case DECIDE:
      walk := setup_walk;
      if probe.match = WAY_COUNT then
        if setup_level = LEVEL_COUNT - 1 then
          walks[walk].stop := LEVEL_COUNT;
          setup_phase := RESERVE;
        else
          setup_level := setup_level + 1;
          setup_phase := READ;
        end;
      elsif slots[probe.match].state = INVALID then
        cover "probe bypass turns a join into a miss" true;
        if setup_level = LEVEL_COUNT - 1 then
          walks[walk].stop := LEVEL_COUNT;
          setup_phase := RESERVE;
        else
          setup_level := setup_level + 1;
          setup_phase := READ;
        end;
      elsif slots[probe.match].state = DRAINING then
        cover "probe waits on a draining node" true;
        walks[walk].state := SETUP;
        setup_phase := IDLE;
        undefine setup_walk;
        undefine setup_level;
      else
        if slots[probe.match].state != probe.state then
          cover "probe bypass changes the decision" true;
        end;
        if slots[probe.match].state = VERIFIED then
          walks[walk].kind[setup_level] := PIN;
        else
          walks[walk].kind[setup_level] := JOIN;
          if setup_level = 1 then
            cover "probe joins at the upper node" true;
          end;
        end;
        walks[walk].ref[setup_level] := probe.match;
        walks[walk].stop := setup_level;
        slots[probe.match].pins := slots[probe.match].pins + 1;
        setup_phase := RESERVE;
      end;
    case RESERVE:
      walk := setup_walk;
      need := walks[walk].stop;
      count := 0;
      for s: Way do
        taken[s] := false;
        if Allocatable(start, s) then
          count := count + 1;
        end;
      end;
      if count >= need then
        undefine parent;
        if need < LEVEL_COUNT then
          parent := walks[walk].ref[need];
        end;
        for step: 1..LEVEL_COUNT do
          if step <= need then
            level := need - step;
            undefine chosen;
            for s: Way do
              if Allocatable(start, s) & !taken[s] & start[s].state = VERIFIED then
                chosen := s;
              end;
            end;
            for s: Way do
              if Allocatable(start, s) & !taken[s] & start[s].state = INVALID then
                chosen := s;
              end;
            end;
            taken[chosen] := true;
            assert !state_written[chosen] "two writers of one slot state";
            state_written[chosen] := true;
            assert isundefined(fetch_out[chosen]) "allocated slot has a fetch out";
            if start[chosen].state = VERIFIED then
              cover "verified slot evicted" true;
            end;
            assert !exists s: Way do
                start[s].state != INVALID & start[s].node = NodeOf(walks[walk].line, level)
              end "fetch for a node that the cache holds";
            ClearSlot(chosen);
            slots[chosen].state := PENDING;
            slots[chosen].tag_valid := false;
            slots[chosen].node := NodeOf(walks[walk].line, level);
            slots[chosen].level := level;
            slots[chosen].owner := walk;
            slots[chosen].pins := slots[chosen].pins + 1;
            if !isundefined(parent) then
              slots[chosen].parent := parent;
            end;
            tag_write[chosen] := NodeOf(walks[walk].line, level);
            fetch_out[chosen] := NodeOf(walks[walk].line, level);
            walks[walk].ref[level] := chosen;
            walks[walk].kind[level] := OWN;
            parent := chosen;
          end;
        end;
        walks[walk].state := ACTIVE;
        setup_phase := DRAIN;
      else
        cover "reservation failed" true;
        Release(walk);
        undefine walks[walk].stop;
        walks[walk].state := SETUP;
        setup_phase := IDLE;
        undefine setup_walk;
        undefine setup_level;
      end;
    case DRAIN:
      if !tag_port_busy then
        for s: Way do
          if !isundefined(tag_write[s]) then
            tag_macro[s] := tag_write[s];
            slots[s].tag_valid := true;
            undefine tag_write[s];
          end;
        end;
        setup_phase := IDLE;
        undefine setup_walk;
        undefine setup_level;
      end;
    end;
    if setup_phase = DECIDE & !isundefined(next_probe.match) then
      probe := next_probe;
    elsif setup_phase != DECIDE then
      undefine probe;
    end;

    -- integrity answers
    for w: WalkId do
      if walks_start[w].state = FAILING then
        Answer(walks[w].line);
        Release(w);
        FreeWalk(w);
      end;
    end;

    -- L0 entry, lookup first, then replays and retries
    ClearStage(next_stage0);
    if input_line != LINE_COUNT then
      outstanding[input_line] := true;
      next_stage0.valid := true;
      next_stage0.kind := NEW;
      next_stage0.line := input_line;
    else
      found := false;
      for w: WalkId do
        if !found & (walks_start[w].state = REPLAY_WAIT | walks_start[w].state = RETRY_WAIT)
           & walks[w].state = walks_start[w].state then
          found := true;
          next_stage0.valid := true;
          if walks[w].state = REPLAY_WAIT then
            next_stage0.kind := REPLAY;
          else
            next_stage0.kind := RETRY;
          end;
          next_stage0.line := walks[w].line;
          next_stage0.walk := w;
          walks[w].state := IN_PIPE;
        end;
      end;
    end;

    -- pipeline shift
    stage2 := stage1;
    snapshot2 := next_snapshot;
    stage1 := stage0;
    stage0 := next_stage0;

    -- lookup_ready
    lookup_ready := FreeWalks() > NewInPipe() & !WaitingForPipe();
  end;
end;

-- Ownership and pins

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

invariant "pin count matches references"
  forall s: Way do
    slots[s].pins = References(s)
  end;

invariant "one owner a slot"
  forall w: WalkId do
    forall l: Level do
      isundefined(walks[w].kind[l]) | walks[w].kind[l] != OWN | walks[w].state = FAILING
      | (!isundefined(slots[walks[w].ref[l]].owner) & slots[walks[w].ref[l]].owner = w)
    end
  end;

invariant "live slot has an owner"
  forall s: Way do
    (slots[s].state != PENDING & slots[s].state != LANDED) | !isundefined(slots[s].owner)
  end;

-- Nodes, tags and fetches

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

invariant "tag-valid means the tag macro holds the node"
  forall s: Way do
    slots[s].state = INVALID | !slots[s].tag_valid
    | (!isundefined(tag_macro[s]) & tag_macro[s] = slots[s].node)
  end;

invariant "landed or verified data is the slot's node"
  forall s: Way do
    (slots[s].state != LANDED & slots[s].state != VERIFIED)
    | (!isundefined(data_macro[s]) & data_macro[s] = slots[s].node)
  end;

-- Walk entries

invariant "a miss always finds a walk entry"
  FreeWalks() >= NewInPipe();

function WalksFor(line: Line): 0..WALK_COUNT + 3;
var count: 0..WALK_COUNT + 3;
begin
  count := 0;
  for w: WalkId do
    if walks[w].state != FREE then
      if walks[w].line = line then
        count := count + 1;
      end;
    end;
  end;
  if stage0.valid & stage0.kind = NEW then
    if stage0.line = line then count := count + 1; end;
  end;
  if stage1.valid & stage1.kind = NEW then
    if stage1.line = line then count := count + 1; end;
  end;
  if stage2.valid & stage2.kind = NEW then
    if stage2.line = line then count := count + 1; end;
  end;
  return count;
end;

invariant "outstanding lookup held exactly once"
  forall line: Line do
    WalksFor(line) = (outstanding[line] ? 1 : 0)
  end;

ruleset line: Line do
  liveness "lookup answered" !outstanding[line];
end;

cover "lookup_ready low for want of a walk entry"
  FreeWalks() <= NewInPipe() & exists line: Line do !outstanding[line] end;
