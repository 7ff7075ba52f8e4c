deliberate test bug: release 1.2's loops, which acknowledge an occasion event during their own reset

--- a/build/1g1_eco/src/rtl/prp_loops.v
+++ b/build/1g1_eco/src/rtl/prp_loops.v
@@ -358,7 +358,7 @@
     always @(posedge clk) begin
         if (rst_all) begin
             occ_ack <= 1'b0;
-        end else if (~rst & (state == ST_IDLE) & (occ_req != occ_ack) & (lp_req == lp_ack)) begin
+        end else if ((state == ST_IDLE) & (occ_req != occ_ack) & (lp_req == lp_ack)) begin
             occ_ack <= ~occ_ack;
         end
     end
