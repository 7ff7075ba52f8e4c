// Configuration packet parser, state table and its port arbiter.
module prp_config (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_all,
    input  wire         test_mode,
    input  wire         hold,

    // CONFIGURATION STREAM
    input  wire [63:0]  cfg_tdata,
    input  wire         cfg_tvalid,
    input  wire         cfg_tlast,
    output wire         cfg_tready,

    // TABLE CLIENT LOOPS
    input  wire         loops_tbl_req,
    input  wire         loops_tbl_we,
    input  wire [5:0]   loops_tbl_addr,
    input  wire [255:0] loops_tbl_wdata,
    output wire         loops_tbl_gnt,

    // TABLE CLIENT PREDICTOR
    input  wire         pred_tbl_req,
    input  wire         pred_tbl_we,
    input  wire [5:0]   pred_tbl_addr,
    input  wire [255:0] pred_tbl_wdata,
    output wire         pred_tbl_gnt,

    output wire [255:0] tbl_rdata,

    // PREDICTOR STATUS
    input  wire         eval_busy,
    input  wire [2:0]   eval_slot,

    // SEGMENT SETS AND SCHEDULE
    output reg  [7:0]   active_set,
    output reg  [47:0]  sched_first_abs,
    output reg  [15:0]  sched_first_sym,
    output reg  [7:0]   sched_sat_mask,
    output reg  [3:0]   sched_m_sym,
    output reg  [7:0]   sched_p_sym,
    output reg  [7:0]   sched_k_occ,
    output reg          run,
    output reg          run_start,

    // FLAGS
    output reg          flags_clear,
    output reg          flags_clear_req,
    output reg          bad_packet,
    output reg          reset_flag,
    input  wire         core_in_reset,
    input  wire         div2_in_reset,
    input  wire         rep_packet_open,
    input  wire         res_packet_open,

    output wire         config_busy
);

    localparam S_HEADER  = 3'd0;
    localparam S_BODY    = 3'd1;
    localparam S_WRITE   = 3'd2;
    localparam S_FLIP    = 3'd3;
    localparam S_DISCARD = 3'd4;

    localparam K_SEGMENTS = 2'd0;
    localparam K_GAINS    = 2'd1;
    localparam K_SCHEDULE = 2'd2;

    wire [63:0]  beat_data;
    wire         beat_last;
    wire         beat_valid;
    wire         beat_take;
    reg  [2:0]   state;
    reg  [1:0]   kind_q;          // packet being collected
    reg  [2:0]   slot_q;
    reg  [3:0]   count_q;         // body beats taken
    reg          phase_entry_q;   // segment entry being written, 1 for phase
    reg  [255:0] entry_q;
    reg          packet_open;
    reg          parser_req;
    reg  [2:0]   gnt_q;           // parser, predictor, loops
    reg          enable_q;
    reg          write_q;
    reg  [5:0]   address_q;
    reg  [1:0]   read_pipe;
    reg          core_reset_q;
    reg          div2_reset_q;

    // STREAM PORT
    prp_config_port u_port (
        .clk        (clk),
        .rst        (rst),
        .rst_all    (rst_all),
        .hold       (hold),
        .cfg_tdata  (cfg_tdata),
        .cfg_tvalid (cfg_tvalid),
        .cfg_tlast  (cfg_tlast),
        .cfg_tready (cfg_tready),
        .beat_data  (beat_data),
        .beat_last  (beat_last),
        .beat_valid (beat_valid),
        .beat_take  (beat_take)
    );

    // HEADER DECODE
    wire [7:0] header_type = beat_data[63:56];
    wire [7:0] header_slot = beat_data[55:48];
    wire       slot_range  = (header_slot[7:3] == 5'd0);
    wire       is_segments = (header_type == 8'h10);
    wire       is_gains    = (header_type == 8'h20);
    wire       is_schedule = (header_type == 8'h30);
    wire       is_control  = (header_type == 8'h40);
    wire       header_good = ((is_segments | is_gains) & slot_range & ~beat_last)
                           | (is_schedule & ~run & ~beat_last)
                           | (is_control & beat_last);
    wire       control_ok  = ~packet_open & is_control & beat_last;

    // BODY LENGTH
    wire [3:0] count_next = count_q + 4'd1;
    wire [3:0] body_length = (kind_q == K_SEGMENTS) ? 4'd8 : (kind_q == K_GAINS) ? 4'd4 : 4'd2;
    wire       body_end = (count_next == body_length);
    wire       delay_done = (kind_q == K_SEGMENTS) & (count_next == 4'd4) & ~beat_last;

    // BEAT TAKE
    wire parser_ready = (state == S_HEADER) | (state == S_BODY) | (state == S_DISCARD);

    assign beat_take = beat_valid & parser_ready & ~rst;

    wire take_header = beat_take & (state == S_HEADER);
    wire take_body   = beat_take & (state == S_BODY);
    wire header_bad  = take_header & ~packet_open & ~header_good;
    wire body_bad    = take_body & (beat_last ^ body_end);
    wire body_done   = take_body & beat_last & body_end;

    // The predictor may still be reading slot_q's set when it started on the
    // same edge as the last flip, so segment writes and flips wait for it.
    wire slot_evaluated = eval_busy & (eval_slot == slot_q);
    wire write_allowed  = (kind_q != K_SEGMENTS) | ~slot_evaluated;
    wire parser_gnt     = gnt_q[2];

    // PARSER STATE
    always @(posedge clk) begin
        if (rst) begin
            state <= S_HEADER;
        end else begin
            case (state)
                S_HEADER: begin
                    if (take_header & ~packet_open) begin
                        if (~header_good) begin
                            state <= beat_last ? S_HEADER : S_DISCARD;
                        end else if (~is_control) begin
                            state <= S_BODY;
                        end
                    end
                end
                S_BODY: begin
                    if (take_body) begin
                        if (body_bad) begin
                            state <= beat_last ? S_HEADER : S_DISCARD;
                        end else if (body_done) begin
                            state <= (kind_q == K_SCHEDULE) ? S_HEADER : S_WRITE;
                        end else if (delay_done) begin
                            state <= S_WRITE;
                        end
                    end
                end
                S_WRITE: begin
                    if (parser_gnt) begin
                        if (kind_q == K_GAINS) begin
                            state <= S_HEADER;
                        end else if (phase_entry_q) begin
                            state <= S_FLIP;
                        end else begin
                            state <= S_BODY;
                        end
                    end
                end
                S_FLIP: begin
                    if (~slot_evaluated) begin
                        state <= S_HEADER;
                    end
                end
                default: begin
                    if (beat_take & beat_last) begin
                        state <= S_HEADER;
                    end
                end
            endcase
        end
    end

    // PACKET FIELDS
    always @(posedge clk) begin
        if (take_header) begin
            kind_q <= is_segments ? K_SEGMENTS : is_gains ? K_GAINS : K_SCHEDULE;
            slot_q <= header_slot[2:0];
            count_q <= 4'd0;
            phase_entry_q <= 1'b0;
        end

        if (take_body) begin
            count_q <= count_next;
            entry_q <= {beat_data, entry_q[255:64]};
        end

        if ((state == S_WRITE) & parser_gnt) begin
            phase_entry_q <= 1'b1;
        end
    end

    // PACKET OPEN
    // Only the combined reset clears it. A beat taken in the header state
    // while it is set belongs to a packet cut by a reset and is dropped.
    always @(posedge clk) begin
        if (rst_all) begin
            packet_open <= 1'b0;
        end else if (beat_take) begin
            packet_open <= ~beat_last;
        end
    end

    // TABLE WRITE REQUEST
    always @(posedge clk) begin
        if (rst) begin
            parser_req <= 1'b0;
        end else if (parser_req) begin
            parser_req <= ~parser_gnt;
        end else begin
            parser_req <= (state == S_WRITE) & write_allowed;
        end
    end

    // SEGMENT SET
    // The table survives a reset of this domain alone, so the set that
    // matches its contents does too; only the combined reset clears it.
    always @(posedge clk) begin
        if (rst_all) begin
            active_set <= 8'd0;
        end else if ((state == S_FLIP) & ~slot_evaluated) begin
            active_set[slot_q] <= ~active_set[slot_q];
        end
    end

    // SCHEDULE
    always @(posedge clk) begin
        if (rst) begin
            sched_first_abs <= 48'd0;
            sched_first_sym <= 16'd0;
            sched_sat_mask <= 8'd0;
            sched_m_sym <= 4'd0;
            sched_p_sym <= 8'd0;
            sched_k_occ <= 8'd0;
        end else if (body_done & (kind_q == K_SCHEDULE)) begin
            sched_first_abs <= entry_q[239:192];
            sched_first_sym <= beat_data[15:0];
            sched_sat_mask <= beat_data[23:16];
            sched_m_sym <= beat_data[27:24];
            sched_p_sym <= beat_data[39:32];
            sched_k_occ <= beat_data[47:40];
        end
    end

    // CONTROL
    always @(posedge clk) begin
        if (rst) begin
            run <= 1'b0;
            run_start <= 1'b0;
            flags_clear <= 1'b0;
        end else begin
            run_start <= control_ok & take_header & beat_data[0] & ~run;
            flags_clear <= control_ok & take_header & beat_data[1];
            if (control_ok & take_header) begin
                run <= beat_data[0];
            end
        end
    end

    // STICKY FLAGS
    // Kept through a reset of this domain alone, like the time-base flag.
    // The reset flag is set by any domain's reset while a period runs, a
    // packet is open on one of the streams or a packet's write is not done.
    wire clear_request = control_ok & take_header & beat_data[1];
    wire reset_seen    = rst | core_reset_q | div2_reset_q;
    wire work_open     = run | packet_open | (state != S_HEADER) | rep_packet_open | res_packet_open;
    wire reset_cut     = reset_seen & work_open;

    always @(posedge clk) begin
        core_reset_q <= core_in_reset;
        div2_reset_q <= div2_in_reset;
    end

    always @(posedge clk) begin
        if (rst_all) begin
            bad_packet <= 1'b0;
        end else if (header_bad | body_bad) begin
            bad_packet <= 1'b1;
        end else if (clear_request) begin
            bad_packet <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            reset_flag <= 1'b0;
        end else if (reset_cut) begin
            reset_flag <= 1'b1;
        end else if (clear_request) begin
            reset_flag <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_all) begin
            flags_clear_req <= 1'b0;
        end else if (clear_request) begin
            flags_clear_req <= ~flags_clear_req;
        end
    end

    // TABLE ARBITER
    // A grant is registered together with the macro request, so a client
    // still holding its request in the grant cycle is masked.
    wire [2:0] request = {parser_req, pred_tbl_req, loops_tbl_req} & ~gnt_q;
    wire       pick_loops  = request[0];
    wire       pick_pred   = request[1] & ~request[0];
    wire       pick_parser = request[2] & ~request[1] & ~request[0];
    wire [5:0] parser_address = (kind_q == K_GAINS) ? {slot_q, 3'd4} : {slot_q, 1'b0, ~active_set[slot_q], phase_entry_q};

    always @(posedge clk) begin
        if (rst) begin
            gnt_q <= 3'd0;
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_pipe <= 2'd0;
        end else begin
            gnt_q <= {pick_parser, pick_pred, pick_loops};
            enable_q <= |request;
            write_q <= pick_loops ? loops_tbl_we : pick_pred ? pred_tbl_we : 1'b1;
            read_pipe <= {read_pipe[0], enable_q & ~write_q};
        end
    end

    always @(posedge clk) begin
        if (pick_loops) begin
            address_q <= loops_tbl_addr;
        end else if (pick_pred) begin
            address_q <= pred_tbl_addr;
        end else begin
            address_q <= parser_address;
        end
    end

    // Write data is selected in the grant cycle, while each client still
    // holds it.
    wire [255:0] write_data = ({256{gnt_q[0]}} & loops_tbl_wdata)
                            | ({256{gnt_q[1]}} & pred_tbl_wdata)
                            | ({256{gnt_q[2]}} & entry_q);

    assign loops_tbl_gnt = gnt_q[0];
    assign pred_tbl_gnt = gnt_q[1];

    // STATE TABLE
    prp_sram_64x256 u_table (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (write_data),
        .read_data  (tbl_rdata)
    );

    assign config_busy = loops_tbl_req | pred_tbl_req | parser_req | enable_q | (|read_pipe) | run_start;

endmodule
