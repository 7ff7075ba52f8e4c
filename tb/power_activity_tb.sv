`timescale 1ns/1ps

module power_activity_tb;

  // One window of the workload run, in ns from time 0. The block's activity
  // is dumped from FROM_NS to TO_NS, and the run ends there.
  parameter real FROM_NS = 0.0;
  parameter real TO_NS = 1000.0;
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
    #(FROM_NS);
    $dumpfile(VCD_FILE);
    $dumpvars(0, bench.dut);
    in_window = 1'b1;
    $display("activity: window %0.1f to %0.1f ns", FROM_NS, TO_NS);
    #(TO_NS - FROM_NS);
    in_window = 1'b0;
    $display("activity: edges core free %0d idle %0d, div2 free %0d idle %0d, div4 free %0d idle %0d",
             edges[0], edges[1], edges[2], edges[3], edges[4], edges[5]);
    $dumpflush;
    $display("activity: DONE");
    $finish(0);
  end

endmodule
