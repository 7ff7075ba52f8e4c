`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED_BITS = 96;
  localparam real SCAN_PERIOD_NS = 10.0;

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

  // CORE CLOCK
  // clk_core keeps running through the shift, so a chain that the root mux
  // does not hold on scan_clk shows up as wrong bits. The half periods are
  // whole ps that add up to the period.
  real period_ns = 1.0;
  longint period_ps = 0;

  initial begin : clock_generator
    real low_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = longint'(period_ns * 1000.0);
    if (period_ps < 4) begin
      $fatal(1, "scan: +period_ns=%0f gives no usable core period", period_ns);
    end
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // CHAIN LENGTHS
  int chains = 0;
  int chain_length [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];

  initial begin : shift
    int mismatches;
    int failures;
    string name;
    logic expected;
    logic inverted;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > CHAINS) begin
      $fatal(1, "scan: +chains must give the chain count, 1 to %0d", CHAINS);
    end
    for (int chain = 0; chain < chains; chain++) begin
      name = $sformatf("chain%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1
          || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: no usable length for chain %0d", chain);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    // Every scan flop gives QN, so a chain of odd length inverts.
    failures = 0;
    #(5 * SCAN_PERIOD_NS);
    $display("scan: clk_core running at %0d ps through the shift", period_ps);
    for (int edge_count = 0; edge_count < longest + CHECKED_BITS; edge_count++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern[chain][edge_count];
      end
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;

      for (int chain = 0; chain < chains; chain++) begin
        if (edge_count + 1 >= chain_length[chain]
            && edge_count + 1 < chain_length[chain] + CHECKED_BITS) begin
          inverted = chain_length[chain] % 2;
          expected = pattern[chain][edge_count + 1 - chain_length[chain]] ^ inverted;
          if (scan_out[chain] !== expected) begin
            failures++;
            if (failures <= 8) begin
              $display("scan: chain %0d after %0d edges: out %b, expected %b", chain, edge_count + 1,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < chains; chain++) begin
      $display("scan: chain %0d length %0d %s", chain, chain_length[chain],
               chain_length[chain] % 2 ? "inverting" : "not inverting");
    end
    if (failures > 0) begin
      $error("scan: FAIL, %0d of %0d bits differ", failures, chains * CHECKED_BITS);
    end else begin
      $display("scan: PASS, %0d chains, %0d bits each compared after the fill", chains, CHECKED_BITS);
    end
    $finish;
  end

endmodule
