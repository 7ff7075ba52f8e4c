`timescale 1ns/1ps

module doubs_prp_tb;

  // SIZES
  localparam int SMP_DEPTH = 1 << 17;
  localparam int REP_DEPTH = 1 << 16;
  localparam int CFG_DEPTH = 1 << 12;
  localparam int RES_DEPTH = 1 << 16;
  localparam int PKT_DEPTH = 1 << 10;
  localparam int REC_DEPTH = 1 << 12;
  localparam int MAX_ERRORS = 12;

  localparam int CORE = 0;
  localparam int DIV2 = 1;
  localparam int DIV4 = 2;

  // DFE rate as a fraction of the div2 rate at a 1 ns core period (122.88
  // Msps on 500 MHz). The step is scaled by the core period in ps, so the
  // rate holds in time at any period.
  localparam int DFE_STEP = 12288;
  localparam int DFE_WRAP = 50000;

  // Minimum reset lengths and port reopening bounds
  localparam int MIN_RESET_CORE_NS = 24;
  localparam int MIN_RESET_DIV2_NS = 24;
  localparam int MIN_RESET_DIV4_NS = 48;
  localparam longint REOPEN_SMP_EDGES = 16;
  localparam longint REOPEN_CFG_EDGES = 24;

  localparam longint SYMBOL_SAMPLES = 1096;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Length of a replica packet offered just before a reset, so that the
  // reset cuts it and its remaining beats wait at the closed port
  localparam int PROBE_BEATS = 64;

  localparam logic [7:0] TYPE_SEGMENTS = 8'h10;
  localparam logic [7:0] TYPE_GAINS = 8'h20;
  localparam logic [7:0] TYPE_SCHEDULE = 8'h30;
  localparam logic [7:0] TYPE_CONTROL = 8'h40;
  localparam logic [7:0] TYPE_RESULT = 8'hC0;
  localparam logic [7:0] TYPE_CUT = 8'hEE;

  // RUN SETTINGS
  string run_name = "smoke";
  string case_name = "";
  real period_ns = 1.0;
  longint period_ps = 0;  // set with the clock, from period_ns
  int unsigned seed = 1;
  int error_count = 0;
  logic run_finished = 1'b0;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_div2 = 1'b0;
  logic clk_div4 = 1'b0;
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
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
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
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REPORTING
  task automatic fail(input string message);
    if (run_finished) begin
      return;
    end
    error_count = error_count + 1;
    $display("ERROR run=%s t=%0.1f ns: %s", run_name, $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic note(input string message);
    if (run_finished) begin
      return;
    end
    $display("run=%s t=%0.1f ns: %s", run_name, $realtime, message);
  endtask

  // Lines for the script that reports the netlist simulation's events
  task automatic sequence_event(input string message);
    if (run_name == "sequence" && !run_finished) begin
      $display("sequence: %s", message);
    end
  endtask

  task automatic finish_run();
    if (!run_finished) begin
      if (run_name == "sequence") begin
        $display("sequence: %s", error_count == 0 ? "PASS" : "FAIL");
      end
      run_finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish(0);
    end
  endtask

  // CLOCKS
  // The divided clocks come from the bench's own copy of the divider rule:
  // both rise on the 4th core edge after the strobe is sampled high, and the
  // divided pulses are suppressed while the sampled strobe is high.
  logic [1:0] divider_phase = 2'd0;
  logic strobe_q = 1'b0;
  logic divider_synced = 1'b0;
  logic pass_div2 = 1'b0;
  logic pass_div4 = 1'b0;
  logic div2_edge = 1'b0;
  logic div4_edge = 1'b0;
  longint core_edges = 0;
  longint strobe_edge = -1;
  logic core_quiet = 1'b0;
  longint div2_transfer_edge = -1;
  longint div4_transfer_edge = -1;
  longint monitor_start_edge = 64'h7fff_ffff_ffff_ffff;

  // Mirror of the reset synchronizers and sequencers, in each domain's edges.
  // forbid marks an edge that ends a cycle in which the logic was in reset.
  int reset_settle [3] = '{4, 2, 1};
  logic [2:0] sync_first = 3'b000;
  logic [2:0] sync_second = 3'b000;
  logic [2:0] in_reset = 3'b000;
  logic [2:0] forbid = 3'b000;
  int sync_count [3] = '{0, 0, 0};
  longint release_edge [3] = '{0, 0, 0};
  longint smp_grace_until = 0;
  longint smp_first_accept = 0;
  longint rep_first_accept = 0;
  longint cfg_first_accept = 0;

  // The block counts the sample beats it takes from the last combined reset
  // on, so a refused beat or a combined reset moves its count away from the
  // absolute sample index. Every SCHEDULE sent takes the difference off
  // first_abs.
  longint block_count = 0;
  longint time_offset = 0;

  task automatic mirror_step(input int domain, input logic pin_n);
    logic held;
    held = in_reset[domain];
    if (sync_second[domain]) begin
      sync_count[domain] = sync_count[domain] + 1;
    end else begin
      sync_count[domain] = 0;
    end
    in_reset[domain] = sync_second[domain] && (sync_count[domain] >= reset_settle[domain] + 1);
    sync_second[domain] = sync_first[domain];
    sync_first[domain] = !pin_n;
    forbid[domain] = held;
    if (held && !in_reset[domain]) begin
      release_edge[domain] = core_edges;
      if (domain != DIV4) begin
        smp_grace_until = core_edges + REOPEN_SMP_EDGES;
        smp_first_accept = 0;
        rep_first_accept = 0;
      end else begin
        cfg_first_accept = 0;
      end
    end
  endtask

  // The half periods are whole ps, since the timescale rounds any delay to
  // 1 ps, and add up to the period exactly (454 and 455 ps at 0.909 ns).
  initial begin : clock_generator
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = longint'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      if (!core_quiet) begin
        clk_core = 1'b1;
        clk_div2 = pass_div2;
        clk_div4 = pass_div4;
        div2_edge = pass_div2;
        div4_edge = pass_div4;
        core_edges = core_edges + 1;

        // port handshakes still show the values from before this edge
        if (pass_div2 && (smp_tvalid && smp_tready || rep_tvalid && rep_tready)) begin
          div2_transfer_edge = core_edges;
        end
        if (pass_div4 && (cfg_tvalid && cfg_tready || res_tvalid && res_tready)) begin
          div4_transfer_edge = core_edges;
        end

        mirror_step(CORE, rst_core_n);
        if (pass_div2) begin
          mirror_step(DIV2, rst_div2_n);
          if (in_reset == 3'b111) block_count = 0;
        end
        if (pass_div4) begin
          mirror_step(DIV4, rst_div4_n);
        end
        divider_phase = strobe_q ? 2'd1 : divider_phase + 2'd1;
        if (strobe_q) begin
          divider_synced = 1'b1;
        end
        strobe_q = div_strobe;
        if (div_strobe) begin
          strobe_edge = core_edges;
        end
      end
      #(high_ns);
      clk_core = 1'b0;
      clk_div2 = 1'b0;
      clk_div4 = 1'b0;
      pass_div2 = divider_synced && divider_phase[0] && !strobe_q;
      pass_div4 = divider_synced && (divider_phase == 2'd3) && !strobe_q;
    end
  end

  // Core cycles that last at least the given time
  function automatic longint cycles_for_ns(input longint ns);
    return (ns * 1000 + period_ps - 1) / period_ps;
  endfunction

  function automatic logic domain_busy(input int domain);
    logic pin_n;
    pin_n = domain == CORE ? rst_core_n : domain == DIV2 ? rst_div2_n : rst_div4_n;
    return !pin_n || sync_first[domain] || sync_second[domain] || in_reset[domain];
  endfunction

  // CASE VECTORS
  logic [31:0] smp_mem [SMP_DEPTH];
  logic [35:0] rep_mem [REP_DEPTH];
  logic [67:0] cfg_mem [CFG_DEPTH];
  logic [67:0] res_mem [RES_DEPTH];
  logic [47:0] cfg_at [PKT_DEPTH];
  logic [47:0] rep_at [PKT_DEPTH];
  logic [63:0] params [8];
  int cfg_start [PKT_DEPTH];
  int rep_start [PKT_DEPTH];
  int cfg_packets = 0;
  int rep_packets = 0;
  longint smp_total = 0;
  int res_total = 0;
  int lags = 0;
  longint end_sample = 0;
  logic [7:0] gains_start_offset = 8'd0;

  function automatic logic file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic read_case_file(input string file_name, output logic present);
    string path;
    path = {"tests/cases/", case_name, "/", file_name};
    present = file_exists(path);
    if (!present) begin
      fail($sformatf("case file %s is missing", path));
    end
  endtask

  task automatic load_case(input string name);
    load_play(name, 1'b1);
  endtask

  // A play after a reset continues the sample stream of the case before it,
  // so only its packets and results are loaded.
  task automatic load_followup(input string name);
    longint stream;
    stream = smp_total;
    load_play(name, 1'b0);
    if (smp_total != stream) begin
      fail($sformatf("case %s belongs to a stream of %0d samples, not %0d", name, smp_total, stream));
      finish_run();
    end
    cfg_next = 0;
    cfg_active = 1'b0;
    cfg_resend_next = 0;
    cfg_resend_end = 0;
    rep_next = 0;
    rep_active = 1'b0;
    expected_index = 0;
    expected_position = 0;
  endtask

  function automatic longint event_point(input int number);
    return longint'(params[4 + number]);
  endfunction

  task automatic load_play(input string name, input logic with_samples);
    string folder;
    logic present;
    int beat;
    case_name = name;
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < CFG_DEPTH; i++) begin
      cfg_mem[i] = {4'hf, 64'd0};
    end
    for (int i = 0; i < REP_DEPTH; i++) begin
      rep_mem[i] = {4'hf, 32'd0};
    end
    for (int i = 0; i < RES_DEPTH; i++) begin
      res_mem[i] = {4'hf, 64'd0};
    end
    for (int i = 0; i < PKT_DEPTH; i++) begin
      cfg_at[i] = '1;
      rep_at[i] = '1;
    end
    for (int i = 0; i < 8; i++) begin
      params[i] = '1;
    end

    read_case_file("params.hex", present);
    if (present) $readmemh({folder, "params.hex"}, params);
    if (with_samples) begin
      read_case_file("smp.hex", present);
      if (present) $readmemh({folder, "smp.hex"}, smp_mem);
    end
    read_case_file("rep.hex", present);
    if (present) $readmemh({folder, "rep.hex"}, rep_mem);
    read_case_file("rep_at.hex", present);
    if (present) $readmemh({folder, "rep_at.hex"}, rep_at);
    read_case_file("cfg.hex", present);
    if (present) $readmemh({folder, "cfg.hex"}, cfg_mem);
    read_case_file("cfg_at.hex", present);
    if (present) $readmemh({folder, "cfg_at.hex"}, cfg_at);
    read_case_file("res.hex", present);
    if (present) $readmemh({folder, "res.hex"}, res_mem);
    if (error_count != 0) begin
      finish_run();
    end

    smp_total = longint'(params[0]);
    res_total = int'(params[1]);
    lags = int'(params[2]);
    end_sample = longint'(params[3]);
    if (smp_total <= 0 || smp_total > longint'(SMP_DEPTH) || res_total >= RES_DEPTH || lags < 32 || lags > 96) begin
      fail($sformatf("case %s: params.hex out of range (samples %0d, result beats %0d, LAGS %0d)",
                     case_name, smp_total, res_total, lags));
      finish_run();
    end

    // packet boundaries
    cfg_packets = 0;
    beat = 0;
    while (beat < CFG_DEPTH && cfg_mem[beat][67:65] == 3'b000) begin
      if (beat == 0 || cfg_mem[beat - 1][64]) begin
        cfg_start[cfg_packets] = beat;
        cfg_packets = cfg_packets + 1;
      end
      beat = beat + 1;
    end
    cfg_start[cfg_packets] = beat;
    rep_packets = 0;
    beat = 0;
    while (beat < REP_DEPTH && rep_mem[beat][35:33] == 3'b000) begin
      if (beat == 0 || rep_mem[beat - 1][32]) begin
        rep_start[rep_packets] = beat;
        rep_packets = rep_packets + 1;
      end
      beat = beat + 1;
    end
    rep_start[rep_packets] = beat;
    if (cfg_at[cfg_packets] != '1 || (cfg_packets > 0 && cfg_at[cfg_packets - 1] == '1)) begin
      fail($sformatf("case %s: cfg_at.hex does not give one index for each of %0d packets", case_name, cfg_packets));
    end
    if (rep_at[rep_packets] != '1 || (rep_packets > 0 && rep_at[rep_packets - 1] == '1)) begin
      fail($sformatf("case %s: rep_at.hex does not give one index for each of %0d packets", case_name, rep_packets));
    end
    if (res_total > 0 && (res_mem[res_total - 1][67:64] != 4'b0001 || res_mem[res_total][67:65] == 3'b000)) begin
      fail($sformatf("case %s: res.hex does not hold %0d beats ending in tlast", case_name, res_total));
    end
    note($sformatf("case %s: %0d samples, %0d configuration packets, %0d replica packets, %0d result beats, LAGS %0d",
                   case_name, smp_total, cfg_packets, rep_packets, res_total, lags));
  endtask

  // A replay after a full reset must not meet loop state left in the table
  // by the first pass, so every start number of its gains packets is moved by
  // an offset that lands on no start number already sent for that slot.
  logic [255:0] starts_sent [8] = '{default: '0};

  task automatic choose_gains_offset();
    logic clash;
    logic [2:0] slot;
    logic [7:0] start;
    for (int offset = 0; offset < 256; offset++) begin
      clash = 1'b0;
      for (int p = 0; p < cfg_packets; p++) begin
        if (cfg_mem[cfg_start[p]][63:56] == TYPE_GAINS) begin
          slot = cfg_mem[cfg_start[p]][50:48];
          start = cfg_mem[cfg_start[p] + 1][7:0] + 8'(offset);
          if (starts_sent[slot][start]) clash = 1'b1;
        end
      end
      if (!clash) begin
        gains_start_offset = 8'(offset);
        return;
      end
    end
    fail("no start-number offset keeps the replay clear of the first pass");
  endtask

  // RESULT EXPECTATIONS
  logic compare_on = 1'b0;
  logic expect_cut_beat = 1'b0;
  logic [7:0] flags_required = 8'h00;
  logic [7:0] flags_forbidden = 8'h00;
  longint flags_check_from = 0;
  int res_position = 0;

  // SAMPLE DRIVER
  logic smp_run = 1'b0;
  logic smp_burst = 1'b0;
  longint smp_next = 0;
  longint samples_sent = 0;
  longint smp_dropped = 0;
  longint smp_beat_index = 0;
  longint dfe_phase = 0;

  always @(posedge clk_div2) begin : sample_driver
    logic accepted;
    logic due;
    longint sent;
    sent = samples_sent;
    accepted = smp_tvalid && smp_tready;
    if (accepted) begin
      sent = sent + 1;
      time_offset = smp_beat_index - block_count;
      block_count = block_count + 1;
      if (smp_first_accept == 0) smp_first_accept = core_edges;
      if (core_edges > monitor_start_edge && (forbid[CORE] || forbid[DIV2])) begin
        fail($sformatf("sample beat %0d accepted while core or div2 logic is in reset", smp_next - 1));
      end
    end
    if (smp_tvalid && !smp_tready && core_edges > monitor_start_edge && !smp_refusal_allowed()) begin
      fail($sformatf("sample beat %0d refused outside any reset (smp_tready low)", smp_next - 1));
    end
    due = 1'b0;
    if (smp_run) begin
      dfe_phase = dfe_phase + DFE_STEP * period_ps;
      if (dfe_phase >= DFE_WRAP * 1000) begin
        dfe_phase = dfe_phase - DFE_WRAP * 1000;
        due = 1'b1;
      end
    end
    if (!smp_run) begin
      smp_tvalid <= 1'b0;
    end else if (smp_tvalid && !accepted) begin
      // the DFE cannot wait, so a sample that falls due behind a refused beat is lost
      if (due && smp_next < smp_total) begin
        smp_next = smp_next + 1;
        smp_dropped = smp_dropped + 1;
        sent = sent + 1;
      end
    end else if (smp_next < smp_total && (due || smp_burst)) begin
      smp_tvalid <= 1'b1;
      smp_tdata <= smp_mem[smp_next[16:0]];
      smp_beat_index = smp_next;
      smp_next = smp_next + 1;
    end else begin
      smp_tvalid <= 1'b0;
    end
    samples_sent <= sent;
  end

  function automatic logic smp_refusal_allowed();
    return domain_busy(CORE) || domain_busy(DIV2) || core_edges <= smp_grace_until;
  endfunction

  // REPLICA DRIVER
  logic rep_run = 1'b0;
  logic rep_active = 1'b0;
  int rep_next = 0;
  int rep_beat = 0;
  int rep_beat_in_packet = 0;

  // A probe is the start of the case's first replica packet, cut short
  // with tlast on its 64th beat. A pause holds the next beat back.
  logic rep_probe_request = 1'b0;
  logic rep_probe_whole = 1'b0;
  logic rep_probing = 1'b0;
  logic rep_pause = 1'b0;

  always @(posedge clk_div2) begin : replica_driver
    if (rep_tvalid && rep_tready) begin
      if (rep_first_accept == 0) rep_first_accept = core_edges;
      if (core_edges > monitor_start_edge && (forbid[CORE] || forbid[DIV2])) begin
        fail($sformatf("replica beat %0d accepted while core or div2 logic is in reset", rep_beat));
      end
      if (rep_tlast) begin
        rep_active = 1'b0;
        rep_probing = 1'b0;
      end
      rep_beat = rep_beat + 1;
      rep_beat_in_packet = rep_beat_in_packet + 1;
    end
    if (!rep_tvalid || rep_tready) begin
      if (!rep_active && rep_probe_request) begin
        rep_probe_request = 1'b0;
        rep_probing = 1'b1;
        rep_active = 1'b1;
        rep_beat = rep_start[0];
        rep_beat_in_packet = 0;
      end else if (!rep_active && rep_run && rep_next < rep_packets && samples_sent >= longint'(rep_at[rep_next])) begin
        rep_active = 1'b1;
        rep_beat = rep_start[rep_next];
        rep_beat_in_packet = 0;
        rep_next = rep_next + 1;
      end
      if (rep_active && !rep_pause) begin
        rep_tvalid <= 1'b1;
        rep_tdata <= rep_mem[rep_beat][31:0];
        rep_tlast <= rep_probing && !rep_probe_whole ? rep_beat_in_packet == PROBE_BEATS - 1 : rep_mem[rep_beat][32];
      end else begin
        rep_tvalid <= 1'b0;
      end
    end
  end

  // CONFIGURATION DRIVER
  logic cfg_run = 1'b0;
  logic cfg_active = 1'b0;
  int cfg_next = 0;
  int cfg_packet = 0;
  int cfg_beat = 0;
  int cfg_resend_next = 0;
  int cfg_resend_end = 0;
  logic cfg_resending = 1'b0;
  logic cfg_repeat_request = 1'b0;
  int cfg_repeat_packet = 0;
  int cfg_headers = 0;
  logic control_stop_sent = 1'b0;
  logic control_run_sent = 1'b0;
  logic cfg_pause = 1'b0;
  logic cfg_resend_schedule_only = 1'b0;
  longint schedule_advance = 0;

  // A repeated packet can end in a beat that reads as a CONTROL header with
  // run and clear set, held back until the reset that cuts the packet.
  logic cfg_repeating = 1'b0;
  logic cfg_tail_control = 1'b0;
  logic cfg_tail_hold = 1'b0;

  function automatic logic [63:0] cfg_beat_data(input int packet, input int beat);
    logic [63:0] data;
    data = cfg_mem[beat][63:0];
    if (cfg_mem[cfg_start[packet]][63:56] == TYPE_GAINS && beat == cfg_start[packet] + 1) begin
      data[7:0] = data[7:0] + gains_start_offset;
    end
    // a configuration sent again after a reset keeps the flags that the reset set
    if ((cfg_resending || cfg_repeating) && beat == cfg_start[packet] && data[63:56] == TYPE_CONTROL) begin
      data[1] = 1'b0;
    end
    if (cfg_repeating && cfg_tail_control && cfg_mem[beat][64]) begin
      data = {TYPE_CONTROL, 54'd0, 2'b11};
    end
    // A schedule that would start before the block's count began, after a
    // combined reset, starts that many whole symbols later.
    if (cfg_mem[cfg_start[packet]][63:56] == TYPE_SCHEDULE && beat == cfg_start[packet] + 1) begin
      schedule_advance = 0;
      while (longint'(data[47:0]) + schedule_advance * SYMBOL_SAMPLES < time_offset) begin
        schedule_advance = schedule_advance + 1;
      end
      data[47:0] = data[47:0] + 48'(schedule_advance * SYMBOL_SAMPLES - time_offset);
    end
    if (cfg_mem[cfg_start[packet]][63:56] == TYPE_SCHEDULE && beat == cfg_start[packet] + 2) begin
      data[15:0] = data[15:0] + 16'(schedule_advance);
    end
    return data;
  endfunction

  always @(posedge clk_div4) begin : configuration_driver
    logic start;
    if (cfg_tvalid && cfg_tready) begin
      if (cfg_first_accept == 0) cfg_first_accept = core_edges;
      if (core_edges > monitor_start_edge && forbid[DIV4]) begin
        fail($sformatf("configuration beat %0d accepted while div4 logic is in reset", cfg_beat));
      end
      if (cfg_beat == cfg_start[cfg_packet]) begin
        cfg_headers = cfg_headers + 1;
        if (cfg_tdata[63:56] == TYPE_CONTROL && !cfg_tdata[0]) begin
          control_stop_sent = 1'b1;
          if (cfg_tdata[1]) begin
            sequence_event($sformatf("CONTROL clear flags, run clear, taken at core edge %0d", core_edges));
          end else begin
            sequence_event($sformatf("CONTROL stop taken at core edge %0d", core_edges));
          end
        end
        if (cfg_tdata[63:56] == TYPE_CONTROL && cfg_tdata[0]) begin
          control_run_sent = 1'b1;
          sequence_event($sformatf("CONTROL run taken at core edge %0d, restart of case %s", core_edges, case_name));
        end
        if (cfg_tdata[63:56] == TYPE_SCHEDULE) begin
          sequence_event($sformatf("SCHEDULE taken at core edge %0d, first_abs moved back by %0d samples",
                                   core_edges, time_offset));
        end
        if (cfg_tdata[63:56] == TYPE_CONTROL && cfg_tdata[1]) begin
          flags_required = 8'h00;
        end
      end
      if (cfg_beat == cfg_start[cfg_packet] + 1 && cfg_mem[cfg_start[cfg_packet]][63:56] == TYPE_GAINS) begin
        starts_sent[cfg_mem[cfg_start[cfg_packet]][50:48]][cfg_tdata[7:0]] = 1'b1;
      end
      if (cfg_tlast) begin
        cfg_active = 1'b0;
      end
      cfg_beat = cfg_beat + 1;
    end
    if (!cfg_tvalid || cfg_tready) begin
      start = 1'b0;
      if (!cfg_active && cfg_run) begin
        cfg_resending = 1'b0;
        cfg_repeating = 1'b0;
        if (cfg_repeat_request) begin
          cfg_repeat_request = 1'b0;
          cfg_repeating = 1'b1;
          cfg_packet = cfg_repeat_packet;
          start = 1'b1;
        end else if (cfg_resend_next < cfg_resend_end) begin
          while (cfg_resend_schedule_only && cfg_resend_next < cfg_resend_end &&
                 cfg_mem[cfg_start[cfg_resend_next]][63:56] != TYPE_SCHEDULE &&
                 cfg_mem[cfg_start[cfg_resend_next]][63:56] != TYPE_CONTROL) begin
            cfg_resend_next = cfg_resend_next + 1;
          end
          if (cfg_resend_next < cfg_resend_end) begin
            cfg_packet = cfg_resend_next;
            cfg_resend_next = cfg_resend_next + 1;
            cfg_resending = 1'b1;
            start = 1'b1;
          end
        end else if (cfg_next < cfg_packets && samples_sent >= longint'(cfg_at[cfg_next])) begin
          cfg_packet = cfg_next;
          cfg_next = cfg_next + 1;
          start = 1'b1;
        end
        if (start) begin
          cfg_active = 1'b1;
          cfg_beat = cfg_start[cfg_packet];
        end
      end
      if (cfg_active && (cfg_pause || cfg_repeating && cfg_tail_hold && cfg_mem[cfg_beat][64])) begin
        cfg_tvalid <= 1'b0;
      end else if (cfg_active) begin
        cfg_tvalid <= 1'b1;
        cfg_tdata <= cfg_beat_data(cfg_packet, cfg_beat);
        cfg_tlast <= cfg_mem[cfg_beat][64];
      end else begin
        cfg_tvalid <= 1'b0;
      end
    end
  end

  // RESULT MONITOR
  int res_beats = 0;
  int res_packets = 0;
  int res_packets_after_reset = 0;
  int expected_index = 0;
  int expected_position = 0;
  logic res_held = 1'b0;
  logic [64:0] res_held_beat = 65'd0;
  int stall_percent = 0;
  logic stall_hold = 1'b0;

  logic [7:0] header_type = 8'd0;
  logic [2:0] header_slot = 3'd0;
  logic [7:0] header_flags = 8'd0;
  logic [15:0] header_symbol = 16'd0;
  logic [15:0] header_wait = 16'd0;
  logic [31:0] stamp_first = 32'd0;
  logic [31:0] stamp_last = 32'd0;

  int records = 0;
  logic [2:0] record_slot [REC_DEPTH];
  logic [7:0] record_flags [REC_DEPTH];
  logic [15:0] record_symbol [REC_DEPTH];
  logic [15:0] record_wait [REC_DEPTH];
  logic [31:0] record_first [REC_DEPTH];
  logic [31:0] record_last [REC_DEPTH];

  task automatic check_header_structure(input logic [63:0] data);
    if (data[63:56] != TYPE_RESULT) begin
      fail($sformatf("result beat %0d: header type %02h, expected %02h", res_beats, data[63:56], TYPE_RESULT));
    end
    if (core_edges > flags_check_from && (data[47:40] & flags_required) != flags_required) begin
      fail($sformatf("result beat %0d (slot %0d): flags %02h lack the bits %02h that the reset must set",
                     res_beats, data[50:48], data[47:40], flags_required));
    end
    if ((data[47:40] & flags_forbidden) != 0) begin
      fail($sformatf("result beat %0d (slot %0d): flags %02h carry bits %02h that must stay clear",
                     res_beats, data[50:48], data[47:40], data[47:40] & flags_forbidden));
    end
  endtask

  task automatic compare_beat(input logic last, input logic [63:0] data);
    logic [64:0] expected;
    logic [63:0] mask;
    if (expected_index >= res_total) begin
      fail($sformatf("result beat %0d: not expected (case gives %0d), got tlast=%0b data=%016h",
                     res_beats, res_total, last, data));
      return;
    end
    expected = res_mem[expected_index][64:0];
    mask = '1;
    if (expected_position == 0) begin
      mask[15:0] = 16'd0;
    end
    if (expected_position == 1) begin
      mask = 64'd0;
    end
    if (last != expected[64] || (data & mask) != (expected[63:0] & mask)) begin
      fail($sformatf("result beat %0d (packet %0d, beat %0d): expected tlast=%0b data=%016h, got tlast=%0b data=%016h (compared bits %016h)",
                     expected_index, res_packets, expected_position, expected[64], expected[63:0], last, data, mask));
    end
    expected_index = expected_index + 1;
    expected_position = expected[64] ? 0 : expected_position + 1;
  endtask

  // TRANSFER CUT BY A CORE RESET
  // A core reset that falls into the transfer of a slot's lag sums to the
  // accumulation banks loses the transfer steps inside it. The slot's sums
  // of that period are then the expected lanes with the lane in transfer
  // added once more for each lost step, and as many last lanes missing.
  logic cut_armed = 1'b0;
  logic cut_collect = 1'b0;
  logic cut_checked = 1'b0;
  logic [2:0] cut_slot = 3'd0;
  logic [15:0] cut_symbol = 16'd0;
  int cut_steps_max = 0;
  logic [63:0] cut_lanes [128];

  function automatic int expected_packet(input logic [2:0] slot, input logic [15:0] symbol);
    for (int i = 0; i < res_total; i++) begin
      if ((i == 0 || res_mem[i - 1][64]) && res_mem[i][63:56] == TYPE_RESULT
          && res_mem[i][50:48] == slot && res_mem[i][31:16] == symbol) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic check_cut_transfer();
    int header;
    int first_miss;
    int steps;
    logic [63:0] expected_lane [128];
    header = expected_packet(cut_slot, cut_symbol);
    cut_checked = 1'b1;
    if (header < 0) begin
      fail($sformatf("transfer cut: the case has no result for slot %0d of symbol %0d", cut_slot, cut_symbol));
      return;
    end
    for (int lane = 0; lane < lags; lane++) begin
      expected_lane[lane] = res_mem[header + 3 + lane][63:0];
    end
    first_miss = lags;
    for (int lane = lags - 1; lane >= 0; lane--) begin
      if (cut_lanes[lane] != expected_lane[lane]) first_miss = lane;
    end
    if (first_miss == lags) begin
      fail($sformatf("transfer cut: the core reset missed the transfer of slot %0d in symbol %0d, whose sums are complete",
                     cut_slot, cut_symbol));
      return;
    end
    steps = 0;
    if (first_miss > 0) begin
      while (first_miss + steps < lags && cut_lanes[first_miss + steps] == expected_lane[first_miss - 1]) begin
        steps = steps + 1;
      end
    end
    if (steps < 1 || steps > cut_steps_max) begin
      fail($sformatf("transfer cut: slot %0d of symbol %0d, lane %0d reads %016h where lane %0d repeated (%016h) or its own sum (%016h) is expected, after %0d repeats (at most %0d steps are lost)",
                     cut_slot, cut_symbol, first_miss, cut_lanes[first_miss], first_miss - 1,
                     first_miss > 0 ? expected_lane[first_miss - 1] : 64'd0, expected_lane[first_miss], steps, cut_steps_max));
      return;
    end
    for (int lane = first_miss + steps; lane < lags; lane++) begin
      if (cut_lanes[lane] != expected_lane[lane - steps]) begin
        fail($sformatf("transfer cut: slot %0d of symbol %0d, lane %0d reads %016h, expected lane %0d's sum %016h after %0d lost steps",
                       cut_slot, cut_symbol, lane, cut_lanes[lane], lane - steps, expected_lane[lane - steps], steps));
        return;
      end
    end
    note($sformatf("transfer cut: slot %0d of symbol %0d lost %0d transfer steps at lane %0d, as specified",
                   cut_slot, cut_symbol, steps, first_miss - 1));
  endtask

  task automatic take_result_beat(input logic last, input logic [63:0] data);
    longint stamp_now;
    if (res_position == 0 && expect_cut_beat) begin
      expect_cut_beat = 1'b0;
      if (!last || data != {TYPE_CUT, 56'd0}) begin
        fail($sformatf("result beat %0d: expected the cut-packet beat tlast=1 data=%016h after the reset, got tlast=%0b data=%016h",
                       res_beats, {TYPE_CUT, 56'd0}, last, data));
      end else begin
        note("cut-packet beat received after the reset");
      end
      res_beats = res_beats + 1;
      return;
    end
    if (compare_on) begin
      compare_beat(last, data);
    end
    if (res_position == 0) begin
      header_type = data[63:56];
      header_slot = data[50:48];
      header_flags = data[47:40];
      header_symbol = data[31:16];
      header_wait = data[15:0];
      if (!compare_on) begin
        check_header_structure(data);
      end
      cut_collect = cut_armed && data[63:56] == TYPE_RESULT && data[50:48] == cut_slot && data[31:16] == cut_symbol;
    end
    if (cut_collect && res_position >= 3 && res_position < lags + 3) begin
      cut_lanes[res_position - 3] = data;
    end
    if (res_position == 1) begin
      stamp_first = data[63:32];
      stamp_last = data[31:0];
      stamp_now = core_edges - release_edge[CORE];
      if (compare_on && header_flags[1:0] == 2'b00) begin
        if (stamp_last - stamp_first != 32'd1023) begin
          fail($sformatf("result beat %0d (slot %0d, symbol %0d): stamps %0d to %0d do not span 1024 correlated samples",
                         res_beats, header_slot, header_symbol, stamp_first, stamp_last));
        end
        if (longint'(stamp_last) > stamp_now + 8) begin
          fail($sformatf("result beat %0d (slot %0d): stamp %0d lies after the present core cycle %0d",
                         res_beats, header_slot, stamp_last, stamp_now));
        end
      end
    end
    if (last && res_position != lags + 2) begin
      fail($sformatf("result beat %0d: tlast on beat %0d of the packet, expected on beat %0d (LAGS %0d)",
                     res_beats, res_position, lags + 2, lags));
    end
    if (!last && res_position == lags + 2) begin
      fail($sformatf("result beat %0d: no tlast on beat %0d of the packet (LAGS %0d)", res_beats, res_position, lags));
    end
    res_beats = res_beats + 1;
    if (last && cut_collect) begin
      cut_collect = 1'b0;
      cut_armed = 1'b0;
      check_cut_transfer();
    end
    if (last) begin
      res_position = 0;
      res_packets = res_packets + 1;
      res_packets_after_reset = res_packets_after_reset + 1;
      if (header_type == TYPE_RESULT && records < REC_DEPTH) begin
        record_slot[records] = header_slot;
        record_flags[records] = header_flags;
        record_symbol[records] = header_symbol;
        record_wait[records] = header_wait;
        record_first[records] = stamp_first;
        record_last[records] = stamp_last;
        records = records + 1;
      end
    end else begin
      res_position = res_position + 1;
    end
  endtask

  always @(posedge clk_div4) begin : result_monitor
    if (core_edges > monitor_start_edge) begin
      if (res_held && !forbid[DIV4] && !domain_busy(DIV4)) begin
        if (!res_tvalid || {res_tlast, res_tdata} != res_held_beat) begin
          fail($sformatf("result beat %0d withdrawn or changed under back-pressure: held tlast=%0b data=%016h, now tvalid=%0b tlast=%0b data=%016h",
                         res_beats, res_held_beat[64], res_held_beat[63:0], res_tvalid, res_tlast, res_tdata));
        end
      end
      if (res_tvalid && forbid[DIV4]) begin
        fail("res_tvalid high while div4 logic is in reset");
      end
      if (res_tvalid && res_tready) begin
        take_result_beat(res_tlast, res_tdata);
      end
      res_held = res_tvalid && !res_tready;
      res_held_beat = {res_tlast, res_tdata};
    end
    if (stall_hold) begin
      res_tready <= 1'b0;
    end else if (stall_percent > 0) begin
      res_tready <= ($urandom % 100) >= stall_percent;
    end else begin
      res_tready <= 1'b1;
    end
  end

  // PORT EDGE CHECK
  // Every output comes from a register of its port's domain, so it may change
  // only after a rising edge of the bench's own divided clock.
  logic [1:0] div2_ports_before = 2'b00;
  logic [66:0] div4_ports_before = 67'd0;

  always @(negedge clk_core) begin : port_edge_check
    logic [1:0] div2_ports;
    logic [66:0] div4_ports;
    div2_ports = {smp_tready, rep_tready};
    div4_ports = {cfg_tready, res_tvalid, res_tlast, res_tdata};
    if (core_edges > monitor_start_edge) begin
      if (div2_ports != div2_ports_before && !div2_edge) begin
        fail($sformatf("smp_tready/rep_tready changed from %b to %b after core edge %0d, which is no div2 edge",
                       div2_ports_before, div2_ports, core_edges));
      end
      if (div4_ports != div4_ports_before && !div4_edge) begin
        fail($sformatf("cfg_tready/res_* changed after core edge %0d, which is no div4 edge", core_edges));
      end
    end
    div2_ports_before = div2_ports;
    div4_ports_before = div4_ports;
  end

  // TIMING FIGURES
  task automatic report_figures();
    longint symbol_cycles;
    longint switch_cycles;
    longint value;
    longint waits;
    int pairs;
    logic usable;
    logic [31:0] gap;
    int group_start;
    int next_group;
    symbol_cycles = -1;
    switch_cycles = -1;
    pairs = 0;
    for (int r = 1; r < records; r++) begin
      if (record_flags[r][1:0] == 0 && record_flags[r - 1][1:0] == 0 && record_wait[r] != 16'hffff &&
          (record_symbol[r] == record_symbol[r - 1] && record_slot[r] > record_slot[r - 1] ||
           record_symbol[r] == record_symbol[r - 1] + 16'd1)) begin
        gap = record_first[r] - record_last[r - 1] - 32'd1;
        value = longint'(gap) - longint'(record_wait[r]);
        if (value < 0) begin
          fail($sformatf("slot %0d of symbol %0d: %0d wait cycles exceed the gap of %0d cycles after the previous satellite",
                         record_slot[r], record_symbol[r], record_wait[r], gap));
        end
        if (value > switch_cycles) begin
          switch_cycles = value;
        end
      end
    end
    group_start = 0;
    while (group_start < records) begin
      next_group = group_start + 1;
      while (next_group < records && record_symbol[next_group] == record_symbol[group_start]) begin
        next_group = next_group + 1;
      end
      if (next_group < records && record_symbol[next_group] == record_symbol[group_start] + 16'd1) begin
        waits = 0;
        usable = 1'b1;
        for (int r = group_start; r <= next_group; r++) begin
          if (r > group_start) waits = waits + longint'(record_wait[r]);
          if (record_flags[r][1:0] != 0 || record_wait[r] == 16'hffff) usable = 1'b0;
        end
        gap = record_first[next_group] - record_first[group_start];
        value = longint'(gap) - waits;
        if (usable && value > symbol_cycles) begin
          symbol_cycles = value;
        end
        if (usable) pairs = pairs + 1;
      end
      group_start = next_group;
    end
    if (pairs == 0 || switch_cycles < 0) begin
      fail("no two consecutive symbols were reported, so the timing figures are not measured");
      return;
    end
    note($sformatf("%0d symbol pairs measured", pairs));
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    $display("FIGURE switch_cycles %0d", switch_cycles);
  endtask

  task automatic check_no_skips();
    int skipped;
    skipped = 0;
    for (int r = 0; r < records; r++) begin
      if (record_flags[r][1:0] != 0) begin
        if (skipped < 4) begin
          fail($sformatf("workload: slot %0d of the period ending at symbol %0d was skipped (flags %02h)",
                         record_slot[r], record_symbol[r], record_flags[r]));
        end
        skipped = skipped + 1;
      end
    end
    if (records == 0) begin
      fail("workload: no result packet received");
    end
  endtask

  // SEQUENCING
  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ns(input longint ns);
    wait_core(int'(cycles_for_ns(ns)));
  endtask

  task automatic pulse_strobe(input int cycles);
    @(negedge clk_core);
    div_strobe = 1'b1;
    wait_core(cycles);
    div_strobe = 1'b0;
  endtask

  // Power-up without scan: all resets asserted, the strobe, then each reset
  // held for its length counted from the strobe.
  task automatic power_up(input int core_ns, input int div2_ns, input int div4_ns, input int strobe_delay);
    longint sampled;
    longint longest;
    longint elapsed_ps;
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    wait_core(strobe_delay);
    pulse_strobe(1);
    sampled = strobe_edge;
    longest = core_ns > div2_ns ? core_ns : div2_ns;
    longest = cycles_for_ns(longest > div4_ns ? longest : div4_ns);
    for (longint t = 1; t <= longest + 1; t++) begin
      @(negedge clk_core);
      // judge no output before the reset has acted in every domain
      if (in_reset == 3'b111 && monitor_start_edge > core_edges) begin
        monitor_start_edge = core_edges;
      end
      elapsed_ps = (core_edges - sampled) * period_ps;
      if (elapsed_ps >= core_ns * 1000 && !rst_core_n) begin
        rst_core_n = 1'b1;
        sequence_event($sformatf("power-up: rst_core_n released after core edge %0d", core_edges));
      end
      if (elapsed_ps >= div2_ns * 1000 && !rst_div2_n) begin
        rst_div2_n = 1'b1;
        sequence_event($sformatf("power-up: rst_div2_n released after core edge %0d", core_edges));
      end
      if (elapsed_ps >= div4_ns * 1000 && !rst_div4_n) begin
        rst_div4_n = 1'b1;
        sequence_event($sformatf("power-up: rst_div4_n released after core edge %0d", core_edges));
      end
    end
    if (monitor_start_edge > core_edges) begin
      fail("the mirrored resets of the three domains never overlapped during power-up");
    end
    wait (!in_reset[CORE] && !in_reset[DIV2] && !in_reset[DIV4]);
    note($sformatf("power-up done, strobe sampled at core edge %0d", sampled));
  endtask

  task automatic start_play();
    smp_next = 0;
    samples_sent = 0;
    dfe_phase = 0;
    rep_next = 0;
    rep_active = 1'b0;
    cfg_next = 0;
    cfg_active = 1'b0;
    cfg_resend_next = 0;
    cfg_resend_end = 0;
    expected_index = 0;
    expected_position = 0;
    res_position = 0;
    smp_run = 1'b1;
    rep_run = 1'b1;
    cfg_run = 1'b1;
  endtask

  task automatic wait_samples(input longint count);
    while (samples_sent < count) @(negedge clk_core);
  endtask

  task automatic wait_result_packets(input int count, input longint timeout_ns, output logic reached);
    longint limit;
    limit = core_edges + cycles_for_ns(timeout_ns);
    while (res_packets < count && core_edges < limit) @(negedge clk_core);
    reached = res_packets >= count;
  endtask

  // end of a compared play: every sample sent, every expected beat received,
  // and nothing more within a settling time
  task automatic finish_compared_play();
    wait (samples_sent >= smp_total || samples_sent >= end_sample);
    wait (expected_index >= res_total);
    wait_ns(4000);
    if (res_position != 0) begin
      fail($sformatf("result packet left open after beat %0d", res_beats));
    end
    note($sformatf("%0d result beats compared, %0d samples sent (%0d lost)", expected_index, samples_sent, smp_dropped));
  endtask

  // end of a play that is no longer compared: enough packets after the
  // reset, or the case played out
  task automatic finish_structural_play(input int minimum_packets);
    while (!(res_packets_after_reset >= minimum_packets && res_position == 0) && samples_sent < smp_total) begin
      @(negedge clk_core);
    end
    if (res_packets_after_reset < minimum_packets) begin
      wait_core(20000);
    end
    if (res_packets_after_reset < minimum_packets) begin
      fail($sformatf("only %0d result packets after the last reset, expected at least %0d",
                     res_packets_after_reset, minimum_packets));
    end
    note($sformatf("%0d result packets after the last reset, %0d samples sent (%0d lost)",
                   res_packets_after_reset, samples_sent, smp_dropped));
  endtask

  // Assert the resets in mask at the negedge after core edge (div4 edge +
  // offset) and release each after its length. The port monitors hold that no
  // handshake completes while the mirrored reset behind a port is active.
  task automatic pulse_resets(input logic [2:0] mask, input int core_ns, input int div2_ns, input int div4_ns,
                              input int offset);
    @(posedge clk_div4);
    repeat (offset) @(posedge clk_core);
    @(negedge clk_core);
    note($sformatf("reset %b asserted after core edge %0d (%0d core edges after a div4 edge)", mask, core_edges, offset));
    hold_resets(mask, core_ns, div2_ns, div4_ns);
  endtask

  // Assert the resets in mask now, at a falling core edge, and release each
  // after its length.
  longint asserted_edge = 0;
  longint released_edge [3] = '{0, 0, 0};

  task automatic hold_resets(input logic [2:0] mask, input int core_ns, input int div2_ns, input int div4_ns);
    int core_cycles;
    int div2_cycles;
    int div4_cycles;
    int longest;
    logic div4_seen;
    core_cycles = int'(cycles_for_ns(core_ns));
    div2_cycles = int'(cycles_for_ns(div2_ns));
    div4_cycles = int'(cycles_for_ns(div4_ns));
    if (mask[CORE]) rst_core_n = 1'b0;
    if (mask[DIV2]) rst_div2_n = 1'b0;
    if (mask[DIV4]) rst_div4_n = 1'b0;
    asserted_edge = core_edges;
    longest = 0;
    if (mask[CORE] && core_cycles > longest) longest = core_cycles;
    if (mask[DIV2] && div2_cycles > longest) longest = div2_cycles;
    if (mask[DIV4] && div4_cycles > longest) longest = div4_cycles;
    div4_seen = 1'b0;
    for (int t = 1; t <= longest; t++) begin
      @(negedge clk_core);
      // once the report is in reset nothing more can leave it: a packet
      // still open then is cut, and a div4 reset alone closes it with one
      // marked beat
      if (mask[DIV4] && in_reset[DIV4] && !div4_seen) begin
        div4_seen = 1'b1;
        expect_cut_beat = mask != 3'b111 && res_position != 0;
        res_position = 0;
      end
      if (mask[CORE] && t == core_cycles) rst_core_n = 1'b1;
      if (mask[DIV2] && t == div2_cycles) rst_div2_n = 1'b1;
      if (mask[DIV4] && t == div4_cycles) rst_div4_n = 1'b1;
      if (t == core_cycles) released_edge[CORE] = core_edges;
      if (t == div2_cycles) released_edge[DIV2] = core_edges;
      if (t == div4_cycles) released_edge[DIV4] = core_edges;
    end
    if (mask[DIV4] && !div4_seen) begin
      fail("div4 reset released before its mirrored reset began");
    end
    wait ((in_reset & mask) == 3'b000 && (sync_first & mask) == 3'b000 && (sync_second & mask) == 3'b000);
  endtask

  // After a reset ends, a beat offered in every cycle must be taken within
  // the reopening bound.
  task automatic check_reopen(input logic [2:0] mask);
    longint smp_released;
    longint cfg_released;
    longint smp_first;
    longint rep_first;
    longint cfg_first;
    logic smp_offered;
    logic rep_offered;
    logic cfg_offered;
    smp_released = 0;
    if (mask[CORE]) smp_released = release_edge[CORE];
    if (mask[DIV2] && release_edge[DIV2] > smp_released) smp_released = release_edge[DIV2];
    cfg_released = release_edge[DIV4];
    smp_offered = smp_tvalid && (mask[CORE] || mask[DIV2]);
    rep_offered = rep_tvalid && (mask[CORE] || mask[DIV2]);
    cfg_offered = cfg_tvalid && mask[DIV4];
    while (core_edges < smp_released + REOPEN_SMP_EDGES + 4 || core_edges < cfg_released + REOPEN_CFG_EDGES + 4) begin
      @(negedge clk_core);
    end
    smp_first = smp_first_accept;
    rep_first = rep_first_accept;
    cfg_first = cfg_first_accept;
    if (smp_offered && (smp_first == 0 || smp_first > smp_released + REOPEN_SMP_EDGES)) begin
      fail($sformatf("sample port not reopened within %0d core edges after the reset ended at core edge %0d (first beat at %0d)",
                     REOPEN_SMP_EDGES, smp_released, smp_first));
    end
    if (rep_offered && (rep_first == 0 || rep_first > smp_released + REOPEN_SMP_EDGES)) begin
      fail($sformatf("replica port not reopened within %0d core edges after the reset ended at core edge %0d (first beat at %0d)",
                     REOPEN_SMP_EDGES, smp_released, rep_first));
    end
    if (cfg_offered && (cfg_first == 0 || cfg_first > cfg_released + REOPEN_CFG_EDGES)) begin
      fail($sformatf("configuration port not reopened within %0d core edges after the reset ended at core edge %0d (first beat at %0d)",
                     REOPEN_CFG_EDGES, cfg_released, cfg_first));
    end
    if (smp_offered) note($sformatf("first sample beat after the reset at +%0d core edges", smp_first - smp_released));
    if (rep_offered) note($sformatf("first replica beat after the reset at +%0d core edges", rep_first - smp_released));
    if (cfg_offered) note($sformatf("first configuration beat after the reset at +%0d core edges", cfg_first - cfg_released));
  endtask

  function automatic int last_segments_packet();
    int found;
    found = -1;
    for (int p = 0; p < cfg_next; p++) begin
      if (cfg_mem[cfg_start[p]][63:56] == TYPE_SEGMENTS) found = p;
    end
    return found;
  endfunction

  // Send one earlier segments packet again and return once its header has
  // been taken, so that a reset asserted now cuts it.
  task automatic open_segments_packet(output logic opened);
    int packet;
    int headers;
    packet = last_segments_packet();
    opened = 1'b0;
    if (packet < 0) begin
      return;
    end
    wait (!cfg_active);
    headers = cfg_headers;
    cfg_repeat_packet = packet;
    cfg_repeat_request = 1'b1;
    wait (cfg_headers > headers);
    opened = 1'b1;
  endtask

  // After a div4 reset the block has stopped, so the configuration sent so
  // far is sent again once the cut packet has ended.
  task automatic resend_configuration();
    wait (!cfg_active);
    cfg_resend_next = 0;
    cfg_resend_end = cfg_next;
  endtask

  // CORE RESET INTO A TRANSFER
  // A slot's last correlated sample comes one symbol of DFE samples (1,096)
  // after the last one of the symbol before, since the slots follow the
  // sample stream. The reset is asserted 40 core cycles after it, inside the
  // transfer of the slot's 32 lane sums, which takes about 130.
  localparam int CUT_SLOT = 3;
  localparam longint CUT_DELAY = 40;

  // 8,919 core cycles at 1 ns, 9,812 at 0.909 ns
  function automatic longint symbol_core_cycles();
    return (SYMBOL_SAMPLES * 2 * DFE_WRAP * 1000 + DFE_STEP * period_ps / 2) / (DFE_STEP * period_ps);
  endfunction

  task automatic run_transfer_cut();
    int latest;
    longint period;
    longint target;
    logic [15:0] symbol;
    logic reached;
    latest = -1;
    while (latest < 0) begin
      wait_result_packets(res_packets + 1, 400000, reached);
      if (!reached) begin
        fail("transfer cut: no result packets to time the reset from");
        return;
      end
      for (int record = 0; record < records; record++) begin
        if (record_slot[record] == CUT_SLOT && record_flags[record][1:0] == 2'b00) latest = record;
      end
    end
    period = symbol_core_cycles();
    target = release_edge[CORE] + longint'(record_last[latest]) + period + CUT_DELAY;
    symbol = record_symbol[latest] + 16'd1;
    while (target < core_edges + 16) begin
      target = target + period;
      symbol = symbol + 16'd1;
    end
    cut_slot = CUT_SLOT;
    cut_symbol = symbol;
    // one step a div2 edge while the reset lasts, and two more
    cut_steps_max = int'((cycles_for_ns(MIN_RESET_CORE_NS) + 1) / 2) + 2;
    cut_checked = 1'b0;
    cut_armed = 1'b1;
    note($sformatf("transfer cut: symbols take %0d core cycles, reset due at core edge %0d in the transfer of slot %0d, symbol %0d",
                   period, target, cut_slot, cut_symbol));
    while (core_edges < target) @(negedge clk_core);
    compare_on = 1'b0;
    flags_forbidden = 8'h10 & ~header_flags;
    flags_check_from = 64'h7fff_ffff_ffff_ffff;
    smp_burst = 1'b1;
    pulse_resets(3'b001, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, 0);
    check_reopen(3'b001);
    smp_burst = 1'b0;
    wait (cut_checked || core_edges > target + 4 * period);
    if (!cut_checked) begin
      fail($sformatf("transfer cut: no result for slot %0d of symbol %0d", cut_slot, cut_symbol));
    end
  endtask

  // SINGLE RESET IN MID-TRAFFIC
  task automatic run_single_reset(input int domain);
    logic reached;
    logic opened;
    logic [2:0] mask;
    mask = 3'b000;
    mask[domain] = 1'b1;
    wait_result_packets(1, 400000, reached);
    if (!reached) begin
      fail("no result packet before the reset point");
      return;
    end
    flags_forbidden = 8'h10 & ~header_flags;
    if (domain == DIV4) begin
      // cut a result packet and a configuration packet together
      while (res_position < 4) @(negedge clk_core);
      // The rest of a cut packet is dropped up to its tlast, so the block
      // must not obey its last beat although it reads as a CONTROL header
      // with run and clear set. Obeying it would clear the reset flag and
      // turn away the SCHEDULE sent again.
      cfg_tail_control = 1'b1;
      cfg_tail_hold = 1'b1;
      fork
        begin
          wait (in_reset[DIV4]);
          cfg_tail_hold = 1'b0;
        end
      join_none
      open_segments_packet(opened);
      if (!opened) begin
        fail("no segments packet sent before the reset point");
        return;
      end
      flags_required = 8'h20;
    end else begin
      // cut a replica packet when one is in flight
      for (longint t = 0; t < cycles_for_ns(200000) && !(rep_active && rep_beat_in_packet >= 64 && rep_beat_in_packet < 400);
           t++) begin
        @(negedge clk_core);
      end
      if (!rep_active) begin
        note("no replica packet in flight at the reset");
      end
      flags_required = domain == DIV2 && rep_active ? 8'h28 : 8'h08;
      smp_burst = 1'b1;
    end
    compare_on = 1'b0;
    flags_check_from = 64'h7fff_ffff_ffff_ffff;
    res_packets_after_reset = 0;
    pulse_resets(mask, 60, 60, 96, int'($urandom % 4));
    if (domain == DIV4 && !expect_cut_beat) begin
      fail("the reset met no open result packet");
    end
    check_reopen(mask);
    // headers that start after this point carry the flags the reset set
    flags_check_from = core_edges + 64;
    wait_core(64);
    smp_burst = 1'b0;
    if (domain == DIV4) begin
      resend_configuration();
    end
    finish_structural_play(8);
    recovery_play();
  endtask

  // RECOVERY AFTER A RESET
  // Firmware's restart after a reset of one domain: a stop, a wait until the
  // occasion in progress has been reported, then the flags cleared, new start
  // numbers, a schedule with first_abs moved back by the samples that the
  // block did not count, and the run. The recovery case plays symbols of the
  // same stream and is compared beat by beat. Its first symbol has no replica,
  // which frees any buffer still holding a replica of a symbol that the
  // stopped schedule did not reach.
  task automatic wait_result_quiet(input longint quiet_ns, input longint timeout_ns);
    int beats;
    longint last;
    longint limit;
    beats = res_beats;
    last = core_edges;
    limit = core_edges + cycles_for_ns(timeout_ns);
    while (core_edges < last + cycles_for_ns(quiet_ns) || res_position != 0) begin
      @(negedge clk_core);
      if (res_beats != beats) begin
        beats = res_beats;
        last = core_edges;
      end
      if (core_edges > limit) begin
        fail($sformatf("result stream not quiet for %0d ns within %0d ns", quiet_ns, timeout_ns));
        return;
      end
    end
  endtask

  task automatic recovery_play();
    longint stop_sample;
    rep_run = 1'b0;
    cfg_run = 1'b0;
    wait (!rep_active && !cfg_active);
    load_followup("recovery");
    cfg_run = 1'b1;
    wait (cfg_next > 0 && !cfg_active);
    cfg_run = 1'b0;
    stop_sample = samples_sent;
    note($sformatf("play stopped at sample %0d", stop_sample));

    // M = 1, so the occasion in progress has been reported two symbols and
    // 500 samples after the stop
    wait_samples(stop_sample + 2 * SYMBOL_SAMPLES + 500);
    wait_result_quiet(2000, 40000);
    if (samples_sent >= longint'(cfg_at[1])) begin
      fail($sformatf("block idle only at sample %0d, after the restart point %0d", samples_sent, cfg_at[1]));
      return;
    end
    if (expect_cut_beat) begin
      fail("a cut result packet was not closed before the restart");
    end
    choose_gains_offset();
    note($sformatf("restart at sample %0d, start numbers moved by %0d, first_abs moved back by %0d",
                   cfg_at[1], gains_start_offset, time_offset));
    flags_required = 8'h00;
    flags_forbidden = 8'h00;
    compare_on = 1'b1;
    cfg_run = 1'b1;
    rep_run = 1'b1;
    finish_compared_play();
  endtask

  // MINIMUM-LENGTH RESETS
  // Every mask of one, two or three resets, each at its minimum length, is
  // asserted at each core offset from a div4 edge that completes a
  // configuration or result beat and from a div2 edge that completes a sample
  // or replica beat. With exact minimum lengths each release falls on the
  // same offset from a divided edge. The events come in a seeded order at
  // seeded points in traffic. Every port behind a reset has a beat waiting
  // when the reset ends: samples in every cycle, a replica probe and an open
  // SEGMENTS packet.
  task automatic wait_transfer_edge(input int clock);
    longint limit;
    limit = core_edges + 4000;
    forever begin
      @(negedge clk_core);
      if (clock == DIV4 && div4_transfer_edge == core_edges) return;
      if (clock == DIV2 && div2_transfer_edge == core_edges) return;
      if (core_edges > limit) begin
        fail($sformatf("no %s transfer within 4000 core cycles", clock == DIV4 ? "div4" : "div2"));
        return;
      end
    end
  endtask

  // A third beat taken means that the header has left the port's two-beat
  // buffer for the parser, so a core reset cuts the probe. A header still
  // held there while both replica buffers are full is taken only after the
  // reset, as a new packet, and the probe then runs to its full length.
  task automatic start_probe(input logic [2:0] mask);
    longint limit;
    wait (!rep_active);
    rep_probe_whole = 1'b0;
    rep_probe_request = 1'b1;
    limit = core_edges + 200;
    while (!(rep_probing && rep_beat_in_packet >= 4) && core_edges < limit) @(negedge clk_core);
    if (!rep_probing || rep_beat_in_packet == 0) begin
      fail("the replica probe was not taken");
    end
    if (mask[CORE] && rep_beat_in_packet < 3) begin
      rep_probe_whole = 1'b1;
    end
    rep_pause = 1'b1;
  endtask

  // A repeated CONTROL run changes nothing while the block runs, and one beat
  // cannot be cut.
  task automatic send_control_run();
    int headers;
    int packet;
    packet = -1;
    for (int p = 0; p < cfg_next; p++) begin
      if (cfg_mem[cfg_start[p]][63:56] == TYPE_CONTROL && cfg_mem[cfg_start[p]][0]) packet = p;
    end
    if (packet < 0) begin
      fail("no CONTROL run sent before the reset event");
      return;
    end
    wait (!cfg_active);
    headers = cfg_headers;
    cfg_repeat_packet = packet;
    cfg_repeat_request = 1'b1;
    wait (cfg_headers > headers);
  endtask

  // The combined reset clears the packet-open bits, so the rest of a packet
  // cut by it would arrive as a bad packet. The ports then get whole packets,
  // offered while the reset is asserted: the configuration sent again, and
  // the case's first replica packet. The configuration includes the segments,
  // because the combined reset also clears the register of active sets.
  task automatic combined_reset_event(input int number, input int clock, input int offset);
    longint transfer;
    logic replicas;
    replicas = rep_run;
    rep_run = 1'b0;
    wait (!rep_active && !cfg_active);
    smp_burst = 1'b1;
    if (clock == DIV4) begin
      send_control_run();
    end
    wait_transfer_edge(clock);
    transfer = core_edges;
    wait_core(offset);
    fork
      hold_resets(3'b111, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
      begin
        // offered once every port has closed
        wait (in_reset == 3'b111);
        @(negedge clk_core);
        rep_probe_whole = 1'b1;
        rep_probe_request = 1'b1;
        cfg_resend_next = 0;
        cfg_resend_end = cfg_next;
      end
    join
    smp_burst = 1'b0;
    print_event(number, 3'b111, clock, offset, transfer);
    check_reopen(3'b111);
    wait (cfg_resend_next >= cfg_resend_end && !cfg_active && !rep_active);
    rep_probe_whole = 1'b0;
    rep_run = replicas;
  endtask

  task automatic print_event(input int number, input logic [2:0] mask, input int clock, input int offset,
                             input longint transfer);
    string released;
    released = "";
    if (mask[CORE]) released = {released, $sformatf(" core %0d", released_edge[CORE])};
    if (mask[DIV2]) released = {released, $sformatf(" div2 %0d", released_edge[DIV2])};
    if (mask[DIV4]) released = {released, $sformatf(" div4 %0d", released_edge[DIV4])};
    $display("reset_min event %0d: mask %b, offset %0d from a %s transfer at core edge %0d, asserted after core edge %0d, released after core edges%s",
             number, mask, offset, clock == DIV4 ? "div4" : "div2", transfer, asserted_edge, released);
  endtask

  task automatic minimum_reset_event(input int number, input logic [2:0] mask, input int clock, input int offset);
    logic opened;
    logic probe;
    logic open_cfg;
    longint transfer;
    if (mask == 3'b111) begin
      combined_reset_event(number, clock, offset);
      return;
    end
    probe = mask[CORE] || mask[DIV2];
    open_cfg = mask[DIV4] || clock == DIV4;
    if (open_cfg) begin
      open_segments_packet(opened);
      cfg_pause = 1'b1;
      if (!opened) begin
        fail("no segments packet sent before the reset event");
      end
    end
    if (probe) begin
      start_probe(mask);
    end
    smp_burst = probe;
    cfg_pause = 1'b0;
    rep_pause = 1'b0;

    wait_transfer_edge(clock);
    transfer = core_edges;
    wait_core(offset);
    hold_resets(mask, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS);
    // The refused sample beat stays offered until the port reopens. More
    // beats in every cycle would run the stream ahead of the DFE's rate.
    smp_burst = 1'b0;
    print_event(number, mask, clock, offset, transfer);
    if (probe && !rep_probing) begin
      fail("the replica probe ended before the reset closed the port");
    end
    check_reopen(mask);
    wait (!cfg_active && !rep_active);
    rep_probe_whole = 1'b0;
    if (mask[DIV4]) begin
      resend_schedule();
    end
  endtask

  // After a div4 reset the table still holds segments and gains, so only
  // the schedule and the run are sent again.
  task automatic resend_schedule();
    wait (!cfg_active);
    cfg_resend_schedule_only = 1'b1;
    cfg_resend_next = 0;
    cfg_resend_end = cfg_next;
    wait (cfg_resend_next >= cfg_resend_end && !cfg_active);
    cfg_resend_schedule_only = 1'b0;
  endtask

  task automatic run_minimum_resets();
    string replay_name;
    int order [42];
    int pick;
    int swap;
    logic [2:0] mask;
    int clock;
    int offset;
    for (int e = 0; e < 42; e++) order[e] = e;
    for (int e = 41; e > 0; e--) begin
      pick = int'($urandom % (e + 1));
      swap = order[e];
      order[e] = order[pick];
      order[pick] = swap;
    end
    // Real replica packets would keep both buffers full and the probes
    // waiting, so only probes reach the replica port until the recovery.
    flags_forbidden = 8'h10;
    compare_on = 1'b0;
    wait_core(500 + int'($urandom % 2000));
    rep_run = 1'b0;
    for (int e = 0; e < 42; e++) begin
      mask = 3'(order[e] / 6 + 1);
      clock = order[e] % 6 < 4 ? DIV4 : DIV2;
      offset = order[e] % 6 < 4 ? order[e] % 6 : order[e] % 6 - 4;
      wait_core(20 + int'($urandom % 600));
      minimum_reset_event(e, mask, clock, offset);
    end
    recovery_play();

    // full reset, then a fresh play of the case from sample 0
    wait_core(1000);
    smp_run = 1'b0;
    rep_run = 1'b0;
    cfg_run = 1'b0;
    wait (!cfg_active && !rep_active && !smp_tvalid);
    pulse_resets(3'b111, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, int'($urandom % 4));
    wait_core(64);
    if (res_position != 0 || expect_cut_beat) begin
      fail("result stream not idle after the full reset");
    end
    replay_name = "smoke";
    void'($value$plusargs("replay=%s", replay_name));
    load_case(replay_name);
    choose_gains_offset();
    note($sformatf("case %s played after a full reset, start numbers moved by %0d", replay_name, gains_start_offset));
    flags_forbidden = 8'h00;
    compare_on = 1'b1;
    start_play();
    finish_compared_play();
  endtask

  // STROBE
  // A strobe sampled on a common rising edge changes nothing; one sampled
  // elsewhere only stretches divided periods. The port edge check and the
  // compared results cover both.
  task automatic strobe_at(input int offset, input int cycles);
    @(posedge clk_div4);
    repeat (3 + offset) @(posedge clk_core);
    @(negedge clk_core);
    div_strobe = 1'b1;
    wait_core(cycles);
    div_strobe = 1'b0;
    note($sformatf("strobe sampled %0d core edges after a common rise, held %0d cycles", offset, cycles));
  endtask

  // Every divided period is stretched to eight core cycles, with the strobe
  // sampled high on the four core edges after each divided rise.
  task automatic stretch_divided(input int periods);
    for (int p = 0; p < periods; p++) begin
      @(posedge clk_div4);
      @(negedge clk_core);
      div_strobe = 1'b1;
      wait_core(4);
      div_strobe = 1'b0;
    end
  endtask

  task automatic run_strobes();
    longint step;
    step = smp_total / 10;
    wait_samples(step);
    strobe_at(0, 1);
    wait_samples(2 * step);
    strobe_at(1, 1);
    wait_samples(3 * step);
    strobe_at(0, 1);
    wait_samples(4 * step);
    strobe_at(2, 1);

    // The late_start case starts its run with the first windows in the ring,
    // so the core takes the first staged slot a few core cycles after it is
    // offered. The staged parameters must hold from the offer on, even when
    // no divided edge follows in time.
    wait (control_run_sent);
    stretch_divided(200);
    note("divided periods stretched for 200 periods after the run started");
    wait_samples(5 * step);
    strobe_at(3, 1);
    wait_samples(6 * step);
    strobe_at(1, 3);
    wait_samples(7 * step);
    strobe_at(0, 2);
  endtask

  // BACK-PRESSURE
  // Random stalls all through. The first packet of the last report before
  // the first stop is also held from its 8th beat until shortly before the
  // restart falls due, so the block stops and idles with a report held.
  task automatic run_back_pressure();
    int stop_packet;
    int position;
    int period_start;
    int held_start;
    logic [15:0] symbol;
    logic [15:0] previous_symbol;
    longint restart_at;
    stall_percent = 30;
    stop_packet = -1;
    for (int p = cfg_packets - 1; p > 0; p--) begin
      if (cfg_mem[cfg_start[p]][63:56] == TYPE_CONTROL && !cfg_mem[cfg_start[p]][0] && cfg_at[p] > 0) stop_packet = p;
    end
    if (stop_packet < 0 || stop_packet + 1 >= cfg_packets) begin
      fail("back-pressure: the case has no stop followed by a restart");
      return;
    end
    restart_at = longint'(cfg_at[stop_packet + 1]);

    // the period whose symbols are followed by a gap is the last before the stop
    held_start = -1;
    period_start = 0;
    position = 0;
    previous_symbol = res_mem[0][31:16];
    for (int beat = 0; beat < res_total && held_start < 0; beat++) begin
      if (position == 0) begin
        symbol = res_mem[beat][31:16];
        if (symbol != previous_symbol && symbol != previous_symbol + 16'd1) held_start = period_start;
        if (symbol != previous_symbol) period_start = beat;
        previous_symbol = symbol;
      end
      position = res_mem[beat][64] ? 0 : position + 1;
    end
    if (held_start < 0) begin
      fail("back-pressure: no gap in the reported symbols marks the stop");
      return;
    end
    while (expected_index < held_start + 8) @(negedge clk_core);
    if (samples_sent + 200 >= restart_at) begin
      note("the report before the stop ran past the restart, so it is not held");
      return;
    end
    stall_hold = 1'b1;
    note($sformatf("report held at result beat %0d (symbol %0d), samples %0d, restart due at %0d",
                   expected_index, res_mem[held_start][31:16], samples_sent, restart_at));
    while (samples_sent + 200 < restart_at) @(negedge clk_core);
    stall_hold = 1'b0;
    note($sformatf("report released at sample %0d, stop sent %0d", samples_sent, control_stop_sent));
    if (!control_stop_sent) begin
      fail("back-pressure: the stop was not sent while the report was held");
    end
  endtask

  // SEQUENCE
  // Scan shift, scan exit into a power-up at the minimum lengths, a play
  // with a strobe in phase and one out of phase, and three restarts, each
  // after a reset of one domain and compared with its own case.
  task automatic scan_shift(input int cycles);
    core_quiet = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int shift = 0; shift < cycles; shift++) begin
      scan_in = 8'($urandom);
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
    sequence_event($sformatf("scan shift of %0d cycles ends at %0.1f ns", cycles, $realtime));
  endtask

  task automatic scan_exit();
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_en = 1'b0;
    test_mode = 1'b0;
    sequence_event($sformatf("scan exit: test_mode low at %0.1f ns with both clocks quiet, resets asserted", $realtime));
    #(SCAN_PERIOD_NS);
    core_quiet = 1'b0;
    power_up(MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, 3 + int'($urandom % 9));
    sequence_event($sformatf("power-up: strobe sampled at core edge %0d", strobe_edge));
  endtask

  task automatic sequence_restart(input int domain, input longint reset_at, input string next_name);
    logic [2:0] mask;
    longint play_end;
    mask = 3'b000;
    mask[domain] = 1'b1;
    play_end = end_sample;
    wait_samples(reset_at);
    if (expected_index < res_total) begin
      note($sformatf("results of case %s from beat %0d on are checked for structure only", case_name, expected_index));
      compare_on = 1'b0;
      flags_required = domain == DIV4 ? 8'h20 : 8'h08;
      flags_check_from = core_edges + 64;
    end
    pulse_resets(mask, MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, int'($urandom % 4));
    sequence_event($sformatf("reset of the %s domain asserted after core edge %0d, released after core edge %0d",
                             domain == CORE ? "core" : domain == DIV2 ? "div2" : "div4", asserted_edge,
                             released_edge[domain]));
    check_reopen(mask);

    // The interrupted play ends, then the block is idle. After a div4 reset
    // the slot in progress is still reported, so a quiet stretch longer than
    // a slot follows the last beat.
    wait (cfg_next >= cfg_packets && rep_next >= rep_packets && !cfg_active && !rep_active);
    if (domain != DIV4) begin
      wait_samples(play_end);
    end
    wait_result_quiet(2000, 40000);
    sequence_event($sformatf("idle after case %s at core edge %0d", case_name, core_edges));
    load_followup(next_name);
    if (samples_sent >= longint'(cfg_at[0])) begin
      fail($sformatf("case %s: idle only at sample %0d, after its restart point %0d", next_name, samples_sent, cfg_at[0]));
    end
    choose_gains_offset();
    flags_required = 8'h00;
    flags_forbidden = 8'h00;
    compare_on = 1'b1;
  endtask

  task automatic run_sequence();
    wait_samples(event_point(0));
    strobe_at(0, 1);
    sequence_event($sformatf("strobe in phase sampled at core edge %0d", strobe_edge));
    wait_samples(event_point(1));
    strobe_at(2, 1);
    sequence_event($sformatf("strobe out of phase sampled at core edge %0d", strobe_edge));
    sequence_restart(CORE, event_point(2), "sequence_core");
    sequence_restart(DIV2, event_point(0), "sequence_div2");
    sequence_restart(DIV4, event_point(0), "sequence_div4");
    finish_compared_play();
    sequence_event($sformatf("last result compared at core edge %0d", core_edges));
  endtask

  // WATCHDOG
  longint watchdog_cycles = 0;

  initial begin : watchdog
    longint limit;
    wait (watchdog_cycles > 0);
    limit = watchdog_cycles;
    if ($value$plusargs("watchdog_cycles=%d", limit)) begin
      note($sformatf("watchdog set to %0d core cycles", limit));
    end
    while (core_edges < limit) @(posedge clk_core);
    fail($sformatf("watchdog: run not finished after %0d core cycles (samples sent %0d of %0d, result beats %0d, expected %0d)",
                   limit, samples_sent, smp_total, res_beats, res_total));
    finish_run();
  end

  // MAIN
  initial begin : main
    int unsigned plusarg_seed;
    string play_name;
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "smoke";
    end
    if ($value$plusargs("seed=%d", plusarg_seed)) begin
      seed = plusarg_seed;
    end
    void'($urandom(seed));
    case (run_name)
      "smoke", "powerup": play_name = "smoke";
      "strobe": play_name = "late_start";
      "segments": play_name = "segments";
      "errors": play_name = "errors";
      "sequence": play_name = "sequence";
      default: play_name = "workload";
    endcase
    void'($value$plusargs("case=%s", play_name));
    wait (period_ps > 0);
    note($sformatf("case %s, seed %0d, core period %0.3f ns", play_name, seed, period_ns));
    load_case(play_name);
    // twice 8.2 ns a sample, and 200 us
    watchdog_cycles = cycles_for_ns(2 * longint'(real'(smp_total) * 8.2) + 200000);
    if (run_name == "reset_min") begin
      watchdog_cycles = 2 * watchdog_cycles;
    end

    if (run_name == "powerup") begin
      // minimal power-up from a random strobe point, configuration offered
      // from inside the reset so that its first beat meets the reopened port
      fork
        power_up(MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, 3 + int'($urandom % 9));
        begin
          wait (in_reset[DIV4]);
          cfg_run = 1'b1;
        end
      join
      check_reopen(3'b100);
      wait_core(64);
      compare_on = 1'b1;
      smp_run = 1'b1;
      rep_run = 1'b1;
    end else if (run_name == "sequence") begin
      scan_shift(2048);
      scan_exit();
      wait_core(64);
      compare_on = 1'b1;
      start_play();
    end else if (run_name == "reset_min") begin
      // from whatever state the simulator starts in
      power_up(MIN_RESET_CORE_NS, MIN_RESET_DIV2_NS, MIN_RESET_DIV4_NS, 3 + int'($urandom % 9));
      wait_core(64);
      compare_on = 1'b1;
      start_play();
    end else begin
      power_up(100, 100, 200, 8);
      wait_core(64);
      compare_on = 1'b1;
      start_play();
    end

    case (run_name)
      "workload": begin
        finish_compared_play();
        check_no_skips();
        report_figures();
      end
      "smoke", "segments", "errors": begin
        finish_compared_play();
      end
      "backpressure": begin
        run_back_pressure();
        finish_compared_play();
      end
      "strobe": begin
        run_strobes();
        finish_compared_play();
      end
      "reset_core": begin
        run_transfer_cut();
        run_single_reset(CORE);
      end
      "reset_div2": run_single_reset(DIV2);
      "reset_div4": run_single_reset(DIV4);
      "reset_min": run_minimum_resets();
      "sequence": run_sequence();
      "powerup": begin
        finish_compared_play();
        run_loop_enable();
      end
      default: fail($sformatf("unknown test %s", run_name));
    endcase
    finish_run();
  end

  // LOOP TURNED ON WHILE RUNNING
  // The loop_enable case follows the compared play on samples of its own,
  // without a reset. Each of its plays turns a slot's loop on while that
  // slot's occasion is correlated, so that the next run's first evaluation
  // of the slot reads its loop-state entry in the cycles in which the loops
  // write it. The play starts on a div4 edge, so that those cycles do not
  // depend on the play before.
  //
  // Samples keep their times at every core period while the cycles between
  // the read and the write do not, so each period has its own case. The run
  // fails at a period without one, because the round would pass there
  // without meeting the write.
  task automatic run_loop_enable();
    case (period_ps)
      1000: load_case("loop_enable");
      909: load_case("loop_enable_909ps");
      default: begin
        fail($sformatf("loop_enable has cases for core periods of 1.0 and 0.909 ns only, not %0.3f ns", period_ns));
        return;
      end
    endcase
    @(posedge clk_div4);
    @(negedge clk_core);
    start_play();
    finish_compared_play();
  endtask

endmodule
