`timescale 1ns/1ps

module netlist_sequence_tb;

  parameter string REPORT_FILE = "netlist_sequence.rpt";

  localparam longint MAX_CORE_CYCLES = 100000;
  localparam int MAX_MESSAGES = 20;
  localparam real MIN_RESET_NS [3] = '{24.0, 24.0, 48.0};

  doubs_prp_tb bench ();

  // ROOT CLOCK GATES
  // Order: core, div2, div4; each free then idle.
`ifdef NETLIST
  wire [0:5] root_clocks = {bench.dut.\u_clocks.u_gate_core_free.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_core_idle.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div2_free.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div2_idle.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div4_free.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div4_idle.u_icg .GCLK};
`else
  wire [0:5] root_clocks = {bench.dut.u_clocks.u_gate_core_free.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_core_idle.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div2_free.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div2_idle.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div4_free.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div4_idle.u_icg.GCLK};
`endif

  wire [2:0] reset_pins = {bench.rst_div4_n, bench.rst_div2_n, bench.rst_core_n};

  string branch_names [6] = '{"core free", "core idle", "div2 free", "div2 idle", "div4 free", "div4 idle"};
  string domain_names [3] = '{"core", "div2", "div4"};
  string pin_names [3] = '{"rst_core_n", "rst_div2_n", "rst_div4_n"};

  // MISSES
  int misses = 0;
  string miss_lines [$];

  function automatic string pad(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic void miss(input longint edge_number, input string message);
    string line;
    misses++;
    line = $sformatf("core edge %0d (%0.1f ns): %s", edge_number, $realtime, message);
    if (misses <= MAX_MESSAGES) begin
      miss_lines.push_back(line);
      $display("monitor: MISS at %s", line);
    end
  endfunction

  // Delays every expected divided edge by this many core edges. It is only
  // there to see the monitor fail.
  int expected_delay = 0;

  initial begin
    void'($value$plusargs("expected_delay=%d", expected_delay));
  end

  // EDGE STATE
  // An edge stays open from its trigger (a core edge in functional mode, a
  // scan_clk edge in shift mode) until the next trigger or the end of the
  // run. Every root gate rises in the time step of its trigger.
  longint core_edges = 0;
  longint scan_edges = 0;
  logic edge_open = 1'b0;
  logic edge_on_scan = 1'b0;
  logic edge_synced = 1'b0;
  longint edge_strobe = -1;
  longint edge_number = 0;
  realtime edge_time = 0.0;
  logic [0:5] risen = '0;
  logic [0:5] due = '0;
  logic [0:5] known = '0;

  // Divider state: synced after a strobe sampled on a core edge, with
  // last_strobe that edge. Before the first strobe, and after shift mode,
  // the phase runs free and is taken from the first divided rises.
  logic synced = 1'b0;
  longint last_strobe = -1;
  longint free_reference [6] = '{default: -1};

  // Counts and periods
  longint rises_functional [6] = '{default: 0};
  longint rises_free_phase [6] = '{default: 0};
  longint rises_scan [6] = '{default: 0};
  longint last_rise [6] = '{default: -1};
  longint shortest_period [6] = '{default: 0};

  // IDLE STOPS AND RESTARTS
  // A stop is the first rise of the free branch that the idle branch
  // misses, a restart the first rise that it follows again. running is 1
  // running, 0 stopped and -1 before the first edge.
  int running [6] = '{default: -1};
  longint stop_edges [6][$];
  longint restart_edges [6][$];

  function automatic void track_idle(input int branch, input logic rose);
    if (rose && running[branch] == 0) begin
      restart_edges[branch].push_back(edge_number);
      $display("monitor: %s restart at core edge %0d", branch_names[branch], edge_number);
    end
    if (!rose && running[branch] != 0) begin
      stop_edges[branch].push_back(edge_number);
      $display("monitor: %s stop at core edge %0d", branch_names[branch], edge_number);
    end
    running[branch] = rose;
  endfunction

  // CHECK OF ONE EDGE
  function automatic void close_edge();
    if (!edge_open) begin
      return;
    end
    edge_open = 1'b0;

    if (edge_on_scan) begin
      for (int branch = 0; branch < 6; branch++) begin
        if (risen[branch]) begin
          rises_scan[branch]++;
        end else begin
          miss(edge_number, $sformatf("%s did not rise on scan_clk edge %0d in shift mode", branch_names[branch],
                                      scan_edges));
        end
      end
      risen = '0;
      return;
    end

    // free branches: on the divider's edges only
    for (int branch = 0; branch < 6; branch += 2) begin
      if (known[branch] && risen[branch] != due[branch]) begin
        miss(edge_number, $sformatf("%s %s, due %s (%s)", branch_names[branch],
                                    risen[branch] ? "rose" : "did not rise", due[branch] ? "a rise" : "none",
                                    edge_synced ? $sformatf("%0d core edges after the strobe at %0d",
                                                            edge_number - edge_strobe, edge_strobe)
                                                : $sformatf("free phase from the rise at %0d",
                                                            free_reference[branch])));
      end
      if (!known[branch] && risen[branch] && free_reference[branch] < 0) begin
        free_reference[branch] = edge_number;
      end
      if (risen[branch]) begin
        if (last_rise[branch] >= 0 && (shortest_period[branch] == 0
                                       || edge_number - last_rise[branch] < shortest_period[branch])) begin
          shortest_period[branch] = edge_number - last_rise[branch];
        end
        last_rise[branch] = edge_number;
      end
    end
    if (risen[4] && !risen[2]) begin
      miss(edge_number, "div4 free rose without div2 free");
    end

    // idle branches: only on edges of their free branch
    for (int branch = 1; branch < 6; branch += 2) begin
      if (risen[branch] && !risen[branch - 1]) begin
        miss(edge_number, $sformatf("%s rose without %s", branch_names[branch], branch_names[branch - 1]));
      end
      if (risen[branch - 1]) begin
        track_idle(branch, risen[branch]);
      end
    end

    for (int branch = 0; branch < 6; branch++) begin
      if (risen[branch]) begin
        if (edge_synced) begin
          rises_functional[branch]++;
        end else begin
          rises_free_phase[branch]++;
        end
      end
    end
    risen = '0;
  endfunction

  // ROOT GATE RISES
  for (genvar branch = 0; branch < 6; branch++) begin : g_rise
    always @(posedge root_clocks[branch]) begin
      if (!edge_open || $realtime != edge_time) begin
        miss(core_edges, $sformatf("%s rose off any clock edge", branch_names[branch]));
      end else if (risen[branch]) begin
        miss(edge_number, $sformatf("%s rose twice on one edge", branch_names[branch]));
      end
      risen[branch] = 1'b1;
    end
  end

  always @(root_clocks) begin
    if ($isunknown(root_clocks)) begin
      miss(core_edges, $sformatf("unknown root clock %b", root_clocks));
    end
  end

  // STROBES
  // Consecutive edges that sample the strobe high make one strobe, which
  // counts from its last edge. It is in phase when it is one edge long and
  // falls on a common rise of the divided clocks.
  longint strobe_first = -1;
  int strobe_length = 0;
  string strobe_kind = "";
  int strobes_in_phase = 0;
  int strobes_out_of_phase = 0;
  int strobes_first = 0;
  string strobe_lines [$];

  function automatic void close_strobe();
    string kind;
    if (strobe_length == 0) begin
      return;
    end
    kind = strobe_kind;
    if (kind == "in phase" && strobe_length > 1) begin
      kind = "out of phase";
    end
    if (kind == "in phase") strobes_in_phase++;
    if (kind == "out of phase") strobes_out_of_phase++;
    if (kind == "first") strobes_first++;
    if (strobe_length == 1) begin
      strobe_lines.push_back($sformatf("  sampled at core edge %0d, %s", last_strobe, kind));
    end else begin
      strobe_lines.push_back($sformatf("  sampled at core edges %0d to %0d, %s", strobe_first, last_strobe, kind));
    end
    $display("monitor: strobe sampled at core edge %0d, %0d edges long, %s", last_strobe, strobe_length, kind);
    strobe_length = 0;
  endfunction

  function automatic void sample_strobe(input logic strobe);
    if ($isunknown(strobe)) begin
      miss(core_edges, "div_strobe unknown at a core edge");
    end
    if (strobe !== 1'b1) begin
      close_strobe();
      return;
    end
    if (strobe_length == 0) begin
      strobe_first = core_edges;
      if (synced) begin
        strobe_kind = (core_edges - last_strobe) % 4 == 0 ? "in phase" : "out of phase";
      end else begin
        strobe_kind = "first";
      end
    end
    strobe_length++;
    synced = 1'b1;
    last_strobe = core_edges;
    sequence_strobe();
  endfunction

  // POWER-UP AND SCAN EXIT
  // Both start with all three resets asserted. The first strobe after that
  // starts the minimum lengths, so no pin may be released before it or
  // earlier than its minimum after it.
  logic sequence_open = 1'b1;
  logic sequence_struck = 1'b0;
  string sequence_name = "power-up";
  realtime sequence_strobe_time = 0.0;
  longint sequence_strobe_edge = 0;
  logic [2:0] sequence_released = 3'b000;
  int scan_exits = 0;
  int power_ups = 0;
  string sequence_lines [$];
  string sequence_line = "";

  function automatic void sequence_strobe();
    if (!sequence_open || sequence_struck) begin
      return;
    end
    if (reset_pins != 3'b000) begin
      miss(core_edges, $sformatf("%s strobe with reset pins %b not all asserted", sequence_name, reset_pins));
    end
    sequence_struck = 1'b1;
    sequence_strobe_time = $realtime;
    sequence_strobe_edge = core_edges;
    sequence_released = 3'b000;
    sequence_line = $sformatf("  %s: strobe at core edge %0d, released", sequence_name, core_edges);
  endfunction

  function automatic void sequence_release(input int domain);
    real held;
    if (!sequence_open) begin
      return;
    end
    if (!sequence_struck) begin
      miss(core_edges, $sformatf("%s: %s released before the strobe", sequence_name, pin_names[domain]));
      sequence_open = 1'b0;
      return;
    end
    held = $realtime - sequence_strobe_time;
    if (held < MIN_RESET_NS[domain]) begin
      miss(core_edges, $sformatf("%s: %s released %0.1f ns after the strobe, under its %0.0f ns", sequence_name,
                                 pin_names[domain], held, MIN_RESET_NS[domain]));
    end
    sequence_released[domain] = 1'b1;
    sequence_line = {sequence_line, $sformatf(" %s after %0.1f ns (edge %0d)", domain_names[domain], held, core_edges)};
    if (sequence_released == 3'b111) begin
      sequence_lines.push_back(sequence_line);
      $display("monitor: %s", sequence_line.substr(2, sequence_line.len() - 1));
      if (sequence_name == "scan exit") scan_exits++;
      else power_ups++;
      sequence_open = 1'b0;
    end
  endfunction

  // RESET PULSES
  realtime reset_from [3] = '{default: 0.0};
  longint reset_from_edge [3] = '{default: 0};
  logic [2:0] reset_others [3] = '{default: 3'b000};
  int resets_alone [3] = '{default: 0};
  string reset_lines [$];

  for (genvar domain = 0; domain < 3; domain++) begin : g_reset
    always @(negedge reset_pins[domain]) begin
      reset_from[domain] = $realtime;
      reset_from_edge[domain] = core_edges;
      reset_others[domain] = reset_pins;
    end

    always @(posedge reset_pins[domain]) begin
      logic alone;
      alone = reset_others[domain] == ~(3'b001 << domain) && reset_pins == 3'b111;
      if (alone) resets_alone[domain]++;
      reset_lines.push_back($sformatf("  %s low after core edge %0d for %0.1f ns (%s)", pad(pin_names[domain], 10),
                                      reset_from_edge[domain], $realtime - reset_from[domain],
                                      alone ? "alone" : "with another domain"));
      sequence_release(domain);
    end
  end

  // TRIGGERS
  always @(posedge bench.clk_core) begin
    core_edges++;
    if (core_edges > MAX_CORE_CYCLES) begin
      miss(core_edges, $sformatf("the run is longer than %0d core cycles", MAX_CORE_CYCLES));
      $finish;
    end
    if (bench.test_mode === 1'b0) begin
      close_edge();
      edge_open = 1'b1;
      edge_on_scan = 1'b0;
      edge_number = core_edges;
      edge_time = $realtime;
      edge_synced = synced;
      edge_strobe = last_strobe;
      known = 6'b100000;
      due = 6'b100000;
      if (synced) begin
        longint since;
        since = core_edges - last_strobe - expected_delay;
        known = 6'b101010;
        due[2] = since >= 2 && since % 2 == 0;
        due[4] = since >= 4 && since % 4 == 0;
      end else begin
        for (int branch = 2; branch < 6; branch += 2) begin
          if (free_reference[branch] >= 0) begin
            known[branch] = 1'b1;
            due[branch] = (core_edges - free_reference[branch]) % (branch == 2 ? 2 : 4) == 0;
          end
        end
      end
      sample_strobe(bench.div_strobe);
    end
  end

  always @(posedge bench.scan_clk) begin
    if (bench.test_mode === 1'b1) begin
      close_edge();
      scan_edges++;
      edge_open = 1'b1;
      edge_on_scan = 1'b1;
      edge_number = core_edges;
      edge_time = $realtime;
    end
  end

  // SHIFT MODE
  // The clocks must be quiet while test_mode changes. Shift mode leaves the
  // divider phase free, so the phase is taken again after the exit.
  logic shift_mode = 1'b0;
  string shift_lines [$];
  realtime last_clock_rise = -1.0;
  realtime mode_change_time = 0.0;
  string quiet_before = "";
  string mode_change_line = "";

  always @(posedge bench.clk_core or posedge bench.scan_clk) begin
    if (mode_change_line != "") begin
      shift_lines.push_back($sformatf("%s, clocks quiet %s before and %0.1f ns after", mode_change_line,
                                      quiet_before, $realtime - mode_change_time));
      mode_change_line = "";
    end
    last_clock_rise = $realtime;
  end

  function automatic void change_mode(input logic mode);
    if ($isunknown(mode)) begin
      miss(core_edges, "test_mode unknown");
      return;
    end
    if (mode == shift_mode) begin
      return;
    end
    shift_mode = mode;
    if (bench.clk_core !== 1'b0 || bench.scan_clk !== 1'b0) begin
      miss(core_edges, $sformatf("test_mode changed with clk_core %b and scan_clk %b", bench.clk_core,
                                 bench.scan_clk));
    end
    close_strobe();
    mode_change_time = $realtime;
    quiet_before = last_clock_rise < 0.0 ? "from time 0" : $sformatf("%0.1f ns", $realtime - last_clock_rise);
    if (mode) begin
      mode_change_line = $sformatf("  test_mode rose at %0.1f ns", $realtime);
      synced = 1'b0;
      last_strobe = -1;
      free_reference = '{default: -1};
      last_rise = '{default: -1};
      // every branch runs in shift mode, so a stopped one restarts here
      for (int branch = 1; branch < 6; branch += 2) begin
        if (running[branch] == 0) restart_edges[branch].push_back(core_edges);
        running[branch] = 1;
      end
      sequence_open = 1'b0;
    end else begin
      mode_change_line = $sformatf("  test_mode fell at %0.1f ns after %0d scan_clk edges", $realtime, scan_edges);
      if (reset_pins != 3'b000) begin
        miss(core_edges, $sformatf("scan exit with reset pins %b not all asserted", reset_pins));
      end
      sequence_open = 1'b1;
      sequence_struck = 1'b0;
      sequence_name = "scan exit";
    end
  endfunction

  always @(bench.test_mode) begin
    change_mode(bench.test_mode);
  end

  // REPORT
  final begin
    int file;
    string verdict;
    string missing;
    logic bench_passed;
    close_edge();
    close_strobe();
    if (mode_change_line != "") begin
      shift_lines.push_back({mode_change_line, ", no clock edge after it"});
    end

    missing = "";
    for (int branch = 0; branch < 6; branch++) begin
      if (rises_functional[branch] == 0) missing = {missing, " ", branch_names[branch], " rises,"};
      if (rises_scan[branch] == 0) missing = {missing, " ", branch_names[branch], " shift edges,"};
    end
    for (int branch = 1; branch < 6; branch += 2) begin
      if (stop_edges[branch].size() == 0 || restart_edges[branch].size() == 0) begin
        missing = {missing, " ", branch_names[branch], " stop and restart,"};
      end
    end
    for (int domain = 0; domain < 3; domain++) begin
      if (resets_alone[domain] == 0) missing = {missing, " reset of ", domain_names[domain], " alone,"};
    end
    if (strobes_in_phase == 0) missing = {missing, " strobe in phase,"};
    if (strobes_out_of_phase == 0) missing = {missing, " strobe out of phase,"};
    if (scan_exits == 0) missing = {missing, " scan exit,"};
    bench_passed = bench.run_finished && bench.error_count == 0;
    if (misses == 0 && bench_passed && missing == "") begin
      verdict = "PASS";
    end else begin
      verdict = $sformatf("FAIL (%0d monitor misses, bench %s", misses,
                          bench_passed ? "passed" : bench.run_finished ? "failed" : "did not finish");
      if (missing != "") begin
        verdict = {verdict, ", not covered:", missing.substr(0, missing.len() - 2)};
      end
      verdict = {verdict, ")"};
    end

    file = $fopen(REPORT_FILE, "w");
    if (file == 0) begin
      $display("monitor: cannot write %s", REPORT_FILE);
    end else begin
`ifdef NETLIST
      $fdisplay(file, "Clock and reset sequence, netlist, test %s, seed %0d", bench.run_name, bench.seed);
`else
      $fdisplay(file, "Clock and reset sequence, RTL, test %s, seed %0d", bench.run_name, bench.seed);
`endif
      $fdisplay(file, "Run length: %0d core cycles (limit %0d), %0d scan_clk cycles, %0.1f ns", core_edges,
                MAX_CORE_CYCLES, scan_edges, $realtime);
      $fdisplay(file, "Core period: %0d ps", bench.period_ps);
      $fdisplay(file, "");
      $fdisplay(file, "Rising edges checked");
      $fdisplay(file, "  %s %12s %12s %12s %10s %6s %9s", pad("branch", 10), "after strobe", "free phase", "shift mode",
                "shortest", "stops", "restarts");
      for (int branch = 0; branch < 6; branch++) begin
        $fdisplay(file, "  %s %12d %12d %12d %10s %6s %9s", pad(branch_names[branch], 10), rises_functional[branch],
                  rises_free_phase[branch], rises_scan[branch],
                  branch % 2 == 0 ? $sformatf("%0d", shortest_period[branch]) : "-",
                  branch % 2 == 1 ? $sformatf("%0d", stop_edges[branch].size()) : "-",
                  branch % 2 == 1 ? $sformatf("%0d", restart_edges[branch].size()) : "-");
      end
      $fdisplay(file, "");
      $fdisplay(file, "Strobes: %0d in phase, %0d out of phase, %0d first after power-up or scan exit",
                strobes_in_phase, strobes_out_of_phase, strobes_first);
      foreach (strobe_lines[line]) $fdisplay(file, "%s", strobe_lines[line]);
      $fdisplay(file, "");
      $fdisplay(file, "Power-up and scan exit: %0d power-up, %0d scan exit", power_ups, scan_exits);
      foreach (shift_lines[line]) $fdisplay(file, "%s", shift_lines[line]);
      foreach (sequence_lines[line]) $fdisplay(file, "%s", sequence_lines[line]);
      $fdisplay(file, "");
      $fdisplay(file, "Reset pulses: core %0d, div2 %0d, div4 %0d alone", resets_alone[0], resets_alone[1],
                resets_alone[2]);
      foreach (reset_lines[line]) $fdisplay(file, "%s", reset_lines[line]);
      $fdisplay(file, "");
      $fdisplay(file, "Idle stops and restarts, as core edges: first rise missed to first rise again");
      for (int branch = 1; branch < 6; branch += 2) begin
        string line;
        line = $sformatf("  %s", branch_names[branch]);
        foreach (stop_edges[branch][index]) begin
          if (index % 8 == 0 && index > 0) begin
            $fdisplay(file, "%s", line);
            line = "           ";
          end
          line = {line, $sformatf(" %0d-%s", stop_edges[branch][index],
                                  index < restart_edges[branch].size() ? $sformatf("%0d", restart_edges[branch][index])
                                                                       : "end")};
          if (index + 1 < stop_edges[branch].size()) line = {line, ","};
        end
        $fdisplay(file, "%s", line);
      end
      $fdisplay(file, "");
      $fdisplay(file, "Monitor misses: %0d", misses);
      foreach (miss_lines[line]) $fdisplay(file, "  %s", miss_lines[line]);
      $fdisplay(file, "");
      $fdisplay(file, "Bench: %s, %0d errors", bench.run_finished ? "finished" : "did not finish", bench.error_count);
      $fdisplay(file, "Monitor verdict: %s", verdict);
      $fclose(file);
    end
    $display("monitor: %0d core cycles, %0d misses, verdict %s", core_edges, misses, verdict);
  end

endmodule
