`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam int MIN_RESET_CORE_NS = 24;
  localparam int MIN_RESET_DIV2_NS = 24;
  localparam int MIN_RESET_DIV4_NS = 48;
  localparam int STROBE_DELAY_EDGES = 7;
  localparam int REOPEN_LIMIT_EDGES = 64;

  // DFE rate as a fraction of the div2 rate (122.88 Msps on 500 MHz)
  localparam int DFE_STEP = 12288;
  localparam int DFE_WRAP = 50000;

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
  longint core_edges = 0;
  longint strobe_edge = -1;
  logic div2_rise = 1'b0;

  always begin
    #(CORE_PERIOD_NS / 2.0);
    clk_core = 1'b1;
    core_edges++;
    div2_rise = strobe_edge >= 0 && core_edges - strobe_edge >= 4 && (core_edges - strobe_edge) % 2 == 0;
    if (div_strobe) begin
      strobe_edge = core_edges;
    end
    #(CORE_PERIOD_NS / 2.0);
    clk_core = 1'b0;
  end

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
    #(CORE_PERIOD_NS / 4.0);
    if (strobe_edge >= 0 && core_edges >= strobe_edge + 2 && $isunknown(root_clocks)) begin
      fail($sformatf("unknown root clock (core, div2, div4; free, idle): %b", root_clocks));
    end
  end

  initial begin : run
    int idle_edges;
    int dfe_phase;
    int offered;
    int refused;
    longint released_edge;
    longint ready_edge;
    longint rep_ready_edge;
    longint cfg_ready_edge;
    logic started_unknown;

    if (!$value$plusargs("idle_edges=%d", idle_edges)) begin
      idle_edges = 4000;
    end

    // POWER-UP
    // Every reset asserted from time zero, the strobe, then each reset held
    // for its minimum length counted from the edge that samples the strobe.
    @(negedge clk_core);
    started_unknown = $isunknown({smp_tready, rep_tready, cfg_tready, res_tvalid});
    repeat (STROBE_DELAY_EDGES - 1) @(negedge clk_core);
    div_strobe = 1'b1;
    @(negedge clk_core);
    div_strobe = 1'b0;
    while (real'(core_edges - strobe_edge) * CORE_PERIOD_NS < real'(MIN_RESET_DIV4_NS)) begin
      if (real'(core_edges - strobe_edge) * CORE_PERIOD_NS >= real'(MIN_RESET_CORE_NS)) rst_core_n = 1'b1;
      if (real'(core_edges - strobe_edge) * CORE_PERIOD_NS >= real'(MIN_RESET_DIV2_NS)) rst_div2_n = 1'b1;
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
    // control output must be known at every core edge from here on.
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
          dfe_phase = dfe_phase + DFE_STEP;
        end
        smp_tvalid = dfe_phase >= DFE_WRAP;
        if (smp_tvalid) begin
          dfe_phase = dfe_phase - DFE_WRAP;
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
