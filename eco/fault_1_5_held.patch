deliberate test bug: release 1.4's reset flag condition, with no held state from an occasion's staging to its loop update

--- a/build/1g1_eco2/src/rtl/prp_config.v
+++ b/build/1g1_eco2/src/rtl/prp_config.v
@@ -328,8 +328,7 @@
     wire clear_request = control_ok & take_header & beat_data[1];
     wire reset_seen    = rst | core_reset_q | div2_reset_q;
     wire resets_quiet  = ~core_in_reset & ~core_reset_q & ~div2_in_reset & ~div2_reset_q;
-    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy
-                       | (|occasion_open) | (|occasion_owed);
+    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy;
     wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;
     wire reset_cut     = reset_seen & work_open;
 
