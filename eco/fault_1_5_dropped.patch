deliberate test bug: release 1.4's unflagged replacement, a report replaced before its packet started sets no flag in the slot's next packet

--- a/build/1g1_eco2/src/rtl/prp_report.v
+++ b/build/1g1_eco2/src/rtl/prp_report.v
@@ -278,7 +278,7 @@
     end
 
     wire        overtaken = (stamp_sym != entry[79:64]);
-    wire [7:0]  flags = {1'b0, entry_dropped, reset_flag, bad_packet, timebase_q, entry[90] | overtaken, entry[89:88]};
+    wire [7:0]  flags = {1'b0, 1'b0, reset_flag, bad_packet, timebase_q, entry[90] | overtaken, entry[89:88]};
     wire [63:0] beat0 = {8'hC0, 5'd0, cur_slot, flags, entry[87:80], entry[79:64], stamp_wait};
     wire [63:0] beat1 = {stamp_first, stamp_last};
     wire [63:0] beat2 = {entry[15:0], entry[63:16]};
