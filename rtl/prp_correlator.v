// Lag correlator of derotated samples against the sign replica, with a shadow chain for the sums.
module prp_correlator #(
    parameter LAGS = 32
) (
    input  wire              clk,
    input  wire              rst,

    // SATELLITE SWITCH
    input  wire [15:0]       dump_info,
    input  wire [15:0]       dump_sym,

    // DEROTATED SAMPLES
    input  wire              dr_valid,
    input  wire              dr_first,
    input  wire              dr_last,
    input  wire [14:0]       dr_i,
    input  wire [14:0]       dr_q,

    // REPLICA DELAY LINE
    input  wire              line_load,
    input  wire [2*LAGS-1:0] line_prime,
    input  wire [1:0]        line_in,
    output wire              line_shift,
    output wire              line_last,

    // SHADOW CHAIN TO THE ACCUMULATION
    input  wire              div2_tick,
    input  wire              shadow_shift,
    input  wire              shadow_done,
    output reg               shadow_valid,
    output wire [25:0]       shadow_i,
    output wire [25:0]       shadow_q,
    output reg  [15:0]       shadow_info,
    output reg  [15:0]       shadow_sym
);

    localparam QUARTERS = 4;

    // PRE-SUMS
    wire signed [15:0] dr_i_wide;
    wire signed [15:0] dr_q_wide;
    reg         valid_s1;
    reg         first_s1;
    reg         last_s1;
    reg  [15:0] sum_a_s1;
    reg  [15:0] sum_b_s1;
    reg  [15:0] sum_a_neg_s1;
    reg  [15:0] sum_b_neg_s1;

    assign dr_i_wide = {dr_i[14], dr_i};
    assign dr_q_wide = {dr_q[14], dr_q};

    always @(posedge clk) begin
        if (rst) begin
            valid_s1 <= 1'b0;
            first_s1 <= 1'b0;
            last_s1 <= 1'b0;
        end else begin
            valid_s1 <= dr_valid;
            first_s1 <= dr_valid & dr_first;
            last_s1 <= dr_valid & dr_last;
        end
    end

    // Zero outside a satellite keeps every accumulator still.
    always @(posedge clk) begin
        if (dr_valid) begin
            sum_a_s1 <= dr_i_wide + dr_q_wide;
            sum_b_s1 <= dr_i_wide - dr_q_wide;
            sum_a_neg_s1 <= -dr_i_wide - dr_q_wide;
            sum_b_neg_s1 <= dr_q_wide - dr_i_wide;
        end else begin
            sum_a_s1 <= 16'd0;
            sum_b_s1 <= 16'd0;
            sum_a_neg_s1 <= 16'd0;
            sum_b_neg_s1 <= 16'd0;
        end
    end

    // QUARTER REGISTERS
    // Each quarter of the lanes gets its own copy of the pre-sums and
    // controls, so no net fans out to every lane. Synthesis must keep the
    // equal registers apart.
    reg  [QUARTERS*16-1:0] sum_a_s2;
    reg  [QUARTERS*16-1:0] sum_b_s2;
    reg  [QUARTERS*16-1:0] sum_a_neg_s2;
    reg  [QUARTERS*16-1:0] sum_b_neg_s2;
    reg  [QUARTERS-1:0]    valid_s2;
    reg  [QUARTERS-1:0]    first_s2;
    reg  [QUARTERS-1:0]    last_s2;
    reg  [QUARTERS-1:0]    settle_s3;
    reg  [QUARTERS-1:0]    settle_s4;
    reg  [QUARTERS-1:0]    dump_s5;
    reg  [QUARTERS-1:0]    shift_s3;
    reg                    done_s3;
    integer                quarter;

    always @(posedge clk) begin
        for (quarter = 0; quarter < QUARTERS; quarter = quarter + 1) begin
            sum_a_s2[16*quarter +: 16] <= sum_a_s1;
            sum_b_s2[16*quarter +: 16] <= sum_b_s1;
            sum_a_neg_s2[16*quarter +: 16] <= sum_a_neg_s1;
            sum_b_neg_s2[16*quarter +: 16] <= sum_b_neg_s1;
        end
    end

    // The dump waits two cycles after the last sample for the segment carries
    // of the lane sums to settle. The shadow shifts one core edge after the
    // divided edge that asked for it, still inside the same divided cycle.
    always @(posedge clk) begin
        if (rst) begin
            valid_s2 <= {QUARTERS{1'b0}};
            first_s2 <= {QUARTERS{1'b0}};
            last_s2 <= {QUARTERS{1'b0}};
            settle_s3 <= {QUARTERS{1'b0}};
            settle_s4 <= {QUARTERS{1'b0}};
            dump_s5 <= {QUARTERS{1'b0}};
            shift_s3 <= {QUARTERS{1'b0}};
            done_s3 <= 1'b0;
        end else begin
            valid_s2 <= {QUARTERS{valid_s1}};
            first_s2 <= {QUARTERS{first_s1}};
            last_s2 <= {QUARTERS{last_s1}};
            settle_s3 <= last_s2;
            settle_s4 <= settle_s3;
            dump_s5 <= settle_s4;
            shift_s3 <= {QUARTERS{shadow_shift & div2_tick}};
            done_s3 <= (shadow_done ^ done_seen) & div2_tick;
        end
    end

    // The drain's end is a toggle from the accumulation side, which only the
    // combined reset clears, so a core reset takes its current value.
    reg done_seen;

    always @(posedge clk) begin
        if (rst | div2_tick) begin
            done_seen <= shadow_done;
        end
    end

    assign line_shift = valid_s2[0];
    assign line_last = last_s2[0];

    // LANES
    wire [2*LAGS-1:0]  line_stage;
    wire [52*LAGS-1:0] shadow_stage;

    genvar lag;
    generate
        for (lag = 0; lag < LAGS; lag = lag + 1) begin : g_lane
            localparam Q = (lag * QUARTERS) / LAGS;
            wire [1:0]  previous;
            wire [51:0] next;

            if (lag == 0) begin : g_head
                assign previous = line_in;
            end else begin : g_body
                assign previous = line_stage[2*lag-1 -: 2];
            end

            if (lag == LAGS - 1) begin : g_tail
                assign next = 52'd0;
            end else begin : g_chain
                assign next = shadow_stage[52*(lag+2)-1 -: 52];
            end

            prp_correlator_lane u_lane (
                .clk           (clk),
                .sum_a         (sum_a_s2[16*Q +: 16]),
                .sum_a_neg     (sum_a_neg_s2[16*Q +: 16]),
                .sum_b         (sum_b_s2[16*Q +: 16]),
                .sum_b_neg     (sum_b_neg_s2[16*Q +: 16]),
                .clear         (first_s2[Q]),
                .line_load     (line_load),
                .line_shift    (valid_s2[Q]),
                .line_prime    (line_prime[2*lag +: 2]),
                .line_previous (previous),
                .line          (line_stage[2*lag +: 2]),
                .shadow_dump   (dump_s5[Q]),
                .shadow_shift  (shift_s3[Q]),
                .shadow_next   (next),
                .shadow        (shadow_stage[52*lag +: 52])
            );
        end
    endgenerate

    assign shadow_i = shadow_stage[25:0];
    assign shadow_q = shadow_stage[51:26];

    // DUMP INFO
    // The sequencer holds a satellite's dump info from its last token until
    // the next satellite's last token, so it is taken with the last sample.
    reg [15:0] info_run;
    reg [15:0] sym_run;

    always @(posedge clk) begin
        if (last_s2[0]) begin
            info_run <= dump_info;
            sym_run <= dump_sym;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            shadow_info <= 16'd0;
        end else if (dump_s5[0]) begin
            shadow_info <= info_run;
        end
    end

    always @(posedge clk) begin
        if (dump_s5[0]) begin
            shadow_sym <= sym_run;
        end
    end

    // SHADOW STATUS
    always @(posedge clk) begin
        if (rst) begin
            shadow_valid <= 1'b0;
        end else if (dump_s5[0]) begin
            shadow_valid <= 1'b1;
        end else if (done_s3) begin
            shadow_valid <= 1'b0;
        end
    end

endmodule
