deliberate test bug: release 1.4's report token, held for the header in progress, with the header built from the store and not from its copy

--- a/build/eco4/src/rtl/prp_report.v
+++ b/build/eco4/src/rtl/prp_report.v
@@ -87,7 +87,8 @@
 
     // Every token is taken on arrival, because the packet in progress is
     // built from its own copy of the entry.
-    wire tok_take = tok_new;
+    wire tok_held = (heading & (tok_slot == cur_slot)) | (start & (tok_slot == pick_slot));
+    wire tok_take = tok_new & ~tok_held;
     wire tok_store = tok_take & tok_in_period;
 
     // TOKEN STORE
@@ -138,10 +139,8 @@
     end
 
     // PACKET COPY
-    always @(posedge clk) begin
-        if (start) begin
-            entry <= store[pick_slot];
-        end
+    always @(*) begin
+        entry = store[cur_slot];
     end
 
     always @(posedge clk) begin
