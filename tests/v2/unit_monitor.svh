  // Internal monitors of the node cache and walk table

  localparam int PHASE_QUEUED = 1;
  localparam int PHASE_WAITING = 2;
  localparam int PHASE_SETUP = 3;
  localparam int PHASE_ACTIVE = 4;

  localparam logic [2:0] SLOT_INVALID = 3'd0;
  localparam logic [2:0] SLOT_LANDED = 3'd2;
  localparam logic [2:0] SLOT_VERIFIED = 3'd3;
  localparam logic [2:0] SLOT_DRAINING = 3'd4;

  // Covers
  localparam int COVER_QUICK_FILL = 0;
  localparam int COVER_QUEUED_LAND = 1;
  localparam int COVER_QUEUED_IN_L1 = 2;
  localparam int COVER_QUEUED_ALIAS = 3;
  localparam int COVER_CANCELLED_READ = 4;
  localparam int COVER_FILL_AT_FAILURE_DIRECT = 5;
  localparam int COVER_STOP_FILL_AT_DECISION = 6;
  localparam int COVER_STOP_FAILED_AT_DECISION = 7;
  localparam int COVER_FAILURE_WITH_NODES_IN_ENGINES = 8;
  localparam int COVER_WAIT_AT_FILL_FREE = 9;
  localparam int COVER_WAIT_AT_RELEASE = 10;
  localparam int COVER_WAIT_AT_STOP_RELEASE = 11;
  localparam int COVER_FILL_AT_FAILURE_QUEUED = 12;
  localparam int COVER_ALIAS_BESIDE_HIT = 13;
  localparam int COVERS = 14;

  int    cover_count [COVERS];
  string cover_name [COVERS] = '{"quick_fill", "queued_land", "queued_read_in_l1", "queued_read_alias",
                                 "cancelled_read", "fill_at_failure_direct", "stop_fill_at_decision",
                                 "stop_failed_at_decision", "failure_with_nodes_in_engines", "wait_at_fill_free",
                                 "wait_at_release", "wait_at_stop_release", "fill_at_failure_queued",
                                 "alias_beside_hit"};

  bit monitor_on = 1'b0;

  function automatic int phase_of(int walk);
    return int'(dut.u_walks.walk_phase[4 * walk +: 4]);
  endfunction

  function automatic int engines_of(int walk);
    return int'(dut.u_walks.walk_engines[4 * walk +: 4]);
  endfunction

  function automatic bit tracking(int walk);
    return phase_of(walk) == PHASE_SETUP || phase_of(walk) == PHASE_ACTIVE;
  endfunction

  function automatic logic [2:0] slot_state(int slot);
    return dut.u_cache.slot_state[3 * slot +: 3];
  endfunction

  // Tag words as their reservations wrote them, and the walk allocation that
  // each word belongs to
  logic [20:0] word_tag [256];
  int          word_owner [256];
  int          word_level [256];
  int          word_generation [256];
  int          word_previous [256];
  int          generation [32];

  // Owner reads
  bit          land_due [256];
  bit          quick_fill [256];
  longint      fetch_edge [256];
  bit          read_before = 1'b0;
  int          read_before_slot;
  bit          read_before_failed;
  bit          read_before_queued;

  // Stops and wakes
  logic [767:0] state_before;
  logic [31:0]  held_before = '0;
  logic [255:0] stop_before;
  logic [63:0]  freed_before = '0;
  logic [31:0]  wake_due = '0;
  logic [31:0]  mirror_reported = '0;
  int           drop_walk = -1;
  longint       drop_cycle;

  // Records for the cases
  longint       fail_cycle [256];
  longint       release_cycle [256];
  longint       stop_release_cycle [64];
  int           walk_of_tag [256];
  longint       decision_cycle [32][8];

  initial begin
    for (int slot = 0; slot < 256; slot++) begin
      word_owner[slot] = -1;
      word_previous[slot] = -1;
      word_generation[slot] = -1;
      land_due[slot] = 1'b0;
      fetch_edge[slot] = -10;
      fail_cycle[slot] = -1;
      release_cycle[slot] = -1;
    end
    for (int set = 0; set < 64; set++) stop_release_cycle[set] = -1;
    for (int walk = 0; walk < 32; walk++) generation[walk] = 0;
    for (int count = 0; count < COVERS; count++) cover_count[count] = 0;
  end

  function automatic void check_land();
    int slot;
    int owner;
    slot = read_before_slot;
    owner = int'(dut.u_cache.land_owner);
    if (owner != word_owner[slot] || int'(dut.u_cache.land_level) != word_level[slot]) begin
      fail($sformatf("land event of slot %h names walk %0d level %0d, but its reservation wrote walk %0d level %0d",
                     slot, owner, dut.u_cache.land_level, word_owner[slot], word_level[slot]));
    end else if (tracking(owner) && read_before_failed) begin
      fail($sformatf("land event of slot %h, failed in the cycle of its owner read, reached walk %0d", slot, owner));
    end else if (tracking(owner) && word_generation[slot] != generation[owner]) begin
      fail($sformatf("land event of slot %h reached walk %0d, which was allocated again since its reservation",
                     slot, owner));
    end else if (tracking(owner)) begin
      if (read_before_queued) cover_count[COVER_QUEUED_LAND]++;
      if (quick_fill[slot] && word_previous[slot] >= 0 && word_previous[slot] != owner)
        cover_count[COVER_QUICK_FILL]++;
    end
  endfunction

  function automatic void monitor_step();
    bit          read_now;
    int          read_slot;
    bit          failing;
    int          failed_slot;
    int          slot;
    int          way;
    int          walk;
    int          stop;
    logic [2:0]  state;
    logic [63:0] freed_now;
    logic [5:0]  set;
    logic [20:0] leaf_tag;

    // Allocations
    if (dut.u_walks.alloc_now) begin
      generation[dut.u_walks.alloc_walk]++;
      walk_of_tag[dut.u_walks.walk_op_tag] = int'(dut.u_walks.alloc_walk);
    end

    // Fill timing at the ports
    if (fetch_valid === 1'b1 && fetch_ready) fetch_edge[fetch_data[47:40]] = cycle;
    if (fill_valid && fill_ready === 1'b1) quick_fill[fill_tag] = fetch_edge[fill_tag] == cycle - 1;

    // Land event of the owner read in the last cycle
    if (dut.u_cache.land_valid) begin
      if (!read_before) fail("land event without an owner read in the cycle before");
      else check_land();
    end else if (read_before) begin
      fail($sformatf("owner read of slot %h gave no land event", read_before_slot));
    end

    // Owner reads, landing fills and failing resolutions
    read_now = dut.u_cache.owner_read;
    read_slot = int'(dut.u_cache.owner_slot);
    failing = dut.u_cache.resolve_valid && !dut.u_cache.resolve_verify;
    failed_slot = int'(dut.u_cache.resolve_slot);
    if (dut.u_cache.fill_lands) land_due[dut.u_cache.f1_tag] = 1'b1;
    if (dut.u_cache.queue_push && dut.u_cache.queue_count >= 4'd8) fail("owner read queue overflows");
    if (read_now) begin
      if (!land_due[read_slot])
        fail($sformatf("owner read of slot %h, whose landing was already read or was failed by a resolution", read_slot));
      land_due[read_slot] = 1'b0;
    end
    if (failing) begin
      fail_cycle[failed_slot] = cycle;
      if (dut.u_cache.fill_lands && dut.u_cache.f1_tag == 8'(failed_slot))
        cover_count[read_now && read_slot == failed_slot ? COVER_FILL_AT_FAILURE_DIRECT : COVER_FILL_AT_FAILURE_QUEUED]++;
      else if (land_due[failed_slot])
        cover_count[COVER_CANCELLED_READ]++;
      land_due[failed_slot] = 1'b0;
    end
    read_before = read_now;
    read_before_slot = read_slot;
    read_before_failed = read_now && failing && read_slot == failed_slot;
    read_before_queued = dut.u_cache.owner_queued;

    // Reservations write the tag word with its owner
    if (dut.u_cache.reserve_now) begin
      slot = int'(dut.u_cache.reserve_slot);
      if (land_due[slot]) fail($sformatf("slot %h reserved again with its landing still unread", slot));
      word_previous[slot] = word_owner[slot];
      word_owner[slot] = int'(dut.u_cache.reserve_owner);
      word_tag[slot] = dut.u_cache.reserve_tag;
      word_level[slot] = int'({dut.u_cache.reserve_tag[20], dut.u_cache.reserve_slot[7:6]});
      word_generation[slot] = generation[word_owner[slot]];
    end

    // L1 never matches a tag that an owner read took from it. An alias is a
    // tag word of another set that matches the lookup's leaf while the slot
    // of the lookup's set in that way is verified.
    if (dut.u_cache.lookup_read_valid && read_now) begin
      bit alias_found;
      bit leaf_cached;
      way = read_slot % 4;
      if (dut.u_cache.lookup_read_grant[2 * way +: 2] != 2'b00)
        fail($sformatf("L1 granted the way %0d data macros while an owner read of slot %h held that way's tag macro",
                       way, read_slot));
      set = dut.u_cache.lookup_read_set;
      leaf_tag = {1'b0, dut.u_lookup.source_line[26:7]};
      slot = int'({set, 2'(way)});
      alias_found = word_tag[read_slot] == leaf_tag && slot_state(slot) == SLOT_VERIFIED && word_tag[slot] != leaf_tag;
      leaf_cached = 1'b0;
      for (int other = 0; other < 4; other++)
        if (other != way && word_tag[{set, 2'(other)}] == leaf_tag && slot_state({set, 2'(other)}) == SLOT_VERIFIED)
          leaf_cached = 1'b1;
      if (dut.u_cache.owner_queued) begin
        cover_count[COVER_QUEUED_IN_L1]++;
        if (alias_found) cover_count[COVER_QUEUED_ALIAS]++;
      end
      if (alias_found && leaf_cached) cover_count[COVER_ALIAS_BESIDE_HIT]++;
    end

    // A held stop shows every fill and resolution of its slot a cycle later,
    // reported once for each hold
    for (walk = 0; walk < 32; walk++) begin
      stop = int'(dut.u_walks.walk_stop_slot[8 * walk +: 8]);
      if (!dut.u_walks.walk_stop_held[walk]) mirror_reported[walk] = 1'b0;
      if (tracking(walk) && dut.u_walks.walk_stop_held[walk] && held_before[walk] && !mirror_reported[walk] &&
          stop == int'(stop_before[8 * walk +: 8]) && !dut.u_walks.walk_stop_failed[walk]) begin
        state = state_before[3 * stop +: 3];
        mirror_reported[walk] = 1'b1;
        if ((state == SLOT_LANDED || state == SLOT_VERIFIED) && !dut.u_walks.walk_stop_landed[walk])
          fail($sformatf("walk %0d holds stop %h, which was %0d a cycle ago, but has not seen it land", walk, stop, state));
        else if (state == SLOT_VERIFIED && !dut.u_walks.walk_stop_verified[walk])
          fail($sformatf("walk %0d holds stop %h, verified a cycle ago, but has not seen it verified", walk, stop));
        else if (state == SLOT_INVALID || state == SLOT_DRAINING)
          fail($sformatf("walk %0d holds stop %h, failed a cycle ago, but has not seen it fail", walk, stop));
        else
          mirror_reported[walk] = 1'b0;
      end
    end
    state_before = dut.u_cache.slot_state;
    held_before = dut.u_walks.walk_stop_held;
    stop_before = dut.u_walks.walk_stop_slot;

    // Stop decisions
    if (dut.u_walks.eval_now) decision_cycle[dut.u_walks.setup_walk][dut.u_walks.probe_level] = cycle;
    if (drop_walk >= 0 && cycle == drop_cycle) begin
      if (dut.u_walks.walk_stop_held[drop_walk] || phase_of(drop_walk) != PHASE_QUEUED)
        fail($sformatf("walk %0d kept a stop that a resolution failed in its decision cycle (phase %0d)", drop_walk,
                       phase_of(drop_walk)));
      drop_walk = -1;
    end
    if (dut.u_walks.pin_load) begin
      stop = int'({dut.u_walks.probe_eval_set, dut.u_walks.match_way});
      if (dut.u_cache.fill_lands && int'(dut.u_cache.f1_tag) == stop) cover_count[COVER_STOP_FILL_AT_DECISION]++;
      if (failing && failed_slot == stop) begin
        cover_count[COVER_STOP_FAILED_AT_DECISION]++;
        drop_walk = int'(dut.u_walks.setup_walk);
        drop_cycle = cycle + 2;
      end
    end

    // Results reach active walks only, and a walk is resolved with nothing in the engines
    if (dut.u_walks.result_event) begin
      walk = int'(dut.u_walks.result_walk);
      if (phase_of(walk) != PHASE_ACTIVE) fail($sformatf("result for walk %0d in phase %0d", walk, phase_of(walk)));
      if (engines_of(walk) == 0) fail($sformatf("result for walk %0d with no node in the engines", walk));
      if (!dut.u_walks.result_pass && engines_of(walk) > 1) cover_count[COVER_FAILURE_WITH_NODES_IN_ENGINES]++;
    end
    if (dut.u_walks.chain_resolve_pick && engines_of(dut.u_walks.chain_pick_walk) != 0)
      fail($sformatf("walk %0d resolved with %0d nodes in the engines", dut.u_walks.chain_pick_walk,
                     engines_of(dut.u_walks.chain_pick_walk)));

    // Sets freed in this cycle, and walks that go to wait on one of them
    freed_now = '0;
    if (dut.u_cache.release_valid) begin
      freed_now[dut.u_cache.release_slot[7:2]] = 1'b1;
      release_cycle[dut.u_cache.release_slot] = cycle;
    end
    if (dut.u_walks.stop_released) begin
      set = dut.u_walks.walk_stop_slot[8 * dut.u_walks.chain_pick_walk + 2 +: 6];
      freed_now[set] = 1'b1;
      stop_release_cycle[set] = cycle;
    end
    if (dut.u_cache.fill_frees) freed_now[dut.u_cache.f1_set] = 1'b1;
    if (dut.u_walks.setup_abort && dut.u_walks.setup_abort_wait && freed_now[dut.u_walks.probe_eval_set]) begin
      set = dut.u_walks.probe_eval_set;
      if (dut.u_cache.fill_frees && dut.u_cache.f1_set == set) cover_count[COVER_WAIT_AT_FILL_FREE]++;
      if (dut.u_cache.release_valid && dut.u_cache.release_slot[7:2] == set) cover_count[COVER_WAIT_AT_RELEASE]++;
      if (dut.u_walks.stop_released && dut.u_walks.walk_stop_slot[8 * dut.u_walks.chain_pick_walk + 2 +: 6] == set)
        cover_count[COVER_WAIT_AT_STOP_RELEASE]++;
    end

    // A walk that waits on a set freed in the cycle before must wake now
    for (walk = 0; walk < 32; walk++)
      if (wake_due[walk] && phase_of(walk) == PHASE_WAITING)
        fail($sformatf("walk %0d still waits on set %0d two cycles after a slot of it was freed", walk,
                       dut.u_walks.walk_stop_slot[8 * walk + 2 +: 6]));
    for (walk = 0; walk < 32; walk++)
      wake_due[walk] = phase_of(walk) == PHASE_WAITING && freed_before[dut.u_walks.walk_stop_slot[8 * walk + 2 +: 6]];
    freed_before = freed_now;
  endfunction

  always @(posedge clk_core) begin
    if (monitor_on && rst_core_n && !dut.reset) monitor_step();
  end

  // Nothing may be left over once the block is idle
  function automatic void check_quiet();
    for (int slot = 0; slot < 256; slot++)
      if (land_due[slot]) fail($sformatf("landing of slot %h never read its owner", slot));
    if (dut.u_cache.queue_count != 0) fail("owner read queue not empty while idle");
  endfunction
