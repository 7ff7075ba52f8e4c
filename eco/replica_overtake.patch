diff -ru a/rtl/doubs_prp.v b/rtl/doubs_prp.v
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -126,10 +126,12 @@
     wire [15:0]  shadow_sym;
     wire         shadow_shift;
     wire         shadow_done;
+    wire         shadow_done_seen;
     wire         skip_req;
     wire [8:0]   skip_info;
     wire [15:0]  skip_sym;
     wire         skip_ack;
+    wire         skip_pending;
     wire         lp_req;
     wire [8:0]   lp_addr;
     wire         lp_ack;
@@ -164,6 +166,8 @@
     wire         stage_last_in_occasion;
     wire         stage_last_in_period;
     wire         stage_first_in_symbol;
+    wire [15:0]  stage_next_sym;
+    wire [15:0]  stage_after_sym;
 
     // STATE TABLE AND SCHEDULE
     wire         loops_tbl_req;
@@ -340,6 +344,8 @@
         .div2_tick    (div2_tick),
         .shadow_shift (shadow_shift),
         .shadow_done  (shadow_done),
+        .shadow_done_seen (shadow_done_seen),
+        .skip_pending (skip_pending),
         .shadow_valid (shadow_valid),
         .shadow_load  (shadow_load),
         .shadow_i     (shadow_i),
@@ -397,6 +403,7 @@
         .shadow_sym     (shadow_sym),
         .shadow_shift   (shadow_shift),
         .shadow_done    (shadow_done),
+        .shadow_done_seen (shadow_done_seen),
         .skip_req       (skip_req),
         .skip_info      ({7'd0, skip_info}),
         .skip_sym       (skip_sym),
@@ -416,6 +423,7 @@
         .report_reading  (report_reading),
         .report_slot     (report_slot),
         .report_sent     (report_sent),
+        .div4_tick       (div4_tick),
         .overtake_stored (overtake_stored),
         .overtake_read   (overtake_read),
         .overtake_slot   (overtake_slot),
@@ -442,6 +450,8 @@
         .stage_last_in_occasion (stage_last_in_occasion),
         .stage_last_in_period   (stage_last_in_period),
         .stage_first_in_symbol  (stage_first_in_symbol),
+        .stage_next_sym         (stage_next_sym),
+        .stage_after_sym        (stage_after_sym),
         .written                (written),
         .buf_full               (buf_full),
         .buf_sym0               (buf_sym0),
@@ -462,6 +472,7 @@
         .dump_sym               (dump_sym),
         .skip_req               (skip_req),
         .skip_ack               (skip_ack),
+        .skip_pending           (skip_pending),
         .skip_info              (skip_info),
         .skip_sym               (skip_sym),
         .shadow_valid           (shadow_valid),
@@ -513,6 +524,8 @@
         .stage_last_in_occasion (stage_last_in_occasion),
         .stage_last_in_period   (stage_last_in_period),
         .stage_first_in_symbol  (stage_first_in_symbol),
+        .stage_next_sym         (stage_next_sym),
+        .stage_after_sym        (stage_after_sym),
         .pred_idle              (pred_idle),
         .pred_busy              (pred_busy)
     );
diff -ru a/rtl/prp_accum.v b/rtl/prp_accum.v
--- a/rtl/prp_accum.v
+++ b/rtl/prp_accum.v
@@ -15,6 +15,7 @@
     input  wire [15:0] shadow_sym,
     output reg         shadow_shift,
     output reg         shadow_done,
+    input  wire        shadow_done_seen,
 
     // SKIP RECORDS FROM THE SEQUENCER
     input  wire        skip_req,
@@ -42,6 +43,7 @@
     input  wire        report_reading,
     input  wire [2:0]  report_slot,
     input  wire        report_sent,     // request for rp_addr is out
+    input  wire        div4_tick,       // this edge is also a div4 edge
     output reg         overtake_stored,
     output reg         overtake_read,
     output wire [2:0]  overtake_slot,
@@ -139,6 +141,7 @@
     wire        hit_read;
     reg         hit_stored_q;
     reg         hit_read_q;
+    reg  [2:0]  hit_slot;                 // slot of the hits held
 
     // BANKS
     reg  [1:0]  bank_enable;
@@ -155,7 +158,7 @@
     // A shadow goes ahead of a skip record, because the sequencer sends a
     // skip only after the previous satellite has dumped into the shadow.
     assign start_drain = (state == IDLE) & ~event_due & shadow_valid & armed;
-    assign start_skip = (state == IDLE) & ~event_due & ~start_drain & (skip_req ^ skip_ack);
+    assign start_skip = (state == IDLE) & ~event_due & ~shadow_valid & (skip_req ^ skip_ack);
     assign start = start_drain | start_skip;
     assign record_info = start_drain ? shadow_info[8:0] : skip_info[8:0];
     assign record_slot = record_info[2:0];
@@ -188,7 +191,12 @@
             book <= 1'b0;
         end else begin
             book <= start;
-            if (~shadow_valid) begin
+            // A drained shadow stays valid until the correlator has taken
+            // the done toggle. The engine is armed again once the toggle is
+            // back, a level that a stretched div2 period cannot miss, where
+            // the short low gap of shadow_valid before a waiting dump can be
+            // missed.
+            if ((state == IDLE) & (shadow_done_seen == shadow_done)) begin
                 armed <= 1'b1;
             end
             case (state)
@@ -336,13 +344,20 @@
     // A write into a slot's entries overtakes the report when the report
     // holds a token of the slot whose packet has not started, or reads the
     // slot's packet and has not yet had the entry from the bank. The report
-    // sorts the hits by its own state. Each hit is held for two cycles, so
-    // that one report edge sees it.
+    // sorts the hits by its own state. A strobe can stretch a div4 period
+    // past any count of div2 cycles, so each hit is held until a div2 edge
+    // that is also a div4 edge, and the report sees it on exactly one edge.
     assign front_read = report_sent & ~rp_pending;
     assign lane_unread = (stage3_entry > rp_addr) | ((stage3_entry == rp_addr) & ~front_read);
     assign hit_stored = stage3_valid & job_write & report_stored[job_slot];
     assign hit_read = stage3_valid & job_write & report_reading & (report_slot == job_slot) & lane_unread;
-    assign overtake_slot = job_slot;
+    assign overtake_slot = hit_slot;
+
+    always @(posedge clk) begin
+        if (hit_stored | hit_read) begin
+            hit_slot <= job_slot;
+        end
+    end
 
     always @(posedge clk) begin
         if (rst) begin
@@ -351,8 +366,8 @@
             overtake_stored <= 1'b0;
             overtake_read <= 1'b0;
         end else begin
-            hit_stored_q <= hit_stored;
-            hit_read_q <= hit_read;
+            hit_stored_q <= hit_stored | (hit_stored_q & ~div4_tick);
+            hit_read_q <= hit_read | (hit_read_q & ~div4_tick);
             overtake_stored <= hit_stored | hit_stored_q;
             overtake_read <= hit_read | hit_read_q;
         end
@@ -498,7 +513,7 @@
             accum_busy <= 1'b1;
         end else begin
             accum_busy <= (state != IDLE) | (shadow_valid & armed) | (skip_req ^ skip_ack) | ~occasion_free | event_due
-                        | (lp_req ^ lp_ack) | (rp_req ^ rp_ack);
+                        | (lp_req ^ lp_ack) | (rp_req ^ rp_ack) | hit_stored_q | hit_read_q;
         end
     end
 
diff -ru a/rtl/prp_correlator.v b/rtl/prp_correlator.v
--- a/rtl/prp_correlator.v
+++ b/rtl/prp_correlator.v
@@ -28,7 +28,9 @@
     input  wire              div2_tick,
     input  wire              shadow_shift,
     input  wire              shadow_done,
+    input  wire              skip_pending,      // a skip record not yet taken by the banks
     output reg               shadow_valid,
+    output wire              shadow_done_seen,  // the last drain's done toggle taken
     output wire              shadow_load,
     output wire [25:0]       shadow_i,
     output wire [25:0]       shadow_q,
@@ -110,8 +112,9 @@
     // The dump waits two cycles after the last sample for the segment carries
     // of the lane sums to settle. The shadow shifts one core edge after the
     // divided edge that asked for it, still inside the same divided cycle.
-    // A dump that finds the shadow still full waits for the banks to take
-    // it, and fires on the first edge after shadow_valid falls. The lanes
+    // A dump that finds the shadow still full, or a skip record that the
+    // banks have not taken, waits, and fires on the first edge after both
+    // have cleared, so records reach the banks in slot order. The lanes
     // hold their sums meanwhile, because the sequencer loads no slot.
     wire [QUARTERS-1:0] dump_ready = settle_s4 | dump_wait;
 
@@ -131,8 +134,8 @@
             last_s2 <= {QUARTERS{last_s1}};
             settle_s3 <= last_s2;
             settle_s4 <= settle_s3;
-            dump_s5 <= dump_ready & {QUARTERS{~shadow_valid}};
-            dump_wait <= dump_ready & {QUARTERS{shadow_valid}};
+            dump_s5 <= dump_ready & {QUARTERS{~shadow_valid & ~skip_pending}};
+            dump_wait <= dump_ready & {QUARTERS{shadow_valid | skip_pending}};
             shift_s3 <= {QUARTERS{shadow_shift & div2_tick}};
         end
     end
@@ -156,6 +159,8 @@
         end
     end
 
+    assign shadow_done_seen = done_seen;
+
     assign line_shift = valid_s2[0];
     assign shadow_load = dump_s5[0];
     assign line_last = last_s2[0];
diff -ru a/rtl/prp_predictor.v b/rtl/prp_predictor.v
--- a/rtl/prp_predictor.v
+++ b/rtl/prp_predictor.v
@@ -45,6 +45,8 @@
     output reg          stage_last_in_occasion,
     output reg          stage_last_in_period,
     output reg          stage_first_in_symbol,
+    output reg  [15:0]  stage_next_sym,         // number of the next symbol
+    output reg  [15:0]  stage_after_sym,        // and of the one after it
 
     output wire         pred_idle,
     output wire         pred_busy
@@ -140,6 +142,15 @@
     assign last_in_period = last_in_occasion & (occ_in_period == occ_last);
     assign first_in_period = (sym_in_occ == 4'd0) & (occ_in_period == 8'd0);
 
+    // DISTANCE TO THE NEXT SYMBOLS
+    wire         next_last_in_occasion;
+    wire [7:0]   next_step;
+    wire [7:0]   after_step;
+
+    assign next_last_in_occasion = last_in_occasion ? (sym_last == 4'd0) : (sym_in_occ + 4'd1 == sym_last);
+    assign next_step = last_in_occasion ? occ_gap : 8'd1;
+    assign after_step = next_last_in_occasion ? occ_gap : 8'd1;
+
     // TABLE READ CONTROL
     assign read_state = (state == ST_GAINS) | (state == ST_LOOP) | (state == ST_DELAY) | (state == ST_PHASE);
     assign read_done = read_pipe[1];
@@ -310,6 +321,8 @@
             stage_last_in_occasion <= last_in_occasion;
             stage_last_in_period <= last_in_period;
             stage_first_in_symbol <= symbol_fresh;
+            stage_next_sym <= sym + {8'd0, next_step};
+            stage_after_sym <= sym + {8'd0, next_step} + {8'd0, after_step};
         end
     end
 
diff -ru a/rtl/prp_sequencer.v b/rtl/prp_sequencer.v
--- a/rtl/prp_sequencer.v
+++ b/rtl/prp_sequencer.v
@@ -23,6 +23,8 @@
     input  wire        stage_last_in_occasion,
     input  wire        stage_last_in_period,
     input  wire        stage_first_in_symbol,
+    input  wire [15:0] stage_next_sym,
+    input  wire [15:0] stage_after_sym,
 
     // RING AND REPLICA STATUS
     input  wire [47:0] written,
@@ -49,6 +51,7 @@
     // SKIP RECORDS
     output reg         skip_req,
     input  wire        skip_ack,
+    output wire        skip_pending,
     output reg  [8:0]  skip_info,
     output reg  [15:0] skip_sym,
     input  wire        shadow_valid,
@@ -123,10 +126,20 @@
     end
 
     // REPLICA COMPARE
+    // A buffer whose number lies above the symbol's is kept only for the
+    // next two symbols of the schedule, so a replica sent beyond a stop is
+    // freed at the next schedule's first symbol unless its number is one of
+    // that schedule's first three. The beyond flags take one cycle more
+    // than the others, from their registers, to keep the half-range compare
+    // off their path.
     reg         match0;
     reg         match1;
     reg         older0;
     reg         older1;
+    reg         unexpected0;            // full, and neither of the next two symbols
+    reg         unexpected1;
+    reg         beyond0;
+    reg         beyond1;
     wire [15:0] age0;
     wire [15:0] age1;
 
@@ -138,6 +151,10 @@
         match1 <= buf_full[1] & (age1 == 16'd0);
         older0 <= buf_full[0] & (age0 != 16'd0) & ~age0[15];
         older1 <= buf_full[1] & (age1 != 16'd0) & ~age1[15];
+        unexpected0 <= buf_full[0] & (buf_sym0 != stage_next_sym) & (buf_sym0 != stage_after_sym);
+        unexpected1 <= buf_full[1] & (buf_sym1 != stage_next_sym) & (buf_sym1 != stage_after_sym);
+        beyond0 <= unexpected0 & ~match0 & ~older0;
+        beyond1 <= unexpected1 & ~match1 & ~older1;
     end
 
     // SLOT IN FLIGHT
@@ -191,17 +208,19 @@
     assign replica_found = match0 | match1;
     assign gap_done = (gap_count >= SWITCH_GAP - 1);
     assign skip_free = (skip_req == skip_ack);
+    assign skip_pending = ~skip_free;
     assign stage_info = {stage_last_in_period, stage_last_in_occasion, stage_first_in_period, stage_slot};
 
     // SWITCH GUARD
     // The last slot's dump waits in the correlator while the shadow still
-    // holds an older slot, so the next slot is not checked, and so not
+    // holds an older slot, or the banks have not taken an older slot's skip
+    // record, so the next slot is not checked, and so not
     // loaded, before it, since its first token would clear the lanes. The
     // wait sits ahead of the check to leave the load and its registers as
     // they are.
     wire        switch_hold;
 
-    assign switch_hold = inflight & tokens_done & shadow_valid;
+    assign switch_hold = inflight & tokens_done & (shadow_valid | ~skip_free);
 
     assign seq_busy = (state != ST_IDLE) | pending | inflight | lost | shadow_valid | skip_handoff;
 
@@ -239,13 +258,15 @@
                 end
 
                 // A first slot settles the replica buffer for its symbol:
-                // buffers of older symbols are released, and with no match
-                // every slot of the symbol is skipped. The last symbol's own
-                // buffer is released whatever its number, since a new
-                // schedule may start below it or more than half the number
-                // range above it. A slot of a dropped symbol still waits
-                // for its window, so that its skip record replaces the
-                // slot's record and report no sooner than a streamed symbol.
+                // every buffer that is neither the symbol's nor one of the
+                // next two symbols' is released, and with no match every
+                // slot of the symbol is skipped. The older and beyond flags
+                // cover the last symbol's own buffer too; its term stays
+                // because the layout's ECO keeps every register of the
+                // routed start, previous_found among them. A slot of a
+                // dropped symbol still waits for its window, so that its
+                // skip record replaces the slot's record and report no
+                // sooner than a streamed symbol.
                 ST_CHECK: begin
                     if (~window_ready) begin
                         if (wait_count != 16'hffff) begin
@@ -256,8 +277,8 @@
                         state <= ST_SKIP;
                     end else begin
                         if (stage_first_in_symbol) begin
-                            buf_release[0] <= older0 | (previous_found & ~current_buffer & ~match0);
-                            buf_release[1] <= older1 | (previous_found & current_buffer & ~match1);
+                            buf_release[0] <= older0 | beyond0 | (previous_found & ~current_buffer & ~match0 & unexpected0);
+                            buf_release[1] <= older1 | beyond1 | (previous_found & current_buffer & ~match1 & unexpected1);
                             current_buffer <= ~match0;
                             previous_found <= replica_found;
                         end
diff -ru a/tb/doubs_prp_tb.sv b/tb/doubs_prp_tb.sv
--- a/tb/doubs_prp_tb.sv
+++ b/tb/doubs_prp_tb.sv
@@ -737,6 +737,8 @@
   logic [64:0] res_held_beat = 65'd0;
   int stall_percent = 0;
   logic stall_hold = 1'b0;
+  logic lane_hold = 1'b0;
+  int lane_hold_beats = 0;
 
   // Result stream rounds: res_tready in bursts of burst_high div4 cycles
   // every burst_cycle, or low for header_hold div4 cycles at each header
@@ -987,7 +989,7 @@
       res_held = res_tvalid && !res_tready;
       res_held_beat = {res_tlast, res_tdata};
     end
-    if (stall_hold) begin
+    if (stall_hold || lane_hold && res_position >= lane_hold_beats) begin
       res_tready <= 1'b0;
     end else if (stall_percent > 0) begin
       res_tready <= ($urandom % 100) >= stall_percent;
@@ -2279,6 +2281,181 @@
     strobe_at(0, 2);
   endtask
 
+  // LANE OVERTAKEN AT A STROBE
+  // Slot 5 alone, M = P = K = 1. In each pass res_tready is held low once
+  // 31 beats of a packet have transferred, and released OVERTAKE_RELEASE core
+  // cycles after the slot's next first sample. The report has read lane 30
+  // by then, so the next symbol's write reaches lane 31 alone. A train of
+  // strobes around that write stretches every div4 period, and the slot's
+  // next packet must carry the overrun flag whatever the strobes did.
+  localparam int OVERTAKE_SLOT = 5;
+  localparam int OVERTAKE_BEATS = 31;              // header beats and lanes 0 to 27
+  localparam longint OVERTAKE_RELEASE = 2600;      // core cycles
+  localparam int OVERTAKE_PASSES = 6;
+  localparam longint OVERTAKE_START = 12;          // core cycles from a window's last sample to its first stamp
+  localparam longint OVERTAKE_WRITE = 1177;        // core cycles from the first stamp to the lane 31 write
+  localparam longint OVERTAKE_MARGIN = 120;        // core cycles of train before and after the estimate
+  localparam int OVERTAKE_LOG = 4096;
+
+  // sample arrival edges by sample number
+  longint overtake_arrival [OVERTAKE_LOG];
+  longint overtake_number [OVERTAKE_LOG];
+  logic overtake_logging = 1'b0;
+
+  task automatic log_arrivals();
+    longint logged;
+    logged = samples_sent;
+    while (overtake_logging) begin
+      @(negedge clk_core);
+      while (logged < samples_sent) begin
+        overtake_arrival[logged % OVERTAKE_LOG] = core_edges;
+        overtake_number[logged % OVERTAKE_LOG] = logged;
+        logged = logged + 1;
+      end
+    end
+  endtask
+
+  // Core edge of the lane 31 write. The next window ends SYMBOL_SAMPLES
+  // after the held packet's, and its arrival is read from the sample port,
+  // because a stamp plus the symbol period is off by a div2 cycle in some
+  // symbols.
+  task automatic overtake_estimate(input string label, input longint first_edge, output longint estimate);
+    longint last;
+    estimate = -1;
+    last = -1;
+    for (longint n = samples_sent - 1; n >= 0 && n > samples_sent - OVERTAKE_LOG && last < 0; n--) begin
+      if (overtake_number[n % OVERTAKE_LOG] == n && overtake_arrival[n % OVERTAKE_LOG] <= first_edge - OVERTAKE_START) last = n;
+    end
+    if (last < 0) begin
+      fail($sformatf("%s: no sample arrival logged before the first stamp at core edge %0d", label, first_edge));
+      return;
+    end
+    while (samples_sent <= last + SYMBOL_SAMPLES) @(negedge clk_core);
+    @(negedge clk_core);
+    estimate = overtake_arrival[(last + SYMBOL_SAMPLES) % OVERTAKE_LOG] + first_edge
+               - overtake_arrival[last % OVERTAKE_LOG] + OVERTAKE_WRITE;
+  endtask
+
+  // Each strobe is sampled on the div2 edge after a div4 edge, so div2 keeps
+  // its edges and every div4 period lasts three div2 periods. A hit held
+  // for two div2 cycles from a div4 edge then misses the report. Alignment
+  // 0 puts the estimate on a stretched div4 edge, 1 and 2 one and two div2
+  // periods after it. The strobe count is even, which leaves div4 on its
+  // former core edges.
+  task automatic overtake_train(input string label, input longint estimate, input int alignment);
+    longint first;
+    int strobes;
+    strobes = 2 * int'((2 * OVERTAKE_MARGIN + 11) / 12);
+    if (core_edges + 1 >= estimate - OVERTAKE_MARGIN) begin
+      fail($sformatf("%s: the estimated write at core edge %0d is too close to start a train at core edge %0d",
+                     label, estimate, core_edges));
+      return;
+    end
+
+    // first strobe
+    first = -1;
+    while (first < 0) begin
+      @(negedge clk_core);
+      if (core_edges + 1 >= estimate - OVERTAKE_MARGIN && divider_phase == 2'd1 && !strobe_q
+          && (((estimate - core_edges - 5) % 6 + 6) % 6) / 2 == alignment) begin
+        first = core_edges + 1;
+      end
+    end
+
+    // train
+    for (int s = 0; s < strobes; s++) begin
+      while (core_edges + 1 < first + 6 * s) @(negedge clk_core);
+      if (divider_phase != 2'd1 || strobe_q) begin
+        fail($sformatf("%s: strobe %0d of the train falls in a phase-%0d cycle", label, s, divider_phase));
+      end
+      div_strobe = 1'b1;
+      @(negedge clk_core);
+      div_strobe = 1'b0;
+    end
+    note($sformatf("%s: %0d strobes sampled from core edge %0d, write estimated at core edge %0d, alignment %0d",
+                   label, strobes, first, estimate, alignment));
+  endtask
+
+  task automatic overtake_round();
+    string label;
+    logic [15:0] base;
+    logic [15:0] symbol;
+    longint first_abs;
+    longint next_first;
+    longint estimate;
+    longint limit;
+    int held;
+    int header;
+    int next;
+    label = "lane overtaken at a strobe";
+    stop_rounds_setup();
+    base = stop_symbol;
+    append_control(1'b0, 1'b1);
+    copy_packet(case_packet(TYPE_SEGMENTS, 0), OVERTAKE_SLOT, 8'd0, 1'b0, 1'b0);
+    copy_packet(case_packet(TYPE_GAINS, 0), OVERTAKE_SLOT, 8'hC1, 1'b0, 1'b1);
+    for (int s = 0; s < 2 * OVERTAKE_PASSES + 2; s++) copy_replica(base + 16'(s));
+
+    // schedule
+    overtake_logging = 1'b1;
+    fork
+      log_arrivals();
+    join_none
+    start_schedule(base, 8'd1 << OVERTAKE_SLOT, 1, 1, first_abs);
+    wait_report(label, OVERTAKE_SLOT, base, 4, header);
+    lane_hold_beats = OVERTAKE_BEATS;
+
+    for (int pass = 0; pass < OVERTAKE_PASSES && header >= 0; pass++) begin
+      label = $sformatf("lane overtaken at a strobe, pass %0d", pass);
+      symbol = base + 16'(2 * pass + 1);
+      held = beat_log_count;
+      lane_hold = 1'b1;
+      limit = core_edges + cycles_for_ns(2 * SYMBOL_NS);
+      while (beat_log_count < held + OVERTAKE_BEATS && core_edges < limit) @(negedge clk_core);
+      if (beat_log_count < held + OVERTAKE_BEATS || beat_log[held][63:56] != TYPE_RESULT
+          || beat_log[held][50:48] != 3'(OVERTAKE_SLOT) || beat_log[held][31:16] != symbol) begin
+        fail($sformatf("%s: slot %0d's packet of symbol %0d was not held after %0d beats", label, OVERTAKE_SLOT,
+                       symbol, OVERTAKE_BEATS));
+        lane_hold = 1'b0;
+        overtake_logging = 1'b0;
+        return;
+      end
+
+      // strobes around the lane 31 write
+      next_first = stamp_edge(beat_log[held + 1][63:32]) + cycles_for_ns(SYMBOL_NS);
+      overtake_estimate(label, stamp_edge(beat_log[held + 1][63:32]), estimate);
+      if (estimate >= 0) overtake_train(label, estimate, pass % 3);
+      while (core_edges < next_first + OVERTAKE_RELEASE) @(negedge clk_core);
+      lane_hold = 1'b0;
+
+      // the held packet's last lane of the later symbol, and the flag after it
+      wait_report(label, OVERTAKE_SLOT, symbol + 16'd1, 2, next);
+      header = report_of(OVERTAKE_SLOT, symbol);
+      if (next < 0 || header != held) begin
+        fail($sformatf("%s: reports of symbols %0d and %0d missing", label, symbol, symbol + 16'd1));
+        overtake_logging = 1'b0;
+        return;
+      end
+      if (beat_log[held + lags + 2] != beat_log[next + lags + 2]
+          || beat_log[held + lags + 1] == beat_log[next + lags + 1]) begin
+        fail($sformatf("%s: lanes 30 and 31 of symbol %0d read %016h %016h, symbol %0d's %016h %016h, so lane 31 alone was not overtaken",
+                       label, symbol, beat_log[held + lags + 1][63:0], beat_log[held + lags + 2][63:0], symbol + 16'd1,
+                       beat_log[next + lags + 1][63:0], beat_log[next + lags + 2][63:0]));
+      end
+      if (!beat_log[next][42]) begin
+        fail($sformatf("%s: report of symbol %0d after the overtaken packet has flags %02h, the overrun bit 04 is missing",
+                       label, symbol + 16'd1, beat_log[next][47:40]));
+      end
+      header = next;
+    end
+    overtake_logging = 1'b0;
+    append_control(1'b0, 1'b0);
+    wait_ns(2 * SYMBOL_NS);
+    wait_result_quiet(4000, 40000);
+    append_control(1'b0, 1'b1);
+    if (error_count == 0) note($sformatf("%s: overrun flagged after each of %0d passes", "lane overtaken at a strobe",
+                                         OVERTAKE_PASSES));
+  endtask
+
   // BACK-PRESSURE
   // Random stalls all through. The first packet of the last report before
   // the first stop is also held from its 8th beat until shortly before the
@@ -4501,6 +4678,7 @@
     stop_cancel_round();
     upper_slot_round();
     stop_skipped_round();
+    replica_beyond_round();
     if (error_count == 0) note("schedule rounds: reports as specified");
   endtask
 
@@ -4523,13 +4701,16 @@
     next_base = stop_symbol + 16'd20;
     stop_symbol = stop_symbol + 16'd40;
     append_control(1'b0, 1'b1);
-    copy_replica(next_base);
     start_schedule(base, 8'h06, 1, 200, first_abs);
     append_control(1'b0, 1'b0);
     wait_report(label, 2, base, 4, header);
     if (header < 0) return;
     report_edge = core_edges;
 
+    // The new schedule's replica goes once the block has stopped, since a
+    // buffer whose number is none of the running schedule's next symbols is
+    // freed.
+    copy_replica(next_base);
     headers = cfg_headers;
     stop_first_beat = beat_log_count;
     send_schedule(samples_sent + STOP_LEAD, next_base, 8'h02, 1, 1, 1);
@@ -4679,6 +4860,200 @@
                                          base + 16'd6));
   endtask
 
+  // REPLICAS BEYOND A STOP
+  // Slots 0, 1, 4 and 7, M = P = 2, K = 1, loops off. A schedule from 7961
+  // gets the replicas of 7961 to 7966 and is stopped inside the first slot
+  // of 7963, so it ends with occasion 1. Replica 7965 then sits in a buffer
+  // and the header of 7966 waits at the port. A schedule from 63786, 10,175
+  // below them mod 2^16, follows with no replica for its first symbol. Its
+  // reports must equal those of a reference run of the same schedule from
+  // empty buffers, played first on the same samples.
+  localparam logic [15:0] BEYOND_FIRST = 16'd7961;
+  localparam logic [15:0] BEYOND_RESTART = 16'd63786;
+  localparam logic [7:0] BEYOND_SLOTS = 8'h93;
+  localparam logic [7:0] BEYOND_START = 8'hB1;
+  localparam longint BEYOND_COPY = 6 * SYMBOL_SAMPLES + 3000;  // samples from first_abs
+
+  // slots 4 and 7 take the segments and gains of case slots 1 and 2
+  function automatic int beyond_source(input int slot);
+    return slot == 4 ? 1 : slot == 7 ? 2 : slot;
+  endfunction
+
+  task automatic append_moved_segments(input int source, input int slot, input logic [15:0] reference);
+    logic [63:0] header;
+    logic [63:0] body [8];
+    int packet;
+    packet = case_packet(TYPE_SEGMENTS, source);
+    header = cfg_mem[cfg_start[packet]][63:0];
+    header[50:48] = 3'(slot);
+    for (int i = 0; i < 8; i++) begin
+      body[i] = cfg_mem[cfg_start[packet] + 1 + i][63:0];
+    end
+    body[2][63:48] = reference;
+    body[7][31:16] = reference;
+    append_config(header, body, 8);
+  endtask
+
+  task automatic beyond_segments(input logic [15:0] reference);
+    for (int s = 0; s < 8; s++) begin
+      if (BEYOND_SLOTS[s]) append_moved_segments(beyond_source(s), s, reference);
+    end
+  endtask
+
+  // CONTROL stop inside the first slot of the symbol after the one given,
+  // counted from that slot's first stamp in its report
+  task automatic stop_in_next_symbol(input string label, input int slot, input logic [15:0] symbol,
+                                     output longint stop_edge);
+    longint target;
+    int header;
+    wait_report(label, slot, symbol, 8, header);
+    if (header >= 0) begin
+      target = stamp_edge(beat_log[header + 1][63:32]) + cycles_for_ns(SYMBOL_NS) + STOP_INTO_SLOT;
+      while (core_edges < target) @(negedge clk_core);
+    end
+    stop_edge = core_edges;
+    append_control(1'b0, 1'b0);
+    note($sformatf("%s: stop sent at core edge %0d, in the first slot of symbol %0d", label, stop_edge,
+                   symbol + 16'd1));
+  endtask
+
+  // Three occasions from 63786, stopped inside occasion 2. Occasion 0 has
+  // no replica for 63786, so its report carries replica missing and counts
+  // one symbol.
+  task automatic beyond_restart(input string label, input longint first_abs, output int first_beat);
+    logic [7:0] counts [16];
+    logic [7:0] flags [16];
+    longint stop_edge;
+    int header;
+    first_beat = beat_log_count;
+    stop_first_beat = first_beat;
+    send_schedule(first_abs, BEYOND_RESTART, BEYOND_SLOTS, 2, 2, 1);
+    append_control(1'b1, 1'b0);
+    wait_samples(first_abs);
+    stop_mark = core_edges;
+    stop_in_next_symbol(label, lowest_slot(BEYOND_SLOTS), BEYOND_RESTART + 16'd3, stop_edge);
+    wait_report(label, highest_slot(BEYOND_SLOTS), BEYOND_RESTART + 16'd5, 4, header);
+    wait_result_quiet(4000, 40000);
+    counts = '{default: 8'd2};
+    flags = '{default: 8'h00};
+    counts[0] = 8'd1;
+    flags[0] = 8'h02;
+    check_round_reports(label, BEYOND_SLOTS, BEYOND_RESTART + 16'd1, 3, 2, counts, flags,
+                        report_bound(stop_edge, 2, report_of(lowest_slot(BEYOND_SLOTS), BEYOND_RESTART + 16'd1)));
+  endtask
+
+  task automatic replica_beyond_round();
+    string label;
+    logic [7:0] counts [16];
+    logic [7:0] flags [16];
+    logic [15:0] symbol;
+    longint reference_abs;
+    longint first_abs;
+    longint restart_abs;
+    longint stop_edge;
+    int reference_first;
+    int restart_first;
+    int reference;
+    int header;
+    int waiting;
+    longint middle;
+    logic summed;
+    label = "replicas beyond a stop";
+
+    // the last round's schedule runs on to the end of its occasion
+    append_control(1'b0, 1'b1);
+    wait_ns(2 * SYMBOL_NS);
+    wait_result_quiet(4000, 40000);
+
+    // reference run, no replica sent beyond a stop
+    for (int s = 0; s < 8; s++) begin
+      if (BEYOND_SLOTS[s]) copy_packet(case_packet(TYPE_GAINS, beyond_source(s)), s, BEYOND_START, 1'b0, 1'b1);
+    end
+    beyond_segments(BEYOND_RESTART);
+    for (int s = 1; s < 6; s++) copy_replica(BEYOND_RESTART + 16'(s));
+    reference_abs = samples_sent + STOP_LEAD;
+    beyond_restart({label, ", reference run"}, reference_abs, reference_first);
+
+    // schedule from 7961, stopped inside 7963's first slot
+    append_control(1'b0, 1'b1);
+    beyond_segments(BEYOND_FIRST);
+    for (int s = 0; s < 6; s++) copy_replica(BEYOND_FIRST + 16'(s));
+    waiting = rep_packets - 1;
+    start_schedule(BEYOND_FIRST, BEYOND_SLOTS, 2, 2, first_abs);
+    stop_in_next_symbol(label, lowest_slot(BEYOND_SLOTS), BEYOND_FIRST + 16'd1, stop_edge);
+    wait_report(label, highest_slot(BEYOND_SLOTS), BEYOND_FIRST + 16'd3, 4, header);
+    wait_result_quiet(4000, 40000);
+    counts = '{default: 8'd2};
+    flags = '{default: 8'h00};
+    check_round_reports({label, ", schedule from 7961"}, BEYOND_SLOTS, BEYOND_FIRST + 16'd1, 2, 2, counts, flags,
+                        report_bound(stop_edge, 2, report_of(lowest_slot(BEYOND_SLOTS), BEYOND_FIRST + 16'd1)));
+
+    // 7963's first slot lies halfway between the reported ones of 7962 and 7964
+    reference = report_of(lowest_slot(BEYOND_SLOTS), BEYOND_FIRST + 16'd1);
+    header = report_of(lowest_slot(BEYOND_SLOTS), BEYOND_FIRST + 16'd3);
+    if (reference >= 0 && header >= 0) begin
+      middle = (stamp_edge(beat_log[reference + 1][63:32]) + stamp_edge(beat_log[header + 1][63:32])) / 2;
+      if (stop_edge < middle || stop_edge >= middle + 1024) begin
+        fail($sformatf("%s: stop sent at core edge %0d, outside symbol %0d's first slot from about %0d", label,
+                       stop_edge, BEYOND_FIRST + 16'd2, middle));
+      end else begin
+        note($sformatf("%s: stop sent about %0d core cycles into symbol %0d's first slot", label, stop_edge - middle,
+                       BEYOND_FIRST + 16'd2));
+      end
+    end
+    if (!rep_active || rep_next != waiting + 1 || rep_tready) begin
+      fail($sformatf("%s: replica %0d is not waiting at the port after the stop (tready %0b, %0d beats taken)",
+                     label, BEYOND_FIRST + 16'd5, rep_tready, rep_beat_in_packet));
+    end
+
+    // schedule from 63786 on a copy of the reference's samples
+    restart_abs = samples_sent + STOP_LEAD;
+    for (longint i = -COPY_BEFORE; i < BEYOND_COPY; i++) begin
+      smp_mem[restart_abs + i] = smp_mem[reference_abs + i];
+    end
+    append_control(1'b0, 1'b1);
+    beyond_segments(BEYOND_RESTART);
+    for (int s = 1; s < 6; s++) copy_replica(BEYOND_RESTART + 16'(s));
+    beyond_restart({label, ", schedule from 63786"}, restart_abs, restart_first);
+
+    // sums, flags, counts and loop state against the reference run
+    for (int s = 0; s < 8; s++) begin
+      for (int o = 0; BEYOND_SLOTS[s] && o < 3; o++) begin
+        symbol = BEYOND_RESTART + 16'(2 * o + 1);
+        stop_first_beat = reference_first;
+        reference = report_of(s, symbol);
+        stop_first_beat = restart_first;
+        header = report_of(s, symbol);
+        if (reference < 0 || header < 0) begin
+          fail($sformatf("%s: report of slot %0d, symbol %0d missing from a run", label, s, symbol));
+          continue;
+        end
+        summed = 1'b0;
+        for (int beat = 3; beat < lags + 3; beat++) begin
+          if (beat_log[reference + beat][63:0] != 64'd0) summed = 1'b1;
+        end
+        if (!summed) begin
+          fail($sformatf("%s: the reference run reports zero sums for slot %0d, symbol %0d", label, s, symbol));
+        end
+        if (beat_log[header][47:32] != beat_log[reference][47:32]) begin
+          fail($sformatf("%s: slot %0d, symbol %0d reported with flags and count %04h, the reference run with %04h",
+                         label, s, symbol, beat_log[header][47:32], beat_log[reference][47:32]));
+        end
+        for (int beat = 2; beat < lags + 3; beat++) begin
+          if (beat_log[header + beat] != beat_log[reference + beat]) begin
+            fail($sformatf("%s: slot %0d, symbol %0d, beat %0d is %016h, the reference run's %016h", label, s, symbol,
+                           beat, beat_log[header + beat][63:0], beat_log[reference + beat][63:0]));
+            break;
+          end
+        end
+      end
+    end
+    stop_first_beat = beat_log_count;
+    append_control(1'b0, 1'b1);
+    if (error_count == 0) note($sformatf("%s: symbols %0d to %0d equal the reference run", label,
+                                         BEYOND_RESTART + 16'd1, BEYOND_RESTART + 16'd5));
+  endtask
+
   // STOPPED SCHEDULE'S BUFFER, DIV2 RESET AND SHORT RESET OVERLAP
   // Rounds on one slot after the run's own play, with packets that the bench
   // writes, as in the held slot rounds:
@@ -4916,6 +5291,247 @@
     end
   endtask
 
+  // SHADOW HAND-OVER AT A STRETCHED DIV2 PERIOD
+  // A div2 reset longer than a slot keeps prp_accum from taking the
+  // correlator's shadow while the core goes on with the next window, so the
+  // next slot's dump waits behind the shadow. After the reset the banks
+  // drain the shadow and the waiting dump refills it, with shadow_valid low
+  // for two core cycles in between. A train of two-cycle strobes over the
+  // drain stretches the div2 periods there, so that no div2 edge may fall
+  // into that gap. CONTROL stop follows, as firmware sends it after a div2
+  // reset. The cut occasion must be reported once, with the reset flag,
+  // within M + 1 symbol periods, the slot's delay and 160 samples after the
+  // stop. A restart with new gains and schedule follows the last train and
+  // must be reported too.
+  //
+  // Each occasion has two symbols of the held slot, both windows in the ring
+  // when CONTROL run is taken, so the two slots correlate back to back. A
+  // reference occasion gives the core cycles from the run to the second
+  // slot's first sample. Each occasion starts at the symbol that the one
+  // before ended with, so the buffer that the stop leaves full is taken for
+  // the new first symbol and only one replica is sent.
+  localparam longint HANDOVER_BACK = 2900;           // samples from first_abs to the schedule
+  localparam longint HANDOVER_RESET_LEAD = 400;      // core cycles from the reset to the second slot
+  localparam int HANDOVER_RESET_CYCLES = 1700;       // covers both dumps
+  localparam longint HANDOVER_TRAIN_MARGIN = 256;    // core cycles beyond the slowest drain
+  localparam int HANDOVER_POINTS = 3;
+  localparam int HANDOVER_SPACING [HANDOVER_POINTS] = '{6, 6, 4};
+  localparam int HANDOVER_SHIFT [HANDOVER_POINTS] = '{0, 2, 0};
+
+  longint handover_mark_edge = 0;
+  longint handover_first_delay = -1;
+  longint handover_slot_delay = 0;
+
+  // One occasion of two symbols from symbol on, with CONTROL stop after the
+  // run. The mark is the core edge by which CONTROL run has been taken.
+  task automatic handover_occasion(input logic [15:0] symbol, input logic both_replicas);
+    int headers;
+    held_records = records;
+    if (both_replicas) append_replica(symbol);
+    append_replica(symbol + 16'd1);
+    wait (rep_next == rep_packets && !rep_active);
+    wait_core(16);
+    headers = cfg_headers;
+    append_control(1'b0, 1'b1);
+    append_schedule_pair(samples_sent - HANDOVER_BACK, symbol);
+    append_control(1'b1, 1'b0);
+    append_control(1'b0, 1'b0);
+    wait (cfg_headers >= headers + 3);
+    handover_mark_edge = core_edges;
+  endtask
+
+  // The held slot's report of the symbol, or the sample count reached
+  task automatic handover_wait_report(input logic [15:0] symbol, input longint bound_sample, output int found);
+    found = -1;
+    while (found < 0 && samples_sent < bound_sample) begin
+      @(negedge clk_core);
+      for (int r = held_records; r < records; r++) begin
+        if (record_slot[r] == 3'(held_slot) && record_symbol[r] == symbol) found = r;
+      end
+    end
+    wait_result_quiet(4000, 40000);
+  endtask
+
+  task automatic handover_divider_residue(output int residue);
+    do @(negedge clk_core); while (!div4_edge);
+    residue = int'(core_edges % 4);
+  endtask
+
+  // A single strobe sampled on a core edge of the residue moves the divided
+  // edges back to it, so the rounds after this one see the divider phase
+  // that they had before it.
+  task automatic handover_restore_phase(input int residue);
+    int now;
+    @(negedge clk_core);
+    while ((core_edges + 1) % 4 != residue) @(negedge clk_core);
+    div_strobe = 1'b1;
+    @(negedge clk_core);
+    div_strobe = 1'b0;
+    handover_divider_residue(now);
+    if (now != residue) begin
+      fail($sformatf("shadow hand-over: div4 edges on core edges %0d mod 4 after the round, %0d before it", now, residue));
+    end
+  endtask
+
+  // Two-cycle strobes every spacing core edges over the drain. Spacing 4
+  // stretches every div2 period to four core cycles and stops clk_div4 while
+  // the train lasts. Spacing 6 gives div2 periods of two and four cycles in
+  // turn and div4 periods of six, so the gap is skipped only where the
+  // correlator takes the done toggle on the edge before a long period. The
+  // drain starts at the div2 release, ahead of the train, so a train started
+  // two core edges later has one more drain edge before it and puts the take
+  // on the other place of the pattern. The train waits for the port's
+  // reopening bound, because the bench counts that bound in core edges. At
+  // 8 * LAGS core cycles plus the margin it covers a drain that runs at four
+  // core cycles a div2 period.
+  task automatic handover_train(input string label, input int spacing, input int shift);
+    longint first;
+    longint last;
+    longint dropped;
+    longint taken;
+    first = smp_grace_until + shift;
+    last = first + 8 * longint'(lags) + HANDOVER_TRAIN_MARGIN;
+    while (core_edges < first) @(negedge clk_core);
+    dropped = smp_dropped;
+    taken = block_count;
+    first = core_edges + 1;
+    while (core_edges < last) begin
+      div_strobe = 1'b1;
+      wait_core(2);
+      div_strobe = 1'b0;
+      wait_core(spacing - 2);
+    end
+    if (smp_dropped != dropped) begin
+      fail($sformatf("%s: %0d sample beats lost during the strobe train, outside any reset",
+                     label, smp_dropped - dropped));
+    end
+    note($sformatf("%s: strobes sampled from core edge %0d to %0d, %0d sample beats taken meanwhile",
+                   label, first, strobe_edge, block_count - taken));
+  endtask
+
+  // The reference occasion, without a reset
+  task automatic handover_reference(input logic [15:0] symbol, output logic passed);
+    int found;
+    longint bound;
+    passed = 1'b0;
+    handover_occasion(symbol, 1'b1);
+    bound = samples_sent + 3 * SYMBOL_SAMPLES + handover_slot_delay + 160;
+    handover_wait_report(symbol + 16'd1, bound, found);
+    if (found < 0) begin
+      fail($sformatf("shadow hand-over: no report of the reference occasion, slot %0d, symbol %0d", held_slot, symbol + 16'd1));
+      return;
+    end
+    if (record_flags[found][1:0] != 2'b00 || record_wait[found] != 0) begin
+      fail($sformatf("shadow hand-over: reference occasion reported with flags %02h and a wait of %0d cycles, so its second window was not in the ring",
+                     record_flags[found], record_wait[found]));
+      return;
+    end
+    handover_first_delay = release_edge[CORE] + longint'(record_first[found]) - handover_mark_edge;
+    note($sformatf("shadow hand-over: reference occasion, second slot's first sample %0d core cycles after CONTROL run",
+                   handover_first_delay));
+    passed = 1'b1;
+  endtask
+
+  // One point: the occasion, the div2 reset, the strobe, the stop and the
+  // report
+  task automatic handover_point(input logic [15:0] symbol, input int spacing, input int shift, output logic passed);
+    string label;
+    int found;
+    int count;
+    int headers;
+    longint stop_sample;
+    longint bound;
+    label = $sformatf("shadow hand-over, strobe every %0d core edges from %0d after the reopening", spacing, shift);
+    passed = 1'b0;
+    handover_occasion(symbol, 1'b0);
+
+    // div2 reset across both dumps
+    while (core_edges < handover_mark_edge + handover_first_delay - HANDOVER_RESET_LEAD) @(negedge clk_core);
+    rst_div2_n = 1'b0;
+    asserted_edge = core_edges;
+    wait_core(HANDOVER_RESET_CYCLES);
+    rst_div2_n = 1'b1;
+    wait (!in_reset[DIV2] && !sync_first[DIV2] && !sync_second[DIV2]);
+    note($sformatf("%s: div2 reset from core edge %0d to %0d", label, asserted_edge, release_edge[DIV2]));
+    handover_train(label, spacing, shift);
+
+    // stop and report
+    headers = cfg_headers;
+    append_control(1'b0, 1'b0);
+    wait (cfg_headers > headers);
+    stop_sample = samples_sent;
+    bound = stop_sample + 3 * SYMBOL_SAMPLES + handover_slot_delay + 160;
+    handover_wait_report(symbol + 16'd1, bound, found);
+    if (found < 0) begin
+      fail($sformatf("%s: no report of slot %0d, symbol %0d within %0d samples after the stop, so the block stalled",
+                     label, held_slot, symbol + 16'd1, bound - stop_sample));
+      return;
+    end
+    count = 0;
+    for (int r = held_records; r < records; r++) begin
+      if (record_slot[r] != 3'(held_slot) || record_symbol[r] != symbol + 16'd1) begin
+        fail($sformatf("%s: report of slot %0d, symbol %0d (flags %02h) where only slot %0d, symbol %0d may be reported",
+                       label, record_slot[r], record_symbol[r], record_flags[r], held_slot, symbol + 16'd1));
+      end else begin
+        count = count + 1;
+        if (!record_flags[r][5]) begin
+          fail($sformatf("%s: report of slot %0d, symbol %0d with flags %02h lacks the reset flag 20",
+                         label, held_slot, symbol + 16'd1, record_flags[r]));
+        end
+      end
+    end
+    if (count != 1) begin
+      fail($sformatf("%s: %0d reports of slot %0d, symbol %0d, expected exactly one", label, count, held_slot, symbol + 16'd1));
+      return;
+    end
+    note($sformatf("%s: slot %0d, symbol %0d reported once, %0d samples after the stop",
+                   label, held_slot, symbol + 16'd1, samples_sent - stop_sample));
+    passed = 1'b1;
+  endtask
+
+  task automatic shadow_handover_rounds();
+    logic [15:0] symbol;
+    logic [7:0] start;
+    logic passed;
+    int residue;
+    int gains;
+    quiet_round_setup();
+    smp_total = smp_total + longint'(SMP_DEPTH);
+    watchdog_extra = watchdog_extra + cycles_for_ns(200000);
+    handover_divider_residue(residue);
+    handover_slot_delay = window_start(held_slot, held_symbol, 0) - 72;
+    if (handover_slot_delay < 0) handover_slot_delay = 0;
+    note($sformatf("shadow hand-over rounds on slot %0d from symbol %0d, slot delay %0d samples",
+                   held_slot, held_symbol, handover_slot_delay));
+
+    // an occasion without a replica frees both buffers
+    held_occasion(1'b1, 1'b0, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(held_symbol - 16'd1);
+
+    // reference and points
+    symbol = held_symbol;
+    handover_reference(symbol, passed);
+    if (!passed) return;
+    for (int p = 0; p < HANDOVER_POINTS; p++) begin
+      symbol = symbol + 16'd1;
+      handover_point(symbol, HANDOVER_SPACING[p], HANDOVER_SHIFT[p], passed);
+      handover_restore_phase(residue);
+      if (!passed) return;
+    end
+    held_symbol = symbol + 16'd2;
+
+    // firmware's restart: flags cleared, new start number, schedule and run
+    gains = case_packet(TYPE_GAINS, held_slot);
+    start = cfg_mem[cfg_start[gains] + 1][7:0] + 8'd1;
+    append_control(1'b0, 1'b1);
+    send_gains(held_slot, start, 1'b1);
+    symbol = held_symbol;
+    held_occasion(1'b0, 1'b1, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(symbol);
+    check_single_report("shadow hand-over, restart", symbol, 8'h2b);
+  endtask
   // WATCHDOG
   longint watchdog_cycles = 0;
 
@@ -5017,6 +5633,7 @@
       "strobe": begin
         run_strobes();
         finish_compared_play();
+        overtake_round();
       end
       "reset_core": begin
         run_transfer_cut();
@@ -5030,6 +5647,7 @@
         run_single_reset(DIV2);
         run_held_slot_rounds(DIV2);
         quiet_div2_reset_round();
+        shadow_handover_rounds();
       end
       "reset_div4": begin
         run_single_reset(DIV4);
