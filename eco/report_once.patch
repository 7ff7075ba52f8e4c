diff -ru a/rtl/doubs_prp.v b/rtl/doubs_prp.v
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -571,6 +571,8 @@
         .res_packet_open (res_packet_open),
         .core_busy       (seq_busy),
         .accum_busy      (accum_busy),
+        .loops_busy      (loops_busy),
+        .report_busy     (report_busy),
         .config_busy     (config_busy)
     );
 
diff -ru a/rtl/prp_config.v b/rtl/prp_config.v
--- a/rtl/prp_config.v
+++ b/rtl/prp_config.v
@@ -55,6 +55,8 @@
     input  wire         res_packet_open,
     input  wire         core_busy,         // sequencer holds a slot
     input  wire         accum_busy,        // banks hold a record or an event
+    input  wire         loops_busy,        // loops update a slot or hold its token
+    input  wire         report_busy,       // report holds a token or a packet
 
     output wire         config_busy
 );
@@ -90,6 +92,7 @@
     reg          read_written;
     reg          core_reset_q;
     reg          div2_reset_q;
+    reg          held_q;          // slot held, as seen before a core or div2 reset
 
     // STREAM PORT
     prp_config_port u_port (
@@ -308,13 +311,13 @@
     // Kept through a reset of this domain alone, like the time-base flag.
     // The reset flag is set by any domain's reset while a period runs, a
     // packet is open on one of the streams, a packet's write is not done, or
-    // a slot is still in the core or the accumulation banks. The last holds
-    // after CONTROL stop too, until the report takes the slot's sums. The
-    // banks' busy is forced high during their reset and one edge after it,
-    // so it is masked there.
+    // a slot is held anywhere from the sequencer to the report. The last
+    // holds after CONTROL stop too, until the report has taken the slot's
+    // sums.
     wire clear_request = control_ok & take_header & beat_data[1];
     wire reset_seen    = rst | core_reset_q | div2_reset_q;
-    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q);
+    wire resets_quiet  = ~core_in_reset & ~core_reset_q & ~div2_in_reset & ~div2_reset_q;
+    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy;
     wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;
     wire reset_cut     = reset_seen & work_open;
 
@@ -323,6 +326,18 @@
         div2_reset_q <= div2_in_reset;
     end
 
+    // The banks' busy is forced high during their reset and one edge after
+    // it, and the sequencer may hand its slot to the banks on the edges
+    // where a reset begins. The copy from the last edge with no core or div2
+    // reset in view therefore stands in for both while such a reset lasts.
+    always @(posedge clk) begin
+        if (rst_all) begin
+            held_q <= 1'b0;
+        end else if (resets_quiet) begin
+            held_q <= core_busy | accum_busy;
+        end
+    end
+
     always @(posedge clk) begin
         if (rst_all) begin
             bad_packet <= 1'b0;
diff -ru a/rtl/prp_loops.v b/rtl/prp_loops.v
--- a/rtl/prp_loops.v
+++ b/rtl/prp_loops.v
@@ -336,8 +336,11 @@
     end
 
     // TOKENS TO THE REPORT
+    // The report is reset with this domain, and clears its acknowledge, so
+    // the request is cleared by the same reset. A token not yet taken is
+    // dropped with the report's store.
     always @(posedge clk) begin
-        if (rst_all) begin
+        if (rst) begin
             rep_tok_req <= 1'b0;
         end else if ((state == ST_TOKEN) & (rep_tok_req == rep_tok_ack)) begin
             rep_tok_req <= ~rep_tok_req;
