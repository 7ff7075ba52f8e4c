deliberate test bug: release 1.6's SCHEDULE acceptance, taken whenever run is clear though the predictor still runs the old schedule

diff -ru a/build/1g1_eco3/src/rtl/prp_config.v b/build/1g1_eco3/src/rtl/prp_config.v
--- a/build/1g1_eco3/src/rtl/prp_config.v
+++ b/build/1g1_eco3/src/rtl/prp_config.v
@@ -133,7 +133,7 @@
     wire       is_schedule = (header_type == 8'h30);
     wire       is_control  = (header_type == 8'h40);
     wire       header_good = ((is_segments | is_gains) & slot_range & ~beat_last)
-                           | (is_schedule & ~run & pred_idle & ~beat_last)
+                           | (is_schedule & ~run & ~beat_last)
                            | (is_control & beat_last);
     wire       control_ok  = ~packet_open & is_control & beat_last;
 
