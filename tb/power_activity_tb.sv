`timescale 1ns/1ps

module power_activity_tb;

  // One window of the workload run, between two counts of samples sent by
  // the bench. The sample count is the workload's own time base, so a window
  // covers the same stretch of the workload at any core period. Each bound is
  // the falling core edge after its count is reached. The block's activity is
  // dumped over the window, and the run ends there.
  parameter longint FROM_SAMPLE = 0;
  parameter longint TO_SAMPLE = 1000;
  parameter string VCD_FILE = "activity.vcd";

  doubs_prp_tb bench ();

  // ROOT CLOCK GATES
  // Order: core, div2, div4; each free then idle.
`ifdef NETLIST
  wire [5:0] root_clocks = {bench.dut.\u_clocks.u_gate_core_free.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_core_idle.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div2_free.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div2_idle.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div4_free.u_icg .GCLK,
                            bench.dut.\u_clocks.u_gate_div4_idle.u_icg .GCLK};
  wire activity = bench.dut.\u_clocks.u_gate_core_idle.u_icg .ENA;
`else
  wire [5:0] root_clocks = {bench.dut.u_clocks.u_gate_core_free.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_core_idle.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div2_free.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div2_idle.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div4_free.u_icg.GCLK,
                            bench.dut.u_clocks.u_gate_div4_idle.u_icg.GCLK};
  wire activity = bench.dut.u_clocks.u_gate_core_idle.u_icg.ENA;
`endif

  // ACTIVITY ENABLE TRACE
  always @(activity) begin
    $display("activity: enable %b at %0.1f ns", activity, $realtime);
  end

  // RISING EDGES OF EACH BRANCH IN THE WINDOW
  logic in_window = 1'b0;
  int edges [6] = '{default: 0};

  for (genvar branch = 0; branch < 6; branch++) begin : count
    always @(posedge root_clocks[5 - branch]) begin
      if (in_window) begin
        edges[branch] = edges[branch] + 1;
      end
    end
  end

  // WINDOW
  initial begin : window
    real from_ns;
    longint from_edge;
    wait (bench.samples_sent >= FROM_SAMPLE);
    @(negedge bench.clk_core);
    from_ns = $realtime;
    from_edge = bench.core_edges;
    $dumpfile(VCD_FILE);
    $dumpvars(0, bench.dut);
    in_window = 1'b1;
    $display("activity: window opens at sample %0d, %0.1f ns", FROM_SAMPLE, from_ns);
    wait (bench.samples_sent >= TO_SAMPLE);
    @(negedge bench.clk_core);
    in_window = 1'b0;
    $display("activity: window samples %0d to %0d, %0.1f to %0.1f ns, %0d core cycles", FROM_SAMPLE, TO_SAMPLE,
             from_ns, $realtime, bench.core_edges - from_edge);
    $display("activity: edges core free %0d idle %0d, div2 free %0d idle %0d, div4 free %0d idle %0d",
             edges[0], edges[1], edges[2], edges[3], edges[4], edges[5]);
    $dumpflush;
    $display("activity: DONE");
    $finish(0);
  end

endmodule
