deliberate test bug: release 1.6's stop, read only after the last slot of the occasion that the predictor evaluates, up to an occasion ahead of the correlator

diff -ru a/build/eco5/src/rtl/prp_predictor.v b/build/eco5/src/rtl/prp_predictor.v
--- a/build/eco5/src/rtl/prp_predictor.v
+++ b/build/eco5/src/rtl/prp_predictor.v
@@ -416,7 +416,11 @@
                         end else begin
                             occ_in_period <= occ_in_period + 8'd1;
                         end
-                        state <= ST_ADVANCE;
+                        if (run) begin
+                            state <= ST_ADVANCE;
+                        end else begin
+                            state <= ST_IDLE;
+                        end
                     end else begin
                         sym_in_occ <= sym_in_occ + 4'd1;
                         advance_count <= 8'd1;
@@ -435,7 +439,7 @@
                         state <= ST_IDLE;
                     end else if (advance_count == 8'd1) begin
                         symbol_fresh <= 1'b1;
-                        state <= (sym_in_occ == 4'd0) ? ST_DUE : ST_SLOT;
+                        state <= ST_SLOT;
                     end
                 end
 
