deliberate test bug: release 1.6's loop-update wait, one bit a slot that any loop update of the slot clears

diff -ru a/build/1g1_eco3/src/rtl/doubs_prp.v b/build/1g1_eco3/src/rtl/doubs_prp.v
--- a/build/1g1_eco3/src/rtl/doubs_prp.v
+++ b/build/1g1_eco3/src/rtl/doubs_prp.v
@@ -499,6 +499,8 @@
         .eval_busy              (eval_busy),
         .eval_slot              (eval_slot),
         .occasion_owed          (occasion_owed),
+        .loop_done              (loop_done),
+        .loop_done_slot         (loop_done_slot),
         .stage_req              (stage_req),
         .stage_ack              (stage_ack),
         .stage_slot             (stage_slot),
diff -ru a/build/1g1_eco3/src/rtl/prp_predictor.v b/build/1g1_eco3/src/rtl/prp_predictor.v
--- a/build/1g1_eco3/src/rtl/prp_predictor.v
+++ b/build/1g1_eco3/src/rtl/prp_predictor.v
@@ -29,6 +29,8 @@
 
     // LOOP COMPLETION
     input  wire [7:0]   occasion_owed,
+    input  wire         loop_done,
+    input  wire [2:0]   loop_done_slot,
 
     // STAGING TO THE CORE
     output reg          stage_req,
@@ -348,6 +350,10 @@
                 mul_count <= mul_count + 3'd1;
             end
 
+            if (loop_done) begin
+                loop_wait[loop_done_slot] <= 1'b0;
+            end
+
             case (state)
                 ST_IDLE: begin
                     if (run_start) begin
@@ -369,7 +375,7 @@
                 ST_SLOT: begin
                     if (~sched_sat_mask[slot]) begin
                         state <= ST_NEXT;
-                    end else if (~(loop_wait[slot] & occasion_owed[slot]) & stage_free) begin
+                    end else if (~loop_wait[slot] & stage_free) begin
                         eval_busy <= 1'b1;
                         eval_slot <= slot;
                         state <= ST_OPEN;
@@ -398,8 +404,8 @@
                 ST_STAGE: begin
                     eval_busy <= 1'b0;
                     symbol_fresh <= 1'b0;
-                    if (last_in_occasion) begin
-                        loop_wait[slot] <= loop_enable;
+                    if (last_in_occasion & loop_enable) begin
+                        loop_wait[slot] <= 1'b1;
                     end
                     state <= ST_NEXT;
                 end
