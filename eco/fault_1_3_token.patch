deliberate test bug: release 1.2's report token request, which only the combined reset clears

--- a/build/1g1_eco/src/rtl/prp_loops.v
+++ b/build/1g1_eco/src/rtl/prp_loops.v
@@ -340,7 +340,7 @@
     // the request is cleared by the same reset. A token not yet taken is
     // dropped with the report's store.
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst_all) begin
             rep_tok_req <= 1'b0;
         end else if ((state == ST_TOKEN) & (rep_tok_req == rep_tok_ack)) begin
             rep_tok_req <= ~rep_tok_req;
