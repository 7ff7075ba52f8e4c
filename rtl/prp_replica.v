// Replica path: stream port, two ping-pong replica buffers and the reader of the lag replica.
module prp_replica #(
    parameter LAGS = 32
) (
    input  wire              clk_div2,          // div2 free
    input  wire              rst_div2,
    input  wire              rst_all_div2,
    input  wire              test_mode,
    input  wire              hold_div2,
    input  wire              clk_core_free,
    input  wire              clk_core_gated,
    input  wire              rst_core,
    input  wire              hold_core,

    // REPLICA STREAM
    input  wire [31:0]       rep_tdata,
    input  wire              rep_tvalid,
    input  wire              rep_tlast,
    output wire              rep_tready,

    // sticky flags (div2)
    input  wire              flags_clear_req,
    output wire              rep_bad_packet,
    output wire              rep_reset_cut,

    // BUFFER STATUS TO THE SEQUENCER
    output reg  [1:0]        buf_full,
    output reg  [15:0]       buf_sym0,
    output reg  [15:0]       buf_sym1,
    input  wire [1:0]        buf_release,

    // SATELLITE SWITCH
    input  wire              sw_load,
    input  wire [2:0]        sw_slot,
    input  wire              sw_buffer,

    // CORRELATOR DELAY LINE
    input  wire              line_shift,
    input  wire              line_last,
    output wire              line_load,
    output wire [2*LAGS-1:0] line_prime,
    output wire [1:0]        line_in
);

    wire        command_req;
    reg         command_ack;
    wire        command_commit;
    wire        command_buffer;
    wire [7:0]  command_address;
    wire [63:0] command_data;
    wire [1:0]  reader_busy;
    wire        read_enable;
    wire        read_buffer;
    wire [7:0]  read_address;
    wire [63:0] read_data0;
    wire [63:0] read_data1;

    // STREAM PORT
    prp_replica_writer u_writer (
        .clk             (clk_div2),
        .rst             (rst_div2),
        .rst_all         (rst_all_div2),
        .hold_div2       (hold_div2),
        .hold_core       (hold_core),
        .rep_tdata       (rep_tdata),
        .rep_tvalid      (rep_tvalid),
        .rep_tlast       (rep_tlast),
        .rep_tready      (rep_tready),
        .buffer_full     (buf_full),
        .reader_busy     (reader_busy),
        .command_req     (command_req),
        .command_ack     (command_ack),
        .command_commit  (command_commit),
        .command_buffer  (command_buffer),
        .command_address (command_address),
        .command_data    (command_data),
        .flags_clear_req (flags_clear_req),
        .bad_packet      (rep_bad_packet),
        .reset_cut       (rep_reset_cut)
    );

    // COMMANDS ON THE CORE SIDE
    // In reset the acknowledge follows the request, so a command in flight
    // is dropped and the toggles stay paired.
    reg         write_enable;
    reg         write_buffer;
    reg  [7:0]  write_address;
    reg  [63:0] write_data;
    wire        command_new;

    assign command_new = (command_req != command_ack);

    always @(posedge clk_core_free) begin
        if (rst_core) begin
            command_ack <= command_req;
            write_enable <= 1'b0;
        end else begin
            command_ack <= command_req;
            write_enable <= command_new & ~command_commit;
        end
    end

    always @(posedge clk_core_free) begin
        if (command_new) begin
            write_buffer <= command_buffer;
            write_address <= command_address;
            write_data <= command_data;
        end
    end

    // BUFFER STATUS
    always @(posedge clk_core_free) begin
        if (rst_core) begin
            buf_full <= 2'b00;
            buf_sym0 <= 16'd0;
            buf_sym1 <= 16'd0;
        end else begin
            if (buf_release[0]) begin
                buf_full[0] <= 1'b0;
            end

            if (buf_release[1]) begin
                buf_full[1] <= 1'b0;
            end

            if (command_new && command_commit && !command_buffer) begin
                buf_full[0] <= 1'b1;
                buf_sym0 <= command_data[15:0];
            end

            if (command_new && command_commit && command_buffer) begin
                buf_full[1] <= 1'b1;
                buf_sym1 <= command_data[15:0];
            end
        end
    end

    // BUFFERS
    // The writer fills only a buffer that is neither full nor read, and the
    // reader reads only a full one, so the two never meet on one macro.
    wire        write0;
    wire        write1;
    wire        read0;
    wire        read1;

    assign write0 = write_enable & ~write_buffer;
    assign write1 = write_enable & write_buffer;
    assign read0 = read_enable & ~read_buffer;
    assign read1 = read_enable & read_buffer;

    prp_sram_256x64 u_buffer0 (
        .clk        (clk_core_free),
        .test_mode  (test_mode),
        .enable     (write0 | read0),
        .write      (write0),
        .address    (write0 ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data0)
    );

    prp_sram_256x64 u_buffer1 (
        .clk        (clk_core_free),
        .test_mode  (test_mode),
        .enable     (write1 | read1),
        .write      (write1),
        .address    (write1 ? write_address : read_address),
        .write_data (write_data),
        .read_data  (read_data1)
    );

    // READER
    prp_replica_reader #(
        .LAGS (LAGS)
    ) u_reader (
        .clk          (clk_core_gated),
        .rst          (rst_core),
        .sw_load      (sw_load),
        .sw_slot      (sw_slot),
        .sw_buffer    (sw_buffer),
        .line_shift   (line_shift),
        .line_last    (line_last),
        .line_load    (line_load),
        .line_prime   (line_prime),
        .line_in      (line_in),
        .read_enable  (read_enable),
        .read_buffer  (read_buffer),
        .read_address (read_address),
        .read_data0   (read_data0),
        .read_data1   (read_data1),
        .reader_busy  (reader_busy)
    );

endmodule
