deliberate test bug: release 1.7's replica release, which frees a buffer above the symbol's number only if the symbol before used it, so replicas sent beyond a stop keep their buffers when the next schedule's numbers lie below them

diff -ru a/build/eco6/src/rtl/prp_sequencer.v b/build/eco6/src/rtl/prp_sequencer.v
--- a/build/eco6/src/rtl/prp_sequencer.v
+++ b/build/eco6/src/rtl/prp_sequencer.v
@@ -277,8 +277,8 @@
                         state <= ST_SKIP;
                     end else begin
                         if (stage_first_in_symbol) begin
-                            buf_release[0] <= older0 | beyond0 | (previous_found & ~current_buffer & ~match0 & unexpected0);
-                            buf_release[1] <= older1 | beyond1 | (previous_found & current_buffer & ~match1 & unexpected1);
+                            buf_release[0] <= older0 | (previous_found & ~current_buffer & ~match0);
+                            buf_release[1] <= older1 | (previous_found & current_buffer & ~match1);
                             current_buffer <= ~match0;
                             previous_found <= replica_found;
                         end
