deliberate test bug: release 1.2's reset-flag condition, which sets the flag only while the schedule runs or a packet is open

--- a/build/eco3/src/rtl/prp_config.v
+++ b/build/eco3/src/rtl/prp_config.v
@@ -318,7 +318,7 @@
     wire reset_seen    = rst | core_reset_q | div2_reset_q;
     wire resets_quiet  = ~core_in_reset & ~core_reset_q & ~div2_in_reset & ~div2_reset_q;
     wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy;
-    wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;
+    wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open;
     wire reset_cut     = reset_seen & work_open;
 
     always @(posedge clk) begin
