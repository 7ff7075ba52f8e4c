diff -ru a/rtl/doubs_prp.v b/rtl/doubs_prp.v
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -168,6 +168,12 @@
     wire         stage_first_in_symbol;
     wire [15:0]  stage_next_sym;
     wire [15:0]  stage_after_sym;
+    wire         stage_first_in_schedule;
+    wire         header_waiting;
+    wire [15:0]  header_symbol;
+    wire         refuse_arm;
+    wire [15:0]  decided_sym;
+    wire         decided_on;
 
     // STATE TABLE AND SCHEDULE
     wire         loops_tbl_req;
@@ -378,6 +384,11 @@
         .buf_sym0        (buf_sym0),
         .buf_sym1        (buf_sym1),
         .buf_release     (buf_release),
+        .header_waiting  (header_waiting),
+        .header_symbol   (header_symbol),
+        .refuse_arm      (refuse_arm),
+        .decided_sym     (decided_sym),
+        .decided_on      (decided_on),
         .sw_load         (sw_load),
         .sw_slot         (sw_slot),
         .sw_buffer       (sw_buffer),
@@ -452,11 +463,19 @@
         .stage_first_in_symbol  (stage_first_in_symbol),
         .stage_next_sym         (stage_next_sym),
         .stage_after_sym        (stage_after_sym),
+        .stage_first_in_schedule (stage_first_in_schedule),
+        .run                    (run),
         .written                (written),
         .buf_full               (buf_full),
         .buf_sym0               (buf_sym0),
         .buf_sym1               (buf_sym1),
         .buf_release            (buf_release),
+        .header_waiting         (header_waiting),
+        .header_symbol          (header_symbol),
+        .refuse_arm             (refuse_arm),
+        .decided_sym            (decided_sym),
+        .decided_on             (decided_on),
+        .pred_idle              (pred_idle),
         .sw_load                (sw_load),
         .sw_position            (sw_position),
         .sw_step                (sw_step),
@@ -526,6 +545,7 @@
         .stage_first_in_symbol  (stage_first_in_symbol),
         .stage_next_sym         (stage_next_sym),
         .stage_after_sym        (stage_after_sym),
+        .stage_first_in_schedule (stage_first_in_schedule),
         .pred_idle              (pred_idle),
         .pred_busy              (pred_busy)
     );
diff -ru a/rtl/prp_predictor.v b/rtl/prp_predictor.v
--- a/rtl/prp_predictor.v
+++ b/rtl/prp_predictor.v
@@ -47,6 +47,7 @@
     output reg          stage_first_in_symbol,
     output reg  [15:0]  stage_next_sym,         // number of the next symbol
     output reg  [15:0]  stage_after_sym,        // and of the one after it
+    output reg          stage_first_in_schedule,
 
     output wire         pred_idle,
     output wire         pred_busy
@@ -89,6 +90,7 @@
     reg  [2:0]   slot;
     reg  [7:0]   advance_count;
     reg          symbol_fresh;            // no slot of this symbol staged yet
+    reg          schedule_fresh;          // the schedule's first symbol
     reg  [7:0]   loop_wait;               // loop on at the slot's last staged occasion
     reg  [45:0]  ring_words;              // ring count in words
     wire [45:0]  due_diff;
@@ -323,6 +325,7 @@
             stage_first_in_symbol <= symbol_fresh;
             stage_next_sym <= sym + {8'd0, next_step};
             stage_after_sym <= sym + {8'd0, next_step} + {8'd0, after_step};
+            stage_first_in_schedule <= schedule_fresh;
         end
     end
 
@@ -356,6 +359,7 @@
             loop_wait <= 8'd0;
             slot <= 3'd0;
             symbol_fresh <= 1'b0;
+            schedule_fresh <= 1'b0;
         end else begin
             if (mul_state) begin
                 mul_count <= mul_count + 3'd1;
@@ -370,6 +374,7 @@
                         occ_in_period <= 8'd0;
                         slot <= 3'd0;
                         symbol_fresh <= 1'b1;
+                        schedule_fresh <= 1'b1;
                         state <= ST_SLOT;
                     end
                 end
@@ -441,6 +446,7 @@
                 // costs no multiplier. A stop ends the schedule in the gap,
                 // so the block stops once the occasion's last slot is staged.
                 ST_ADVANCE: begin
+                    schedule_fresh <= 1'b0;
                     sym <= sym + 16'd1;
                     symbol_start <= symbol_start + 48'd1096;
                     advance_count <= advance_count - 8'd1;
diff -ru a/rtl/prp_replica.v b/rtl/prp_replica.v
--- a/rtl/prp_replica.v
+++ b/rtl/prp_replica.v
@@ -28,6 +28,11 @@
     output reg  [15:0]       buf_sym0,
     output reg  [15:0]       buf_sym1,
     input  wire [1:0]        buf_release,
+    output wire              header_waiting,
+    output wire [15:0]       header_symbol,
+    input  wire              refuse_arm,
+    input  wire [15:0]       decided_sym,
+    input  wire              decided_on,
 
     // SATELLITE SWITCH
     input  wire              sw_load,
@@ -74,6 +79,9 @@
         .command_buffer  (command_buffer),
         .command_address (command_address),
         .command_data    (command_data),
+        .header_waiting  (header_waiting),
+        .header_symbol   (header_symbol),
+        .packet_symbol   (packet_symbol),
         .flags_clear_req (flags_clear_req),
         .bad_packet      (rep_bad_packet),
         .reset_cut       (rep_reset_cut)
@@ -108,6 +116,45 @@
         end
     end
 
+    // REFUSED PACKETS
+    // The sequencer can refuse the packet whose header waits in the port,
+    // and every packet of the last symbol decided or an older one while
+    // the schedule goes on. A refused packet still takes the freed buffer,
+    // and its commit leaves that buffer empty. The number guards against a
+    // waiting packet that ends without a commit, and a div2 reset cuts the
+    // packet anyway. The verdict is registered from the packet's number,
+    // which the writer holds from its header until the commit is taken, so
+    // the compares stay off the commit's path.
+    reg         refuse_armed;
+    reg  [15:0] refuse_symbol;
+    reg         commit_refused;
+    wire [15:0] packet_symbol;
+    wire [15:0] packet_age;
+    wire        commit_kept;
+
+    assign packet_age = decided_sym - packet_symbol;
+    assign commit_kept = ~commit_refused;
+
+    always @(posedge clk_core_free) begin
+        commit_refused <= (refuse_armed & (packet_symbol == refuse_symbol)) | (decided_on & ~packet_age[15]);
+    end
+
+    always @(posedge clk_core_free) begin
+        if (rst_core | hold_div2) begin
+            refuse_armed <= 1'b0;
+        end else if (refuse_arm) begin
+            refuse_armed <= 1'b1;
+        end else if (command_new & command_commit) begin
+            refuse_armed <= 1'b0;
+        end
+    end
+
+    always @(posedge clk_core_free) begin
+        if (refuse_arm) begin
+            refuse_symbol <= header_symbol;
+        end
+    end
+
     // BUFFER STATUS
     always @(posedge clk_core_free) begin
         if (rst_core) begin
@@ -124,12 +171,16 @@
             end
 
             if (command_new && command_commit && !command_buffer) begin
-                buf_full[0] <= 1'b1;
+                if (commit_kept) begin
+                    buf_full[0] <= 1'b1;
+                end
                 buf_sym0 <= command_data[15:0];
             end
 
             if (command_new && command_commit && command_buffer) begin
-                buf_full[1] <= 1'b1;
+                if (commit_kept) begin
+                    buf_full[1] <= 1'b1;
+                end
                 buf_sym1 <= command_data[15:0];
             end
         end
diff -ru a/rtl/prp_replica_writer.v b/rtl/prp_replica_writer.v
--- a/rtl/prp_replica_writer.v
+++ b/rtl/prp_replica_writer.v
@@ -24,6 +24,11 @@
     output reg  [7:0]  command_address,
     output reg  [63:0] command_data,
 
+    // WAITING HEADER
+    output reg         header_waiting,  // neither buffer free
+    output wire [15:0] header_symbol,
+    output wire [15:0] packet_symbol,   // of the packet being written
+
     // STICKY FLAGS
     input  wire        flags_clear_req, // toggle
     output reg         bad_packet,
@@ -115,6 +120,8 @@
     assign buffer_free = ~buffer_full & ~reader_busy;
     assign header_good = (main_data[31:24] == 8'hA5);
     assign can_allocate = channel_idle & (buffer_free != 2'b00) & ~hold_core;
+    assign header_symbol = main_data[15:0];
+    assign packet_symbol = symbol;
 
     // A core reset empties the buffers and drops commands in flight, so the
     // packet in progress is discarded up to its last beat.
@@ -201,6 +208,14 @@
         end
     end
 
+    always @(posedge clk) begin
+        if (rst) begin
+            header_waiting <= 1'b0;
+        end else begin
+            header_waiting <= (state == IDLE) & main_valid & header_good & ~main_last & (buffer_free == 2'b00);
+        end
+    end
+
     // COMMANDS
     always @(posedge clk) begin
         if (rst_all) begin
diff -ru a/rtl/prp_sequencer.v b/rtl/prp_sequencer.v
--- a/rtl/prp_sequencer.v
+++ b/rtl/prp_sequencer.v
@@ -25,6 +25,8 @@
     input  wire        stage_first_in_symbol,
     input  wire [15:0] stage_next_sym,
     input  wire [15:0] stage_after_sym,
+    input  wire        stage_first_in_schedule,
+    input  wire        run,
 
     // RING AND REPLICA STATUS
     input  wire [47:0] written,
@@ -32,6 +34,12 @@
     input  wire [15:0] buf_sym0,
     input  wire [15:0] buf_sym1,
     output reg  [1:0]  buf_release,
+    input  wire        header_waiting,
+    input  wire [15:0] header_symbol,
+    output reg         refuse_arm,
+    output wire [15:0] decided_sym,     // symbol of the last first slot decided
+    output reg         decided_on,      // while its schedule goes on
+    input  wire        pred_idle,
 
     // SWITCH
     output reg         sw_load,
@@ -129,9 +137,9 @@
     // A buffer whose number lies above the symbol's is kept only for the
     // next two symbols of the schedule, so a replica sent beyond a stop is
     // freed at the next schedule's first symbol unless its number is one of
-    // that schedule's first three. The beyond flags take one cycle more
-    // than the others, from their registers, to keep the half-range compare
-    // off their path.
+    // that schedule's first three, the third only beside the second (below).
+    // The beyond flags take one cycle more than the others, from their
+    // registers, to keep the half-range compare off their path.
     reg         match0;
     reg         match1;
     reg         older0;
@@ -157,6 +165,46 @@
         beyond1 <= unexpected1 & ~match1 & ~older1;
     end
 
+    // WAITING HEADER COMPARE
+    // After a stop the buffers and the port can hold replicas sent for the
+    // stopped schedule, in any order against the new one. At the new
+    // schedule's first symbol a buffer of the symbol after next is kept only
+    // beside one of the next symbol, and the packet whose header waits in the
+    // port is refused, its buffer freed at its commit, unless it is the next
+    // symbol that the kept buffer lacks, so that the next symbol's own
+    // replica always finds a buffer. A waiting packet of the symbol or an
+    // older one than the last symbol decided is refused at its commit. None
+    // is refused after the last symbol before a stop, when no later symbol
+    // needs the buffer.
+    reg         next0;
+    reg         next1;
+    reg         full0;
+    reg         full1;
+    wire        after0;
+    wire        after1;
+    reg         waiting;
+    reg         waiting_next;
+    reg         waiting_after;
+    reg         run_seen;
+    reg         pred_idle_seen;
+
+    always @(posedge clk) begin
+        next0 <= buf_full[0] & (buf_sym0 == stage_next_sym);
+        next1 <= buf_full[1] & (buf_sym1 == stage_next_sym);
+        full0 <= buf_full[0];
+        full1 <= buf_full[1];
+        waiting <= header_waiting;
+        waiting_next <= (header_symbol == stage_next_sym);
+        waiting_after <= (header_symbol == stage_after_sym);
+        run_seen <= run;
+        pred_idle_seen <= pred_idle;
+    end
+
+    // A full buffer that is expected and not the next symbol's is the
+    // symbol after next's, so the compares of unexpected0/1 serve here too.
+    assign after0 = full0 & ~unexpected0 & ~next0;
+    assign after1 = full1 & ~unexpected1 & ~next1;
+
     // SLOT IN FLIGHT
     // A slot is in flight from sw_load until its lanes reach the shadow. The
     // flags below survive a core reset alone, so a slot cut by that reset
@@ -201,11 +249,32 @@
     reg         skip_handoff;
     reg         accum_seen;
     wire        replica_found;
+    wire        release0;
+    wire        release1;
+    wire        buffer_left;
+    wire        waiting_wanted;
+    wire        waiting_judged;
+    wire        refuse_waiting;
+    wire        first_decided;
+    wire        goes_on;
+    reg         restart_watch;          // the new schedule's first waiting header, not yet judged
     wire        gap_done;
     wire        skip_free;
     wire [5:0]  stage_info;
 
     assign replica_found = match0 | match1;
+    assign release0 = older0 | beyond0 | (previous_found & ~current_buffer & ~match0 & unexpected0)
+                    | (stage_first_in_schedule & after0 & ~next1);
+    assign release1 = older1 | beyond1 | (previous_found & current_buffer & ~match1 & unexpected1)
+                    | (stage_first_in_schedule & after1 & ~next0) | (match0 & match1);
+
+    // waiting header against the buffer kept at this first slot
+    assign buffer_left = release0 | release1 | ~buf_full[0] | ~buf_full[1];
+    assign waiting_wanted = (waiting_next & ~(next0 | next1)) | (waiting_after & (next0 | next1));
+    assign waiting_judged = (stage_first_in_schedule | restart_watch) & buffer_left;
+    assign goes_on = run_seen | ~stage_last_in_occasion;
+    assign refuse_waiting = goes_on & waiting & waiting_judged & ~waiting_wanted;
+    assign first_decided = (state == ST_CHECK) & window_ready & ~dropped & stage_first_in_symbol;
     assign gap_done = (gap_count >= SWITCH_GAP - 1);
     assign skip_free = (skip_req == skip_ack);
     assign skip_pending = ~skip_free;
@@ -232,6 +301,7 @@
             tok_first <= 1'b0;
             tok_last <= 1'b0;
             buf_release <= 2'd0;
+            refuse_arm <= 1'b0;
             gap_count <= 3'd7;
             sw_slot <= 3'd0;
             sw_buffer <= 1'b0;
@@ -240,6 +310,7 @@
         end else begin
             sw_load <= 1'b0;
             buf_release <= 2'd0;
+            refuse_arm <= 1'b0;
 
             if (~gap_done) begin
                 gap_count <= gap_count + 3'd1;
@@ -259,7 +330,8 @@
 
                 // A first slot settles the replica buffer for its symbol:
                 // every buffer that is neither the symbol's nor one of the
-                // next two symbols' is released, and with no match every
+                // next two symbols' is released, a second buffer of the
+                // symbol's number included, and with no match every
                 // slot of the symbol is skipped. The older and beyond flags
                 // cover the last symbol's own buffer too; its term stays
                 // because the layout's ECO keeps every register of the
@@ -277,8 +349,9 @@
                         state <= ST_SKIP;
                     end else begin
                         if (stage_first_in_symbol) begin
-                            buf_release[0] <= older0 | beyond0 | (previous_found & ~current_buffer & ~match0 & unexpected0);
-                            buf_release[1] <= older1 | beyond1 | (previous_found & current_buffer & ~match1 & unexpected1);
+                            buf_release[0] <= release0;
+                            buf_release[1] <= release1;
+                            refuse_arm <= refuse_waiting;
                             current_buffer <= ~match0;
                             previous_found <= replica_found;
                         end
@@ -373,6 +446,31 @@
     end
 
     always @(posedge clk) begin
+        if (rst) begin
+            restart_watch <= 1'b0;
+        end else if (first_decided) begin
+            restart_watch <= goes_on & waiting & (stage_first_in_schedule | restart_watch) & ~buffer_left;
+        end else if (~waiting) begin
+            restart_watch <= 1'b0;
+        end
+    end
+
+    // A replica committed for the last symbol decided or an older one can
+    // serve no later symbol of the schedule. The mark ends when the
+    // predictor stops, so replicas sent while the block is stopped are kept.
+    always @(posedge clk) begin
+        if (rst | pred_idle_seen) begin
+            decided_on <= 1'b0;
+        end else if (first_decided) begin
+            decided_on <= goes_on;
+        end
+    end
+
+    // The drop record already holds that symbol, and a core reset, which
+    // changes it, also ends the mark.
+    assign decided_sym = drop_sym;
+
+    always @(posedge clk) begin
         if (rst_all) begin
             skip_info <= 9'd0;
             skip_sym <= 16'd0;
diff -ru a/tb/doubs_prp_tb.sv b/tb/doubs_prp_tb.sv
--- a/tb/doubs_prp_tb.sv
+++ b/tb/doubs_prp_tb.sv
@@ -4679,6 +4679,7 @@
     upper_slot_round();
     stop_skipped_round();
     replica_beyond_round();
+    restart_near_last_round();
     if (error_count == 0) note("schedule rounds: reports as specified");
   endtask
 
@@ -5054,6 +5055,357 @@
                                          BEYOND_RESTART + 16'd1, BEYOND_RESTART + 16'd5));
   endtask
 
+  // RESTART NEAR THE LAST SYMBOL
+  // Slots 1, 3 and 7, or 1 and 3, M = P = 2, K = 1, loops off. Each trial
+  // plays a schedule from F with the replicas of F to F + 5 and stops it
+  // inside the first slot of F + 2, so that it ends with occasion 1 and its
+  // last symbol F + 3, called L here. Replica F + 4 then sits in a buffer
+  // and the header of F + 5 waits at the port. A schedule of three occasions
+  // follows from S0 near L, with these replicas sent after the stop:
+  //
+  // * S0 = L - 2: none of the kept ones serves, so L - 1 to L + 3 follow;
+  // * S0 = L - 1: L once more, then L + 3 and L + 4;
+  // * S0 = L - 1: L + 3 and L + 4, as L, L + 1 and L + 2 serve;
+  // * S0 = L, L + 1 and L + 2: from L + 3 on;
+  // * S0 = L - 1: every replica from L on, although L, L + 1 and L + 2 are
+  //   still in the block, once as the stop left it and once after a div2
+  //   reset of the stopped block.
+  //
+  // Every symbol after S0 must be correlated, and the sums must equal those
+  // of a reference run of the same schedule that finds no replica kept for
+  // it, on a copy of its samples.
+  //
+  // A last trial restarts with one occasion of four symbols from L, CONTROL
+  // run and stop sent back to back, and only L + 3 sent after the stop. Its
+  // report must count four symbols and carry no flag.
+  //
+  // Another restarts from L with one symbol every three, so that only S0
+  // finds its replica in the block and the waiting L + 2 must be refused.
+  localparam logic [15:0] RESTART_REFERENCE = 16'd27642;
+  localparam logic [15:0] RESTART_FIRST = 16'd27658;
+  localparam logic [15:0] RESTART_STEP = 16'd16;       // symbols between trials
+  localparam logic [7:0] RESTART_SLOTS = 8'h8a;
+  localparam logic [7:0] RESTART_PAIR = 8'h0a;
+  localparam logic [7:0] RESTART_START = 8'hB2;
+
+  logic [31:0] restart_samples [COPY_BEFORE + BEYOND_COPY];
+  int restart_reference_first = 0;
+
+  // slots 1, 3 and 7 take the segments and gains of case slots 1, 1 and 2
+  function automatic int restart_source(input int slot);
+    return slot == 7 ? 2 : 1;
+  endfunction
+
+  task automatic restart_segments(input logic [7:0] slots, input logic [15:0] reference);
+    for (int s = 0; s < 8; s++) begin
+      if (slots[s]) append_moved_segments(restart_source(s), s, reference);
+    end
+  endtask
+
+  // Three occasions from symbol, stopped inside occasion 2. Unless its first
+  // symbol is served, occasion 0 carries replica missing and counts one
+  // symbol.
+  task automatic restart_schedule(input string label, input logic [15:0] symbol, input logic [7:0] slots,
+                                  input logic served, input longint first_abs, output int first_beat);
+    logic [7:0] counts [16];
+    logic [7:0] flags [16];
+    longint stop_edge;
+    int header;
+    first_beat = beat_log_count;
+    stop_first_beat = first_beat;
+    send_schedule(first_abs, symbol, slots, 2, 2, 1);
+    append_control(1'b1, 1'b0);
+    wait_samples(first_abs);
+    stop_mark = core_edges;
+    stop_in_next_symbol(label, lowest_slot(slots), symbol + 16'd3, stop_edge);
+    wait_report(label, highest_slot(slots), symbol + 16'd5, 4, header);
+    wait_result_quiet(4000, 40000);
+    counts = '{default: 8'd2};
+    flags = '{default: 8'h00};
+    if (!served) begin
+      counts[0] = 8'd1;
+      flags[0] = 8'h02;
+    end
+    check_round_reports(label, slots, symbol + 16'd1, 3, 2, counts, flags,
+                        report_bound(stop_edge, 2, report_of(lowest_slot(slots), symbol + 16'd1)));
+  endtask
+
+  // Schedule from first, stopped inside the first slot of first + 2
+  task automatic restart_stopped(input string label, input logic [15:0] first, input logic [7:0] slots);
+    logic [7:0] counts [16];
+    logic [7:0] flags [16];
+    logic [15:0] last;
+    longint first_abs;
+    longint stop_edge;
+    longint middle;
+    int reference;
+    int header;
+    int waiting;
+    last = first + 16'd3;
+    append_control(1'b0, 1'b1);
+    restart_segments(slots, first);
+    for (int s = 0; s < 6; s++) copy_replica(first + 16'(s));
+    waiting = rep_packets - 1;
+    start_schedule(first, slots, 2, 2, first_abs);
+    stop_in_next_symbol(label, lowest_slot(slots), first + 16'd1, stop_edge);
+    wait_report(label, highest_slot(slots), last, 4, header);
+    wait_result_quiet(4000, 40000);
+    counts = '{default: 8'd2};
+    flags = '{default: 8'h00};
+    check_round_reports($sformatf("%s, schedule from %0d", label, first), slots, first + 16'd1, 2, 2, counts, flags,
+                        report_bound(stop_edge, 2, report_of(lowest_slot(slots), first + 16'd1)));
+    reference = report_of(lowest_slot(slots), first + 16'd1);
+    header = report_of(lowest_slot(slots), last);
+    if (reference >= 0 && header >= 0) begin
+      middle = (stamp_edge(beat_log[reference + 1][63:32]) + stamp_edge(beat_log[header + 1][63:32])) / 2;
+      if (stop_edge < middle || stop_edge >= middle + 1024) begin
+        fail($sformatf("%s: stop sent at core edge %0d, outside symbol %0d's first slot from about %0d", label,
+                       stop_edge, first + 16'd2, middle));
+      end
+    end
+    if (!rep_active || rep_next != waiting + 1 || rep_tready || rep_beat_in_packet != 2) begin
+      fail($sformatf("%s: replica %0d is not waiting at the port after the stop (tready %0b, %0d beats taken)",
+                     label, first + 16'd5, rep_tready, rep_beat_in_packet));
+    end
+  endtask
+
+  // The stopped schedule from first, then the schedule from L + offset with
+  // the replicas of L + send_from to its last symbol, after one of L when
+  // send_last is set. With reset set, a div2 reset of the stopped block
+  // comes first, and the restart follows the sequence for it.
+  task automatic restart_trial(input logic [15:0] first, input logic [7:0] slots, input int offset,
+                               input int send_from, input logic send_last, input logic reset);
+    string label;
+    logic [15:0] last;
+    logic [15:0] symbol;
+    longint restart_abs;
+    longint dropped;
+    int restart_first;
+    int reference;
+    int header;
+    logic served;
+    last = first + 16'd3;
+    symbol = last + 16'(offset);
+    label = $sformatf("restart from %0d after a stop at %0d%s%s", symbol, last,
+                      send_last ? ", last replica sent again" : send_from == offset + 1 ? ", every replica sent again" : "",
+                      reset ? ", div2 reset" : "");
+    restart_stopped(label, first, slots);
+
+    // The reset cuts the waiting packet and refuses sample beats, so it sets
+    // the reset and time-base-lost flags, which CONTROL clear takes off
+    // below. The driver moves first_abs back by the refused beats.
+    if (reset) begin
+      dropped = smp_dropped;
+      hold_resets(3'b010, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+      wait_core(64);
+      note($sformatf("%s: div2 reset asserted after core edge %0d, %0d sample beats lost", label, asserted_edge,
+                     smp_dropped - dropped));
+    end
+
+    // restart on a copy of the reference's samples
+    restart_abs = samples_sent + STOP_LEAD;
+    for (longint i = -COPY_BEFORE; i < BEYOND_COPY; i++) begin
+      smp_mem[(restart_abs + i) % SMP_DEPTH] = restart_samples[i + COPY_BEFORE];
+    end
+    append_control(1'b0, 1'b1);
+    if (reset) begin
+      for (int s = 0; s < 8; s++) begin
+        if (slots[s]) send_gains(s, RESTART_START, 1'b0);
+      end
+    end
+    restart_segments(slots, symbol);
+    if (send_last) copy_replica(last);
+    for (int s = send_from; s <= offset + 5; s++) copy_replica(last + 16'(s));
+
+    // S0 = L and S0 = L + 1 use their kept buffers. At S0 = L + 2 the
+    // waiting packet of its own number is refused, so S0 is skipped.
+    served = offset == 0 || offset == 1;
+    restart_schedule(label, symbol, slots, served, restart_abs, restart_first);
+    if (rep_active || rep_next != rep_packets) begin
+      fail($sformatf("%s: replica %0d not taken by the end of the schedule (tready %0b, %0d beats taken)", label,
+                     rep_mem[rep_start[rep_active ? rep_next - 1 : rep_next]][15:0], rep_tready, rep_beat_in_packet));
+    end
+
+    // sums, flags and counts against the reference run
+    for (int s = 0; s < 8; s++) begin
+      for (int o = served ? 1 : 0; slots[s] && o < 3; o++) begin
+        stop_first_beat = restart_reference_first;
+        reference = report_of(s, RESTART_REFERENCE + 16'(2 * o + 1));
+        stop_first_beat = restart_first;
+        header = report_of(s, symbol + 16'(2 * o + 1));
+        if (reference < 0 || header < 0) begin
+          fail($sformatf("%s: report of slot %0d, occasion %0d missing from a run", label, s, o));
+          continue;
+        end
+        if (beat_log[header][47:32] != beat_log[reference][47:32]) begin
+          fail($sformatf("%s: slot %0d, symbol %0d reported with flags and count %04h, the reference run with %04h",
+                         label, s, symbol + 16'(2 * o + 1), beat_log[header][47:32], beat_log[reference][47:32]));
+        end
+        for (int beat = 2; beat < lags + 3; beat++) begin
+          if (beat_log[header + beat] != beat_log[reference + beat]) begin
+            fail($sformatf("%s: slot %0d, symbol %0d, beat %0d is %016h, the reference run's %016h", label, s,
+                           symbol + 16'(2 * o + 1), beat, beat_log[header + beat][63:0],
+                           beat_log[reference + beat][63:0]));
+            break;
+          end
+        end
+      end
+    end
+    stop_first_beat = beat_log_count;
+  endtask
+
+  // The stopped schedule from first, then one occasion of four symbols from
+  // L, stopped as it starts, with the replica of L + 3 alone sent after the
+  // stop. L is kept for S0, and L + 1 and L + 2 serve, since the waiting
+  // packet is the next symbol that the kept buffer lacks.
+  task automatic restart_occasion_trial(input logic [15:0] first, input logic [7:0] slots);
+    string label;
+    logic [7:0] counts [16];
+    logic [7:0] flags [16];
+    logic [15:0] last;
+    longint restart_abs;
+    longint stop_edge;
+    int header;
+    logic summed;
+    last = first + 16'd3;
+    label = $sformatf("occasion of four from %0d after a stop at %0d, run and stop together", last, last);
+    restart_stopped(label, first, slots);
+
+    // the reference's samples, so that every window holds signal
+    restart_abs = samples_sent + STOP_LEAD;
+    for (longint i = -COPY_BEFORE; i < BEYOND_COPY; i++) begin
+      smp_mem[(restart_abs + i) % SMP_DEPTH] = restart_samples[i + COPY_BEFORE];
+    end
+    append_control(1'b0, 1'b1);
+    restart_segments(slots, last);
+    copy_replica(last + 16'd3);
+    stop_first_beat = beat_log_count;
+    send_schedule(restart_abs, last, slots, 4, 4, 1);
+    append_control(1'b1, 1'b0);
+    append_control(1'b0, 1'b0);
+    wait (cfg_next == cfg_packets && !cfg_active);
+    stop_edge = core_edges;
+    wait_samples(restart_abs);
+    stop_mark = core_edges;
+    wait_report(label, highest_slot(slots), last + 16'd3, 8, header);
+    wait_result_quiet(4000, 40000);
+    counts = '{default: 8'd4};
+    flags = '{default: 8'h00};
+    check_round_reports(label, slots, last + 16'd3, 1, 1, counts, flags,
+                        report_bound(stop_edge, 4, report_of(lowest_slot(slots), last + 16'd3)));
+    for (int s = 0; s < 8; s++) begin
+      header = slots[s] ? report_of(s, last + 16'd3) : -1;
+      summed = 1'b0;
+      for (int beat = 3; header >= 0 && beat < lags + 3; beat++) begin
+        if (beat_log[header + beat][63:0] != 64'd0) summed = 1'b1;
+      end
+      if (header >= 0 && !summed) begin
+        fail($sformatf("%s: zero sums for slot %0d, symbol %0d", label, s, last + 16'd3));
+      end
+    end
+    if (rep_active || rep_next != rep_packets) begin
+      fail($sformatf("%s: replica %0d not taken by the end of the occasion (tready %0b, %0d beats taken)", label,
+                     rep_mem[rep_start[rep_active ? rep_next - 1 : rep_next]][15:0], rep_tready, rep_beat_in_packet));
+    end
+    stop_first_beat = beat_log_count;
+  endtask
+
+  // The stopped schedule from first, then one symbol every three from L
+  // (M = 1, P = 3, K = 1), stopped after the report of L + 3. L is kept for
+  // S0, L + 1 is freed, and the waiting L + 2, which the next symbol does
+  // not need, must be refused so that the replica of L + 3 finds a buffer.
+  task automatic restart_gap_trial(input logic [15:0] first, input logic [7:0] slots);
+    string label;
+    logic [7:0] counts [16];
+    logic [7:0] flags [16];
+    logic [15:0] last;
+    longint restart_abs;
+    longint stop_edge;
+    int header;
+    last = first + 16'd3;
+    label = $sformatf("every third symbol from %0d after a stop at %0d", last, last);
+    restart_stopped(label, first, slots);
+
+    restart_abs = samples_sent + STOP_LEAD;
+    for (longint i = -COPY_BEFORE; i < BEYOND_COPY; i++) begin
+      smp_mem[(restart_abs + i) % SMP_DEPTH] = restart_samples[i + COPY_BEFORE];
+    end
+    append_control(1'b0, 1'b1);
+    restart_segments(slots, last);
+    copy_replica(last + 16'd3);
+    stop_first_beat = beat_log_count;
+    send_schedule(restart_abs, last, slots, 1, 3, 1);
+    append_control(1'b1, 1'b0);
+    wait_samples(restart_abs);
+    stop_mark = core_edges;
+
+    // stop in the gap after the second occasion's report
+    wait_report(label, highest_slot(slots), last + 16'd3, 8, header);
+    append_control(1'b0, 1'b0);
+    stop_edge = core_edges;
+    wait_result_quiet(4000, 40000);
+    counts = '{default: 8'd1};
+    flags = '{default: 8'h00};
+    check_round_reports(label, slots, last, 2, 3, counts, flags, stop_edge + cycles_for_ns(4 * SYMBOL_NS));
+    if (rep_active || rep_next != rep_packets) begin
+      fail($sformatf("%s: replica %0d not taken by the end of the schedule (tready %0b, %0d beats taken)", label,
+                     rep_mem[rep_start[rep_active ? rep_next - 1 : rep_next]][15:0], rep_tready, rep_beat_in_packet));
+    end
+    stop_first_beat = beat_log_count;
+  endtask
+
+  task automatic restart_near_last_round();
+    string label;
+    longint reference_abs;
+    int reference;
+    logic summed;
+    label = "restart near the last symbol, reference run";
+
+    // The stream wraps round the sample memory, since the trials need more
+    // samples than are left in it.
+    smp_total = 4 * longint'(SMP_DEPTH);
+    watchdog_extra = watchdog_extra + cycles_for_ns(150 * SYMBOL_NS);
+
+    // reference run, no replica for its first symbol
+    append_control(1'b0, 1'b1);
+    for (int s = 0; s < 8; s++) begin
+      if (RESTART_SLOTS[s]) copy_packet(case_packet(TYPE_GAINS, restart_source(s)), s, RESTART_START, 1'b0, 1'b1);
+    end
+    restart_segments(RESTART_SLOTS, RESTART_REFERENCE);
+    for (int s = 1; s < 6; s++) copy_replica(RESTART_REFERENCE + 16'(s));
+    reference_abs = samples_sent + STOP_LEAD;
+    for (longint i = -COPY_BEFORE; i < BEYOND_COPY; i++) begin
+      restart_samples[i + COPY_BEFORE] = smp_mem[(reference_abs + i) % SMP_DEPTH];
+    end
+    restart_schedule(label, RESTART_REFERENCE, RESTART_SLOTS, 1'b0, reference_abs, restart_reference_first);
+    for (int s = 0; s < 8; s++) begin
+      for (int o = 0; RESTART_SLOTS[s] && o < 3; o++) begin
+        reference = report_of(s, RESTART_REFERENCE + 16'(2 * o + 1));
+        summed = 1'b0;
+        for (int beat = 3; reference >= 0 && beat < lags + 3; beat++) begin
+          if (beat_log[reference + beat][63:0] != 64'd0) summed = 1'b1;
+        end
+        if (!summed) begin
+          fail($sformatf("%s: zero sums or no report for slot %0d, symbol %0d", label, s,
+                         RESTART_REFERENCE + 16'(2 * o + 1)));
+        end
+      end
+    end
+
+    restart_trial(RESTART_FIRST, RESTART_SLOTS, -2, -1, 1'b0, 1'b0);
+    restart_trial(RESTART_FIRST + RESTART_STEP, RESTART_PAIR, -1, 3, 1'b1, 1'b0);
+    restart_trial(RESTART_FIRST + 2 * RESTART_STEP, RESTART_PAIR, -1, 3, 1'b0, 1'b0);
+    for (int offset = 0; offset < 3; offset++) begin
+      restart_trial(RESTART_FIRST + 16'(3 + offset) * RESTART_STEP, RESTART_SLOTS, offset, 3, 1'b0, 1'b0);
+    end
+    restart_occasion_trial(RESTART_FIRST + 6 * RESTART_STEP, RESTART_SLOTS);
+    restart_trial(RESTART_FIRST + 7 * RESTART_STEP, RESTART_SLOTS, -1, 0, 1'b0, 1'b0);
+    restart_trial(RESTART_FIRST + 8 * RESTART_STEP, RESTART_SLOTS, -1, 0, 1'b0, 1'b1);
+    restart_gap_trial(RESTART_FIRST + 9 * RESTART_STEP, RESTART_SLOTS);
+    append_control(1'b0, 1'b1);
+    if (error_count == 0) note("restart near the last symbol: every symbol after the first correlated as in the reference run");
+  endtask
+
   // STOPPED SCHEDULE'S BUFFER, DIV2 RESET AND SHORT RESET OVERLAP
   // Rounds on one slot after the run's own play, with packets that the bench
   // writes, as in the held slot rounds:
