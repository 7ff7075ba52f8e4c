// Result packet assembly from report tokens, bank entries and stamps.
module prp_report #(
    parameter LAGS = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_all,
    input  wire         hold,

    // REPORT TOKENS FROM THE LOOPS
    input  wire         rep_tok_req,
    input  wire [118:0] rep_tok_info,
    output reg          rep_tok_ack,

    // BANK READS
    output reg          rp_req,
    output reg  [8:0]   rp_addr,
    input  wire         rp_ack,
    input  wire [63:0]  rp_data,

    // SEQUENCER RECORDS
    output reg  [2:0]   rec_slot,
    input  wire [15:0]  rec_wait,
    input  wire [31:0]  rec_first,
    input  wire [31:0]  rec_last,

    // STICKY FLAGS
    input  wire         timebase_lost,
    input  wire         bad_packet,
    input  wire         reset_flag,

    // RESULT STREAM
    output reg  [63:0]  res_tdata,
    output reg          res_tvalid,
    output reg          res_tlast,
    input  wire         res_tready,

    output wire [7:0]   report_pending,
    output reg          res_packet_open,
    output wire         report_busy
);

    localparam S_IDLE  = 3'd0;
    localparam S_HEAD0 = 3'd1;
    localparam S_HEAD1 = 3'd2;
    localparam S_HEAD2 = 3'd3;
    localparam S_LANE  = 3'd4;

    localparam [8:0] STRIDE = (LAGS > 64) ? LAGS : 64;   // entries from one slot to the next
    localparam [6:0] LAST_LANE = LAGS - 1;

    reg  [2:0]  state;
    reg  [2:0]  cur_slot;
    reg  [6:0]  lane_q;
    reg         rp_sent;          // request for lane_q is out
    reg  [7:0]  store_valid;
    reg  [90:0] store [0:7];      // flags, count, last symbol, corr_d, corr_p[39:24]
    reg         timebase_q;
    reg  [63:0] next_data;
    reg         next_last;
    reg         next_valid;
    reg  [2:0]  pick_slot;
    reg         pick_any;
    reg  [2:0]  candidate;
    integer     step;

    // TOKEN FIELDS
    wire [2:0]  tok_flags     = rep_tok_info[118:116];
    wire [7:0]  tok_count     = rep_tok_info[115:108];
    wire [15:0] tok_last_sym  = rep_tok_info[107:92];
    wire [2:0]  tok_slot      = rep_tok_info[91:89];
    wire        tok_in_period = rep_tok_info[88];
    wire [47:0] tok_corr_d    = rep_tok_info[87:40];
    wire [15:0] tok_corr_p    = rep_tok_info[39:24];

    wire rp_idle      = ~(rp_req ^ rp_ack);
    wire heading      = (state == S_HEAD0) | (state == S_HEAD1) | (state == S_HEAD2);
    wire tlast_queued = (next_valid & next_last) | (res_tvalid & res_tlast);
    wire start        = (state == S_IDLE) & pick_any & rp_idle & ~(res_packet_open & ~tlast_queued);
    wire tok_new      = rep_tok_req ^ rep_tok_ack;

    // A token for the slot whose header is being built waits, so the
    // header beats come from one token.
    wire tok_held = (heading & (tok_slot == cur_slot)) | (start & (tok_slot == pick_slot));
    wire tok_take = tok_new & ~tok_held;

    // TOKEN STORE
    // One entry a slot. A newer period's token replaces one not yet
    // reported, so the loops are never held up by result back-pressure.
    always @(posedge clk) begin
        if (rst) begin
            rep_tok_ack <= 1'b0;
        end else if (tok_take) begin
            rep_tok_ack <= ~rep_tok_ack;
        end
    end

    always @(posedge clk) begin
        if (tok_take & tok_in_period) begin
            store[tok_slot] <= {tok_flags, tok_count, tok_last_sym, tok_corr_d, tok_corr_p};
        end
    end

    wire [90:0] entry = store[cur_slot];

    always @(posedge clk) begin
        if (rst) begin
            store_valid <= 8'd0;
        end else begin
            if (start) begin
                store_valid[pick_slot] <= 1'b0;
            end
            if (tok_take & tok_in_period) begin
                store_valid[tok_slot] <= 1'b1;
            end
        end
    end

    // NEXT SLOT
    // Round robin from the slot after the last one reported keeps the slot
    // order of a period when the next period's tokens already wait.
    always @(*) begin
        pick_any = 1'b0;
        pick_slot = 3'd0;
        for (step = 8; step >= 1; step = step - 1) begin
            candidate = cur_slot + step[2:0];
            if (store_valid[candidate]) begin
                pick_any = 1'b1;
                pick_slot = candidate;
            end
        end
    end

    // PACKET STATE
    wire next_free  = ~next_valid;
    wire lane_ready = rp_sent & rp_idle;
    wire lane_push  = (state == S_LANE) & lane_ready & next_free;
    wire lane_last  = (lane_q == LAST_LANE);
    wire close_push = (state == S_IDLE) & res_packet_open & ~tlast_queued & next_free;
    wire head_push  = heading & next_free;
    wire push       = close_push | head_push | lane_push;

    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            cur_slot <= 3'd7;
            rec_slot <= 3'd0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (start) begin
                        state <= S_HEAD0;
                        cur_slot <= pick_slot;
                        rec_slot <= pick_slot;
                    end
                end
                S_HEAD0: begin
                    if (next_free) begin
                        state <= S_HEAD1;
                    end
                end
                S_HEAD1: begin
                    if (next_free) begin
                        state <= S_HEAD2;
                    end
                end
                S_HEAD2: begin
                    if (next_free) begin
                        state <= S_LANE;
                    end
                end
                default: begin
                    if (lane_push & lane_last) begin
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // BANK READ REQUESTS
    // The request toggle and address are cleared only by the combined reset,
    // because the bank side keeps its acknowledge through a reset of this
    // domain alone. A request left open by such a reset is waited out.
    always @(posedge clk) begin
        if (rst_all) begin
            rp_req <= 1'b0;
        end else if (((state != S_IDLE) & ~rp_sent & rp_idle) | (lane_push & ~lane_last)) begin
            rp_req <= ~rp_req;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            rp_sent <= 1'b0;
            lane_q <= 7'd0;
        end else if (start) begin
            rp_sent <= 1'b0;
            lane_q <= 7'd0;
        end else if (lane_push) begin
            rp_sent <= ~lane_last;
            lane_q <= lane_q + 7'd1;
        end else if ((state != S_IDLE) & ~rp_sent & rp_idle) begin
            rp_sent <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            rp_addr <= 9'd0;
        end else if (start) begin
            rp_addr <= {6'd0, pick_slot} * STRIDE;
        end else if (lane_push) begin
            rp_addr <= rp_addr + 9'd1;
        end
    end

    // BEATS
    always @(posedge clk) begin
        timebase_q <= timebase_lost;
    end

    wire [7:0]  flags = {2'b00, reset_flag, bad_packet, timebase_q, entry[90:88]};
    wire [63:0] beat0 = {8'hC0, 5'd0, cur_slot, flags, entry[87:80], entry[79:64], rec_wait};
    wire [63:0] beat1 = {rec_first, rec_last};
    wire [63:0] beat2 = {entry[15:0], entry[63:16]};

    always @(posedge clk) begin
        if (push) begin
            if (close_push) begin
                next_data <= {8'hEE, 56'd0};
            end else if (state == S_HEAD0) begin
                next_data <= beat0;
            end else if (state == S_HEAD1) begin
                next_data <= beat1;
            end else if (state == S_HEAD2) begin
                next_data <= beat2;
            end else begin
                next_data <= rp_data;
            end
            next_last <= close_push | (lane_push & lane_last);
        end
    end

    // OUTPUT REGISTERS
    // The ready input only enables these registers. Hold drops the valid
    // without a transfer, and an open packet is closed after the reset.
    wire out_free = ~res_tvalid | res_tready;
    wire move     = next_valid & out_free & ~hold;
    wire transfer = res_tvalid & res_tready;

    always @(posedge clk) begin
        if (rst) begin
            next_valid <= 1'b0;
        end else if (push) begin
            next_valid <= 1'b1;
        end else if (move) begin
            next_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst | hold) begin
            res_tvalid <= 1'b0;
            res_tlast <= 1'b0;
        end else if (out_free) begin
            res_tvalid <= next_valid;
            res_tlast <= next_valid & next_last;
        end
    end

    always @(posedge clk) begin
        if (move) begin
            res_tdata <= next_data;
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            res_packet_open <= 1'b0;
        end else if (transfer) begin
            res_packet_open <= ~res_tlast;
        end
    end

    // PENDING AND BUSY
    wire [7:0] tok_slot_bit = 8'd1 << tok_slot;
    wire [7:0] cur_slot_bit = 8'd1 << cur_slot;

    assign report_pending = store_valid
                          | ({8{state != S_IDLE}} & cur_slot_bit)
                          | ({8{tok_new & tok_in_period}} & tok_slot_bit);

    assign report_busy = (|store_valid) | (state != S_IDLE) | next_valid | res_tvalid
                       | res_packet_open | tok_new | ~rp_idle;

endmodule
