// Replica stream port: skid buffer, packet checks and word packing for the replica buffers.
module prp_replica_writer (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_all,
    input  wire        hold_div2,
    input  wire        hold_core,

    // REPLICA STREAM
    input  wire [31:0] rep_tdata,
    input  wire        rep_tvalid,
    input  wire        rep_tlast,
    output reg         rep_tready,

    // BUFFER STATUS FROM THE CORE SIDE
    input  wire [1:0]  buffer_full,
    input  wire [1:0]  reader_busy,

    // COMMANDS TO THE CORE SIDE
    output reg         command_req,     // toggle
    input  wire        command_ack,     // toggle
    output reg         command_commit,
    output reg         command_buffer,
    output reg  [7:0]  command_address,
    output reg  [63:0] command_data,

    // STICKY FLAGS
    input  wire        flags_clear_req, // toggle
    output reg         bad_packet,
    output reg         reset_cut
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] DATA    = 2'd1;
    localparam [1:0] COMMIT  = 2'd2;
    localparam [1:0] DISCARD = 2'd3;

    // SKID BUFFER
    reg         main_valid;
    reg         main_last;
    reg  [31:0] main_data;
    reg         skid_valid;
    reg         skid_last;
    reg  [31:0] skid_data;
    wire        accept;
    wire        consume;
    wire        main_free;
    wire        skid_valid_next;

    assign accept = rep_tvalid & rep_tready;
    assign main_free = ~main_valid | consume;
    assign skid_valid_next = ~main_free & (skid_valid | accept);

    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            rep_tready <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | accept;
            end
            skid_valid <= skid_valid_next;
            rep_tready <= ~skid_valid_next & ~hold_div2 & ~hold_core;
        end
    end

    always @(posedge clk) begin
        if (main_free) begin
            if (skid_valid) begin
                main_data <= skid_data;
                main_last <= skid_last;
            end else begin
                main_data <= rep_tdata;
                main_last <= rep_tlast;
            end
        end

        if (~main_free & accept) begin
            skid_data <= rep_tdata;
            skid_last <= rep_tlast;
        end
    end

    // PACKET OPEN
    // Cleared only by the reset of all domains, so a packet cut by one
    // domain's reset is recognised and its remaining beats are dropped.
    reg packet_open;

    always @(posedge clk) begin
        if (rst_all) begin
            packet_open <= 1'b0;
        end else if (accept) begin
            packet_open <= ~rep_tlast;
        end
    end

    // PARSER
    reg  [1:0]  state;
    reg  [8:0]  count;
    reg         fill_buffer;
    reg  [15:0] symbol;
    reg  [31:0] low_half;
    wire        channel_idle;
    wire [1:0]  buffer_free;
    wire        header_good;
    wire        can_allocate;
    wire        discarding;
    wire        issue_write;
    wire        issue_commit;
    wire        cut_now;
    wire        bad_now;

    assign channel_idle = (command_req == command_ack);
    assign buffer_free = ~buffer_full & ~reader_busy;
    assign header_good = (main_data[31:24] == 8'hA5);
    assign can_allocate = channel_idle & (buffer_free != 2'b00) & ~hold_core;

    // A core reset empties the buffers and drops commands in flight, so the
    // packet in progress is discarded up to its last beat.
    assign discarding = (state == DISCARD) | (hold_core & (state == DATA));

    assign consume = main_valid & (discarding
                   | ((state == IDLE) & (main_last | ~header_good | can_allocate))
                   | ((state == DATA) & (~count[0] | channel_idle)));

    assign issue_write = consume & ~discarding & (state == DATA) & count[0];
    assign issue_commit = (state == COMMIT) & channel_idle & ~hold_core;

    assign cut_now = hold_core & ((state == DATA) | (state == COMMIT));

    assign bad_now = consume & ~discarding
                   & (((state == IDLE) & (main_last | ~header_good))
                   | ((state == DATA) & main_last & (count != 9'd511))
                   | ((state == DATA) & ~main_last & (count == 9'd511)));

    always @(posedge clk) begin
        if (rst) begin
            state <= packet_open ? DISCARD : IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (consume) begin
                        if (main_last) begin
                            state <= IDLE;
                        end else if (~header_good) begin
                            state <= DISCARD;
                        end else begin
                            state <= DATA;
                        end
                    end
                end

                DATA: begin
                    if (consume) begin
                        if (discarding) begin
                            state <= main_last ? IDLE : DISCARD;
                        end else if (count == 9'd511) begin
                            state <= main_last ? COMMIT : DISCARD;
                        end else if (main_last) begin
                            state <= IDLE;
                        end
                    end else if (discarding) begin
                        state <= DISCARD;
                    end
                end

                COMMIT: begin
                    if (hold_core | issue_commit) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    if (consume & main_last) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            count <= 9'd0;
        end else if (consume) begin
            count <= count + 9'd1;
        end
    end

    always @(posedge clk) begin
        if (state == IDLE && consume) begin
            fill_buffer <= ~buffer_free[0];
            symbol <= main_data[15:0];
        end

        if (state == DATA && consume && ~count[0]) begin
            low_half <= main_data;
        end
    end

    // COMMANDS
    always @(posedge clk) begin
        if (rst_all) begin
            command_req <= 1'b0;
        end else if (issue_write | issue_commit) begin
            command_req <= ~command_req;
        end
    end

    always @(posedge clk) begin
        if (issue_write | issue_commit) begin
            command_commit <= issue_commit;
            command_buffer <= fill_buffer;
            command_address <= count[8:1];
            command_data <= issue_commit ? {48'd0, symbol} : {main_data, low_half};
        end
    end

    // STICKY FLAGS
    reg clear_seen;
    reg reset_found;

    always @(posedge clk) begin
        clear_seen <= flags_clear_req;
    end

    // Seen while the domain is in reset: a parser or skid buffer holding part
    // of a packet, or a packet still open at the port.
    always @(posedge clk) begin
        reset_found <= rst & ((state != IDLE) | main_valid | skid_valid | packet_open);
    end

    always @(posedge clk) begin
        if (rst_all) begin
            bad_packet <= 1'b0;
            reset_cut <= 1'b0;
        end else begin
            if (flags_clear_req != clear_seen) begin
                bad_packet <= 1'b0;
                reset_cut <= 1'b0;
            end

            if (bad_now) begin
                bad_packet <= 1'b1;
            end

            if (cut_now | reset_found) begin
                reset_cut <= 1'b1;
            end
        end
    end

endmodule
