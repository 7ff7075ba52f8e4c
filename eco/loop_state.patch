diff --git a/design.json b/design.json
index cae5cef..9079273 100644
--- a/design.json
+++ b/design.json
@@ -79,9 +79,9 @@
       "+test=reset_div2 +seed=2",
       "+test=reset_div4 +seed=3",
       "+test=reset_min +seed=5",
-      "+test=reset_min +seed=6",
+      "+test=reset_min +seed=6 +replay=combined_reset",
       "+test=strobe",
-      "+test=powerup +seed=7"
+      "+test=powerup +seed=7 +fakeram7_64x256_content=tests/cases/smoke_powerup/fakeram7_64x256.hex +fakeram_256x128_content=tests/cases/smoke_powerup/fakeram_256x128.hex +fakeram_256x64_content=tests/cases/smoke_powerup/fakeram_256x64.hex"
     ]
   },
   "spec": "doc/specification.rst",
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
diff --git a/rtl/prp_accum.v b/rtl/prp_accum.v
index 0be6950..b683814 100644
--- a/rtl/prp_accum.v
+++ b/rtl/prp_accum.v
@@ -80,6 +80,8 @@ module prp_accum #(
     wire        pipe_empty;
     wire        job_read;
     wire        occasion_free;
+    wire        job_done;
+    reg         event_due;                // occasion event owed to the loops
 
     // PERIOD STATE PER SLOT
     reg  [2:0]  period_flags [0:7];
@@ -133,8 +135,8 @@ module prp_accum #(
     // RECORD SELECT
     // A shadow goes ahead of a skip record, because the sequencer sends a
     // skip only after the previous satellite has dumped into the shadow.
-    assign start_drain = (state == IDLE) & shadow_valid & armed;
-    assign start_skip = (state == IDLE) & ~start_drain & (skip_req ^ skip_ack);
+    assign start_drain = (state == IDLE) & ~event_due & shadow_valid & armed;
+    assign start_skip = (state == IDLE) & ~event_due & ~start_drain & (skip_req ^ skip_ack);
     assign start = start_drain | start_skip;
     assign record_info = start_drain ? shadow_info[8:0] : skip_info[8:0];
     assign record_slot = record_info[2:0];
@@ -155,6 +157,7 @@ module prp_accum #(
     assign pipe_empty = ~stage1_valid & ~stage2_valid & ~stage3_valid;
     assign job_read = job_drain & ~job_first & job_write;
     assign occasion_free = ~(occ_req ^ occ_ack);
+    assign job_done = (state == RUN) & (issue_lane == LAGS) & pipe_empty;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -181,9 +184,7 @@ module prp_accum #(
                     end
                 end
                 default: begin
-                    if (~job_occasion | occasion_free) begin
-                        state <= IDLE;
-                    end
+                    state <= IDLE;
                 end
             endcase
         end
@@ -235,26 +236,34 @@ module prp_accum #(
     // HANDSHAKES
     // These toggles are cleared only by the combined reset, so a request
     // that is pending across a reset of this domain alone is still served.
+    // A record is acknowledged once its bank writes are done, so a reset of
+    // this domain during them makes the job start again. The occasion event
+    // that it then owes is still sent after such a reset, since the
+    // predictor waits for the slot's loop update.
     always @(posedge clk) begin
         if (rst_all) begin
             skip_ack <= 1'b0;
             shadow_done <= 1'b0;
             occ_req <= 1'b0;
+            event_due <= 1'b0;
         end else begin
-            if (start_skip) begin
-                skip_ack <= skip_req;
+            if (job_done & ~job_drain) begin
+                skip_ack <= ~skip_ack;
             end
-            if ((state == RUN) & (issue_lane == LAGS) & pipe_empty & job_drain) begin
+            if (job_done & job_drain) begin
                 shadow_done <= ~shadow_done;
             end
-            if ((state == POST) & job_occasion & occasion_free) begin
+            if (job_done & job_occasion) begin
+                event_due <= 1'b1;
+            end else if (event_due & occasion_free) begin
+                event_due <= 1'b0;
                 occ_req <= ~occ_req;
             end
         end
     end
 
     always @(posedge clk) begin
-        if ((state == POST) & job_occasion & occasion_free) begin
+        if (event_due & occasion_free) begin
             occ_info <= {~job_drain, job_flags, job_count, job_sym, job_slot, job_period};
         end
     end
@@ -437,7 +446,7 @@ module prp_accum #(
         if (rst) begin
             accum_busy <= 1'b1;
         end else begin
-            accum_busy <= (state != IDLE) | (shadow_valid & armed) | (skip_req ^ skip_ack) | ~occasion_free
+            accum_busy <= (state != IDLE) | (shadow_valid & armed) | (skip_req ^ skip_ack) | ~occasion_free | event_due
                         | (lp_req ^ lp_ack) | (rp_req ^ rp_ack);
         end
     end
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
diff --git a/tb/doubs_prp_tb.sv b/tb/doubs_prp_tb.sv
index 04dc9e0..3cae096 100644
--- a/tb/doubs_prp_tb.sv
+++ b/tb/doubs_prp_tb.sv
@@ -178,6 +178,7 @@ module doubs_prp_tb;
   int sync_count [3] = '{0, 0, 0};
   longint release_edge [3] = '{0, 0, 0};
   longint smp_grace_until = 0;
+  longint combined_edge = -1;
   longint smp_first_accept = 0;
   longint rep_first_accept = 0;
   longint cfg_first_accept = 0;
@@ -245,11 +246,15 @@ module doubs_prp_tb;
         mirror_step(CORE, rst_core_n);
         if (pass_div2) begin
           mirror_step(DIV2, rst_div2_n);
-          if (in_reset == 3'b111) block_count = 0;
         end
         if (pass_div4) begin
           mirror_step(DIV4, rst_div4_n);
         end
+        // the logic resets meet on a core edge
+        if (in_reset == 3'b111) begin
+          block_count = 0;
+          combined_edge = core_edges;
+        end
         divider_phase = strobe_q ? 2'd1 : divider_phase + 2'd1;
         if (strobe_q) begin
           divider_synced = 1'b1;
@@ -1420,10 +1425,156 @@ module doubs_prp_tb;
     if (domain == DIV4) begin
       resend_configuration();
     end
+    strobe_reset_rounds(domain);
+    if (domain == DIV2) begin
+      overlap_rounds();
+    end
     finish_structural_play(8);
     recovery_play();
   endtask
 
+  // STROBE DURING A RESET
+  // The strobe is sampled while the domain's reset is in progress, once on
+  // a common rising edge and three times out of phase. The mirrored resets
+  // count in the domain's own edges, so the monitors keep judging the ports
+  // by the stretched periods. The port edge check holds that the block's
+  // ports change only on the mirror's divided edges, which a strobe can
+  // delay but never bring forward.
+  task automatic strobe_reset_round(input int domain, input int offset, input int cycles, input int delay);
+    logic [2:0] mask;
+    logic pin_n;
+    longint sampled;
+    mask = 3'b000;
+    mask[domain] = 1'b1;
+    if (domain == DIV4) begin
+      wait (cfg_resend_next >= cfg_resend_end && !cfg_active);
+    end
+    wait_core(100 + int'($urandom % 400));
+    smp_burst = domain != DIV4;
+    sampled = strobe_edge;
+    fork
+      pulse_resets(mask, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, int'($urandom % 4));
+      begin
+        do begin
+          @(negedge clk_core);
+          pin_n = domain == CORE ? rst_core_n : domain == DIV2 ? rst_div2_n : rst_div4_n;
+        end while (pin_n);
+        wait_core(delay);
+        strobe_at(offset, cycles);
+      end
+    join
+    if (strobe_edge == sampled || strobe_edge <= asserted_edge || strobe_edge >= release_edge[domain]) begin
+      fail($sformatf("strobe round: strobe sampled at core edge %0d, outside the reset from core edge %0d to %0d",
+                     strobe_edge, asserted_edge, release_edge[domain]));
+    end
+    note($sformatf("strobe %0d core edges after a common rise, %0d cycles, sampled at core edge %0d inside the %s reset",
+                   offset, cycles, strobe_edge, domain == CORE ? "core" : domain == DIV2 ? "div2" : "div4"));
+    check_reopen(mask);
+    wait_core(64);
+    smp_burst = 1'b0;
+    if (domain == DIV4) begin
+      resend_configuration();
+    end
+  endtask
+
+  // A strobe sets the divider's phase again, so a wrong phase shows only at
+  // the port edges before the next one. The port reopening after each round
+  // shows the phase of its own domain, and the last round's odd offset leaves
+  // a phase that every later port edge shows.
+  task automatic strobe_reset_rounds(input int domain);
+    strobe_reset_round(domain, 0, 1, 2);
+    strobe_reset_round(domain, 2, 1, 2);
+    strobe_reset_round(domain, 1, 1, 2);
+    strobe_reset_round(domain, 3, 2, 12);
+    res_packets_after_reset = 0;
+  endtask
+
+  // DIV2 RESET OVERLAPPED BY A CORE RESET
+  // Both resets at their minimum lengths, the second falling lag core edges
+  // after the first, with a replica probe in flight and samples offered in
+  // every cycle. The replica port closes on the earlier of the core's H and
+  // the div2 reset's d4, and no beat transfers after it. It stays closed
+  // until both holds have dropped, and takes the probe's next beat on the
+  // first div2 edge after that.
+  task automatic hold_staggered(input int first, input int lag);
+    int second;
+    int first_cycles;
+    int second_cycles;
+    second = first == CORE ? DIV2 : CORE;
+    first_cycles = int'(cycles_for_ns(first == CORE ? MIN_RESET_CORE_NS : MIN_RESET_DIV2_NS));
+    second_cycles = int'(cycles_for_ns(second == CORE ? MIN_RESET_CORE_NS : MIN_RESET_DIV2_NS));
+    if (first == CORE) rst_core_n = 1'b0; else rst_div2_n = 1'b0;
+    asserted_edge = core_edges;
+    for (int t = 1; t <= lag + second_cycles; t++) begin
+      @(negedge clk_core);
+      if (t == lag) begin
+        if (second == CORE) rst_core_n = 1'b0; else rst_div2_n = 1'b0;
+      end
+      if (t == first_cycles) begin
+        if (first == CORE) rst_core_n = 1'b1; else rst_div2_n = 1'b1;
+        released_edge[first] = core_edges;
+      end
+      if (t == lag + second_cycles) begin
+        if (second == CORE) rst_core_n = 1'b1; else rst_div2_n = 1'b1;
+        released_edge[second] = core_edges;
+      end
+    end
+    wait ((in_reset & 3'b011) == 3'b000 && (sync_first & 3'b011) == 3'b000 && (sync_second & 3'b011) == 3'b000);
+  endtask
+
+  task automatic overlap_round(input int round, input int first, input int lag);
+    longint limit;
+    longint fall;
+    longint core_fall;
+    longint div2_fall;
+    longint close_edge;
+    wait_core(100 + int'($urandom % 400));
+    wait (!rep_active);
+    rep_probe_whole = 1'b0;
+    rep_probe_request = 1'b1;
+    limit = core_edges + 200;
+    while (!(rep_probing && rep_beat_in_packet >= 2) && core_edges < limit) @(negedge clk_core);
+    if (!rep_probing) begin
+      fail($sformatf("overlap round %0d: the replica probe was not offered", round));
+      return;
+    end
+    smp_burst = 1'b1;
+    do @(negedge clk_core); while (div2_edge != (round % 2 == 0));
+    fall = core_edges;
+    div2_reference = core_edges - (div2_edge ? 0 : 1);
+    core_fall = first == CORE ? fall : fall + lag;
+    div2_fall = first == DIV2 ? fall : fall + lag;
+    close_edge = next_div2_edge(core_fall + 4);
+    if (next_div2_edge(div2_fall + 7) < close_edge) close_edge = next_div2_edge(div2_fall + 7);
+    note($sformatf("overlap round %0d: rst_%s_n falls after core edge %0d and rst_%s_n %0d core edges later, the replica port closes on core edge %0d (H %0d, d4 %0d, d6 %0d)",
+                   round, first == CORE ? "core" : "div2", fall, first == CORE ? "div2" : "core", lag, close_edge,
+                   next_div2_edge(core_fall + 4), next_div2_edge(div2_fall + 7), next_div2_edge(div2_fall + 11)));
+    fork
+      hold_staggered(first, lag);
+      watch_replica_ready($sformatf("overlap round %0d", round), close_edge, 3'b011);
+    join
+    if (!rep_probing) begin
+      fail($sformatf("overlap round %0d: the probe ended before the port closed", round));
+    end
+    check_reopen(3'b011);
+    wait_core(64);
+    smp_burst = 1'b0;
+    wait (!rep_active);
+  endtask
+
+  // With rst_div2_n first, the lags put H before d4, between d4 and d6, on
+  // d6 and after d6. With rst_core_n first, the div2 reset falls before H
+  // and well after it. Rounds alternate the parity of the div2 edges.
+  task automatic overlap_rounds();
+    overlap_round(0, CORE, 2);
+    overlap_round(1, DIV2, 1);
+    overlap_round(2, DIV2, 5);
+    overlap_round(3, DIV2, 7);
+    overlap_round(4, DIV2, 12);
+    overlap_round(5, CORE, 14);
+    res_packets_after_reset = 0;
+  endtask
+
   // RECOVERY AFTER A RESET
   // Firmware's restart after a reset of one domain: a stop, a wait until the
   // occasion in progress has been reported, then the flags cleared, new start
@@ -1698,19 +1849,123 @@ module doubs_prp_tb;
     flags_forbidden = 8'h00;
     compare_on = 1'b1;
     start_play();
+    if (event_point(0) > 0) begin
+      combined_reset_in_play();
+      finish_compared_play();
+      skewed_combined_replay(replay_name, 1'b0);
+      skewed_combined_replay(replay_name, 1'b1);
+      return;
+    end
+    finish_compared_play();
+  endtask
+
+  // SKEWED COMBINED RESET
+  // The pins fall and rise apart, rst_core_n and rst_div2_n low from 0 to
+  // 24 ns and rst_div4_n from 4 to 52 ns, or the mirror with rst_div4_n
+  // first. The pins overlap for only 20 ns, yet the mirrored logic resets
+  // still meet on a core edge, which gives a combined reset. The block has
+  // stopped with its loop state written, and the case is played again with
+  // the start numbers of the pass before, so its results hold only if
+  // every slot starts from zero loop state. Each fall is rounded up to a
+  // whole core cycle and each pin then held for its minimum length, so at
+  // any period the overlap stays within a cycle of 20 ns.
+  task automatic hold_skewed(input logic div4_first);
+    int pair_fall;
+    int pair_rise;
+    int div4_fall;
+    int div4_rise;
+    int last;
+    pair_fall = int'(cycles_for_ns(div4_first ? 28 : 0));
+    pair_rise = pair_fall + int'(cycles_for_ns(MIN_RESET_CORE_NS));
+    div4_fall = int'(cycles_for_ns(div4_first ? 0 : 4));
+    div4_rise = div4_fall + int'(cycles_for_ns(MIN_RESET_DIV4_NS));
+    last = pair_rise > div4_rise ? pair_rise : div4_rise;
+    asserted_edge = core_edges;
+    for (int t = 0; t <= last; t++) begin
+      if (t == pair_fall) begin
+        rst_core_n = 1'b0;
+        rst_div2_n = 1'b0;
+      end
+      if (t == div4_fall) rst_div4_n = 1'b0;
+      if (t == pair_rise) begin
+        rst_core_n = 1'b1;
+        rst_div2_n = 1'b1;
+        released_edge[CORE] = core_edges;
+        released_edge[DIV2] = core_edges;
+      end
+      if (t == div4_rise) begin
+        rst_div4_n = 1'b1;
+        released_edge[DIV4] = core_edges;
+      end
+      @(negedge clk_core);
+    end
+    wait (in_reset == 3'b000 && sync_first == 3'b000 && sync_second == 3'b000);
+  endtask
+
+  task automatic skewed_combined_replay(input string name, input logic div4_first);
+    string order;
+    order = "rst_core_n and rst_div2_n";
+    if (div4_first) order = "rst_div4_n";
+    smp_run = 1'b0;
+    rep_run = 1'b0;
+    cfg_run = 1'b0;
+    wait (!cfg_active && !rep_active && !smp_tvalid);
+    if (res_position != 0) begin
+      fail("skewed combined reset: a result packet is open before the reset");
+    end
+    wait_core(int'($urandom % 4));
+    hold_skewed(div4_first);
+    note($sformatf("skewed combined reset, %s first, pins asserted after core edge %0d, released after core edges %0d and %0d",
+                   order, asserted_edge,
+                   released_edge[CORE], released_edge[DIV4]));
+    if (combined_edge <= asserted_edge) begin
+      fail("skewed combined reset: the mirrored logic resets never met on a core edge");
+    end
+    wait_core(64);
+    if (res_position != 0 || expect_cut_beat) begin
+      fail("result stream not idle after the skewed combined reset");
+    end
+
+    // same start numbers as the pass before
+    load_case(name);
+    note($sformatf("case %s played again with start numbers moved by %0d, as before the reset", name, gains_start_offset));
+    compare_on = 1'b1;
+    start_play();
+    combined_reset_in_play();
     finish_compared_play();
   endtask
 
+  // COMBINED RESET IN A PLAY
+  // The replay's event point falls after its first part has been reported,
+  // with the block stopped. All three resets are asserted there at their
+  // minimum lengths, and the case's later packets configure the block as at
+  // power-up with the same start numbers. The results stay compared, so the
+  // loop state written before the reset must not reach them.
+  task automatic combined_reset_in_play();
+    wait_samples(event_point(0));
+    if (res_position != 0 || cfg_active || rep_active) begin
+      fail($sformatf("combined reset at sample %0d: a packet is open (result beat %0d of its packet, configuration %0b, replica %0b)",
+                     samples_sent, res_position, cfg_active, rep_active));
+    end
+    note($sformatf("combined reset at sample %0d, after %0d compared result beats", samples_sent, expected_index));
+    hold_resets(3'b111, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+    check_reopen(3'b111);
+  endtask
+
   // REPLICA PACKETS AT A RESET
-  // The rounds of the replica_cut and replica_flags cases, played with the
-  // block stopped. Each resets the core, the div2 domain or both where the
-  // case puts the port's closing edge in its held packets, checks rep_tready
-  // up to the first beat after the reset, and then expects the port to hold
-  // the header that the model names. The compared results carry the flags.
+  // The rounds of the replica_cut, replica_flags and replica_overlap cases,
+  // played with the block stopped. Each resets the core, the div2 domain or
+  // both where the case puts the port's closing edge in its held packets,
+  // checks rep_tready up to the first beat after the reset, and then expects
+  // the port to hold the header that the model names. The compared results
+  // carry the flags. A reset code of 16 or more is a div2 reset followed by
+  // a core reset that many core edges less 16 later, and the port's closing
+  // edge is then d4.
   localparam int CUT_BETWEEN = 0;
   localparam int CUT_HEADER_WAITING = 1;
   localparam int CUT_HEADER_TAKEN = 2;
   localparam int CUT_BACK_TO_BACK = 6;
+  localparam int CUT_DIV2_THEN_CORE = 16;
   localparam int CUT_FIELDS = 10;
   localparam int CUT_ROUNDS = 16;
 
@@ -1727,7 +1982,7 @@ module doubs_prp_tb;
   // transfer on the edge that closes the port. A div2 reset closes the port
   // after the fourth div2 edge once rst_div2_n falls and keeps it closed up
   // to the sixth div2 edge after rst_div2_n rises.
-  task automatic watch_replica_ready(input int round, input longint close_edge, input logic [2:0] mask);
+  task automatic watch_replica_ready(input string label, input longint close_edge, input logic [2:0] mask);
     longint open_edge;
     longint core_open;
     open_edge = 0;
@@ -1739,14 +1994,14 @@ module doubs_prp_tb;
         open_edge = next_div2_edge(core_open > open_edge ? core_open : open_edge);
       end
       if (core_edges > close_edge && (open_edge == 0 || core_edges <= open_edge) && rep_tready) begin
-        fail($sformatf("replica cut round %0d: rep_tready high on core edge %0d, while the port must stay closed from core edge %0d",
-                       round, core_edges, close_edge));
+        fail($sformatf("%s: rep_tready high on core edge %0d, while the port must stay closed from core edge %0d",
+                       label, core_edges, close_edge));
         return;
       end
       if (open_edge != 0 && core_edges > open_edge) begin
         if (!rep_tready || !rep_tvalid) begin
-          fail($sformatf("replica cut round %0d: no beat taken on core edge %0d, the first div2 edge after the port reopens (rep_tvalid %0b, rep_tready %0b)",
-                         round, core_edges, rep_tvalid, rep_tready));
+          fail($sformatf("%s: no beat taken on core edge %0d, the first div2 edge after the port reopens (rep_tvalid %0b, rep_tready %0b)",
+                         label, core_edges, rep_tvalid, rep_tready));
         end
         return;
       end
@@ -1756,6 +2011,7 @@ module doubs_prp_tb;
   task automatic replica_cut_round(input int round);
     int place;
     int reset;
+    int core_lag;
     logic div2_alone;
     int full;
     int held;
@@ -1783,7 +2039,8 @@ module doubs_prp_tb;
     clear = int'(cut_table[CUT_FIELDS * round + 8]);
     results = int'(cut_table[CUT_FIELDS * round + 9]);
     div2_alone = reset == 2;
-    mask = div2_alone ? 3'b010 : reset == 1 ? 3'b011 : 3'b001;
+    core_lag = reset >= CUT_DIV2_THEN_CORE ? reset - CUT_DIV2_THEN_CORE : 0;
+    mask = div2_alone ? 3'b010 : reset == 1 || core_lag > 0 ? 3'b011 : 3'b001;
     next = place == CUT_BETWEEN ? held : place == CUT_BACK_TO_BACK ? held + 2 : held + 1;
 
     // flags cleared, the round before reported, fillers taken
@@ -1834,7 +2091,7 @@ module doubs_prp_tb;
         wait_core(2);
         rep_pause = 1'b1;
         fall = offered + 10 + round % 2;
-      end else if (div2_alone) begin
+      end else if (div2_alone || core_lag > 0) begin
         fall = offered + 2 * beat - 4 + round % 2;
       end else begin
         fall = offered + 2 * beat - round % 2;
@@ -1842,13 +2099,17 @@ module doubs_prp_tb;
       while (core_edges < fall) @(negedge clk_core);
     end
     div2_reference = core_edges - (div2_edge ? 0 : 1);
-    close_edge = next_div2_edge(fall + (div2_alone ? 7 : 4));
+    close_edge = next_div2_edge(fall + (div2_alone || core_lag > 0 ? 7 : 4));
     note($sformatf("replica cut round %0d: reset %b asserted after core edge %0d, the port closes on core edge %0d",
                    round, mask, fall, close_edge));
 
     fork
-      hold_resets(mask, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
-      watch_replica_ready(round, close_edge, mask);
+      if (core_lag > 0) begin
+        hold_staggered(DIV2, core_lag);
+      end else begin
+        hold_resets(mask, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+      end
+      watch_replica_ready($sformatf("replica cut round %0d", round), close_edge, mask);
       begin
         while (core_edges < close_edge + 1) @(negedge clk_core);
         if (rep_taken_after[close_edge % 16] != closed || rep_taken_after[(close_edge - 6) % 16] != committed) begin
@@ -2210,6 +2471,7 @@ module doubs_prp_tb;
         run_single_reset(CORE);
         run_replica_cuts("replica_cut");
         run_replica_cuts("replica_flags");
+        run_replica_cuts("replica_overlap");
       end
       "reset_div2": run_single_reset(DIV2);
       "reset_div4": run_single_reset(DIV4);
diff --git a/tb/models/fakeram7_64x256.v b/tb/models/fakeram7_64x256.v
index 440c322..4012f90 100644
--- a/tb/models/fakeram7_64x256.v
+++ b/tb/models/fakeram7_64x256.v
@@ -10,6 +10,25 @@ module fakeram7_64x256 (
 
     reg [255:0] mem [0:63];
 
+    // POWER-UP CONTENT
+    // The macro's content is undefined at power-up. The plusarg
+    // +fakeram7_64x256_content=FILE loads every word from a hex file at time 0, and
+    // without it the model starts as the simulator leaves it.
+    reg [8*256-1:0] content_file;
+    integer         content_handle;
+
+    initial begin
+        if ($value$plusargs("fakeram7_64x256_content=%s", content_file)) begin
+            content_handle = $fopen(content_file, "r");
+            if (content_handle == 0) begin
+                $display("ERROR %m: power-up content %0s cannot be read", content_file);
+                $finish;
+            end
+            $fclose(content_handle);
+            $readmemh(content_file, mem);
+        end
+    end
+
     // The kit's own model ORs a write into the old word; this one overwrites.
     always @(posedge clk) begin
         if (ce_in) begin
diff --git a/tb/models/fakeram_256x128.v b/tb/models/fakeram_256x128.v
index 558986f..93b69df 100644
--- a/tb/models/fakeram_256x128.v
+++ b/tb/models/fakeram_256x128.v
@@ -10,6 +10,25 @@ module fakeram_256x128 (
 
     reg [127:0] mem [0:255];
 
+    // POWER-UP CONTENT
+    // The macro's content is undefined at power-up. The plusarg
+    // +fakeram_256x128_content=FILE loads every word from a hex file at time 0, and
+    // without it the model starts as the simulator leaves it.
+    reg [8*256-1:0] content_file;
+    integer         content_handle;
+
+    initial begin
+        if ($value$plusargs("fakeram_256x128_content=%s", content_file)) begin
+            content_handle = $fopen(content_file, "r");
+            if (content_handle == 0) begin
+                $display("ERROR %m: power-up content %0s cannot be read", content_file);
+                $finish;
+            end
+            $fclose(content_handle);
+            $readmemh(content_file, mem);
+        end
+    end
+
     // The kit's own model ORs a write into the old word; this one overwrites.
     always @(posedge clk) begin
         if (ce_in) begin
diff --git a/tb/models/fakeram_256x64.v b/tb/models/fakeram_256x64.v
index afcad6f..01901f7 100644
--- a/tb/models/fakeram_256x64.v
+++ b/tb/models/fakeram_256x64.v
@@ -10,6 +10,25 @@ module fakeram_256x64 (
 
     reg [63:0] mem [0:255];
 
+    // POWER-UP CONTENT
+    // The macro's content is undefined at power-up. The plusarg
+    // +fakeram_256x64_content=FILE loads every word from a hex file at time 0, and
+    // without it the model starts as the simulator leaves it.
+    reg [8*256-1:0] content_file;
+    integer         content_handle;
+
+    initial begin
+        if ($value$plusargs("fakeram_256x64_content=%s", content_file)) begin
+            content_handle = $fopen(content_file, "r");
+            if (content_handle == 0) begin
+                $display("ERROR %m: power-up content %0s cannot be read", content_file);
+                $finish;
+            end
+            $fclose(content_handle);
+            $readmemh(content_file, mem);
+        end
+    end
+
     // The kit's own model ORs a write into the old word; this one overwrites.
     always @(posedge clk) begin
         if (ce_in) begin
