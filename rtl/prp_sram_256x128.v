// Single-port SRAM wrapper that registers what the macro reads.
module prp_sram_256x128 (
    input  wire         clk,
    input  wire         test_mode,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]  address,
    input  wire [127:0] write_data,
    output reg  [127:0] read_data
);

    wire [127:0] macro_data;
    reg          read_done;

    fakeram_256x128 u_mem (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // The macro's output is undefined after a cycle without a read, so only
    // the cycle after a read is captured. The capture register has its own
    // clock gate, since most of these macros sit on free-running branches
    // and their read registers would otherwise toggle through idle.
    wire capture_clk;

    always @(posedge clk) begin
        read_done <= enable & ~write;
    end

    prp_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        read_data <= macro_data;
    end

endmodule
