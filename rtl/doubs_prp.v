// Doubs-PRP, the NTN positioning reference processor.
module doubs_prp #(
    parameter LAGS = 32
) (
    // CLOCK, STROBE AND RESETS
    input  wire        clk_core,
    input  wire        div_strobe,
    input  wire        rst_core_n,
    input  wire        rst_div2_n,
    input  wire        rst_div4_n,

    // SAMPLE STREAM (clk_div2)
    input  wire [31:0] smp_tdata,
    input  wire        smp_tvalid,
    output wire        smp_tready,

    // REPLICA STREAM (clk_div2)
    input  wire [31:0] rep_tdata,
    input  wire        rep_tvalid,
    input  wire        rep_tlast,
    output wire        rep_tready,

    // CONFIGURATION STREAM (clk_div4)
    input  wire [63:0] cfg_tdata,
    input  wire        cfg_tvalid,
    input  wire        cfg_tlast,
    output wire        cfg_tready,

    // RESULT STREAM (clk_div4)
    output wire [63:0] res_tdata,
    output wire        res_tvalid,
    output wire        res_tlast,
    input  wire        res_tready,

    // TEST
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // CLOCKS AND RESETS
    wire clk_core_free;
    wire clk_core_gated;
    wire clk_div2_free;
    wire clk_div2_gated;
    wire clk_div4_free;
    wire clk_div4_gated;
    wire div2_tick;
    wire div4_tick;
    wire rst_core;
    wire rst_div2;
    wire rst_div4;
    wire hold_core;
    wire hold_div2;
    wire hold_div4;
    wire rst_all_core;
    wire rst_all_div2;
    wire rst_all_div4;

    // BUSY FLAGS
    wire seq_busy;
    wire accum_busy;
    wire report_busy;
    wire loops_busy;
    wire pred_busy;
    wire config_busy;

    // RING
    wire         word_req;
    wire [127:0] word_data;
    wire [45:0]  word_index;
    wire         word_ack;
    wire [47:0]  written;
    wire         rd_valid;
    wire [11:0]  rd_index;
    wire [127:0] win_data;

    // SWITCH AND TOKENS
    wire         sw_load;
    wire [39:0]  sw_position;
    wire [39:0]  sw_step;
    wire [39:0]  sw_phase;
    wire [39:0]  sw_freq;
    wire [39:0]  sw_frate;
    wire [2:0]   sw_slot;
    wire         sw_buffer;
    wire         tok_valid;
    wire         tok_first;
    wire         tok_last;
    wire [8:0]   dump_info;
    wire [15:0]  dump_sym;

    // DATAPATH
    wire         rs_valid;
    wire         rs_first;
    wire         rs_last;
    wire [15:0]  rs_i;
    wire [15:0]  rs_q;
    wire         dr_valid;
    wire         dr_first;
    wire         dr_last;
    wire [14:0]  dr_i;
    wire [14:0]  dr_q;

    // REPLICA
    wire [1:0]        buf_full;
    wire [15:0]       buf_sym0;
    wire [15:0]       buf_sym1;
    wire [1:0]        buf_release;
    wire              line_load;
    wire [2*LAGS-1:0] line_prime;
    wire [1:0]        line_in;
    wire              line_shift;
    wire              line_last;
    wire              rep_bad_packet;
    wire              rep_reset_cut;

    // SHADOW AND ACCUMULATION
    wire         shadow_valid;
    wire [25:0]  shadow_i;
    wire [25:0]  shadow_q;
    wire [15:0]  shadow_info;
    wire [15:0]  shadow_sym;
    wire         shadow_shift;
    wire         shadow_done;
    wire         skip_req;
    wire [8:0]   skip_info;
    wire [15:0]  skip_sym;
    wire         skip_ack;
    wire         lp_req;
    wire [8:0]   lp_addr;
    wire         lp_ack;
    wire [63:0]  lp_data;
    wire         rp_req;
    wire [8:0]   rp_addr;
    wire         rp_ack;
    wire [63:0]  rp_data;
    wire         occ_req;
    wire [31:0]  occ_info;
    wire         occ_ack;
    wire [7:0]   report_pending;

    // STAGING
    wire         stage_req;
    wire         stage_ack;
    wire [2:0]   stage_slot;
    wire [15:0]  stage_sym;
    wire [47:0]  stage_start;
    wire [39:0]  stage_position;
    wire [39:0]  stage_step;
    wire [39:0]  stage_phase;
    wire [39:0]  stage_freq;
    wire [39:0]  stage_frate;
    wire         stage_first_in_period;
    wire         stage_last_in_occasion;
    wire         stage_last_in_period;
    wire         stage_first_in_symbol;

    // STATE TABLE AND SCHEDULE
    wire         loops_tbl_req;
    wire         loops_tbl_we;
    wire [5:0]   loops_tbl_addr;
    wire [255:0] loops_tbl_wdata;
    wire         loops_tbl_gnt;
    wire         pred_tbl_req;
    wire         pred_tbl_we;
    wire [5:0]   pred_tbl_addr;
    wire [255:0] pred_tbl_wdata;
    wire         pred_tbl_gnt;
    wire [255:0] tbl_rdata;
    wire         eval_busy;
    wire [2:0]   eval_slot;
    wire [7:0]   active_set;
    wire [47:0]  sched_first_abs;
    wire [15:0]  sched_first_sym;
    wire [7:0]   sched_sat_mask;
    wire [3:0]   sched_m_sym;
    wire [7:0]   sched_p_sym;
    wire [7:0]   sched_k_occ;
    wire         run;
    wire         run_start;
    wire         loop_done;
    wire [2:0]   loop_done_slot;

    // REPORT
    wire         rep_tok_req;
    wire [118:0] rep_tok_info;
    wire         rep_tok_ack;
    wire [2:0]   rec_slot;
    wire [15:0]  rec_wait;
    wire [31:0]  rec_first;
    wire [31:0]  rec_last;

    // FLAGS
    wire flags_clear;
    wire flags_clear_req;
    wire timebase_lost;
    wire config_bad_packet;
    wire config_reset_flag;
    wire res_packet_open;

    prp_clocks u_clocks (
        .clk_core       (clk_core),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .div_strobe     (div_strobe),
        .rst_core_n     (rst_core_n),
        .rst_div2_n     (rst_div2_n),
        .rst_div4_n     (rst_div4_n),
        .seq_busy       (seq_busy),
        .accum_busy     (accum_busy),
        .report_busy    (report_busy),
        .loops_busy     (loops_busy),
        .pred_busy      (pred_busy),
        .config_busy    (config_busy),
        .clk_core_free  (clk_core_free),
        .clk_core_gated (clk_core_gated),
        .clk_div2_free  (clk_div2_free),
        .clk_div2_gated (clk_div2_gated),
        .clk_div4_free  (clk_div4_free),
        .clk_div4_gated (clk_div4_gated),
        .div2_tick      (div2_tick),
        .div4_tick      (div4_tick),
        .rst_core       (rst_core),
        .rst_div2       (rst_div2),
        .rst_div4       (rst_div4),
        .hold_core      (hold_core),
        .hold_div2      (hold_div2),
        .hold_div4      (hold_div4),
        .rst_all_core   (rst_all_core),
        .rst_all_div2   (rst_all_div2),
        .rst_all_div4   (rst_all_div4)
    );

    // SAMPLE PATH
    prp_sample_in u_sample_in (
        .clk             (clk_div2_free),
        .rst             (rst_div2),
        .rst_all         (rst_all_div2),
        .hold_div2       (hold_div2),
        .hold_core       (hold_core),
        .smp_tdata       (smp_tdata),
        .smp_tvalid      (smp_tvalid),
        .smp_tready      (smp_tready),
        .word_req        (word_req),
        .word_data       (word_data),
        .word_index      (word_index),
        .word_ack        (word_ack),
        .flags_clear_req (flags_clear_req),
        .timebase_lost   (timebase_lost)
    );

    prp_ring u_ring (
        .clk_free    (clk_core_free),
        .clk_gated   (clk_core_gated),
        .rst         (rst_core),
        .rst_all     (rst_all_core),
        .test_mode   (test_mode),
        .word_req    (word_req),
        .word_data   (word_data),
        .word_index  (word_index),
        .word_ack    (word_ack),
        .written     (written),
        .sw_load     (sw_load),
        .sw_position (sw_position[39:28]),
        .rd_valid    (rd_valid),
        .rd_index    (rd_index),
        .win_data    (win_data)
    );

    // DATAPATH
    prp_resampler u_resampler (
        .clk         (clk_core_gated),
        .rst         (rst_core),
        .sw_load     (sw_load),
        .sw_position (sw_position),
        .sw_step     (sw_step),
        .tok_valid   (tok_valid),
        .tok_first   (tok_first),
        .tok_last    (tok_last),
        .rd_valid    (rd_valid),
        .rd_index    (rd_index),
        .win_data    (win_data),
        .rs_valid    (rs_valid),
        .rs_first    (rs_first),
        .rs_last     (rs_last),
        .rs_i        (rs_i),
        .rs_q        (rs_q)
    );

    prp_derotator u_derotator (
        .clk      (clk_core_gated),
        .rst      (rst_core),
        .sw_phase (sw_phase),
        .sw_freq  (sw_freq),
        .sw_frate (sw_frate),
        .rs_valid (rs_valid),
        .rs_first (rs_first),
        .rs_last  (rs_last),
        .rs_i     (rs_i),
        .rs_q     (rs_q),
        .dr_valid (dr_valid),
        .dr_first (dr_first),
        .dr_last  (dr_last),
        .dr_i     (dr_i),
        .dr_q     (dr_q)
    );

    prp_correlator #(
        .LAGS (LAGS)
    ) u_correlator (
        .clk          (clk_core_gated),
        .rst          (rst_core),
        .dump_info    ({7'd0, dump_info}),
        .dump_sym     (dump_sym),
        .dr_valid     (dr_valid),
        .dr_first     (dr_first),
        .dr_last      (dr_last),
        .dr_i         (dr_i),
        .dr_q         (dr_q),
        .line_load    (line_load),
        .line_prime   (line_prime),
        .line_in      (line_in),
        .line_shift   (line_shift),
        .line_last    (line_last),
        .div2_tick    (div2_tick),
        .shadow_shift (shadow_shift),
        .shadow_done  (shadow_done),
        .shadow_valid (shadow_valid),
        .shadow_i     (shadow_i),
        .shadow_q     (shadow_q),
        .shadow_info  (shadow_info),
        .shadow_sym   (shadow_sym)
    );

    // REPLICA
    prp_replica #(
        .LAGS (LAGS)
    ) u_replica (
        .clk_div2        (clk_div2_free),
        .rst_div2        (rst_div2),
        .rst_all_div2    (rst_all_div2),
        .test_mode       (test_mode),
        .hold_div2       (hold_div2),
        .clk_core_free   (clk_core_free),
        .clk_core_gated  (clk_core_gated),
        .rst_core        (rst_core),
        .hold_core       (hold_core),
        .rep_tdata       (rep_tdata),
        .rep_tvalid      (rep_tvalid),
        .rep_tlast       (rep_tlast),
        .rep_tready      (rep_tready),
        .flags_clear_req (flags_clear_req),
        .rep_bad_packet  (rep_bad_packet),
        .rep_reset_cut   (rep_reset_cut),
        .buf_full        (buf_full),
        .buf_sym0        (buf_sym0),
        .buf_sym1        (buf_sym1),
        .buf_release     (buf_release),
        .sw_load         (sw_load),
        .sw_slot         (sw_slot),
        .sw_buffer       (sw_buffer),
        .line_shift      (line_shift),
        .line_last       (line_last),
        .line_load       (line_load),
        .line_prime      (line_prime),
        .line_in         (line_in)
    );

    // ACCUMULATION
    prp_accum #(
        .LAGS (LAGS)
    ) u_accum (
        .clk            (clk_div2_gated),
        .rst            (rst_div2),
        .rst_all        (rst_all_div2),
        .test_mode      (test_mode),
        .shadow_valid   (shadow_valid),
        .shadow_i       (shadow_i),
        .shadow_q       (shadow_q),
        .shadow_info    (shadow_info),
        .shadow_sym     (shadow_sym),
        .shadow_shift   (shadow_shift),
        .shadow_done    (shadow_done),
        .skip_req       (skip_req),
        .skip_info      ({7'd0, skip_info}),
        .skip_sym       (skip_sym),
        .skip_ack       (skip_ack),
        .lp_req         (lp_req),
        .lp_addr        (lp_addr),
        .lp_ack         (lp_ack),
        .lp_data        (lp_data),
        .rp_req         (rp_req),
        .rp_addr        (rp_addr),
        .rp_ack         (rp_ack),
        .rp_data        (rp_data),
        .occ_req        (occ_req),
        .occ_info       (occ_info),
        .occ_ack        (occ_ack),
        .report_pending (report_pending),
        .accum_busy     (accum_busy)
    );

    // SEQUENCING
    prp_sequencer u_sequencer (
        .clk                    (clk_core_gated),
        .clk_free               (clk_core_free),
        .rst                    (rst_core),
        .rst_all                (rst_all_core),
        .stage_req              (stage_req),
        .stage_ack              (stage_ack),
        .stage_slot             (stage_slot),
        .stage_sym              (stage_sym),
        .stage_start            (stage_start),
        .stage_position         (stage_position),
        .stage_step             (stage_step),
        .stage_phase            (stage_phase),
        .stage_freq             (stage_freq),
        .stage_frate            (stage_frate),
        .stage_first_in_period  (stage_first_in_period),
        .stage_last_in_occasion (stage_last_in_occasion),
        .stage_last_in_period   (stage_last_in_period),
        .stage_first_in_symbol  (stage_first_in_symbol),
        .written                (written),
        .buf_full               (buf_full),
        .buf_sym0               (buf_sym0),
        .buf_sym1               (buf_sym1),
        .buf_release            (buf_release),
        .sw_load                (sw_load),
        .sw_position            (sw_position),
        .sw_step                (sw_step),
        .sw_phase               (sw_phase),
        .sw_freq                (sw_freq),
        .sw_frate               (sw_frate),
        .sw_slot                (sw_slot),
        .sw_buffer              (sw_buffer),
        .tok_valid              (tok_valid),
        .tok_first              (tok_first),
        .tok_last               (tok_last),
        .dump_info              (dump_info),
        .dump_sym               (dump_sym),
        .skip_req               (skip_req),
        .skip_ack               (skip_ack),
        .skip_info              (skip_info),
        .skip_sym               (skip_sym),
        .shadow_valid           (shadow_valid),
        .accum_busy             (accum_busy),
        .rec_slot               (rec_slot),
        .rec_wait               (rec_wait),
        .rec_first              (rec_first),
        .rec_last               (rec_last),
        .seq_busy               (seq_busy)
    );

    prp_predictor u_predictor (
        .clk                    (clk_div4_gated),
        .rst                    (rst_div4),
        .rst_all                (rst_all_div4),
        .active_set             (active_set),
        .sched_first_abs        (sched_first_abs),
        .sched_first_sym        (sched_first_sym),
        .sched_sat_mask         (sched_sat_mask),
        .sched_m_sym            (sched_m_sym),
        .sched_p_sym            (sched_p_sym),
        .sched_k_occ            (sched_k_occ),
        .run                    (run),
        .run_start              (run_start),
        .pred_tbl_req           (pred_tbl_req),
        .pred_tbl_we            (pred_tbl_we),
        .pred_tbl_addr          (pred_tbl_addr),
        .pred_tbl_wdata         (pred_tbl_wdata),
        .pred_tbl_gnt           (pred_tbl_gnt),
        .tbl_rdata              (tbl_rdata),
        .eval_busy              (eval_busy),
        .eval_slot              (eval_slot),
        .loop_done              (loop_done),
        .loop_done_slot         (loop_done_slot),
        .stage_req              (stage_req),
        .stage_ack              (stage_ack),
        .stage_slot             (stage_slot),
        .stage_sym              (stage_sym),
        .stage_start            (stage_start),
        .stage_position         (stage_position),
        .stage_step             (stage_step),
        .stage_phase            (stage_phase),
        .stage_freq             (stage_freq),
        .stage_frate            (stage_frate),
        .stage_first_in_period  (stage_first_in_period),
        .stage_last_in_occasion (stage_last_in_occasion),
        .stage_last_in_period   (stage_last_in_period),
        .stage_first_in_symbol  (stage_first_in_symbol),
        .pred_busy              (pred_busy)
    );

    // LOOPS
    prp_loops #(
        .LAGS (LAGS)
    ) u_loops (
        .clk             (clk_div4_gated),
        .rst             (rst_div4),
        .rst_all         (rst_all_div4),
        .occ_req         (occ_req),
        .occ_info        (occ_info[30:0]),
        .occ_skipped     (occ_info[31]),
        .occ_ack         (occ_ack),
        .lp_req          (lp_req),
        .lp_addr         (lp_addr),
        .lp_ack          (lp_ack),
        .lp_data         (lp_data),
        .loops_tbl_req   (loops_tbl_req),
        .loops_tbl_we    (loops_tbl_we),
        .loops_tbl_addr  (loops_tbl_addr),
        .loops_tbl_wdata (loops_tbl_wdata),
        .loops_tbl_gnt   (loops_tbl_gnt),
        .tbl_rdata       (tbl_rdata),
        .rep_tok_req     (rep_tok_req),
        .rep_tok_info    (rep_tok_info),
        .rep_tok_ack     (rep_tok_ack),
        .report_busy     (report_busy),
        .loop_done       (loop_done),
        .loop_done_slot  (loop_done_slot),
        .loops_busy      (loops_busy)
    );

    // CONFIGURATION AND STATE TABLE
    prp_config u_config (
        .clk             (clk_div4_free),
        .rst             (rst_div4),
        .rst_all         (rst_all_div4),
        .test_mode       (test_mode),
        .hold            (hold_div4),
        .cfg_tdata       (cfg_tdata),
        .cfg_tvalid      (cfg_tvalid),
        .cfg_tlast       (cfg_tlast),
        .cfg_tready      (cfg_tready),
        .loops_tbl_req   (loops_tbl_req),
        .loops_tbl_we    (loops_tbl_we),
        .loops_tbl_addr  (loops_tbl_addr),
        .loops_tbl_wdata (loops_tbl_wdata),
        .loops_tbl_gnt   (loops_tbl_gnt),
        .pred_tbl_req    (pred_tbl_req),
        .pred_tbl_we     (pred_tbl_we),
        .pred_tbl_addr   (pred_tbl_addr),
        .pred_tbl_wdata  (pred_tbl_wdata),
        .pred_tbl_gnt    (pred_tbl_gnt),
        .tbl_rdata       (tbl_rdata),
        .eval_busy       (eval_busy),
        .eval_slot       (eval_slot),
        .active_set      (active_set),
        .sched_first_abs (sched_first_abs),
        .sched_first_sym (sched_first_sym),
        .sched_sat_mask  (sched_sat_mask),
        .sched_m_sym     (sched_m_sym),
        .sched_p_sym     (sched_p_sym),
        .sched_k_occ     (sched_k_occ),
        .run             (run),
        .run_start       (run_start),
        .flags_clear     (flags_clear),
        .flags_clear_req (flags_clear_req),
        .bad_packet      (config_bad_packet),
        .reset_flag      (config_reset_flag),
        .core_in_reset   (rst_core),
        .div2_in_reset   (rst_div2),
        .rep_packet_open (1'b0),
        .res_packet_open (res_packet_open),
        .config_busy     (config_busy)
    );

    // REPORT
    prp_report #(
        .LAGS (LAGS)
    ) u_report (
        .clk             (clk_div4_free),
        .rst             (rst_div4),
        .rst_all         (rst_all_div4),
        .hold            (hold_div4),
        .rep_tok_req     (rep_tok_req),
        .rep_tok_info    (rep_tok_info),
        .rep_tok_ack     (rep_tok_ack),
        .rp_req          (rp_req),
        .rp_addr         (rp_addr),
        .rp_ack          (rp_ack),
        .rp_data         (rp_data),
        .rec_slot        (rec_slot),
        .rec_wait        (rec_wait),
        .rec_first       (rec_first),
        .rec_last        (rec_last),
        .timebase_lost   (timebase_lost),
        .bad_packet      (config_bad_packet | rep_bad_packet),
        .reset_flag      (config_reset_flag | rep_reset_cut),
        .res_tdata       (res_tdata),
        .res_tvalid      (res_tvalid),
        .res_tlast       (res_tlast),
        .res_tready      (res_tready),
        .report_pending  (report_pending),
        .res_packet_open (res_packet_open),
        .report_busy     (report_busy)
    );

    // SCAN
    // The chains are stitched after placement; until then the scan outputs
    // are tied low and scan_en and scan_in are unread.
    assign scan_out = 8'd0;

endmodule
