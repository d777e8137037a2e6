diff -ruN a/tb/overrun_probe.sv b/tb/overrun_probe.sv
--- a/tb/overrun_probe.sv
+++ b/tb/overrun_probe.sv
@@ -0,0 +1,73 @@
+// Where the errors of the overrun tests land against their writes, from inside the design
+//
+// The overrun run of the testbench (+test=registers +lock +overrun) offers a
+// RANGE lookup at a sweep of offsets after the address phase of a write to
+// ERROR_INFO, and finds the offset at which the error meets the write from
+// the values that it reads back. This probe watches the control registers'
+// inputs for each of those windows and prints whether the error was logged
+// before the write was performed, in its cycle, or after it. It reads no
+// output of the change itself, so a mutant of the overrun logic cannot move
+// it. It is bound into the testbench only by the eco2-mutants target, never
+// in the bench runs that are judged.
+module overrun_probe;
+
+  longint cycle = 0;
+  bit     was_open = 1'b0;
+  longint write_cycle;
+  longint error_cycle;
+  int     writes;
+  int     errors;
+  int     same [string];
+  string  same_offsets [string];
+
+  wire write_seen = tree_verifier_tb.dut.u_registers.bridge_valid && tree_verifier_tb.dut.u_registers.bridge_write &&
+                    tree_verifier_tb.dut.u_registers.bridge_address == 10'h00A;
+  wire error_seen = tree_verifier_tb.dut.u_registers.error_valid;
+
+  always @(posedge tree_verifier_tb.clk_core) begin
+    cycle <= cycle + 1;
+    if (tree_verifier_tb.ovr_window_open) begin
+      if (!was_open) begin
+        writes = 0;
+        errors = 0;
+      end
+      if (write_seen === 1'b1) begin
+        writes++;
+        write_cycle = cycle;
+      end
+      if (error_seen === 1'b1) begin
+        errors++;
+        error_cycle = cycle;
+      end
+    end else if (was_open) begin
+      string label;
+      label = tree_verifier_tb.ovr_window_case;
+      if (!same.exists(label)) begin
+        same[label] = 0;
+        same_offsets[label] = "";
+      end
+      if (writes != 1 || errors != 1) begin
+        $display("OVERRUN_PROBE ERROR %s offset %0d: %0d writes to ERROR_INFO and %0d errors in the window", label,
+                 tree_verifier_tb.ovr_window_offset, writes, errors);
+      end else begin
+        $display("OVERRUN_PROBE %s offset %0d: error %s the write (error cycle - write cycle = %0d)", label,
+                 tree_verifier_tb.ovr_window_offset,
+                 error_cycle < write_cycle ? "before" : error_cycle == write_cycle ? "in the cycle of" : "after",
+                 error_cycle - write_cycle);
+        if (error_cycle == write_cycle) begin
+          same[label]++;
+          same_offsets[label] = $sformatf("%s %0d", same_offsets[label], tree_verifier_tb.ovr_window_offset);
+        end
+      end
+    end
+    was_open <= tree_verifier_tb.ovr_window_open;
+  end
+
+  final begin
+    foreach (same[label])
+      $display("OVERRUN_PROBE SAME %s %0d at offsets%s", label, same[label], same_offsets[label]);
+  end
+
+endmodule
+
+bind tree_verifier_tb overrun_probe overrun_probe ();
diff -ruN a/tb/tree_verifier_tb.sv b/tb/tree_verifier_tb.sv
--- a/tb/tree_verifier_tb.sv
+++ b/tb/tree_verifier_tb.sv
@@ -1259,7 +1259,12 @@
       "reset_fabric": begin watchdog_cycles = 12000; test_reset(1'b0, 1'b1); end
       "reset_both":   begin watchdog_cycles = 12000; test_reset(1'b1, 1'b1); end
       "bridge":       begin watchdog_cycles = 20000; test_bridge(); end
-      "registers":    begin watchdog_cycles = 20000; test_registers(); if ($test$plusargs("lock")) registers_then_lock(); end
+      "registers":    begin
+        watchdog_cycles = 20000;
+        test_registers();
+        if ($test$plusargs("lock")) registers_then_lock();
+        if ($test$plusargs("overrun")) registers_then_overrun();
+      end
       "lock":         begin watchdog_cycles = 60000; test_lock(); end
       "model":        begin watchdog_cycles = 8000;  test_model(); end
       "random":       begin watchdog_cycles = 20000; test_random(); end
diff -ruN a/tb/tree_verifier_tests.svh b/tb/tree_verifier_tests.svh
--- a/tb/tree_verifier_tests.svh
+++ b/tb/tree_verifier_tests.svh
@@ -2251,6 +2251,405 @@
     verify_under_reset_key(8'h6D);
   endtask
 
+  // Error-log overrun (release 2.1)
+
+  // The bench's model of the error log: the overrun tests keep it from the
+  // errors that they cause and the writes that they make, by the rules of
+  // doc/interface.rst (Overrun), and compare every field of the log with it.
+  logic        ovr_valid;
+  logic        ovr_overrun;
+  logic [7:0]  ovr_status;
+  logic [39:0] ovr_line;
+  int          ovr_count;
+  string       ovr_case = "";
+  int          ovr_checks [8];
+
+  // Window of each aligned write, for tb/overrun_probe.sv, which only the
+  // eco2-mutants target binds in. The bench itself never looks inside the
+  // design: it finds the cycle in which an error meets the write from the
+  // values that it reads back.
+  bit          ovr_window_open = 1'b0;
+  string       ovr_window_case = "";
+  int          ovr_window_offset = -1;
+
+  localparam int OVR_FIRST_OFFSET = 2;
+  localparam int OVR_LAST_OFFSET = 18;
+
+  function automatic void ovr_begin(string name);
+    ovr_case = name;
+  endfunction
+
+  function automatic void ovr_check(bit ok, string message);
+    int index;
+    index = int'(ovr_case.getc(0)) - 97;
+    if (index >= 0 && index < 8) ovr_checks[index]++;
+    if (!ok) fail($sformatf("overrun %s: %s", ovr_case, message));
+  endfunction
+
+  function automatic logic [31:0] ovr_info();
+    return {ovr_valid, ovr_overrun, 14'b0, ovr_status, ovr_line[39:32]};
+  endfunction
+
+  function automatic string ovr_fields(logic [31:0] info);
+    return $sformatf("%h (valid %b overrun %b status %h line %h)", info, info[31], info[30], info[15:8], info[7:0]);
+  endfunction
+
+  function automatic void ovr_model_reset();
+    ovr_valid = 1'b0;
+    ovr_overrun = 1'b0;
+    ovr_status = 8'h00;
+    ovr_line = '0;
+    ovr_count = 0;
+  endfunction
+
+  // An error logged with no write in its cycle
+  function automatic void ovr_log_error(logic [7:0] status, logic [39:0] line);
+    if (ovr_valid) ovr_overrun = 1'b1;
+    ovr_valid = 1'b1;
+    ovr_status = status;
+    ovr_line = line;
+    ovr_count++;
+  endfunction
+
+  // Every field of the log, and ERROR_INFO again: a read changes nothing. The
+  // first read drives HWDATA to all ones, bits 30 and 31 included, since a
+  // master may drive anything there during a read.
+  task automatic ovr_expect_log(string what);
+    logic [31:0] data;
+    int outcome;
+    ahb_transfer(1'b0, REG_ERROR_INFO, 32'hFFFF_FFFF, 3'd2, data, outcome);
+    ovr_check(outcome == AHB_OKAY, $sformatf("%s: ERROR_INFO read with HWDATA of all ones answered %s", what,
+                                             outcome == AHB_ERROR ? "ERROR" : "nothing"));
+    ovr_check(data === ovr_info(), $sformatf("%s: ERROR_INFO reads %s, expected %s", what, ovr_fields(data),
+                                             ovr_fields(ovr_info())));
+    reg_read(REG_ERROR_LINE, data);
+    ovr_check(data === ovr_line[31:0], $sformatf("%s: ERROR_LINE reads %h, expected %h", what, data, ovr_line[31:0]));
+    reg_read(REG_ERROR_COUNT, data);
+    ovr_check(data === 32'(ovr_count), $sformatf("%s: ERROR_COUNT reads %0d, expected %0d", what, data, ovr_count));
+    reg_read(REG_ERROR_INFO, data);
+    ovr_check(data === ovr_info(), $sformatf("%s: ERROR_INFO reads %s on a second read, expected %s", what,
+                                             ovr_fields(data), ovr_fields(ovr_info())));
+  endtask
+
+  task automatic ovr_expect_info(string what);
+    logic [31:0] data;
+    reg_read(REG_ERROR_INFO, data);
+    ovr_check(data === ovr_info(), $sformatf("%s: ERROR_INFO reads %s, expected %s", what, ovr_fields(data),
+                                             ovr_fields(ovr_info())));
+  endtask
+
+  // A RANGE error: the line is out of range at depth 8, and its bits [39:32] show in ERROR_INFO.
+  task automatic ovr_range_error(logic [39:0] line);
+    send_lookup(line);
+    wait_answered(300, "overrun: RANGE lookup");
+    wait_cycles(6);
+    ovr_log_error(STATUS_RANGE, line);
+  endtask
+
+  // A STALE_FILL error: no slot waits for a fill while the overrun tests run.
+  task automatic ovr_stale_error(logic [7:0] tag);
+    raw_fill_t raw;
+    raw.tag = tag;
+    raw.data = {8{random.next64()}};
+    raw_fills.push_back(raw);
+    wait_cycles(30);
+    ovr_log_error(STATUS_STALE_FILL, {32'b0, tag});
+  endtask
+
+  // A write to ERROR_INFO with no error in its cycle
+  task automatic ovr_write(logic [11:0] address, logic [31:0] data);
+    bit valid_before;
+    valid_before = ovr_valid;
+    reg_write(address, data);
+    if (address == REG_ERROR_INFO) begin
+      if (data[31]) ovr_valid = 1'b0;
+      if (data[30] && !valid_before) ovr_overrun = 1'b0;
+    end
+  endtask
+
+  // The log with valid and overrun as given, its last entry a RANGE error of line
+  task automatic ovr_prepare(bit valid, bit overrun, logic [39:0] line);
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_write(REG_ERROR_INFO, 32'h4000_0000);
+    if (overrun) ovr_range_error(line ^ 40'h1);
+    if (valid || overrun) ovr_range_error(line);
+    if (!valid) ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_expect_info($sformatf("log prepared with valid %b and overrun %b", valid, overrun));
+  endtask
+
+  // A write to ERROR_INFO, and a RANGE lookup offered offset cycles after the write's address phase
+  task automatic ovr_error_at_write(logic [31:0] wdata, int offset, logic [39:0] line, string label);
+    logic [31:0] rdata;
+    int outcome;
+    // The bridge has drained the last access, so the write crosses at the same
+    // time after its address phase in every round.
+    wait_cycles(20);
+    ovr_window_case = label;
+    ovr_window_offset = offset;
+    ovr_window_open = 1'b1;
+    fork
+      ahb_transfer(1'b1, REG_ERROR_INFO, wdata, 3'd2, rdata, outcome);
+      begin
+        // Counted in rising edges of clk_core, as the synchronizers of the
+        // bridge count them, so the phase of the fabric edge moves neither.
+        @(ahb_address_taken);
+        repeat (offset) @(posedge clk_core);
+        next_cycle();
+        send_lookup(line);
+      end
+    join
+    wait_answered(300, "overrun: RANGE lookup at a write");
+    wait_cycles(6);
+    ovr_window_open = 1'b0;
+    ovr_check(outcome == AHB_OKAY, $sformatf("offset %0d: write of %h to ERROR_INFO answered %s", offset, wdata,
+                                             outcome == AHB_ERROR ? "ERROR" : "nothing"));
+  endtask
+
+  // The fabric side reads ERROR_INFO in its first cycle after a fabric reset.
+  task automatic ovr_fabric_reset(string what);
+    logic [31:0] data;
+    int outcome;
+    fork
+      pulse_fabric_reset();
+      begin
+        @(posedge rst_fabric_n);
+        ahb_transfer(1'b0, REG_ERROR_INFO, '0, 3'd2, data, outcome, 1'b1);
+        ovr_check(outcome == AHB_OKAY && data === ovr_info(),
+                  $sformatf("%s: ERROR_INFO read in the first cycle after the fabric reset: %s, %s, expected %s", what,
+                            outcome == AHB_OKAY ? "OKAY" : outcome == AHB_ERROR ? "ERROR" : "nothing", ovr_fields(data),
+                            ovr_fields(ovr_info())));
+      end
+    join
+    ovr_expect_log(what);
+  endtask
+
+  // ERROR_INFO read from the first cycle after a core reset, until the bridge has re-armed
+  task automatic ovr_core_reset(string what);
+    logic [31:0] data;
+    int outcome;
+    int tries;
+    real started_ns;
+    fork
+      pulse_core_reset();
+      begin
+        @(posedge rst_core_n);
+        tries = 0;
+        do begin
+          started_ns = $realtime;
+          ahb_transfer(1'b0, REG_ERROR_INFO, '0, 3'd2, data, outcome, tries == 0);
+          tries++;
+        end while (outcome == AHB_ERROR && started_ns <= core_release_ns + 20.0 && tries < 20);
+        ovr_check(outcome == AHB_OKAY && data === 32'h0,
+                  $sformatf("%s: ERROR_INFO read %0.1f ns after the core reset ended (try %0d): %s, %s, expected 0", what,
+                            started_ns - core_release_ns, tries,
+                            outcome == AHB_OKAY ? "OKAY" : outcome == AHB_ERROR ? "ERROR" : "nothing", ovr_fields(data)));
+      end
+    join
+    ovr_model_reset();
+    ovr_expect_log(what);
+  endtask
+
+  // Runs after the register and lock tests, from both resets.
+  task automatic registers_then_overrun();
+    watchdog_cycles = core_cycle + 40000;
+    pulse_both_resets();
+    wait_cycles(60);
+    reset_configuration_model();
+    test_overrun();
+  endtask
+
+  task automatic test_overrun();
+    logic [31:0] data;
+    logic [39:0] line;
+    bit          was_before [OVR_LAST_OFFSET + 1];
+    int          last_before;
+    int          first_after;
+    int          meet;
+    int          count_before;
+    string       outcomes;
+
+    ovr_model_reset();
+    foreach (ovr_checks[i]) ovr_checks[i] = 0;
+
+    // h: ERROR_INFO reads valid, overrun, status and line in their bits, with
+    // every combination of valid and overrun.
+    ovr_begin("h");
+    ovr_expect_log("after both resets");
+    configure(8, TREE_BASE, 8'h3B);
+    ovr_range_error(40'hA1_0000_1234);
+    ovr_expect_log("one error: valid 1, overrun 0");
+
+    // a: an error logged over an unread entry sets overrun, whatever its status.
+    ovr_begin("a");
+    ovr_range_error(40'h5C_8765_4321);
+    ovr_expect_log("RANGE error over an unread RANGE entry");
+    ovr_stale_error(8'hC7);
+    ovr_expect_log("STALE_FILL error over an unread entry, overrun already set");
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_write(REG_ERROR_INFO, 32'h4000_0000);
+    ovr_begin("h");
+    ovr_expect_log("valid and overrun cleared");
+    ovr_begin("a");
+    ovr_stale_error(8'h3D);
+    ovr_expect_log("STALE_FILL error on an empty log");
+    ovr_range_error(40'h96_0F0F_0F0F);
+    ovr_expect_log("RANGE error over an unread STALE_FILL entry");
+    // Two errors in consecutive cycles, the second over the first
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_write(REG_ERROR_INFO, 32'h4000_0000);
+    ovr_expect_info("valid and overrun cleared before two errors in a row");
+    send_lookup(40'h71_0000_0001);
+    send_lookup(40'h72_0000_0002);
+    wait_answered(300, "overrun: two RANGE lookups in a row");
+    wait_cycles(6);
+    ovr_log_error(STATUS_RANGE, 40'h71_0000_0001);
+    ovr_log_error(STATUS_RANGE, 40'h72_0000_0002);
+    ovr_expect_log("two RANGE errors in consecutive cycles");
+
+    // c: a write of 1 to bit 31 alone leaves overrun, with valid 1 and with valid 0.
+    ovr_begin("c");
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_expect_log("0x8000_0000 written with valid 1 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_expect_log("0x8000_0000 written with valid 0 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'hBFFF_FFFF);
+    ovr_expect_log("0xBFFF_FFFF written with valid 0 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'h0000_0000);
+    ovr_expect_log("0 written with valid 0 and overrun 1");
+
+    // An error on a read entry sets valid and keeps overrun.
+    ovr_begin("a");
+    ovr_range_error(40'hE4_0000_0E4E);
+    ovr_expect_log("RANGE error with valid 0 and overrun 1");
+
+    // e, with valid 1: bit 30 does not clear overrun while an entry is unread.
+    ovr_begin("e");
+    ovr_write(REG_ERROR_INFO, 32'h4000_0000);
+    ovr_expect_log("0x4000_0000 written with valid 1 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'h7FFF_FFFF);
+    ovr_expect_log("0x7FFF_FFFF written with valid 1 and overrun 1");
+
+    // d: 0xC000_0000 with valid 1 clears valid and leaves overrun, set or not.
+    ovr_begin("d");
+    ovr_write(REG_ERROR_INFO, 32'hC000_0000);
+    ovr_expect_log("0xC000_0000 written with valid 1 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'h4000_0000);
+    ovr_range_error(40'hD0_0000_00D0);
+    ovr_expect_log("one error after overrun was cleared");
+    ovr_write(REG_ERROR_INFO, 32'hC000_0000);
+    ovr_expect_log("0xC000_0000 written with valid 1 and overrun 0");
+
+    // e: bit 30 with valid 0 clears overrun alone; the status, line and count stay.
+    ovr_begin("e");
+    ovr_range_error(40'hE1_0000_0001);
+    ovr_range_error(40'hE2_0000_0002);
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_expect_log("valid 0 and overrun 1 before bit 30 is written elsewhere");
+    // Bit 30 written to other registers, which take the write, leaves it.
+    ovr_write(REG_ERROR_COUNT, 32'hFFFF_FFFF);
+    ovr_write(REG_ERROR_LINE, 32'h4000_0000);
+    ovr_write(REG_ID, 32'hFFFF_FFFF);
+    ovr_write(REG_STATUS, 32'h4000_0000);
+    ovr_expect_log("bit 30 written to ERROR_COUNT, ERROR_LINE, ID and STATUS");
+    ovr_write(REG_ERROR_INFO, 32'h4000_0000);
+    ovr_expect_log("0x4000_0000 written with valid 0 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'h4000_0000);
+    ovr_expect_log("0x4000_0000 written with valid 0 and overrun 0");
+    ovr_range_error(40'hE3_0000_0003);
+    ovr_range_error(40'hE5_0000_0005);
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_write(REG_ERROR_INFO, 32'h7FFF_FFFF);
+    ovr_expect_log("0x7FFF_FFFF written with valid 0 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'hC000_0000);
+    ovr_expect_log("0xC000_0000 written with valid 0 and overrun 0");
+
+    // b: an error logged in the cycle of a write that clears valid does not set
+    // overrun. From valid 1 and overrun 0, a write of 0x8000_0000 leaves valid 0
+    // and overrun 1 if the error came before it, and valid 1 and overrun 0 if
+    // the error came in its cycle or after it; valid 1 with overrun 1 is never
+    // right. The lookup moves one cycle a step, so the first step that gives
+    // valid 1 after the last that gives overrun 1 puts the error into the
+    // write's cycle.
+    ovr_begin("b");
+    last_before = -1;
+    first_after = -1;
+    outcomes = "";
+    for (int offset = OVR_FIRST_OFFSET; offset <= OVR_LAST_OFFSET; offset++) begin
+      line = {8'hB0 + 8'(offset), 32'hB000_0000 | 32'(offset)};
+      ovr_prepare(1'b1, 1'b0, {8'h3A, 32'(offset)});
+      count_before = ovr_count;
+      ovr_error_at_write(32'h8000_0000, offset, line, "b");
+      reg_read(REG_ERROR_INFO, data);
+      was_before[offset] = data === {2'b01, 14'b0, STATUS_RANGE, line[39:32]};
+      ovr_check(was_before[offset] || data === {2'b10, 14'b0, STATUS_RANGE, line[39:32]},
+                $sformatf("offset %0d: ERROR_INFO reads %s, expected %h before the write or %h in its cycle or after it",
+                          offset, ovr_fields(data), {2'b01, 14'b0, STATUS_RANGE, line[39:32]},
+                          {2'b10, 14'b0, STATUS_RANGE, line[39:32]}));
+      ovr_valid = !was_before[offset];
+      ovr_overrun = was_before[offset];
+      ovr_status = STATUS_RANGE;
+      ovr_line = line;
+      ovr_count = count_before + 1;
+      ovr_expect_log($sformatf("offset %0d", offset));
+      outcomes = {outcomes, was_before[offset] ? "B" : "A"};
+      if (was_before[offset]) last_before = offset;
+      else if (first_after < 0 || last_before > first_after) first_after = offset;
+    end
+    $display("overrun b: outcomes at offsets %0d to %0d: %s (B: error before the write, A: in its cycle or after)",
+             OVR_FIRST_OFFSET, OVR_LAST_OFFSET, outcomes);
+    ovr_check(last_before >= 0 && first_after > last_before,
+              $sformatf("the sweep did not put errors both before the write and then in its cycle or after it: %s", outcomes));
+    for (int offset = OVR_FIRST_OFFSET; offset <= OVR_LAST_OFFSET; offset++)
+      ovr_check(was_before[offset] == (offset <= last_before),
+                $sformatf("outcome at offset %0d out of order: %s", offset, outcomes));
+    meet = first_after;
+    $display("overrun b: the error meets the write in its cycle at offset %0d", meet);
+
+    // f: an error that sets overrun in the cycle of a write of bit 30 (which
+    // clears only while valid is 0) leaves it set, before, in and after the
+    // write's cycle.
+    ovr_begin("f");
+    for (int offset = meet - 3; offset <= meet + 3; offset++) begin
+      line = {8'hF0 + 8'(offset - meet + 3), 32'hF000_0000 | 32'(offset)};
+      ovr_prepare(1'b1, 1'b0, {8'h3C, 32'(offset)});
+      ovr_error_at_write(32'h4000_0000, offset, line, "f1");
+      ovr_log_error(STATUS_RANGE, line);
+      ovr_expect_log($sformatf("0x4000_0000 written with valid 1 and overrun 0, error at offset %0d", offset));
+    end
+    // The same write from valid 0 and overrun 1 clears overrun when the error
+    // comes in its cycle or after it, since valid was 0 before the write, and
+    // the error then only sets valid. An error before it sets valid first, and
+    // the write clears nothing.
+    for (int offset = meet - 3; offset <= meet + 3; offset++) begin
+      line = {8'hF8 + 8'(offset - meet + 3), 32'hF800_0000 | 32'(offset)};
+      ovr_prepare(1'b0, 1'b1, {8'h3D, 32'(offset)});
+      ovr_error_at_write(32'h4000_0000, offset, line, "f2");
+      if (offset >= meet) ovr_overrun = 1'b0;
+      ovr_valid = 1'b1;
+      ovr_status = STATUS_RANGE;
+      ovr_line = line;
+      ovr_count++;
+      ovr_expect_log($sformatf("0x4000_0000 written with valid 0 and overrun 1, error at offset %0d", offset));
+    end
+
+    // g: a fabric reset alone keeps overrun, a core reset clears it.
+    ovr_begin("g");
+    ovr_range_error(40'h61_0000_0061);
+    ovr_range_error(40'h62_0000_0062);
+    ovr_fabric_reset("fabric reset with valid 1 and overrun 1");
+    ovr_write(REG_ERROR_INFO, 32'h8000_0000);
+    ovr_fabric_reset("fabric reset with valid 0 and overrun 1");
+    ovr_core_reset("core reset with valid 0 and overrun 1");
+    set_enable(1'b1);
+    ovr_range_error(40'h63_0000_0063);
+    ovr_range_error(40'h64_0000_0064);
+    ovr_expect_log("errors after the core reset");
+    ovr_core_reset("core reset with valid 1 and overrun 1");
+
+    $display("overrun: checks by case: a %0d, b %0d, c %0d, d %0d, e %0d, f %0d, g %0d, h %0d", ovr_checks[0],
+             ovr_checks[1], ovr_checks[2], ovr_checks[3], ovr_checks[4], ovr_checks[5], ovr_checks[6], ovr_checks[7]);
+  endtask
+
   // The reference model's case
 
   logic [511:0] case_lines [0:1023];
