diff -ru a/rtl/doubs_prp.v b/rtl/doubs_prp.v
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -569,6 +569,8 @@
         .div2_in_reset   (rst_div2),
         .rep_packet_open (1'b0),
         .res_packet_open (res_packet_open),
+        .core_busy       (seq_busy),
+        .accum_busy      (accum_busy),
         .config_busy     (config_busy)
     );
 
diff -ru a/rtl/prp_config.v b/rtl/prp_config.v
--- a/rtl/prp_config.v
+++ b/rtl/prp_config.v
@@ -53,6 +53,8 @@
     input  wire         div2_in_reset,
     input  wire         rep_packet_open,
     input  wire         res_packet_open,
+    input  wire         core_busy,         // sequencer holds a slot
+    input  wire         accum_busy,        // banks hold a record or an event
 
     output wire         config_busy
 );
@@ -305,10 +307,15 @@
     // STICKY FLAGS
     // Kept through a reset of this domain alone, like the time-base flag.
     // The reset flag is set by any domain's reset while a period runs, a
-    // packet is open on one of the streams or a packet's write is not done.
+    // packet is open on one of the streams, a packet's write is not done, or
+    // a slot is still in the core or the accumulation banks. The last holds
+    // after CONTROL stop too, until the report takes the slot's sums. The
+    // banks' busy is forced high during their reset and one edge after it,
+    // so it is masked there.
     wire clear_request = control_ok & take_header & beat_data[1];
     wire reset_seen    = rst | core_reset_q | div2_reset_q;
-    wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open;
+    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q);
+    wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;
     wire reset_cut     = reset_seen & work_open;
 
     always @(posedge clk) begin
