deliberate test bug: release 1.6's combined reset, with no domain held in its logic reset until the div4 logic has taken it

diff -ru a/build/eco5/src/rtl/prp_clocks.v b/build/eco5/src/rtl/prp_clocks.v
--- a/build/eco5/src/rtl/prp_clocks.v
+++ b/build/eco5/src/rtl/prp_clocks.v
@@ -50,7 +50,6 @@
     wire busy_core;
     wire busy_div2;
     wire busy_div4;
-    wire all_hold;
 
     // ROOT MUX
     prp_clock_mux u_root_mux (
@@ -157,7 +156,7 @@
         .OPEN_EDGES  (2)
     ) u_seq_core (
         .clk         (clk_core_free),
-        .reset_in    (~sync_core_n | all_hold),
+        .reset_in    (~sync_core_n),
         .hold        (hold_core),
         .rst         (rst_core),
         .in_progress (busy_core)
@@ -168,7 +167,7 @@
         .OPEN_EDGES  (1)
     ) u_seq_div2 (
         .clk         (clk_div2_free),
-        .reset_in    (~sync_div2_n | all_hold),
+        .reset_in    (~sync_div2_n),
         .hold        (hold_div2),
         .rst         (rst_div2),
         .in_progress (busy_div2)
@@ -179,7 +178,7 @@
         .OPEN_EDGES  (1)
     ) u_seq_div4 (
         .clk         (clk_div4_free),
-        .reset_in    (~sync_div4_n | all_hold),
+        .reset_in    (~sync_div4_n),
         .hold        (hold_div4),
         .rst         (rst_div4),
         .in_progress (busy_div4)
@@ -192,21 +191,10 @@
     reg rst_all_div2_q;
     reg rst_all_div4_q;
     reg all_met;                          // the three resets have met on a core edge
-    reg all_taken;                        // the div4 logic has taken that combined reset
     wire all_now;
 
     assign all_now = rst_core & rst_div2 & rst_div4;
 
-    // The div4 logic is the last to take the combined reset, one div4 edge
-    // after its copy rises. Every domain stays in its logic reset until
-    // then, so no domain runs while another still holds its end of a
-    // toggle handshake, and the overlap lasts until every end is cleared.
-    assign all_hold = (all_now | all_met) & ~all_taken;
-
-    always @(posedge clk_core_free) begin
-        all_taken <= (all_now | all_met) & (all_taken | (rst_all_div4_q & div4_enable));
-    end
-
     // The overlap of the three resets can fall between two divided edges, so
     // it is found on the core's free branch and held until every domain has
     // left its reset. A divided domain then takes it on its next edge.
