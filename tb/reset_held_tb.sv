`timescale 1ns/1ps

module reset_held_tb;

  // SIZES AND FIXED VALUES
  localparam int DFE_STEP = 12288;
  localparam int DFE_WRAP = 50000;
  localparam int PREFIX = 72;
  localparam int WINDOW_READY = 1032;
  localparam int REPLICA_BEATS = 512;
  localparam int QUIET_CYCLES = 64;
  localparam longint POINT_LIMIT_CYCLES = 200000;
  localparam int MAX_FAIL_LINES = 30;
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
  int lead = 400;                            // samples from the schedule to the first window
  int max_points = 100000;
  logic trace = 1'b0;
  int offset_first = 0;                      // div4 cycles after the stop, first reset
  int offset_last = -1;                      // -1 for the whole tail, judged where a slot is held
  int offset_step = 1;
  int phases = 4;                            // core phases a reset offset, 1 for one that the offset picks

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
  logic [31:0] stall_state = 32'h1;

  always @(posedge clk_div4) begin : stall_driver
    stall_count = stall_count + 1;
    stall_state = {stall_state[30:0], stall_state[31] ^ stall_state[21] ^ stall_state[1] ^ stall_state[0]};
    if (stall == "random") begin
      res_tready <= (stall_state % 100) >= stall_percent;
    end else if (stall == "period") begin
      res_tready <= (stall_count % stall_period) >= stall_low;
    end else begin
      res_tready <= 1'b1;
    end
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
  } report_t;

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
          && cfg_sent == cfg_queued && replica_idle()) break;
      if (core_edges > limit) begin
        error($sformatf("%s: block not idle after %0d core cycles", point_label, POINT_LIMIT_CYCLES));
        end_run();
      end
    end
  endtask

  // STAMPS
  // Stamps count core cycles from the core's logic release, the third core
  // edge after rst_core_n rises.
  longint stamp_base = 0;

  // RESETS
  // The flag registers on the first div4 edge of a div4 logic reset and on
  // the second div4 edge after a core or div2 logic reset begins. Logic
  // resets begin on the seventh core edge, the fifth div2 edge or the fifth
  // div4 edge after the pin falls (two synchronizer edges, the hold, the
  // close count).
  longint registration_edge = -1;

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
  int first_report = 0;

  // Every point begins at a div4 edge just after a sample beat that closes a
  // ring word, with the DFE, the back-pressure and the flags restarted.
  task automatic start_point(input int kind, input int stop, input int domain, input int offset, input int phase);
    longint last_taken;
    wait_idle();
    last_taken = samples_taken;
    while (samples_taken == last_taken || samples_taken % 4 != 0) @(negedge clk_core);
    @(posedge clk_div4);
    @(negedge clk_core);
    dfe_phase = 0;
    stall_count = 0;
    stall_state = 32'h1 ^ seed;
    point_start = core_edges;
    point_number = point_number + 1;
    report_kind = kind;
    repeats_in_point = 0;
    reports.delete();
    first_report = 0;
    if (kind == KIND_REFERENCE) begin
      point_label = $sformatf("setting %s stop %0d reference", setting, stop);
    end else begin
      point_label = $sformatf("setting %s stop %0d %s reset %0d phase %0d", setting, stop, domain_names[domain],
                              offset, phase);
    end
    if (trace) $display("trace: t=%0.1f ns %s", $realtime, point_label);
  endtask

  // A schedule of one symbol and one slot without a replica. Its slot is
  // skipped for want of the replica and reported, so its header shows the
  // sticky flags as they stand, and older replica buffers are released.
  task automatic send_witness();
    longint first_abs;
    report_kind = KIND_WITNESS;
    first_abs = samples_taken - longint'(PREFIX + WINDOW_READY + delay_of[witness_slot]) - 64;
    send_schedule(first_abs, next_symbol, 1, 1, 8'd1 << witness_slot);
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
    limit = core_edges + POINT_LIMIT_CYCLES;
    seen = 1'b0;
    while (!seen) begin
      @(negedge clk_core);
      foreach (reports[index]) begin
        if (reports[index].kind == KIND_WITNESS && reports[index].symbol == symbol && reports[index].closed >= 0) seen = 1'b1;
      end
      if (core_edges > limit) begin
        error($sformatf("%s: no witness report for symbol %0d", point_label, symbol));
        end_run();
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
    next_symbol = next_symbol + 16'(2 * occasion_period + 2);
    start_number = start_number + 8'd1;
    base = samples_taken;
    first_abs = base + longint'(lead - PREFIX - WINDOW_READY - delay_min);
    fall_edge = -1;

    for (int slot = 0; slot < 8; slot++) begin
      if (sat_mask[slot]) send_gains(slot, start_number);
    end
    send_control(1'b1, 1'b0);
    send_schedule(first_abs, first_symbol, symbols, occasion_period, sat_mask);
    for (int s = 0; s < symbols; s++) queue_replica(first_symbol + 16'(s));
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
    end
    wait_idle();
  endtask

  function automatic longint stamp_time(input logic [31:0] stamp);
    return stamp_base + longint'(stamp) - point_start;
  endfunction

  task automatic run_reference(input int stop);
    logic [15:0] first_symbol;
    longint fall_edge;
    longint stop_time;
    longint last_sample;
    longint first_header;
    start_point(KIND_REFERENCE, stop, 0, -1, 0);
    run_schedule(stop, 0, -1, 0, first_symbol, fall_edge);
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
    $display("probe: stop %0d tail %0d div4 cycles, reports %0d, focus %0d to %0d", stop, reference_tail, held.size(),
             focus_begin, focus_end);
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
    start_point(KIND_RESET, stop, domain, offset, phase);
    run_schedule(stop, domain, offset, phase, first_symbol, fall_edge);
    send_witness();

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
      built_late = reports[index].shown - 4;
      built_early = reports[index].shown - BUILD_LEAD;
      if (reports[index].ahead >= 0 && reports[index].ahead < built_early) built_early = reports[index].ahead;
      if (required == 1) begin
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
    dropped = 0;
    foreach (held[index]) begin
      if (held[index].taken >= fall) begin
        found = 1'b0;
        for (int other = first_report; other < reports.size(); other++) begin
          if (reports[other].kind == KIND_RESET && reports[other].slot == held[index].slot
              && int'(reports[other].symbol - first_symbol) == held[index].symbol) found = 1'b1;
        end
        if (!found) dropped = dropped + 1;
      end
    end
    repeated = repeats_in_point;

    $display("probe: point stop %0d domain %s offset %0d phase %0d fall %0d registered %0d required %0d conditions %02h judged %0d missing %0d exempt %0d within %0d over %0d dropped %0d repeats %0d",
             stop, domain_names[domain], offset, phase, fall, registered, required, conditions, judged, missing,
             exempt, inside_tolerance, over, dropped, repeated);
  endtask

  // WITNESS JUDGEMENT
  int witness_missing = 0;
  int witnesses_judged = 0;
  logic whole_tail = 1'b0;

  task automatic judge_witness(input int offset, input int phase);
    logic seen;
    seen = 1'b0;
    foreach (reports[index]) begin
      if (reports[index].kind == KIND_WITNESS) begin
        seen = 1'b1;
        witnesses_judged = witnesses_judged + 1;
        $display("held: offset %0d phase %0d witness flags %02h %s", offset, phase, reports[index].flags,
                 (reports[index].flags & FLAG_RESET) ? "pass" : "FAIL");
        if ((reports[index].flags & FLAG_RESET) == 0) begin
          witness_missing = witness_missing + 1;
          error($sformatf("%s: witness of slot %0d symbol %0d without the reset flag (flags %02h)", point_label,
                          reports[index].slot, reports[index].symbol, reports[index].flags));
        end
      end
    end
    if (!seen) error($sformatf("%s: no witness report", point_label));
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
    $display("held: done errors %0d, witnesses judged %0d, without the reset flag %0d", error_count, witnesses_judged,
             witness_missing);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // MAIN
  initial begin : main
    int points;
    int domain_list [$];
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
    void'($value$plusargs("max_points=%d", max_points));
    void'($value$plusargs("offset_first=%d", offset_first));
    void'($value$plusargs("offset_last=%d", offset_last));
    void'($value$plusargs("offset_step=%d", offset_step));
    void'($value$plusargs("phases=%d", phases));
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
        || (offset_last >= 0 && offset_last < offset_first) || offset_step < 1 || phases < 1 || phases > 4
        || domain_list.size() == 0 || error_count != 0) begin
      error("sweep setting out of range");
      end_run();
    end
    $display("probe: setting %s period %0d ps mask %02h delay %0d step %0d symbols %0d occasion %0d loop %0d domains %s stops %0d %0d %0d stride %0d fine %0d backpressure %s %0d %0d %0d seed %0d",
             setting, period_ps, sat_mask, delay_first, delay_step, symbols, occasion_period, loop_on, domains,
             stop_first, stop_step, stop_last, stride, fine, stall, stall_percent, stall_period, stall_low, seed);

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

    // HELD GAP
    // One stop, then a reset of each domain named at every div4 offset of
    // the window and at each core phase. The witness header after each point
    // must carry the reset flag, because the occasion's slots are held in
    // the banks until its report has taken their sums. Without a window the
    // whole tail is swept, and a witness is judged where the reference holds
    // a slot from its staging to the tlast of its report.
    points = 0;
    run_reference(stop_first);
    whole_tail = offset_last < 0;
    if (whole_tail) offset_last = int'(reference_tail) + tail_extra;
    foreach (domain_list[entry]) begin
      for (int offset = offset_first; offset <= offset_last; offset += offset_step) begin
        for (int phase = 0; phase < 4; phase++) begin
          if (phases < 4 && phase != offset % 4) continue;
          run_reset(stop_first, domain_list[entry], offset, phase, required, conditions, judged, missing, exempt,
                    inside_tolerance, over, dropped, repeated);
          if (!whole_tail || required == 1) judge_witness(offset, phase);
          if (whole_tail && missing > 0) begin
            error($sformatf("%s: %0d reports without the reset flag", point_label, missing));
          end
          points = points + 1;
        end
      end
    end
    if (witnesses_judged == 0) error("no witness was judged");
    $display("probe: summary points %0d repeats %0d closes %0d refused %0d drift %0d", points, repeats, closes,
             samples_refused, drift);
    end_run();
  end

endmodule
