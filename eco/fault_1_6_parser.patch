deliberate test bug: release 1.6's configuration parser, reset with the div4 logic before it has obeyed the beats that the port took

diff -ru a/build/eco5/src/rtl/prp_config.v b/build/eco5/src/rtl/prp_config.v
--- a/build/eco5/src/rtl/prp_config.v
+++ b/build/eco5/src/rtl/prp_config.v
@@ -150,15 +150,7 @@
     // BEAT TAKE
     wire parser_ready = (state == S_HEADER) | (state == S_BODY) | (state == S_DISCARD);
 
-    assign beat_take = beat_valid & parser_ready;
-
-    // PARSER RESET
-    // A reset of this domain alone reaches the parser only once it has taken
-    // the beats left in the port and ended its table write and set flip, so
-    // no packet whose tlast the port took is lost. A packet still open then
-    // drops its remaining beats through packet_open.
-    wire parser_idle  = ~beat_valid & parser_ready;
-    wire parser_reset = rst_all | (rst & parser_idle);
+    assign beat_take = beat_valid & parser_ready & ~rst;
 
     wire take_header = beat_take & (state == S_HEADER);
     wire take_body   = beat_take & (state == S_BODY);
@@ -174,7 +166,7 @@
 
     // PARSER STATE
     always @(posedge clk) begin
-        if (parser_reset) begin
+        if (rst) begin
             state <= S_HEADER;
         end else begin
             case (state)
@@ -255,7 +247,7 @@
 
     // TABLE WRITE REQUEST
     always @(posedge clk) begin
-        if (parser_reset) begin
+        if (rst) begin
             parser_req <= 1'b0;
         end else if (parser_req) begin
             parser_req <= ~parser_gnt;
@@ -432,14 +424,12 @@
         end
     end
 
-    // A CONTROL packet that the parser takes while the reset lasts came in
-    // before the reset, so its clear leaves the reset flag set.
     always @(posedge clk) begin
         if (rst_all) begin
             reset_flag <= 1'b0;
         end else if (reset_cut) begin
             reset_flag <= 1'b1;
-        end else if (clear_request & ~rst) begin
+        end else if (clear_request) begin
             reset_flag <= 1'b0;
         end
     end
@@ -454,16 +444,15 @@
 
     // TABLE ARBITER
     // A grant is registered together with the macro request, so a client
-    // still holding its request in the grant cycle is masked. While the
-    // domain is in reset only the parser is served.
-    wire [2:0] request = {parser_req, pred_tbl_req & ~rst, loops_tbl_req & ~rst} & ~gnt_q;
+    // still holding its request in the grant cycle is masked.
+    wire [2:0] request = {parser_req, pred_tbl_req, loops_tbl_req} & ~gnt_q;
     wire       pick_loops  = request[0];
     wire       pick_pred   = request[1] & ~request[0];
     wire       pick_parser = request[2] & ~request[1] & ~request[0];
     wire [5:0] parser_address = (kind_q == K_GAINS) ? {slot_q, 3'd4} : {slot_q, 1'b0, ~active_set[slot_q], phase_entry_q};
 
     always @(posedge clk) begin
-        if (parser_reset) begin
+        if (rst) begin
             gnt_q <= 3'd0;
             enable_q <= 1'b0;
             write_q <= 1'b0;
