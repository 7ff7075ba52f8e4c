deliberate test bug: release 1.6's skip of a dropped symbol's slot, taken before the slot's window is in the ring

diff -ru a/build/1g1_eco3/src/rtl/prp_sequencer.v b/build/1g1_eco3/src/rtl/prp_sequencer.v
--- a/build/1g1_eco3/src/rtl/prp_sequencer.v
+++ b/build/1g1_eco3/src/rtl/prp_sequencer.v
@@ -243,17 +243,15 @@
                 // every slot of the symbol is skipped. The last symbol's own
                 // buffer is released whatever its number, since a new
                 // schedule may start below it or more than half the number
-                // range above it. A slot of a dropped symbol still waits
-                // for its window, so that its skip record replaces the
-                // slot's record and report no sooner than a streamed symbol.
+                // range above it.
                 ST_CHECK: begin
-                    if (~window_ready) begin
+                    if (dropped) begin
+                        skip_flags <= drop_flags;
+                        state <= ST_SKIP;
+                    end else if (~window_ready) begin
                         if (wait_count != 16'hffff) begin
                             wait_count <= wait_count + 16'd1;
                         end
-                    end else if (dropped) begin
-                        skip_flags <= drop_flags;
-                        state <= ST_SKIP;
                     end else begin
                         if (stage_first_in_symbol) begin
                             buf_release[0] <= older0 | (previous_found & ~current_buffer & ~match0);
