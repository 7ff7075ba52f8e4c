deliberate test bug: release 1.8's commit, which keeps a replica of a symbol already decided in its buffer until the next symbol's first slot, so a replica sent again holds the buffer that the next symbol's replica needs

diff -ru a/build/eco7/src/rtl/prp_replica.v b/build/eco7/src/rtl/prp_replica.v
--- a/build/eco7/src/rtl/prp_replica.v
+++ b/build/eco7/src/rtl/prp_replica.v
@@ -136,7 +136,7 @@
     assign commit_kept = ~commit_refused;
 
     always @(posedge clk_core_free) begin
-        commit_refused <= (refuse_armed & (packet_symbol == refuse_symbol)) | (decided_on & ~packet_age[15]);
+        commit_refused <= refuse_armed & (packet_symbol == refuse_symbol);
     end
 
     always @(posedge clk_core_free) begin
