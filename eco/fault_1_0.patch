deliberate test bug: the release 1.0 replica writer, which takes a header cut by a core reset as a new packet

--- a/build/eco/src/rtl/prp_replica_writer.v
+++ b/build/eco/src/rtl/prp_replica_writer.v
@@ -120,16 +120,14 @@
     // packet in progress is discarded up to its last beat.
     assign discarding = (state == DISCARD) | (hold_core & (state == DATA));
 
-    // A header still waiting for a buffer when the core reset begins belongs
-    // to a cut packet too, so the reset's hold also lets it go to discard.
     assign consume = main_valid & (discarding
-                   | ((state == IDLE) & (main_last | ~header_good | can_allocate | hold_core))
+                   | ((state == IDLE) & (main_last | ~header_good | can_allocate))
                    | ((state == DATA) & (~count[0] | channel_idle)));
 
     assign issue_write = consume & ~discarding & (state == DATA) & count[0];
     assign issue_commit = (state == COMMIT) & channel_idle & ~hold_core;
 
-    assign cut_now = hold_core & ((state != IDLE) | main_valid);
+    assign cut_now = hold_core & ((state == DATA) | (state == COMMIT));
 
     assign bad_now = consume & ~discarding
                    & (((state == IDLE) & (main_last | ~header_good))
@@ -145,7 +143,7 @@
                     if (consume) begin
                         if (main_last) begin
                             state <= IDLE;
-                        end else if (~header_good | hold_core) begin
+                        end else if (~header_good) begin
                             state <= DISCARD;
                         end else begin
                             state <= DATA;
