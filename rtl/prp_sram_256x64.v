// Single-port SRAM wrapper that registers what the macro reads.
module prp_sram_256x64 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;
    reg          read_done;

    fakeram_256x64 u_mem (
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
