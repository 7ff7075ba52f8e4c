deliberate test bug: the draft's due compare on 24 bits of the ring's written count, which wraps when the next occasion lies more than 2^25 samples behind the ring

diff -ru a/build/eco5/src/rtl/prp_predictor.v b/build/eco5/src/rtl/prp_predictor.v
--- a/build/eco5/src/rtl/prp_predictor.v
+++ b/build/eco5/src/rtl/prp_predictor.v
@@ -88,8 +88,8 @@
     reg  [7:0]   advance_count;
     reg          symbol_fresh;            // no slot of this symbol staged yet
     reg  [7:0]   loop_wait;               // loop on at the slot's last staged occasion
-    reg  [45:0]  ring_words;              // ring count in words
-    wire [45:0]  due_diff;
+    reg  [23:0]  ring_words;              // ring count in words, low bits
+    wire [23:0]  due_diff;
     wire         due;
     wire [3:0]   sym_last;
     wire [7:0]   occ_last;
@@ -327,11 +327,11 @@
     // An occasion is due once the ring holds sample S of its first symbol.
     // The count is copied first, so the compare starts from div4 registers.
     always @(posedge clk) begin
-        ring_words <= written[47:2];
+        ring_words <= written[25:2];
     end
 
-    assign due_diff = symbol_start[47:2] - ring_words;
-    assign due = due_diff[45];
+    assign due_diff = symbol_start[25:2] - ring_words;
+    assign due = due_diff[23];
 
     // SEQUENCE
     always @(posedge clk) begin
