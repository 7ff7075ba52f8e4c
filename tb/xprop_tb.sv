`timescale 1ns/1ps

module xprop_tb;

  localparam int MIN_RESET_CORE_NS = 24;
  localparam int MIN_RESET_DIV2_NS = 24;
  localparam int MIN_RESET_DIV4_NS = 48;
  localparam int STROBE_DELAY_EDGES = 7;
  localparam int REOPEN_LIMIT_EDGES = 64;
  localparam int IDLE_NS = 4000;

  // DFE rate as a fraction of the div2 rate at a 1 ns core period (122.88
  // Msps on 500 MHz). The step is scaled by the core period in ps, so the
  // rate holds in time at any period.
  localparam longint DFE_STEP = 12288;
  localparam longint DFE_WRAP = 50000;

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

  // CORE CLOCK AND THE PORTS' DIVIDER
  // The divided port clocks are the neighbours': they rise together on the
  // fourth core edge after the last edge that samples the strobe high.
  // The half periods are whole ps that add up to the period (455 and 454 ps
  // at 0.909 ns), since the timescale rounds every delay to 1 ps.
  real period_ns = 1.0;
  longint period_ps = 0;
  real low_ns;
  real high_ns;
  real sample_ns;  // root clock sample point, a quarter period after the rise
  longint core_edges = 0;
  longint strobe_edge = -1;
  logic div2_rise = 1'b0;

  initial begin : clock_generator
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps < 4) begin
      $fatal(1, "xprop: +period_ns=%0f gives no usable core period", period_ns);
    end
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    sample_ns = real'(period_ps / 4) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      core_edges++;
      div2_rise = strobe_edge >= 0 && core_edges - strobe_edge >= 4 && (core_edges - strobe_edge) % 2 == 0;
      if (div_strobe) begin
        strobe_edge = core_edges;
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

  // ROOT CLOCK GATES
  // A gated branch must run through the resets. A clock gate whose enable is
  // unknown still gives 0 to X edges, which reset the registers behind it in
  // a four-state run, so the gate outputs themselves are checked.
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

  // CHECKS
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("xprop: at core edge %0d: %s", core_edges, message);
    end
  endtask

  function automatic logic controls_known();
    return !$isunknown({smp_tready, rep_tready, cfg_tready, res_tvalid, res_tlast, scan_out})
           && !(res_tvalid === 1'b1 && $isunknown(res_tdata));
  endfunction

  always @(posedge clk_core) begin
    #(sample_ns);
    if (strobe_edge >= 0 && core_edges >= strobe_edge + 2 && $isunknown(root_clocks)) begin
      fail($sformatf("unknown root clock (core, div2, div4; free, idle): %b", root_clocks));
    end
  end

  initial begin : run
    int idle_edges;
    longint dfe_phase;
    int offered;
    int refused;
    longint released_edge;
    longint ready_edge;
    longint rep_ready_edge;
    longint cfg_ready_edge;
    logic started_unknown;

    wait (period_ps > 0);
    if (!$value$plusargs("idle_edges=%d", idle_edges)) begin
      idle_edges = cycles_for_ns(IDLE_NS);
    end
    $display("xprop: core period %0d ps", period_ps);

    // POWER-UP
    // Every reset asserted from time zero, the strobe, then each reset held
    // for its minimum length counted from the edge that samples the strobe.
    @(negedge clk_core);
    started_unknown = $isunknown({smp_tready, rep_tready, cfg_tready, res_tvalid});
    repeat (STROBE_DELAY_EDGES - 1) @(negedge clk_core);
    div_strobe = 1'b1;
    @(negedge clk_core);
    div_strobe = 1'b0;
    while (!held_for_ns(MIN_RESET_DIV4_NS)) begin
      if (held_for_ns(MIN_RESET_CORE_NS)) rst_core_n = 1'b1;
      if (held_for_ns(MIN_RESET_DIV2_NS)) rst_div2_n = 1'b1;
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    released_edge = core_edges;
    if (!started_unknown) begin
      fail("the ready and valid outputs were known before reset, so the run did not start from X");
    end

    // IDLE
    // No occasion is scheduled. Samples come at the DFE's rate, and every
    // control output must be known at every core edge from here on. The
    // window is a time, so it carries the same samples at any core period.
    ready_edge = -1;
    rep_ready_edge = -1;
    cfg_ready_edge = -1;
    dfe_phase = 0;
    offered = 0;
    refused = 0;
    repeat (idle_edges) begin
      @(negedge clk_core);
      if (!controls_known()) begin
        fail($sformatf("unknown output: smp_tready %b rep_tready %b cfg_tready %b res_tvalid %b res_tlast %b scan_out %b",
                       smp_tready, rep_tready, cfg_tready, res_tvalid, res_tlast, scan_out));
      end
      if (res_tvalid === 1'b1) begin
        fail("result beat offered with no occasion scheduled");
      end
      if (ready_edge < 0 && smp_tready === 1'b1) begin
        ready_edge = core_edges;
      end
      if (rep_ready_edge < 0 && rep_tready === 1'b1) begin
        rep_ready_edge = core_edges;
      end
      if (cfg_ready_edge < 0 && cfg_tready === 1'b1) begin
        cfg_ready_edge = core_edges;
      end
      if (div2_rise) begin
        if (smp_tvalid) begin
          offered++;
          if (smp_tready !== 1'b1) begin
            refused++;
          end
        end
        if (ready_edge >= 0) begin
          dfe_phase = dfe_phase + DFE_STEP * period_ps;
        end
        smp_tvalid = dfe_phase >= DFE_WRAP * 1000;
        if (smp_tvalid) begin
          dfe_phase = dfe_phase - DFE_WRAP * 1000;
          smp_tdata = $urandom;
        end
      end
    end

    // VERDICT
    if (ready_edge < 0) begin
      fail("smp_tready never rose after the resets");
    end else if (ready_edge - released_edge > REOPEN_LIMIT_EDGES) begin
      fail($sformatf("smp_tready rose %0d core edges after the resets, limit %0d", ready_edge - released_edge,
                     REOPEN_LIMIT_EDGES));
    end
    if (rep_ready_edge < 0 || cfg_ready_edge < 0) begin
      fail("rep_tready or cfg_tready never rose after the resets");
    end
    if (refused > 0 || offered < idle_edges / 20) begin
      fail($sformatf("%0d of %0d samples refused", refused, offered));
    end
    $display("xprop: strobe at core edge %0d, resets released at %0d", strobe_edge, released_edge);
    $display("xprop: smp_tready high at %0d, rep_tready at %0d, cfg_tready at %0d", ready_edge, rep_ready_edge,
             cfg_ready_edge);
    $display("xprop: %0d idle core edges checked, %0d samples offered, %0d refused", idle_edges, offered, refused);
    if (failures > 0) begin
      $error("xprop: FAIL, %0d failed checks", failures);
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
