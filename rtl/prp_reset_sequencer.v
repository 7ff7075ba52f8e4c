// Reset sequencer that closes a domain's ports before resetting its logic.
module prp_reset_sequencer #(
    parameter CLOSE_EDGES = 2,  // edges from port close to logic reset
    parameter OPEN_EDGES  = 1   // edges from logic release to port open, less one
) (
    input  wire clk,
    input  wire reset_in,       // synchronized, 1 while the pin is asserted
    output reg  hold,
    output reg  rst,
    output wire in_progress
);

    reg [CLOSE_EDGES-1:0] assert_pipe;
    reg [OPEN_EDGES-1:0]  release_pipe;

    // Shift registers on both sides, so the state settles from any start
    // value while the pin is held. The oldest bit drops off the top.
    always @(posedge clk) begin
        assert_pipe  <= {assert_pipe, reset_in};
        release_pipe <= {release_pipe, rst};
        rst          <= reset_in & assert_pipe[CLOSE_EDGES-1];
        hold         <= reset_in | rst | (|release_pipe);
    end

    assign in_progress = reset_in | hold | rst;

endmodule
