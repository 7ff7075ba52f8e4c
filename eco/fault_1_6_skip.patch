deliberate test bug: release 1.6's skip record, which writes zeros into the slot's entries at once when it opens a period

diff -ru a/build/eco5/src/rtl/prp_accum.v b/build/eco5/src/rtl/prp_accum.v
--- a/build/eco5/src/rtl/prp_accum.v
+++ b/build/eco5/src/rtl/prp_accum.v
@@ -176,8 +176,8 @@
     // JOB CONTROL
     assign issue = (state == RUN) & ~issue_phase & (issue_lane != LAGS);
     assign pipe_empty = ~stage1_valid & ~stage2_valid & ~stage3_valid;
-    assign job_read = job_drain & job_write & ~(book ? fresh : job_fresh);
-    assign add_old = job_drain & job_write & ~job_fresh;
+    assign job_read = job_drain & ~job_first & job_write;
+    assign add_old = job_drain & ~job_first & job_write;
     assign occasion_free = ~(occ_req ^ occ_ack);
     assign job_done = (state == RUN) & (issue_lane == LAGS) & pipe_empty;
 
@@ -224,7 +224,8 @@
             job_flags <= record_flags;
             issue_entry <= record_slot * STRIDE;
             issue_phase <= 1'b0;
-            if (start_drain) begin
+            // A skip that starts no period writes nothing and drains nothing.
+            if (start_drain | (record_first & record_accumulates)) begin
                 issue_lane <= 7'd0;
             end else begin
                 issue_lane <= LAGS;
