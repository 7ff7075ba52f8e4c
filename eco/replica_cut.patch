--- a/rtl/prp_replica_writer.v
+++ b/rtl/prp_replica_writer.v
@@ -120,14 +120,16 @@
     // packet in progress is discarded up to its last beat.
     assign discarding = (state == DISCARD) | (hold_core & (state == DATA));
 
+    // A header still waiting for a buffer when the core reset begins belongs
+    // to a cut packet too, so the reset's hold also lets it go to discard.
     assign consume = main_valid & (discarding
-                   | ((state == IDLE) & (main_last | ~header_good | can_allocate))
+                   | ((state == IDLE) & (main_last | ~header_good | can_allocate | hold_core))
                    | ((state == DATA) & (~count[0] | channel_idle)));
 
     assign issue_write = consume & ~discarding & (state == DATA) & count[0];
     assign issue_commit = (state == COMMIT) & channel_idle & ~hold_core;
 
-    assign cut_now = hold_core & ((state == DATA) | (state == COMMIT));
+    assign cut_now = hold_core & ((state != IDLE) | main_valid);
 
     assign bad_now = consume & ~discarding
                    & (((state == IDLE) & (main_last | ~header_good))
@@ -143,7 +145,7 @@
                     if (consume) begin
                         if (main_last) begin
                             state <= IDLE;
-                        end else if (~header_good) begin
+                        end else if (~header_good | hold_core) begin
                             state <= DISCARD;
                         end else begin
                             state <= DATA;
--- a/tb/doubs_prp_tb.sv
+++ b/tb/doubs_prp_tb.sv
@@ -538,6 +538,11 @@
   logic rep_probing = 1'b0;
   logic rep_pause = 1'b0;
 
+  // A held packet is not begun until it is released. The history keeps the
+  // count of beats taken after each of the last div2 edges.
+  int rep_hold = -1;
+  int rep_taken_after [16];
+
   always @(posedge clk_div2) begin : replica_driver
     if (rep_tvalid && rep_tready) begin
       if (rep_first_accept == 0) rep_first_accept = core_edges;
@@ -551,6 +556,7 @@
       rep_beat = rep_beat + 1;
       rep_beat_in_packet = rep_beat_in_packet + 1;
     end
+    rep_taken_after[core_edges % 16] = rep_beat;
     if (!rep_tvalid || rep_tready) begin
       if (!rep_active && rep_probe_request) begin
         rep_probe_request = 1'b0;
@@ -558,7 +564,8 @@
         rep_active = 1'b1;
         rep_beat = rep_start[0];
         rep_beat_in_packet = 0;
-      end else if (!rep_active && rep_run && rep_next < rep_packets && samples_sent >= longint'(rep_at[rep_next])) begin
+      end else if (!rep_active && rep_run && rep_next < rep_packets && rep_next != rep_hold
+                   && samples_sent >= longint'(rep_at[rep_next])) begin
         rep_active = 1'b1;
         rep_beat = rep_start[rep_next];
         rep_beat_in_packet = 0;
@@ -1502,10 +1509,9 @@
     end
   endtask
 
-  // A third beat taken means that the header has left the port's two-beat
-  // buffer for the parser, so a core reset cuts the probe. A header still
-  // held there while both replica buffers are full is taken only after the
-  // reset, as a new packet, and the probe then runs to its full length.
+  // A reset cuts the probe wherever it stands, also when its header still
+  // waits in the port's input register because both replica buffers are
+  // full.
   task automatic start_probe(input logic [2:0] mask);
     longint limit;
     wait (!rep_active);
@@ -1516,9 +1522,6 @@
     if (!rep_probing || rep_beat_in_packet == 0) begin
       fail("the replica probe was not taken");
     end
-    if (mask[CORE] && rep_beat_in_packet < 3) begin
-      rep_probe_whole = 1'b1;
-    end
     rep_pause = 1'b1;
   endtask
 
@@ -1698,6 +1701,220 @@
     finish_compared_play();
   endtask
 
+  // REPLICA PACKETS AT A RESET
+  // The rounds of the replica_cut and replica_flags cases, played with the
+  // block stopped. Each resets the core, the div2 domain or both where the
+  // case puts the port's closing edge in its held packets, checks rep_tready
+  // up to the first beat after the reset, and then expects the port to hold
+  // the header that the model names. The compared results carry the flags.
+  localparam int CUT_BETWEEN = 0;
+  localparam int CUT_HEADER_WAITING = 1;
+  localparam int CUT_HEADER_TAKEN = 2;
+  localparam int CUT_BACK_TO_BACK = 6;
+  localparam int CUT_FIELDS = 10;
+  localparam int CUT_ROUNDS = 16;
+
+  logic [15:0] cut_table [CUT_FIELDS * CUT_ROUNDS];
+  longint div2_reference = 0;
+
+  function automatic longint next_div2_edge(input longint edge_number);
+    return edge_number + ((edge_number - div2_reference) & 64'd1);
+  endfunction
+
+  // The core's hold rises on the third core edge after rst_core_n falls and
+  // drops on the sixth after it rises. The port's div2 registers see it on
+  // the next div2 edge, one or two core edges later, and a beat can still
+  // transfer on the edge that closes the port. A div2 reset closes the port
+  // after the fourth div2 edge once rst_div2_n falls and keeps it closed up
+  // to the sixth div2 edge after rst_div2_n rises.
+  task automatic watch_replica_ready(input int round, input longint close_edge, input logic [2:0] mask);
+    longint open_edge;
+    longint core_open;
+    open_edge = 0;
+    forever begin
+      @(posedge clk_div2);
+      if (open_edge == 0 && (rst_core_n || !mask[CORE]) && (rst_div2_n || !mask[DIV2])) begin
+        core_open = mask[CORE] ? released_edge[CORE] + 7 : 0;
+        open_edge = mask[DIV2] ? released_edge[DIV2] + 11 : 0;
+        open_edge = next_div2_edge(core_open > open_edge ? core_open : open_edge);
+      end
+      if (core_edges > close_edge && (open_edge == 0 || core_edges <= open_edge) && rep_tready) begin
+        fail($sformatf("replica cut round %0d: rep_tready high on core edge %0d, while the port must stay closed from core edge %0d",
+                       round, core_edges, close_edge));
+        return;
+      end
+      if (open_edge != 0 && core_edges > open_edge) begin
+        if (!rep_tready || !rep_tvalid) begin
+          fail($sformatf("replica cut round %0d: no beat taken on core edge %0d, the first div2 edge after the port reopens (rep_tvalid %0b, rep_tready %0b)",
+                         round, core_edges, rep_tvalid, rep_tready));
+        end
+        return;
+      end
+    end
+  endtask
+
+  task automatic replica_cut_round(input int round);
+    int place;
+    int reset;
+    logic div2_alone;
+    int full;
+    int held;
+    int beat;
+    int closed;
+    int committed;
+    int waiting;
+    int clear;
+    int results;
+    int next;
+    int stalled;
+    longint limit;
+    longint offered;
+    longint fall;
+    longint close_edge;
+    logic [2:0] mask;
+    place = int'(cut_table[CUT_FIELDS * round]);
+    reset = int'(cut_table[CUT_FIELDS * round + 1]);
+    full = int'(cut_table[CUT_FIELDS * round + 2]);
+    held = int'(cut_table[CUT_FIELDS * round + 3]);
+    beat = int'(cut_table[CUT_FIELDS * round + 4]);
+    closed = int'(cut_table[CUT_FIELDS * round + 5]);
+    committed = int'(cut_table[CUT_FIELDS * round + 6]);
+    waiting = int'(cut_table[CUT_FIELDS * round + 7]);
+    clear = int'(cut_table[CUT_FIELDS * round + 8]);
+    results = int'(cut_table[CUT_FIELDS * round + 9]);
+    div2_alone = reset == 2;
+    mask = div2_alone ? 3'b010 : reset == 1 ? 3'b011 : 3'b001;
+    next = place == CUT_BETWEEN ? held : place == CUT_BACK_TO_BACK ? held + 2 : held + 1;
+
+    // flags cleared, the round before reported, fillers taken
+    rep_hold = held;
+    limit = core_edges + cycles_for_ns(40000);
+    while (!(cfg_next > clear && !cfg_active && expected_index >= results && res_position == 0
+             && rep_next == held && !rep_active && samples_sent >= longint'(rep_at[next])) && core_edges < limit) begin
+      @(negedge clk_core);
+    end
+    if (core_edges >= limit) begin
+      fail($sformatf("replica cut round %0d: the block is not idle with packet %0d held back", round, held));
+      return;
+    end
+    wait_core(32);
+
+    // reset point
+    // Even rounds assert the reset after a div2 edge, so that the hold
+    // reaches the port one core edge after it rises. Odd rounds assert it
+    // after the core edge between two div2 edges, so that it arrives two
+    // core edges late.
+    if (place == CUT_BETWEEN) begin
+      do @(negedge clk_core); while (div2_edge != (round % 2 == 0));
+      fall = core_edges;
+    end else if (place == CUT_HEADER_WAITING && full == 2) begin
+      // the header and one more beat are taken, then the port stalls
+      rep_hold = next;
+      stalled = 0;
+      limit = core_edges + 2000;
+      while (stalled < 16 && core_edges < limit) begin
+        @(negedge clk_core);
+        stalled = rep_tvalid && !rep_tready && rep_beat_in_packet == 2 && rep_next == held + 1 ? stalled + 1 : 0;
+      end
+      if (stalled < 16) begin
+        fail($sformatf("replica cut round %0d: the header of packet %0d does not wait at a full port", round, held));
+      end
+      do @(negedge clk_core); while (div2_edge != (round % 2 == 0));
+      fall = core_edges;
+    end else begin
+      // The header is offered on the div2 edge after the release and taken
+      // on the next. Beat b then transfers 2b + 2 core edges after the
+      // header is offered, two div2 edges before the port must close. A
+      // div2 reset alone closes the port four core edges later than the
+      // core's hold, so it falls that much earlier.
+      do @(negedge clk_core); while (!div2_edge);
+      offered = core_edges + 2;
+      rep_hold = next;
+      if (place == CUT_HEADER_TAKEN) begin
+        wait_core(2);
+        rep_pause = 1'b1;
+        fall = offered + 10 + round % 2;
+      end else if (div2_alone) begin
+        fall = offered + 2 * beat - 4 + round % 2;
+      end else begin
+        fall = offered + 2 * beat - round % 2;
+      end
+      while (core_edges < fall) @(negedge clk_core);
+    end
+    div2_reference = core_edges - (div2_edge ? 0 : 1);
+    close_edge = next_div2_edge(fall + (div2_alone ? 7 : 4));
+    note($sformatf("replica cut round %0d: reset %b asserted after core edge %0d, the port closes on core edge %0d",
+                   round, mask, fall, close_edge));
+
+    fork
+      hold_resets(mask, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+      watch_replica_ready(round, close_edge, mask);
+      begin
+        while (core_edges < close_edge + 1) @(negedge clk_core);
+        if (rep_taken_after[close_edge % 16] != closed || rep_taken_after[(close_edge - 6) % 16] != committed) begin
+          fail($sformatf("replica cut round %0d: %0d and %0d beats taken by the port's closing and three div2 edges before, the case expects %0d and %0d",
+                         round, rep_taken_after[close_edge % 16], rep_taken_after[(close_edge - 6) % 16], closed, committed));
+        end
+        rep_hold = -1;
+        rep_pause = 1'b0;
+      end
+    join
+
+    // whole packets pass, then the port holds a header
+    stalled = 0;
+    limit = core_edges + 8000;
+    while (stalled < 64 && core_edges < limit) begin
+      @(negedge clk_core);
+      stalled = rep_tvalid && !rep_tready ? stalled + 1 : 0;
+    end
+    if (stalled < 64) begin
+      fail($sformatf("replica cut round %0d: the port does not stall after the reset, at beat %0d of packet %0d, where the model holds the header of packet %0d",
+                     round, rep_beat_in_packet, rep_next - 1, waiting));
+    end else if (rep_next != waiting + 1 || rep_beat_in_packet != 2) begin
+      fail($sformatf("replica cut round %0d: the port stalls after the reset with %0d beats of packet %0d taken, where the model writes packets %0d and %0d and holds the header of packet %0d",
+                     round, rep_beat_in_packet, rep_next - 1, waiting - 2, waiting - 1, waiting));
+    end else begin
+      note($sformatf("replica cut round %0d: the port holds the header of packet %0d, as the model says", round, waiting));
+    end
+  endtask
+
+  // Each case's model starts with both buffers free, so a core reset empties
+  // them first.
+  task automatic run_replica_cuts(input string name);
+    logic present;
+    int rounds;
+    smp_run = 1'b0;
+    rep_run = 1'b0;
+    cfg_run = 1'b0;
+    wait (!cfg_active && !rep_active && !smp_tvalid);
+    hold_resets(3'b001, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
+    wait_core(64);
+    load_case(name);
+    for (int i = 0; i < CUT_FIELDS * CUT_ROUNDS; i++) begin
+      cut_table[i] = '1;
+    end
+    read_case_file("cuts.hex", present);
+    if (present) $readmemh({"tests/cases/", case_name, "/cuts.hex"}, cut_table);
+    rounds = 0;
+    while (rounds < CUT_ROUNDS && cut_table[CUT_FIELDS * rounds] != 16'hffff) begin
+      rounds = rounds + 1;
+    end
+    if (rounds == 0) begin
+      fail($sformatf("case %s gives no rounds", name));
+      return;
+    end
+    choose_gains_offset();
+    flags_required = 8'h00;
+    flags_forbidden = 8'h00;
+    compare_on = 1'b1;
+    rep_beat = 0;
+    start_play();
+    for (int round = 0; round < rounds; round++) begin
+      replica_cut_round(round);
+    end
+    finish_compared_play();
+  endtask
+
   // STROBE
   // A strobe sampled on a common rising edge changes nothing; one sampled
   // elsewhere only stretches divided periods. The port edge check and the
@@ -1933,7 +2150,7 @@
     load_case(play_name);
     // twice 8.2 ns a sample, and 200 us
     watchdog_cycles = cycles_for_ns(2 * longint'(real'(smp_total) * 8.2) + 200000);
-    if (run_name == "reset_min") begin
+    if (run_name == "reset_min" || run_name == "reset_core") begin
       watchdog_cycles = 2 * watchdog_cycles;
     end
 
@@ -1991,6 +2208,8 @@
       "reset_core": begin
         run_transfer_cut();
         run_single_reset(CORE);
+        run_replica_cuts("replica_cut");
+        run_replica_cuts("replica_flags");
       end
       "reset_div2": run_single_reset(DIV2);
       "reset_div4": run_single_reset(DIV4);
