// Early-late delay and phase discriminators with second-order loop filters, one slot per occasion event.
module prp_loops #(
    parameter LAGS = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_all,

    // OCCASION EVENTS
    input  wire         occ_req,
    input  wire [30:0]  occ_info,          // {flags, nsym, last_sym, slot, last_in_period}
    input  wire         occ_skipped,       // slot skipped in the occasion's last symbol
    output reg          occ_ack,

    // BANK READ PORT
    output reg          lp_req,
    output reg  [8:0]   lp_addr,
    input  wire         lp_ack,
    input  wire [63:0]  lp_data,

    // STATE TABLE PORT
    output reg          loops_tbl_req,
    output reg          loops_tbl_we,
    output reg  [5:0]   loops_tbl_addr,
    output wire [255:0] loops_tbl_wdata,
    input  wire         loops_tbl_gnt,
    input  wire [255:0] tbl_rdata,

    // REPORT TOKENS
    output reg          rep_tok_req,
    output reg  [118:0] rep_tok_info,      // {occ_info, corr_d, corr_p}
    input  wire         rep_tok_ack,
    input  wire         report_busy,

    // PREDICTOR
    output reg          loop_done,
    output reg  [2:0]   loop_done_slot,

    output wire         loops_busy
);

    localparam CENTER = LAGS / 2;
    localparam STRIDE = (LAGS > 64) ? LAGS : 64;   // entries from one slot to the next

    localparam ST_IDLE    = 5'd0;
    localparam ST_GAINS   = 5'd1;
    localparam ST_LOOP    = 5'd2;
    localparam ST_CHOOSE  = 5'd3;
    localparam ST_EARLY   = 5'd4;
    localparam ST_PROMPT  = 5'd5;
    localparam ST_LATE    = 5'd6;
    localparam ST_D_INIT  = 5'd7;
    localparam ST_D_DIV   = 5'd8;
    localparam ST_P_INIT  = 5'd9;
    localparam ST_P_DIV   = 5'd10;
    localparam ST_RATE_D  = 5'd11;
    localparam ST_CORR_D  = 5'd12;
    localparam ST_FREQ_P  = 5'd13;
    localparam ST_CORR_P  = 5'd14;
    localparam ST_WRITE   = 5'd15;
    localparam ST_TOKEN   = 5'd16;
    localparam ST_DONE    = 5'd17;

    reg  [4:0]   state;

    // EVENT
    reg  [30:0]  info;
    reg          skipped;
    wire [2:0]   slot;
    wire         last_in_period;

    // TABLE PORT
    reg  [1:0]   read_pipe;
    reg          table_open;
    wire         read_done;
    wire         table_state;

    // GAINS AND STATE
    reg  [7:0]   gains_start;
    reg  [4:0]   gain_d1;
    reg  [4:0]   gain_d2;
    reg  [4:0]   gain_p1;
    reg  [4:0]   gain_p2;
    reg          loop_enable;
    reg  [47:0]  corr_d;
    reg  [47:0]  rate_d;
    reg  [39:0]  corr_p;
    reg  [39:0]  freq_p;

    // BANK READS
    reg          bank_open;
    wire         bank_done;
    wire         bank_state;
    wire [31:0]  data_i;
    wire [31:0]  data_q;
    wire [31:0]  abs_i;
    wire [31:0]  abs_q;
    wire [32:0]  magnitude;
    reg  [32:0]  mag_early;
    reg  [32:0]  mag_late;
    reg  [31:0]  prompt_num;
    reg  [32:0]  prompt_den;
    reg          prompt_neg;

    // DIVIDER
    reg  [35:0]  remainder;
    reg  [33:0]  divisor;
    reg  [15:0]  quotient;
    reg  [3:0]   div_count;
    reg          div_neg;
    reg          div_zero;
    wire [33:0]  mag_diff;
    wire [35:0]  rem_shift;
    wire [35:0]  trial;
    wire         quotient_bit;
    wire [14:0]  q_clamped;
    wire [15:0]  err_value;
    reg  [15:0]  err_d;
    reg  [15:0]  err_p;

    // FILTER UPDATE
    reg  [15:0]  shift_err;
    reg  [4:0]   shift_amount;
    reg  [47:0]  update_a;
    reg  [47:0]  update_b;
    wire [47:0]  shifted;
    wire [47:0]  update_sum;

    wire         slot_fits;
    wire [8:0]   entry_base;
    reg          token_sent;               // token given, report not yet seen busy

    assign slot = info[3:1];
    assign last_in_period = info[0];
    assign loops_busy = (state != ST_IDLE) | (occ_req != occ_ack) | token_sent;

    // Above 64 lags only the slots whose lags fit 512 entries are accumulated.
    assign slot_fits = ({6'd0, slot} * LAGS + LAGS) <= 512;
    assign entry_base = slot * STRIDE + CENTER - 1;

    // TABLE ACCESS
    assign table_state = (state == ST_GAINS) | (state == ST_LOOP) | (state == ST_WRITE);
    assign read_done = read_pipe[1];
    assign loops_tbl_wdata = {72'd0, gains_start, freq_p, corr_p, rate_d, corr_d};

    always @(posedge clk) begin
        if (rst) begin
            loops_tbl_req <= 1'b0;
            loops_tbl_we <= 1'b0;
            table_open <= 1'b0;
            read_pipe <= 2'd0;
        end else begin
            read_pipe <= {read_pipe[0], loops_tbl_req & loops_tbl_gnt & ~loops_tbl_we};

            if (loops_tbl_req & loops_tbl_gnt) begin
                loops_tbl_req <= 1'b0;
            end else if (table_state & ~table_open) begin
                loops_tbl_req <= 1'b1;
                loops_tbl_we <= (state == ST_WRITE);
                loops_tbl_addr <= {slot, 2'b10, state != ST_GAINS};
            end

            if (read_done | (loops_tbl_req & loops_tbl_gnt & loops_tbl_we)) begin
                table_open <= 1'b0;
            end else if (table_state & ~table_open) begin
                table_open <= 1'b1;
            end
        end
    end

    // BANK ACCESS
    assign bank_state = (state == ST_EARLY) | (state == ST_PROMPT) | (state == ST_LATE);
    assign bank_done = bank_open & (lp_req == lp_ack);
    assign data_i = lp_data[31:0];
    assign data_q = lp_data[63:32];
    assign abs_i = data_i[31] ? -data_i : data_i;
    assign abs_q = data_q[31] ? -data_q : data_q;
    assign magnitude = {1'b0, abs_i} + {1'b0, abs_q};

    always @(posedge clk) begin
        if (rst) begin
            bank_open <= 1'b0;
        end else if (bank_done) begin
            bank_open <= 1'b0;
        end else if (bank_state & (lp_req == lp_ack)) begin
            bank_open <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            lp_req <= 1'b0;
        end else if (bank_state & ~bank_open & (lp_req == lp_ack)) begin
            lp_req <= ~lp_req;
        end
    end

    always @(posedge clk) begin
        if (state == ST_CHOOSE) begin
            lp_addr <= entry_base;
        end else if (bank_done) begin
            lp_addr <= lp_addr + 9'd1;
        end

        if (bank_done & (state == ST_EARLY)) begin
            mag_early <= magnitude;
        end

        // sgn(0) counts as +1, and a zero Q gives a zero error either way.
        if (bank_done & (state == ST_PROMPT)) begin
            prompt_num <= abs_q;
            prompt_den <= magnitude;
            prompt_neg <= data_i[31] ^ data_q[31];
        end

        if (bank_done & (state == ST_LATE)) begin
            mag_late <= magnitude;
        end
    end

    // DIVIDER
    // Restoring division of a numerator no larger than the divisor, scaled
    // by 2^15. The first step compares without a shift, so sixteen steps
    // give the quotient up to and including 2^15.
    assign mag_diff = {1'b0, mag_late} - {1'b0, mag_early};
    assign rem_shift = (div_count == 4'd0) ? remainder : {remainder[34:0], 1'b0};
    assign trial = rem_shift - {2'b00, divisor};
    assign quotient_bit = ~trial[35];
    assign q_clamped = quotient[15] ? 15'h7fff : quotient[14:0];
    assign err_value = div_zero ? 16'd0 : (div_neg ? -{1'b0, q_clamped} : {1'b0, q_clamped});

    always @(posedge clk) begin
        if (state == ST_D_INIT) begin
            remainder <= {2'b00, mag_diff[33] ? -mag_diff : mag_diff};
            divisor <= {1'b0, mag_late} + {1'b0, mag_early};
            div_neg <= mag_diff[33];
        end else if (state == ST_P_INIT) begin
            remainder <= {4'd0, prompt_num};
            divisor <= {1'b0, prompt_den};
            div_neg <= prompt_neg;
        end else if ((state == ST_D_DIV) | (state == ST_P_DIV)) begin
            remainder <= quotient_bit ? trial : rem_shift;
            quotient <= {quotient[14:0], quotient_bit};
        end

        if ((state == ST_D_DIV) | (state == ST_P_DIV)) begin
            div_zero <= (divisor == 34'd0);
        end

        if (state == ST_P_INIT) begin
            err_d <= err_value;
        end

        if (state == ST_RATE_D) begin
            err_p <= err_value;
        end
    end

    // FILTER UPDATE
    // One shifter and one three-input adder serve the four state words in
    // turn, each rate term before the correction that uses it.
    always @(*) begin
        shift_err = err_d;
        shift_amount = gain_d2;
        update_a = rate_d;
        update_b = 48'd0;
        case (state)
            ST_CORR_D: begin
                shift_amount = gain_d1;
                update_a = corr_d;
                update_b = rate_d;
            end
            ST_FREQ_P: begin
                shift_err = err_p;
                shift_amount = gain_p2;
                update_a = {8'd0, freq_p};
            end
            ST_CORR_P: begin
                shift_err = err_p;
                shift_amount = gain_p1;
                update_a = {8'd0, corr_p};
                update_b = {8'd0, freq_p};
            end
            default: begin
                update_b = 48'd0;
            end
        endcase
    end

    assign shifted = {{32{shift_err[15]}}, shift_err} << shift_amount;
    assign update_sum = update_a + update_b + shifted;

    // LOOP STATE
    always @(posedge clk) begin
        if (read_done & (state == ST_GAINS)) begin
            gains_start <= tbl_rdata[7:0];
            gain_d1 <= tbl_rdata[12:8];
            gain_d2 <= tbl_rdata[20:16];
            gain_p1 <= tbl_rdata[28:24];
            gain_p2 <= tbl_rdata[36:32];
            loop_enable <= tbl_rdata[40];
        end

        // A state left by an earlier user of the slot starts again from zero.
        if (read_done & (state == ST_LOOP)) begin
            if (tbl_rdata[183:176] == gains_start) begin
                corr_d <= tbl_rdata[47:0];
                rate_d <= tbl_rdata[95:48];
                corr_p <= tbl_rdata[135:96];
                freq_p <= tbl_rdata[175:136];
            end else begin
                corr_d <= 48'd0;
                rate_d <= 48'd0;
                corr_p <= 40'd0;
                freq_p <= 40'd0;
            end
        end

        if (state == ST_RATE_D) begin
            rate_d <= update_sum;
        end

        if (state == ST_CORR_D) begin
            corr_d <= update_sum;
        end

        if (state == ST_FREQ_P) begin
            freq_p <= update_sum[39:0];
        end

        if (state == ST_CORR_P) begin
            corr_p <= update_sum[39:0];
        end
    end

    // TOKENS TO THE REPORT
    always @(posedge clk) begin
        if (rst_all) begin
            rep_tok_req <= 1'b0;
        end else if ((state == ST_TOKEN) & (rep_tok_req == rep_tok_ack)) begin
            rep_tok_req <= ~rep_tok_req;
        end
    end

    always @(posedge clk) begin
        if ((state == ST_TOKEN) & (rep_tok_req == rep_tok_ack)) begin
            rep_tok_info <= {info, corr_d, corr_p};
        end
    end

    // The event is acknowledged as soon as it is copied, so the next one can
    // wait in the accumulator's registers while this one is worked.
    always @(posedge clk) begin
        if (rst_all) begin
            occ_ack <= 1'b0;
        end else if ((state == ST_IDLE) & (occ_req != occ_ack) & (lp_req == lp_ack)) begin
            occ_ack <= ~occ_ack;
        end
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            state <= ST_IDLE;
            div_count <= 4'd0;
            loop_done <= 1'b0;
            token_sent <= 1'b0;
        end else begin
            loop_done <= 1'b0;

            if ((state == ST_D_DIV) | (state == ST_P_DIV)) begin
                div_count <= div_count + 4'd1;
            end

            if ((state == ST_TOKEN) & (rep_tok_req == rep_tok_ack)) begin
                token_sent <= 1'b1;
            end else if ((rep_tok_req == rep_tok_ack) & report_busy) begin
                token_sent <= 1'b0;
            end

            case (state)
                ST_IDLE: begin
                    if ((occ_req != occ_ack) & (lp_req == lp_ack)) begin
                        info <= occ_info;
                        skipped <= occ_skipped;
                        state <= ST_GAINS;
                    end
                end

                ST_GAINS, ST_LOOP: begin
                    if (read_done) begin
                        state <= state + 5'd1;
                    end
                end

                ST_CHOOSE: begin
                    if (loop_enable & ~skipped & slot_fits) begin
                        state <= ST_EARLY;
                    end else if (last_in_period) begin
                        state <= ST_TOKEN;
                    end else begin
                        state <= ST_DONE;
                    end
                end

                ST_EARLY, ST_PROMPT, ST_LATE: begin
                    if (bank_done) begin
                        state <= state + 5'd1;
                    end
                end

                ST_D_DIV, ST_P_DIV: begin
                    if (div_count == 4'd15) begin
                        state <= state + 5'd1;
                    end
                end

                ST_WRITE: begin
                    if (loops_tbl_req & loops_tbl_gnt) begin
                        if (last_in_period) begin
                            state <= ST_TOKEN;
                        end else begin
                            state <= ST_DONE;
                        end
                    end
                end

                ST_TOKEN: begin
                    if (rep_tok_req == rep_tok_ack) begin
                        state <= ST_DONE;
                    end
                end

                ST_DONE: begin
                    loop_done <= 1'b1;
                    loop_done_slot <= slot;
                    state <= ST_IDLE;
                end

                default: begin
                    state <= state + 5'd1;
                end
            endcase
        end
    end

endmodule
