// Core sequencer that waits for each staged slot's window, picks its replica and streams its tokens.
module prp_sequencer #(
    parameter PRIME      = 6,           // cycles from sw_load to the first token
    parameter SWITCH_GAP = 4            // cycles from a last token to the next sw_load
) (
    input  wire        clk,
    input  wire        clk_free,
    input  wire        rst,
    input  wire        rst_all,

    // STAGED SLOT
    input  wire        stage_req,
    output reg         stage_ack,
    input  wire [2:0]  stage_slot,
    input  wire [15:0] stage_sym,
    input  wire [47:0] stage_start,
    input  wire [39:0] stage_position,
    input  wire [39:0] stage_step,
    input  wire [39:0] stage_phase,
    input  wire [39:0] stage_freq,
    input  wire [39:0] stage_frate,
    input  wire        stage_first_in_period,
    input  wire        stage_last_in_occasion,
    input  wire        stage_last_in_period,
    input  wire        stage_first_in_symbol,

    // RING AND REPLICA STATUS
    input  wire [47:0] written,
    input  wire [1:0]  buf_full,
    input  wire [15:0] buf_sym0,
    input  wire [15:0] buf_sym1,
    output reg  [1:0]  buf_release,

    // SWITCH
    output reg         sw_load,
    output reg  [39:0] sw_position,
    output reg  [39:0] sw_step,
    output reg  [39:0] sw_phase,
    output reg  [39:0] sw_freq,
    output reg  [39:0] sw_frate,
    output reg  [2:0]  sw_slot,
    output reg         sw_buffer,
    output reg         tok_valid,
    output reg         tok_first,
    output reg         tok_last,
    output reg  [8:0]  dump_info,       // {flags, last_in_period, last_in_occasion, first_in_period, slot}
    output reg  [15:0] dump_sym,

    // SKIP RECORDS
    output reg         skip_req,
    input  wire        skip_ack,
    output reg  [8:0]  skip_info,
    output reg  [15:0] skip_sym,
    input  wire        shadow_valid,
    input  wire        accum_busy,

    // RECORDS FOR THE REPORT
    input  wire [2:0]  rec_slot,
    output wire [15:0] rec_wait,
    output wire [31:0] rec_first,
    output wire [31:0] rec_last,

    output wire        seq_busy
);

    localparam ST_IDLE   = 3'd0;
    localparam ST_CHECK  = 3'd1;
    localparam ST_LOAD   = 3'd2;
    localparam ST_PRIME  = 3'd3;
    localparam ST_STREAM = 3'd4;
    localparam ST_SKIP   = 3'd5;

    localparam FLAG_WINDOW  = 3'b001;
    localparam FLAG_REPLICA = 3'b010;

    reg  [2:0]  state;
    wire        pending;

    // CYCLE STAMP
    reg  [31:0] stamp;

    always @(posedge clk_free) begin
        if (rst) begin
            stamp <= 32'd0;
        end else begin
            stamp <= stamp + 32'd1;
        end
    end

    // WINDOW COMPARE
    // The limits and compares are registered from the staged start, so a
    // decision may use them only once the stage has been stable three cycles.
    // The ring count only grows, so a stale compare only delays a slot.
    reg  [47:0] written_q;
    reg  [47:0] ready_limit;
    reg  [47:0] over_limit;
    reg         window_ready;
    reg         window_over;
    reg  [1:0]  stage_age;
    wire [47:0] ready_diff;
    wire [47:0] over_diff;

    assign pending = (stage_req != stage_ack);
    assign ready_diff = written_q - ready_limit;
    assign over_diff = over_limit - written_q;

    always @(posedge clk) begin
        written_q <= written;
        ready_limit <= stage_start + 48'd1032;
        over_limit <= stage_start + 48'd3840;
        window_ready <= ~ready_diff[47];
        window_over <= over_diff[47];
    end

    always @(posedge clk) begin
        if (rst | ~pending) begin
            stage_age <= 2'd0;
        end else if (stage_age != 2'd3) begin
            stage_age <= stage_age + 2'd1;
        end
    end

    // REPLICA COMPARE
    reg         match0;
    reg         match1;
    reg         older0;
    reg         older1;
    wire [15:0] age0;
    wire [15:0] age1;

    assign age0 = stage_sym - buf_sym0;
    assign age1 = stage_sym - buf_sym1;

    always @(posedge clk) begin
        match0 <= buf_full[0] & (age0 == 16'd0);
        match1 <= buf_full[1] & (age1 == 16'd0);
        older0 <= buf_full[0] & (age0 != 16'd0) & ~age0[15];
        older1 <= buf_full[1] & (age1 != 16'd0) & ~age1[15];
    end

    // SLOT IN FLIGHT
    // A slot is in flight from sw_load until its lanes reach the shadow. The
    // flags below survive a core reset alone, so a slot cut by that reset
    // still gets a skip record and the rest of its symbol is dropped.
    reg         inflight;
    reg         tokens_done;
    reg  [5:0]  inflight_info;          // {last_in_period, last_in_occasion, first_in_period, slot}
    reg  [15:0] inflight_sym;
    reg         lost;
    reg         symbol_seen;
    reg  [15:0] last_sym;
    reg         drop_valid;
    reg  [15:0] drop_sym;
    reg  [2:0]  drop_flags;
    reg         dropped;
    wire        dump_pending;

    // Registered, because the staged slot and the drop record are both
    // stable for several cycles before the slot is checked.
    always @(posedge clk) begin
        dropped <= drop_valid & ~stage_first_in_symbol & (stage_sym == drop_sym);
    end

    assign dump_pending = inflight & ~lost;

    // SLOT DECISION
    reg  [15:0] wait_count;
    reg  [2:0]  gap_count;
    reg  [3:0]  prime_count;
    reg  [9:0]  token_count;
    reg  [2:0]  skip_flags;
    reg         rescue;
    reg         current_buffer;
    reg         skip_handoff;
    reg         accum_seen;
    wire        replica_found;
    wire        gap_done;
    wire        skip_free;
    wire [5:0]  stage_info;

    assign replica_found = match0 | match1;
    assign gap_done = (gap_count >= SWITCH_GAP - 1);
    assign skip_free = (skip_req == skip_ack);
    assign stage_info = {stage_last_in_period, stage_last_in_occasion, stage_first_in_period, stage_slot};

    assign seq_busy = (state != ST_IDLE) | pending | inflight | lost | skip_handoff;

    always @(posedge clk) begin
        if (rst) begin
            state <= ST_IDLE;
            sw_load <= 1'b0;
            tok_valid <= 1'b0;
            tok_first <= 1'b0;
            tok_last <= 1'b0;
            buf_release <= 2'd0;
            gap_count <= 3'd7;
            sw_slot <= 3'd0;
            sw_buffer <= 1'b0;
            rescue <= 1'b0;
        end else begin
            sw_load <= 1'b0;
            buf_release <= 2'd0;

            if (~gap_done) begin
                gap_count <= gap_count + 3'd1;
            end

            case (state)
                ST_IDLE: begin
                    wait_count <= 16'd0;
                    if (lost) begin
                        rescue <= 1'b1;
                        skip_flags <= FLAG_WINDOW;
                        state <= ST_SKIP;
                    end else if (pending & (stage_age == 2'd3)) begin
                        state <= ST_CHECK;
                    end
                end

                // A first slot settles the replica buffer for its symbol:
                // buffers of older symbols are released, and with no match
                // every slot of the symbol is skipped.
                ST_CHECK: begin
                    if (dropped) begin
                        skip_flags <= drop_flags;
                        state <= ST_SKIP;
                    end else if (~window_ready) begin
                        if (wait_count != 16'hffff) begin
                            wait_count <= wait_count + 16'd1;
                        end
                    end else begin
                        if (stage_first_in_symbol) begin
                            buf_release <= {older1, older0};
                            current_buffer <= ~match0;
                        end
                        if (stage_first_in_symbol & ~replica_found) begin
                            skip_flags <= {1'b0, 1'b1, window_over};
                            state <= ST_SKIP;
                        end else if (window_over) begin
                            skip_flags <= FLAG_WINDOW;
                            state <= ST_SKIP;
                        end else begin
                            state <= ST_LOAD;
                        end
                    end
                end

                ST_LOAD: begin
                    if (gap_done) begin
                        sw_load <= 1'b1;
                        sw_position <= stage_position;
                        sw_step <= stage_step;
                        sw_phase <= stage_phase;
                        sw_freq <= stage_freq;
                        sw_frate <= stage_frate;
                        sw_slot <= stage_slot;
                        sw_buffer <= current_buffer;
                        prime_count <= 4'd0;
                        state <= ST_PRIME;
                    end
                end

                ST_PRIME: begin
                    prime_count <= prime_count + 4'd1;
                    if (prime_count == PRIME - 1) begin
                        tok_valid <= 1'b1;
                        tok_first <= 1'b1;
                        token_count <= 10'd0;
                        state <= ST_STREAM;
                    end
                end

                ST_STREAM: begin
                    tok_first <= 1'b0;
                    token_count <= token_count + 10'd1;
                    if (token_count == 10'd1022) begin
                        tok_last <= 1'b1;
                    end
                    if (token_count == 10'd1023) begin
                        tok_valid <= 1'b0;
                        tok_last <= 1'b0;
                        gap_count <= 3'd1;
                        state <= ST_IDLE;
                    end
                end

                // Skip records wait for the dump of the slot before them, so
                // slots reach the accumulator in order.
                ST_SKIP: begin
                    if (skip_free & (rescue | ~dump_pending)) begin
                        rescue <= 1'b0;
                        state <= ST_IDLE;
                    end
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // HANDSHAKES
    // The toggles are cleared only by the reset of all domains, so a reset of
    // the core alone cannot invent or lose a transfer.
    wire take_stage;
    wire send_skip;

    assign take_stage = ((state == ST_LOAD) & gap_done) | ((state == ST_SKIP) & skip_free & ~rescue & ~dump_pending);
    assign send_skip = (state == ST_SKIP) & skip_free & (rescue | ~dump_pending);

    always @(posedge clk) begin
        if (rst_all) begin
            stage_ack <= 1'b0;
            skip_req <= 1'b0;
        end else if (~rst) begin
            if (take_stage) begin
                stage_ack <= ~stage_ack;
            end
            if (send_skip) begin
                skip_req <= ~skip_req;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            skip_info <= 9'd0;
            skip_sym <= 16'd0;
        end else if (send_skip & rescue) begin
            skip_info <= {FLAG_WINDOW, inflight_info};
            skip_sym <= inflight_sym;
        end else if (send_skip) begin
            skip_info <= {skip_flags, stage_info};
            skip_sym <= stage_sym;
        end
    end

    // The correlator takes the dump information when its lanes dump, after
    // the last token, so it changes only at the next slot's last token.
    always @(posedge clk) begin
        if (rst_all) begin
            dump_info <= 9'd0;
            dump_sym <= 16'd0;
        end else if ((state == ST_STREAM) & tok_last) begin
            dump_info <= {3'b000, inflight_info};
            dump_sym <= inflight_sym;
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            inflight <= 1'b0;
            tokens_done <= 1'b0;
            lost <= 1'b0;
            symbol_seen <= 1'b0;
            drop_valid <= 1'b0;
            skip_handoff <= 1'b0;
            accum_seen <= 1'b0;
        end else if (rst) begin
            lost <= inflight;
            if (symbol_seen) begin
                drop_valid <= 1'b1;
                drop_sym <= last_sym;
                drop_flags <= FLAG_WINDOW;
            end
        end else begin
            if ((state == ST_IDLE) & ~lost & pending & (stage_age == 2'd3)) begin
                symbol_seen <= 1'b1;
                last_sym <= stage_sym;
            end

            if ((state == ST_CHECK) & ~dropped & window_ready & stage_first_in_symbol) begin
                drop_valid <= ~replica_found;
                drop_sym <= stage_sym;
                drop_flags <= FLAG_REPLICA;
            end

            if (send_skip & rescue) begin
                inflight <= 1'b0;
                lost <= 1'b0;
            end else if ((state == ST_LOAD) & gap_done) begin
                inflight <= 1'b1;
                tokens_done <= 1'b0;
                inflight_info <= stage_info;
                inflight_sym <= stage_sym;
            end else if ((state == ST_STREAM) & tok_last) begin
                tokens_done <= 1'b1;
            end else if (inflight & tokens_done & shadow_valid & accum_busy) begin
                inflight <= 1'b0;
            end

            if (send_skip) begin
                skip_handoff <= 1'b1;
                accum_seen <= 1'b0;
            end else if (skip_handoff & skip_free & (accum_seen | accum_busy)) begin
                skip_handoff <= 1'b0;
            end else if (accum_busy) begin
                accum_seen <= 1'b1;
            end
        end
    end

    // RECORDS
    // Tokens run without a gap, so a streamed slot's last stamp is its first
    // plus 1023 and only the first is stored. A skipped slot has both equal.
    reg  [15:0] record_wait     [0:7];
    reg  [31:0] record_first    [0:7];
    reg  [7:0]  record_streamed;
    wire        skip_record;

    assign skip_record = send_skip & ~rescue;

    always @(posedge clk) begin
        if ((state == ST_STREAM) & tok_first) begin
            record_wait[sw_slot] <= wait_count;
            record_first[sw_slot] <= stamp;
            record_streamed[sw_slot] <= 1'b1;
        end else if (skip_record) begin
            record_wait[stage_slot] <= wait_count;
            record_first[stage_slot] <= stamp;
            record_streamed[stage_slot] <= 1'b0;
        end
    end

    assign rec_wait = record_wait[rec_slot];
    assign rec_first = record_first[rec_slot];
    assign rec_last = record_streamed[rec_slot] ? rec_first + 32'd1023 : rec_first;

endmodule
