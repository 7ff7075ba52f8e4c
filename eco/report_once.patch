diff -ru a/rtl/doubs_prp.v b/rtl/doubs_prp.v
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -314,6 +314,7 @@
     ) u_correlator (
         .clk          (clk_core_gated),
         .rst          (rst_core),
+        .rst_all      (rst_all_core),
         .dump_info    ({7'd0, dump_info}),
         .dump_sym     (dump_sym),
         .dr_valid     (dr_valid),
@@ -571,6 +572,8 @@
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
diff -ru a/rtl/prp_correlator.v b/rtl/prp_correlator.v
--- a/rtl/prp_correlator.v
+++ b/rtl/prp_correlator.v
@@ -4,6 +4,7 @@
 ) (
     input  wire              clk,
     input  wire              rst,
+    input  wire              rst_all,
 
     // SATELLITE SWITCH
     input  wire [15:0]       dump_info,
@@ -116,7 +117,6 @@
             settle_s4 <= {QUARTERS{1'b0}};
             dump_s5 <= {QUARTERS{1'b0}};
             shift_s3 <= {QUARTERS{1'b0}};
-            done_s3 <= 1'b0;
         end else begin
             valid_s2 <= {QUARTERS{valid_s1}};
             first_s2 <= {QUARTERS{first_s1}};
@@ -125,16 +125,24 @@
             settle_s4 <= settle_s3;
             dump_s5 <= settle_s4;
             shift_s3 <= {QUARTERS{shadow_shift & div2_tick}};
-            done_s3 <= (shadow_done ^ done_seen) & div2_tick;
         end
     end
 
     // The drain's end is a toggle from the accumulation side, which only the
-    // combined reset clears, so a core reset takes its current value.
+    // combined reset clears. A core reset alone keeps a dumped shadow for
+    // the banks, so the toggle is still taken during that reset.
     reg done_seen;
 
     always @(posedge clk) begin
-        if (rst | div2_tick) begin
+        if (rst_all) begin
+            done_s3 <= 1'b0;
+        end else begin
+            done_s3 <= (shadow_done ^ done_seen) & div2_tick;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst_all | div2_tick) begin
             done_seen <= shadow_done;
         end
     end
@@ -202,7 +210,7 @@
     end
 
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst_all) begin
             shadow_info <= 16'd0;
         end else if (dump_s5[0]) begin
             shadow_info <= info_run;
@@ -216,8 +224,10 @@
     end
 
     // SHADOW STATUS
+    // A shadow is handed to the banks when it is dumped, and a core reset
+    // alone does not take it back.
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst_all) begin
             shadow_valid <= 1'b0;
         end else if (dump_s5[0]) begin
             shadow_valid <= 1'b1;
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
@@ -355,7 +358,7 @@
     always @(posedge clk) begin
         if (rst_all) begin
             occ_ack <= 1'b0;
-        end else if ((state == ST_IDLE) & (occ_req != occ_ack) & (lp_req == lp_ack)) begin
+        end else if (~rst & (state == ST_IDLE) & (occ_req != occ_ack) & (lp_req == lp_ack)) begin
             occ_ack <= ~occ_ack;
         end
     end
diff -ru a/rtl/prp_sequencer.v b/rtl/prp_sequencer.v
--- a/rtl/prp_sequencer.v
+++ b/rtl/prp_sequencer.v
@@ -141,8 +141,11 @@
     // SLOT IN FLIGHT
     // A slot is in flight from sw_load until its lanes reach the shadow. The
     // flags below survive a core reset alone, so a slot cut by that reset
-    // still gets a skip record and the rest of its symbol is dropped.
+    // still gets a skip record and the rest of its symbol is dropped. A slot
+    // whose shadow was dumped belongs to the banks and gets none.
     reg         inflight;
+    reg         shadow_seen;            // shadow_valid one edge earlier
+    wire        dumped;
     reg         tokens_done;
     reg  [5:0]  inflight_info;          // {last_in_period, last_in_occasion, first_in_period, slot}
     reg  [15:0] inflight_sym;
@@ -162,6 +165,15 @@
     end
 
     assign dump_pending = inflight & ~lost;
+    assign dumped = inflight & tokens_done & shadow_valid & ~shadow_seen;
+
+    always @(posedge clk) begin
+        if (rst_all) begin
+            shadow_seen <= 1'b0;
+        end else begin
+            shadow_seen <= shadow_valid;
+        end
+    end
 
     // SLOT DECISION
     reg  [15:0] wait_count;
@@ -358,7 +370,10 @@
             skip_handoff <= 1'b0;
             accum_seen <= 1'b0;
         end else if (rst) begin
-            lost <= inflight;
+            if (dumped) begin
+                inflight <= 1'b0;
+            end
+            lost <= inflight & ~dumped;
             if (symbol_seen) begin
                 drop_valid <= 1'b1;
                 drop_sym <= last_sym;
@@ -386,7 +401,7 @@
                 inflight_sym <= stage_sym;
             end else if ((state == ST_STREAM) & tok_last) begin
                 tokens_done <= 1'b1;
-            end else if (inflight & tokens_done & shadow_valid & accum_busy) begin
+            end else if (dumped) begin
                 inflight <= 1'b0;
             end
 
