// One correlator lag: replica delay stage, complex accumulator and shadow stage.
module prp_correlator_lane (
    input  wire        clk,
    input  wire [15:0] sum_a,           // d_I + d_Q
    input  wire [15:0] sum_a_neg,
    input  wire [15:0] sum_b,           // d_I - d_Q
    input  wire [15:0] sum_b_neg,
    input  wire        clear,           // first sample of a satellite
    input  wire        line_load,
    input  wire        line_shift,
    input  wire [1:0]  line_prime,
    input  wire [1:0]  line_previous,
    output reg  [1:0]  line,            // {bQ, bI}
    input  wire        shadow_dump,
    input  wire        shadow_shift,
    input  wire [51:0] shadow_next,
    output reg  [51:0] shadow           // {Q, I}
);

    reg  [15:0] product_i;
    reg  [15:0] product_q;
    reg  [25:0] acc_i;
    reg  [25:0] acc_q;
    reg  [1:0]  carry_i;
    reg  [1:0]  carry_q;
    wire [8:0]  sum0_i;
    wire [8:0]  sum1_i;
    wire [9:0]  sum2_i;
    wire [8:0]  sum0_q;
    wire [8:0]  sum1_q;
    wire [9:0]  sum2_q;
    wire [25:0] base_i;
    wire [25:0] base_q;
    wire [1:0]  carry_in_i;
    wire [1:0]  carry_in_q;

    // REPLICA DELAY STAGE
    always @(posedge clk) begin
        if (line_load) begin
            line <= line_prime;
        end else if (line_shift) begin
            line <= line_previous;
        end
    end

    // PRODUCT SELECT
    always @(*) begin
        case (line)
            2'b00: begin
                product_i = sum_a;
                product_q = sum_b_neg;
            end
            2'b01: begin
                product_i = sum_b_neg;
                product_q = sum_a_neg;
            end
            2'b10: begin
                product_i = sum_b;
                product_q = sum_a;
            end
            default: begin
                product_i = sum_a_neg;
                product_q = sum_b;
            end
        endcase
    end

    // ACCUMULATORS
    // Each sum is kept as three short segments (bits 7:0, 15:8, 25:16) whose
    // carries enter the next segment one cycle later, so no carry chain is
    // longer than ten bits. Two zero products after the last sample settle
    // the carries. The pre-sums are zero outside a satellite, so the sums
    // hold without an enable.
    assign base_i = clear ? 26'd0 : acc_i;
    assign base_q = clear ? 26'd0 : acc_q;
    assign carry_in_i = clear ? 2'd0 : carry_i;
    assign carry_in_q = clear ? 2'd0 : carry_q;

    assign sum0_i = {1'b0, base_i[7:0]} + {1'b0, product_i[7:0]};
    assign sum1_i = {1'b0, base_i[15:8]} + {1'b0, product_i[15:8]} + {8'd0, carry_in_i[0]};
    assign sum2_i = base_i[25:16] + {10{product_i[15]}} + {9'd0, carry_in_i[1]};
    assign sum0_q = {1'b0, base_q[7:0]} + {1'b0, product_q[7:0]};
    assign sum1_q = {1'b0, base_q[15:8]} + {1'b0, product_q[15:8]} + {8'd0, carry_in_q[0]};
    assign sum2_q = base_q[25:16] + {10{product_q[15]}} + {9'd0, carry_in_q[1]};

    always @(posedge clk) begin
        acc_i <= {sum2_i, sum1_i[7:0], sum0_i[7:0]};
        acc_q <= {sum2_q, sum1_q[7:0], sum0_q[7:0]};
        carry_i <= {sum1_i[8], sum0_i[8]};
        carry_q <= {sum1_q[8], sum0_q[8]};
    end

    // SHADOW STAGE
    always @(posedge clk) begin
        if (shadow_dump) begin
            shadow <= {acc_q, acc_i};
        end else if (shadow_shift) begin
            shadow <= shadow_next;
        end
    end

endmodule
