// Coherent accumulation of the correlator's lag sums into the two accumulation banks.
module prp_accum #(
    parameter LAGS = 32
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_all,
    input  wire        test_mode,

    // SHADOW FROM THE CORRELATOR
    input  wire        shadow_valid,
    input  wire [25:0] shadow_i,
    input  wire [25:0] shadow_q,
    input  wire [15:0] shadow_info,
    input  wire [15:0] shadow_sym,
    output reg         shadow_shift,
    output reg         shadow_done,

    // SKIP RECORDS FROM THE SEQUENCER
    input  wire        skip_req,
    input  wire [15:0] skip_info,
    input  wire [15:0] skip_sym,
    output reg         skip_ack,

    // BANK READ PORTS
    input  wire        lp_req,
    input  wire [8:0]  lp_addr,
    output reg         lp_ack,
    output wire [63:0] lp_data,
    input  wire        rp_req,
    input  wire [8:0]  rp_addr,
    output reg         rp_ack,
    output wire [63:0] rp_data,

    // OCCASION EVENTS TO THE LOOPS
    output reg         occ_req,
    output reg  [31:0] occ_info,
    input  wire        occ_ack,

    input  wire [7:0]  report_pending,
    output reg         accum_busy
);

    localparam [3:0] SLOTS = (LAGS > 64) ? 4'd5 : 4'd8;
    // Slots stand 64 entries apart up to 64 lags, so slots 4 to 7 use the
    // second bank; above 64 lags they are packed.
    localparam STRIDE = (LAGS > 64) ? LAGS : 64;
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] RUN = 2'd1;
    localparam [1:0] POST = 2'd2;

    // JOB
    reg  [1:0]  state;
    reg         armed;
    reg         job_drain;
    reg         job_first;
    reg         job_write;
    reg         job_occasion;
    reg         job_period;
    reg  [2:0]  job_slot;
    reg  [15:0] job_sym;
    reg  [2:0]  job_flags;
    reg         book;
    reg  [7:0]  job_count;
    reg  [6:0]  issue_lane;
    reg         issue_phase;
    reg  [8:0]  issue_entry;

    wire        start_drain;
    wire        start_skip;
    wire        start;
    wire [8:0]  record_info;
    wire [2:0]  record_slot;
    wire        record_first;
    wire [2:0]  record_flags;
    wire        record_accumulates;
    wire [2:0]  flags_next;
    wire [7:0]  count_next;
    wire        issue;
    wire        pipe_empty;
    wire        job_read;
    wire        occasion_free;

    // PERIOD STATE PER SLOT
    reg  [2:0]  period_flags [0:7];
    reg  [7:0]  period_count [0:7];

    // PIPELINE
    reg         stage1_valid;
    reg         stage2_valid;
    reg         stage3_valid;
    reg  [8:0]  stage1_entry;
    reg  [8:0]  stage2_entry;
    reg  [8:0]  stage3_entry;
    reg  [31:0] lane_i;
    reg  [31:0] lane_q;
    wire [63:0] entry_old;
    reg  [31:0] sum_i;
    reg  [31:0] sum_q;

    // CLIENTS
    reg         lp_flight;
    reg         lp_stage1;
    reg         lp_stage2;
    reg         lp_bank;
    reg         lp_fresh;
    reg  [63:0] lp_hold;
    reg         rp_flight;
    reg         rp_stage1;
    reg         rp_stage2;
    reg         rp_bank;
    reg         rp_fresh;
    reg  [63:0] rp_hold;

    wire        lp_pending;
    wire        rp_pending;
    wire [1:0]  engine_read;
    wire [1:0]  engine_write;
    wire [1:0]  lp_grant;
    wire [1:0]  rp_grant;

    // BANKS
    reg  [1:0]  bank_enable;
    reg  [1:0]  bank_write;
    reg  [7:0]  bank_address0;
    reg  [7:0]  bank_address1;
    reg  [63:0] bank_write_data;
    wire [63:0] bank_read0;
    wire [63:0] bank_read1;

    integer     slot;

    // RECORD SELECT
    // A shadow goes ahead of a skip record, because the sequencer sends a
    // skip only after the previous satellite has dumped into the shadow.
    assign start_drain = (state == IDLE) & shadow_valid & armed;
    assign start_skip = (state == IDLE) & ~start_drain & (skip_req ^ skip_ack);
    assign start = start_drain | start_skip;
    assign record_info = start_drain ? shadow_info[8:0] : skip_info[8:0];
    assign record_slot = record_info[2:0];
    assign record_first = record_info[3];
    assign record_flags = record_info[8:6];
    assign record_accumulates = {1'b0, record_slot} < SLOTS;

    // An overrun marks the new period when its first write finds the
    // report still reading the slot's previous period. The period state is
    // updated in the cycle after the start, from the job's own registers.
    assign flags_next = job_first ? (job_flags | {report_pending[job_slot] & job_write, 2'b00})
                                  : (job_flags | period_flags[job_slot]);
    assign count_next = job_first ? {7'd0, job_drain}
                                  : period_count[job_slot] + {7'd0, job_drain & (period_count[job_slot] != 8'hFF)};

    // JOB CONTROL
    assign issue = (state == RUN) & ~issue_phase & (issue_lane != LAGS);
    assign pipe_empty = ~stage1_valid & ~stage2_valid & ~stage3_valid;
    assign job_read = job_drain & ~job_first & job_write;
    assign occasion_free = ~(occ_req ^ occ_ack);

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            armed <= 1'b1;
            book <= 1'b0;
        end else begin
            book <= start;
            if (~shadow_valid) begin
                armed <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (start_drain) begin
                        armed <= 1'b0;
                    end
                    if (start) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if ((issue_lane == LAGS) & pipe_empty) begin
                        state <= POST;
                    end
                end
                default: begin
                    if (~job_occasion | occasion_free) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start) begin
            job_drain <= start_drain;
            job_first <= record_first;
            job_write <= record_accumulates;
            job_occasion <= record_info[4];
            job_period <= record_info[5];
            job_slot <= record_slot;
            job_sym <= start_drain ? shadow_sym : skip_sym;
            job_flags <= record_flags;
            issue_entry <= record_slot * STRIDE;
            issue_phase <= 1'b0;
            // A skip that starts no period writes nothing and drains nothing.
            if (start_drain | (record_first & record_accumulates)) begin
                issue_lane <= 7'd0;
            end else begin
                issue_lane <= LAGS;
            end
        end else if (state == RUN) begin
            if (book) begin
                job_flags <= flags_next;
                job_count <= count_next;
            end
            issue_phase <= ~issue_phase;
            if (issue) begin
                issue_lane <= issue_lane + 7'd1;
                issue_entry <= issue_entry + 9'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            for (slot = 0; slot < 8; slot = slot + 1) begin
                period_flags[slot] <= 3'b100;
                period_count[slot] <= 8'd0;
            end
        end else if (book) begin
            period_flags[job_slot] <= flags_next;
            period_count[job_slot] <= count_next;
        end
    end

    // HANDSHAKES
    // These toggles are cleared only by the combined reset, so a request
    // that is pending across a reset of this domain alone is still served.
    always @(posedge clk) begin
        if (rst_all) begin
            skip_ack <= 1'b0;
            shadow_done <= 1'b0;
            occ_req <= 1'b0;
        end else begin
            if (start_skip) begin
                skip_ack <= skip_req;
            end
            if ((state == RUN) & (issue_lane == LAGS) & pipe_empty & job_drain) begin
                shadow_done <= ~shadow_done;
            end
            if ((state == POST) & job_occasion & occasion_free) begin
                occ_req <= ~occ_req;
            end
        end
    end

    always @(posedge clk) begin
        if ((state == POST) & job_occasion & occasion_free) begin
            occ_info <= {~job_drain, job_flags, job_count, job_sym, job_slot, job_period};
        end
    end

    // READ, ADD, WRITE
    // Reads go out on every other cycle and each write three cycles after
    // its read, so reads and writes alternate on the bank port.
    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            shadow_shift <= 1'b0;
        end else begin
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            shadow_shift <= stage1_valid & job_drain;
        end
    end

    always @(posedge clk) begin
        stage1_entry <= issue_entry;
        stage2_entry <= stage1_entry;
        stage3_entry <= stage2_entry;
        if (stage2_valid) begin
            lane_i <= job_drain ? {{6{shadow_i[25]}}, shadow_i} : 32'd0;
            lane_q <= job_drain ? {{6{shadow_q[25]}}, shadow_q} : 32'd0;
        end
    end

    assign entry_old = stage3_entry[8] ? bank_read1 : bank_read0;

    always @(*) begin
        if (job_read) begin
            sum_i = entry_old[31:0] + lane_i;
            sum_q = entry_old[63:32] + lane_q;
        end else begin
            sum_i = lane_i;
            sum_q = lane_q;
        end
    end

    // BANK ARBITER
    // The engine never waits. The loops come before the report, and each
    // client takes a bank in a cycle that the engine leaves it free.
    assign engine_read[0] = issue & job_read & ~issue_entry[8];
    assign engine_read[1] = issue & job_read & issue_entry[8];
    assign engine_write[0] = stage3_valid & job_write & ~stage3_entry[8];
    assign engine_write[1] = stage3_valid & job_write & stage3_entry[8];

    assign lp_pending = (lp_req ^ lp_ack) & ~lp_flight;
    assign rp_pending = (rp_req ^ rp_ack) & ~rp_flight;
    assign lp_grant[0] = lp_pending & ~lp_addr[8] & ~engine_read[0] & ~engine_write[0];
    assign lp_grant[1] = lp_pending & lp_addr[8] & ~engine_read[1] & ~engine_write[1];
    assign rp_grant[0] = rp_pending & ~rp_addr[8] & ~engine_read[0] & ~engine_write[0] & ~lp_grant[0];
    assign rp_grant[1] = rp_pending & rp_addr[8] & ~engine_read[1] & ~engine_write[1] & ~lp_grant[1];

    always @(posedge clk) begin
        if (rst_all) begin
            bank_enable <= 2'd0;
            bank_write <= 2'd0;
        end else begin
            bank_enable <= engine_read | engine_write | lp_grant | rp_grant;
            bank_write <= engine_write;
        end
    end

    always @(posedge clk) begin
        if (engine_write[0]) begin
            bank_address0 <= stage3_entry[7:0];
        end else if (engine_read[0]) begin
            bank_address0 <= issue_entry[7:0];
        end else if (lp_grant[0]) begin
            bank_address0 <= lp_addr[7:0];
        end else begin
            bank_address0 <= rp_addr[7:0];
        end
        if (engine_write[1]) begin
            bank_address1 <= stage3_entry[7:0];
        end else if (engine_read[1]) begin
            bank_address1 <= issue_entry[7:0];
        end else if (lp_grant[1]) begin
            bank_address1 <= lp_addr[7:0];
        end else begin
            bank_address1 <= rp_addr[7:0];
        end
        if (stage3_valid) begin
            bank_write_data <= {sum_q, sum_i};
        end
    end

    prp_sram_256x64 u_bank0 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address0),
        .write_data (bank_write_data),
        .read_data  (bank_read0)
    );

    prp_sram_256x64 u_bank1 (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address1),
        .write_data (bank_write_data),
        .read_data  (bank_read1)
    );

    // CLIENT RESPONSES
    // The acknowledge turns in the cycle the read data arrives, and the
    // data is passed straight from the bank in that cycle and held after.
    always @(posedge clk) begin
        if (rst) begin
            lp_flight <= 1'b0;
            lp_stage1 <= 1'b0;
            lp_stage2 <= 1'b0;
            lp_fresh <= 1'b0;
            rp_flight <= 1'b0;
            rp_stage1 <= 1'b0;
            rp_stage2 <= 1'b0;
            rp_fresh <= 1'b0;
        end else begin
            lp_stage1 <= |lp_grant;
            lp_stage2 <= lp_stage1;
            lp_fresh <= lp_stage2;
            rp_stage1 <= |rp_grant;
            rp_stage2 <= rp_stage1;
            rp_fresh <= rp_stage2;
            if (|lp_grant) begin
                lp_flight <= 1'b1;
            end else if (lp_stage2) begin
                lp_flight <= 1'b0;
            end
            if (|rp_grant) begin
                rp_flight <= 1'b1;
            end else if (rp_stage2) begin
                rp_flight <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            lp_ack <= 1'b0;
            rp_ack <= 1'b0;
        end else begin
            if (lp_stage2) begin
                lp_ack <= ~lp_ack;
            end
            if (rp_stage2) begin
                rp_ack <= ~rp_ack;
            end
        end
    end

    always @(posedge clk) begin
        if (|lp_grant) begin
            lp_bank <= lp_addr[8];
        end
        if (|rp_grant) begin
            rp_bank <= rp_addr[8];
        end
        if (lp_fresh) begin
            lp_hold <= lp_data;
        end
        if (rp_fresh) begin
            rp_hold <= rp_data;
        end
    end

    assign lp_data = lp_fresh ? (lp_bank ? bank_read1 : bank_read0) : lp_hold;
    assign rp_data = rp_fresh ? (rp_bank ? bank_read1 : bank_read0) : rp_hold;

    // BUSY
    always @(posedge clk) begin
        if (rst) begin
            accum_busy <= 1'b1;
        end else begin
            accum_busy <= (state != IDLE) | (shadow_valid & armed) | (skip_req ^ skip_ack) | ~occasion_free
                        | (lp_req ^ lp_ack) | (rp_req ^ rp_ack);
        end
    end

endmodule
