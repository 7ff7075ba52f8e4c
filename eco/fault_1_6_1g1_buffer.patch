deliberate test bug: release 1.6's replica release, which frees a buffer only when its number lies 1 to 32,767 below the new symbol's, so the last symbol's buffer before a stop can stay full

diff -ru a/build/1g1_eco3/src/rtl/prp_sequencer.v b/build/1g1_eco3/src/rtl/prp_sequencer.v
--- a/build/1g1_eco3/src/rtl/prp_sequencer.v
+++ b/build/1g1_eco3/src/rtl/prp_sequencer.v
@@ -180,7 +180,6 @@
     reg  [2:0]  skip_flags;
     reg         rescue;
     reg         current_buffer;
-    reg         previous_found;         // the last symbol's replica is in current_buffer
     reg         skip_handoff;
     reg         accum_seen;
     wire        replica_found;
@@ -217,7 +216,6 @@
             sw_slot <= 3'd0;
             sw_buffer <= 1'b0;
             rescue <= 1'b0;
-            previous_found <= 1'b0;
         end else begin
             sw_load <= 1'b0;
             buf_release <= 2'd0;
@@ -256,10 +254,8 @@
                         state <= ST_SKIP;
                     end else begin
                         if (stage_first_in_symbol) begin
-                            buf_release[0] <= older0 | (previous_found & ~current_buffer & ~match0);
-                            buf_release[1] <= older1 | (previous_found & current_buffer & ~match1);
+                            buf_release <= {older1, older0};
                             current_buffer <= ~match0;
-                            previous_found <= replica_found;
                         end
                         if (stage_first_in_symbol & ~replica_found) begin
                             skip_flags <= {1'b0, 1'b1, window_over};
