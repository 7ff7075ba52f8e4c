// Root clock select between the core clock and the scan clock.
module prp_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select_test,
    output wire clk_out
);

    wire select_func;

    INVx2_ASAP7_75t_R u_select_inv (
        .A (select_test),
        .Y (select_func)
    );

    AO22x2_ASAP7_75t_R u_select (
        .A1 (clk_test),
        .A2 (select_test),
        .B1 (clk_func),
        .B2 (select_func),
        .Y  (clk_out)
    );

endmodule
