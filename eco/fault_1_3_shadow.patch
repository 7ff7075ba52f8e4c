deliberate test bug: release 1.2's slot hand-over, in which a core reset clears the shadow and a slot whose dump was due when the next slot loaded gets no rescue record

--- a/build/1g1_eco/src/rtl/prp_sequencer.v
+++ b/build/1g1_eco/src/rtl/prp_sequencer.v
@@ -377,8 +377,8 @@
             if (shadow_load) begin
                 dump_due <= 1'b0;
             end
-            lost <= (inflight & ~dumped) | (dump_due & ~shadow_load);
-            lost_dump <= dump_due & ~shadow_load;
+            lost <= inflight & ~dumped;
+            lost_dump <= 1'b0;
             if (symbol_seen) begin
                 drop_valid <= 1'b1;
                 drop_sym <= last_sym;
--- a/build/1g1_eco/src/rtl/prp_correlator.v
+++ b/build/1g1_eco/src/rtl/prp_correlator.v
@@ -229,7 +229,7 @@
     // A shadow is handed to the banks when it is dumped, and a core reset
     // alone does not take it back.
     always @(posedge clk) begin
-        if (rst_all) begin
+        if (rst) begin
             shadow_valid <= 1'b0;
         end else if (dump_s5[0]) begin
             shadow_valid <= 1'b1;
