--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -4,7 +4,7 @@
 // bridge_valid. Configuration writes and invalidate are refused with an error
 // unless the verifier is disabled, idle and unlocked, and a refused write
 // changes nothing. The lock is set by software and cleared only by the core
-// reset.
+// reset. ERROR_INFO bit 30 flags an error logged over an unread entry.
 `default_nettype none
 
 module control_registers (
@@ -180,9 +180,28 @@
     reg [7:0]  error_line_high;
     reg [7:0]  error_info_status;
     reg        error_info_valid;
+    reg        error_info_overrun;
 
     wire clear_error_valid = write_accepted && select_error_info && bridge_wdata[31];
 
+    // Overrun (release 2.1): an error logged over an entry that is still
+    // valid and not cleared in the same cycle sets it. A write of 1 to bit
+    // 30 clears it only while valid was already 0, so one write of both bits
+    // cannot drop an unread entry and its trace together. A set wins over a
+    // clear in the same cycle.
+    wire set_overrun = error_valid && error_info_valid && !clear_error_valid;
+    wire clear_overrun = write_accepted && select_error_info && bridge_wdata[30] && !error_info_valid;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            error_info_overrun <= 1'b0;
+        end else if (set_overrun) begin
+            error_info_overrun <= 1'b1;
+        end else if (clear_overrun) begin
+            error_info_overrun <= 1'b0;
+        end
+    end
+
     // An error in the same cycle as a clear wins, so no event is lost.
     always @(posedge clk) begin
         if (reset) begin
@@ -239,7 +258,7 @@
             read_value = error_line_low;
         end
         if (select_error_info) begin
-            read_value = {error_info_valid, 15'd0, error_info_status, error_line_high};
+            read_value = {error_info_valid, error_info_overrun, 14'd0, error_info_status, error_line_high};
         end
         if (select_root && !root_high) begin
             read_value = root_selected[31:0];
