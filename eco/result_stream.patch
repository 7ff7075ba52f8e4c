diff -ru a/rtl/doubs_prp.v b/rtl/doubs_prp.v
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -194,6 +194,7 @@
     wire [15:0]  rec_wait;
     wire [31:0]  rec_first;
     wire [31:0]  rec_last;
+    wire [15:0]  rec_sym;
 
     // FLAGS
     wire flags_clear;
@@ -456,6 +457,7 @@
         .rec_wait               (rec_wait),
         .rec_first              (rec_first),
         .rec_last               (rec_last),
+        .rec_sym                (rec_sym),
         .seq_busy               (seq_busy)
     );
 
@@ -577,6 +579,11 @@
         .accum_busy      (accum_busy),
         .loops_busy      (loops_busy),
         .report_busy     (report_busy),
+        .stage_req       (stage_req),
+        .stage_slot      (stage_slot),
+        .stage_last_in_occasion (stage_last_in_occasion),
+        .loop_done       (loop_done),
+        .loop_done_slot  (loop_done_slot),
         .config_busy     (config_busy)
     );
 
@@ -599,6 +606,7 @@
         .rec_wait        (rec_wait),
         .rec_first       (rec_first),
         .rec_last        (rec_last),
+        .rec_sym         (rec_sym),
         .timebase_lost   (timebase_lost),
         .bad_packet      (config_bad_packet | rep_bad_packet),
         .reset_flag      (config_reset_flag | rep_reset_cut),
diff -ru a/rtl/prp_config.v b/rtl/prp_config.v
--- a/rtl/prp_config.v
+++ b/rtl/prp_config.v
@@ -58,6 +58,13 @@
     input  wire         loops_busy,        // loops update a slot or hold its token
     input  wire         report_busy,       // report holds a token or a packet
 
+    // OCCASIONS STAGED AND ENDED
+    input  wire         stage_req,
+    input  wire [2:0]   stage_slot,
+    input  wire         stage_last_in_occasion,
+    input  wire         loop_done,
+    input  wire [2:0]   loop_done_slot,
+
     output wire         config_busy
 );
 
@@ -93,6 +100,10 @@
     reg          core_reset_q;
     reg          div2_reset_q;
     reg          held_q;          // slot held, as seen before a core or div2 reset
+    reg          stage_seen;
+    reg          loop_done_q;
+    reg  [7:0]   occasion_open;   // symbols of an occasion staged, not its last
+    wire [7:0]   occasion_owed;   // last symbols staged, loop update not ended
 
     // STREAM PORT
     prp_config_port u_port (
@@ -317,7 +328,8 @@
     wire clear_request = control_ok & take_header & beat_data[1];
     wire reset_seen    = rst | core_reset_q | div2_reset_q;
     wire resets_quiet  = ~core_in_reset & ~core_reset_q & ~div2_in_reset & ~div2_reset_q;
-    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy;
+    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy
+                       | (|occasion_open) | (|occasion_owed);
     wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;
     wire reset_cut     = reset_seen & work_open;
 
@@ -338,6 +350,63 @@
         end
     end
 
+    // HELD OCCASIONS
+    // A slot is held from the staging of an occasion's first symbol until
+    // the loops end that occasion, whatever the report does. The staging
+    // toggle is copied under the combined reset, like the toggle itself.
+    // The loops' done pulse is taken on its rising edge, because the loops'
+    // clock may stop while it is high. These bits feed the flag's condition
+    // only, never an activity enable.
+    wire staged    = stage_req ^ stage_seen;
+    wire loop_ends = loop_done & ~loop_done_q;
+
+    always @(posedge clk) begin
+        if (rst_all) begin
+            stage_seen <= 1'b0;
+        end else begin
+            stage_seen <= stage_req;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
+            loop_done_q <= 1'b0;
+        end else begin
+            loop_done_q <= loop_done;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst) begin
+            occasion_open <= 8'd0;
+        end else if (staged) begin
+            occasion_open[stage_slot] <= ~stage_last_in_occasion;
+        end
+    end
+
+    // Occasions whose last symbol is staged and whose loop update has not
+    // ended, counted for each slot. The count stops at 3 and at 0.
+    genvar slot;
+    generate
+        for (slot = 0; slot < 8; slot = slot + 1) begin : g_occasion
+            reg  [1:0] count;
+            wire       adds = staged & stage_last_in_occasion & (stage_slot == slot);
+            wire       ends = loop_ends & (loop_done_slot == slot);
+
+            always @(posedge clk) begin
+                if (rst) begin
+                    count <= 2'd0;
+                end else if (adds & ~ends & (count != 2'd3)) begin
+                    count <= count + 2'd1;
+                end else if (ends & ~adds & (count != 2'd0)) begin
+                    count <= count - 2'd1;
+                end
+            end
+
+            assign occasion_owed[slot] = (count != 2'd0);
+        end
+    endgenerate
+
     always @(posedge clk) begin
         if (rst_all) begin
             bad_packet <= 1'b0;
diff -ru a/rtl/prp_correlator.v b/rtl/prp_correlator.v
--- a/rtl/prp_correlator.v
+++ b/rtl/prp_correlator.v
@@ -93,6 +93,7 @@
     reg  [QUARTERS-1:0]    settle_s3;
     reg  [QUARTERS-1:0]    settle_s4;
     reg  [QUARTERS-1:0]    dump_s5;
+    reg  [QUARTERS-1:0]    dump_wait;       // dump held while the shadow is full
     reg  [QUARTERS-1:0]    shift_s3;
     reg                    done_s3;
     integer                quarter;
@@ -109,6 +110,11 @@
     // The dump waits two cycles after the last sample for the segment carries
     // of the lane sums to settle. The shadow shifts one core edge after the
     // divided edge that asked for it, still inside the same divided cycle.
+    // A dump that finds the shadow still full waits for the banks to take
+    // it, and fires on the first edge after shadow_valid falls. The lanes
+    // hold their sums meanwhile, because the sequencer loads no slot.
+    wire [QUARTERS-1:0] dump_ready = settle_s4 | dump_wait;
+
     always @(posedge clk) begin
         if (rst) begin
             valid_s2 <= {QUARTERS{1'b0}};
@@ -117,6 +123,7 @@
             settle_s3 <= {QUARTERS{1'b0}};
             settle_s4 <= {QUARTERS{1'b0}};
             dump_s5 <= {QUARTERS{1'b0}};
+            dump_wait <= {QUARTERS{1'b0}};
             shift_s3 <= {QUARTERS{1'b0}};
         end else begin
             valid_s2 <= {QUARTERS{valid_s1}};
@@ -124,7 +131,8 @@
             last_s2 <= {QUARTERS{last_s1}};
             settle_s3 <= last_s2;
             settle_s4 <= settle_s3;
-            dump_s5 <= settle_s4;
+            dump_s5 <= dump_ready & {QUARTERS{~shadow_valid}};
+            dump_wait <= dump_ready & {QUARTERS{shadow_valid}};
             shift_s3 <= {QUARTERS{shadow_shift & div2_tick}};
         end
     end
diff -ru a/rtl/prp_report.v b/rtl/prp_report.v
--- a/rtl/prp_report.v
+++ b/rtl/prp_report.v
@@ -23,6 +23,7 @@
     input  wire [15:0]  rec_wait,
     input  wire [31:0]  rec_first,
     input  wire [31:0]  rec_last,
+    input  wire [15:0]  rec_sym,
 
     // STICKY FLAGS
     input  wire         timebase_lost,
@@ -55,6 +56,14 @@
     reg         rp_sent;          // request for lane_q is out
     reg  [7:0]  store_valid;
     reg  [90:0] store [0:7];      // flags, count, last symbol, corr_d, corr_p[39:24]
+    reg  [7:0]  dropped;          // a report replaced before its packet started
+    reg  [90:0] entry;            // copy of the entry in progress
+    reg         entry_dropped;
+    reg  [31:0] stamp_first;
+    reg  [31:0] stamp_last;
+    reg  [15:0] stamp_wait;
+    reg  [15:0] stamp_sym;
+    reg         record_taken;     // the slot's record is sampled
     reg         timebase_q;
     reg  [63:0] next_data;
     reg         next_last;
@@ -79,10 +88,10 @@
     wire start        = (state == S_IDLE) & pick_any & rp_idle & ~(res_packet_open & ~tlast_queued);
     wire tok_new      = rep_tok_req ^ rep_tok_ack;
 
-    // A token for the slot whose header is being built waits, so the
-    // header beats come from one token.
-    wire tok_held = (heading & (tok_slot == cur_slot)) | (start & (tok_slot == pick_slot));
-    wire tok_take = tok_new & ~tok_held;
+    // Every token is taken on arrival, because the packet in progress is
+    // built from its own copy of the entry.
+    wire tok_take = tok_new;
+    wire tok_store = tok_take & tok_in_period;
 
     // TOKEN STORE
     // One entry a slot. A newer period's token replaces one not yet
@@ -96,13 +105,11 @@
     end
 
     always @(posedge clk) begin
-        if (tok_take & tok_in_period) begin
+        if (tok_store) begin
             store[tok_slot] <= {tok_flags, tok_count, tok_last_sym, tok_corr_d, tok_corr_p};
         end
     end
 
-    wire [90:0] entry = store[cur_slot];
-
     always @(posedge clk) begin
         if (rst) begin
             store_valid <= 8'd0;
@@ -110,12 +117,42 @@
             if (start) begin
                 store_valid[pick_slot] <= 1'b0;
             end
-            if (tok_take & tok_in_period) begin
+            if (tok_store) begin
                 store_valid[tok_slot] <= 1'b1;
             end
         end
     end
 
+    // DROPPED REPORTS
+    // The entry whose packet starts on the same edge is copied, not dropped.
+    wire replace = tok_store & store_valid[tok_slot] & ~(start & (pick_slot == tok_slot));
+
+    always @(posedge clk) begin
+        if (rst) begin
+            dropped <= 8'd0;
+        end else begin
+            if (start) begin
+                dropped[pick_slot] <= 1'b0;
+            end
+            if (replace) begin
+                dropped[tok_slot] <= 1'b1;
+            end
+        end
+    end
+
+    // PACKET COPY
+    always @(posedge clk) begin
+        if (start) begin
+            entry <= store[pick_slot];
+        end
+    end
+
+    always @(posedge clk) begin
+        if (start) begin
+            entry_dropped <= dropped[pick_slot];
+        end
+    end
+
     // NEXT SLOT
     // Round robin from the slot after the last one reported keeps the slot
     // order of a period when the next period's tokens already wait.
@@ -137,7 +174,8 @@
     wire lane_push  = (state == S_LANE) & lane_ready & next_free;
     wire lane_last  = (lane_q == LAST_LANE);
     wire close_push = (state == S_IDLE) & res_packet_open & ~tlast_queued & next_free;
-    wire head_push  = heading & next_free;
+    wire record_due = (state == S_HEAD0) & ~record_taken;
+    wire head_push  = heading & next_free & ~record_due;
     wire push       = close_push | head_push | lane_push;
 
     always @(posedge clk) begin
@@ -155,7 +193,7 @@
                     end
                 end
                 S_HEAD0: begin
-                    if (next_free) begin
+                    if (next_free & record_taken) begin
                         state <= S_HEAD1;
                     end
                 end
@@ -220,9 +258,29 @@
         timebase_q <= timebase_lost;
     end
 
-    wire [7:0]  flags = {2'b00, reset_flag, bad_packet, timebase_q, entry[90:88]};
-    wire [63:0] beat0 = {8'hC0, 5'd0, cur_slot, flags, entry[87:80], entry[79:64], rec_wait};
-    wire [63:0] beat1 = {rec_first, rec_last};
+    // The slot's record is sampled on the first edge of the header, and
+    // beat 0 is built one edge later, so the wait count, the stamps and the
+    // record's symbol come from one record and the compare starts from
+    // div4 registers, not from the core's record across the crossing. A
+    // record of another symbol than the period's last (a later one,
+    // overwritten while the packet waited) marks the packet overrun.
+    always @(posedge clk) begin
+        record_taken <= ~rst & (state == S_HEAD0);
+    end
+
+    always @(posedge clk) begin
+        if (record_due) begin
+            stamp_first <= rec_first;
+            stamp_last <= rec_last;
+            stamp_wait <= rec_wait;
+            stamp_sym <= rec_sym;
+        end
+    end
+
+    wire        overtaken = (stamp_sym != entry[79:64]);
+    wire [7:0]  flags = {1'b0, entry_dropped, reset_flag, bad_packet, timebase_q, entry[90] | overtaken, entry[89:88]};
+    wire [63:0] beat0 = {8'hC0, 5'd0, cur_slot, flags, entry[87:80], entry[79:64], stamp_wait};
+    wire [63:0] beat1 = {stamp_first, stamp_last};
     wire [63:0] beat2 = {entry[15:0], entry[63:16]};
 
     always @(posedge clk) begin
diff -ru a/rtl/prp_sequencer.v b/rtl/prp_sequencer.v
--- a/rtl/prp_sequencer.v
+++ b/rtl/prp_sequencer.v
@@ -60,6 +60,7 @@
     output wire [15:0] rec_wait,
     output wire [31:0] rec_first,
     output wire [31:0] rec_last,
+    output wire [15:0] rec_sym,
 
     output wire        seq_busy
 );
@@ -191,6 +192,16 @@
     assign skip_free = (skip_req == skip_ack);
     assign stage_info = {stage_last_in_period, stage_last_in_occasion, stage_first_in_period, stage_slot};
 
+    // SWITCH GUARD
+    // The last slot's dump waits in the correlator while the shadow still
+    // holds an older slot, so the next slot is not checked, and so not
+    // loaded, before it, since its first token would clear the lanes. The
+    // wait sits ahead of the check to leave the load and its registers as
+    // they are.
+    wire        switch_hold;
+
+    assign switch_hold = inflight & tokens_done & shadow_valid;
+
     assign seq_busy = (state != ST_IDLE) | pending | inflight | lost | shadow_valid | skip_handoff;
 
     always @(posedge clk) begin
@@ -220,7 +231,7 @@
                         rescue <= 1'b1;
                         skip_flags <= FLAG_WINDOW;
                         state <= ST_SKIP;
-                    end else if (pending & (stage_age == 2'd3)) begin
+                    end else if (pending & (stage_age == 2'd3) & ~switch_hold) begin
                         state <= ST_CHECK;
                     end
                 end
@@ -435,6 +446,7 @@
     // plus 1023 and only the first is stored. A skipped slot has both equal.
     reg  [15:0] record_wait     [0:7];
     reg  [31:0] record_first    [0:7];
+    reg  [15:0] record_sym      [0:7];
     reg  [7:0]  record_streamed;
     wire        skip_record;
 
@@ -444,10 +456,12 @@
         if ((state == ST_STREAM) & tok_first) begin
             record_wait[sw_slot] <= wait_count;
             record_first[sw_slot] <= stamp;
+            record_sym[sw_slot] <= inflight_sym;
             record_streamed[sw_slot] <= 1'b1;
         end else if (skip_record) begin
             record_wait[stage_slot] <= wait_count;
             record_first[stage_slot] <= stamp;
+            record_sym[stage_slot] <= stage_sym;
             record_streamed[stage_slot] <= 1'b0;
         end
     end
@@ -455,5 +469,6 @@
     assign rec_wait = record_wait[rec_slot];
     assign rec_first = record_first[rec_slot];
     assign rec_last = record_streamed[rec_slot] ? rec_first + 32'd1023 : rec_first;
+    assign rec_sym = record_sym[rec_slot];
 
 endmodule
diff -ru a/tb/doubs_prp_tb.sv b/tb/doubs_prp_tb.sv
--- a/tb/doubs_prp_tb.sv
+++ b/tb/doubs_prp_tb.sv
@@ -738,6 +738,30 @@
   int stall_percent = 0;
   logic stall_hold = 1'b0;
 
+  // Result stream rounds: res_tready in bursts of burst_high div4 cycles
+  // every burst_cycle, or low for header_hold div4 cycles at each header
+  localparam int BURST_CYCLE = 10;              // div4 cycles
+  localparam int BURST_HIGH = 3;
+  localparam int SCARCE_PERCENT = 95;           // res_tready low
+  localparam int HEADER_HOLD = 5000;            // div4 cycles
+  localparam longint SCARCE_UNTIL = 4000;       // samples
+  localparam longint STREAM_END = 8000;         // samples, after the first schedule's reports
+  localparam int STREAM_PACKETS = 256;
+
+  logic [64:0] beat_log [RES_DEPTH];
+  longint beat_log_sample [RES_DEPTH];
+  longint beat_log_edge [RES_DEPTH];
+  int beat_log_count = 0;
+  int burst_cycle = 1;
+  int burst_high = 0;
+  int burst_count = 0;
+  int header_hold = 0;
+  int header_held = 0;
+
+  int clean_first = 0;
+  int clean_packets = 0;
+  int clean_header [STREAM_PACKETS];
+
   logic [7:0] header_type = 8'd0;
   logic [2:0] header_slot = 3'd0;
   logic [7:0] header_flags = 8'd0;
@@ -874,6 +898,7 @@
       res_beats = res_beats + 1;
       return;
     end
+    log_result_beat(last, data);
     if (compare_on) begin
       compare_beat(last, data);
     end
@@ -966,6 +991,15 @@
       res_tready <= 1'b0;
     end else if (stall_percent > 0) begin
       res_tready <= ($urandom % 100) >= stall_percent;
+    end else if (burst_high > 0) begin
+      res_tready <= (burst_count % burst_cycle) < burst_high;
+      burst_count = burst_count + 1;
+    end else if (header_hold > 0 && res_position == 0 && header_held < header_hold) begin
+      res_tready <= 1'b0;
+      if (res_tvalid) header_held = header_held + 1;
+    end else if (header_hold > 0) begin
+      res_tready <= 1'b1;
+      if (res_position != 0) header_held = 0;
     end else begin
       res_tready <= 1'b1;
     end
@@ -2302,6 +2336,291 @@
     end
   endtask
 
+  // RESULT STREAM ROUNDS
+  // The workload case's first schedule is played four times, each from a
+  // combined reset at the same div4 phase, so every pass meets the same
+  // samples on the same core cycles: a clean pass with res_tready high, a
+  // pass with ready in bursts inside the fabric's duty, and two passes
+  // beyond it until sample SCARCE_UNTIL, one with ready at 5% and one that
+  // holds each header HEADER_HOLD div4 cycles. The clean pass is the
+  // reference for the other three, every beat included.
+
+  task automatic log_result_beat(input logic last, input logic [63:0] data);
+    if (beat_log_count < RES_DEPTH) begin
+      beat_log[beat_log_count] = {last, data};
+      beat_log_sample[beat_log_count] = samples_sent;
+      beat_log_edge[beat_log_count] = core_edges;
+      beat_log_count = beat_log_count + 1;
+    end
+  endtask
+
+  // Header beats of the packets logged from the given beat on
+  task automatic find_headers(input int first, output int headers [STREAM_PACKETS], output int count);
+    int position;
+    count = 0;
+    position = 0;
+    for (int beat = first; beat < beat_log_count; beat++) begin
+      if (position == 0 && count < STREAM_PACKETS) begin
+        headers[count] = beat;
+        count = count + 1;
+      end
+      position = beat_log[beat][64] ? 0 : position + 1;
+    end
+  endtask
+
+  function automatic logic [2:0] logged_slot(input int header);
+    return beat_log[header][50:48];
+  endfunction
+
+  function automatic logic [15:0] logged_symbol(input int header);
+    return beat_log[header][31:16];
+  endfunction
+
+  function automatic logic [7:0] logged_flags(input int header);
+    return beat_log[header][47:40];
+  endfunction
+
+  // One pass of the workload case after a combined reset, with the given
+  // res_tready pattern: 0 high, 1 bursts, 2 at 5% and 3 with each header
+  // held, both until SCARCE_UNTIL.
+  task automatic stream_pass(input string label, input int pattern, output int first);
+    stall_percent = 0;
+    burst_high = 0;
+    header_hold = 0;
+    smp_run = 1'b0;
+    rep_run = 1'b0;
+    cfg_run = 1'b0;
+    wait (!cfg_active && !rep_active && !smp_tvalid);
+    wait_result_quiet(2000, 400000);
+    pulse_resets(3'b111, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, 0);
+    wait_core(64);
+    load_case("workload");
+    smp_total = STREAM_END;
+    compare_on = pattern == 0;
+    flags_required = 8'h00;
+    flags_forbidden = 8'h00;
+    repeat_check = 1'b0;
+    first = beat_log_count;
+    burst_count = 0;
+    if (pattern == 1) begin
+      burst_cycle = BURST_CYCLE;
+      burst_high = BURST_HIGH;
+    end
+    if (pattern == 2) stall_percent = SCARCE_PERCENT;
+    if (pattern == 3) begin
+      header_held = 0;
+      header_hold = HEADER_HOLD;
+    end
+    note($sformatf("%s: workload played after a combined reset at core edge %0d", label, asserted_edge));
+    start_play();
+    if (pattern >= 2) begin
+      wait_samples(SCARCE_UNTIL);
+      stall_percent = 0;
+      header_hold = 0;
+      note($sformatf("%s: res_tready high again from sample %0d", label, samples_sent));
+    end
+    wait (samples_sent >= smp_total);
+    wait_result_quiet(8000, 400000);
+    stall_percent = 0;
+    burst_high = 0;
+    compare_on = 1'b0;
+  endtask
+
+  // The first schedule reports eight slots for six symbols.
+  task automatic clean_stream_pass();
+    stream_pass("clean pass", 0, clean_first);
+    find_headers(clean_first, clean_header, clean_packets);
+    if (clean_packets != 48) begin
+      fail($sformatf("clean pass: %0d packets, expected 48 compared with the case", clean_packets));
+    end
+    note($sformatf("clean pass: %0d packets", clean_packets));
+  endtask
+
+  // Inside the duty every packet equals the clean pass's, every beat.
+  task automatic burst_stream_round();
+    int first;
+    int headers [STREAM_PACKETS];
+    int count;
+    int longest;
+    int differ;
+    stream_pass("ready in bursts", 1, first);
+    find_headers(first, headers, count);
+    longest = 0;
+    differ = 0;
+    for (int p = 0; p < count; p++) begin
+      if (beat_log_edge[headers[p] + lags + 2] - beat_log_edge[headers[p]] > longest) begin
+        longest = int'(beat_log_edge[headers[p] + lags + 2] - beat_log_edge[headers[p]]);
+      end
+    end
+    if (longest > symbol_core_cycles() / 8) begin
+      fail($sformatf("ready in bursts: a packet took %0d core cycles, beyond the duty's %0d", longest, symbol_core_cycles() / 8));
+    end
+    if (count != clean_packets) begin
+      fail($sformatf("ready in bursts: %0d packets, the clean pass sent %0d", count, clean_packets));
+    end
+    for (int p = 0; p < count && p < clean_packets; p++) begin
+      for (int beat = 0; beat < lags + 3; beat++) begin
+        if (beat_log[headers[p] + beat] != beat_log[clean_header[p] + beat] && differ < 4) begin
+          differ = differ + 1;
+          fail($sformatf("ready in bursts: packet %0d (slot %0d, symbol %0d) beat %0d is %0b %016h, the clean pass's %0b %016h",
+                         p, logged_slot(headers[p]), logged_symbol(headers[p]), beat,
+                         beat_log[headers[p] + beat][64], beat_log[headers[p] + beat][63:0],
+                         beat_log[clean_header[p] + beat][64], beat_log[clean_header[p] + beat][63:0]));
+        end
+      end
+    end
+    note($sformatf("ready in bursts: %0d packets compared with the clean pass, each taken within %0d core cycles",
+                   count, longest));
+  endtask
+
+  function automatic int clean_match(input logic [2:0] slot, input logic [15:0] symbol);
+    for (int c = 0; c < clean_packets; c++) begin
+      if (logged_slot(clean_header[c]) == slot && logged_symbol(clean_header[c]) == symbol) return c;
+    end
+    return -1;
+  endfunction
+
+  // Beyond the duty: a report lost to a newer period is flagged dropped in
+  // the slot's next packet, stamps or a wait count that differ from the
+  // period's own come with the overrun flag, sums that differ with the
+  // overrun flag in that packet or the slot's next, and two report periods
+  // after the stream returns every packet equals the clean pass's.
+  task automatic scarce_stream_round(input string label, input int pattern);
+    int first;
+    int headers [STREAM_PACKETS];
+    int count;
+    int match [STREAM_PACKETS];
+    int taken [STREAM_PACKETS];
+    int previous [8];
+    int lost;
+    int next;
+    int later;
+    logic sums_differ;
+    logic record_differs;
+    logic [7:0] flags;
+    stream_pass(label, pattern, first);
+    find_headers(first, headers, count);
+    for (int c = 0; c < clean_packets; c++) taken[c] = -1;
+    for (int p = 0; p < count; p++) begin
+      match[p] = clean_match(logged_slot(headers[p]), logged_symbol(headers[p]));
+      if (match[p] < 0) begin
+        fail($sformatf("%s: packet %0d (slot %0d, symbol %0d) has no report of the clean pass",
+                       label, p, logged_slot(headers[p]), logged_symbol(headers[p])));
+      end else if (taken[match[p]] >= 0) begin
+        fail($sformatf("%s: report of slot %0d, symbol %0d sent twice", label, logged_slot(headers[p]),
+                       logged_symbol(headers[p])));
+      end else begin
+        taken[match[p]] = p;
+      end
+    end
+
+    // lost reports and the dropped flag
+    for (int s = 0; s < 8; s++) previous[s] = -1;
+    lost = 0;
+    for (int p = 0; p < count; p++) begin
+      if (match[p] >= 0) begin
+        logic missing;
+        missing = 1'b0;
+        for (int c = 0; c < match[p]; c++) begin
+          if (logged_slot(clean_header[c]) == logged_slot(headers[p]) && taken[c] < 0
+              && (previous[logged_slot(headers[p])] < 0 || c > match[previous[logged_slot(headers[p])]])) begin
+            missing = 1'b1;
+          end
+        end
+        flags = logged_flags(headers[p]);
+        if (missing && !flags[6]) begin
+          fail($sformatf("%s: packet of slot %0d, symbol %0d (flags %02h) follows a lost report of its slot without the dropped flag 40",
+                         label, logged_slot(headers[p]), logged_symbol(headers[p]), flags));
+        end
+        if (!missing && flags[6]) begin
+          fail($sformatf("%s: packet of slot %0d, symbol %0d (flags %02h) carries the dropped flag 40, but no report of its slot was lost",
+                         label, logged_slot(headers[p]), logged_symbol(headers[p]), flags));
+        end
+        previous[logged_slot(headers[p])] = p;
+      end
+    end
+    for (int c = 0; c < clean_packets; c++) begin
+      if (taken[c] < 0) begin
+        lost = lost + 1;
+        later = 0;
+        for (int d = c + 1; d < clean_packets; d++) begin
+          if (logged_slot(clean_header[d]) == logged_slot(clean_header[c]) && taken[d] >= 0) later = 1;
+        end
+        if (!later) begin
+          fail($sformatf("%s: report of slot %0d, symbol %0d lost, and no later packet of its slot follows",
+                         label, logged_slot(clean_header[c]), logged_symbol(clean_header[c])));
+        end
+      end
+    end
+
+    // content against the clean pass
+    for (int p = 0; p < count; p++) begin
+      if (match[p] >= 0) begin
+        int c;
+        c = clean_header[match[p]];
+        flags = logged_flags(headers[p]);
+        record_differs = beat_log[headers[p] + 1] != beat_log[c + 1] || beat_log[headers[p]][15:0] != beat_log[c][15:0];
+        sums_differ = 1'b0;
+        for (int beat = 3; beat < lags + 3; beat++) begin
+          if (beat_log[headers[p] + beat] != beat_log[c + beat]) sums_differ = 1'b1;
+        end
+        if (record_differs && !flags[2]) begin
+          fail($sformatf("%s: packet of slot %0d, symbol %0d (flags %02h) carries stamps %016h and wait %0d, the period's own are %016h and %0d, without the overrun flag 04",
+                         label, logged_slot(headers[p]), logged_symbol(headers[p]), flags, beat_log[headers[p] + 1][63:0],
+                         beat_log[headers[p]][15:0], beat_log[c + 1][63:0], beat_log[c][15:0]));
+        end
+        if (sums_differ && !flags[2]) begin
+          next = -1;
+          for (int q = count - 1; q > p; q--) begin
+            if (logged_slot(headers[q]) == logged_slot(headers[p])) next = q;
+          end
+          if (next >= 0) flags = logged_flags(headers[next]);
+          if (next < 0 || !flags[2]) begin
+            fail($sformatf("%s: packet of slot %0d, symbol %0d differs from the clean pass in its sums, and neither it nor the slot's next packet carries the overrun flag 04",
+                           label, logged_slot(headers[p]), logged_symbol(headers[p])));
+          end
+        end
+        if ({beat_log[headers[p]][64:48], beat_log[headers[p]][39:16]} != {beat_log[c][64:48], beat_log[c][39:16]}
+            || (flags & 8'hbb) != (logged_flags(c) & 8'hbb) || beat_log[headers[p] + 2] != beat_log[c + 2]) begin
+          fail($sformatf("%s: packet of slot %0d, symbol %0d: header %016h and beat 2 %016h, the clean pass's %016h and %016h",
+                         label, logged_slot(headers[p]), logged_symbol(headers[p]), beat_log[headers[p]][63:0],
+                         beat_log[headers[p] + 2][63:0], beat_log[c][63:0], beat_log[c + 2][63:0]));
+        end
+      end
+    end
+
+    // recovery
+    later = 0;
+    for (int m = 0; m < clean_packets; m++) begin
+      if (beat_log_sample[clean_header[m]] >= SCARCE_UNTIL + 2 * SYMBOL_SAMPLES) begin
+        later = later + 1;
+        if (taken[m] < 0) begin
+          fail($sformatf("%s: report of slot %0d, symbol %0d, two report periods after the stream returned, never sent",
+                         label, logged_slot(clean_header[m]), logged_symbol(clean_header[m])));
+        end else begin
+          for (int beat = 0; beat < lags + 3; beat++) begin
+            if (beat_log[headers[taken[m]] + beat] != beat_log[clean_header[m] + beat]) begin
+              fail($sformatf("%s: report of slot %0d, symbol %0d, two report periods after the stream returned, beat %0d is %016h, the clean pass's %016h",
+                             label, logged_slot(clean_header[m]), logged_symbol(clean_header[m]), beat,
+                             beat_log[headers[taken[m]] + beat][63:0], beat_log[clean_header[m] + beat][63:0]));
+              break;
+            end
+          end
+        end
+      end
+    end
+    note($sformatf("%s: %0d packets, %0d reports of the clean pass lost, %0d compared after the stream returned",
+                   label, count, lost, later));
+  endtask
+
+  task automatic run_stream_rounds();
+    watchdog_extra = watchdog_extra + cycles_for_ns(1000000);
+    clean_stream_pass();
+    burst_stream_round();
+    scarce_stream_round("ready at 5%", 2);
+    scarce_stream_round("headers held", 3);
+  endtask
+
   // SEQUENCE
   // Scan shift, scan exit into a power-up at the minimum lengths, a play
   // with a strobe in phase and one out of phase, and three restarts, each
@@ -2815,6 +3134,96 @@
     end
   endtask
 
+  // HELD GAP AT M = 2
+  // An occasion of two symbols after CONTROL stop, without a replica. The
+  // slot is skipped at once, and its zero write ends before the predictor
+  // stages the next symbol, so nothing but the held occasion is open
+  // between the two. No replica waits in a buffer, which the replica port
+  // would flag at a div2 reset. A reference occasion without a replica gives
+  // the core cycle of the skip from its stamps, and the resets are swept
+  // from GAP_FIRST to GAP_LAST core cycles after it. Every report of the
+  // occasion and the next occasion's report must carry the reset flag.
+  localparam longint GAP_FIRST = 110;
+  localparam longint GAP_LAST = 300;
+  localparam longint GAP_STEP = 19;
+
+  task automatic append_schedule_pair(input longint first_abs, input logic [15:0] symbol);
+    logic [63:0] body [8];
+    logic [7:0] mask;
+    body = '{default: 64'd0};
+    mask = 8'd1 << held_slot;
+    body[0] = 64'(first_abs);
+    body[1] = {16'd0, 8'd1, 8'd2, 4'd0, 4'd2, mask, symbol};
+    append_config({TYPE_SCHEDULE, 56'd0}, body, 2);
+  endtask
+
+  task automatic gap_occasion();
+    held_records = records;
+    append_control(1'b0, 1'b1);
+    held_first_abs = samples_sent + HELD_LEAD;
+    append_schedule_pair(held_first_abs, held_symbol);
+    append_control(1'b1, 1'b0);
+    append_control(1'b0, 1'b0);
+    wait_samples(held_first_abs);
+    held_mark_edge = core_edges;
+  endtask
+
+  task automatic held_gap_sweep(input int domain);
+    string label;
+    string point;
+    logic [15:0] symbol;
+    longint skip_delay;
+    longint limit;
+    int found;
+    label = domain == CORE ? "core" : domain == DIV2 ? "div2" : "div4";
+    label = {label, " reset in the held gap at M = 2"};
+    watchdog_extra = watchdog_extra + cycles_for_ns(2000000);
+    smp_total = smp_total + longint'(2 * SMP_DEPTH);
+    held_occasion(1'b1, 1'b0, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(held_symbol - 16'd1);
+    if (records == held_records || !record_flags[records - 1][1]) begin
+      fail($sformatf("%s: the reference occasion without a replica was not reported replica missing", label));
+      return;
+    end
+    skip_delay = release_edge[CORE] + longint'(record_first[records - 1]) - held_mark_edge;
+    note($sformatf("%s: reference skip %0d core cycles after the mark of first_abs", label, skip_delay));
+    for (longint cycles = GAP_FIRST; cycles <= GAP_LAST; cycles += GAP_STEP) begin
+      point = $sformatf("%s, %0d cycles after the skip", label, cycles);
+      symbol = held_symbol;
+      gap_occasion();
+      held_symbol = held_symbol + 16'd2;
+      hold_reset_at(domain, held_mark_edge + skip_delay + cycles);
+      note($sformatf("%s: reset asserted after core edge %0d", point, asserted_edge));
+      limit = core_edges + cycles_for_ns(longint'(3 * SYMBOL_SAMPLES) * 9);
+      found = 0;
+      while (found == 0 && core_edges < limit) begin
+        @(negedge clk_core);
+        for (int r = held_records; r < records; r++) begin
+          if (record_slot[r] == 3'(held_slot) && record_symbol[r] == symbol + 16'd1) found = 1;
+        end
+      end
+      wait_result_quiet(4000, 40000);
+      found = 0;
+      for (int r = held_records; r < records; r++) begin
+        if (record_slot[r] != 3'(held_slot) || record_symbol[r] != symbol + 16'd1) begin
+          fail($sformatf("%s: report of slot %0d, symbol %0d (flags %02h) where only slot %0d, symbol %0d may be reported",
+                         point, record_slot[r], record_symbol[r], record_flags[r], held_slot, symbol + 16'd1));
+        end else begin
+          found = found + 1;
+          if (!record_flags[r][5]) begin
+            fail($sformatf("%s: report of slot %0d, symbol %0d with flags %02h lacks the reset flag 20",
+                           point, held_slot, symbol + 16'd1, record_flags[r]));
+          end
+        end
+      end
+      if (found > 1) begin
+        fail($sformatf("%s: %0d reports of slot %0d, symbol %0d", point, found, held_slot, symbol + 16'd1));
+      end
+      check_flag_registered(point);
+    end
+  endtask
+
   // The case's stream and packets are all sent, and the block is idle. The
   // stream goes on with the case's samples again.
   task automatic run_held_slot_rounds(input int domain);
@@ -2891,15 +3300,18 @@
         mid_traffic_div4_reset("mid-traffic div4 reset 2");
         held_sweep("div4 reset, banks' event during the loops' reset", DIV4, HELD_EVENT_FIRST, HELD_EVENT_LAST,
                    HELD_EVENT_STEP, HELD_FLAGGED);
+        held_gap_sweep(DIV4);
       end
       DIV2: begin
         held_round("div2 reset, slot draining into the banks", DIV2, 1'b1, HELD_DRAIN, HELD_FLAGGED);
+        held_gap_sweep(DIV2);
         held_round_core_in_div2();
       end
       default: begin
         held_round("core reset, loops updating", CORE, 1'b1, HELD_LOOPS, HELD_FLAGGED);
         held_round_header_waiting();
         held_sweep("core reset, drain of the shadow", CORE, HELD_SHADOW_FIRST, HELD_SHADOW_LAST, 1, HELD_FLAGGED);
+        held_gap_sweep(CORE);
       end
     endcase
   endtask
@@ -2995,6 +3407,7 @@
       "backpressure": begin
         run_back_pressure();
         finish_compared_play();
+        run_stream_rounds();
       end
       "strobe": begin
         run_strobes();
