`timescale 1ns/1ps

module clock_sequence_tb;

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int MIN_RESET_CORE_NS = 24;
  localparam int MIN_RESET_DIV2_NS = 24;
  localparam int MIN_RESET_DIV4_NS = 48;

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
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // ROOT CLOCK GATES
  // Order: core, div2, div4; each free then idle.
`ifdef NETLIST
  wire [5:0] root_clocks = {dut.\u_clocks.u_gate_core_free.u_icg .GCLK,
                            dut.\u_clocks.u_gate_core_idle.u_icg .GCLK,
                            dut.\u_clocks.u_gate_div2_free.u_icg .GCLK,
                            dut.\u_clocks.u_gate_div2_idle.u_icg .GCLK,
                            dut.\u_clocks.u_gate_div4_free.u_icg .GCLK,
                            dut.\u_clocks.u_gate_div4_idle.u_icg .GCLK};
`else
  wire [5:0] root_clocks = {dut.u_clocks.u_gate_core_free.u_icg.GCLK,
                            dut.u_clocks.u_gate_core_idle.u_icg.GCLK,
                            dut.u_clocks.u_gate_div2_free.u_icg.GCLK,
                            dut.u_clocks.u_gate_div2_idle.u_icg.GCLK,
                            dut.u_clocks.u_gate_div4_free.u_icg.GCLK,
                            dut.u_clocks.u_gate_div4_idle.u_icg.GCLK};
`endif

  // CORE CLOCK
  // The clock is quiet while core_run is low, as at scan exit. The half
  // periods are whole ps that add up to the period (455 and 454 ps at 0.909
  // ns), since the timescale rounds every delay to 1 ps.
  real period_ns = 1.0;
  longint period_ps = 0;
  real low_ns;
  real high_ns;
  real sample_ns;  // monitor sample point, a quarter period after the rise
  logic core_run = 1'b0;
  longint core_edges = 0;
  longint strobe_edge = -1;
  longint previous_strobe_edge = -1;

  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps < 4) begin
      $fatal(1, "sequence: +period_ns=%0f gives no usable core period", period_ns);
    end
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    sample_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(low_ns);
      if (core_run) begin
        clk_core = 1'b1;
        core_edges++;
        if (div_strobe) begin
          previous_strobe_edge = strobe_edge;
          strobe_edge = core_edges;
        end
      end
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // Core cycles that last at least the given time
  function automatic int cycles_for_ns(input longint ns);
    return int'((ns * 1000 + period_ps - 1) / period_ps);
  endfunction

  // Whether the core edges since the strobe span at least the given time
  function automatic logic held_for_ns(input longint ns);
    return (core_edges - strobe_edge) * period_ps >= ns * 1000;
  endfunction

  // DIVIDED EDGES
  // With zero delay every branch rises in the time step of its core edge.
  // After the last edge s that samples the strobe high, clk_div2 rises
  // exactly at s+2, s+4, ... and clk_div4 at s+4, s+8, ..., so both rise
  // together every fourth edge. An idle branch rises only on its free
  // branch's edges. Edge s itself still runs on the phase from before the
  // strobe, so it is checked against the previous strobe, because an
  // out-of-phase strobe can be sampled on an edge where that phase gives a
  // div2 rise.
  int failures = 0;
  logic monitor_on = 1'b0;
  logic [5:0] risen = 6'd0;
  int rises [6];
  int idle_runs [6];

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("sequence: at core edge %0d: %s", core_edges, message);
    end
  endtask

  for (genvar branch = 0; branch < 6; branch++) begin : g_rise
    always @(posedge root_clocks[branch]) begin
      risen[branch] = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    logic [5:0] due;
    longint since;
    #(sample_ns);
    if (monitor_on) begin
      since = core_edges - (strobe_edge == core_edges ? previous_strobe_edge : strobe_edge);
      due[5] = 1'b1;
      due[3] = since >= 2 && since % 2 == 0;
      due[1] = since >= 4 && since % 4 == 0;
      due[4] = due[5];
      due[2] = due[3];
      due[0] = due[1];
      if ($isunknown(root_clocks)) begin
        fail($sformatf("unknown root clock %b", root_clocks));
      end
      for (int branch = 0; branch < 6; branch++) begin
        if (branch % 2 == 1 && risen[branch] != due[branch]) begin
          fail($sformatf("free branch %0d rose %b, due %b (%0d edges after the strobe)", branch, risen[branch],
                         due[branch], since));
        end
        if (branch % 2 == 0 && risen[branch] && !due[branch]) begin
          fail($sformatf("idle branch %0d rose off its edge (%0d edges after the strobe)", branch, since));
        end
        if (risen[branch]) begin
          rises[branch]++;
        end
      end
    end
    risen = 6'd0;
  end

  task automatic wait_core(input int edges);
    repeat (edges) @(negedge clk_core);
  endtask

  task automatic pulse_strobe();
    @(negedge clk_core);
    div_strobe = 1'b1;
    @(negedge clk_core);
    div_strobe = 1'b0;
  endtask

  // Count idle-branch edges over a window.
  task automatic count_idle_edges(input int edges, output int core_count, output int div2_count,
                                  output int div4_count);
    int start [6];
    for (int branch = 0; branch < 6; branch++) start[branch] = rises[branch];
    wait_core(edges);
    core_count = rises[4] - start[4];
    div2_count = rises[2] - start[2];
    div4_count = rises[0] - start[0];
  endtask

  initial begin : run
    int core_count;
    int div2_count;
    int div4_count;

    wait (period_ps > 0);
    $display("sequence: core period %0d ps", period_ps);

    // SCAN SHIFT
    for (int shift = 0; shift < 64; shift++) begin
      scan_in = $urandom;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end

    // SCAN EXIT
    // All resets asserted, both clocks quiet while test_mode changes, then
    // the strobe and the resets held for their minimum length from it.
    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(SCAN_PERIOD_NS);
    core_run = 1'b1;
    wait_core(5);
    pulse_strobe();
    monitor_on = 1'b1;
    while (!held_for_ns(MIN_RESET_DIV4_NS)) begin
      if (held_for_ns(MIN_RESET_CORE_NS)) rst_core_n = 1'b1;
      if (held_for_ns(MIN_RESET_DIV2_NS)) rst_div2_n = 1'b1;
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    $display("sequence: scan exit, strobe sampled at core edge %0d, resets released at %0d", strobe_edge,
             core_edges);

    // IDLE STOP
    wait_core(200);
    count_idle_edges(400, core_count, div2_count, div4_count);
    $display("sequence: idle, gated edges in 400 core cycles: core %0d, div2 %0d, div4 %0d", core_count,
             div2_count, div4_count);
    if (core_count + div2_count + div4_count != 0) begin
      fail("a gated branch runs with no occasion scheduled");
    end

    // RESTART BY A RESET OF ONE DOMAIN
    // A reset in progress raises the activity enable, so every gated branch
    // runs through it and stops again afterwards.
    for (int domain = 0; domain < 3; domain++) begin
      fork
        begin
          @(negedge clk_core);
          if (domain == 0) rst_core_n = 1'b0;
          if (domain == 1) rst_div2_n = 1'b0;
          if (domain == 2) rst_div4_n = 1'b0;
          wait_core(cycles_for_ns(domain == 2 ? MIN_RESET_DIV4_NS
                                  : domain == 1 ? MIN_RESET_DIV2_NS : MIN_RESET_CORE_NS));
          rst_core_n = 1'b1;
          rst_div2_n = 1'b1;
          rst_div4_n = 1'b1;
        end
        count_idle_edges(120, core_count, div2_count, div4_count);
      join
      $display("sequence: reset of domain %0d alone, gated edges: core %0d, div2 %0d, div4 %0d", domain,
               core_count, div2_count, div4_count);
      if (core_count == 0 || div2_count == 0 || div4_count == 0) begin
        fail($sformatf("a gated branch did not restart during the reset of domain %0d", domain));
      end
      wait_core(200);
      count_idle_edges(200, core_count, div2_count, div4_count);
      if (core_count + div2_count + div4_count != 0) begin
        fail($sformatf("a gated branch still runs after the reset of domain %0d", domain));
      end
    end

    // STROBE OUT OF PHASE
    // The edge counts before this point depend on the core period through
    // the reset lengths, so the strobe's offset from the divider is checked.
    wait_core(3);
    pulse_strobe();
    $display("sequence: second strobe sampled at core edge %0d, %0d edges after the first", strobe_edge,
             strobe_edge - previous_strobe_edge);
    if ((strobe_edge - previous_strobe_edge) % 4 == 0) begin
      fail("the second strobe is in phase with the divider");
    end
    wait_core(400);
    if ($isunknown({smp_tready, rep_tready, cfg_tready, res_tvalid, res_tlast})) begin
      fail("unknown control output");
    end
    $display("sequence: divided rises checked: div2 %0d, div4 %0d; core %0d", rises[3], rises[1], rises[5]);
    if (failures > 0) begin
      $error("sequence: FAIL, %0d failed checks", failures);
    end else begin
      $display("sequence: PASS");
    end
    $finish;
  end

endmodule
