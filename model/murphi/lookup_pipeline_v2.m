-- Lookup pipeline, walk setup and slot protocol of release 2.0, one rule a clock cycle

-- Sizes

const
  WAY_COUNT: 3;
  WALK_COUNT: 2;
  LINE_COUNT: 4;
  LEVEL_COUNT: 2;
  TAMPER_LIMIT: 2;
  OTHER_SET_LIMIT: 0;
  LAND_HOLD: 2;

  -- Tag word written after the reservation when its macro is busy, as in 1.1.
  -- Two walks cannot keep L1 busy long enough for this to fail, so it is
  -- checked with OTHER_SET_LIMIT 3 and TAMPER_LIMIT 0.
  TAG_WRITE_TRAILS: false;

type
  Way: 0..WAY_COUNT-1;
  WayOrNone: 0..WAY_COUNT;
  WalkId: 0..WALK_COUNT-1;
  Line: 0..LINE_COUNT-1;
  -- a line, LINE_COUNT for no lookup, LINE_COUNT+1 for a lookup of another set
  Source: 0..LINE_COUNT+1;
  Level: 0..LEVEL_COUNT-1;
  LevelCount: 0..LEVEL_COUNT;
  QueueIndex: 0..WAY_COUNT-1;
  QueueCount: 0..WAY_COUNT;
  ChainPointer: 0..LEVEL_COUNT+1;
  Node: enum {LEAF_A, LEAF_B, LEAF_C, UPPER};

  SlotState: enum {INVALID, PENDING, LANDED, VERIFIED, DRAINING};
  FetchState: enum {QUEUED, LEFT, OUT};
  Phase: enum {FREE, QUEUED_WALK, WAITING, SETUP, ACTIVE, RESOLVING, REPLAY,
               IN_PIPE, RELEASE, RELEASING};
  StageKind: enum {LOOKUP, OTHER_SET, REPLAY_OK, REPLAY_ERROR};
  SetupPhase: enum {SETUP_IDLE, PROBE, RESERVE, DRAIN};
  ChainPhase: enum {CHAIN_IDLE, RESOLVE, RELEASE_CHAIN};

  Content: record
    node: Node;
    good: boolean;
  end;

  TagWord: record
    node: Node;
    owner: WalkId;
  end;

  -- slot flops, and the node held (model only)
  Slot: record
    state: SlotState;
    owned: boolean;
    node: Node;
  end;

  Hash: record
    walk: WalkId;
    level: Level;
    content: Content;
  end;

  Walk: record
    phase: Phase;
    line: Line;
    count: LevelCount;
    way: array[Level] of Way;
    stop_is_slot: boolean;
    stop_slot: Way;
    stop_landed: boolean;
    stop_verified: boolean;
    stop_failed: boolean;
    landed: array[Level] of boolean;
    to_send: LevelCount;
    in_engine: LevelCount;
    failed_level: Level;
    ok: boolean;
  end;

  Stage: record
    valid: boolean;
    kind: StageKind;
    line: Line;
    walk: WalkId;
  end;

  -- L1 tag compare and counter read
  Snapshot: record
    match: Way;
    data: Content;
  end;

  LandRead: record
    valid: boolean;
    slot: Way;
    word: TagWord;
  end;

  ResolveEvent: record
    valid: boolean;
    slot: Way;
    verified: boolean;
  end;

  SlotArray: array[Way] of Slot;
  WalkArray: array[WalkId] of Walk;

var
  slots: SlotArray;
  tag_macro: array[Way] of TagWord;
  tag_write: array[Way] of TagWord;
  data_macro: array[Way] of Content;
  fetch: array[Way] of FetchState;
  in_flight: array[Way] of Hash;
  walks: WalkArray;
  land_queue: array[QueueIndex] of Way;
  land_count: QueueCount;
  land_read: LandRead;
  resolve_event: ResolveEvent;
  freed: boolean;
  hold: boolean;
  stage0: Stage;
  stage1: Stage;
  stage2: Stage;
  snapshot2: Snapshot;
  lookup_ready: boolean;
  other_ready: boolean;
  outstanding: array[Line] of boolean;
  alloc_last: WalkId;
  setup_phase: SetupPhase;
  setup_walk: WalkId;
  issue_level: LevelCount;
  read_level: Level;
  read_mask: array[Way] of boolean;
  reserve_level: LevelCount;
  chain_phase: ChainPhase;
  chain_walk: WalkId;
  chain_pointer: ChainPointer;
  tampers_left: 0..TAMPER_LIMIT;
  other_sets_left: 0..OTHER_SET_LIMIT;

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

function LevelOf(node: Node): Level;
begin
  if node = UPPER then
    return 1;
  else
    return 0;
  end;
end;

-- Walk order

-- Entries are searched from the one after the last allocated, oldest first
function WalkInOrder(position: WalkId): WalkId;
begin
  return (alloc_last + 1 + position) % WALK_COUNT;
end;

function Tracking(phase: Phase): boolean;
begin
  return phase = SETUP | phase = ACTIVE;
end;

-- Own level l of walk w still holds its slot
function HoldsOwn(w: WalkId; l: Level): boolean;
begin
  switch walks[w].phase
  case FREE, QUEUED_WALK, WAITING:
    return false;
  case SETUP:
    if setup_phase = RESERVE & setup_walk = w then
      return l < reserve_level;
    elsif setup_phase = DRAIN & setup_walk = w then
      return l < walks[w].count;
    else
      return false;
    end;
  case RELEASING:
    return l < walks[w].count & l < chain_pointer;
  else
    return l < walks[w].count;
  end;
end;

function HoldsStop(w: WalkId; s: Way): boolean;
begin
  return walks[w].phase != FREE & !isundefined(walks[w].stop_is_slot)
       & walks[w].stop_is_slot & walks[w].stop_slot = s;
end;

function Referred(s: Way): boolean;
begin
  return exists w: WalkId do
    HoldsStop(w, s)
    | exists l: Level do HoldsOwn(w, l) & walks[w].way[l] = s end
  end;
end;

-- Allocation rule of the node cache and walk table
function Allocatable(start: SlotArray; stops: WalkArray; s: Way): boolean;
begin
  return (start[s].state = INVALID | start[s].state = VERIFIED)
       & !start[s].owned
       & !exists w: WalkId do
           stops[w].phase != FREE & !isundefined(stops[w].stop_is_slot)
           & stops[w].stop_is_slot & stops[w].stop_slot = s
         end;
end;

function ReadyLevel(w: Walk): boolean;
begin
  return w.phase = ACTIVE & w.to_send > 0 & !w.stop_failed & isundefined(w.failed_level)
       & w.landed[w.to_send - 1]
       & (w.to_send < w.count | !w.stop_is_slot | w.stop_landed | w.stop_verified);
end;

function Resolvable(w: Walk): boolean;
begin
  return w.phase = ACTIVE & w.in_engine = 0
       & (w.stop_failed
          | ((!w.stop_is_slot | w.stop_verified)
             & (!isundefined(w.failed_level) | w.to_send = 0)));
end;

function FreeWalks(): 0..WALK_COUNT;
var count: 0..WALK_COUNT;
begin
  count := 0;
  for w: WalkId do
    if walks[w].phase = FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function NewInPipe(): 0..3;
var count: 0..3;
begin
  count := 0;
  if stage0.valid & stage0.kind = LOOKUP then count := count + 1; end;
  if stage1.valid & stage1.kind = LOOKUP then count := count + 1; end;
  if stage2.valid & stage2.kind = LOOKUP then count := count + 1; end;
  return count;
end;

function ReplayWaiting(): boolean;
begin
  return exists w: WalkId do walks[w].phase = REPLAY end;
end;

-- Updates

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.line;
  undefine stage.walk;
end;

procedure ClearPlan(w: WalkId);
var line: Line;
begin
  line := walks[w].line;
  undefine walks[w];
  walks[w].line := line;
end;

procedure StartPlan(w: WalkId);
begin
  ClearPlan(w);
  walks[w].phase := SETUP;
  walks[w].count := 0;
  walks[w].stop_is_slot := false;
  walks[w].stop_landed := false;
  walks[w].stop_verified := false;
  walks[w].stop_failed := false;
  for l: Level do
    walks[w].landed[l] := false;
  end;
  walks[w].to_send := 0;
  walks[w].in_engine := 0;
end;

-- Progress of a resolved walk is no longer read
procedure KeepOutcome(w: WalkId);
begin
  undefine walks[w].stop_landed;
  undefine walks[w].stop_verified;
  undefine walks[w].stop_failed;
  undefine walks[w].landed;
  undefine walks[w].to_send;
  undefine walks[w].in_engine;
  undefine walks[w].failed_level;
end;

procedure FreeWalk(w: WalkId);
begin
  undefine walks[w];
  walks[w].phase := FREE;
end;

procedure Answer(line: Line);
begin
  assert outstanding[line] "answer without an outstanding lookup";
  outstanding[line] := false;
end;

procedure RemoveLanding(s: Way);
var index: QueueCount;
begin
  index := 0;
  for i: QueueIndex do
    if i < land_count then
      if land_queue[i] != s then
        land_queue[index] := land_queue[i];
        index := index + 1;
      end;
    end;
  end;
  for i: QueueIndex do
    if i >= index then
      undefine land_queue[i];
    end;
  end;
  land_count := index;
end;

function Queued(s: Way): boolean;
begin
  return exists i: QueueIndex do i < land_count & land_queue[i] = s end;
end;

-- The model drops the tag word, or its owner, once nothing can read it
procedure ForgetTag(s: Way; whole: boolean);
begin
  assert !Queued(s) "tag word forgotten while a land entry can read it";
  if whole then
    undefine tag_macro[s];
  else
    undefine tag_macro[s].owner;
  end;
end;

procedure PushLanding(s: Way);
begin
  assert land_count < WAY_COUNT "land queue overflow";
  land_queue[land_count] := s;
  land_count := land_count + 1;
end;

-- Start

startstate
begin
  for s: Way do
    slots[s].state := INVALID;
    slots[s].owned := false;
    undefine slots[s].node;
    undefine tag_macro[s];
    undefine tag_write[s];
    undefine data_macro[s];
    undefine fetch[s];
    undefine in_flight[s];
  end;
  for w: WalkId do
    FreeWalk(w);
  end;
  undefine land_queue;
  land_count := 0;
  undefine land_read;
  land_read.valid := false;
  undefine resolve_event;
  resolve_event.valid := false;
  freed := false;
  hold := false;
  ClearStage(stage0);
  ClearStage(stage1);
  ClearStage(stage2);
  undefine snapshot2;
  lookup_ready := true;
  if OTHER_SET_LIMIT > 0 then
    other_ready := true;
  else
    undefine other_ready;
  end;
  for l: Line do
    outstanding[l] := false;
  end;
  alloc_last := WALK_COUNT - 1;
  setup_phase := SETUP_IDLE;
  undefine setup_walk;
  undefine issue_level;
  undefine read_level;
  undefine read_mask;
  undefine reserve_level;
  chain_phase := CHAIN_IDLE;
  undefine chain_walk;
  undefine chain_pointer;
  tampers_left := TAMPER_LIMIT;
  other_sets_left := OTHER_SET_LIMIT;
end;

-- One clock cycle

ruleset source: Source; fill: WayOrNone; tampered: boolean; result: WayOrNone do
  rule "cycle"
    (source = LINE_COUNT
     | (source = LINE_COUNT + 1 & other_sets_left > 0 & other_ready)
     | (source < LINE_COUNT & lookup_ready & !outstanding[source]))
    & (fill = WAY_COUNT | (!isundefined(fetch[fill]) & fetch[fill] != QUEUED))
    & (!tampered | (fill != WAY_COUNT & tampers_left > 0))
    & (result = WAY_COUNT | !isundefined(in_flight[result].walk))
  ==>
  var start: SlotArray;
  var walks_start: WalkArray;
  var land_count_start: QueueCount;
  var l1_busy: boolean;
  var macro_busy: array[Way] of boolean;
  var next_land_read: LandRead;
  var next_event: ResolveEvent;
  var next_freed: boolean;
  var refused: boolean;
  var probe_now: boolean;
  var next_read_level: Level;
  var next_mask: array[Way] of boolean;
  var fail_slot: WayOrNone;
  var grant: WalkId;
  var granted: boolean;
  var chain_start: boolean;
  var sent: boolean;
  var setup_start: SetupPhase;
  var found: boolean;
  var walk: WalkId;
  var candidate: WalkId;
  var level: Level;
  var slot: Way;
  var parent: Way;
  var verify: boolean;
  var match: WayOrNone;
  var chosen: WayOrNone;
  var node: Node;
  var word: TagWord;
  var next_snapshot: Snapshot;
  var next_stage0: Stage;
  var tag_written: boolean;
  begin
    start := slots;
    walks_start := walks;
    land_count_start := land_count;
    setup_start := setup_phase;
    next_freed := false;
    refused := false;
    undefine next_event;
    next_event.valid := false;

    -- Tag macros: L1, then the land queue, probes, reservations
    l1_busy := stage1.valid & stage1.kind != REPLAY_ERROR;
    for s: Way do
      macro_busy[s] := l1_busy;
    end;

    undefine next_land_read;
    next_land_read.valid := false;
    if land_count > 0 then
      if l1_busy then
        if stage1.kind = LOOKUP | stage1.kind = OTHER_SET then
          cover "land event delayed in the queue by a lookup" true;
        end;
      else
        slot := land_queue[0];
        next_land_read.valid := true;
        next_land_read.slot := slot;
        next_land_read.word := tag_macro[slot];
        macro_busy[slot] := true;
        RemoveLanding(slot);
      end;
    end;

    probe_now := false;
    undefine next_read_level;
    undefine next_mask;
    if setup_phase = PROBE & issue_level < LEVEL_COUNT then
      if l1_busy | next_land_read.valid then
        refused := true;
      else
        probe_now := true;
        next_read_level := issue_level;
        node := NodeOf(walks[setup_walk].line, issue_level);
        for s: Way do
          next_mask[s] := !isundefined(tag_macro[s].node) & tag_macro[s].node = node;
        end;
        issue_level := issue_level + 1;
      end;
    end;

    -- Replay grant, which also takes the walk macro read port
    granted := false;
    if source = LINE_COUNT & land_count_start < LAND_HOLD then
      for position: WalkId do
        if !granted & walks_start[WalkInOrder(position)].phase = REPLAY then
          grant := WalkInOrder(position);
          granted := true;
        end;
      end;
    end;

    -- Resolution and release sequencer
    fail_slot := WAY_COUNT;
    chain_start := false;
    switch chain_phase
    case RESOLVE:
      walk := chain_walk;
      if chain_pointer > 0 then
        level := chain_pointer - 1;
        slot := walks_start[walk].way[level];
        verify := !walks_start[walk].stop_failed
                  & (isundefined(walks_start[walk].failed_level)
                     | level > walks_start[walk].failed_level);
        next_event.valid := true;
        next_event.slot := slot;
        next_event.verified := verify;
        if verify then
          assert start[slot].state = LANDED "a slot verified before it landed";
          if level + 1 < walks_start[walk].count then
            parent := walks_start[walk].way[level + 1];
          elsif walks_start[walk].stop_is_slot then
            parent := walks_start[walk].stop_slot;
          else
            undefine parent;
          end;
          if !isundefined(parent) then
            assert start[parent].state = VERIFIED "a slot verified below an unverified parent";
          end;
          slots[slot].state := VERIFIED;
        else
          fail_slot := slot;
        end;
        chain_pointer := chain_pointer - 1;
      else
        walks[walk].phase := REPLAY;
        walks[walk].ok := !walks_start[walk].stop_failed
                          & isundefined(walks_start[walk].failed_level);
        KeepOutcome(walk);
        chain_phase := CHAIN_IDLE;
        undefine chain_walk;
        undefine chain_pointer;
      end;
    case RELEASE_CHAIN:
      walk := chain_walk;
      if chain_pointer = walks_start[walk].count + 1 then
        if walks_start[walk].stop_is_slot then
          next_freed := true;
        end;
        walks[walk].stop_is_slot := false;
        undefine walks[walk].stop_slot;
        chain_pointer := chain_pointer - 1;
      elsif chain_pointer > 0 then
        slot := walks_start[walk].way[chain_pointer - 1];
        assert start[slot].owned "release of a slot that is not owned";
        slots[slot].owned := false;
        ForgetTag(slot, false);
        next_freed := true;
        chain_pointer := chain_pointer - 1;
      else
        FreeWalk(walk);
        chain_phase := CHAIN_IDLE;
        undefine chain_walk;
        undefine chain_pointer;
      end;
    case CHAIN_IDLE:
      if !granted then
        found := false;
        for position: WalkId do
          candidate := WalkInOrder(position);
          if !found & walks_start[candidate].phase = RELEASE then
            walk := candidate;
            found := true;
          end;
        end;
        if found then
          walks[walk].phase := RELEASING;
          chain_phase := RELEASE_CHAIN;
          chain_pointer := walks_start[walk].count + 1;
        else
          for position: WalkId do
            candidate := WalkInOrder(position);
            if !found & Resolvable(walks_start[candidate]) then
              walk := candidate;
              found := true;
            end;
          end;
          if found then
            walks[walk].phase := RESOLVING;
            chain_phase := RESOLVE;
            chain_pointer := walks_start[walk].count;
          end;
        end;
        if found then
          chain_start := true;
          chain_walk := walk;
        end;
      end;
    end;

    -- A failed slot leaves the land queue
    if fail_slot != WAY_COUNT then
      for i: QueueIndex do
        if i < land_count then
          if land_queue[i] = fail_slot then
            cover "land entry removed by a failing resolution" true;
          end;
        end;
      end;
      RemoveLanding(fail_slot);
    end;

    -- Fill check and write
    if fill != WAY_COUNT then
      switch start[fill].state
      case PENDING:
        if fetch[fill] = LEFT then
          cover "fill in the cycle after its fetch leaves" true;
        end;
        slots[fill].state := LANDED;
        data_macro[fill].node := start[fill].node;
        data_macro[fill].good := !tampered;
        if tampered then
          tampers_left := tampers_left - 1;
        end;
        PushLanding(fill);
        for w: WalkId do
          if Tracking(walks_start[w].phase) & walks_start[w].stop_is_slot then
            if walks_start[w].stop_slot = fill then
              walks[w].stop_landed := true;
            end;
          end;
        end;
      case DRAINING:
        cover "draining slot freed by its fill" true;
        slots[fill].state := INVALID;
        undefine slots[fill].node;
        ForgetTag(fill, true);
        next_freed := true;
      else
        error "fill for a slot that lost its fetch";
      end;
      undefine fetch[fill];
    end;

    -- Failed slot
    if fail_slot != WAY_COUNT then
      slot := fail_slot;
      switch start[slot].state
      case LANDED:
        slots[slot].state := INVALID;
        undefine slots[slot].node;
        undefine data_macro[slot];
        ForgetTag(slot, true);
      case PENDING:
        if fill = slot then
          -- as draining it would wait for a fill that has come
          cover "fill lands in the cycle its walk fails" true;
          slots[slot].state := INVALID;
          undefine slots[slot].node;
          undefine data_macro[slot];
        else
          slots[slot].state := DRAINING;
        end;
      else
        error "failed slot in an unexpected state";
      end;
    end;

    -- Engine result, found by slot in the in-flight table
    if result != WAY_COUNT then
      walk := in_flight[result].walk;
      level := in_flight[result].level;
      assert start[result].state = LANDED
             & data_macro[result].node = in_flight[result].content.node
             & data_macro[result].good = in_flight[result].content.good
             "MAC result for other contents";
      assert walks_start[walk].phase = ACTIVE "MAC result for a walk that is not active";
      walks[walk].in_engine := walks[walk].in_engine - 1;
      if !in_flight[result].content.good then
        if isundefined(walks[walk].failed_level) then
          walks[walk].failed_level := level;
        elsif level > walks[walk].failed_level then
          walks[walk].failed_level := level;
        end;
      end;
      undefine in_flight[result];
    end;

    -- Land event, from the tag word read in the last cycle
    if land_read.valid & !isundefined(land_read.word.owner) then
      walk := land_read.word.owner;
      level := LevelOf(land_read.word.node);
      if Tracking(walks_start[walk].phase) then
        assert HoldsOwn(walk, level) & walks_start[walk].way[level] = land_read.slot
               "land event for a slot that the walk does not own";
        walks[walk].landed[level] := true;
      end;
    end;

    -- Resolution event to the walks stopped at that slot
    if resolve_event.valid then
      for w: WalkId do
        if Tracking(walks_start[w].phase) & walks_start[w].stop_is_slot then
          if walks_start[w].stop_slot = resolve_event.slot then
            if resolve_event.verified then
              walks[w].stop_landed := true;
              walks[w].stop_verified := true;
            else
              walks[w].stop_failed := true;
            end;
          end;
        end;
      end;
    end;

    -- Candidate stage, oldest walk with a ready node, top level first
    sent := false;
    if !granted & !chain_start then
      for position: WalkId do
        candidate := WalkInOrder(position);
        if !sent & ReadyLevel(walks_start[candidate]) then
          walk := candidate;
          sent := true;
        end;
      end;
      if sent then
        level := walks_start[walk].to_send - 1;
        slot := walks_start[walk].way[level];
        assert start[slot].state = LANDED "node sent before it landed";
        if level + 1 < walks_start[walk].count then
          parent := walks_start[walk].way[level + 1];
        elsif walks_start[walk].stop_is_slot then
          parent := walks_start[walk].stop_slot;
        else
          undefine parent;
        end;
        if !isundefined(parent) then
          assert start[parent].state != PENDING & start[parent].state != DRAINING
                 "node sent before its parent counter landed";
        end;
        assert isundefined(in_flight[slot].walk) "node sent twice";
        in_flight[slot].walk := walk;
        in_flight[slot].level := level;
        in_flight[slot].content := data_macro[slot];
        walks[walk].to_send := level;
        walks[walk].in_engine := walks[walk].in_engine + 1;
      end;
    end;
    for w: WalkId do
      if walks_start[w].phase = ACTIVE & walks_start[w].in_engine > 0
         & (walks_start[w].stop_failed
            | (!isundefined(walks_start[w].failed_level)
               & (!walks_start[w].stop_is_slot | walks_start[w].stop_verified))) then
        cover "failed walk waits for a node still in an engine" true;
      end;
    end;

    -- Fetches leave one cycle after their reservation
    for s: Way do
      if !isundefined(fetch[s]) then
        if fetch[s] = QUEUED then
          fetch[s] := LEFT;
        elsif fetch[s] = LEFT then
          fetch[s] := OUT;
        end;
      end;
    end;

    -- Probe decision, on the tags read in the last cycle and the flops of this one
    if setup_phase = PROBE & !isundefined(read_level) then
      walk := setup_walk;
      level := read_level;
      match := WAY_COUNT;
      for s: Way do
        if read_mask[s] & start[s].state != INVALID
           & isundefined(tag_write[s].node)
           & !(level = 1 & walks[walk].count = 1 & walks[walk].way[0] = s) then
          match := s;
        end;
      end;
      if match != WAY_COUNT then
        if start[match].state = DRAINING then
          cover "probe waits on a draining node" true;
          ClearPlan(walk);
          walks[walk].phase := WAITING;
          setup_phase := SETUP_IDLE;
        elsif fail_slot = match then
          cover "stop pin dropped by a resolution in the decision cycle" true;
          ClearPlan(walk);
          walks[walk].phase := QUEUED_WALK;
          setup_phase := SETUP_IDLE;
        else
          if level = 1 & start[match].state != VERIFIED then
            cover "probe joins at the upper node" true;
          end;
          if level = 1 & start[match].state = VERIFIED then
            cover "probe pins the verified upper node" true;
          end;
          if level = 0 & start[match].state != VERIFIED then
            cover "probe joins at the leaf" true;
          end;
          walks[walk].stop_is_slot := true;
          walks[walk].stop_slot := match;
          -- The fill checked in this cycle compares against the stop registers
          -- before this load, so the copy takes it here or the mirror misses it.
          walks[walk].stop_landed := start[match].state = LANDED | start[match].state = VERIFIED
                                     | (fill = match & start[match].state = PENDING);
          walks[walk].stop_verified := start[match].state = VERIFIED;
          walks[walk].count := level;
          walks[walk].to_send := level;
          if level = 0 then
            walks[walk].phase := ACTIVE;
            setup_phase := SETUP_IDLE;
          else
            setup_phase := RESERVE;
            reserve_level := 0;
          end;
        end;
      else
        chosen := WAY_COUNT;
        for s: Way do
          if chosen = WAY_COUNT & Allocatable(start, walks_start, s)
             & start[s].state = INVALID
             & !(level = 1 & walks[walk].way[0] = s) then
            chosen := s;
          end;
        end;
        for s: Way do
          if chosen = WAY_COUNT & Allocatable(start, walks_start, s)
             & !(level = 1 & walks[walk].way[0] = s) then
            chosen := s;
          end;
        end;
        if chosen = WAY_COUNT then
          cover "probe finds no free way" true;
          ClearPlan(walk);
          walks[walk].phase := WAITING;
          setup_phase := SETUP_IDLE;
        else
          walks[walk].way[level] := chosen;
          walks[walk].count := level + 1;
          if level = LEVEL_COUNT - 1 then
            walks[walk].to_send := LEVEL_COUNT;
            setup_phase := RESERVE;
            reserve_level := 0;
          end;
        end;
      end;
      if setup_phase != PROBE then
        probe_now := false;
        undefine issue_level;
        undefine next_read_level;
        undefine next_mask;
      end;
    end;

    -- Reservation, one level a cycle from level 0
    if setup_start = RESERVE & setup_phase = RESERVE then
      walk := setup_walk;
      level := reserve_level;
      slot := walks[walk].way[level];
      if macro_busy[slot] & !TAG_WRITE_TRAILS then
        refused := true;
      else
        node := NodeOf(walks[walk].line, level);
        assert start[slot].state != DRAINING "draining slot allocated";
        assert !Referred(slot) "slot allocated while a walk refers to it";
        assert Allocatable(start, walks_start, slot) "slot allocated against the rule";
        assert isundefined(fetch[slot]) "allocated slot has a fetch out";
        assert !exists s: Way do
            start[s].state != INVALID & start[s].node = node
          end "fetch for a node that the cache holds";
        if start[slot].state = VERIFIED then
          cover "verified slot evicted" true;
        end;
        slots[slot].state := PENDING;
        slots[slot].owned := true;
        slots[slot].node := node;
        undefine data_macro[slot];
        fetch[slot] := QUEUED;
        word.node := node;
        word.owner := walk;
        if TAG_WRITE_TRAILS then
          tag_write[slot] := word;
        else
          tag_macro[slot] := word;
          macro_busy[slot] := true;
        end;
        reserve_level := reserve_level + 1;
        if reserve_level = walks[walk].count then
          if TAG_WRITE_TRAILS then
            setup_phase := DRAIN;
          else
            walks[walk].phase := ACTIVE;
            setup_phase := SETUP_IDLE;
          end;
          undefine reserve_level;
        end;
      end;
    end;

    -- Trailing tag writes, one a cycle in reservation order
    if TAG_WRITE_TRAILS & (setup_start = RESERVE | setup_start = DRAIN) then
      walk := setup_walk;
      tag_written := false;
      for l: Level do
        if !tag_written & l < walks[walk].count then
          slot := walks[walk].way[l];
          if !isundefined(tag_write[slot].node) then
            tag_written := true;
            if macro_busy[slot] | probe_now then
              refused := true;
            else
              tag_macro[slot] := tag_write[slot];
              undefine tag_write[slot];
              macro_busy[slot] := true;
            end;
          end;
        end;
      end;
      if setup_phase = DRAIN & !exists s: Way do !isundefined(tag_write[s].node) end then
        walks[walk].phase := ACTIVE;
        setup_phase := SETUP_IDLE;
      end;
    end;

    if setup_phase = SETUP_IDLE then
      undefine setup_walk;
      undefine issue_level;
      undefine reserve_level;
    end;

    -- Setup pick, when the walk macro read port is free
    if setup_start = SETUP_IDLE & !granted & !chain_start & !sent then
      for w: WalkId do
        if setup_phase = SETUP_IDLE & walks_start[w].phase = QUEUED_WALK
           & walks[w].phase = QUEUED_WALK then
          StartPlan(w);
          setup_walk := w;
          setup_phase := PROBE;
          issue_level := 0;
        end;
      end;
    end;

    -- Waiting walks wake on a slot freed in the last cycle
    if freed then
      for w: WalkId do
        if walks_start[w].phase = WAITING & walks[w].phase = WAITING then
          walks[w].phase := QUEUED_WALK;
        end;
      end;
    end;

    -- L1 tag compare and counter read
    undefine next_snapshot;
    if stage1.valid & (stage1.kind = LOOKUP | stage1.kind = REPLAY_OK) then
      node := NodeOf(stage1.line, 0);
      for s: Way do
        if !isundefined(tag_macro[s].node) & start[s].state != INVALID then
          if tag_macro[s].node = node then
            next_snapshot.match := s;
            if s = fill then
              cover "lookup skips the way being filled" true;
            elsif !isundefined(data_macro[s].node) then
              next_snapshot.data := data_macro[s];
            end;
          end;
        end;
      end;
    end;

    -- L2 decision
    if stage2.valid then
      switch stage2.kind
      case LOOKUP, REPLAY_OK:
        node := NodeOf(stage2.line, 0);
        if !isundefined(snapshot2.match) & !isundefined(snapshot2.data.node)
           & start[snapshot2.match].state = VERIFIED
           & isundefined(tag_write[snapshot2.match].node) then
          assert snapshot2.data.node = node "hit with another counter";
          assert snapshot2.data.good "hit on tampered data";
          Answer(stage2.line);
          if stage2.kind = REPLAY_OK then
            walks[stage2.walk].phase := RELEASE;
          end;
        elsif stage2.kind = REPLAY_OK then
          error "OK replay missed";
        else
          found := false;
          for position: WalkId do
            candidate := WalkInOrder(position);
            if !found & walks_start[candidate].phase = FREE then
              walk := candidate;
              found := true;
            end;
          end;
          assert found "miss found no free walk entry";
          walks[walk].phase := QUEUED_WALK;
          walks[walk].line := stage2.line;
          alloc_last := walk;
        end;
      case REPLAY_ERROR:
        Answer(stage2.line);
        walks[stage2.walk].phase := RELEASE;
      case OTHER_SET:
      end;
    end;

    -- L0 entry, a lookup before a replay
    ClearStage(next_stage0);
    if source < LINE_COUNT then
      outstanding[source] := true;
      next_stage0.valid := true;
      next_stage0.kind := LOOKUP;
      next_stage0.line := source;
    elsif source = LINE_COUNT + 1 then
      other_sets_left := other_sets_left - 1;
      next_stage0.valid := true;
      next_stage0.kind := OTHER_SET;
    elsif granted then
      next_stage0.valid := true;
      if walks_start[grant].ok then
        next_stage0.kind := REPLAY_OK;
      else
        next_stage0.kind := REPLAY_ERROR;
      end;
      next_stage0.line := walks_start[grant].line;
      next_stage0.walk := grant;
      walks[grant].phase := IN_PIPE;
    end;

    -- Pipeline shift and registers
    stage2 := stage1;
    if stage1.valid & stage1.kind = OTHER_SET then
      ClearStage(stage2);
    end;
    snapshot2 := next_snapshot;
    stage1 := stage0;
    stage0 := next_stage0;
    land_read := next_land_read;
    resolve_event := next_event;
    freed := next_freed;
    if isundefined(next_read_level) then
      undefine read_level;
    else
      read_level := next_read_level;
    end;
    read_mask := next_mask;

    -- Free entries are interchangeable, so the model keeps the allocation
    -- pointer only while more than one walk is live and their age matters.
    if FreeWalks() >= WALK_COUNT - 1 then
      alloc_last := WALK_COUNT - 1;
      for w: WalkId do
        if walks[w].phase != FREE then
          alloc_last := w;
        end;
      end;
    end;

    -- Admission
    if land_count_start >= LAND_HOLD & FreeWalks() > NewInPipe() & !ReplayWaiting() & !hold then
      cover "lookups held by the land queue" true;
    end;
    lookup_ready := !ReplayWaiting() & land_count_start < LAND_HOLD & !hold
                    & FreeWalks() > NewInPipe();
    if other_sets_left > 0 then
      other_ready := !ReplayWaiting() & land_count_start < LAND_HOLD & !hold;
    else
      undefine other_ready;
    end;
    hold := refused;
  end;
end;

-- Ownership and references

invariant "owned flag matches the own levels of the walks"
  forall s: Way do
    slots[s].owned = exists w: WalkId do
      exists l: Level do HoldsOwn(w, l) & walks[w].way[l] = s end
    end
  end;

invariant "one owner a slot"
  forall w1: WalkId do forall l1: Level do
    forall w2: WalkId do forall l2: Level do
      (w1 = w2 & l1 = l2) | !HoldsOwn(w1, l1) | !HoldsOwn(w2, l2)
      | walks[w1].way[l1] != walks[w2].way[l2]
    end end
  end end;

invariant "live slot is owned"
  forall s: Way do
    (slots[s].state != PENDING & slots[s].state != LANDED) | slots[s].owned
  end;

-- Nodes, data and fetches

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
      s1 = s2 | isundefined(fetch[s1]) | isundefined(fetch[s2])
      | slots[s1].node != slots[s2].node
    end
  end;

invariant "fetch out only for pending or draining"
  forall s: Way do
    isundefined(fetch[s]) = (slots[s].state != PENDING & slots[s].state != DRAINING)
  end;

invariant "landed or verified data is the slot's node"
  forall s: Way do
    (slots[s].state != LANDED & slots[s].state != VERIFIED)
    | (!isundefined(data_macro[s].node) & data_macro[s].node = slots[s].node)
  end;

invariant "nothing tampered is verified"
  forall s: Way do
    slots[s].state != VERIFIED | data_macro[s].good
  end;

-- Hashes in flight

invariant "hash in flight for a landed own slot"
  forall s: Way do
    isundefined(in_flight[s].walk)
    | (slots[s].state = LANDED & walks[in_flight[s].walk].phase = ACTIVE
       & HoldsOwn(in_flight[s].walk, in_flight[s].level)
       & walks[in_flight[s].walk].way[in_flight[s].level] = s)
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

invariant "engine count matches the in-flight table"
  forall w: WalkId do
    (walks[w].phase != ACTIVE & walks[w].phase != SETUP) | walks[w].in_engine = HashesOf(w)
  end;

-- Land events and stop mirrors

function LandingKnown(s: Way): boolean;
begin
  return (land_read.valid & land_read.slot = s)
       | exists i: QueueIndex do i < land_count & land_queue[i] = s end;
end;

invariant "landed own slot reaches its walk"
  forall w: WalkId do
    forall l: Level do
      !Tracking(walks[w].phase) | !HoldsOwn(w, l)
      | slots[walks[w].way[l]].state != LANDED
      | walks[w].landed[l] | LandingKnown(walks[w].way[l])
    end
  end;

invariant "land bit only for a landed slot"
  forall w: WalkId do
    forall l: Level do
      !Tracking(walks[w].phase) | !walks[w].landed[l]
      | (HoldsOwn(w, l) & slots[walks[w].way[l]].state = LANDED)
    end
  end;

function EventFor(s: Way; verified: boolean): boolean;
begin
  return resolve_event.valid & resolve_event.slot = s & resolve_event.verified = verified;
end;

invariant "stop mirror follows its slot"
  forall w: WalkId do
    !Tracking(walks[w].phase) | !walks[w].stop_is_slot
    | (((slots[walks[w].stop_slot].state != LANDED & slots[walks[w].stop_slot].state != VERIFIED)
        | walks[w].stop_landed | EventFor(walks[w].stop_slot, true))
       & (slots[walks[w].stop_slot].state != VERIFIED
          | walks[w].stop_verified | EventFor(walks[w].stop_slot, true))
       & ((slots[walks[w].stop_slot].state != DRAINING & slots[walks[w].stop_slot].state != INVALID)
          | walks[w].stop_failed | EventFor(walks[w].stop_slot, false)))
  end;

-- Walk entries and lookups

invariant "a miss always finds a walk entry"
  FreeWalks() >= NewInPipe();

function HoldersOf(line: Line): 0..WALK_COUNT + 3;
var count: 0..WALK_COUNT + 3;
begin
  count := 0;
  for w: WalkId do
    if walks[w].phase != FREE & walks[w].phase != RELEASE & walks[w].phase != RELEASING then
      if walks[w].line = line then
        count := count + 1;
      end;
    end;
  end;
  if stage0.valid & stage0.kind = LOOKUP then
    if stage0.line = line then count := count + 1; end;
  end;
  if stage1.valid & stage1.kind = LOOKUP then
    if stage1.line = line then count := count + 1; end;
  end;
  if stage2.valid & stage2.kind = LOOKUP then
    if stage2.line = line then count := count + 1; end;
  end;
  return count;
end;

invariant "outstanding lookup held exactly once"
  forall line: Line do
    HoldersOf(line) = (outstanding[line] ? 1 : 0)
  end;

-- Stronger than one property a line, and a quarter of the work to prove
liveness "every lookup answered" forall line: Line do !outstanding[line] end;

cover "lookup_ready low for want of a walk entry"
  FreeWalks() <= NewInPipe() & exists line: Line do !outstanding[line] end;
