diff --git a/rtl/doubs_prp.v b/rtl/doubs_prp.v
index 60fb88d..4a9282a 100644
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -173,6 +173,7 @@ module doubs_prp #(
     wire         eval_busy;
     wire [2:0]   eval_slot;
     wire [7:0]   active_set;
+    wire         tbl_written;
     wire [47:0]  sched_first_abs;
     wire [15:0]  sched_first_sym;
     wire [7:0]   sched_sat_mask;
@@ -473,6 +474,7 @@ module doubs_prp #(
         .pred_tbl_wdata         (pred_tbl_wdata),
         .pred_tbl_gnt           (pred_tbl_gnt),
         .tbl_rdata              (tbl_rdata),
+        .tbl_written            (tbl_written),
         .eval_busy              (eval_busy),
         .eval_slot              (eval_slot),
         .loop_done              (loop_done),
@@ -515,6 +517,7 @@ module doubs_prp #(
         .loops_tbl_wdata (loops_tbl_wdata),
         .loops_tbl_gnt   (loops_tbl_gnt),
         .tbl_rdata       (tbl_rdata),
+        .tbl_written     (tbl_written),
         .rep_tok_req     (rep_tok_req),
         .rep_tok_info    (rep_tok_info),
         .rep_tok_ack     (rep_tok_ack),
@@ -546,6 +549,7 @@ module doubs_prp #(
         .pred_tbl_wdata  (pred_tbl_wdata),
         .pred_tbl_gnt    (pred_tbl_gnt),
         .tbl_rdata       (tbl_rdata),
+        .tbl_written     (tbl_written),
         .eval_busy       (eval_busy),
         .eval_slot       (eval_slot),
         .active_set      (active_set),
diff --git a/rtl/prp_clocks.v b/rtl/prp_clocks.v
index 0254fac..90a51f8 100644
--- a/rtl/prp_clocks.v
+++ b/rtl/prp_clocks.v
@@ -190,17 +190,32 @@ module prp_clocks (
     reg rst_all_core_q;
     reg rst_all_div2_q;
     reg rst_all_div4_q;
+    reg all_met;                          // the three resets have met on a core edge
+    wire all_now;
+
+    assign all_now = rst_core & rst_div2 & rst_div4;
+
+    // The overlap of the three resets can fall between two divided edges, so
+    // it is found on the core's free branch and held until every domain has
+    // left its reset. A divided domain then takes it on its next edge.
+    always @(posedge clk_core_free) begin
+        if (all_now) begin
+            all_met <= 1'b1;
+        end else if (~rst_core & ~rst_div2 & ~rst_div4) begin
+            all_met <= 1'b0;
+        end
+    end
 
     always @(posedge clk_core_free) begin
-        rst_all_core_q <= rst_core & rst_div2 & rst_div4;
+        rst_all_core_q <= all_now;
     end
 
     always @(posedge clk_div2_free) begin
-        rst_all_div2_q <= rst_core & rst_div2 & rst_div4;
+        rst_all_div2_q <= all_now | (all_met & rst_div2);
     end
 
     always @(posedge clk_div4_free) begin
-        rst_all_div4_q <= rst_core & rst_div2 & rst_div4;
+        rst_all_div4_q <= all_now | (all_met & rst_div4);
     end
 
     assign rst_all_core = rst_all_core_q;
diff --git a/rtl/prp_config.v b/rtl/prp_config.v
index c9d8937..4fd3183 100644
--- a/rtl/prp_config.v
+++ b/rtl/prp_config.v
@@ -34,6 +34,7 @@ module prp_config (
 
     // SEGMENT SETS AND SCHEDULE
     output reg  [7:0]   active_set,
+    output reg          tbl_written,       // read entry's slot has written loop state
     output reg  [47:0]  sched_first_abs,
     output reg  [15:0]  sched_first_sym,
     output reg  [7:0]   sched_sat_mask,
@@ -83,6 +84,8 @@ module prp_config (
     reg          write_q;
     reg  [5:0]   address_q;
     reg  [1:0]   read_pipe;
+    reg  [7:0]   loop_written;            // loop state written since the combined reset
+    reg          read_written;
     reg          core_reset_q;
     reg          div2_reset_q;
 
@@ -241,6 +244,30 @@ module prp_config (
         end
     end
 
+    // LOOP STATE WRITTEN
+    // The table's content is undefined at power-up and survives any reset, so
+    // a slot's loop state counts only once the loops have written it since
+    // the combined reset. The bit is read on the macro's read edge and passed
+    // on with the read data, so a reader never pairs an old entry with a bit
+    // set by a later write.
+    always @(posedge clk) begin
+        if (rst_all) begin
+            loop_written <= 8'd0;
+        end else if (enable_q & write_q & (address_q[2:0] == 3'd5)) begin
+            loop_written[address_q[5:3]] <= 1'b1;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (enable_q & ~write_q) begin
+            read_written <= loop_written[address_q[5:3]];
+        end
+
+        if (read_pipe[0]) begin
+            tbl_written <= read_written;
+        end
+    end
+
     // SCHEDULE
     always @(posedge clk) begin
         if (rst) begin
diff --git a/rtl/prp_loops.v b/rtl/prp_loops.v
index 8971b6d..0088c04 100644
--- a/rtl/prp_loops.v
+++ b/rtl/prp_loops.v
@@ -25,6 +25,7 @@ module prp_loops #(
     output wire [255:0] loops_tbl_wdata,
     input  wire         loops_tbl_gnt,
     input  wire [255:0] tbl_rdata,
+    input  wire         tbl_written,
 
     // REPORT TOKENS
     output reg          rep_tok_req,
@@ -301,9 +302,10 @@ module prp_loops #(
             loop_enable <= tbl_rdata[40];
         end
 
-        // A state left by an earlier user of the slot starts again from zero.
+        // A state left by an earlier user of the slot, or not written since
+        // the combined reset, starts again from zero.
         if (read_done & (state == ST_LOOP)) begin
-            if (tbl_rdata[183:176] == gains_start) begin
+            if (tbl_written & (tbl_rdata[183:176] == gains_start)) begin
                 corr_d <= tbl_rdata[47:0];
                 rate_d <= tbl_rdata[95:48];
                 corr_p <= tbl_rdata[135:96];
diff --git a/rtl/prp_predictor.v b/rtl/prp_predictor.v
index e7ae3ff..b562dcc 100644
--- a/rtl/prp_predictor.v
+++ b/rtl/prp_predictor.v
@@ -22,6 +22,7 @@ module prp_predictor (
     output wire [255:0] pred_tbl_wdata,
     input  wire         pred_tbl_gnt,
     input  wire [255:0] tbl_rdata,
+    input  wire         tbl_written,
     output reg          eval_busy,
     output reg  [2:0]   eval_slot,
 
@@ -176,9 +177,10 @@ module prp_predictor (
             loop_enable <= tbl_rdata[40];
         end
 
-        // A loop state left by an earlier user of the slot reads as zero.
+        // A loop state left by an earlier user of the slot, or not written
+        // since the combined reset, reads as zero.
         if (read_done & (state == ST_LOOP)) begin
-            if (tbl_rdata[183:176] == gains_start) begin
+            if (tbl_written & (tbl_rdata[183:176] == gains_start)) begin
                 corr_d <= tbl_rdata[47:0];
                 corr_p <= tbl_rdata[135:96];
             end else begin
