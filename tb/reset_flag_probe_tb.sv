`timescale 1ns/1ps

module reset_flag_probe_tb;

  // SIZES AND FIXED VALUES
  localparam int DFE_STEP = 12288;
  localparam int DFE_WRAP = 50000;
  localparam int MIN_RESET_DIV4_NS = 48;
  localparam int PREFIX = 72;
  localparam int WINDOW_READY = 1032;
  localparam int REPLICA_BEATS = 512;
  localparam int QUIET_CYCLES = 64;
  localparam longint POINT_LIMIT_CYCLES = 400000;
  localparam int MAX_FAIL_LINES = 20;

  localparam logic [7:0] TYPE_SEGMENTS = 8'h10;
  localparam logic [7:0] TYPE_GAINS = 8'h20;
  localparam logic [7:0] TYPE_SCHEDULE = 8'h30;
  localparam logic [7:0] TYPE_CONTROL = 8'h40;
  localparam logic [7:0] TYPE_RESULT = 8'hC0;
  localparam logic [7:0] FLAG_RESET = 8'h20;

  // SWEEP SETTING
  string setting = "default";
  real period_ns = 1.0;
  longint period_ps = 0;
  int unsigned seed = 1;
  logic [7:0] sat_mask = 8'h07;
  int delay_first = 40;                 // samples, slot 0
  int delay_step = 0;                   // samples added per slot
  int symbols = 1;                      // M of the schedule
  int stop_step = 1;                    // slot loads between stop points
  int stride = 16;                      // div4 cycles between reset points
  string stall = "none";                // none, random, period
  int stall_percent = 0;
  int stall_period = 0;
  int stall_low = 0;
  int lead = 200;                       // samples from the schedule to the first window
  int max_points = 100000;
  logic trace = 1'b0;

  // PORTS
  logic clk_core = 1'b0;
  logic div_strobe = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_div2_n = 1'b0;
  logic rst_div4_n = 1'b0;
  logic [31:0] smp_tdata = 32'd0;
  logic smp_tvalid = 1'b0;
  wire smp_tready;
  logic [31:0] rep_tdata = 32'd0;
  logic rep_tvalid = 1'b0;
  logic rep_tlast = 1'b0;
  wire rep_tready;
  logic [63:0] cfg_tdata = 64'd0;
  logic cfg_tvalid = 1'b0;
  logic cfg_tlast = 1'b0;
  wire cfg_tready;
  wire [63:0] res_tdata;
  wire res_tvalid;
  wire res_tlast;
  logic res_tready = 1'b1;
  wire [7:0] scan_out;

  doubs_prp dut (
    .clk_core   (clk_core),
    .div_strobe (div_strobe),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready),
    .rep_tdata  (rep_tdata),
    .rep_tvalid (rep_tvalid),
    .rep_tlast  (rep_tlast),
    .rep_tready (rep_tready),
    .cfg_tdata  (cfg_tdata),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tlast  (cfg_tlast),
    .cfg_tready (cfg_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // The port drivers run on the block's own divided clocks, which follow the
  // divider rule of the interface once the strobe has been sampled.
  wire clk_div2 = dut.clk_div2_free;
  wire clk_div4 = dut.clk_div4_free;

  // REPORTING
  int error_count = 0;

  task automatic error(input string message);
    error_count = error_count + 1;
    $display("ERROR t=%0.1f ns: %s", $realtime, message);
  endtask

  // CLOCK
  initial begin : clock_generator
    real low_ns;
    real high_ns;
    wait (period_ps > 0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  longint core_edges = 0;
  longint div4_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_div4) div4_edges <= div4_edges + 1;

  function automatic longint cycles_for_ns(input longint ns);
    return (ns * 1000 + period_ps - 1) / period_ps;
  endfunction

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // SAMPLE STREAM
  // Paced at 122.88 Msps in time, as the DFE delivers it. The content does
  // not matter here, only the count the block takes.
  logic smp_run = 1'b0;
  longint dfe_phase = 0;
  longint samples_taken = 0;
  logic [31:0] noise = 32'h1234_5678;

  always @(posedge clk_div2) begin : sample_driver
    logic due;
    if (smp_tvalid && smp_tready) begin
      samples_taken = samples_taken + 1;
    end
    if (smp_tvalid && !smp_tready) begin
      error("sample beat refused, the count of the block no longer matches");
    end
    due = 1'b0;
    if (smp_run) begin
      dfe_phase = dfe_phase + DFE_STEP * period_ps;
      if (dfe_phase >= DFE_WRAP * 1000) begin
        dfe_phase = dfe_phase - DFE_WRAP * 1000;
        due = 1'b1;
      end
    end
    if (due) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      smp_tvalid <= 1'b1;
      smp_tdata <= noise;
    end else begin
      smp_tvalid <= 1'b0;
    end
  end

  // REPLICA STREAM
  // Packets wait in a small queue of symbol numbers and go out back to back.
  localparam int REP_QUEUE = 16;
  logic [15:0] rep_queue [REP_QUEUE];
  int rep_queued = 0;
  int rep_sent = 0;
  logic rep_active = 1'b0;
  int rep_beat = 0;

  task automatic queue_replica(input logic [15:0] symbol);
    if (rep_queued - rep_sent >= REP_QUEUE) begin
      error("replica queue full");
      return;
    end
    rep_queue[rep_queued % REP_QUEUE] = symbol;
    rep_queued = rep_queued + 1;
  endtask

  function automatic logic replica_idle();
    return !rep_active && rep_sent == rep_queued;
  endfunction

  always @(posedge clk_div2) begin : replica_driver
    if (rep_tvalid && rep_tready) begin
      if (rep_tlast) begin
        rep_active = 1'b0;
        rep_sent = rep_sent + 1;
      end
      rep_beat = rep_beat + 1;
    end
    if (!rep_tvalid || rep_tready) begin
      if (!rep_active && rep_sent < rep_queued) begin
        rep_active = 1'b1;
        rep_beat = 0;
      end
      if (rep_active) begin
        rep_tvalid <= 1'b1;
        rep_tlast <= rep_beat == REPLICA_BEATS;
        if (rep_beat == 0) begin
          rep_tdata <= {8'hA5, 8'h00, rep_queue[rep_sent % REP_QUEUE]};
        end else begin
          rep_tdata <= $urandom;
        end
      end else begin
        rep_tvalid <= 1'b0;
        rep_tlast <= 1'b0;
      end
    end
  end

  // CONFIGURATION STREAM
  // Beats wait in a queue with their tlast and go out one a div4 cycle. The
  // edge on which each CONTROL header is taken is kept for the sweep.
  localparam int CFG_QUEUE = 64;
  logic [64:0] cfg_queue [CFG_QUEUE];
  int cfg_queued = 0;
  int cfg_sent = 0;
  longint stop_edge = -1;
  longint run_edge = -1;
  longint clear_edge = -1;
  logic check_armed = 1'b0;

  task automatic queue_beat(input logic last, input logic [63:0] data);
    while (cfg_queued - cfg_sent >= CFG_QUEUE) @(negedge clk_core);
    cfg_queue[cfg_queued % CFG_QUEUE] = {last, data};
    cfg_queued = cfg_queued + 1;
  endtask

  always @(posedge clk_div4) begin : configuration_driver
    logic [64:0] beat;
    if (cfg_tvalid && cfg_tready) begin
      if (cfg_tdata[63:56] == TYPE_CONTROL && cfg_tlast) begin
        if (cfg_tdata[1]) begin
          clear_edge = div4_edges;
          check_armed = 1'b0;
        end
        if (cfg_tdata[0]) begin
          run_edge = div4_edges;
        end else begin
          stop_edge = div4_edges;
        end
      end
      cfg_sent = cfg_sent + 1;
    end
    if (cfg_sent < cfg_queued) begin
      beat = cfg_queue[cfg_sent % CFG_QUEUE];
      cfg_tvalid <= 1'b1;
      cfg_tdata <= beat[63:0];
      cfg_tlast <= beat[64];
    end else begin
      cfg_tvalid <= 1'b0;
      cfg_tlast <= 1'b0;
    end
  end

  task automatic wait_configuration();
    while (cfg_sent < cfg_queued) @(negedge clk_core);
  endtask

  task automatic send_control(input logic clear, input logic run);
    queue_beat(1'b1, {TYPE_CONTROL, 54'd0, clear, run});
  endtask

  task automatic send_segments(input int slot, input int delay);
    logic [255:0] delay_entry;
    delay_entry = '0;
    delay_entry[47:0] = 48'(longint'(delay) << 28);
    queue_beat(1'b0, {TYPE_SEGMENTS, 5'd0, 3'(slot), 48'd0});
    for (int b = 0; b < 4; b++) queue_beat(1'b0, delay_entry[64 * b +: 64]);
    for (int b = 0; b < 4; b++) queue_beat(b == 3, 64'd0);
  endtask

  // Loop off and start number 1. With the loop off no loop state is
  // written, so nothing the resets leave behind moves a window.
  task automatic send_gains(input int slot);
    queue_beat(1'b0, {TYPE_GAINS, 5'd0, 3'(slot), 48'd0});
    queue_beat(1'b0, {23'd0, 1'b0, 3'd0, 5'd6, 3'd0, 5'd6, 3'd0, 5'd6, 3'd0, 5'd6, 8'd1});
    for (int b = 1; b < 4; b++) queue_beat(b == 3, 64'd0);
  endtask

  task automatic send_schedule(input longint first_abs, input logic [15:0] first_symbol, input int length);
    queue_beat(1'b0, {TYPE_SCHEDULE, 56'd0});
    queue_beat(1'b0, {16'd0, 48'(first_abs)});
    queue_beat(1'b1, {16'd0, 8'd1, 8'(length), 4'd0, 4'(length), sat_mask, first_symbol});
  endtask

  // RESULT STREAM
  int position = 0;
  int headers = 0;
  int point_reports = 0;
  int point_missing = 0;
  int fail_lines = 0;
  int repeats = 0;
  int repeat_lines = 0;
  logic [7:0] reported = 8'd0;
  logic [15:0] last_symbol [8];
  string point_label = "";
  int stall_count = 0;

  always @(posedge clk_div4) begin : result_monitor
    if (res_tvalid && res_tready) begin
      if (position == 0 && res_tdata[63:56] == TYPE_RESULT) begin
        headers = headers + 1;
        if (trace) begin
          $display("trace: t=%0.1f ns slot %0d symbol %0d flags %02h checked %0d", $realtime, res_tdata[50:48],
                   res_tdata[31:16], res_tdata[47:40], check_armed);
        end
        if (reported[res_tdata[50:48]] && last_symbol[res_tdata[50:48]] == res_tdata[31:16]) begin
          repeats = repeats + 1;
          if (repeat_lines < MAX_FAIL_LINES) begin
            $display("probe: repeat t=%0.1f ns %s slot %0d symbol %0d flags %02h reported again",
                     $realtime, point_label, res_tdata[50:48], res_tdata[31:16], res_tdata[47:40]);
          end
          repeat_lines = repeat_lines + 1;
        end
        reported[res_tdata[50:48]] = 1'b1;
        last_symbol[res_tdata[50:48]] = res_tdata[31:16];
        if (check_armed) begin
          point_reports = point_reports + 1;
          if ((res_tdata[47:40] & FLAG_RESET) == 0) begin
            point_missing = point_missing + 1;
            if (fail_lines < MAX_FAIL_LINES) begin
              $display("probe: FAIL t=%0.1f ns %s slot %0d symbol %0d flags %02h lack %02h",
                       $realtime, point_label, res_tdata[50:48], res_tdata[31:16], res_tdata[47:40], FLAG_RESET);
            end
            fail_lines = fail_lines + 1;
          end
        end
      end
      position = res_tlast ? 0 : position + 1;
    end
    stall_count = stall_count + 1;
    if (stall == "random") begin
      res_tready <= ($urandom % 100) >= stall_percent;
    end else if (stall == "period") begin
      res_tready <= (stall_count % stall_period) >= stall_low;
    end else begin
      res_tready <= 1'b1;
    end
  end

  // RESET MONITOR
  // Sampled on the div4 edges that the configuration unit sees, before they
  // update it. A reset of the div4 domain reaches the condition when, on
  // some edge of its logic reset, the core or the banks hold a slot, and on
  // none of them the schedule runs or a packet is open or unparsed. The
  // reset flag must then be set, as it must whenever a packet was open or
  // the schedule ran.
  logic reset_seen = 1'b0;
  logic work_open = 1'b0;
  logic slot_held = 1'b0;
  logic flag_before = 1'b0;
  logic reached = 1'b0;
  logic required = 1'b0;
  int resets_done = 0;

  always @(posedge clk_div4) begin : reset_monitor
    if (dut.rst_div4) begin
      if (!reset_seen) begin
        reset_seen = 1'b1;
        work_open = 1'b0;
        slot_held = 1'b0;
        flag_before = dut.config_reset_flag;
      end
      work_open = work_open | dut.run | dut.u_config.packet_open | (dut.u_config.state != 3'd0)
                | dut.res_packet_open;
      slot_held = slot_held | dut.seq_busy | dut.accum_busy;
    end else if (reset_seen) begin
      reset_seen = 1'b0;
      reached = slot_held && !work_open && !flag_before;
      required = slot_held || work_open;
      check_armed = required;
      resets_done = resets_done + 1;
    end
  end

  // BLOCK ACTIVITY
  function automatic logic block_busy();
    return dut.seq_busy || dut.accum_busy || dut.report_busy || dut.loops_busy || dut.pred_busy
        || dut.config_busy || res_tvalid || cfg_tvalid;
  endfunction

  // Returns the div4 edge after which the block went quiet.
  task automatic wait_idle(output longint quiet_edge);
    longint quiet;
    longint limit;
    quiet = 0;
    quiet_edge = div4_edges;
    limit = core_edges + POINT_LIMIT_CYCLES;
    while (quiet < QUIET_CYCLES) begin
      @(negedge clk_core);
      if (block_busy()) begin
        quiet = 0;
        quiet_edge = div4_edges;
      end else begin
        quiet = quiet + 1;
      end
      if (core_edges > limit) begin
        error($sformatf("%s: block not idle after %0d core cycles", point_label, POINT_LIMIT_CYCLES));
        end_run();
      end
    end
  endtask

  // SLOT LOADS
  int loads = 0;

  always @(posedge clk_core) begin
    if (dut.sw_load) loads <= loads + 1;
  end

  // POINT
  // One schedule from a fresh symbol, the stop taken just after the core
  // loads slot number stop_load of the point (-1: right after the run), and
  // a div4 reset asserted offset div4 cycles after the stop (-1: none).
  logic [15:0] next_symbol = 16'd16;
  int slots = 0;
  int delay_min = 0;
  int delay_max = 0;
  int delay_of [8];

  // After a stop or a reset a replica can be left in a buffer for a symbol
  // that the stopped schedule did not reach, and both buffers can be held.
  // A schedule of one symbol without a replica then frees them, since the
  // core releases older buffers when a newer symbol's first slot is checked.
  task automatic free_buffers();
    longint quiet_edge;
    longint first_abs;
    first_abs = samples_taken - longint'(PREFIX + WINDOW_READY + delay_max) - 64;
    point_label = $sformatf("buffer flush at symbol %0d", next_symbol);
    if (trace) $display("trace: t=%0.1f ns %s", $realtime, point_label);
    send_control(1'b1, 1'b0);
    send_schedule(first_abs, next_symbol, 1);
    send_control(1'b0, 1'b1);
    send_control(1'b0, 1'b0);
    next_symbol = next_symbol + 16'd1;
    wait_configuration();
    wait_idle(quiet_edge);
    while (!replica_idle()) @(negedge clk_core);
    wait_idle(quiet_edge);
  endtask

  task automatic run_point(input int stop_load, input int offset, output longint tail);
    longint first_abs;
    longint quiet_edge;
    logic [15:0] first_symbol;
    logic second_sent;
    int loads_start;
    longint start_cycles;
    if (!replica_idle() || dut.buf_full == 2'b11) begin
      free_buffers();
    end
    first_symbol = next_symbol;
    next_symbol = next_symbol + 16'(2 * symbols);
    first_abs = samples_taken + longint'(lead - PREFIX - WINDOW_READY - delay_min);
    point_label = $sformatf("setting %s stop %0d reset %0d", setting, stop_load, offset);
    point_reports = 0;
    point_missing = 0;
    if (trace) $display("trace: t=%0.1f ns %s, first symbol %0d", $realtime, point_label, first_symbol);

    // clear the flags, schedule, replicas of the first occasion, run
    send_control(1'b1, 1'b0);
    send_schedule(first_abs, first_symbol, symbols);
    for (int s = 0; s < symbols; s++) queue_replica(first_symbol + 16'(s));
    wait_configuration();
    loads_start = loads;
    send_control(1'b0, 1'b1);
    wait_configuration();

    // The next occasion's replicas go out once the first slot is loaded
    // while the schedule still runs, as firmware streams them ahead.
    second_sent = 1'b0;
    start_cycles = core_edges;
    if (stop_load >= 0) begin
      while (loads - loads_start <= stop_load) begin
        @(negedge clk_core);
        if (!second_sent && loads > loads_start) begin
          for (int s = symbols; s < 2 * symbols; s++) queue_replica(first_symbol + 16'(s));
          second_sent = 1'b1;
        end
        if (core_edges > start_cycles + POINT_LIMIT_CYCLES) begin
          error($sformatf("%s: slot load %0d never came", point_label, stop_load));
          end_run();
        end
      end
    end
    send_control(1'b0, 1'b0);
    wait_configuration();
    while (stop_edge < run_edge) @(negedge clk_core);

    if (offset >= 0) begin
      while (div4_edges < stop_edge + offset) @(posedge clk_div4);
      @(negedge clk_core);
      rst_div4_n = 1'b0;
      wait_core(cycles_for_ns(MIN_RESET_DIV4_NS));
      rst_div4_n = 1'b1;
      wait (dut.rst_div4);
      wait (!dut.rst_div4 && !reset_seen);
    end
    wait_idle(quiet_edge);
    tail = quiet_edge - stop_edge;
    if (offset >= 0) begin
      $display("probe: point stop %0d reset %0d reached %0d required %0d reports %0d missing %0d",
               stop_load, offset, reached, required, point_reports, point_missing);
    end
  endtask

  // POWER-UP
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    wait_core(8);
    @(negedge clk_core);
    div_strobe = 1'b1;
    @(negedge clk_core);
    div_strobe = 1'b0;
    wait_core(cycles_for_ns(100));
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    wait_core(cycles_for_ns(100));
    rst_div4_n = 1'b1;
    wait (!dut.rst_core && !dut.rst_div2 && !dut.rst_div4);
    wait_core(64);
  endtask

  task automatic end_run();
    $display("probe: done resets %0d errors %0d", resets_done, error_count);
    if (error_count == 0) begin
      $display("PROBE DONE");
    end else begin
      $display("PROBE ERROR");
    end
    $finish(0);
  endtask

  // MAIN
  initial begin : main
    longint tail;
    int points;
    int reached_count;
    int missing_reports;
    int failing_points;
    int stop_loads;
    int bound;
    void'($value$plusargs("setting=%s", setting));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sat_mask=%h", sat_mask));
    void'($value$plusargs("delay_first=%d", delay_first));
    void'($value$plusargs("delay_step=%d", delay_step));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("stop_step=%d", stop_step));
    void'($value$plusargs("stall=%s", stall));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_period=%d", stall_period));
    void'($value$plusargs("stall_low=%d", stall_low));
    void'($value$plusargs("max_points=%d", max_points));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    period_ps = longint'(period_ns * 1000.0);
    if (stall == "period" && stall_period <= 0) stall_period = 1;

    slots = 0;
    delay_min = 1 << 20;
    for (int slot = 0; slot < 8; slot++) begin
      delay_of[slot] = delay_first + delay_step * slot;
      if (sat_mask[slot]) begin
        slots = slots + 1;
        if (delay_of[slot] < delay_min) delay_min = delay_of[slot];
        if (delay_of[slot] > delay_max) delay_max = delay_of[slot];
        if (delay_of[slot] < 0 || delay_of[slot] > 2000) begin
          error($sformatf("slot %0d: delay %0d samples outside 0 to 2000", slot, delay_of[slot]));
        end
      end
    end
    if (slots == 0 || symbols < 1 || symbols > 2 || stride < 1 || stop_step < 1 || error_count != 0) begin
      error("sweep setting out of range");
      end_run();
    end
    $display("probe: setting %s period %0d ps mask %02h delay %0d step %0d symbols %0d stops %0d stride %0d backpressure %s %0d %0d %0d seed %0d",
             setting, period_ps, sat_mask, delay_first, delay_step, symbols, stop_step, stride, stall, stall_percent,
             stall_period, stall_low, seed);

    power_up();
    smp_run = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      if (sat_mask[slot]) begin
        send_segments(slot, delay_of[slot]);
        send_gains(slot);
      end
    end
    wait_configuration();

    // the ring must hold the first windows before the first schedule
    while (samples_taken < PREFIX + WINDOW_READY + 2000 + 256) @(negedge clk_core);

    points = 0;
    reached_count = 0;
    missing_reports = 0;
    failing_points = 0;
    stop_loads = slots * symbols;
    for (int stop_load = -1; stop_load < stop_loads && points < max_points;
         stop_load = stop_load < 0 ? 0 : stop_load + stop_step) begin
      run_point(stop_load, -1, tail);
      bound = int'(tail) + 2 * stride;
      $display("probe: stop %0d tail %0d div4 cycles, resets at 0 to %0d, stride %0d", stop_load, tail, bound, stride);
      for (int base = 0; base <= bound && points < max_points; base += stride) begin
        run_point(stop_load, base + int'($urandom % stride), tail);
        points = points + 1;
        if (reached) reached_count = reached_count + 1;
        missing_reports = missing_reports + point_missing;
        if (point_missing != 0) failing_points = failing_points + 1;
      end
    end
    $display("probe: summary points %0d reached %0d failing %0d missing %0d reports %0d repeats %0d",
             points, reached_count, failing_points, missing_reports, headers, repeats);
    end_run();
  end

endmodule
