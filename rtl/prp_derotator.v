// NCO derotator that turns each resampled sample back by the predicted carrier phase.
module prp_derotator (
    input  wire        clk,
    input  wire        rst,

    // SWITCH
    input  wire [39:0] sw_phase,
    input  wire [39:0] sw_freq,
    input  wire [39:0] sw_frate,

    // RESAMPLED SAMPLES
    input  wire        rs_valid,
    input  wire        rs_first,
    input  wire        rs_last,
    input  wire [15:0] rs_i,
    input  wire [15:0] rs_q,

    // DEROTATED SAMPLES
    output reg         dr_valid,
    output reg         dr_first,
    output reg         dr_last,
    output reg  [14:0] dr_i,
    output reg  [14:0] dr_q
);

    localparam STAGES = 3;

    reg  [39:0]        phase;
    reg  [39:0]        freq;
    reg  [39:0]        frate;
    reg  [39:0]        first_phase;
    reg  [39:0]        first_freq;
    reg  [STAGES-1:0]  valid_pipe;
    reg  [STAGES-1:0]  first_pipe;
    reg  [STAGES-1:0]  last_pipe;
    reg  [9:0]         index_1;
    reg  signed [15:0] sample_i_1;
    reg  signed [15:0] sample_q_1;
    wire [14:0]        cosine;
    wire [14:0]        sine;
    reg  signed [14:0] cosine_2;
    reg  signed [14:0] sine_2;
    reg  signed [15:0] sample_i_2;
    reg  signed [15:0] sample_q_2;
    reg  signed [23:0] ic_high_3;
    reg  signed [23:0] ic_low_3;
    reg  signed [23:0] qs_high_3;
    reg  signed [23:0] qs_low_3;
    reg  signed [23:0] qc_high_3;
    reg  signed [23:0] qc_low_3;
    reg  signed [23:0] is_high_3;
    reg  signed [23:0] is_low_3;
    wire signed [24:0] real_high;
    wire signed [24:0] imag_high;
    wire signed [31:0] real_sum;
    wire signed [31:0] imag_sum;

    // FIRST STEP OF A SATELLITE
    // The switch parameters are held from sw_load, which comes the ring prime
    // and the resampler pipeline ahead of rs_first, so their first step is
    // summed a cycle early and rs_first only selects it behind the adders.
    always @(posedge clk) begin
        first_phase <= sw_phase + {{8{sw_freq[39]}}, sw_freq[39:8]};
        first_freq <= sw_freq + sw_frate;
    end

    // PHASE AND FREQUENCY ACCUMULATORS
    always @(posedge clk) begin
        if (rs_valid) begin
            if (rs_first) begin
                phase <= first_phase;
                freq <= first_freq;
                frate <= sw_frate;
            end else begin
                phase <= phase + {{8{freq[39]}}, freq[39:8]};
                freq <= freq + frate;
            end
        end
    end

    // CONTROL PIPELINE
    always @(posedge clk) begin
        if (rst) begin
            valid_pipe <= {STAGES{1'b0}};
            first_pipe <= {STAGES{1'b0}};
            last_pipe <= {STAGES{1'b0}};
        end else begin
            valid_pipe <= {valid_pipe[STAGES-2:0], rs_valid};
            first_pipe <= {first_pipe[STAGES-2:0], rs_first};
            last_pipe <= {last_pipe[STAGES-2:0], rs_last};
        end
    end

    // PHASE INDEX
    always @(posedge clk) begin
        if (rs_first) begin
            index_1 <= sw_phase[39:30];
        end else begin
            index_1 <= phase[39:30];
        end
        sample_i_1 <= rs_i;
        sample_q_1 <= rs_q;
    end

    // COSINE AND SINE
    prp_sincos_rom u_table (
        .index  (index_1),
        .cosine (cosine),
        .sine   (sine)
    );

    always @(posedge clk) begin
        cosine_2 <= cosine;
        sine_2 <= sine;
        sample_i_2 <= sample_i_1;
        sample_q_2 <= sample_q_1;
    end

    // PARTIAL PRODUCTS
    // Cosine and sine are split into a signed high byte and seven unsigned low
    // bits, so each stage multiplies by eight bits at most.
    always @(posedge clk) begin
        ic_high_3 <= sample_i_2 * $signed(cosine_2[14:7]);
        ic_low_3 <= sample_i_2 * $signed({1'b0, cosine_2[6:0]});
        qs_high_3 <= sample_q_2 * $signed(sine_2[14:7]);
        qs_low_3 <= sample_q_2 * $signed({1'b0, sine_2[6:0]});
        qc_high_3 <= sample_q_2 * $signed(cosine_2[14:7]);
        qc_low_3 <= sample_q_2 * $signed({1'b0, cosine_2[6:0]});
        is_high_3 <= sample_i_2 * $signed(sine_2[14:7]);
        is_low_3 <= sample_i_2 * $signed({1'b0, sine_2[6:0]});
    end

    // COMPLEX SUM
    assign real_high = {ic_high_3[23], ic_high_3} + {qs_high_3[23], qs_high_3};
    assign imag_high = {qc_high_3[23], qc_high_3} - {is_high_3[23], is_high_3};
    assign real_sum = {real_high, 7'd0} + {{8{ic_low_3[23]}}, ic_low_3} + {{8{qs_low_3[23]}}, qs_low_3};
    assign imag_sum = {imag_high, 7'd0} + {{8{qc_low_3[23]}}, qc_low_3} - {{8{is_low_3[23]}}, is_low_3};

    always @(posedge clk) begin
        if (rst) begin
            dr_valid <= 1'b0;
            dr_first <= 1'b0;
            dr_last <= 1'b0;
        end else begin
            dr_valid <= valid_pipe[STAGES-1];
            dr_first <= first_pipe[STAGES-1];
            dr_last <= last_pipe[STAGES-1];
        end
    end

    always @(posedge clk) begin
        dr_i <= real_sum[31:17];
        dr_q <= imag_sum[31:17];
    end

endmodule
