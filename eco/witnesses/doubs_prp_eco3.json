{
"comparison": {
"changed": [
"register u_clocks.activity_q$_SDFF_PP1_",
"register u_config.held_q$_SDFFE_PP0P_",
"register u_config.reset_flag$_SDFFE_PP0P_",
"register u_correlator.done_s3$_SDFF_PP0_",
"register u_correlator.done_seen$_DFFE_PP_",
"register u_correlator.shadow_info[0]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[1]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[2]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[3]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[4]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[5]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[6]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[7]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[8]$_SDFFE_PP0P_",
"register u_correlator.shadow_valid$_SDFFE_PP0P_",
"register u_loops.occ_ack$_SDFFE_PP0P_",
"register u_loops.rep_tok_req$_SDFFE_PP0P_",
"register u_sequencer.dump_due$_SDFFE_PP0P_",
"register u_sequencer.inflight$_SDFFE_PP0P_",
"register u_sequencer.lost$_SDFFE_PP0P_",
"register u_sequencer.lost_dump$_SDFFE_PP0P_",
"register u_sequencer.skip_info[0]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[1]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[2]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[3]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[4]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[5]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[0]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[10]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[11]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[12]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[13]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[14]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[15]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[1]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[2]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[3]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[4]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[5]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[6]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[7]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[8]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[9]$_SDFFE_PP0P_"
],
"count": 43,
"patterns": [
{
"register:u_accum.accum_busy$_SDFF_PP1_": 0,
"register:u_accum.occ_req$_SDFFE_PP0P_": 0,
"register:u_accum.rp_ack$_SDFFE_PP0P_": 1,
"register:u_clocks.u_seq_core.hold$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_clocks.u_seq_div2.hold$_DFF_P_": 0,
"register:u_clocks.u_seq_div2.rst$_DFF_P_": 0,
"register:u_clocks.u_seq_div4.hold$_DFF_P_": 0,
"register:u_clocks.u_seq_div4.rst$_DFF_P_": 0,
"register:u_clocks.u_sync_core.stage2$_DFF_P_": 1,
"register:u_clocks.u_sync_div2.stage2$_DFF_P_": 1,
"register:u_clocks.u_sync_div4.stage2$_DFF_P_": 1,
"register:u_config.enable_q$_SDFF_PP0_": 0,
"register:u_config.parser_req$_SDFF_PP0_": 0,
"register:u_config.read_pipe[0]$_SDFF_PP0_": 0,
"register:u_config.read_pipe[1]$_SDFF_PP0_": 0,
"register:u_config.run_start$_SDFF_PP0_": 0,
"register:u_correlator.shadow_valid$_SDFFE_PP0P_": 1,
"register:u_loops.loops_tbl_req$_SDFFE_PP0P_": 0,
"register:u_loops.occ_ack$_SDFFE_PP0P_": 0,
"register:u_loops.rep_tok_req$_SDFFE_PP0P_": 1,
"register:u_loops.state[0]$_SDFFE_PP0P_": 0,
"register:u_loops.state[1]$_SDFFE_PP0P_": 0,
"register:u_loops.state[2]$_SDFFE_PP0P_": 0,
"register:u_loops.state[3]$_SDFFE_PP0P_": 0,
"register:u_loops.state[4]$_SDFFE_PP0P_": 0,
"register:u_loops.token_sent$_SDFFE_PP0P_": 0,
"register:u_predictor.pred_tbl_req$_SDFFE_PP0P_": 0,
"register:u_predictor.stage_req$_SDFFE_PP0P_": 0,
"register:u_predictor.state[0]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[1]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[2]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[3]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[4]$_SDFFE_PP0P_": 0,
"register:u_report.next_valid$_SDFFE_PP0P_": 0,
"register:u_report.rep_tok_ack$_SDFFE_PP0P_": 1,
"register:u_report.res_packet_open$_SDFFE_PP0P_": 0,
"register:u_report.res_tvalid$_SDFFE_PP0P_": 0,
"register:u_report.rp_req$_SDFFE_PP0P_": 1,
"register:u_report.state[0]$_SDFFE_PP0P_": 0,
"register:u_report.state[1]$_SDFFE_PP0P_": 0,
"register:u_report.state[2]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[0]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[1]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[2]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[3]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[4]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[5]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[6]$_SDFFE_PP0P_": 0,
"register:u_report.store_valid[7]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.lost$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_handoff$_SDFFE_PP0P_": 0,
"register:u_sequencer.stage_ack$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 0
},
{
"register:u_clocks.rst_all_div4_q$_DFF_P_": 0,
"register:u_config.div2_reset_q$_DFF_P_": 1,
"register:u_config.held_q$_SDFFE_PP0P_": 1
},
{
"port:cfg_tdata[0]": 0,
"port:cfg_tdata[10]": 0,
"port:cfg_tdata[11]": 1,
"port:cfg_tdata[12]": 1,
"port:cfg_tdata[13]": 1,
"port:cfg_tdata[14]": 1,
"port:cfg_tdata[15]": 0,
"port:cfg_tdata[16]": 0,
"port:cfg_tdata[17]": 1,
"port:cfg_tdata[18]": 0,
"port:cfg_tdata[19]": 1,
"port:cfg_tdata[1]": 0,
"port:cfg_tdata[20]": 1,
"port:cfg_tdata[21]": 1,
"port:cfg_tdata[22]": 0,
"port:cfg_tdata[23]": 0,
"port:cfg_tdata[24]": 1,
"port:cfg_tdata[25]": 0,
"port:cfg_tdata[26]": 1,
"port:cfg_tdata[27]": 0,
"port:cfg_tdata[28]": 0,
"port:cfg_tdata[29]": 1,
"port:cfg_tdata[2]": 1,
"port:cfg_tdata[30]": 0,
"port:cfg_tdata[31]": 0,
"port:cfg_tdata[32]": 0,
"port:cfg_tdata[33]": 0,
"port:cfg_tdata[34]": 0,
"port:cfg_tdata[35]": 0,
"port:cfg_tdata[36]": 1,
"port:cfg_tdata[37]": 0,
"port:cfg_tdata[38]": 1,
"port:cfg_tdata[39]": 0,
"port:cfg_tdata[3]": 0,
"port:cfg_tdata[40]": 1,
"port:cfg_tdata[41]": 1,
"port:cfg_tdata[42]": 1,
"port:cfg_tdata[43]": 0,
"port:cfg_tdata[44]": 0,
"port:cfg_tdata[45]": 0,
"port:cfg_tdata[46]": 1,
"port:cfg_tdata[47]": 1,
"port:cfg_tdata[48]": 0,
"port:cfg_tdata[49]": 0,
"port:cfg_tdata[4]": 1,
"port:cfg_tdata[50]": 0,
"port:cfg_tdata[51]": 1,
"port:cfg_tdata[52]": 1,
"port:cfg_tdata[53]": 1,
"port:cfg_tdata[54]": 0,
"port:cfg_tdata[55]": 1,
"port:cfg_tdata[56]": 1,
"port:cfg_tdata[57]": 0,
"port:cfg_tdata[58]": 1,
"port:cfg_tdata[59]": 0,
"port:cfg_tdata[5]": 1,
"port:cfg_tdata[60]": 0,
"port:cfg_tdata[61]": 1,
"port:cfg_tdata[62]": 0,
"port:cfg_tdata[63]": 1,
"port:cfg_tdata[6]": 1,
"port:cfg_tdata[7]": 1,
"port:cfg_tdata[8]": 0,
"port:cfg_tdata[9]": 1,
"port:cfg_tlast": 1,
"port:cfg_tvalid": 1,
"port:div_strobe": 0,
"port:rep_tdata[0]": 0,
"port:rep_tdata[10]": 1,
"port:rep_tdata[11]": 0,
"port:rep_tdata[12]": 0,
"port:rep_tdata[13]": 1,
"port:rep_tdata[14]": 0,
"port:rep_tdata[15]": 1,
"port:rep_tdata[16]": 0,
"port:rep_tdata[17]": 0,
"port:rep_tdata[18]": 0,
"port:rep_tdata[19]": 1,
"port:rep_tdata[1]": 0,
"port:rep_tdata[20]": 0,
"port:rep_tdata[21]": 1,
"port:rep_tdata[22]": 0,
"port:rep_tdata[23]": 0,
"port:rep_tdata[24]": 1,
"port:rep_tdata[25]": 0,
"port:rep_tdata[26]": 1,
"port:rep_tdata[27]": 1,
"port:rep_tdata[28]": 0,
"port:rep_tdata[29]": 0,
"port:rep_tdata[2]": 1,
"port:rep_tdata[30]": 1,
"port:rep_tdata[31]": 0,
"port:rep_tdata[3]": 1,
"port:rep_tdata[4]": 1,
"port:rep_tdata[5]": 0,
"port:rep_tdata[6]": 0,
"port:rep_tdata[7]": 0,
"port:rep_tdata[8]": 1,
"port:rep_tdata[9]": 0,
"port:rep_tlast": 0,
"port:rep_tvalid": 1,
"port:res_tready": 1,
"port:rst_core_n": 1,
"port:rst_div2_n": 1,
"port:rst_div4_n": 1,
"port:scan_in[0]": 1,
"port:scan_in[1]": 1,
"port:scan_in[2]": 0,
"port:scan_in[3]": 1,
"port:scan_in[4]": 0,
"port:scan_in[5]": 0,
"port:scan_in[6]": 1,
"port:scan_in[7]": 0,
"port:smp_tdata[0]": 0,
"port:smp_tdata[10]": 0,
"port:smp_tdata[11]": 1,
"port:smp_tdata[12]": 1,
"port:smp_tdata[13]": 1,
"port:smp_tdata[14]": 1,
"port:smp_tdata[15]": 0,
"port:smp_tdata[16]": 1,
"port:smp_tdata[17]": 1,
"port:smp_tdata[18]": 0,
"port:smp_tdata[19]": 1,
"port:smp_tdata[1]": 0,
"port:smp_tdata[20]": 0,
"port:smp_tdata[21]": 1,
"port:smp_tdata[22]": 1,
"port:smp_tdata[23]": 1,
"port:smp_tdata[24]": 1,
"port:smp_tdata[25]": 1,
"port:smp_tdata[26]": 1,
"port:smp_tdata[27]": 1,
"port:smp_tdata[28]": 0,
"port:smp_tdata[29]": 1,
"port:smp_tdata[2]": 0,
"port:smp_tdata[30]": 1,
"port:smp_tdata[31]": 0,
"port:smp_tdata[3]": 0,
"port:smp_tdata[4]": 0,
"port:smp_tdata[5]": 1,
"port:smp_tdata[6]": 1,
"port:smp_tdata[7]": 0,
"port:smp_tdata[8]": 1,
"port:smp_tdata[9]": 1,
"port:smp_tvalid": 0
},
{
"register:u_accum.shadow_done$_SDFFE_PP0P_": 0,
"register:u_clocks.phase[0]$_DFF_P_": 1,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.strobe_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.done_seen$_DFFE_PP_": 1
},
{
"register:u_accum.shadow_done$_SDFFE_PP0P_": 1,
"register:u_clocks.phase[0]$_DFF_P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.done_seen$_DFFE_PP_": 0
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.info_run[0]$_DFFE_PP_": 0,
"register:u_correlator.shadow_info[0]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[1]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[2]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[3]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[4]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[5]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[6]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[7]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_correlator.shadow_info[8]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 1
},
{
"register:u_accum.lp_ack$_SDFFE_PP0P_": 0,
"register:u_accum.occ_req$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_div4_q$_DFF_P_": 0,
"register:u_clocks.u_seq_div4.rst$_DFF_P_": 1,
"register:u_loops.lp_req$_SDFFE_PP0P_": 0,
"register:u_loops.occ_ack$_SDFFE_PP0P_": 1,
"register:u_loops.state[0]$_SDFFE_PP0P_": 0,
"register:u_loops.state[1]$_SDFFE_PP0P_": 0,
"register:u_loops.state[2]$_SDFFE_PP0P_": 0,
"register:u_loops.state[3]$_SDFFE_PP0P_": 0,
"register:u_loops.state[4]$_SDFFE_PP0P_": 0
},
{
"register:u_clocks.rst_all_div4_q$_DFF_P_": 1,
"register:u_clocks.u_seq_div4.rst$_DFF_P_": 0,
"register:u_loops.rep_tok_req$_SDFFE_PP0P_": 1,
"register:u_loops.state[1]$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_sequencer.dump_due$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.accum_busy$_SDFF_PP1_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 0,
"register:u_sequencer.tok_last$_SDFFE_PP0P_": 0,
"register:u_sequencer.tokens_done$_SDFFE_PP0P_": 1
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 1,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_sequencer.dump_due$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.lost$_SDFFE_PP0P_": 0
},
{
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_correlator.dump_s5[0]$_SDFF_PP0_": 0,
"register:u_sequencer.dump_due$_SDFFE_PP0P_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_correlator.info_run[0]$_DFFE_PP_": 0,
"register:u_predictor.stage_slot[0]$_DFFE_PP_": 0,
"register:u_sequencer.dump_info[0]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_info[0]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_info[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_info[1]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_info[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_correlator.sym_run[4]$_DFFE_PP_": 0,
"register:u_sequencer.dump_info[2]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_info[2]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_info[2]$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_predictor.stage_first_in_period$_DFFE_PP_": 1,
"register:u_sequencer.dump_info[3]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight_info[3]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 1,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_predictor.stage_last_in_occasion$_DFFE_PP_": 0,
"register:u_sequencer.dump_info[4]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_info[4]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 1,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_predictor.stage_last_in_period$_DFFE_PP_": 0,
"register:u_sequencer.dump_info[5]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_info[5]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[0]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[10]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[10]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_correlator.shadow_sym[15]$_DFFE_PP_": 0,
"register:u_sequencer.dump_sym[11]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[11]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[12]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[12]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_sym[6]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[13]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[13]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_sym[13]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[14]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[14]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_sym[14]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_predictor.stage_sym[15]$_DFFE_PP_": 0,
"register:u_sequencer.dump_sym[15]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[15]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_predictor.stage_sym[1]$_DFFE_PP_": 0,
"register:u_sequencer.dump_sym[1]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight_sym[1]$_DFFE_PP_": 0,
"register:u_sequencer.lost$_SDFFE_PP0P_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[2]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[2]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 1,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[3]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[3]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[4]$_SDFFE_PP0P_": 0,
"register:u_sequencer.dump_sym[9]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[4]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[5]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[5]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[6]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight_sym[6]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_sym[6]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 1,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[7]$_SDFFE_PP0P_": 1,
"register:u_sequencer.inflight$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[7]$_DFFE_PP_": 0,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_sym[7]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[8]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[8]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
},
{
"register:u_accum.skip_ack$_SDFFE_PP0P_": 0,
"register:u_clocks.rst_all_core_q$_DFF_P_": 0,
"register:u_sequencer.dump_sym[8]$_SDFFE_PP0P_": 0,
"register:u_sequencer.dump_sym[9]$_SDFFE_PP0P_": 0,
"register:u_sequencer.inflight_sym[9]$_DFFE_PP_": 1,
"register:u_sequencer.lost_dump$_SDFFE_PP0P_": 1,
"register:u_sequencer.rescue$_SDFFE_PP0P_": 1,
"register:u_sequencer.skip_req$_SDFFE_PP0P_": 0,
"register:u_sequencer.skip_sym[9]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 1
}
],
"swept": [
"register u_config.held_q$_SDFFE_PP0P_",
"register u_config.reset_flag$_SDFFE_PP0P_",
"register u_correlator.done_s3$_SDFF_PP0_",
"register u_correlator.done_seen$_DFFE_PP_",
"register u_correlator.shadow_info[0]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[1]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[2]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[3]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[4]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[5]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[6]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[7]$_SDFFE_PP0P_",
"register u_correlator.shadow_info[8]$_SDFFE_PP0P_",
"register u_correlator.shadow_valid$_SDFFE_PP0P_",
"register u_loops.occ_ack$_SDFFE_PP0P_",
"register u_loops.rep_tok_req$_SDFFE_PP0P_",
"register u_sequencer.dump_due$_SDFFE_PP0P_",
"register u_sequencer.inflight$_SDFFE_PP0P_",
"register u_sequencer.lost$_SDFFE_PP0P_",
"register u_sequencer.lost_dump$_SDFFE_PP0P_",
"register u_sequencer.skip_info[0]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[1]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[2]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[3]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[4]$_SDFFE_PP0P_",
"register u_sequencer.skip_info[5]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[0]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[10]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[11]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[12]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[13]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[14]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[15]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[1]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[2]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[3]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[4]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[5]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[6]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[7]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[8]$_SDFFE_PP0P_",
"register u_sequencer.skip_sym[9]$_SDFFE_PP0P_"
]
},
"generator": "scripts/record_witnesses.py record, from build/doubs_prp_eco3/results/eco_compare.json and the proof's rounds of the build whose routed DEF has MD5 ca6dfbf64ad90380c34f90cf3205ca34 (make eco3)",
"rounds": [
{
"changed": [
"register u_clocks.activity_q$_SDFF_PP1_"
],
"count": 1,
"patterns": [
{
"port:cfg_tdata[0]": 1,
"port:cfg_tdata[10]": 0,
"port:cfg_tdata[11]": 0,
"port:cfg_tdata[12]": 1,
"port:cfg_tdata[13]": 0,
"port:cfg_tdata[14]": 1,
"port:cfg_tdata[15]": 1,
"port:cfg_tdata[16]": 0,
"port:cfg_tdata[17]": 1,
"port:cfg_tdata[18]": 0,
"port:cfg_tdata[19]": 0,
"port:cfg_tdata[1]": 1,
"port:cfg_tdata[20]": 0,
"port:cfg_tdata[21]": 0,
"port:cfg_tdata[22]": 1,
"port:cfg_tdata[23]": 0,
"port:cfg_tdata[24]": 1,
"port:cfg_tdata[25]": 1,
"port:cfg_tdata[26]": 1,
"port:cfg_tdata[27]": 0,
"port:cfg_tdata[28]": 0,
"port:cfg_tdata[29]": 1,
"port:cfg_tdata[2]": 0,
"port:cfg_tdata[30]": 1,
"port:cfg_tdata[31]": 0,
"port:cfg_tdata[32]": 1,
"port:cfg_tdata[33]": 0,
"port:cfg_tdata[34]": 0,
"port:cfg_tdata[35]": 1,
"port:cfg_tdata[36]": 0,
"port:cfg_tdata[37]": 0,
"port:cfg_tdata[38]": 0,
"port:cfg_tdata[39]": 1,
"port:cfg_tdata[3]": 1,
"port:cfg_tdata[40]": 0,
"port:cfg_tdata[41]": 0,
"port:cfg_tdata[42]": 1,
"port:cfg_tdata[43]": 0,
"port:cfg_tdata[44]": 1,
"port:cfg_tdata[45]": 1,
"port:cfg_tdata[46]": 1,
"port:cfg_tdata[47]": 1,
"port:cfg_tdata[48]": 0,
"port:cfg_tdata[49]": 1,
"port:cfg_tdata[4]": 1,
"port:cfg_tdata[50]": 1,
"port:cfg_tdata[51]": 1,
"port:cfg_tdata[52]": 0,
"port:cfg_tdata[53]": 0,
"port:cfg_tdata[54]": 0,
"port:cfg_tdata[55]": 1,
"port:cfg_tdata[56]": 0,
"port:cfg_tdata[57]": 0,
"port:cfg_tdata[58]": 0,
"port:cfg_tdata[59]": 1,
"port:cfg_tdata[5]": 0,
"port:cfg_tdata[60]": 0,
"port:cfg_tdata[61]": 1,
"port:cfg_tdata[62]": 0,
"port:cfg_tdata[63]": 1,
"port:cfg_tdata[6]": 0,
"port:cfg_tdata[7]": 1,
"port:cfg_tdata[8]": 1,
"port:cfg_tdata[9]": 1,
"port:cfg_tlast": 1,
"port:cfg_tvalid": 1,
"port:div_strobe": 1,
"port:rep_tdata[0]": 1,
"port:rep_tdata[10]": 0,
"port:rep_tdata[11]": 0,
"port:rep_tdata[12]": 1,
"port:rep_tdata[13]": 1,
"port:rep_tdata[14]": 1,
"port:rep_tdata[15]": 0,
"port:rep_tdata[16]": 0,
"port:rep_tdata[17]": 1,
"port:rep_tdata[18]": 1,
"port:rep_tdata[19]": 0,
"port:rep_tdata[1]": 1,
"port:rep_tdata[20]": 0,
"port:rep_tdata[21]": 0,
"port:rep_tdata[22]": 0,
"port:rep_tdata[23]": 1,
"port:rep_tdata[24]": 1,
"port:rep_tdata[25]": 1,
"port:rep_tdata[26]": 0,
"port:rep_tdata[27]": 0,
"port:rep_tdata[28]": 1,
"port:rep_tdata[29]": 1,
"port:rep_tdata[2]": 1,
"port:rep_tdata[30]": 0,
"port:rep_tdata[31]": 0,
"port:rep_tdata[3]": 0,
"port:rep_tdata[4]": 0,
"port:rep_tdata[5]": 0,
"port:rep_tdata[6]": 0,
"port:rep_tdata[7]": 0,
"port:rep_tdata[8]": 1,
"port:rep_tdata[9]": 0,
"port:rep_tlast": 1,
"port:rep_tvalid": 1,
"port:res_tready": 0,
"port:rst_core_n": 1,
"port:rst_div2_n": 1,
"port:rst_div4_n": 1,
"port:scan_in[0]": 0,
"port:scan_in[1]": 1,
"port:scan_in[2]": 1,
"port:scan_in[3]": 1,
"port:scan_in[4]": 1,
"port:scan_in[5]": 1,
"port:scan_in[6]": 0,
"port:scan_in[7]": 1,
"port:smp_tdata[0]": 0,
"port:smp_tdata[10]": 0,
"port:smp_tdata[11]": 1,
"port:smp_tdata[12]": 1,
"port:smp_tdata[13]": 1,
"port:smp_tdata[14]": 0,
"port:smp_tdata[15]": 0,
"port:smp_tdata[16]": 1,
"port:smp_tdata[17]": 0,
"port:smp_tdata[18]": 1,
"port:smp_tdata[19]": 0,
"port:smp_tdata[1]": 1,
"port:smp_tdata[20]": 0,
"port:smp_tdata[21]": 0,
"port:smp_tdata[22]": 1,
"port:smp_tdata[23]": 0,
"port:smp_tdata[24]": 1,
"port:smp_tdata[25]": 0,
"port:smp_tdata[26]": 0,
"port:smp_tdata[27]": 1,
"port:smp_tdata[28]": 0,
"port:smp_tdata[29]": 0,
"port:smp_tdata[2]": 1,
"port:smp_tdata[30]": 1,
"port:smp_tdata[31]": 1,
"port:smp_tdata[3]": 0,
"port:smp_tdata[4]": 1,
"port:smp_tdata[5]": 0,
"port:smp_tdata[6]": 0,
"port:smp_tdata[7]": 1,
"port:smp_tdata[8]": 1,
"port:smp_tdata[9]": 1,
"port:smp_tvalid": 1
}
],
"swept": [
"register u_clocks.activity_q$_SDFF_PP1_"
]
}
]
}
