deliberate test bug: release 1.4's stamps, read from the sequencer's record when beats 0 and 1 are built, with no symbol compare

--- a/build/eco4/src/rtl/prp_report.v
+++ b/build/eco4/src/rtl/prp_report.v
@@ -277,10 +277,10 @@
         end
     end
 
-    wire        overtaken = (stamp_sym != entry[79:64]);
+    wire        overtaken = 1'b0;
     wire [7:0]  flags = {1'b0, entry_dropped, reset_flag, bad_packet, timebase_q, entry[90] | overtaken, entry[89:88]};
-    wire [63:0] beat0 = {8'hC0, 5'd0, cur_slot, flags, entry[87:80], entry[79:64], stamp_wait};
-    wire [63:0] beat1 = {stamp_first, stamp_last};
+    wire [63:0] beat0 = {8'hC0, 5'd0, cur_slot, flags, entry[87:80], entry[79:64], rec_wait};
+    wire [63:0] beat1 = {rec_first, rec_last};
     wire [63:0] beat2 = {entry[15:0], entry[63:16]};
 
     always @(posedge clk) begin
