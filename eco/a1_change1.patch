--- a/rtl/itp_lookup_port.v
+++ b/rtl/itp_lookup_port.v
@@ -137,14 +137,26 @@
     wire [1:0]   claim_hit = claim & {bank1_result_data[200], bank0_result_data[200]} & {2{enable_result_q}};
     wire         hit = |claim_hit;
 
-    // count valid slots straight from the bank results
-    wire [3:0] valid0 = {bank0_result_data[199], bank0_result_data[149], bank0_result_data[99], bank0_result_data[49]};
-    wire [3:0] valid1 = {bank1_result_data[199], bank1_result_data[149], bank1_result_data[99], bank1_result_data[49]};
-    wire two_valid0 = (valid0[0] & (valid0[1] | valid0[2] | valid0[3])) | (valid0[1] & (valid0[2] | valid0[3]))
-                    | (valid0[2] & valid0[3]);
-    wire two_valid1 = (valid1[0] & (valid1[1] | valid1[2] | valid1[3])) | (valid1[1] & (valid1[2] | valid1[3]))
-                    | (valid1[2] & valid1[3]);
-    wire second_valid = (claim_hit[0] & two_valid0) | (claim_hit[1] & two_valid1);
+    // count eligible slots straight from the bank results
+    // A slot is eligible when it is valid with a counter of 2 or more. The
+    // runner-up has a counter of 2 or more exactly when two slots are eligible.
+    wire [3:0] eligible0 = {
+        bank0_result_data[199] & (bank0_result_data[198:196] >= 3'd2),
+        bank0_result_data[149] & (bank0_result_data[148:146] >= 3'd2),
+        bank0_result_data[99] & (bank0_result_data[98:96] >= 3'd2),
+        bank0_result_data[49] & (bank0_result_data[48:46] >= 3'd2)
+    };
+    wire [3:0] eligible1 = {
+        bank1_result_data[199] & (bank1_result_data[198:196] >= 3'd2),
+        bank1_result_data[149] & (bank1_result_data[148:146] >= 3'd2),
+        bank1_result_data[99] & (bank1_result_data[98:96] >= 3'd2),
+        bank1_result_data[49] & (bank1_result_data[48:46] >= 3'd2)
+    };
+    wire two_eligible0 = (eligible0[0] & (eligible0[1] | eligible0[2] | eligible0[3]))
+                       | (eligible0[1] & (eligible0[2] | eligible0[3])) | (eligible0[2] & eligible0[3]);
+    wire two_eligible1 = (eligible1[0] & (eligible1[1] | eligible1[2] | eligible1[3]))
+                       | (eligible1[1] & (eligible1[2] | eligible1[3])) | (eligible1[2] & eligible1[3]);
+    wire second_valid = (claim_hit[0] & two_eligible0) | (claim_hit[1] & two_eligible1);
 
     // rank the valid slots of both results by counter, ties to the lower slot
     reg [7:0] slot_first;
