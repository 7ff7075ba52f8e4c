deliberate test bug: release 1.6's overrun, set in a period's flags when its first write finds the report holding the slot, whatever the report has read or later drops, and no overrun owed by an overtaken packet

diff -ru a/build/1g1_eco3/src/rtl/prp_accum.v b/build/1g1_eco3/src/rtl/prp_accum.v
--- a/build/1g1_eco3/src/rtl/prp_accum.v
+++ b/build/1g1_eco3/src/rtl/prp_accum.v
@@ -168,7 +168,8 @@
     // no sums of a period that skips opened until its first shadow, which is
     // written rather than added. After a reset of this domain the period
     // flags carry overrun, and every period counts as written.
-    assign flags_next = job_first ? job_flags : (job_flags | period_flags[job_slot]);
+    assign flags_next = job_first ? (job_flags | {(report_stored[job_slot] | (report_reading & (report_slot == job_slot))) & job_write, 2'b00})
+                                  : (job_flags | period_flags[job_slot]);
     assign fresh = job_first | ((period_count[job_slot] == 8'd0) & ~period_flags[job_slot][2]);
     assign count_next = job_first ? {7'd0, job_drain}
                                   : period_count[job_slot] + {7'd0, job_drain & (period_count[job_slot] != 8'hFF)};
diff -ru a/build/1g1_eco3/src/rtl/prp_report.v b/build/1g1_eco3/src/rtl/prp_report.v
--- a/build/1g1_eco3/src/rtl/prp_report.v
+++ b/build/1g1_eco3/src/rtl/prp_report.v
@@ -320,7 +320,7 @@
     end
 
     wire        overtaken = (stamp_sym != entry[79:64]);
-    wire [7:0]  flags = {1'b0, entry_dropped, reset_flag, bad_packet, timebase_q, entry[90] | overtaken | entry_overrun, entry[89:88]};
+    wire [7:0]  flags = {1'b0, entry_dropped, reset_flag, bad_packet, timebase_q, entry[90] | overtaken, entry[89:88]};
     wire [63:0] beat0 = {8'hC0, 5'd0, cur_slot, flags, entry[87:80], entry[79:64], stamp_wait};
     wire [63:0] beat1 = {stamp_first, stamp_last};
     wire [63:0] beat2 = {entry[15:0], entry[63:16]};
