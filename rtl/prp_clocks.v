// Root clock mux, divider gates, activity gating and reset sequencing.
module prp_clocks (
    input  wire clk_core,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire div_strobe,
    input  wire rst_core_n,
    input  wire rst_div2_n,
    input  wire rst_div4_n,

    // BUSY FLAGS
    input  wire seq_busy,
    input  wire accum_busy,
    input  wire report_busy,
    input  wire loops_busy,
    input  wire pred_busy,
    input  wire config_busy,

    // CLOCK BRANCHES
    output wire clk_core_free,
    output wire clk_core_gated,
    output wire clk_div2_free,
    output wire clk_div2_gated,
    output wire clk_div4_free,
    output wire clk_div4_gated,
    output wire div2_tick,
    output wire div4_tick,

    // RESETS
    output wire rst_core,
    output wire rst_div2,
    output wire rst_div4,
    output wire hold_core,
    output wire hold_div2,
    output wire hold_div4,
    output wire rst_all_core,
    output wire rst_all_div2,
    output wire rst_all_div4
);

    wire clk_root;
    reg  strobe_q;
    reg  [1:0] phase;
    reg  activity_q;
    wire div2_enable;
    wire div4_enable;
    wire sync_core_n;
    wire sync_div2_n;
    wire sync_div4_n;
    wire busy_core;
    wire busy_div2;
    wire busy_div4;

    // ROOT MUX
    prp_clock_mux u_root_mux (
        .clk_func    (clk_core),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk_out     (clk_root)
    );

    // PHASE COUNTER
    // Never reset by a functional reset, so a reset of one domain leaves the
    // other domains' clocks alone. The strobe loads it and holds back the
    // divided pulses, so a period can only be stretched.
    always @(posedge clk_core_free) begin
        strobe_q <= div_strobe;
    end

    always @(posedge clk_core_free) begin
        if (strobe_q) begin
            phase <= 2'd1;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    assign div2_enable = phase[0] & ~strobe_q;
    assign div4_enable = (phase == 2'd3) & ~strobe_q;
    assign div2_tick = div2_enable;
    assign div4_tick = div4_enable;

    // ACTIVITY
    always @(posedge clk_core_free) begin
        activity_q <= seq_busy | accum_busy | report_busy | loops_busy | pred_busy | config_busy
                    | busy_core | busy_div2 | busy_div4;
    end

    // ROOT GATES
    prp_clock_gate u_gate_core_free (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (clk_core_free)
    );

    prp_clock_gate u_gate_core_idle (
        .clk         (clk_root),
        .enable      (activity_q),
        .test_enable (test_mode),
        .gated_clk   (clk_core_gated)
    );

    prp_clock_gate u_gate_div2_free (
        .clk         (clk_root),
        .enable      (div2_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_div2_free)
    );

    prp_clock_gate u_gate_div2_idle (
        .clk         (clk_root),
        .enable      (div2_enable & activity_q),
        .test_enable (test_mode),
        .gated_clk   (clk_div2_gated)
    );

    prp_clock_gate u_gate_div4_free (
        .clk         (clk_root),
        .enable      (div4_enable),
        .test_enable (test_mode),
        .gated_clk   (clk_div4_free)
    );

    prp_clock_gate u_gate_div4_idle (
        .clk         (clk_root),
        .enable      (div4_enable & activity_q),
        .test_enable (test_mode),
        .gated_clk   (clk_div4_gated)
    );

    // RESET SYNCHRONIZERS
    prp_sync2 u_sync_core (
        .clk      (clk_core_free),
        .data_in  (rst_core_n),
        .data_out (sync_core_n)
    );

    prp_sync2 u_sync_div2 (
        .clk      (clk_div2_free),
        .data_in  (rst_div2_n),
        .data_out (sync_div2_n)
    );

    prp_sync2 u_sync_div4 (
        .clk      (clk_div4_free),
        .data_in  (rst_div4_n),
        .data_out (sync_div4_n)
    );

    // RESET SEQUENCERS
    // The core's ports are div2 registers, which see a core hold up to two
    // core edges late, hence the longer close and open counts.
    prp_reset_sequencer #(
        .CLOSE_EDGES (4),
        .OPEN_EDGES  (2)
    ) u_seq_core (
        .clk         (clk_core_free),
        .reset_in    (~sync_core_n),
        .hold        (hold_core),
        .rst         (rst_core),
        .in_progress (busy_core)
    );

    prp_reset_sequencer #(
        .CLOSE_EDGES (2),
        .OPEN_EDGES  (1)
    ) u_seq_div2 (
        .clk         (clk_div2_free),
        .reset_in    (~sync_div2_n),
        .hold        (hold_div2),
        .rst         (rst_div2),
        .in_progress (busy_div2)
    );

    prp_reset_sequencer #(
        .CLOSE_EDGES (2),
        .OPEN_EDGES  (1)
    ) u_seq_div4 (
        .clk         (clk_div4_free),
        .reset_in    (~sync_div4_n),
        .hold        (hold_div4),
        .rst         (rst_div4),
        .in_progress (busy_div4)
    );

    // COMBINED RESET
    // All three domains in reset at once clears the time base and the
    // packet-open bits. Each domain gets its own registered copy.
    reg rst_all_core_q;
    reg rst_all_div2_q;
    reg rst_all_div4_q;

    always @(posedge clk_core_free) begin
        rst_all_core_q <= rst_core & rst_div2 & rst_div4;
    end

    always @(posedge clk_div2_free) begin
        rst_all_div2_q <= rst_core & rst_div2 & rst_div4;
    end

    always @(posedge clk_div4_free) begin
        rst_all_div4_q <= rst_core & rst_div2 & rst_div4;
    end

    assign rst_all_core = rst_all_core_q;
    assign rst_all_div2 = rst_all_div2_q;
    assign rst_all_div4 = rst_all_div4_q;

endmodule
