deliberate test bug: release 1.6's time-base-lost flag, set on every cycle of the div2 logic reset

diff -ru a/build/1g1_eco3/src/rtl/prp_sample_in.v b/build/1g1_eco3/src/rtl/prp_sample_in.v
--- a/build/1g1_eco3/src/rtl/prp_sample_in.v
+++ b/build/1g1_eco3/src/rtl/prp_sample_in.v
@@ -115,13 +115,15 @@
         clear_seen <= flags_clear_req;
     end
 
-    // A reset of this domain alone keeps the counter, so it sets the flag
-    // only through a refused beat.
     always @(posedge clk) begin
-        if (rst_all | refused) begin
+        if (rst) begin
             timebase_lost <= 1'b1;
-        end else if (~rst & (flags_clear_req ^ clear_seen)) begin
-            timebase_lost <= 1'b0;
+        end else begin
+            if (refused) begin
+                timebase_lost <= 1'b1;
+            end else if (flags_clear_req ^ clear_seen) begin
+                timebase_lost <= 1'b0;
+            end
         end
     end
 
