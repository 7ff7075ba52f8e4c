// Configuration stream input with a registered skid buffer.
module prp_config_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_all,
    input  wire        hold,

    // STREAM
    input  wire [63:0] cfg_tdata,
    input  wire        cfg_tvalid,
    input  wire        cfg_tlast,
    output reg         cfg_tready,

    // BEATS TO THE PARSER
    output wire [63:0] beat_data,
    output wire        beat_last,
    output wire        beat_valid,
    input  wire        beat_take
);

    reg        main_valid;
    reg [63:0] main_data;
    reg        main_last;
    reg        skid_valid;
    reg [63:0] skid_data;
    reg        skid_last;
    wire       accept;
    wire       main_free;
    wire       skid_next;

    assign accept = cfg_tvalid & cfg_tready;
    assign main_free = ~main_valid | beat_take;
    assign skid_next = ~main_free & (skid_valid | accept);

    // VALID BITS
    // Beats already accepted survive a reset of this domain alone and are
    // parsed after it, so the packet-open rule alone decides their fate.
    always @(posedge clk) begin
        if (rst_all) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | accept;
            end
            skid_valid <= skid_next;
        end
    end

    // READY
    always @(posedge clk) begin
        if (rst | hold) begin
            cfg_tready <= 1'b0;
        end else begin
            cfg_tready <= ~skid_next;
        end
    end

    // DATA
    always @(posedge clk) begin
        if (main_free) begin
            if (skid_valid) begin
                main_data <= skid_data;
                main_last <= skid_last;
            end else begin
                main_data <= cfg_tdata;
                main_last <= cfg_tlast;
            end
        end
    end

    always @(posedge clk) begin
        if (cfg_tready) begin
            skid_data <= cfg_tdata;
            skid_last <= cfg_tlast;
        end
    end

    assign beat_data = main_data;
    assign beat_last = main_last;
    assign beat_valid = main_valid;

endmodule
