deliberate test bug: release 1.2's slot hand-over, in which a core reset clears the shadow and a slot leaves flight only once the banks are seen busy

--- a/build/eco3/src/rtl/prp_sequencer.v
+++ b/build/eco3/src/rtl/prp_sequencer.v
@@ -370,10 +370,7 @@
             skip_handoff <= 1'b0;
             accum_seen <= 1'b0;
         end else if (rst) begin
-            if (dumped) begin
-                inflight <= 1'b0;
-            end
-            lost <= inflight & ~dumped;
+            lost <= inflight;
             if (symbol_seen) begin
                 drop_valid <= 1'b1;
                 drop_sym <= last_sym;
@@ -401,7 +398,7 @@
                 inflight_sym <= stage_sym;
             end else if ((state == ST_STREAM) & tok_last) begin
                 tokens_done <= 1'b1;
-            end else if (dumped) begin
+            end else if (inflight & tokens_done & shadow_valid & accum_busy) begin
                 inflight <= 1'b0;
             end
 
--- a/build/eco3/src/rtl/prp_correlator.v
+++ b/build/eco3/src/rtl/prp_correlator.v
@@ -227,7 +227,7 @@
     // A shadow is handed to the banks when it is dumped, and a core reset
     // alone does not take it back.
     always @(posedge clk) begin
-        if (rst_all) begin
+        if (rst) begin
             shadow_valid <= 1'b0;
         end else if (dump_s5[0]) begin
             shadow_valid <= 1'b1;
