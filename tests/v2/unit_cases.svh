  // Cases

  string case_name;
  int    cases_passed = 0;
  int    cases_failed = 0;
  int    case_covers [COVERS];
  int    logs_expected;

  function automatic logic [39:0] random_line();
    return 40'(random.next64() & 64'h7FF_FFFF);
  endfunction

  function automatic logic [39:0] leaf_line(logic [23:0] leaf, int counter);
    return {13'b0, leaf, 3'(counter)};
  endfunction

  function automatic bit answered_as(logic [7:0] tag);
    return answers[tag].answered >= 0;
  endfunction

  // A calibration run must have measured its event after the run began
  function automatic longint calibrated(longint event_cycle, longint start, string what);
    if (event_cycle <= start) fail($sformatf("%s: calibration run did not reach its event", what));
    return event_cycle - start;
  endfunction

  // Every case counts the error log entries that it expects, and checks them
  // where it knows them.
  task automatic require_errors_logged(int logged_before, int expected, string what);
    int after;
    read_error_count(after);
    if (after - logged_before != expected)
      fail($sformatf("%s: %0d errors logged, expected %0d", what, after - logged_before, expected));
    if (logs_expected >= 0) logs_expected += expected;
  endtask

  // Quick fills
  // Every fill comes back in the cycle after its fetch, on slots whose tag
  // words still hold the owner of an earlier round.
  task automatic case_quick_fill();
    logic [39:0] line;
    for (int round = 0; round < 12; round++) begin
      cold_cache();
      fill_delay = 0;
      line = random_line();
      for (int walk = 0; walk < 4; walk++) begin
        void'(send(walk == 2 ? line ^ 40'h200 : line ^ 40'(walk << 12)));
        wait_cycles(round % 4 * 5);
      end
      wait_answered(2000, "quick_fill");
    end
  endtask

  // Queued owner read
  // Leaf A is verified in set 5 way 0, leaf Y lands in set 6 way 0 while a
  // cold walk probes, and leaf X of set 5 carries the tag of Y. A lookup of X
  // in L1 while Y's read takes way 0 would match Y's tag against A's slot.
  // X's level-1 node is cached first, through a leaf beside X and Y.
  localparam logic [23:0] LEAF_A = 24'h123405;
  localparam logic [23:0] LEAF_X = 24'h123415;
  localparam logic [23:0] LEAF_Y = 24'h123416;
  localparam logic [23:0] LEAF_SIBLING = 24'h123417;

  task automatic owner_read_setup(bit x_cached);
    cold_cache();
    fill_delay = 2;
    void'(send(leaf_line(LEAF_A, 1)));
    wait_answered(1000, "queued_owner_read, warm");
    void'(send(x_cached ? leaf_line(LEAF_X, 7) : leaf_line(LEAF_SIBLING, 6)));
    wait_answered(1000, "queued_owner_read, warm");
    if (fetch_slot[node_key(0, LEAF_A)] != 8'h14) fail("queued_owner_read: leaf A not in set 5 way 0");
    if (x_cached && fetch_slot[node_key(0, LEAF_X)] != 8'h15) fail("queued_owner_read: leaf X not in set 5 way 1");
    hold(leaf_line(LEAF_Y, 3), 0);
    void'(send(leaf_line(LEAF_Y, 3)));
    wait_fetched(leaf_line(LEAF_Y, 3), 0, 1, 300);
    if (fetch_slot[node_key(0, LEAF_Y)] != 8'h18) fail("queued_owner_read: leaf Y not in set 6 way 0");
    wait_cycles(4);
  endtask

  task automatic case_queued_owner_read();
    longint start;
    for (int release_offset = 4; release_offset <= 14; release_offset += 2) begin
      for (int x_offset = 0; x_offset <= 14; x_offset++) begin
        owner_read_setup(1'b0);
        start = cycle;
        void'(send(random_line()));
        release_at(leaf_line(LEAF_Y, 3), 0, start + release_offset);
        wait_cycles(x_offset);
        void'(send(leaf_line(LEAF_X, x_offset % 8)));
        wait_answered(1500, "queued_owner_read");
      end
    end
  endtask

  // Alias beside a hit
  // As above, but with X cached in set 5 way 1. The lookup of X meets Y's
  // owner read, direct or queued, so that way 0 matches in L2 beside the true
  // hit in way 1, though its data macros were not read.
  task automatic case_alias_beside_hit();
    longint start;
    for (int queued = 0; queued < 2; queued++) begin
      for (int x_offset = 0; x_offset <= 12; x_offset++) begin
        owner_read_setup(1'b1);
        start = cycle;
        if (queued) void'(send(random_line()));
        release_at(leaf_line(LEAF_Y, 3), 0, start + (queued ? 8 : 0));
        wait_cycles(x_offset);
        void'(send(leaf_line(LEAF_X, x_offset % 8)));
        wait_answered(1500, "alias_beside_hit");
      end
    end
  endtask

  // Read cancelled by a failing resolution
  // O owns the path of its line with level 4 forged, and W joins it at
  // level 3 with its levels 2 and 1 held, so that W fails through its stop
  // with nothing in the engines. W's leaf lands a few cycles before W's
  // resolution reaches it, while cold walks probe.
  task automatic case_cancelled_read();
    logic [39:0] line_o;
    logic [39:0] line_w;
    logic [7:0]  tag_w;
    longint      start;
    longint      resolve_offset;
    int          logged_before;
    line_o = random_line();
    line_w = line_o ^ 40'h200;

    // Calibration, with W's leaf held past its resolution
    cold_cache();
    fill_delay = 2;
    forge(line_o, 4);
    hold(line_w, 2);
    hold(line_w, 1);
    hold(line_w, 0);
    start = cycle;
    void'(send(line_o));
    wait_cycles(30);
    tag_w = send(line_w);
    wait_tag(tag_w, 600);
    wait_cycles(20);
    resolve_offset = calibrated(fail_cycle[fetch_slot[key_of(line_w, 0)]], start, "cancelled_read");
    hold_until.delete();
    wait_answered(1500, "cancelled_read, calibration");
    logs_expected++;
    $display("cancelled_read: W's leaf resolved %0d cycles after O was sent", resolve_offset);

    for (int lead = 0; lead <= 6; lead++) begin
      for (int z_offset = -1; z_offset <= 16; z_offset++) begin
        cold_cache();
        fill_delay = 2;
        forge(line_o, 4);
        read_error_count(logged_before);
        hold(line_w, 2);
        hold(line_w, 1);
        start = cycle;
        release_at(line_w, 0, start + resolve_offset - lead - 2);
        void'(send(line_o));
        wait_cycles(30);
        void'(send(line_w));
        if (z_offset >= 0) begin
          wait_cycles(int'(resolve_offset) - lead - 30 - 12 + z_offset);
          void'(send(random_line()));
        end
        wait_cycles(200);
        hold_until.delete();
        wait_answered(1500, "cancelled_read");
        require_errors_logged(logged_before, 1, "cancelled_read");
      end
    end
  endtask

  // Stop fill in the decision cycle
  // W owns its path with level 7 and level L held, and J joins it at level L
  // (L = 2, 3, 4). W's level L is released so that its fill is checked around
  // J's decision. J hashes its own levels while W waits for level 7, so J
  // must answer within a MAC time of W.
  task automatic case_stop_fill_at_decision();
    logic [39:0] line_w;
    logic [39:0] line_j;
    logic [7:0]  tag_w;
    logic [7:0]  tag_j;
    longint      start;
    longint      gap;
    longint      worst;
    worst = 0;
    for (int level = 2; level <= 4; level++) begin
      for (int offset = 4; offset <= 28; offset++) begin
        cold_cache();
        fill_delay = 2;
        line_w = random_line();
        line_j = line_w ^ (40'd1 << (3 * level));
        hold(line_w, 7);
        hold(line_w, level);
        tag_w = send(line_w);
        wait_fetched(line_w, 0, 1, 300);
        wait_cycles(4);
        start = cycle;
        tag_j = send(line_j);
        release_at(line_w, level, start + offset);
        wait_cycles(150);
        release_at(line_w, 7, cycle);
        wait_answered(1500, "stop_fill_at_decision");
        gap = answers[tag_j].answered - answers[tag_w].answered;
        if (gap > worst) worst = gap;
        if (gap >= 26)
          fail($sformatf("stop_fill_at_decision, level %0d offset %0d: J answered %0d cycles after W, so it hashed only once its stop was verified",
                         level, offset, gap));
      end
    end
    $display("stop_fill_at_decision: J answered at most %0d cycles after W", worst);
  endtask

  // Stop failed in the decision cycle
  // O owns its path with level 5 forged, and J joins it at level L (L = 2,
  // 3, 4), sent so that it decides on O's level L around the cycle in which
  // O's resolution fails that slot. A walk that decides in that very cycle
  // must let go, probe again and fetch the forged node itself.
  task automatic case_stop_failed_at_decision();
    logic [39:0] line_o;
    logic [39:0] line_j;
    logic [7:0]  tag_j;
    longint      start;
    longint      fail_offset;
    longint      decision_offset;
    int          logged_before;
    int          covered;
    int          hits;
    hits = 0;
    for (int round = 0; round < 6; round++) begin
      int level;
      level = 2 + round % 3;
      line_o = random_line();
      line_j = line_o ^ (40'd1 << (3 * level));

      // Calibration: when O's level L fails, and when J decides on level L
      cold_cache();
      fill_delay = 2;
      forge(line_o, 5);
      start = cycle;
      void'(send(line_o));
      wait_answered(1500, "stop_failed_at_decision, calibration");
      logs_expected++;
      fail_offset = calibrated(fail_cycle[fetch_slot[key_of(line_o, level)]], start, "stop_failed_at_decision");
      cold_cache();
      fill_delay = 2;
      start = cycle;
      tag_j = send(line_j);
      wait_answered(1500, "stop_failed_at_decision, calibration");
      decision_offset = calibrated(decision_cycle[walk_of_tag[tag_j]][level], start, "stop_failed_at_decision");

      for (int offset = -8; offset <= 8; offset++) begin
        cold_cache();
        fill_delay = 2;
        forge(line_o, 5);
        read_error_count(logged_before);
        covered = cover_count[COVER_STOP_FAILED_AT_DECISION];
        start = cycle;
        void'(send(line_o));
        wait_cycles(int'(fail_offset - decision_offset) + offset);
        void'(send(line_j));
        wait_answered(1500, "stop_failed_at_decision");
        require_errors_logged(logged_before, fetches_of(line_o, 5), "stop_failed_at_decision");
        if (cover_count[COVER_STOP_FAILED_AT_DECISION] != covered) begin
          hits++;
          if (fetches_of(line_o, 5) != 2)
            fail($sformatf("stop_failed_at_decision, level %0d offset %0d: forged node fetched %0d times, expected 2",
                           level, offset, fetches_of(line_o, 5)));
        end
      end
    end
    $display("stop_failed_at_decision: %0d of 102 runs met the failure in the decision cycle", hits);
  endtask

  // Failure with nodes in the engines
  // W owns its path with one upper level forged and every fill quick, so the
  // levels below are in the engines when the failure is known. Three walks
  // join it at levels 0, 1 and 3.
  task automatic case_failure_in_engines();
    logic [39:0] line;
    int          logged_before;
    for (int level = 4; level < 8; level++) begin
      for (int delay = 0; delay < 3; delay++) begin
        cold_cache();
        fill_delay = delay;
        line = random_line();
        forge(line, level);
        read_error_count(logged_before);
        void'(send(line));
        wait_fetched(line, 0, 1, 300);
        void'(send(line ^ 40'h1));
        void'(send(line ^ 40'h8));
        void'(send(line ^ 40'h200));
        wait_answered(1500, "failure_in_engines");
        require_errors_logged(logged_before, 1, $sformatf("failure_in_engines, level %0d", level));
        if (fetches_of(line, level) != 1)
          fail($sformatf("failure_in_engines: forged level %0d fetched %0d times", level, fetches_of(line, level)));
      end
    end
  endtask

  // Wait on a full set while a slot of it frees
  // Set 0 holds the pending leaves of B0 to B2, whose fills are held, and
  // the leaf of a fourth walk. X misses on a fifth leaf of set 0 and goes to
  // wait around the cycle in which that fourth slot frees: by the late fill
  // of a failed walk (D), by the release of a finished walk (R), or by the
  // stop release of a walk (T) that joined R at its leaf. X must answer long
  // before the fills of B0 to B2 come back.

  // Five lines with their leaves in set 0, on different top nodes, and no
  // more than two of their other nodes in any one set
  function automatic void set0_lines(output logic [39:0] lines [5]);
    int crowd [64];
    bit crowded;
    do begin
      for (int set = 0; set < 64; set++) crowd[set] = 0;
      crowded = 1'b0;
      for (int walk = 0; walk < 5; walk++) begin
        lines[walk] = random_line();
        lines[walk][26:24] = 3'(walk + 1);
        lines[walk][6:3] = 4'd0;
        for (int level = 1; level < DEPTH; level++) begin
          crowd[node_set(level, node_index(lines[walk], level))]++;
          if (node_set(level, node_index(lines[walk], level)) == 6'd0) crowded = 1'b1;
        end
      end
      for (int set = 0; set < 64; set++) if (crowd[set] > 2) crowded = 1'b1;
    end while (crowded);
  endfunction

  task automatic fill_set0(logic [39:0] lines [5]);
    for (int b = 0; b < 3; b++) begin
      hold(lines[b], 0);
      void'(send(lines[b]));
    end
  endtask

  task automatic expect_x_answered(logic [7:0] tag_x, string what);
    wait_tag(tag_x, 400);
    if (!answered_as(tag_x)) fail($sformatf("wait_at_free, %s: X not answered 400 cycles after it was sent", what));
    hold_until.delete();
  endtask

  task automatic case_wait_at_free();
    logic [39:0] lines [5];
    logic [7:0]  tag_d;
    logic [7:0]  tag_x;
    longint      start;
    longint      free_offset;
    int          logged_before;
    for (int round = 0; round < 2; round++) begin
      set0_lines(lines);

      // Late fill of D's draining leaf
      for (int offset = 4; offset <= 24; offset++) begin
        cold_cache();
        fill_delay = 2;
        read_error_count(logged_before);
        fill_set0(lines);
        forge(lines[3], 1);
        hold(lines[3], 0);
        tag_d = send(lines[3]);
        wait_tag(tag_d, 600);
        wait_cycles(20);
        start = cycle;
        tag_x = send(lines[4]);
        release_at(lines[3], 0, start + offset);
        expect_x_answered(tag_x, $sformatf("fill offset %0d", offset));
        wait_answered(1500, "wait_at_free, fill");
        require_errors_logged(logged_before, 1, "wait_at_free, fill");
      end

      // Release of R's leaf, first measured without X
      for (int offset = -25; offset <= 0; offset++) begin
        cold_cache();
        fill_delay = 2;
        fill_set0(lines);
        wait_cycles(40);
        start = cycle;
        void'(send(lines[3]));
        if (offset == -25) begin
          wait_cycles(300);
          free_offset = calibrated(release_cycle[fetch_slot[key_of(lines[3], 0)]], start, "wait_at_free, release");
          hold_until.delete();
        end else begin
          wait_cycles(int'(free_offset) + offset);
          tag_x = send(lines[4]);
          expect_x_answered(tag_x, $sformatf("release offset %0d", offset));
        end
        wait_answered(1500, "wait_at_free, release");
      end

      // Stop release of T, which joined R at its leaf, first measured without X
      for (int offset = -25; offset <= 0; offset++) begin
        cold_cache();
        fill_delay = 2;
        fill_set0(lines);
        wait_cycles(40);
        start = cycle;
        void'(send(lines[3]));
        wait_fetched(lines[3], 0, 1, 300);
        void'(send(lines[3] ^ 40'd5));
        if (offset == -25) begin
          wait_cycles(300);
          free_offset = calibrated(stop_release_cycle[0], start, "wait_at_free, stop release");
          hold_until.delete();
        end else begin
          wait_cycles(int'(free_offset - (cycle - start)) + offset);
          tag_x = send(lines[4]);
          expect_x_answered(tag_x, $sformatf("stop release offset %0d", offset));
        end
        wait_answered(1500, "wait_at_free, stop release");
      end
    end
  endtask

  // Mixed traffic
  // Random lookups within one small subtree, so that walks join, wait on
  // full sets and evict each other, with forged nodes, random fill delays and
  // stalls of fetch_ready. The answers and the monitors judge it. No call
  // takes two random draws among its arguments, because simulators evaluate
  // arguments in different orders.
  task automatic case_mixed_traffic();
    logic [39:0] base;
    logs_expected = -1;
    for (int round = 0; round < 24; round++) begin
      cold_cache();
      fill_delay = round % 4 == 0 ? 0 : 2;
      fill_jitter = round % 4 == 0 ? 2 : 40;
      fetch_stall_percent = round % 3 == 2 ? 30 : 0;
      base = random_line() & ~40'hFFF;
      for (int count = 0; count < round % 3; count++) begin
        logic [39:0] line;
        line = base | 40'(random.below(4096));
        forge(line, random.below(DEPTH));
      end
      for (int count = 0; count < 800; count++) begin
        if (lookup_queue.size() < 2 && random.chance(30)) void'(send(base | 40'(random.below(4096))));
        next_cycle();
      end
      wait_answered(3000, "mixed_traffic");
    end
  endtask

  // Case runner
  task automatic run_case(string name, int covers [$]);
    int errors_before;
    int logged_before;
    int logged_after;
    if (case_name != "all" && case_name != name) return;
    errors_before = error_total;
    logs_expected = 0;
    read_error_count(logged_before);
    for (int count = 0; count < COVERS; count++) case_covers[count] = cover_count[count];
    case (name)
      "quick_fill": case_quick_fill();
      "queued_owner_read": case_queued_owner_read();
      "alias_beside_hit": case_alias_beside_hit();
      "cancelled_read": case_cancelled_read();
      "stop_fill_at_decision": case_stop_fill_at_decision();
      "stop_failed_at_decision": case_stop_failed_at_decision();
      "failure_in_engines": case_failure_in_engines();
      "wait_at_free": case_wait_at_free();
      "mixed_traffic": case_mixed_traffic();
      default: fail($sformatf("unknown case %s", name));
    endcase
    cold_cache();
    read_error_count(logged_after);
    if (logs_expected >= 0 && logged_after - logged_before != logs_expected)
      fail($sformatf("%s: %0d errors logged in all, expected %0d", name, logged_after - logged_before, logs_expected));
    foreach (covers[i]) begin
      $display("COVER %s %0d", cover_name[covers[i]], cover_count[covers[i]] - case_covers[covers[i]]);
      if (cover_count[covers[i]] == case_covers[covers[i]])
        fail($sformatf("%s: cover %s never reached", name, cover_name[covers[i]]));
    end
    if (error_total == errors_before) begin
      cases_passed++;
      $display("CASE %s PASS at cycle %0d", name, cycle);
    end else begin
      cases_failed++;
      $display("CASE %s FAIL, %0d errors", name, error_total - errors_before);
    end
  endtask

  initial begin
    int seed;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("case=%s", case_name)) case_name = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed) ^ 64'h0002_0000_0000_0000);
    memory_random = new(64'(seed) ^ 64'h0002_0000_0000_0001);
    for (int tag = 0; tag < 256; tag++) begin
      answers[tag].open = 1'b0;
      answers[tag].answered = -1;
    end

    // Reset and configuration
    repeat (20) @(posedge clk_core);
    #0.2 rst_core_n = 1'b1;
    repeat (3) @(posedge clk_fabric);
    #0.3 rst_fabric_n = 1'b1;
    wait_cycles(30);
    monitor_on = 1'b1;
    configure();

    run_case("quick_fill", '{COVER_QUICK_FILL});
    run_case("queued_owner_read", '{COVER_QUEUED_LAND, COVER_QUEUED_IN_L1, COVER_QUEUED_ALIAS});
    run_case("alias_beside_hit", '{COVER_ALIAS_BESIDE_HIT});
    run_case("cancelled_read", '{COVER_CANCELLED_READ, COVER_FILL_AT_FAILURE_DIRECT, COVER_FILL_AT_FAILURE_QUEUED});
    run_case("stop_fill_at_decision", '{COVER_STOP_FILL_AT_DECISION});
    run_case("stop_failed_at_decision", '{COVER_STOP_FAILED_AT_DECISION});
    run_case("failure_in_engines", '{COVER_FAILURE_WITH_NODES_IN_ENGINES});
    run_case("wait_at_free", '{COVER_WAIT_AT_FILL_FREE, COVER_WAIT_AT_RELEASE, COVER_WAIT_AT_STOP_RELEASE});
    run_case("mixed_traffic", '{COVER_QUEUED_LAND, COVER_QUEUED_IN_L1, COVER_CANCELLED_READ, COVER_FILL_AT_FAILURE_DIRECT,
                                COVER_FAILURE_WITH_NODES_IN_ENGINES});

    $display("%0d lookups, %0d responses, %0d fetches, %0d cycles", lookups_total, responses_total, fetches_total, cycle);
    if (cases_passed + cases_failed == 0) fail($sformatf("no case named %s", case_name));
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (error_total == 0 && cases_passed > 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL, %0d errors", error_total);
      $fatal(1, "unit testbench failed");
    end
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle == 2_000_000) begin
      fail("watchdog: still running after 2,000,000 cycles");
      $display("UNIT FAIL, %0d errors", error_total);
      $fatal(1, "unit testbench hung");
    end
  end
