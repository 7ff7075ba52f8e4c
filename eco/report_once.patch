diff -ru a/rtl/doubs_prp.v b/rtl/doubs_prp.v
--- a/rtl/doubs_prp.v
+++ b/rtl/doubs_prp.v
@@ -119,6 +119,7 @@
 
     // SHADOW AND ACCUMULATION
     wire         shadow_valid;
+    wire         shadow_load;
     wire [25:0]  shadow_i;
     wire [25:0]  shadow_q;
     wire [15:0]  shadow_info;
@@ -314,6 +315,7 @@
     ) u_correlator (
         .clk          (clk_core_gated),
         .rst          (rst_core),
+        .rst_all      (rst_all_core),
         .dump_info    ({7'd0, dump_info}),
         .dump_sym     (dump_sym),
         .dr_valid     (dr_valid),
@@ -330,6 +332,7 @@
         .shadow_shift (shadow_shift),
         .shadow_done  (shadow_done),
         .shadow_valid (shadow_valid),
+        .shadow_load  (shadow_load),
         .shadow_i     (shadow_i),
         .shadow_q     (shadow_q),
         .shadow_info  (shadow_info),
@@ -447,6 +450,7 @@
         .skip_info              (skip_info),
         .skip_sym               (skip_sym),
         .shadow_valid           (shadow_valid),
+        .shadow_load            (shadow_load),
         .accum_busy             (accum_busy),
         .rec_slot               (rec_slot),
         .rec_wait               (rec_wait),
@@ -571,6 +575,8 @@
         .res_packet_open (res_packet_open),
         .core_busy       (seq_busy),
         .accum_busy      (accum_busy),
+        .loops_busy      (loops_busy),
+        .report_busy     (report_busy),
         .config_busy     (config_busy)
     );
 
diff -ru a/rtl/prp_config.v b/rtl/prp_config.v
--- a/rtl/prp_config.v
+++ b/rtl/prp_config.v
@@ -55,6 +55,8 @@
     input  wire         res_packet_open,
     input  wire         core_busy,         // sequencer holds a slot
     input  wire         accum_busy,        // banks hold a record or an event
+    input  wire         loops_busy,        // loops update a slot or hold its token
+    input  wire         report_busy,       // report holds a token or a packet
 
     output wire         config_busy
 );
@@ -90,6 +92,7 @@
     reg          read_written;
     reg          core_reset_q;
     reg          div2_reset_q;
+    reg          held_q;          // slot held, as seen before a core or div2 reset
 
     // STREAM PORT
     prp_config_port u_port (
@@ -308,13 +311,13 @@
     // Kept through a reset of this domain alone, like the time-base flag.
     // The reset flag is set by any domain's reset while a period runs, a
     // packet is open on one of the streams, a packet's write is not done, or
-    // a slot is still in the core or the accumulation banks. The last holds
-    // after CONTROL stop too, until the report takes the slot's sums. The
-    // banks' busy is forced high during their reset and one edge after it,
-    // so it is masked there.
+    // a slot is held anywhere from the sequencer to the report. The last
+    // holds after CONTROL stop too, until the report has taken the slot's
+    // sums.
     wire clear_request = control_ok & take_header & beat_data[1];
     wire reset_seen    = rst | core_reset_q | div2_reset_q;
-    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q);
+    wire resets_quiet  = ~core_in_reset & ~core_reset_q & ~div2_in_reset & ~div2_reset_q;
+    wire slot_held     = core_busy | (accum_busy & ~div2_in_reset & ~div2_reset_q) | held_q | loops_busy | report_busy;
     wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open | slot_held;
     wire reset_cut     = reset_seen & work_open;
 
@@ -323,6 +326,18 @@
         div2_reset_q <= div2_in_reset;
     end
 
+    // The banks' busy is forced high during their reset and one edge after
+    // it, and the sequencer may hand its slot to the banks on the edges
+    // where a reset begins. The copy from the last edge with no core or div2
+    // reset in view therefore stands in for both while such a reset lasts.
+    always @(posedge clk) begin
+        if (rst_all) begin
+            held_q <= 1'b0;
+        end else if (resets_quiet) begin
+            held_q <= core_busy | accum_busy;
+        end
+    end
+
     always @(posedge clk) begin
         if (rst_all) begin
             bad_packet <= 1'b0;
diff -ru a/rtl/prp_correlator.v b/rtl/prp_correlator.v
--- a/rtl/prp_correlator.v
+++ b/rtl/prp_correlator.v
@@ -4,6 +4,7 @@
 ) (
     input  wire              clk,
     input  wire              rst,
+    input  wire              rst_all,
 
     // SATELLITE SWITCH
     input  wire [15:0]       dump_info,
@@ -28,6 +29,7 @@
     input  wire              shadow_shift,
     input  wire              shadow_done,
     output reg               shadow_valid,
+    output wire              shadow_load,
     output wire [25:0]       shadow_i,
     output wire [25:0]       shadow_q,
     output reg  [15:0]       shadow_info,
@@ -116,7 +118,6 @@
             settle_s4 <= {QUARTERS{1'b0}};
             dump_s5 <= {QUARTERS{1'b0}};
             shift_s3 <= {QUARTERS{1'b0}};
-            done_s3 <= 1'b0;
         end else begin
             valid_s2 <= {QUARTERS{valid_s1}};
             first_s2 <= {QUARTERS{first_s1}};
@@ -125,21 +126,30 @@
             settle_s4 <= settle_s3;
             dump_s5 <= settle_s4;
             shift_s3 <= {QUARTERS{shadow_shift & div2_tick}};
-            done_s3 <= (shadow_done ^ done_seen) & div2_tick;
         end
     end
 
     // The drain's end is a toggle from the accumulation side, which only the
-    // combined reset clears, so a core reset takes its current value.
+    // combined reset clears. A core reset alone keeps a dumped shadow for
+    // the banks, so the toggle is still taken during that reset.
     reg done_seen;
 
     always @(posedge clk) begin
-        if (rst | div2_tick) begin
+        if (rst_all) begin
+            done_s3 <= 1'b0;
+        end else begin
+            done_s3 <= (shadow_done ^ done_seen) & div2_tick;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst_all | div2_tick) begin
             done_seen <= shadow_done;
         end
     end
 
     assign line_shift = valid_s2[0];
+    assign shadow_load = dump_s5[0];
     assign line_last = last_s2[0];
 
     // LANES
@@ -202,7 +212,7 @@
     end
 
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst_all) begin
             shadow_info <= 16'd0;
         end else if (dump_s5[0]) begin
             shadow_info <= info_run;
@@ -216,8 +226,10 @@
     end
 
     // SHADOW STATUS
+    // A shadow is handed to the banks when it is dumped, and a core reset
+    // alone does not take it back.
     always @(posedge clk) begin
-        if (rst) begin
+        if (rst_all) begin
             shadow_valid <= 1'b0;
         end else if (dump_s5[0]) begin
             shadow_valid <= 1'b1;
diff -ru a/rtl/prp_loops.v b/rtl/prp_loops.v
--- a/rtl/prp_loops.v
+++ b/rtl/prp_loops.v
@@ -336,8 +336,11 @@
     end
 
     // TOKENS TO THE REPORT
+    // The report is reset with this domain, and clears its acknowledge, so
+    // the request is cleared by the same reset. A token not yet taken is
+    // dropped with the report's store.
     always @(posedge clk) begin
-        if (rst_all) begin
+        if (rst) begin
             rep_tok_req <= 1'b0;
         end else if ((state == ST_TOKEN) & (rep_tok_req == rep_tok_ack)) begin
             rep_tok_req <= ~rep_tok_req;
@@ -355,7 +358,7 @@
     always @(posedge clk) begin
         if (rst_all) begin
             occ_ack <= 1'b0;
-        end else if ((state == ST_IDLE) & (occ_req != occ_ack) & (lp_req == lp_ack)) begin
+        end else if (~rst & (state == ST_IDLE) & (occ_req != occ_ack) & (lp_req == lp_ack)) begin
             occ_ack <= ~occ_ack;
         end
     end
diff -ru a/rtl/prp_sequencer.v b/rtl/prp_sequencer.v
--- a/rtl/prp_sequencer.v
+++ b/rtl/prp_sequencer.v
@@ -52,6 +52,7 @@
     output reg  [8:0]  skip_info,
     output reg  [15:0] skip_sym,
     input  wire        shadow_valid,
+    input  wire        shadow_load,
     input  wire        accum_busy,
 
     // RECORDS FOR THE REPORT
@@ -141,12 +142,18 @@
     // SLOT IN FLIGHT
     // A slot is in flight from sw_load until its lanes reach the shadow. The
     // flags below survive a core reset alone, so a slot cut by that reset
-    // still gets a skip record and the rest of its symbol is dropped.
+    // still gets a skip record and the rest of its symbol is dropped. A slot
+    // whose shadow was dumped belongs to the banks and gets none. The next
+    // slot is often loaded before the last one's dump, which then stays due
+    // with its information in dump_info.
     reg         inflight;
     reg         tokens_done;
     reg  [5:0]  inflight_info;          // {last_in_period, last_in_occasion, first_in_period, slot}
     reg  [15:0] inflight_sym;
     reg         lost;
+    reg         dump_due;               // the last slot's dump, after the next slot's load
+    reg         lost_dump;              // that slot cut by a core reset, rescued first
+    wire        dumped;
     reg         symbol_seen;
     reg  [15:0] last_sym;
     reg         drop_valid;
@@ -162,6 +169,7 @@
     end
 
     assign dump_pending = inflight & ~lost;
+    assign dumped = inflight & tokens_done & shadow_load;
 
     // SLOT DECISION
     reg  [15:0] wait_count;
@@ -183,7 +191,7 @@
     assign skip_free = (skip_req == skip_ack);
     assign stage_info = {stage_last_in_period, stage_last_in_occasion, stage_first_in_period, stage_slot};
 
-    assign seq_busy = (state != ST_IDLE) | pending | inflight | lost | skip_handoff;
+    assign seq_busy = (state != ST_IDLE) | pending | inflight | lost | shadow_valid | skip_handoff;
 
     always @(posedge clk) begin
         if (rst) begin
@@ -327,6 +335,9 @@
         if (rst_all) begin
             skip_info <= 9'd0;
             skip_sym <= 16'd0;
+        end else if (send_skip & rescue & lost_dump) begin
+            skip_info <= {FLAG_WINDOW, dump_info[5:0]};
+            skip_sym <= dump_sym;
         end else if (send_skip & rescue) begin
             skip_info <= {FLAG_WINDOW, inflight_info};
             skip_sym <= inflight_sym;
@@ -353,12 +364,21 @@
             inflight <= 1'b0;
             tokens_done <= 1'b0;
             lost <= 1'b0;
+            dump_due <= 1'b0;
+            lost_dump <= 1'b0;
             symbol_seen <= 1'b0;
             drop_valid <= 1'b0;
             skip_handoff <= 1'b0;
             accum_seen <= 1'b0;
         end else if (rst) begin
-            lost <= inflight;
+            if (dumped) begin
+                inflight <= 1'b0;
+            end
+            if (shadow_load) begin
+                dump_due <= 1'b0;
+            end
+            lost <= (inflight & ~dumped) | (dump_due & ~shadow_load);
+            lost_dump <= dump_due & ~shadow_load;
             if (symbol_seen) begin
                 drop_valid <= 1'b1;
                 drop_sym <= last_sym;
@@ -376,17 +396,26 @@
                 drop_flags <= FLAG_REPLICA;
             end
 
-            if (send_skip & rescue) begin
+            if (shadow_load) begin
+                dump_due <= 1'b0;
+            end
+
+            if (send_skip & rescue & lost_dump) begin
+                dump_due <= 1'b0;
+                lost_dump <= 1'b0;
+                lost <= inflight;
+            end else if (send_skip & rescue) begin
                 inflight <= 1'b0;
                 lost <= 1'b0;
             end else if ((state == ST_LOAD) & gap_done) begin
                 inflight <= 1'b1;
                 tokens_done <= 1'b0;
+                dump_due <= inflight & tokens_done & ~shadow_load;
                 inflight_info <= stage_info;
                 inflight_sym <= stage_sym;
             end else if ((state == ST_STREAM) & tok_last) begin
                 tokens_done <= 1'b1;
-            end else if (inflight & tokens_done & shadow_valid & accum_busy) begin
+            end else if (dumped) begin
                 inflight <= 1'b0;
             end
 
diff -ru a/tb/doubs_prp_tb.sv b/tb/doubs_prp_tb.sv
--- a/tb/doubs_prp_tb.sv
+++ b/tb/doubs_prp_tb.sv
@@ -190,6 +190,13 @@
   longint block_count = 0;
   longint time_offset = 0;
 
+  // Each slot's last report. The earlier plays send a schedule again after
+  // a reset, which can report a new period under the same symbol number,
+  // so the check runs only in rounds whose symbols are all new.
+  logic repeat_check = 1'b0;
+  logic [7:0] reported = 8'h00;
+  logic [15:0] reported_symbol [8];
+
   task automatic mirror_step(input int domain, input logic pin_n);
     logic held;
     held = in_reset[domain];
@@ -254,6 +261,7 @@
         if (in_reset == 3'b111) begin
           block_count = 0;
           combined_edge = core_edges;
+          reported = 8'h00;
         end
         divider_phase = strobe_q ? 2'd1 : divider_phase + 2'd1;
         if (strobe_q) begin
@@ -915,6 +923,14 @@
       res_position = 0;
       res_packets = res_packets + 1;
       res_packets_after_reset = res_packets_after_reset + 1;
+      if (header_type == TYPE_RESULT && repeat_check) begin
+        if (reported[header_slot] && reported_symbol[header_slot] == header_symbol) begin
+          fail($sformatf("result beat %0d: slot %0d's report of the period ending at symbol %0d sent twice",
+                         res_beats - 1, header_slot, header_symbol));
+        end
+        reported[header_slot] = 1'b1;
+        reported_symbol[header_slot] = header_symbol;
+      end
       if (header_type == TYPE_RESULT && records < REC_DEPTH) begin
         record_slot[records] = header_slot;
         record_flags[records] = header_flags;
@@ -2370,6 +2386,524 @@
     sequence_event($sformatf("last result compared at core edge %0d", core_edges));
   endtask
 
+  // HELD SLOT ROUNDS
+  // A reset of one domain alone sets the reset flag while a slot is held
+  // between its staging and the report, after CONTROL stop too. A header
+  // takes the flag as it stands when it is built, a div4 reset drops the
+  // report that the loops or the report hold, and no loop period is
+  // reported twice. Each round plays one occasion of one slot, with CONTROL
+  // stop right after the run, on packets that the bench writes, and resets
+  // one domain while the slot is in one place. The round then expects:
+  //
+  // * div4 reset, slot staged and waiting for its window: the slot's report
+  //   once, with the reset flag.
+  // * div2 reset, the slot's record draining into the banks with the
+  //   sequencer already clear: the report once, with the flag.
+  // * core reset, the loops updating the slot after the drain: the report
+  //   once, with the flag, since the header is built after the flag is set.
+  // * div4 reset, the loops updating the slot: no report of the slot.
+  // * core reset, the slot's header waiting on res_tready: the report once,
+  //   without the flag, which the reset sets after the header was built.
+  //
+  // The occasion after each of them runs without CONTROL clear, and its
+  // report must carry the flag. Two div4 resets of the idle block, one
+  // report apart, must send no report, and two div4 resets right after a
+  // report has left in mid-traffic must not send it again. One report lies
+  // between the two resets of each pair, so that together they do not
+  // depend on the number of reports before them.
+  //
+  // The drain and the loops' update take the same number of cycles at any
+  // core period, and the window before them a set time. The reset points
+  // therefore count core cycles from the slot's last correlated sample,
+  // which a reference occasion gives from its stamps. At 1.0 and 0.909 ns
+  // the sequencer lets the slot go 24 to 40 cycles after it, the banks
+  // finish at 165 to 233, and the loops hand the report its token at 411.
+  localparam longint HELD_LEAD = 400;            // samples from the schedule to first_abs
+  localparam longint HELD_STALL_EDGES = 16;      // div4 edges of a header held before the reset
+  localparam int HELD_FLAGGED = 0;
+  localparam int HELD_AS_BUILT = 1;
+  localparam int HELD_DROPPED = 2;
+
+  int held_slot = 0;
+  logic [15:0] held_symbol = 16'd0;
+  longint held_first_abs = 0;
+  longint held_mark_edge = 0;
+  longint held_last_delay = -1;
+  longint held_ready_delay = -1;
+  int held_records = 0;
+  int held_replica = -1;
+  longint watchdog_extra = 0;
+
+  // Reset points, core cycles after the slot's last correlated sample
+  localparam longint HELD_DRAIN = 80;
+  localparam longint HELD_LOOPS = 280;
+
+  // Reset points, core cycles after the slot's last correlated sample of an
+  // occasion with its window in the ring. The banks take the shadow 22
+  // cycles after that sample, and a core or div2 logic reset follows its pin
+  // by 8 or 11 cycles and a div4 logic reset by 19 to 21.
+  localparam longint HELD_BACK = 1600;         // samples from first_abs to the schedule
+  localparam longint HELD_SHADOW_FIRST = 10;
+  localparam longint HELD_SHADOW_LAST = 19;
+  localparam longint HELD_EVENT_FIRST = 112;
+  localparam longint HELD_EVENT_LAST = 132;
+  localparam longint HELD_EVENT_STEP = 10;
+  localparam longint HELD_LONG_DIV2 = -10;
+  localparam longint HELD_LONG_DIV2_CYCLES = 550;
+  localparam int HELD_CORE_IN_DIV2 = 300;
+
+  task automatic append_config(input logic [63:0] header, input logic [63:0] body [8], input int length);
+    int beat;
+    beat = cfg_start[cfg_packets];
+    cfg_mem[beat] = {3'b000, length == 0, header};
+    for (int i = 0; i < length; i++) begin
+      cfg_mem[beat + 1 + i] = {3'b000, i == length - 1, body[i]};
+    end
+    cfg_start[cfg_packets + 1] = beat + 1 + length;
+    cfg_at[cfg_packets] = 48'd0;
+    cfg_at[cfg_packets + 1] = '1;
+    cfg_packets = cfg_packets + 1;
+  endtask
+
+  task automatic append_control(input logic run, input logic clear);
+    logic [63:0] body [8];
+    body = '{default: 64'd0};
+    append_config({TYPE_CONTROL, 54'd0, clear, run}, body, 0);
+  endtask
+
+  // first_abs is given as an index of the bench's sample stream, which the
+  // driver turns into the block's count
+  task automatic append_schedule(input longint first_abs, input logic [15:0] symbol);
+    logic [63:0] body [8];
+    logic [7:0] mask;
+    body = '{default: 64'd0};
+    mask = 8'd1 << held_slot;
+    body[0] = 64'(first_abs);
+    body[1] = {16'd0, 8'd1, 8'd1, 4'd0, 4'd1, mask, symbol};
+    append_config({TYPE_SCHEDULE, 56'd0}, body, 2);
+  endtask
+
+  // the case's gains of the slot with its loop turned on
+  task automatic append_loop_gains();
+    logic [63:0] body [8];
+    int packet;
+    packet = -1;
+    for (int p = 0; p < cfg_packets; p++) begin
+      if (cfg_mem[cfg_start[p]][63:56] == TYPE_GAINS && cfg_mem[cfg_start[p]][50:48] == 3'(held_slot)
+          && cfg_start[p + 1] - cfg_start[p] == 5) begin
+        packet = p;
+      end
+    end
+    if (packet < 0) begin
+      fail($sformatf("held slot rounds: case %s has no gains for slot %0d", case_name, held_slot));
+      return;
+    end
+    body = '{default: 64'd0};
+    for (int i = 0; i < 4; i++) begin
+      body[i] = cfg_mem[cfg_start[packet] + 1 + i][63:0];
+    end
+    body[0][40] = 1'b1;
+    append_config(cfg_mem[cfg_start[packet]][63:0], body, 4);
+  endtask
+
+  // the case's first good replica packet under another symbol number
+  task automatic append_replica(input logic [15:0] symbol);
+    int beat;
+    beat = rep_start[rep_packets];
+    for (int i = 0; i < 513; i++) begin
+      rep_mem[beat + i] = rep_mem[rep_start[held_replica] + i];
+    end
+    rep_mem[beat][15:0] = symbol;
+    rep_start[rep_packets + 1] = beat + 513;
+    rep_at[rep_packets] = 48'd0;
+    rep_at[rep_packets + 1] = '1;
+    rep_packets = rep_packets + 1;
+  endtask
+
+  // One occasion (or a run of several symbols) of the held slot. first_abs
+  // lies HELD_LEAD samples ahead, and the mark is the core edge on which
+  // that sample is sent.
+  task automatic held_occasion(input logic clear, input logic replica, input int symbols, input logic stop);
+    held_records = records;
+    if (clear) append_control(1'b0, 1'b1);
+    for (int s = 0; s < symbols; s++) begin
+      if (replica) append_replica(held_symbol + 16'(s));
+    end
+    held_first_abs = samples_sent + HELD_LEAD;
+    append_schedule(held_first_abs, held_symbol);
+    append_control(1'b1, 1'b0);
+    if (stop) append_control(1'b0, 1'b0);
+    wait_samples(held_first_abs);
+    held_mark_edge = core_edges;
+  endtask
+
+  // Until the slot's report of the symbol has come or two symbols have
+  // passed, and the result stream is quiet
+  task automatic wait_held_report(input logic [15:0] symbol);
+    longint limit;
+    logic found;
+    limit = core_edges + cycles_for_ns(longint'(HELD_LEAD + 2 * SYMBOL_SAMPLES) * 9);
+    found = 1'b0;
+    while (!found && core_edges < limit) begin
+      @(negedge clk_core);
+      for (int r = held_records; r < records; r++) begin
+        if (record_slot[r] == 3'(held_slot) && record_symbol[r] == symbol) found = 1'b1;
+      end
+    end
+    wait_result_quiet(4000, 40000);
+  endtask
+
+  // The reports since the occasion began: the held slot's period once, with
+  // or without the reset flag, or not at all, and nothing else.
+  task automatic check_held_reports(input string label, input logic [15:0] symbol, input int outcome);
+    int found;
+    found = 0;
+    for (int r = held_records; r < records; r++) begin
+      if (record_slot[r] != 3'(held_slot) || record_symbol[r] != symbol) begin
+        fail($sformatf("%s: report of slot %0d, symbol %0d (flags %02h) where only slot %0d, symbol %0d may be reported",
+                       label, record_slot[r], record_symbol[r], record_flags[r], held_slot, symbol));
+      end else begin
+        found = found + 1;
+        if (outcome == HELD_FLAGGED && !record_flags[r][5]) begin
+          fail($sformatf("%s: report of slot %0d, symbol %0d with flags %02h lacks the reset flag 20",
+                         label, held_slot, symbol, record_flags[r]));
+        end
+        if (outcome == HELD_AS_BUILT && record_flags[r][5]) begin
+          fail($sformatf("%s: report of slot %0d, symbol %0d with flags %02h carries the reset flag, registered only after its header was built",
+                         label, held_slot, symbol, record_flags[r]));
+        end
+      end
+    end
+    if (outcome == HELD_DROPPED && found != 0) begin
+      fail($sformatf("%s: report of slot %0d, symbol %0d sent, which the div4 reset must drop", label, held_slot, symbol));
+    end
+    if (outcome != HELD_DROPPED && found != 1) begin
+      fail($sformatf("%s: %0d reports of slot %0d, symbol %0d, expected exactly one", label, found, held_slot, symbol));
+    end
+    if (error_count == 0) begin
+      note($sformatf("%s: %0d reports of slot %0d, symbol %0d, as specified", label, found, held_slot, symbol));
+    end
+  endtask
+
+  // The next occasion, without CONTROL clear, shows the flag that the reset
+  // registered.
+  task automatic check_flag_registered(input string label);
+    logic [15:0] symbol;
+    symbol = held_symbol;
+    held_occasion(1'b0, 1'b1, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(symbol);
+    check_held_reports({label, ", next occasion"}, symbol, HELD_FLAGGED);
+  endtask
+
+  task automatic hold_reset_at(input int domain, input longint edge_number);
+    logic [2:0] mask;
+    mask = 3'b000;
+    mask[domain] = 1'b1;
+    if (core_edges >= edge_number) begin
+      fail($sformatf("held slot rounds: reset point at core edge %0d already passed (%0d)", edge_number, core_edges));
+    end
+    while (core_edges < edge_number) @(negedge clk_core);
+    hold_resets(mask, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+  endtask
+
+  // One round: an occasion with CONTROL stop right after the run, a reset
+  // the given number of core cycles after the mark of first_abs or after
+  // the slot's last correlated sample, the slot's report, and the next
+  // occasion's flag.
+  task automatic held_round(input string label, input int domain, input logic after_last, input longint cycles,
+                            input int outcome);
+    logic [15:0] symbol;
+    longint target;
+    symbol = held_symbol;
+    held_occasion(1'b1, 1'b1, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    target = held_mark_edge + cycles;
+    if (after_last) target = target + held_last_delay;
+    hold_reset_at(domain, target);
+    note($sformatf("%s: reset asserted after core edge %0d, %0d core cycles after the mark of first_abs, the slot's last sample due %0d cycles after it",
+                   label, asserted_edge, asserted_edge - held_mark_edge, held_last_delay));
+    wait_held_report(symbol);
+    check_held_reports(label, symbol, outcome);
+    check_flag_registered(label);
+  endtask
+
+  // A div4 reset of the idle block sends nothing.
+  task automatic idle_div4_reset(input string label);
+    int first;
+    first = records;
+    wait_core(200);
+    hold_resets(3'b100, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+    wait_ns(longint'(2 * SYMBOL_SAMPLES) * 9);
+    wait_result_quiet(2000, 40000);
+    for (int r = first; r < records; r++) begin
+      fail($sformatf("%s: report of slot %0d, symbol %0d (flags %02h) sent by a div4 reset of the idle block",
+                     label, record_slot[r], record_symbol[r], record_flags[r]));
+    end
+    if (records == first) note($sformatf("%s: no report after the div4 reset of the idle block", label));
+  endtask
+
+  // A div4 reset right after a report has left, while the schedule runs.
+  // Every report after it carries the flag, and none is sent twice. The
+  // schedule's later replicas may still hold both buffers after the reset,
+  // so an occasion without a replica frees them.
+  task automatic mid_traffic_div4_reset(input string label);
+    int first;
+    int reset_records;
+    held_occasion(1'b0, 1'b1, 3, 1'b0);
+    first = res_packets;
+    while (res_packets == first) @(negedge clk_core);
+    reset_records = records;
+    hold_resets(3'b100, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+    note($sformatf("%s: div4 reset asserted after core edge %0d, right after the report of slot %0d, symbol %0d",
+                   label, asserted_edge, record_slot[reset_records - 1], record_symbol[reset_records - 1]));
+    held_symbol = held_symbol + 16'd3;
+    wait_ns(longint'(2 * SYMBOL_SAMPLES) * 9);
+    wait_result_quiet(4000, 40000);
+    held_occasion(1'b0, 1'b0, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(held_symbol - 16'd1);
+    for (int r = reset_records; r < records; r++) begin
+      if (!record_flags[r][5]) begin
+        fail($sformatf("%s: report of slot %0d, symbol %0d after the reset with flags %02h lacks the reset flag 20",
+                       label, record_slot[r], record_symbol[r], record_flags[r]));
+      end
+    end
+    note($sformatf("%s: %0d reports after the reset", label, records - reset_records));
+  endtask
+
+  // Core reset while the slot's header waits on res_tready
+  task automatic held_round_header_waiting();
+    string label;
+    logic [15:0] symbol;
+    longint waited;
+    label = "core reset, header waiting on res_tready";
+    symbol = held_symbol;
+    stall_hold = 1'b1;
+    held_occasion(1'b1, 1'b1, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    waited = 0;
+    while (waited < HELD_STALL_EDGES) begin
+      @(posedge clk_div4);
+      waited = res_tvalid && res_tdata[63:56] == TYPE_RESULT ? waited + 1 : 0;
+    end
+    @(negedge clk_core);
+    hold_resets(3'b001, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+    note($sformatf("%s: reset asserted after core edge %0d, the header held for %0d div4 edges",
+                   label, asserted_edge, HELD_STALL_EDGES));
+    wait_core(200);
+    stall_hold = 1'b0;
+    wait_held_report(symbol);
+    check_held_reports(label, symbol, HELD_AS_BUILT);
+    check_flag_registered(label);
+  endtask
+
+  // An occasion whose window is already in the ring when CONTROL run is
+  // taken, with its replica committed before. From the core edge that
+  // takes the run (the mark) the slot's run, drain and update take a set
+  // number of core cycles at any period. A window that waits for its
+  // samples starts on the ring word that completes it, which moves the
+  // drain by up to one word of four samples (33 to 36 cycles) from one
+  // occasion to the next.
+  task automatic held_occasion_ready(input logic stop);
+    int headers;
+    held_records = records;
+    append_replica(held_symbol);
+    wait (rep_next == rep_packets && !rep_active);
+    wait_core(16);
+    headers = cfg_headers;
+    append_control(1'b0, 1'b1);
+    append_schedule(samples_sent - HELD_BACK, held_symbol);
+    append_control(1'b1, 1'b0);
+    if (stop) append_control(1'b0, 1'b0);
+    wait (cfg_headers >= headers + 3);
+    held_mark_edge = core_edges;
+  endtask
+
+  // A reference occasion of that kind gives the core cycles from the mark to
+  // the slot's last correlated sample.
+  task automatic ready_reference();
+    held_occasion_ready(1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(held_symbol - 16'd1);
+    if (records == held_records || record_flags[records - 1][1:0] != 2'b00) begin
+      fail("held slot rounds: the reference occasion with its window in the ring was not correlated");
+      return;
+    end
+    held_ready_delay = release_edge[CORE] + longint'(record_last[records - 1]) - held_mark_edge;
+    note($sformatf("reference occasion, window in the ring: last sample %0d core cycles after CONTROL run",
+                   held_ready_delay));
+  endtask
+
+  // One reset point after another, one occasion each, with the reset the
+  // given number of core cycles after the slot's last correlated sample.
+  // Every point expects the same report of its slot.
+  task automatic held_sweep(input string label, input int domain, input longint first, input longint last,
+                            input longint step, input int outcome);
+    string point;
+    logic [15:0] symbol;
+    ready_reference();
+    for (longint cycles = first; cycles <= last; cycles += step) begin
+      point = $sformatf("%s at %0d", label, cycles);
+      symbol = held_symbol;
+      held_occasion_ready(1'b1);
+      held_symbol = held_symbol + 16'd1;
+      hold_reset_at(domain, held_mark_edge + held_ready_delay + cycles);
+      note($sformatf("%s: reset asserted after core edge %0d, %0d core cycles after CONTROL run",
+                     point, asserted_edge, asserted_edge - held_mark_edge));
+      wait_held_report(symbol);
+      check_held_reports(point, symbol, outcome);
+    end
+    check_flag_registered(label);
+  endtask
+
+  // Core reset inside a long div2 reset that covers the slot's dump, with
+  // the loops on and the schedule running. The slot's report must leave
+  // once, with the flag, and the later symbols must follow, because the
+  // predictor waits for the slot's loop update before it goes on.
+  task automatic held_round_core_in_div2();
+    string label;
+    logic [15:0] symbol;
+    longint div2_edge;
+    int found;
+    logic later;
+    label = "core reset inside a long div2 reset";
+    ready_reference();
+    symbol = held_symbol;
+    held_occasion_ready(1'b0);
+    held_symbol = held_symbol + 16'd8;
+    while (core_edges < held_mark_edge + held_ready_delay + HELD_LONG_DIV2) @(negedge clk_core);
+    rst_div2_n = 1'b0;
+    div2_edge = core_edges;
+    wait_core(HELD_CORE_IN_DIV2);
+    rst_core_n = 1'b0;
+    asserted_edge = core_edges;
+    wait_core(int'(cycles_for_ns(MIN_RESET_CORE_NS)));
+    rst_core_n = 1'b1;
+    while (core_edges < div2_edge + HELD_LONG_DIV2_CYCLES) @(negedge clk_core);
+    rst_div2_n = 1'b1;
+    wait (in_reset[CORE] == 1'b0 && in_reset[DIV2] == 1'b0 && sync_second[DIV2] == 1'b0);
+    note($sformatf("%s: div2 reset from core edge %0d to %0d, %0d core cycles after CONTROL run, core reset after edge %0d",
+                   label, div2_edge, div2_edge + HELD_LONG_DIV2_CYCLES, div2_edge - held_mark_edge, asserted_edge));
+    wait_held_report(symbol + 16'd2);
+    append_control(1'b0, 1'b0);
+    wait_result_quiet(4000, 40000);
+    found = 0;
+    later = 1'b0;
+    for (int r = held_records; r < records; r++) begin
+      if (record_slot[r] != 3'(held_slot)) begin
+        fail($sformatf("%s: report of slot %0d, symbol %0d where only slot %0d is scheduled",
+                       label, record_slot[r], record_symbol[r], held_slot));
+      end
+      if (record_symbol[r] == symbol) found = found + 1;
+      if (record_symbol[r] == symbol + 16'd2) later = 1'b1;
+      if (!record_flags[r][5]) begin
+        fail($sformatf("%s: report of slot %0d, symbol %0d with flags %02h lacks the reset flag 20",
+                       label, record_slot[r], record_symbol[r], record_flags[r]));
+      end
+    end
+    if (found != 1) begin
+      fail($sformatf("%s: %0d reports of slot %0d, symbol %0d, expected exactly one", label, found, held_slot, symbol));
+    end
+    if (!later) begin
+      fail($sformatf("%s: no report of symbol %0d, two symbols after the slot's, so the schedule stalled",
+                     label, symbol + 16'd2));
+    end
+    if (error_count == 0) begin
+      note($sformatf("%s: %0d reports, slot %0d, symbol %0d once, and the schedule went on",
+                     label, records - held_records, held_slot, symbol));
+    end
+  endtask
+
+  // The case's stream and packets are all sent, and the block is idle. The
+  // stream goes on with the case's samples again.
+  task automatic run_held_slot_rounds(input int domain);
+    logic [15:0] highest;
+    int mask_packet;
+    logic [7:0] mask;
+    rep_run = 1'b0;
+    cfg_run = 1'b0;
+    wait (!rep_active && !cfg_active);
+    wait_result_quiet(2000, 40000);
+    watchdog_extra = watchdog_extra + cycles_for_ns(1000000);
+    for (longint i = smp_total; i < longint'(SMP_DEPTH); i++) begin
+      smp_mem[i] = smp_mem[i % smp_total];
+    end
+    smp_total = longint'(SMP_DEPTH);
+    compare_on = 1'b0;
+    flags_required = 8'h00;
+    flags_forbidden = 8'h00;
+    reported = 8'h00;
+    repeat_check = 1'b1;
+
+    // slot, replica and symbols from the case
+    mask_packet = -1;
+    for (int p = cfg_packets - 1; p >= 0; p--) begin
+      if (cfg_mem[cfg_start[p]][63:56] == TYPE_SCHEDULE) mask_packet = p;
+    end
+    held_replica = -1;
+    for (int p = rep_packets - 1; p >= 0; p--) begin
+      if (rep_mem[rep_start[p]][31:24] == 8'hA5 && rep_start[p + 1] - rep_start[p] == 513) held_replica = p;
+    end
+    if (mask_packet < 0 || held_replica < 0) begin
+      fail($sformatf("held slot rounds: case %s has no schedule or no good replica packet", case_name));
+      return;
+    end
+    mask = cfg_mem[cfg_start[mask_packet] + 2][23:16];
+    held_slot = 0;
+    while (held_slot < 7 && !mask[held_slot]) held_slot = held_slot + 1;
+    highest = header_symbol;
+    for (int p = 0; p < rep_packets; p++) begin
+      if (rep_mem[rep_start[p]][15:0] > highest) highest = rep_mem[rep_start[p]][15:0];
+    end
+    held_symbol = highest + 16'd2;
+    note($sformatf("held slot rounds on slot %0d from symbol %0d, case %s", held_slot, held_symbol, case_name));
+    cfg_run = 1'b1;
+    rep_run = 1'b1;
+
+    // A first occasion without a replica frees both buffers, and the
+    // reference occasion gives the cycles from the mark to the last sample.
+    append_loop_gains();
+    held_occasion(1'b1, 1'b0, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(held_symbol - 16'd1);
+    held_occasion(1'b0, 1'b1, 1, 1'b1);
+    held_symbol = held_symbol + 16'd1;
+    wait_held_report(held_symbol - 16'd1);
+    if (records == held_records || record_flags[records - 1][1:0] != 2'b00) begin
+      fail("held slot rounds: the reference occasion was not correlated");
+      return;
+    end
+    held_last_delay = release_edge[CORE] + longint'(record_last[records - 1]) - held_mark_edge;
+    note($sformatf("reference occasion: last sample %0d core cycles after the mark of first_abs", held_last_delay));
+
+    case (domain)
+      DIV4: begin
+        idle_div4_reset("idle div4 reset 1");
+        held_occasion(1'b1, 1'b1, 1, 1'b1);
+        held_symbol = held_symbol + 16'd1;
+        wait_held_report(held_symbol - 16'd1);
+        idle_div4_reset("idle div4 reset 2");
+        held_round("div4 reset, slot waiting for its window", DIV4, 1'b0, 2, HELD_FLAGGED);
+        held_round("div4 reset, loops updating", DIV4, 1'b1, HELD_LOOPS, HELD_DROPPED);
+        append_control(1'b0, 1'b1);
+        mid_traffic_div4_reset("mid-traffic div4 reset 1");
+        mid_traffic_div4_reset("mid-traffic div4 reset 2");
+        held_sweep("div4 reset, banks' event during the loops' reset", DIV4, HELD_EVENT_FIRST, HELD_EVENT_LAST,
+                   HELD_EVENT_STEP, HELD_FLAGGED);
+      end
+      DIV2: begin
+        held_round("div2 reset, slot draining into the banks", DIV2, 1'b1, HELD_DRAIN, HELD_FLAGGED);
+        held_round_core_in_div2();
+      end
+      default: begin
+        held_round("core reset, loops updating", CORE, 1'b1, HELD_LOOPS, HELD_FLAGGED);
+        held_round_header_waiting();
+        held_sweep("core reset, drain of the shadow", CORE, HELD_SHADOW_FIRST, HELD_SHADOW_LAST, 1, HELD_FLAGGED);
+      end
+    endcase
+  endtask
+
   // WATCHDOG
   longint watchdog_cycles = 0;
 
@@ -2380,9 +2914,9 @@
     if ($value$plusargs("watchdog_cycles=%d", limit)) begin
       note($sformatf("watchdog set to %0d core cycles", limit));
     end
-    while (core_edges < limit) @(posedge clk_core);
+    while (core_edges < limit + watchdog_extra) @(posedge clk_core);
     fail($sformatf("watchdog: run not finished after %0d core cycles (samples sent %0d of %0d, result beats %0d, expected %0d)",
-                   limit, samples_sent, smp_total, res_beats, res_total));
+                   limit + watchdog_extra, samples_sent, smp_total, res_beats, res_total));
     finish_run();
   end
 
@@ -2472,9 +3006,16 @@
         run_replica_cuts("replica_cut");
         run_replica_cuts("replica_flags");
         run_replica_cuts("replica_overlap");
+        run_held_slot_rounds(CORE);
+      end
+      "reset_div2": begin
+        run_single_reset(DIV2);
+        run_held_slot_rounds(DIV2);
+      end
+      "reset_div4": begin
+        run_single_reset(DIV4);
+        run_held_slot_rounds(DIV4);
       end
-      "reset_div2": run_single_reset(DIV2);
-      "reset_div4": run_single_reset(DIV4);
       "reset_min": run_minimum_resets();
       "sequence": run_sequence();
       "powerup": begin
