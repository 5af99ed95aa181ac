--- a/rtl/itp_events.v
+++ b/rtl/itp_events.v
@@ -33,7 +33,7 @@
     wire         holding_clk;
     reg  [255:0] counter_snapshot_q;
     reg  [2:0]   status_snapshot_q;
-    wire [1:0]   reserved_tie;
+    reg  [1:0]   overflow_q;
     integer      k;
 
     (* keep *)
@@ -85,16 +85,15 @@
         end
     end
 
-    // tie off reserved status bits
-    (* keep *)
-    TIELOx1_ASAP7_75t_R u_reserved_tie0 (
-        .L(reserved_tie[0])
-    );
-
-    (* keep *)
-    TIELOx1_ASAP7_75t_R u_reserved_tie1 (
-        .L(reserved_tie[1])
-    );
+    // flag queue overflows until the next clear
+    // A drop in the cycle of a clear is lost, as for the DROPS counters.
+    always @(posedge clk) begin
+        if (reset | clear_event) begin
+            overflow_q <= 2'b0;
+        end else begin
+            overflow_q <= overflow_q | resolve_dropped;
+        end
+    end
 
     // load the holding register on a snapshot
     itp_clock_gate u_holding_gate (
@@ -107,7 +106,7 @@
     always @(posedge holding_clk) begin
         counter_snapshot_q <= counter_q;
         status_snapshot_q <= {update_enable, lookup_enable, init_done};
-        reserved_snapshot_q <= reserved_tie;
+        reserved_snapshot_q <= overflow_q;
     end
 
     assign snapshot_data = {27'd0, reserved_snapshot_q, status_snapshot_q, counter_snapshot_q};
