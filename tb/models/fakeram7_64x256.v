// Simulation model of the fakeram7_64x256 macro in which a write replaces the word.
module fakeram7_64x256 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [5:0]  addr_in,
    input  wire [255:0] wd_in,
    output reg  [255:0] rd_out
);

    reg [255:0] mem [0:63];

    // The kit's own model ORs a write into the old word; this one overwrites.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
