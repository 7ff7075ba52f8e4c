deliberate test bug: release 1.6's SCHEDULE acceptance above 64 lags, which lets sat_mask select slots 5 to 7

diff -ru a/build/eco5/src/rtl/prp_config.v b/build/eco5/src/rtl/prp_config.v
--- a/build/eco5/src/rtl/prp_config.v
+++ b/build/eco5/src/rtl/prp_config.v
@@ -163,8 +163,8 @@
     wire take_header = beat_take & (state == S_HEADER);
     wire take_body   = beat_take & (state == S_BODY);
     wire header_bad  = take_header & ~packet_open & ~header_good;
-    wire body_bad    = take_body & ((beat_last ^ body_end) | (beat_last & mask_over));
-    wire body_done   = take_body & beat_last & body_end & ~mask_over;
+    wire body_bad    = take_body & (beat_last ^ body_end);
+    wire body_done   = take_body & beat_last & body_end;
 
     // The predictor may still be reading slot_q's set when it started on the
     // same edge as the last flip, so segment writes and flips wait for it.
