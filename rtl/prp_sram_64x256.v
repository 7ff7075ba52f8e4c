// Single-port SRAM wrapper that registers what the macro reads.
module prp_sram_64x256 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]  address,
    input  wire [255:0] write_data,
    output reg  [255:0] read_data
);

    wire [255:0] macro_data;
    reg          read_done;

    fakeram7_64x256 u_mem (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (macro_data)
    );

    // The macro's output is undefined after a cycle without a read, so only
    // the cycle after a read is captured.
    always @(posedge clk) begin
        read_done <= enable & ~write;
    end

    always @(posedge clk) begin
        if (read_done) begin
            read_data <= macro_data;
        end
    end

endmodule
