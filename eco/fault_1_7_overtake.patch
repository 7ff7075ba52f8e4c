deliberate test bug: release 1.7's overtake hold of two div2 cycles, which a strobe that stretches the div4 period can end before the report's next edge

diff -ru a/build/eco6/src/rtl/prp_accum.v b/build/eco6/src/rtl/prp_accum.v
--- a/build/eco6/src/rtl/prp_accum.v
+++ b/build/eco6/src/rtl/prp_accum.v
@@ -366,8 +366,8 @@
             overtake_stored <= 1'b0;
             overtake_read <= 1'b0;
         end else begin
-            hit_stored_q <= hit_stored | (hit_stored_q & ~div4_tick);
-            hit_read_q <= hit_read | (hit_read_q & ~div4_tick);
+            hit_stored_q <= hit_stored;
+            hit_read_q <= hit_read;
             overtake_stored <= hit_stored | hit_stored_q;
             overtake_read <= hit_read | hit_read_q;
         end
