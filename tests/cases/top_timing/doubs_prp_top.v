// Smallest top level around the block's timing model, for port timing.
module doubs_prp_top (
    input  wire        clk_core,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [31:0] smp_tdata,
    input  wire        smp_tvalid,
    output wire        smp_tready,
    input  wire [31:0] rep_tdata,
    input  wire        rep_tvalid,
    input  wire        rep_tlast,
    output wire        rep_tready,
    input  wire [63:0] cfg_tdata,
    input  wire        cfg_tvalid,
    input  wire        cfg_tlast,
    output wire        cfg_tready,
    output wire [63:0] res_tdata,
    output wire        res_tvalid,
    output wire        res_tlast,
    input  wire        res_tready
);

    doubs_prp u_block (
        .clk_core   (clk_core),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .smp_tdata  (smp_tdata),
        .smp_tvalid (smp_tvalid),
        .smp_tready (smp_tready),
        .rep_tdata  (rep_tdata),
        .rep_tvalid (rep_tvalid),
        .rep_tlast  (rep_tlast),
        .rep_tready (rep_tready),
        .cfg_tdata  (cfg_tdata),
        .cfg_tvalid (cfg_tvalid),
        .cfg_tlast  (cfg_tlast),
        .cfg_tready (cfg_tready),
        .res_tdata  (res_tdata),
        .res_tvalid (res_tvalid),
        .res_tlast  (res_tlast),
        .res_tready (res_tready)
    );

endmodule
