// Sample stream port that packs four samples into a ring word and keeps the absolute time base.
module prp_sample_in (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_all,
    input  wire         hold_div2,
    input  wire         hold_core,

    // SAMPLE STREAM
    input  wire [31:0]  smp_tdata,
    input  wire         smp_tvalid,
    output reg          smp_tready,

    // RING WORDS
    output reg          word_req,
    output reg  [127:0] word_data,
    output reg  [45:0]  word_index,
    input  wire         word_ack,

    // FLAGS
    input  wire         flags_clear_req,
    output reg          timebase_lost
);

    reg         main_valid;
    reg  [31:0] main_data;
    reg         skid_valid;
    reg  [31:0] skid_data;
    reg  [95:0] partial;
    reg  [47:0] count;
    reg         clear_seen;
    reg         ack_seen;

    wire        accept;
    wire        refused;
    wire        word_pending;
    wire        last_lane;
    wire        take;
    wire        main_free;
    wire        skid_next;

    // SKID BUFFER
    assign accept = smp_tvalid & smp_tready;
    assign refused = smp_tvalid & ~smp_tready;
    assign word_pending = word_req ^ ack_seen;
    assign last_lane = count[1:0] == 2'd3;
    assign take = main_valid & ~(last_lane & word_pending);
    assign main_free = ~main_valid | take;
    assign skid_next = skid_valid ? ~main_free : (accept & ~main_free);

    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            smp_tready <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | accept;
            end
            skid_valid <= skid_next;
            smp_tready <= ~skid_next & ~hold_div2 & ~hold_core;
        end
    end

    // The data registers load without looking at tvalid, which keeps the
    // port's valid off their enables; the valid bits say what is held.
    always @(posedge clk) begin
        if (main_free) begin
            main_data <= skid_valid ? skid_data : smp_tdata;
        end
        if (~skid_valid) begin
            skid_data <= smp_tdata;
        end
    end

    // PACKING
    // The lane comes from the absolute counter and the partial word is not
    // reset, so a reset of this domain alone keeps the samples already taken.
    always @(posedge clk) begin
        if (take) begin
            case (count[1:0])
                2'd0: partial[31:0] <= main_data;
                2'd1: partial[63:32] <= main_data;
                2'd2: partial[95:64] <= main_data;
                default: ;
            endcase
        end
        if (take & last_lane) begin
            word_data <= {main_data, partial};
            word_index <= count[47:2];
        end
    end

    // ABSOLUTE COUNTER AND HANDSHAKE
    // The acknowledge is registered first, so the ring's core-edge timing
    // does not reach the 48-bit counter.
    always @(posedge clk) begin
        ack_seen <= word_ack;
    end

    always @(posedge clk) begin
        if (rst_all) begin
            count <= 48'd0;
            word_req <= 1'b0;
        end else if (take) begin
            count <= count + 48'd1;
            if (last_lane) begin
                word_req <= ~word_req;
            end
        end
    end

    // TIME-BASE-LOST FLAG
    always @(posedge clk) begin
        clear_seen <= flags_clear_req;
    end

    always @(posedge clk) begin
        if (rst) begin
            timebase_lost <= 1'b1;
        end else begin
            if (refused) begin
                timebase_lost <= 1'b1;
            end else if (flags_clear_req ^ clear_seen) begin
                timebase_lost <= 1'b0;
            end
        end
    end

endmodule
