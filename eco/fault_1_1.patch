deliberate test bug: release 1.1's loop-state rule, which takes a loop-state entry as valid whenever its start number matches the gains

--- a/build/eco2/src/rtl/prp_loops.v
+++ b/build/eco2/src/rtl/prp_loops.v
@@ -305,7 +305,7 @@
         // A state left by an earlier user of the slot, or not written since
         // the combined reset, starts again from zero.
         if (read_done & (state == ST_LOOP)) begin
-            if (tbl_written & (tbl_rdata[183:176] == gains_start)) begin
+            if (tbl_rdata[183:176] == gains_start) begin
                 corr_d <= tbl_rdata[47:0];
                 rate_d <= tbl_rdata[95:48];
                 corr_p <= tbl_rdata[135:96];
--- a/build/eco2/src/rtl/prp_predictor.v
+++ b/build/eco2/src/rtl/prp_predictor.v
@@ -180,7 +180,7 @@
         // A loop state left by an earlier user of the slot, or not written
         // since the combined reset, reads as zero.
         if (read_done & (state == ST_LOOP)) begin
-            if (tbl_written & (tbl_rdata[183:176] == gains_start)) begin
+            if (tbl_rdata[183:176] == gains_start) begin
                 corr_d <= tbl_rdata[47:0];
                 corr_p <= tbl_rdata[135:96];
             end else begin
