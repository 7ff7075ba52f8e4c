// Schedule walker and polynomial evaluator that stages one slot at a time for the core.
module prp_predictor (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_all,

    // SCHEDULE AND CONTROL
    input  wire [7:0]   active_set,
    input  wire [47:0]  sched_first_abs,
    input  wire [15:0]  sched_first_sym,
    input  wire [7:0]   sched_sat_mask,
    input  wire [3:0]   sched_m_sym,
    input  wire [7:0]   sched_p_sym,
    input  wire [7:0]   sched_k_occ,
    input  wire         run,
    input  wire         run_start,

    // STATE TABLE PORT
    output reg          pred_tbl_req,
    output wire         pred_tbl_we,
    output reg  [5:0]   pred_tbl_addr,
    output wire [255:0] pred_tbl_wdata,
    input  wire         pred_tbl_gnt,
    input  wire [255:0] tbl_rdata,
    output reg          eval_busy,
    output reg  [2:0]   eval_slot,

    // LOOP COMPLETION
    input  wire         loop_done,
    input  wire [2:0]   loop_done_slot,

    // STAGING TO THE CORE
    output reg          stage_req,
    input  wire         stage_ack,
    output reg  [2:0]   stage_slot,
    output reg  [15:0]  stage_sym,
    output reg  [47:0]  stage_start,
    output reg  [39:0]  stage_position,
    output reg  [39:0]  stage_step,
    output reg  [39:0]  stage_phase,
    output reg  [39:0]  stage_freq,
    output reg  [39:0]  stage_frate,
    output reg          stage_first_in_period,
    output reg          stage_last_in_occasion,
    output reg          stage_last_in_period,
    output reg          stage_first_in_symbol,

    output wire         pred_busy
);

    localparam ST_IDLE    = 5'd0;
    localparam ST_SLOT    = 5'd1;
    localparam ST_OPEN    = 5'd2;
    localparam ST_GAINS   = 5'd3;
    localparam ST_LOOP    = 5'd4;
    localparam ST_DELAY   = 5'd5;
    localparam ST_D_INIT  = 5'd6;
    localparam ST_D_MUL1  = 5'd7;
    localparam ST_D_LOAD  = 5'd8;
    localparam ST_D_MUL2  = 5'd9;
    localparam ST_D_CORR  = 5'd10;
    localparam ST_D_START = 5'd11;
    localparam ST_R_INIT  = 5'd12;
    localparam ST_R_MUL   = 5'd13;
    localparam ST_PHASE   = 5'd14;
    localparam ST_P_INIT  = 5'd15;
    localparam ST_P_MUL1  = 5'd16;
    localparam ST_P_LOAD  = 5'd17;
    localparam ST_P_MUL2  = 5'd18;
    localparam ST_P_CORR  = 5'd19;
    localparam ST_F_INIT  = 5'd20;
    localparam ST_F_MUL   = 5'd21;
    localparam ST_STAGE   = 5'd22;
    localparam ST_NEXT    = 5'd23;
    localparam ST_ADVANCE = 5'd24;

    reg  [4:0]   state;

    // SCHEDULE POSITION
    reg  [15:0]  sym;
    reg  [47:0]  symbol_start;            // absolute sample of the symbol's cyclic prefix
    reg  [3:0]   sym_in_occ;
    reg  [7:0]   occ_in_period;
    reg  [2:0]   slot;
    reg  [7:0]   advance_count;
    reg          symbol_fresh;            // no slot of this symbol staged yet
    reg  [7:0]   loop_wait;               // loop update of the slot still due
    wire [3:0]   sym_last;
    wire [7:0]   occ_last;
    wire [7:0]   occ_gap;
    wire         last_in_occasion;
    wire         last_in_period;
    wire         first_in_period;

    // TABLE READS
    reg          read_open;
    reg  [1:0]   read_pipe;
    reg          set_select;
    reg  [223:0] entry;
    reg  [7:0]   gains_start;
    reg          loop_enable;
    reg  [47:0]  corr_d;
    reg  [39:0]  corr_p;
    wire         read_state;
    wire         read_done;
    reg  [2:0]   read_kind;

    // ARITHMETIC
    reg  [48:0]  acc;
    reg  [48:0]  multiplicand;
    reg  [15:0]  dn;
    reg  [2:0]   mul_count;
    reg  [48:0]  operand_a;
    reg  [48:0]  operand_b;
    reg  [48:0]  operand_c;
    reg          carry_in;
    wire [48:0]  sum;
    wire         mul_state;
    wire [1:0]   dn_pair;
    wire         mul_last;
    wire         stage_free;

    assign pred_tbl_we = 1'b0;
    assign pred_tbl_wdata = 256'd0;
    assign stage_free = (stage_req == stage_ack);
    assign pred_busy = (state != ST_IDLE) | ~stage_free;

    // SCHEDULE FLAGS
    assign sym_last = (sched_m_sym == 4'd0) ? 4'd0 : sched_m_sym - 4'd1;
    assign occ_last = (sched_k_occ == 8'd0) ? 8'd0 : sched_k_occ - 8'd1;
    assign occ_gap = (sched_p_sym > {4'd0, sym_last}) ? sched_p_sym - {4'd0, sym_last} : 8'd1;
    assign last_in_occasion = (sym_in_occ == sym_last);
    assign last_in_period = last_in_occasion & (occ_in_period == occ_last);
    assign first_in_period = (sym_in_occ == 4'd0) & (occ_in_period == 8'd0);

    // TABLE READ CONTROL
    assign read_state = (state == ST_GAINS) | (state == ST_LOOP) | (state == ST_DELAY) | (state == ST_PHASE);
    assign read_done = read_pipe[1];

    always @(*) begin
        case (state)
            ST_GAINS: read_kind = 3'd4;
            ST_LOOP:  read_kind = 3'd5;
            ST_DELAY: read_kind = {1'b0, set_select, 1'b0};
            default:  read_kind = {1'b0, set_select, 1'b1};
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            pred_tbl_req <= 1'b0;
            read_open <= 1'b0;
            read_pipe <= 2'd0;
        end else begin
            read_pipe <= {read_pipe[0], pred_tbl_req & pred_tbl_gnt};

            if (pred_tbl_req & pred_tbl_gnt) begin
                pred_tbl_req <= 1'b0;
            end else if (read_state & ~read_open) begin
                pred_tbl_req <= 1'b1;
                pred_tbl_addr <= {slot, read_kind};
            end

            if (read_done) begin
                read_open <= 1'b0;
            end else if (read_state & ~read_open) begin
                read_open <= 1'b1;
            end
        end
    end

    // ENTRY CAPTURE
    always @(posedge clk) begin
        if (read_done & (state == ST_GAINS)) begin
            gains_start <= tbl_rdata[7:0];
            loop_enable <= tbl_rdata[40];
        end

        // A loop state left by an earlier user of the slot reads as zero.
        if (read_done & (state == ST_LOOP)) begin
            if (tbl_rdata[183:176] == gains_start) begin
                corr_d <= tbl_rdata[47:0];
                corr_p <= tbl_rdata[135:96];
            end else begin
                corr_d <= 48'd0;
                corr_p <= 40'd0;
            end
        end

        if (read_done & ((state == ST_DELAY) | (state == ST_PHASE))) begin
            entry <= tbl_rdata[223:0];
        end
    end

    // SHARED ADDER
    // Two multiplier bits a cycle, low pair first. The top bit of dn has
    // negative weight, so the last pair subtracts its upper partial product.
    assign mul_state = (state == ST_D_MUL1) | (state == ST_D_MUL2) | (state == ST_R_MUL)
                     | (state == ST_P_MUL1) | (state == ST_P_MUL2) | (state == ST_F_MUL);
    assign dn_pair = dn[{mul_count, 1'b0} +: 2];
    assign mul_last = (mul_count == 3'd7);

    always @(*) begin
        operand_a = acc;
        operand_b = 49'd0;
        operand_c = 49'd0;
        carry_in = 1'b0;
        case (state)
            ST_D_INIT: operand_a = {{9{entry[87]}}, entry[87:48]};
            ST_D_LOAD: operand_a = {entry[47], entry[47:0]};
            ST_D_CORR: begin
                operand_a = {acc[47], acc[47:0]};
                operand_b = {corr_d[47], corr_d};
            end
            ST_D_START: begin
                operand_a = {1'b0, symbol_start};
                operand_b = 49'd72;
                operand_c = {{28{acc[48]}}, acc[48:28]};
            end
            ST_R_INIT: begin
                operand_a = {{17{entry[151]}}, entry[151:120]};
                operand_b = 49'h1000_0000;
            end
            ST_P_INIT: operand_a = {{9{entry[79]}}, entry[79:40]};
            ST_P_LOAD: operand_a = {9'd0, entry[39:0]};
            ST_P_CORR: operand_b = {{9{corr_p[39]}}, corr_p};
            ST_F_INIT: operand_a = {{9{entry[151]}}, entry[151:112]};
            default: begin
                if (mul_state) begin
                    if (dn_pair[0]) begin
                        operand_b = multiplicand;
                    end
                    if (dn_pair[1] & mul_last) begin
                        operand_c = ~{multiplicand[47:0], 1'b0};
                        carry_in = 1'b1;
                    end else if (dn_pair[1]) begin
                        operand_c = {multiplicand[47:0], 1'b0};
                    end
                end
            end
        endcase
    end

    assign sum = operand_a + operand_b + operand_c + {48'd0, carry_in};

    always @(posedge clk) begin
        case (state)
            ST_D_INIT, ST_D_LOAD, ST_D_CORR, ST_D_START, ST_R_INIT,
            ST_P_INIT, ST_P_LOAD, ST_P_CORR, ST_F_INIT: acc <= sum;
            default: begin
                if (mul_state) begin
                    acc <= sum;
                end
            end
        endcase

        case (state)
            ST_D_INIT: multiplicand <= {{17{entry[119]}}, entry[119:88]};
            ST_R_INIT: multiplicand <= {{25{entry[175]}}, entry[175:152]};
            ST_P_INIT: multiplicand <= {{17{entry[111]}}, entry[111:80]};
            ST_F_INIT: multiplicand <= {{17{entry[183]}}, entry[183:152]};
            ST_D_LOAD, ST_P_LOAD: multiplicand <= acc;
            default: begin
                if (mul_state) begin
                    multiplicand <= {multiplicand[46:0], 2'b00};
                end
            end
        endcase

        if (state == ST_D_INIT) begin
            dn <= sym - entry[191:176];
        end else if (state == ST_P_INIT) begin
            dn <= sym - entry[223:208];
        end
    end

    // STAGED FIELDS
    always @(posedge clk) begin
        if (state == ST_D_START) begin
            stage_position[27:0] <= acc[27:0];
        end

        if (state == ST_R_INIT) begin
            stage_start <= acc[47:0];
            stage_position[39:28] <= acc[11:0];
        end

        if (state == ST_PHASE) begin
            stage_step <= acc[39:0];
        end

        if (state == ST_F_INIT) begin
            stage_phase <= acc[39:0];
        end

        if (state == ST_STAGE) begin
            stage_freq <= acc[39:0];
            stage_frate <= {{16{entry[207]}}, entry[207:184]};
            stage_slot <= slot;
            stage_sym <= sym;
            stage_first_in_period <= first_in_period;
            stage_last_in_occasion <= last_in_occasion;
            stage_last_in_period <= last_in_period;
            stage_first_in_symbol <= symbol_fresh;
        end
    end

    // The request toggle survives a reset of this domain alone, so a slot
    // staged before the reset is still taken exactly once by the core.
    always @(posedge clk) begin
        if (rst_all) begin
            stage_req <= 1'b0;
        end else if (state == ST_STAGE) begin
            stage_req <= ~stage_req;
        end
    end

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            state <= ST_IDLE;
            eval_busy <= 1'b0;
            eval_slot <= 3'd0;
            mul_count <= 3'd0;
            loop_wait <= 8'd0;
            slot <= 3'd0;
            symbol_fresh <= 1'b0;
        end else begin
            if (mul_state) begin
                mul_count <= mul_count + 3'd1;
            end

            if (loop_done) begin
                loop_wait[loop_done_slot] <= 1'b0;
            end

            case (state)
                ST_IDLE: begin
                    if (run_start) begin
                        sym <= sched_first_sym;
                        symbol_start <= sched_first_abs;
                        sym_in_occ <= 4'd0;
                        occ_in_period <= 8'd0;
                        slot <= 3'd0;
                        symbol_fresh <= 1'b1;
                        state <= ST_SLOT;
                    end
                end

                // Occasion o+1 of a slot waits for the loop update of
                // occasion o, so the loop state read is deterministic.
                ST_SLOT: begin
                    if (~sched_sat_mask[slot]) begin
                        state <= ST_NEXT;
                    end else if (~loop_wait[slot] & stage_free) begin
                        eval_busy <= 1'b1;
                        eval_slot <= slot;
                        state <= ST_OPEN;
                    end
                end

                // The set is sampled one cycle after eval_busy is raised,
                // after any flip that was already under way has landed.
                ST_OPEN: begin
                    set_select <= active_set[slot];
                    state <= ST_GAINS;
                end

                ST_GAINS, ST_LOOP, ST_DELAY, ST_PHASE: begin
                    if (read_done) begin
                        state <= state + 5'd1;
                    end
                end

                ST_D_MUL1, ST_D_MUL2, ST_R_MUL, ST_P_MUL1, ST_P_MUL2, ST_F_MUL: begin
                    if (mul_last) begin
                        state <= state + 5'd1;
                    end
                end

                ST_STAGE: begin
                    eval_busy <= 1'b0;
                    symbol_fresh <= 1'b0;
                    if (last_in_occasion & loop_enable) begin
                        loop_wait[slot] <= 1'b1;
                    end
                    state <= ST_NEXT;
                end

                ST_NEXT: begin
                    slot <= slot + 3'd1;
                    if (slot != 3'd7) begin
                        state <= ST_SLOT;
                    end else if (last_in_occasion) begin
                        sym_in_occ <= 4'd0;
                        advance_count <= occ_gap;
                        if (occ_in_period == occ_last) begin
                            occ_in_period <= 8'd0;
                        end else begin
                            occ_in_period <= occ_in_period + 8'd1;
                        end
                        if (run) begin
                            state <= ST_ADVANCE;
                        end else begin
                            state <= ST_IDLE;
                        end
                    end else begin
                        sym_in_occ <= sym_in_occ + 4'd1;
                        advance_count <= 8'd1;
                        state <= ST_ADVANCE;
                    end
                end

                // One symbol a cycle, so an occasion gap of P - M symbols
                // costs no multiplier.
                ST_ADVANCE: begin
                    sym <= sym + 16'd1;
                    symbol_start <= symbol_start + 48'd1096;
                    advance_count <= advance_count - 8'd1;
                    if (advance_count == 8'd1) begin
                        symbol_fresh <= 1'b1;
                        state <= ST_SLOT;
                    end
                end

                default: begin
                    state <= state + 5'd1;
                end
            endcase
        end
    end

endmodule
