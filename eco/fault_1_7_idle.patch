deliberate test bug: the draft's stop, taken only at an occasion's first symbol after the occasion gap, so a stopped block stays busy for P - M + 1 div4 cycles after its last slot

diff -ru a/build/eco5/src/rtl/prp_predictor.v b/build/eco5/src/rtl/prp_predictor.v
--- a/build/eco5/src/rtl/prp_predictor.v
+++ b/build/eco5/src/rtl/prp_predictor.v
@@ -425,15 +425,12 @@
                 end
 
                 // One symbol a cycle, so an occasion gap of P - M symbols
-                // costs no multiplier. A stop ends the schedule in the gap,
-                // so the block stops once the occasion's last slot is staged.
+                // costs no multiplier.
                 ST_ADVANCE: begin
                     sym <= sym + 16'd1;
                     symbol_start <= symbol_start + 48'd1096;
                     advance_count <= advance_count - 8'd1;
-                    if (~run & (sym_in_occ == 4'd0)) begin
-                        state <= ST_IDLE;
-                    end else if (advance_count == 8'd1) begin
+                    if (advance_count == 8'd1) begin
                         symbol_fresh <= 1'b1;
                         state <= (sym_in_occ == 4'd0) ? ST_DUE : ST_SLOT;
                     end
