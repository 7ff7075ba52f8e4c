deliberate test bug: release 1.7's arming of the accumulation engine on a div2 edge that sees shadow_valid low, which a stretched div2 period can miss when a dump waits

diff -ru a/build/1g1_eco4/src/rtl/prp_accum.v b/build/1g1_eco4/src/rtl/prp_accum.v
--- a/build/1g1_eco4/src/rtl/prp_accum.v
+++ b/build/1g1_eco4/src/rtl/prp_accum.v
@@ -196,7 +196,7 @@
             // back, a level that a stretched div2 period cannot miss, where
             // the short low gap of shadow_valid before a waiting dump can be
             // missed.
-            if ((state == IDLE) & (shadow_done_seen == shadow_done)) begin
+            if (~shadow_valid) begin
                 armed <= 1'b1;
             end
             case (state)
