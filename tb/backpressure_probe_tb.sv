`timescale 1ns/1ps

module backpressure_probe_tb;

  // SIZES AND FIXED VALUES
  localparam int DFE_STEP = 12288;
  localparam int DFE_WRAP = 50000;
  localparam int PREFIX = 72;
  localparam int WINDOW_READY = 1032;
  localparam int REPLICA_BEATS = 512;
  localparam int QUIET_CYCLES = 64;
  localparam longint POINT_LIMIT_CYCLES = 200000;
  localparam int MAX_FAIL_LINES = 30;
  localparam int SYMBOL_SAMPLES = 1096;
  localparam real SYMBOL_NS = 1096.0 * 1000.0 / 122.88;
  localparam int REPORT_OCCASIONS = 1;       // K of every schedule
  localparam int RESTART_WAIT_NS = 8928;     // one symbol period after a div4 reset, as the interface asks
  localparam logic [7:0] FLAG_OVERRUN = 8'h04;
  localparam logic [7:0] FLAG_TIMEBASE = 8'h08;
  localparam logic [7:0] FLAG_DROPPED = 8'h40;
  localparam int DRAIN_CYCLES = 160;         // core cycles from a slot's last sample to the end of its transfer
  localparam int MARGIN = 8;                 // core cycles kept off each end of a port-derived interval
  localparam int BUILD_LEAD = 12;            // core cycles a header may be built before it is presented

  localparam logic [7:0] TYPE_SEGMENTS = 8'h10;
  localparam logic [7:0] TYPE_GAINS = 8'h20;
  localparam logic [7:0] TYPE_SCHEDULE = 8'h30;
  localparam logic [7:0] TYPE_CONTROL = 8'h40;
  localparam logic [7:0] TYPE_RESULT = 8'hC0;
  localparam logic [7:0] TYPE_CLOSE = 8'hEE;
  localparam logic [7:0] FLAG_RESET = 8'h20;

  localparam int KIND_REFERENCE = 0;
  localparam int KIND_RESET = 1;
  localparam int KIND_WITNESS = 2;
  localparam int KIND_CLEAN = 3;
  localparam int KIND_RESTART = 4;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_DIV2 = 1;
  localparam int DOMAIN_DIV4 = 2;
  string domain_names [3] = '{"core", "div2", "div4"};
  real minimum_ns [3] = '{24.0, 24.0, 48.0};

  // Conditions met at a reset, from the reference run of the same stop
  localparam int HELD_WAITING = 0;           // staged, the sequencer waits for its window
  localparam int HELD_CORE = 1;              // correlated in the core
  localparam int HELD_DRAIN = 2;             // lane sums in transfer to the banks
  localparam int HELD_LOOPS = 3;             // in the banks and the loops, header not presented
  localparam int HELD_HEADER = 4;            // header presented, waiting on res_tready
  localparam int HELD_PACKET = 5;            // result packet open
  localparam int DRAIN_ALONE = 6;            // transfer with no slot in the sequencer or the core
  localparam int LOOPS_ALONE = 7;            // loops or report only
  localparam int CONDITIONS = 8;
  string condition_names [CONDITIONS] = '{"waiting", "core", "drain", "loops", "header", "packet", "drain_alone",
                                          "loops_alone"};

  // SWEEP SETTING
  string setting = "default";
  real period_ns = 1.0;
  longint period_ps = 0;
  int unsigned seed = 1;
  logic [7:0] sat_mask = 8'h07;
  int delay_first = 40;                      // samples, slot 0
  int delay_step = 0;                        // samples added per slot
  int symbols = 1;                           // M of the schedule
  int occasion_period = 1;                   // P of the schedule
  int loop_on = 0;
  string domains = "c24";                    // c core, 2 div2, 4 div4
  int stop_step = 2000;                      // samples between stop points
  int stop_first = 0;                        // first stop point, samples after the first window
  int stop_last = -1;                        // last stop point, -1 for the end of the occasion
  int stride = 16;                           // div4 cycles between reset points
  int fine = 3;                              // same from the last sample to the first header
  int tail_extra = 32;                       // div4 cycles swept past the idle block
  string stall = "none";                     // none, random, period
  int stall_percent = 0;
  int stall_period = 1;
  int stall_low = 0;
  int stall_until = -1;                      // div4 cycles of a point after which res_tready stays high
  int restart = 0;                           // div4 reset points run the interface's restart sequence
  int restart_stop = 2500;                   // samples after the restart's first window
  int lead = 1100;                           // samples from the schedule to the first window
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

  // ROOT CLOCK GATES
  // The port drivers run on the free divided branches, which follow the
  // divider rule of the interface. The idle branches only tell when the
  // block has gone quiet, and judge nothing.
`ifdef NETLIST
  wire clk_div2 = dut.\u_clocks.u_gate_div2_free.u_icg .GCLK;
  wire clk_div4 = dut.\u_clocks.u_gate_div4_free.u_icg .GCLK;
  wire idle_core = dut.\u_clocks.u_gate_core_idle.u_icg .GCLK;
  wire idle_div2 = dut.\u_clocks.u_gate_div2_idle.u_icg .GCLK;
  wire idle_div4 = dut.\u_clocks.u_gate_div4_idle.u_icg .GCLK;
`else
  wire clk_div2 = dut.u_clocks.u_gate_div2_free.u_icg.GCLK;
  wire clk_div4 = dut.u_clocks.u_gate_div4_free.u_icg.GCLK;
  wire idle_core = dut.u_clocks.u_gate_core_idle.u_icg.GCLK;
  wire idle_div2 = dut.u_clocks.u_gate_div2_idle.u_icg.GCLK;
  wire idle_div4 = dut.u_clocks.u_gate_div4_idle.u_icg.GCLK;
`endif

  // REPORTING
  int error_count = 0;
  int stalls = 0;
  int stalls_in_point = 0;
  logic reference_stalled = 1'b0;
  logic recovering = 1'b0;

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
  longint last_active = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge idle_core) last_active = core_edges;
  always @(posedge idle_div2) last_active = core_edges;
  always @(posedge idle_div4) last_active = core_edges;

  function automatic longint cycles_for_ns(input real ns);
    longint cycles;
    cycles = longint'(ns * 1000.0) / period_ps;
    if (cycles * period_ps < longint'(ns * 1000.0)) cycles = cycles + 1;
    return cycles;
  endfunction

  task automatic wait_core(input longint cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // SHADOW WATCH
  // For the diagnosis only, nothing is judged from it: a dump into the
  // correlator's shadow while the banks have not taken the one before.
  int overwrites_in_point = 0;

`ifndef NETLIST
  always @(posedge clk_core) begin
    if (dut.u_correlator.dump_s5[0] && dut.u_correlator.shadow_valid && !dut.u_correlator.done_s3) begin
      overwrites_in_point = overwrites_in_point + 1;
    end
  end
`endif

  // SAMPLE STREAM
  // Paced at 122.88 Msps in time. A beat offered while the port is closed by
  // a reset is lost, as the DFE cannot wait, and is counted.
  logic smp_run = 1'b0;
  longint dfe_phase = 0;
  longint samples_taken = 0;
  longint samples_refused = 0;
  logic [31:0] noise = 32'h1234_5678;

  always @(posedge clk_div2) begin : sample_driver
    logic due;
    if (smp_tvalid && smp_tready) samples_taken = samples_taken + 1;
    if (smp_tvalid && !smp_tready) samples_refused = samples_refused + 1;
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
  localparam int REP_QUEUE = 16;
  logic [15:0] rep_queue [REP_QUEUE];
  int rep_content [REP_QUEUE];
  logic [31:0] rep_pattern = 32'h1;
  int rep_queued = 0;
  int rep_sent = 0;
  logic rep_active = 1'b0;
  int rep_beat = 0;

  task automatic queue_replica(input logic [15:0] symbol, input int content);
    if (rep_queued - rep_sent >= REP_QUEUE) begin
      error("replica queue full");
      return;
    end
    rep_queue[rep_queued % REP_QUEUE] = symbol;
    rep_content[rep_queued % REP_QUEUE] = content;
    rep_queued = rep_queued + 1;
  endtask

  function automatic logic replica_idle();
    return !rep_active && rep_sent == rep_queued;
  endfunction

  // A replica beyond the stop waits at the port until a newer symbol frees
  // a buffer, so the driver counts as quiet while the port holds it back.
  function automatic logic replica_quiet();
    return replica_idle() || (rep_tvalid && !rep_tready);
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
          rep_pattern = 32'h2545_F491 ^ (32'(rep_content[rep_sent % REP_QUEUE] + 1) * 32'h9E37_79B9) ^ seed;
        end else begin
          rep_pattern = {rep_pattern[30:0], rep_pattern[31] ^ rep_pattern[21] ^ rep_pattern[1] ^ rep_pattern[0]};
          rep_tdata <= rep_pattern;
        end
      end else begin
        rep_tvalid <= 1'b0;
        rep_tlast <= 1'b0;
      end
    end
  end

  // CONFIGURATION STREAM
  localparam int CFG_QUEUE = 64;
  logic [64:0] cfg_queue [CFG_QUEUE];
  int cfg_queued = 0;
  int cfg_sent = 0;
  longint stop_edge = -1;
  longint run_edge = -1;

  task automatic queue_beat(input logic last, input logic [63:0] data);
    while (cfg_queued - cfg_sent >= CFG_QUEUE) @(negedge clk_core);
    cfg_queue[cfg_queued % CFG_QUEUE] = {last, data};
    cfg_queued = cfg_queued + 1;
  endtask

  always @(posedge clk_div4) begin : configuration_driver
    logic [64:0] beat;
    if (cfg_tvalid && cfg_tready) begin
      if (cfg_tdata[63:56] == TYPE_CONTROL && cfg_tlast) begin
        if (cfg_tdata[0]) begin
          run_edge = core_edges;
        end else begin
          stop_edge = core_edges;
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

  // The window starts half a sample after the integer delay, so the small
  // corrections of a loop update never move its first sample.
  task automatic send_segments(input int slot, input int delay);
    logic [255:0] delay_entry;
    delay_entry = '0;
    delay_entry[47:0] = 48'((longint'(delay) << 28) + (longint'(1) << 27));
    queue_beat(1'b0, {TYPE_SEGMENTS, 5'd0, 3'(slot), 48'd0});
    for (int b = 0; b < 4; b++) queue_beat(1'b0, delay_entry[64 * b +: 64]);
    for (int b = 0; b < 4; b++) queue_beat(b == 3, 64'd0);
  endtask

  // Shifts of zero keep every loop correction far below a sample.
  task automatic send_gains(input int slot, input logic [7:0] start_number);
    queue_beat(1'b0, {TYPE_GAINS, 5'd0, 3'(slot), 48'd0});
    queue_beat(1'b0, {23'd0, 1'(loop_on), 32'd0, start_number});
    for (int b = 1; b < 4; b++) queue_beat(b == 3, 64'd0);
  endtask

  task automatic send_schedule(input longint first_abs, input logic [15:0] first_symbol, input int length,
                               input int period, input logic [7:0] mask);
    queue_beat(1'b0, {TYPE_SCHEDULE, 56'd0});
    queue_beat(1'b0, {16'd0, 48'(first_abs)});
    queue_beat(1'b1, {16'd0, 8'd1, 8'(period), 4'd0, 4'(length), mask, first_symbol});
  endtask

  // BACK-PRESSURE
  // The pattern restarts with every point, so a reset point sees the same
  // res_tready as the reference run of its stop up to the reset.
  int stall_count = 0;
  logic clean_run = 1'b0;
  logic [31:0] stall_state = 32'h1;
  logic ready_history [$];                   // res_tready of each div4 cycle of the point

  always @(posedge clk_div4) begin : stall_driver
    logic ready;
    stall_count = stall_count + 1;
    stall_state = {stall_state[30:0], stall_state[31] ^ stall_state[21] ^ stall_state[1] ^ stall_state[0]};
    if (clean_run || (stall_until >= 0 && stall_count > stall_until)) begin
      ready = 1'b1;
    end else if (stall == "random") begin
      ready = (stall_state % 100) >= stall_percent;
    end else if (stall == "period") begin
      ready = (stall_count % stall_period) >= stall_low;
    end else begin
      ready = 1'b1;
    end
    res_tready <= ready;
    ready_history.push_back(ready);
  end

  // RESULT STREAM
  typedef struct {
    int kind;
    int point;
    logic [2:0] slot;
    logic [7:0] flags;
    logic [15:0] symbol;
    logic [15:0] wait_cycles;
    logic [31:0] first_stamp;
    logic [31:0] last_stamp;
    longint shown;                           // core edge at which the header was first presented
    longint ahead;                           // same for the beat ahead of it, -1 when the stream was free
    longint taken;                           // header transfer
    longint closed;                          // tlast transfer, -1 while open
    int beat_base;                           // first beat in beat_log
    int beat_count;
  } report_t;

  logic [63:0] beat_log [$];
  logic in_result = 1'b0;

  report_t reports [$];
  int report_kind = KIND_REFERENCE;
  int point_number = 0;
  int position = 0;
  logic beat_shown = 1'b0;
  longint beat_first = 0;
  longint previous_first = -1;
  longint previous_transfer = -1;
  int closes = 0;
  int repeats = 0;
  int repeat_lines = 0;
  int repeats_in_point = 0;
  bit reported [logic [18:0]];
  string point_label = "";

  always @(posedge clk_div4) begin : result_monitor
    report_t entry;
    if (!res_tvalid) begin
      beat_shown = 1'b0;
    end else if (!beat_shown) begin
      beat_shown = 1'b1;
      beat_first = core_edges;
    end
    if (res_tvalid && res_tready) begin
      if (position == 0 && res_tdata[63:56] == TYPE_RESULT) begin
        entry.kind = report_kind;
        entry.point = point_number;
        entry.slot = res_tdata[50:48];
        entry.flags = res_tdata[47:40];
        entry.symbol = res_tdata[31:16];
        entry.wait_cycles = res_tdata[15:0];
        entry.first_stamp = 0;
        entry.last_stamp = 0;
        entry.shown = beat_first;
        entry.ahead = (previous_transfer >= 0 && beat_first - previous_transfer <= 4) ? previous_first : -1;
        entry.taken = core_edges;
        entry.closed = -1;
        entry.beat_base = beat_log.size();
        entry.beat_count = 0;
        if (trace) begin
          $display("trace: t=%0.1f ns kind %0d slot %0d symbol %0d flags %02h shown %0d taken %0d",
                   $realtime, report_kind, entry.slot, entry.symbol, entry.flags, entry.shown, entry.taken);
        end
        if (reported.exists({entry.slot, entry.symbol})) begin
          repeats = repeats + 1;
          repeats_in_point = repeats_in_point + 1;
          if (repeat_lines < MAX_FAIL_LINES) begin
            $display("probe: REPEAT t=%0.1f ns %s slot %0d symbol %0d flags %02h reported again",
                     $realtime, point_label, entry.slot, entry.symbol, entry.flags);
          end
          repeat_lines = repeat_lines + 1;
        end
        reported[{entry.slot, entry.symbol}] = 1'b1;
        reports.push_back(entry);
      end else if (position == 0 && res_tdata[63:56] == TYPE_CLOSE) begin
        closes = closes + 1;
      end else if (position == 1 && reports.size() > 0) begin
        reports[$].first_stamp = res_tdata[63:32];
        reports[$].last_stamp = res_tdata[31:0];
      end

      // Every beat of a result packet is kept for the comparison.
      if (position == 0) in_result = res_tdata[63:56] == TYPE_RESULT;
      if (in_result && reports.size() > 0) begin
        beat_log.push_back(res_tdata);
        reports[$].beat_count = reports[$].beat_count + 1;
      end
      if (res_tlast) in_result = 1'b0;
      if (res_tlast && reports.size() > 0 && reports[$].closed < 0) reports[$].closed = core_edges;
      previous_first = beat_first;
      previous_transfer = core_edges;
      beat_shown = 1'b0;
      position = res_tlast ? 0 : position + 1;
    end
  end

  // IDLE BLOCK
  // The quiet time counts from the call at the earliest, since the idle
  // branches wake a few cycles after a CONTROL packet.
  task automatic wait_idle();
    longint limit;
    longint entry;
    entry = core_edges;
    limit = core_edges + POINT_LIMIT_CYCLES;
    forever begin
      @(negedge clk_core);
      if (core_edges - (last_active > entry ? last_active : entry) > QUIET_CYCLES && !res_tvalid
          && cfg_sent == cfg_queued && replica_quiet()) break;
      if (core_edges > limit) begin
        record_stall("block not idle");
        break;
      end
    end
  endtask

  // STAMPS
  // Stamps count core cycles from the core's logic release, the third core
  // edge after rst_core_n rises.
  longint stamp_base = 0;
  longint point_stamp_base = 0;

  // RESETS
  // The flag registers on the first div4 edge of a div4 logic reset and on
  // the second div4 edge after a core or div2 logic reset begins. Logic
  // resets begin on the seventh core edge, the fifth div2 edge or the fifth
  // div4 edge after the pin falls (two synchronizer edges, the hold, the
  // close count).
  longint registration_edge = -1;
  longint rise_edge = -1;

  task automatic find_registration(input int domain);
    case (domain)
      DOMAIN_CORE: begin
        repeat (7) @(posedge clk_core);
        @(negedge clk_core);
        repeat (2) @(posedge clk_div4);
      end
      DOMAIN_DIV2: begin
        repeat (5) @(posedge clk_div2);
        @(negedge clk_core);
        repeat (2) @(posedge clk_div4);
      end
      default: begin
        repeat (6) @(posedge clk_div4);
      end
    endcase
    registration_edge = core_edges;
  endtask

  task automatic pulse_reset(input int domain, output longint fall_edge);
    longint low_cycles;
    fall_edge = core_edges;
    registration_edge = -1;
    low_cycles = cycles_for_ns(minimum_ns[domain]);
    fork
      find_registration(domain);
    join_none
    case (domain)
      DOMAIN_CORE: rst_core_n = 1'b0;
      DOMAIN_DIV2: rst_div2_n = 1'b0;
      default: rst_div4_n = 1'b0;
    endcase
    wait_core(low_cycles);
    case (domain)
      DOMAIN_CORE: rst_core_n = 1'b1;
      DOMAIN_DIV2: rst_div2_n = 1'b1;
      default: rst_div4_n = 1'b1;
    endcase
    rise_edge = core_edges;
    if (domain == DOMAIN_CORE) stamp_base = core_edges + 3;
    while (registration_edge < 0) @(negedge clk_core);
    wait_core(32);
  endtask

  // REFERENCE OF A STOP
  // A run of the same stop without a reset. The block is deterministic and
  // every point starts from the same state at the same phase of the clocks,
  // the DFE and the back-pressure, so up to a reset a reset point goes as its
  // reference. Times are core edges from the point's start.
  typedef struct {
    logic [2:0] slot;
    int symbol;                              // from the point's first symbol
    longint staged;                          // in the sequencer by then at the latest
    longint first;
    longint last;
    longint shown;
    longint taken;
    longint closed;
    logic differs;                           // the reference run differs from the clean run here
  } held_t;

  held_t held [$];
  longint reference_tail = 0;
  longint reference_end = 0;
  longint focus_begin = 0;                   // div4 cycles after the stop
  longint focus_end = 0;

  // POINT
  logic [15:0] next_symbol = 16'd16;
  logic [7:0] start_number = 8'd1;
  int slots = 0;
  int delay_min = 0;
  int delay_max = 0;
  int delay_of [8];
  int witness_slot = 0;
  longint point_start = 0;
  longint clear_edge = -1;                   // CONTROL clear of a restart, -1 without one
  int first_report = 0;

  // FABRIC DUTY
  // The fabric must take each packet within its share of the gap after a
  // report period, G / n div4 cycles from the cycle its first beat is
  // offered, with G = P - M + 1 symbol periods. A run leaves the duty where
  // a packet took longer with res_tready low in between. The ready cycles
  // of a window alone do not decide it, because the report offers a lane
  // beat only every second div4 cycle. After a run has left the duty, the
  // recovery counts from the end of the back-pressure, the last div4 cycle
  // with res_tready low, since a stream that only just keeps its duty
  // afterwards need not clear the backlog.
  int share_cycles = 0;

  function automatic int share_of_period();
    real symbol_div4;
    symbol_div4 = SYMBOL_NS / (4.0 * real'(period_ps) / 1000.0);
    return int'($floor(real'(occasion_period - symbols + 1) * symbol_div4 / real'(slots)));
  endfunction

  function automatic logic ready_low_between(input longint first_edge, input longint last_edge);
    for (longint cycle = (first_edge - point_start) / 4; cycle <= (last_edge - point_start) / 4; cycle++) begin
      if (cycle >= 0 && cycle < ready_history.size() && !ready_history[cycle]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Core edges from the point's start at which the back-pressure ended, or
  // -1 when the run kept its duty.
  function automatic longint duty_return();
    int last_low;
    logic beyond;
    last_low = -1;
    foreach (ready_history[index]) begin
      if (!ready_history[index]) last_low = index;
    end
    beyond = 1'b0;
    foreach (reports[index]) begin
      if (reports[index].closed >= 0 && reports[index].closed - reports[index].shown > 4 * longint'(share_cycles)
          && ready_low_between(reports[index].shown, reports[index].closed)) beyond = 1'b1;
    end
    return beyond ? 4 * longint'(last_low + 1) : -1;
  endfunction

  // Every point begins at a div4 edge just after a sample beat that closes a
  // ring word, with the DFE, the back-pressure and the flags restarted.
  task automatic start_point(input int kind, input int stop, input int domain, input int offset, input int phase);
    longint last_taken;
    wait_idle();
    restart_block();
    last_taken = samples_taken;
    while (samples_taken == last_taken || samples_taken % 4 != 0) @(negedge clk_core);
    @(posedge clk_div4);
    @(negedge clk_core);
    dfe_phase = 0;

    // Every window lies after the point's first sample, and the samples and
    // replicas restart with the point, so every run of a stop correlates the
    // same data as its clean run.
    noise = 32'h1234_5678 ^ seed;
    stall_count = 0;
    stall_state = 32'h1 ^ seed;
    ready_history.delete();
    point_start = core_edges;
    point_stamp_base = stamp_base;
    clear_edge = -1;
    point_number = point_number + 1;
    report_kind = kind;
    repeats_in_point = 0;
    overwrites_in_point = 0;
    reports.delete();
    beat_log.delete();
    first_report = 0;
    clean_run = kind == KIND_CLEAN;
    if (kind == KIND_REFERENCE) begin
      point_label = $sformatf("setting %s stop %0d reference", setting, stop);
    end else if (kind == KIND_CLEAN) begin
      point_label = $sformatf("setting %s stop %0d clean", setting, stop);
    end else if (kind == KIND_RESTART) begin
      point_label = $sformatf("setting %s fresh", setting);
    end else begin
      point_label = $sformatf("setting %s stop %0d %s reset %0d phase %0d", setting, stop, domain_names[domain],
                              offset, phase);
    end
    if (trace) $display("trace: t=%0.1f ns %s", $realtime, point_label);
  endtask

  // A schedule of one symbol without a replica. Every active slot is skipped
  // for want of the replica and reported, so each header shows the sticky
  // flags as they stand and the slot's own flags of a dropped report, and
  // older replica buffers are released.
  task automatic send_witness();
    longint first_abs;
    report_kind = KIND_WITNESS;
    first_abs = samples_taken - longint'(PREFIX + WINDOW_READY + delay_of[witness_slot]) - 64;
    send_schedule(first_abs, next_symbol, 1, 1, sat_mask);
    send_control(1'b0, 1'b1);
    send_control(1'b0, 1'b0);
    wait_configuration();
    wait_witness(next_symbol);
    next_symbol = next_symbol + 16'd1;
    wait_idle();
  endtask

  task automatic wait_witness(input logic [15:0] symbol);
    longint limit;
    logic seen;
    int count;
    limit = core_edges + POINT_LIMIT_CYCLES;
    seen = 1'b0;
    while (!seen) begin
      @(negedge clk_core);
      count = 0;
      foreach (reports[index]) begin
        if (reports[index].kind == KIND_WITNESS && reports[index].symbol == symbol && reports[index].closed >= 0) begin
          count = count + 1;
        end
      end
      if (count >= slots) seen = 1'b1;
      if (core_edges > limit) begin
        record_stall($sformatf("no witness report for symbol %0d", symbol));
        seen = 1'b1;
      end
    end
  endtask

  // One occasion schedule, a stop taken stop samples after the first window
  // is due (-1: right after the run), and a reset of one domain offset div4
  // cycles and phase core cycles after the stop (offset -1: none).
  task automatic run_schedule(input int stop, input int domain, input int offset, input int phase,
                              output logic [15:0] first_symbol, output longint fall_edge);
    longint first_abs;
    longint base;
    // Symbol numbers are never reused, so a report that comes twice is seen.
    if (next_symbol > 16'hF000) begin
      next_symbol = 16'd16;
      reported.delete();
    end
    first_symbol = next_symbol;
    next_symbol = next_symbol + 16'(occasion_period * (occasions_fed(stop) + 2) + 2);
    start_number = start_number + 8'd1;
    base = samples_taken;
    first_abs = base + longint'(lead - PREFIX - WINDOW_READY - delay_min);
    fall_edge = -1;

    for (int slot = 0; slot < 8; slot++) begin
      if (sat_mask[slot]) send_gains(slot, start_number);
    end
    send_control(1'b1, 1'b0);
    send_schedule(first_abs, first_symbol, symbols, occasion_period, sat_mask);
    fork
      feed_replicas(base, first_symbol, stop);
    join_none
    wait_configuration();
    send_control(1'b0, 1'b1);
    wait_configuration();
    if (stop >= 0) begin
      while (samples_taken < base + lead + stop) @(negedge clk_core);
    end
    send_control(1'b0, 1'b0);
    wait_configuration();
    while (stop_edge < run_edge) @(negedge clk_core);

    if (offset >= 0) begin
      while (core_edges < stop_edge + 4 * offset) @(posedge clk_div4);
      wait_core(phase + 1);
      pulse_reset(domain, fall_edge);
      if (restart != 0 && domain == DOMAIN_DIV4) return;
    end
    wait_idle();
  endtask

  function automatic int occasions_fed(input int stop);
    return ((stop < 0 ? 0 : stop) + SYMBOL_SAMPLES) / (occasion_period * SYMBOL_SAMPLES) + 1;
  endfunction

  task automatic feed_replicas(input longint base, input logic [15:0] first_symbol, input int stop);
    for (int occasion = 0; occasion < occasions_fed(stop); occasion++) begin
      for (int m = 0; m < symbols; m++) begin
        int place;
        place = occasion * occasion_period + m;
        while (samples_taken + 300 < base + lead + longint'(place - 1) * SYMBOL_SAMPLES) @(negedge clk_core);
        queue_replica(first_symbol + 16'(place), place);
      end
    end
  endtask

  function automatic longint stamp_time(input logic [31:0] stamp);
    return point_stamp_base + longint'(stamp) - point_start;
  endfunction

  task automatic run_reference(input int stop);
    logic [15:0] first_symbol;
    longint fall_edge;
    longint stop_time;
    longint last_sample;
    longint first_header;
    start_point(KIND_REFERENCE, stop, 0, -1, 0);
    stalls_in_point = 0;
    run_schedule(stop, 0, -1, 0, first_symbol, fall_edge);
    reference_stalled = stalls_in_point != 0;
    stop_time = stop_edge - point_start;
    reference_end = last_active - point_start;
    reference_tail = (reference_end - stop_time) / 4;
    held.delete();
    for (int index = first_report; index < reports.size(); index++) begin
      held_t entry;
      entry.slot = reports[index].slot;
      entry.symbol = int'(reports[index].symbol - first_symbol);
      entry.first = stamp_time(reports[index].first_stamp);
      entry.last = stamp_time(reports[index].last_stamp);
      entry.staged = entry.first - longint'(reports[index].wait_cycles);
      entry.shown = reports[index].shown - point_start;
      entry.taken = reports[index].taken - point_start;
      entry.closed = reports[index].closed - point_start;
      entry.differs = 1'b0;
      held.push_back(entry);
      $display("probe: held stop %0d slot %0d symbol %0d staged %0d first %0d last %0d shown %0d taken %0d closed %0d stop_at %0d",
               stop, entry.slot, entry.symbol, entry.staged, entry.first, entry.last, entry.shown, entry.taken,
               entry.closed, stop_time);
    end
    send_witness();
    if (held.size() == 0) error($sformatf("%s: no report", point_label));

    // The finer sweep runs from the occasion's last sample to its first
    // header: the transfer, the loops and the report's first token.
    last_sample = 0;
    first_header = 1 << 30;
    foreach (held[index]) begin
      if (held[index].last > last_sample) last_sample = held[index].last;
    end
    foreach (held[index]) begin
      if (held[index].shown > last_sample && held[index].shown < first_header) first_header = held[index].shown;
    end
    if (first_header < last_sample) first_header = last_sample;
    focus_begin = (last_sample - stop_time) / 4 - 8;
    focus_end = (first_header - stop_time) / 4 + 8;
    if (focus_begin < 0) focus_begin = 0;
    for (int index = first_report; index < reports.size(); index++) begin
      if (reports[index].flags & FLAG_RESET) begin
        error($sformatf("%s: report of slot %0d carries the reset flag with no reset", point_label,
                        reports[index].slot));
      end
    end
    judge_sums(-1, 0, first_symbol);
    $display("probe: stop %0d tail %0d div4 cycles, reports %0d, focus %0d to %0d", stop, reference_tail, held.size(),
             focus_begin, focus_end);
  endtask

  // CLEAN RUN OF A STOP
  // The same schedule, samples and replicas with res_tready held high and no
  // reset. Its reports are what every later run of the stop must deliver.
  // A report that the reference run already delivered changed is not judged
  // again at the reset points.
  typedef struct {
    logic [2:0] slot;
    int symbol;
    logic [7:0] flags;
    int beat_base;
    int beat_count;
    logic [15:0] wait_cycles;
    longint first;                           // stamps from the point's start
    longint last;
  } clean_t;

  clean_t clean [$];
  logic [63:0] clean_log [$];

  task automatic run_clean(input int stop);
    logic [15:0] first_symbol;
    longint fall_edge;
    start_point(KIND_CLEAN, stop, 0, -1, 0);
    stalls_in_point = 0;
    run_schedule(stop, 0, -1, 0, first_symbol, fall_edge);
    clean.delete();
    clean_log.delete();
    for (int index = first_report; index < reports.size(); index++) begin
      clean_t entry;
      if (reports[index].kind != KIND_CLEAN) continue;
      entry.slot = reports[index].slot;
      entry.symbol = int'(reports[index].symbol - first_symbol);
      entry.flags = reports[index].flags;
      entry.wait_cycles = reports[index].wait_cycles;
      entry.beat_base = clean_log.size();
      entry.beat_count = reports[index].beat_count;
      entry.first = stamp_time(reports[index].first_stamp);
      entry.last = stamp_time(reports[index].last_stamp);
      for (int beat = 0; beat < entry.beat_count; beat++) begin
        clean_log.push_back(beat_log[reports[index].beat_base + beat]);
      end
      clean.push_back(entry);
      if (entry.flags != 0) begin
        $display("probe: clean stop %0d slot %0d symbol %0d flags %02h", stop, entry.slot, entry.symbol, entry.flags);
      end
    end
    send_witness();
    if (clean.size() == 0 || stalls_in_point != 0) error($sformatf("%s: no clean reports", point_label));
    $display("probe: clean stop %0d reports %0d", stop, clean.size());
  endtask

  // JUDGEMENT OF THE SUMS
  // Within the fabric's duty every report of the clean run must leave once,
  // equal to it in every beat, stamps, wait count and flags included. After
  // a run has left the duty, a period is held to that only when it ends two
  // report periods or more after the back-pressure ended. Beyond the duty a report may be
  // dropped when the slot's next packet carries the dropped flag, its stamps
  // or wait count may be of a later symbol when it carries the overrun flag
  // itself, and its sums may be overtaken when the slot's next packet carries
  // the overrun flag. After a reset only the sums of periods whose last
  // transfer into the banks had ended before the pin fell are compared, with
  // the reset and time-base-lost flags free, and after a div4 reset neither
  // the loop state nor a cut packet. A reset point is judged as beyond the
  // duty, because the skip records of a core reset bring the next period's
  // tokens faster than the duty assumes (specification, section Resets).
  localparam logic [63:0] HEADER_MASK = 64'hFFFF_00FF_0000_0000;

  int sums_lines = 0;
  longint return_edge = -1;                  // core edges from the point's start, -1 within the duty throughout
  int restart_judged = 0;
  int restart_differ = 0;
  int reset_drops = 0;                       // pending at a core or div2 reset, flagged in the slot's next packet

  function automatic int find_report(input logic [2:0] slot, input int symbol, input logic [15:0] first_symbol);
    for (int index = first_report; index < reports.size(); index++) begin
      if (reports[index].kind != KIND_WITNESS && reports[index].slot == slot
          && int'(reports[index].symbol - first_symbol) == symbol) return index;
    end
    return -1;
  endfunction

  // The slot's next packet after a period, the witness included.
  function automatic int next_report(input logic [2:0] slot, input int symbol, input logic [15:0] first_symbol);
    int best;
    best = -1;
    for (int index = first_report; index < reports.size(); index++) begin
      if (reports[index].slot != slot || int'(reports[index].symbol - first_symbol) <= symbol) continue;
      if (best < 0 || int'(reports[index].symbol - first_symbol) < int'(reports[best].symbol - first_symbol)) begin
        best = index;
      end
    end
    return best;
  endfunction

  // A clean report of the slot that did not leave between the slot's packet
  // before this period and this one.
  function automatic logic dropped_before(input logic [2:0] slot, input int symbol, input logic [15:0] first_symbol);
    int previous;
    previous = -1;
    for (int index = first_report; index < reports.size(); index++) begin
      int relative;
      relative = int'(reports[index].symbol - first_symbol);
      if (reports[index].slot == slot && relative < symbol && relative > previous) previous = relative;
    end
    foreach (clean[key]) begin
      if (clean[key].slot == slot && clean[key].symbol > previous && clean[key].symbol < symbol
          && find_report(slot, clean[key].symbol, first_symbol) < 0) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int find_held(input logic [2:0] slot, input int symbol);
    foreach (held[index]) begin
      if (held[index].slot == slot && held[index].symbol == symbol) return index;
    end
    return -1;
  endfunction

  function automatic logic within_duty(input int symbol);
    longint period_end;
    real bound;
    if (return_edge < 0) return 1'b1;
    period_end = 0;
    foreach (clean[key]) begin
      if (clean[key].symbol == symbol && clean[key].last > period_end) period_end = clean[key].last;
    end
    bound = real'(return_edge) + 2.0 * real'(REPORT_OCCASIONS * occasion_period) * SYMBOL_NS * 1000.0 / real'(period_ps);
    return real'(period_end) >= bound;
  endfunction

  function automatic string next_text(input int next);
    return next < 0 ? "next report none" : $sformatf("next report flags %02h", reports[next].flags);
  endfunction

  task automatic sums_line(input string what, input int index, input string after, input string detail);
    if (sums_lines < MAX_FAIL_LINES) begin
      $display("probe: SUMS %s %s slot %0d symbol %0d flags %02h taken %0d: %s%s%s", point_label, what,
               reports[index].slot, reports[index].symbol, reports[index].flags, reports[index].taken - point_start,
               detail, after == "" ? "" : ", ", after);
    end
    sums_lines = sums_lines + 1;
  endtask

  task automatic compare_beats(input int index, input int key, input logic skip_state, output int first_bad,
                               output logic stamps_differ, output logic wait_differs);
    logic [63:0] got;
    logic [63:0] want;
    first_bad = -1;
    if (reports[index].beat_count != clean[key].beat_count) begin
      first_bad = reports[index].beat_count < clean[key].beat_count ? reports[index].beat_count : clean[key].beat_count;
    end
    for (int beat = 0; beat < clean[key].beat_count && beat < reports[index].beat_count; beat++) begin
      got = beat_log[reports[index].beat_base + beat];
      want = clean_log[clean[key].beat_base + beat];
      if (beat == 0) begin
        got = got & HEADER_MASK;
        want = want & HEADER_MASK;
      end
      if (beat == 1 || (beat == 2 && skip_state)) continue;
      if (got != want && (first_bad < 0 || beat < first_bad)) first_bad = beat;
    end
    stamps_differ = stamp_time(reports[index].first_stamp) != clean[key].first
                    || stamp_time(reports[index].last_stamp) != clean[key].last;
    wait_differs = reports[index].wait_cycles != clean[key].wait_cycles;
  endtask

  function automatic string difference_text(input int index, input int key, input int first_bad,
                                            input logic stamps_differ, input logic wait_differs);
    if (first_bad >= clean[key].beat_count || first_bad >= reports[index].beat_count) begin
      return $sformatf("%0d beats, clean %0d", reports[index].beat_count, clean[key].beat_count);
    end
    if (first_bad >= 0) begin
      return $sformatf("beat %0d %016h, clean %016h", first_bad, beat_log[reports[index].beat_base + first_bad],
                       clean_log[clean[key].beat_base + first_bad]);
    end
    if (stamps_differ) begin
      return $sformatf("stamps %0d %0d, clean %0d %0d", stamp_time(reports[index].first_stamp),
                       stamp_time(reports[index].last_stamp), clean[key].first, clean[key].last);
    end
    if (wait_differs) return $sformatf("wait %0d, clean %0d", reports[index].wait_cycles, clean[key].wait_cycles);
    return $sformatf("flags, clean %02h", clean[key].flags);
  endfunction

  task automatic judge_sums(input int domain, input longint fall, input logic [15:0] first_symbol);
    int judged;
    int strict;
    int equal;
    int excused;
    int differ;
    int dropped;
    int lost;
    int spurious;
    int extra;
    int around;
    int cut;
    logic [7:0] free_flags;
    judged = 0;
    strict = 0;
    equal = 0;
    excused = 0;
    differ = 0;
    dropped = domain < 0 ? 0 : reset_drops;
    lost = 0;
    spurious = 0;
    extra = 0;
    around = 0;
    cut = 0;
    return_edge = duty_return();
    free_flags = domain < 0 ? 8'h00 : (FLAG_TIMEBASE | FLAG_RESET);

    foreach (clean[key]) begin
      int index;
      int next;
      int reference;
      int first_bad;
      logic stamps_differ;
      logic wait_differs;
      logic in_duty;
      logic ok;
      logic [7:0] changed;
      in_duty = domain < 0 && within_duty(clean[key].symbol);
      index = find_report(clean[key].slot, clean[key].symbol, first_symbol);
      next = next_report(clean[key].slot, clean[key].symbol, first_symbol);
      reference = find_held(clean[key].slot, clean[key].symbol);

      // A missing report is judged in the run without reset only, since the
      // reset points judge their own losses against that run.
      if (index < 0) begin
        if (domain < 0) begin
          if (!in_duty && next >= 0 && (reports[next].flags & FLAG_DROPPED) != 0) begin
            dropped = dropped + 1;
          end else begin
            lost = lost + 1;
            if (sums_lines < MAX_FAIL_LINES) begin
              $display("probe: SUMS %s lost slot %0d symbol %0d%s: %s", point_label, clean[key].slot,
                       clean[key].symbol + first_symbol, in_duty ? " within the duty" : "", next_text(next));
            end
            sums_lines = sums_lines + 1;
          end
        end
        continue;
      end
      if (domain >= 0) begin
        if (reference < 0) continue;
        if (held[reference].differs) continue;
        if (fall <= held[reference].last + DRAIN_CYCLES + MARGIN) continue;

        // A packet whose header was built before the flag and that was still
        // open at the fall left around the reset. Its sums are trusted only
        // with the next report's flag, which the reset judgement checks.
        if (reports[index].shown - 4 < registration_edge + 4
            && (reports[index].closed < 0 || reports[index].closed >= fall + point_start - MARGIN)) begin
          around = around + 1;
          continue;
        end
      end
      if (domain == DOMAIN_DIV4 && reports[index].beat_count != clean[key].beat_count) begin
        cut = cut + 1;
        continue;
      end

      judged = judged + 1;
      if (in_duty) strict = strict + 1;
      compare_beats(index, key, domain == DOMAIN_DIV4, first_bad, stamps_differ, wait_differs);

      // Stamps and wait count are judged in the runs without reset.
      if (domain >= 0) begin
        stamps_differ = 1'b0;
        wait_differs = 1'b0;
      end
      changed = (reports[index].flags ^ clean[key].flags) & ~free_flags;
      if (in_duty) begin
        ok = first_bad < 0 && !stamps_differ && !wait_differs && changed == 0;
      end else begin
        ok = (changed & ~(FLAG_OVERRUN | FLAG_DROPPED)) == 0;
        if ((stamps_differ || wait_differs) && (reports[index].flags & FLAG_OVERRUN) == 0) ok = 1'b0;
        if (first_bad >= 0 && !(next >= 0 && (reports[next].flags & FLAG_OVERRUN) != 0)) ok = 1'b0;
      end
      if (ok && first_bad < 0 && !stamps_differ && !wait_differs && changed == 0) begin
        equal = equal + 1;
      end else if (ok) begin
        excused = excused + 1;
        if (domain < 0 && reference >= 0) held[reference].differs = 1'b1;
      end else begin
        differ = differ + 1;
        if (domain < 0 && reference >= 0) held[reference].differs = 1'b1;
        sums_line(in_duty ? "differs within the duty" : "differs", index, next_text(next),
                  difference_text(index, key, first_bad, stamps_differ, wait_differs));
      end
    end

    if (domain < 0) begin
      for (int index = first_report; index < reports.size(); index++) begin
        logic known;
        logic dropped_flag;
        known = 1'b0;
        dropped_flag = 1'b0;
        foreach (clean[key]) begin
          if (clean[key].slot == reports[index].slot && clean[key].symbol == int'(reports[index].symbol - first_symbol)) begin
            known = 1'b1;
            dropped_flag = (clean[key].flags & FLAG_DROPPED) != 0;
          end
        end

        // Reports of the run that the clean run does not have.
        if (!known && reports[index].kind != KIND_WITNESS) begin
          extra = extra + 1;
          sums_line("extra", index, "", "not in the clean run");
        end

        // A dropped flag needs a report of the slot that did not leave.
        if ((reports[index].flags & FLAG_DROPPED) != 0 && !dropped_flag
            && !dropped_before(reports[index].slot, int'(reports[index].symbol - first_symbol), first_symbol)) begin
          spurious = spurious + 1;
          sums_line("flags a drop", index, "", "no report of the slot was dropped before it");
        end
      end
    end
    $display("probe: sums %s domain %s return %0d judged %0d strict %0d equal %0d excused %0d differ %0d dropped %0d lost %0d spurious %0d extra %0d around %0d cut %0d restart %0d restart_differ %0d stalls %0d overwrites %0d",
             point_label, domain < 0 ? "none" : domain_names[domain], return_edge, judged, strict, equal, excused,
             differ, dropped, lost, spurious, extra, around, cut, restart_judged, restart_differ, stalls_in_point,
             overwrites_in_point);
  endtask

  // RESTART AFTER A DIV4 RESET
  // The interface's sequence: one symbol period after the reset, CONTROL
  // clear, GAINS with new start numbers, SCHEDULE, run. The stream keeps the
  // setting's back-pressure up to the run and is free after it. The new
  // schedule starts one symbol before its first replica, as the interface
  // asks, because a replica sent beyond the stop may still hold a buffer.
  // Its samples and replicas restart with it, so its reports must equal
  // those of a block started fresh on the same schedule.
  clean_t fresh [$];
  logic [63:0] fresh_log [$];
  logic fresh_done = 1'b0;

  task automatic feed_restart_replicas(input longint base, input logic [15:0] first_symbol);
    for (int place = 1; place * SYMBOL_SAMPLES <= restart_stop + SYMBOL_SAMPLES; place++) begin
      while (samples_taken + 300 < base + lead + longint'(place - 1) * SYMBOL_SAMPLES) @(negedge clk_core);
      queue_replica(first_symbol + 16'(place), 100 + place);
    end
  endtask

  task automatic run_restart(output logic [15:0] first_symbol, output longint origin, output int first_index);
    longint base;
    longint first_abs;
    longint last_taken;
    last_taken = samples_taken;
    while (samples_taken == last_taken || samples_taken % 4 != 0) @(negedge clk_core);
    @(posedge clk_div4);
    @(negedge clk_core);
    dfe_phase = 0;
    noise = 32'h8765_4321 ^ seed;
    origin = core_edges;
    base = samples_taken;
    first_symbol = next_symbol;
    next_symbol = next_symbol + 16'(restart_stop / SYMBOL_SAMPLES + 4);

    clear_edge = core_edges;
    send_control(1'b1, 1'b0);
    for (int slot = 0; slot < 8; slot++) begin
      if (sat_mask[slot]) send_gains(slot, start_number + 8'd128);
    end
    first_abs = base + longint'(lead - PREFIX - WINDOW_READY - delay_min);
    send_schedule(first_abs, first_symbol, symbols, occasion_period, sat_mask);
    fork
      feed_restart_replicas(base, first_symbol);
    join_none
    wait_configuration();
    clean_run = 1'b1;
    report_kind = KIND_RESTART;
    first_index = reports.size();
    send_control(1'b0, 1'b1);
    wait_configuration();
    while (samples_taken < base + lead + restart_stop) @(negedge clk_core);
    send_control(1'b0, 1'b0);
    wait_configuration();
    wait_idle();
  endtask

  function automatic logic in_restart(input int index, input logic [15:0] first_symbol);
    int relative;
    relative = int'(reports[index].symbol - first_symbol);
    return relative >= 0 && relative < restart_stop / SYMBOL_SAMPLES + 4 && reports[index].kind == KIND_RESTART;
  endfunction

  task automatic run_fresh();
    logic [15:0] first_symbol;
    longint origin;
    int first_index;
    start_point(KIND_RESTART, -1, DOMAIN_DIV4, -1, 0);
    stalls_in_point = 0;
    run_restart(first_symbol, origin, first_index);
    fresh.delete();
    fresh_log.delete();
    for (int index = first_index; index < reports.size(); index++) begin
      clean_t entry;
      if (!in_restart(index, first_symbol)) continue;
      entry.slot = reports[index].slot;
      entry.symbol = int'(reports[index].symbol - first_symbol);
      entry.flags = reports[index].flags;
      entry.wait_cycles = reports[index].wait_cycles;
      entry.beat_base = fresh_log.size();
      entry.beat_count = reports[index].beat_count;
      entry.first = stamp_base + longint'(reports[index].first_stamp) - origin;
      entry.last = stamp_base + longint'(reports[index].last_stamp) - origin;
      for (int beat = 0; beat < entry.beat_count; beat++) begin
        fresh_log.push_back(beat_log[reports[index].beat_base + beat]);
      end
      fresh.push_back(entry);
    end
    if (fresh.size() == 0 || stalls_in_point != 0) error($sformatf("%s: no fresh reports", point_label));
    fresh_done = 1'b1;
    $display("probe: fresh reports %0d", fresh.size());
  endtask

  task automatic judge_restart(input logic [15:0] first_symbol, input longint origin, input int first_index);
    restart_judged = 0;
    restart_differ = 0;
    foreach (fresh[key]) begin
      int index;
      string detail;
      index = -1;
      for (int other = first_index; other < reports.size(); other++) begin
        if (in_restart(other, first_symbol) && reports[other].slot == fresh[key].slot
            && int'(reports[other].symbol - first_symbol) == fresh[key].symbol) index = other;
      end
      restart_judged = restart_judged + 1;
      detail = "";
      if (index < 0) begin
        detail = "missing";
      end else if (reports[index].beat_count != fresh[key].beat_count) begin
        detail = $sformatf("%0d beats, fresh %0d", reports[index].beat_count, fresh[key].beat_count);
      end else if (stamp_base + longint'(reports[index].first_stamp) - origin != fresh[key].first
                   || stamp_base + longint'(reports[index].last_stamp) - origin != fresh[key].last) begin
        detail = $sformatf("stamps %0d %0d, fresh %0d %0d", stamp_base + longint'(reports[index].first_stamp) - origin,
                           stamp_base + longint'(reports[index].last_stamp) - origin, fresh[key].first,
                           fresh[key].last);
      end else begin
        for (int beat = 0; beat < fresh[key].beat_count && detail == ""; beat++) begin
          logic [63:0] got;
          logic [63:0] want;
          got = beat_log[reports[index].beat_base + beat];
          want = fresh_log[fresh[key].beat_base + beat];
          if (beat == 0) begin
            got[31:16] = 16'd0;
            want[31:16] = 16'd0;
          end
          if (beat != 1 && got != want) detail = $sformatf("beat %0d %016h, fresh %016h", beat, got, want);
        end
      end
      if (detail != "") begin
        restart_differ = restart_differ + 1;
        if (sums_lines < MAX_FAIL_LINES) begin
          $display("probe: SUMS %s restart slot %0d symbol %0d: %s", point_label, fresh[key].slot,
                   fresh[key].symbol + first_symbol, detail);
        end
        sums_lines = sums_lines + 1;
      end
    end
    for (int index = first_index; index < reports.size(); index++) begin
      logic known;
      if (!in_restart(index, first_symbol)) continue;
      known = 1'b0;
      foreach (fresh[key]) begin
        if (fresh[key].slot == reports[index].slot && fresh[key].symbol == int'(reports[index].symbol - first_symbol)) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        restart_differ = restart_differ + 1;
        sums_line("restart extra", index, "", "not in the fresh run");
      end
    end
  endtask

  // COMBINED RESET BEFORE EACH RUN
  // A lost loop update leaves the predictor waiting into the next schedule,
  // and a combined reset is the only way out that firmware has besides a
  // div4 reset. Every run therefore starts from a combined reset, with the
  // streams dropped, the segments and gains written again and a few samples
  // taken, so every run of a stop starts from the same state.
  task automatic restart_block();
    cfg_queued = cfg_sent;
    cfg_tvalid <= 1'b0;
    cfg_tlast <= 1'b0;
    rep_queued = rep_sent;
    rep_active = 1'b0;
    rep_tvalid <= 1'b0;
    rep_tlast <= 1'b0;
    smp_run = 1'b0;
    wait_core(16);
    power_up();
    samples_taken = 0;
    smp_run = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      if (sat_mask[slot]) begin
        send_segments(slot, delay_of[slot]);
        send_gains(slot, start_number);
      end
    end
    send_control(1'b1, 1'b0);
    wait_configuration();
    while (samples_taken < 64) @(negedge clk_core);
  endtask

  // STALLED BLOCK
  // A block that does not go idle is recorded and brought back with a
  // combined reset, so the sweep goes on.

  task automatic record_stall(input string why);
    stalls = stalls + 1;
    stalls_in_point = stalls_in_point + 1;
    $display("probe: STALL t=%0.1f ns %s: %s after %0d core cycles", $realtime, point_label, why,
             POINT_LIMIT_CYCLES);
    if (recovering) begin
      error("block stalled again after the combined reset");
      end_run();
    end
    recovering = 1'b1;
    restart_block();
    recovering = 1'b0;
  endtask

  // JUDGEMENT OF A RESET POINT
  // Required: some slot of the reference is certainly held, or its packet
  // open, from the pin's fall to one div4 cycle after the registration edge.
  // Idle: every report of the reference had left before the pin fell. Each
  // header built certainly after the registration edge must then carry the
  // flag, one built certainly before it is exempt, and one in between is
  // within the tolerance and not judged.
  int fail_lines = 0;
  int drift = 0;

  task automatic run_reset(input int stop, input int domain, input int offset, input int phase,
                           output int required, output int conditions, output int judged, output int missing,
                           output int exempt, output int inside_tolerance, output int over, output int dropped,
                           output int repeated);
    logic [15:0] first_symbol;
    longint fall_edge;
    longint fall;
    longint registered;
    logic found;
    logic idle;
    logic [CONDITIONS-1:0] met;
    logic in_sequence;
    logic [15:0] restart_symbol;
    longint origin;
    int restart_index;
    start_point(KIND_RESET, stop, domain, offset, phase);
    stalls_in_point = 0;
    restart_judged = 0;
    restart_differ = 0;
    run_schedule(stop, domain, offset, phase, first_symbol, fall_edge);
    if (restart != 0 && domain == DOMAIN_DIV4) begin
      while (core_edges < rise_edge + cycles_for_ns(RESTART_WAIT_NS) + 16) @(negedge clk_core);
      run_restart(restart_symbol, origin, restart_index);
      if (stalls_in_point == 0) judge_restart(restart_symbol, origin, restart_index);
    end else begin
      send_witness();
    end

    fall = fall_edge - point_start;
    registered = registration_edge - point_start;
    met = '0;
    idle = 1'b1;
    in_sequence = 1'b0;
    foreach (held[index]) begin
      if (held[index].closed >= fall - MARGIN) idle = 1'b0;
      if (held[index].staged + MARGIN <= fall && held[index].closed - MARGIN >= registered + 4) begin
        if (fall < held[index].first) met[HELD_WAITING] = 1'b1;
        else if (fall <= held[index].last + MARGIN) met[HELD_CORE] = 1'b1;
        else if (fall <= held[index].last + DRAIN_CYCLES) met[HELD_DRAIN] = 1'b1;
        else if (fall < held[index].shown) met[HELD_LOOPS] = 1'b1;
        else if (fall < held[index].taken) met[HELD_HEADER] = 1'b1;
        else met[HELD_PACKET] = 1'b1;
      end
      if (held[index].staged - MARGIN <= fall && fall <= held[index].last + MARGIN) in_sequence = 1'b1;
    end
    if (met[HELD_DRAIN] && !in_sequence) met[DRAIN_ALONE] = 1'b1;
    if ((met[HELD_LOOPS] || met[HELD_HEADER]) && !in_sequence && !met[HELD_DRAIN]) met[LOOPS_ALONE] = 1'b1;
    required = (met[5:0] != 0) ? 1 : (idle ? 0 : -1);
    conditions = int'(met);

    judged = 0;
    missing = 0;
    exempt = 0;
    inside_tolerance = 0;
    over = 0;
    for (int index = first_report; index < reports.size(); index++) begin
      longint built_early;
      longint built_late;
      if (reports[index].taken < fall_edge) continue;

      // The restart clears the sticky flags.
      if (clear_edge >= 0 && reports[index].taken >= clear_edge) continue;
      built_late = reports[index].shown - 4;
      built_early = reports[index].shown - BUILD_LEAD;
      if (reports[index].ahead >= 0 && reports[index].ahead < built_early) built_early = reports[index].ahead;
      if (stalls_in_point != 0) begin
        continue;
      end else if (required == 1) begin
        if (built_early > registration_edge + 4) begin
          judged = judged + 1;
          if ((reports[index].flags & FLAG_RESET) == 0) begin
            missing = missing + 1;
            if (fail_lines < MAX_FAIL_LINES) begin
              $display("probe: FAIL t=%0.1f ns %s slot %0d symbol %0d flags %02h %s, built after %0d, flag due at %0d",
                       $realtime, point_label, reports[index].slot, reports[index].symbol, reports[index].flags,
                       reports[index].kind == KIND_WITNESS ? "witness" : "report", built_early - point_start,
                       registered);
            end
            fail_lines = fail_lines + 1;
          end
        end else if (built_late < registration_edge - 4) begin
          exempt = exempt + 1;
        end else begin
          inside_tolerance = inside_tolerance + 1;
        end
      end else if (required == 0 && (reports[index].flags & FLAG_RESET) != 0) begin
        over = over + 1;
      end
    end

    // Reports that left before the fall must match their reference.
    foreach (held[index]) begin
      for (int other = first_report; other < reports.size(); other++) begin
        if (reports[other].kind == KIND_RESET && reports[other].taken < fall_edge
            && reports[other].slot == held[index].slot && int'(reports[other].symbol - first_symbol) == held[index].symbol
            && reports[other].taken - point_start != held[index].taken) begin
          drift = drift + 1;
          if (drift <= MAX_FAIL_LINES) begin
            $display("probe: DRIFT %s slot %0d header taken at %0d, reference %0d", point_label, held[index].slot,
                     reports[other].taken - point_start, held[index].taken);
          end
        end
      end
    end

    // Reports of the reference that had not left at the fall and never left.
    // After a core or div2 reset one passes only with the dropped flag in the
    // slot's next packet.
    dropped = 0;
    reset_drops = 0;
    foreach (held[index]) begin
      if (held[index].taken >= fall && stalls_in_point == 0) begin
        int next;
        found = 1'b0;
        for (int other = first_report; other < reports.size(); other++) begin
          if ((reports[other].kind == KIND_RESET || reports[other].kind == KIND_RESTART)
              && reports[other].slot == held[index].slot
              && int'(reports[other].symbol - first_symbol) == held[index].symbol) found = 1'b1;
        end
        next = next_report(held[index].slot, held[index].symbol, first_symbol);
        if (!found && domain != DOMAIN_DIV4 && next >= 0 && (reports[next].flags & FLAG_DROPPED) != 0) begin
          reset_drops = reset_drops + 1;
        end else if (!found) begin
          dropped = dropped + 1;
        end
      end
    end
    repeated = repeats_in_point;

    $display("probe: point stop %0d domain %s offset %0d phase %0d fall %0d registered %0d required %0d conditions %02h judged %0d missing %0d exempt %0d within %0d over %0d dropped %0d repeats %0d",
             stop, domain_names[domain], offset, phase, fall, registered, required, conditions, judged, missing,
             exempt, inside_tolerance, over, dropped, repeated);
    judge_sums(domain, fall, first_symbol);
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
    stamp_base = core_edges + 3;
    wait_core(cycles_for_ns(100));
    rst_div4_n = 1'b1;
    wait_core(200);
  endtask

  task automatic end_run();
    $display("probe: done errors %0d", error_count);
    if (error_count == 0) begin
      $display("PROBE DONE");
    end else begin
      $display("PROBE ERROR");
    end
    $finish(0);
  endtask

  // MAIN
  initial begin : main
    int points;
    int offsets [$];
    int domain_list [$];
    int stop_end;
    int bound;
    int required;
    int conditions;
    int judged;
    int missing;
    int exempt;
    int inside_tolerance;
    int over;
    int dropped;
    int repeated;
    void'($value$plusargs("setting=%s", setting));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sat_mask=%h", sat_mask));
    void'($value$plusargs("delay_first=%d", delay_first));
    void'($value$plusargs("delay_step=%d", delay_step));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("occasion_period=%d", occasion_period));
    void'($value$plusargs("loop=%d", loop_on));
    void'($value$plusargs("domains=%s", domains));
    void'($value$plusargs("stop_step=%d", stop_step));
    void'($value$plusargs("stop_first=%d", stop_first));
    void'($value$plusargs("stop_last=%d", stop_last));
    void'($value$plusargs("stride=%d", stride));
    void'($value$plusargs("fine=%d", fine));
    void'($value$plusargs("tail_extra=%d", tail_extra));
    void'($value$plusargs("stall=%s", stall));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("stall_period=%d", stall_period));
    void'($value$plusargs("stall_low=%d", stall_low));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("stall_until=%d", stall_until));
    void'($value$plusargs("restart=%d", restart));
    void'($value$plusargs("restart_stop=%d", restart_stop));
    void'($value$plusargs("max_points=%d", max_points));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    if (stall_period <= 0) stall_period = 1;

    slots = 0;
    delay_min = 1 << 20;
    witness_slot = -1;
    for (int slot = 0; slot < 8; slot++) begin
      delay_of[slot] = delay_first + delay_step * slot;
      if (sat_mask[slot]) begin
        slots = slots + 1;
        if (witness_slot < 0) witness_slot = slot;
        if (delay_of[slot] < delay_min) delay_min = delay_of[slot];
        if (delay_of[slot] > delay_max) delay_max = delay_of[slot];
        if (delay_of[slot] < 0 || delay_of[slot] > 2000) begin
          error($sformatf("slot %0d: delay %0d samples outside 0 to 2000", slot, delay_of[slot]));
        end
      end
    end
    for (int index = 0; index < domains.len(); index++) begin
      case (domains[index])
        "c": domain_list.push_back(DOMAIN_CORE);
        "2": domain_list.push_back(DOMAIN_DIV2);
        "4": domain_list.push_back(DOMAIN_DIV4);
        default: error($sformatf("domain letter %s unknown", domains.substr(index, index)));
      endcase
    end
    if (slots == 0 || symbols < 1 || symbols > 14 || occasion_period < symbols || stride < 1 || fine < 1 || stop_step < 1
        || domain_list.size() == 0 || error_count != 0) begin
      error("sweep setting out of range");
      end_run();
    end
    $display("probe: setting %s period %0d ps mask %02h delay %0d step %0d symbols %0d occasion %0d loop %0d domains %s stops %0d %0d %0d stride %0d fine %0d backpressure %s %0d %0d %0d seed %0d",
             setting, period_ps, sat_mask, delay_first, delay_step, symbols, occasion_period, loop_on, domains,
             stop_first, stop_step, stop_last, stride, fine, stall, stall_percent, stall_period, stall_low, seed);
    share_cycles = share_of_period();
    $display("probe: duty share %0d div4 cycles a packet, until %0d, restart %0d", share_cycles, stall_until, restart);

    power_up();
    smp_run = 1'b1;
    for (int slot = 0; slot < 8; slot++) begin
      if (sat_mask[slot]) send_segments(slot, delay_of[slot]);
    end
    wait_configuration();
    while (samples_taken < PREFIX + WINDOW_READY + 2000 + 256) @(negedge clk_core);

    // A first witness puts the report's round robin on the witness slot, as
    // every point leaves it.
    start_point(KIND_WITNESS, -1, 0, -1, 0);
    send_witness();
    if (restart != 0) run_fresh();

    points = 0;
    stop_end = stop_last >= 0 ? stop_last : symbols * 1096 + delay_max - delay_min;
    for (int stop = -1; stop <= stop_end && points < max_points;
         stop = stop < 0 ? stop_first : stop + stop_step) begin
      run_clean(stop);
      run_reference(stop);
      if (reference_stalled) begin
        $display("probe: stop %0d reset points left out, the reference run stalled", stop);
        continue;
      end
      offsets.delete();
      bound = int'(reference_tail) + tail_extra;
      for (int base = 0; base <= bound; base += stride) offsets.push_back(base + int'($urandom % stride));
      for (int base = int'(focus_begin); base <= int'(focus_end); base += fine) begin
        offsets.push_back(base + int'($urandom % fine));
      end
      foreach (offsets[point]) begin
        foreach (domain_list[index]) begin
          if (points < max_points && !reference_stalled) begin
            run_reset(stop, domain_list[index], offsets[point], int'($urandom % 4), required, conditions, judged,
                      missing, exempt, inside_tolerance, over, dropped, repeated);
            points = points + 1;
          end
        end
      end
    end
    $display("probe: summary points %0d repeats %0d closes %0d refused %0d drift %0d", points, repeats, closes,
             samples_refused, drift);
    $display("probe: sums summary lines %0d stalls %0d", sums_lines, stalls);
    end_run();
  end

endmodule
