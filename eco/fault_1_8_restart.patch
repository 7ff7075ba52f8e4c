deliberate test bug: release 1.8's restart, which keeps a buffer of the new schedule's third symbol beside any other and takes the header waiting in the port into the freed buffer whatever its number, so the second symbol's replica finds no buffer

diff -ru a/build/eco7/src/rtl/prp_sequencer.v b/build/eco7/src/rtl/prp_sequencer.v
--- a/build/eco7/src/rtl/prp_sequencer.v
+++ b/build/eco7/src/rtl/prp_sequencer.v
@@ -263,17 +263,16 @@
     wire [5:0]  stage_info;
 
     assign replica_found = match0 | match1;
-    assign release0 = older0 | beyond0 | (previous_found & ~current_buffer & ~match0 & unexpected0)
-                    | (stage_first_in_schedule & after0 & ~next1);
+    assign release0 = older0 | beyond0 | (previous_found & ~current_buffer & ~match0 & unexpected0);
     assign release1 = older1 | beyond1 | (previous_found & current_buffer & ~match1 & unexpected1)
-                    | (stage_first_in_schedule & after1 & ~next0) | (match0 & match1);
+                    | (match0 & match1);
 
     // waiting header against the buffer kept at this first slot
     assign buffer_left = release0 | release1 | ~buf_full[0] | ~buf_full[1];
     assign waiting_wanted = (waiting_next & ~(next0 | next1)) | (waiting_after & (next0 | next1));
     assign waiting_judged = (stage_first_in_schedule | restart_watch) & buffer_left;
     assign goes_on = run_seen | ~stage_last_in_occasion;
-    assign refuse_waiting = goes_on & waiting & waiting_judged & ~waiting_wanted;
+    assign refuse_waiting = 1'b0;
     assign first_decided = (state == ST_CHECK) & window_ready & ~dropped & stage_first_in_symbol;
     assign gap_done = (gap_count >= SWITCH_GAP - 1);
     assign skip_free = (skip_req == skip_ack);
