// Cubic Catmull-Rom Farrow resampler stepped through the ring by a 12.28 position.
module prp_resampler (
    input  wire         clk,
    input  wire         rst,

    // SWITCH
    input  wire         sw_load,
    input  wire [39:0]  sw_position,
    input  wire [39:0]  sw_step,

    // TOKENS
    input  wire         tok_valid,
    input  wire         tok_first,
    input  wire         tok_last,

    // RING WINDOW
    output wire         rd_valid,
    output wire [11:0]  rd_index,
    input  wire [127:0] win_data,

    // RESAMPLED SAMPLES
    output reg          rs_valid,
    output reg          rs_first,
    output reg          rs_last,
    output reg  [15:0]  rs_i,
    output reg  [15:0]  rs_q
);

    localparam STAGES = 10;

    reg  [39:0]        position;
    reg  [STAGES-1:0]  valid_pipe;
    reg  [STAGES-1:0]  first_pipe;
    reg  [STAGES-1:0]  last_pipe;
    reg  [11:0]        mu_pipe [1:8];
    reg  [127:0]       window;
    wire [15:0]        y [0:1];

    // POSITION ACCUMULATOR
    // The ring is read for the token of this cycle, so rd_valid is the token
    // itself and rd_index is the position register before its step. The
    // position is reset, unlike other datapath registers, so the ring reader
    // never sees an unknown index.
    always @(posedge clk) begin
        if (rst) begin
            position <= 40'd0;
        end else if (sw_load) begin
            position <= sw_position;
        end else if (tok_valid) begin
            position <= position + sw_step;
        end
    end

    assign rd_valid = tok_valid;
    assign rd_index = position[39:28];

    // CONTROL PIPELINE
    always @(posedge clk) begin
        if (rst) begin
            valid_pipe <= {STAGES{1'b0}};
            first_pipe <= {STAGES{1'b0}};
            last_pipe <= {STAGES{1'b0}};
        end else begin
            valid_pipe <= {valid_pipe[STAGES-2:0], tok_valid};
            first_pipe <= {first_pipe[STAGES-2:0], tok_first};
            last_pipe <= {last_pipe[STAGES-2:0], tok_last};
        end
    end

    // FRACTION PIPELINE
    integer stage;

    always @(posedge clk) begin
        mu_pipe[1] <= position[27:16];
        for (stage = 2; stage <= 8; stage = stage + 1) begin
            mu_pipe[stage] <= mu_pipe[stage-1];
        end
    end

    // WINDOW CAPTURE
    // The window arrives two cycles after the token and is registered before
    // any arithmetic, because it comes through the ring's lane select.
    always @(posedge clk) begin
        window <= win_data;
    end

    // FARROW CHANNELS
    genvar channel;

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : farrow
            wire signed [19:0] x_m1;
            wire signed [19:0] x_0;
            wire signed [19:0] x_1;
            wire signed [19:0] x_2;
            reg  signed [16:0] c1_4;
            reg  signed [19:0] c2_4;
            reg  signed [18:0] c3_4;
            reg  signed [15:0] x0_4;
            reg  signed [25:0] c3_low_5;
            reg  signed [25:0] c3_high_5;
            reg  signed [19:0] c2_5;
            reg  signed [16:0] c1_5;
            reg  signed [15:0] x0_5;
            wire signed [32:0] t2_sum;
            reg  signed [20:0] t2_6;
            reg  signed [16:0] c1_6;
            reg  signed [15:0] x0_6;
            reg  signed [26:0] t2_low_7;
            reg  signed [26:0] t2_high_7;
            reg  signed [16:0] c1_7;
            reg  signed [15:0] x0_7;
            wire signed [32:0] t1_sum;
            reg  signed [20:0] t1_8;
            reg  signed [15:0] x0_8;
            reg  signed [26:0] t1_low_9;
            reg  signed [26:0] t1_high_9;
            reg  signed [15:0] x0_9;
            wire signed [32:0] t0_sum;
            reg  signed [19:0] half_10;
            wire               overflow;

            // SAMPLES OF THE WINDOW
            assign x_m1 = {{4{window[16*channel+15]}}, window[16*channel +: 16]};
            assign x_0 = {{4{window[32+16*channel+15]}}, window[32+16*channel +: 16]};
            assign x_1 = {{4{window[64+16*channel+15]}}, window[64+16*channel +: 16]};
            assign x_2 = {{4{window[96+16*channel+15]}}, window[96+16*channel +: 16]};

            // COEFFICIENTS
            always @(posedge clk) begin
                c1_4 <= x_1[16:0] - x_m1[16:0];
                c2_4 <= (x_m1 <<< 1) - (x_0 <<< 2) - x_0 + (x_1 <<< 2) - x_2;
                c3_4 <= x_2[18:0] - x_m1[18:0] + (x_0[18:0] <<< 1) + x_0[18:0] - (x_1[18:0] <<< 1) - x_1[18:0];
                x0_4 <= x_0[15:0];
            end

            // FIRST PRODUCT, C3 BY MU
            // Each product by mu is split into its six low and six high bits
            // so a stage holds a 6-bit multiply and the next the sum.
            always @(posedge clk) begin
                c3_low_5 <= c3_4 * $signed({1'b0, mu_pipe[4][5:0]});
                c3_high_5 <= c3_4 * $signed({1'b0, mu_pipe[4][11:6]});
                c2_5 <= c2_4;
                c1_5 <= c1_4;
                x0_5 <= x0_4;
            end

            assign t2_sum = {c3_high_5[25], c3_high_5, 6'd0} + {{7{c3_low_5[25]}}, c3_low_5} + {c2_5[19], c2_5, 12'd0};

            always @(posedge clk) begin
                t2_6 <= t2_sum[32:12];
                c1_6 <= c1_5;
                x0_6 <= x0_5;
            end

            // SECOND PRODUCT, T2 BY MU
            always @(posedge clk) begin
                t2_low_7 <= t2_6 * $signed({1'b0, mu_pipe[6][5:0]});
                t2_high_7 <= t2_6 * $signed({1'b0, mu_pipe[6][11:6]});
                c1_7 <= c1_6;
                x0_7 <= x0_6;
            end

            assign t1_sum = {t2_high_7, 6'd0} + {{6{t2_low_7[26]}}, t2_low_7} + {{4{c1_7[16]}}, c1_7, 12'd0};

            always @(posedge clk) begin
                t1_8 <= t1_sum[32:12];
                x0_8 <= x0_7;
            end

            // THIRD PRODUCT, T1 BY MU
            always @(posedge clk) begin
                t1_low_9 <= t1_8 * $signed({1'b0, mu_pipe[8][5:0]});
                t1_high_9 <= t1_8 * $signed({1'b0, mu_pipe[8][11:6]});
                x0_9 <= x0_8;
            end

            assign t0_sum = {t1_high_9, 6'd0} + {{6{t1_low_9[26]}}, t1_low_9} + {{4{x0_9[15]}}, x0_9, 13'd0};

            always @(posedge clk) begin
                half_10 <= t0_sum[32:13];
            end

            // HALVE AND CLAMP
            assign overflow = (half_10[19:15] != {5{half_10[19]}});
            assign y[channel] = overflow ? {half_10[19], {15{~half_10[19]}}} : half_10[15:0];
        end
    endgenerate

    // OUTPUT REGISTER
    always @(posedge clk) begin
        if (rst) begin
            rs_valid <= 1'b0;
            rs_first <= 1'b0;
            rs_last <= 1'b0;
        end else begin
            rs_valid <= valid_pipe[STAGES-1];
            rs_first <= first_pipe[STAGES-1];
            rs_last <= last_pipe[STAGES-1];
        end
    end

    always @(posedge clk) begin
        rs_i <= y[0];
        rs_q <= y[1];
    end

endmodule
