deliberate test bug: release 1.3's reset-flag condition, which ends when the sequencer and the banks are done and leaves out the banks' copy held through their reset, the loops and the report

--- a/build/1g1_eco/src/rtl/prp_config.v
+++ b/build/1g1_eco/src/rtl/prp_config.v
@@ -318,6 +318,6 @@
     wire reset_seen    = rst | core_reset_q | div2_reset_q;
     wire resets_quiet  = ~core_in_reset & ~core_reset_q & ~div2_in_reset & ~div2_reset_q;
-    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy;
+    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q);
     wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;
     wire reset_cut     = reset_seen & work_open;
 
