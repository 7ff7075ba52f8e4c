{
"comparison": {
"changed": [
"register u_predictor.schedule_fresh$_SDFFE_PP0P_",
"register u_predictor.stage_first_in_schedule$_DFFE_PP_",
"register u_replica.buf_full[0]$_SDFFE_PP0P_",
"register u_replica.buf_full[1]$_SDFFE_PP0P_",
"register u_replica.commit_refused$_DFF_P_",
"register u_replica.refuse_armed$_SDFFE_PP0P_",
"register u_replica.refuse_symbol[0]$_DFFE_PP_",
"register u_replica.refuse_symbol[10]$_DFFE_PP_",
"register u_replica.refuse_symbol[11]$_DFFE_PP_",
"register u_replica.refuse_symbol[12]$_DFFE_PP_",
"register u_replica.refuse_symbol[13]$_DFFE_PP_",
"register u_replica.refuse_symbol[14]$_DFFE_PP_",
"register u_replica.refuse_symbol[15]$_DFFE_PP_",
"register u_replica.refuse_symbol[1]$_DFFE_PP_",
"register u_replica.refuse_symbol[2]$_DFFE_PP_",
"register u_replica.refuse_symbol[3]$_DFFE_PP_",
"register u_replica.refuse_symbol[4]$_DFFE_PP_",
"register u_replica.refuse_symbol[5]$_DFFE_PP_",
"register u_replica.refuse_symbol[6]$_DFFE_PP_",
"register u_replica.refuse_symbol[7]$_DFFE_PP_",
"register u_replica.refuse_symbol[8]$_DFFE_PP_",
"register u_replica.refuse_symbol[9]$_DFFE_PP_",
"register u_replica.u_writer.header_waiting$_SDFF_PP0_",
"register u_sequencer.buf_release[0]$_SDFF_PP0_",
"register u_sequencer.buf_release[1]$_SDFF_PP0_",
"register u_sequencer.decided_on$_SDFFE_PP0P_",
"register u_sequencer.full0$_DFF_P_",
"register u_sequencer.full1$_DFF_P_",
"register u_sequencer.next0$_DFF_P_",
"register u_sequencer.next1$_DFF_P_",
"register u_sequencer.pred_idle_seen$_DFF_P_",
"register u_sequencer.refuse_arm$_SDFF_PP0_",
"register u_sequencer.restart_watch$_SDFFE_PP0P_",
"register u_sequencer.run_seen$_DFF_P_",
"register u_sequencer.waiting$_DFF_P_",
"register u_sequencer.waiting_after$_DFF_P_",
"register u_sequencer.waiting_next$_DFF_P_"
],
"count": 37,
"patterns": [
{
"register:u_clocks.u_seq_div4.rst$_DFF_P_": 0,
"register:u_predictor.schedule_fresh$_SDFFE_PP0P_": 1,
"register:u_predictor.state[1]$_SDFFE_PP0P_": 1
},
{
"register:u_predictor.stage_first_in_schedule$_DFFE_PP_": 1,
"register:u_predictor.state[2]$_SDFFE_PP0P_": 0
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_replica.buf_sym1[4]$_SDFFE_PP0P_": 0,
"register:u_replica.command_ack$_DFF_P_": 0,
"register:u_replica.commit_refused$_DFF_P_": 1,
"register:u_replica.u_writer.command_buffer$_DFFE_PP_": 0,
"register:u_replica.u_writer.command_commit$_DFFE_PP_": 1,
"register:u_replica.u_writer.command_req$_SDFFE_PP0P_": 1,
"register:u_sequencer.buf_release[0]$_SDFF_PP0_": 1
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_replica.command_ack$_DFF_P_": 0,
"register:u_replica.commit_refused$_DFF_P_": 1,
"register:u_replica.u_writer.command_buffer$_DFFE_PP_": 1,
"register:u_replica.u_writer.command_commit$_DFFE_PP_": 1,
"register:u_replica.u_writer.command_req$_SDFFE_PP0P_": 1,
"register:u_ring.bank_address3[7]$_DFF_P_": 0,
"register:u_sequencer.buf_release[1]$_SDFF_PP0_": 1
},
{
"register:u_replica.u_writer.symbol[10]$_DFFE_PP_": 0,
"register:u_replica.u_writer.symbol[12]$_DFFE_PP_": 0,
"register:u_replica.u_writer.symbol[13]$_DFFE_PP_": 0,
"register:u_replica.u_writer.symbol[15]$_DFFE_PP_": 0,
"register:u_replica.u_writer.symbol[8]$_DFFE_PP_": 0,
"register:u_sequencer.decided_on$_SDFFE_PP0P_": 1,
"register:u_sequencer.drop_sym[11]$_DFFE_PP_": 1,
"register:u_sequencer.drop_sym[14]$_DFFE_PP_": 1,
"register:u_sequencer.drop_sym[15]$_DFFE_PP_": 0,
"register:u_sequencer.drop_sym[8]$_DFFE_PP_": 1,
"register:u_sequencer.drop_sym[9]$_DFFE_PP_": 1
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_clocks.u_seq_div2.hold$_DFF_P_": 0,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"port:cfg_tdata[0]": 1,
"port:cfg_tdata[10]": 0,
"port:cfg_tdata[11]": 1,
"port:cfg_tdata[12]": 0,
"port:cfg_tdata[13]": 1,
"port:cfg_tdata[14]": 0,
"port:cfg_tdata[15]": 0,
"port:cfg_tdata[16]": 1,
"port:cfg_tdata[17]": 0,
"port:cfg_tdata[18]": 1,
"port:cfg_tdata[19]": 0,
"port:cfg_tdata[1]": 1,
"port:cfg_tdata[20]": 0,
"port:cfg_tdata[21]": 0,
"port:cfg_tdata[22]": 0,
"port:cfg_tdata[23]": 1,
"port:cfg_tdata[24]": 0,
"port:cfg_tdata[25]": 0,
"port:cfg_tdata[26]": 0,
"port:cfg_tdata[27]": 0,
"port:cfg_tdata[28]": 0,
"port:cfg_tdata[29]": 1,
"port:cfg_tdata[2]": 0,
"port:cfg_tdata[30]": 1,
"port:cfg_tdata[31]": 0,
"port:cfg_tdata[32]": 0,
"port:cfg_tdata[33]": 0,
"port:cfg_tdata[34]": 0,
"port:cfg_tdata[35]": 1,
"port:cfg_tdata[36]": 0,
"port:cfg_tdata[37]": 0,
"port:cfg_tdata[38]": 1,
"port:cfg_tdata[39]": 1,
"port:cfg_tdata[3]": 0,
"port:cfg_tdata[40]": 1,
"port:cfg_tdata[41]": 0,
"port:cfg_tdata[42]": 0,
"port:cfg_tdata[43]": 1,
"port:cfg_tdata[44]": 1,
"port:cfg_tdata[45]": 1,
"port:cfg_tdata[46]": 1,
"port:cfg_tdata[47]": 0,
"port:cfg_tdata[48]": 1,
"port:cfg_tdata[49]": 1,
"port:cfg_tdata[4]": 0,
"port:cfg_tdata[50]": 1,
"port:cfg_tdata[51]": 1,
"port:cfg_tdata[52]": 0,
"port:cfg_tdata[53]": 1,
"port:cfg_tdata[54]": 1,
"port:cfg_tdata[55]": 0,
"port:cfg_tdata[56]": 0,
"port:cfg_tdata[57]": 1,
"port:cfg_tdata[58]": 0,
"port:cfg_tdata[59]": 0,
"port:cfg_tdata[5]": 0,
"port:cfg_tdata[60]": 0,
"port:cfg_tdata[61]": 1,
"port:cfg_tdata[62]": 1,
"port:cfg_tdata[63]": 1,
"port:cfg_tdata[6]": 1,
"port:cfg_tdata[7]": 1,
"port:cfg_tdata[8]": 1,
"port:cfg_tdata[9]": 0,
"port:cfg_tlast": 1,
"port:cfg_tvalid": 0,
"port:div_strobe": 0,
"port:rep_tdata[0]": 1,
"port:rep_tdata[10]": 1,
"port:rep_tdata[11]": 0,
"port:rep_tdata[12]": 0,
"port:rep_tdata[13]": 1,
"port:rep_tdata[14]": 1,
"port:rep_tdata[15]": 0,
"port:rep_tdata[16]": 1,
"port:rep_tdata[17]": 0,
"port:rep_tdata[18]": 1,
"port:rep_tdata[19]": 0,
"port:rep_tdata[1]": 1,
"port:rep_tdata[20]": 1,
"port:rep_tdata[21]": 0,
"port:rep_tdata[22]": 0,
"port:rep_tdata[23]": 0,
"port:rep_tdata[24]": 0,
"port:rep_tdata[25]": 0,
"port:rep_tdata[26]": 0,
"port:rep_tdata[27]": 1,
"port:rep_tdata[28]": 1,
"port:rep_tdata[29]": 0,
"port:rep_tdata[2]": 0,
"port:rep_tdata[30]": 1,
"port:rep_tdata[31]": 1,
"port:rep_tdata[3]": 0,
"port:rep_tdata[4]": 1,
"port:rep_tdata[5]": 0,
"port:rep_tdata[6]": 1,
"port:rep_tdata[7]": 0,
"port:rep_tdata[8]": 0,
"port:rep_tdata[9]": 0,
"port:rep_tlast": 0,
"port:rep_tvalid": 1,
"port:res_tready": 1,
"port:rst_core_n": 1,
"port:rst_div2_n": 0,
"port:rst_div4_n": 0,
"port:scan_in[0]": 0,
"port:scan_in[1]": 1,
"port:scan_in[2]": 1,
"port:scan_in[3]": 1,
"port:scan_in[4]": 0,
"port:scan_in[5]": 0,
"port:scan_in[6]": 1,
"port:scan_in[7]": 1,
"port:smp_tdata[0]": 1,
"port:smp_tdata[10]": 1,
"port:smp_tdata[11]": 1,
"port:smp_tdata[12]": 1,
"port:smp_tdata[13]": 0,
"port:smp_tdata[14]": 0,
"port:smp_tdata[15]": 0,
"port:smp_tdata[16]": 1,
"port:smp_tdata[17]": 1,
"port:smp_tdata[18]": 1,
"port:smp_tdata[19]": 1,
"port:smp_tdata[1]": 0,
"port:smp_tdata[20]": 1,
"port:smp_tdata[21]": 1,
"port:smp_tdata[22]": 1,
"port:smp_tdata[23]": 1,
"port:smp_tdata[24]": 0,
"port:smp_tdata[25]": 0,
"port:smp_tdata[26]": 0,
"port:smp_tdata[27]": 1,
"port:smp_tdata[28]": 1,
"port:smp_tdata[29]": 1,
"port:smp_tdata[2]": 1,
"port:smp_tdata[30]": 0,
"port:smp_tdata[31]": 0,
"port:smp_tdata[3]": 1,
"port:smp_tdata[4]": 1,
"port:smp_tdata[5]": 0,
"port:smp_tdata[6]": 0,
"port:smp_tdata[7]": 1,
"port:smp_tdata[8]": 1,
"port:smp_tdata[9]": 0,
"port:smp_tvalid": 0
},
{
"register:u_replica.u_writer.main_data[10]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.refuse_symbol[11]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 0
},
{
"register:u_replica.u_writer.main_data[12]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.u_writer.main_data[13]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.u_writer.main_data[14]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.u_writer.main_data[15]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.u_writer.main_data[1]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.refuse_symbol[2]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 0
},
{
"register:u_replica.u_writer.main_data[3]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.refuse_symbol[4]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 0
},
{
"register:u_replica.u_writer.main_data[5]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.refuse_symbol[6]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 0
},
{
"register:u_replica.u_writer.main_data[7]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_replica.refuse_symbol[8]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 0
},
{
"register:u_replica.u_writer.main_data[9]$_DFFE_PP_": 1,
"register:u_sequencer.refuse_arm$_SDFF_PP0_": 1
},
{
"register:u_clocks.u_seq_div2.rst$_DFF_P_": 0,
"register:u_replica.buf_full[0]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_full[1]$_SDFFE_PP0P_": 1,
"register:u_replica.u_writer.main_data[24]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[25]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[26]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[27]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[28]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[29]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[30]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[31]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_last$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_valid$_DFFE_PP_": 1,
"register:u_replica.u_writer.state[0]$_DFFE_PP_": 0,
"register:u_replica.u_writer.state[1]$_DFFE_PP_": 0
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_predictor.stage_first_in_schedule$_DFFE_PP_": 1,
"register:u_predictor.stage_first_in_symbol$_DFFE_PP_": 1,
"register:u_sequencer.beyond0$_DFF_P_": 0,
"register:u_sequencer.dropped$_SDFF_PP0_": 0,
"register:u_sequencer.full0$_DFF_P_": 1,
"register:u_sequencer.next0$_DFF_P_": 0,
"register:u_sequencer.next1$_DFF_P_": 0,
"register:u_sequencer.older0$_DFF_P_": 0,
"register:u_sequencer.previous_found$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 0,
"register:u_sequencer.unexpected0$_DFF_P_": 0,
"register:u_sequencer.window_ready$_DFF_P_": 1
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_predictor.stage_first_in_symbol$_DFFE_PP_": 1,
"register:u_sequencer.beyond1$_DFF_P_": 0,
"register:u_sequencer.current_buffer$_DFFE_PP_": 0,
"register:u_sequencer.dropped$_SDFF_PP0_": 0,
"register:u_sequencer.match0$_DFF_P_": 1,
"register:u_sequencer.match1$_DFF_P_": 1,
"register:u_sequencer.older1$_DFF_P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 0,
"register:u_sequencer.window_ready$_DFF_P_": 1
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_sequencer.decided_on$_SDFFE_PP0P_": 1,
"register:u_sequencer.pred_idle_seen$_DFF_P_": 0,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 0
},
{
"register:u_replica.buf_full[0]$_SDFFE_PP0P_": 1
},
{
"register:u_replica.buf_full[1]$_SDFFE_PP0P_": 1
},
{
"register:u_predictor.stage_next_sym[0]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[10]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[11]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[12]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[13]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[14]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[15]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[1]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[2]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[3]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[4]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[5]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[6]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[7]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[8]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[9]$_DFFE_PP_": 0,
"register:u_replica.buf_full[0]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym0[0]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[10]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[11]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[12]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[13]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[14]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[15]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[1]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[2]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[3]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[4]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[5]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[6]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[7]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[8]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym0[9]$_SDFFE_PP0P_": 0
},
{
"register:u_predictor.stage_next_sym[0]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[10]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[11]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[12]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[13]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[14]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[15]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[1]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[2]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[3]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[4]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[5]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[6]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[7]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[8]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[9]$_DFFE_PP_": 1,
"register:u_replica.buf_full[1]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[0]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[10]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[11]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[12]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[13]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[14]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[15]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[1]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[2]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[3]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[4]$_SDFFE_PP0P_": 0,
"register:u_replica.buf_sym1[5]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[6]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[7]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[8]$_SDFFE_PP0P_": 1,
"register:u_replica.buf_sym1[9]$_SDFFE_PP0P_": 1
},
{
"register:u_predictor.state[0]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[1]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[2]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[3]$_SDFFE_PP0P_": 0,
"register:u_predictor.state[4]$_SDFFE_PP0P_": 0
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_predictor.stage_first_in_schedule$_DFFE_PP_": 1,
"register:u_predictor.stage_first_in_symbol$_DFFE_PP_": 1,
"register:u_predictor.stage_last_in_occasion$_DFFE_PP_": 0,
"register:u_replica.buf_full[0]$_SDFFE_PP0P_": 0,
"register:u_sequencer.dropped$_SDFF_PP0_": 0,
"register:u_sequencer.next1$_DFF_P_": 1,
"register:u_sequencer.state[0]$_SDFFE_PP0P_": 1,
"register:u_sequencer.state[1]$_SDFFE_PP0P_": 0,
"register:u_sequencer.state[2]$_SDFFE_PP0P_": 0,
"register:u_sequencer.waiting$_DFF_P_": 1,
"register:u_sequencer.waiting_after$_DFF_P_": 0,
"register:u_sequencer.window_ready$_DFF_P_": 1
},
{
"register:u_clocks.u_seq_core.rst$_DFF_P_": 0,
"register:u_predictor.stage_first_in_symbol$_DFFE_PP_": 0,
"register:u_sequencer.restart_watch$_SDFFE_PP0P_": 1,
"register:u_sequencer.waiting$_DFF_P_": 1
},
{
"register:u_config.run$_SDFFE_PP0P_": 1
},
{
"register:u_replica.u_writer.header_waiting$_SDFF_PP0_": 1
},
{
"register:u_predictor.stage_after_sym[0]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[10]$_DFFE_PP_": 0,
"register:u_predictor.stage_after_sym[11]$_DFFE_PP_": 0,
"register:u_predictor.stage_after_sym[12]$_DFFE_PP_": 0,
"register:u_predictor.stage_after_sym[13]$_DFFE_PP_": 0,
"register:u_predictor.stage_after_sym[14]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[15]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[1]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[2]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[3]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[4]$_DFFE_PP_": 0,
"register:u_predictor.stage_after_sym[5]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[6]$_DFFE_PP_": 0,
"register:u_predictor.stage_after_sym[7]$_DFFE_PP_": 0,
"register:u_predictor.stage_after_sym[8]$_DFFE_PP_": 1,
"register:u_predictor.stage_after_sym[9]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[0]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[10]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[11]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[12]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[13]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[14]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[15]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[1]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[2]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[3]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[4]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[5]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[6]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[7]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[8]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[9]$_DFFE_PP_": 0
},
{
"register:u_predictor.stage_next_sym[0]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[10]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[11]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[12]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[13]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[14]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[15]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[1]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[2]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[3]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[4]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[5]$_DFFE_PP_": 0,
"register:u_predictor.stage_next_sym[6]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[7]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[8]$_DFFE_PP_": 1,
"register:u_predictor.stage_next_sym[9]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[0]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[10]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[11]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[12]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[13]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[14]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[15]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[1]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[2]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[3]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[4]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[5]$_DFFE_PP_": 0,
"register:u_replica.u_writer.main_data[6]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[7]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[8]$_DFFE_PP_": 1,
"register:u_replica.u_writer.main_data[9]$_DFFE_PP_": 1
}
],
"swept": [
"register u_predictor.schedule_fresh$_SDFFE_PP0P_",
"register u_predictor.stage_first_in_schedule$_DFFE_PP_",
"register u_replica.buf_full[0]$_SDFFE_PP0P_",
"register u_replica.buf_full[1]$_SDFFE_PP0P_",
"register u_replica.commit_refused$_DFF_P_",
"register u_replica.refuse_armed$_SDFFE_PP0P_",
"register u_replica.refuse_symbol[0]$_DFFE_PP_",
"register u_replica.refuse_symbol[10]$_DFFE_PP_",
"register u_replica.refuse_symbol[11]$_DFFE_PP_",
"register u_replica.refuse_symbol[12]$_DFFE_PP_",
"register u_replica.refuse_symbol[13]$_DFFE_PP_",
"register u_replica.refuse_symbol[14]$_DFFE_PP_",
"register u_replica.refuse_symbol[15]$_DFFE_PP_",
"register u_replica.refuse_symbol[1]$_DFFE_PP_",
"register u_replica.refuse_symbol[2]$_DFFE_PP_",
"register u_replica.refuse_symbol[3]$_DFFE_PP_",
"register u_replica.refuse_symbol[4]$_DFFE_PP_",
"register u_replica.refuse_symbol[5]$_DFFE_PP_",
"register u_replica.refuse_symbol[6]$_DFFE_PP_",
"register u_replica.refuse_symbol[7]$_DFFE_PP_",
"register u_replica.refuse_symbol[8]$_DFFE_PP_",
"register u_replica.refuse_symbol[9]$_DFFE_PP_",
"register u_replica.u_writer.header_waiting$_SDFF_PP0_",
"register u_sequencer.buf_release[0]$_SDFF_PP0_",
"register u_sequencer.buf_release[1]$_SDFF_PP0_",
"register u_sequencer.decided_on$_SDFFE_PP0P_",
"register u_sequencer.full0$_DFF_P_",
"register u_sequencer.full1$_DFF_P_",
"register u_sequencer.next0$_DFF_P_",
"register u_sequencer.next1$_DFF_P_",
"register u_sequencer.pred_idle_seen$_DFF_P_",
"register u_sequencer.refuse_arm$_SDFF_PP0_",
"register u_sequencer.restart_watch$_SDFFE_PP0P_",
"register u_sequencer.run_seen$_DFF_P_",
"register u_sequencer.waiting$_DFF_P_",
"register u_sequencer.waiting_after$_DFF_P_",
"register u_sequencer.waiting_next$_DFF_P_"
]
},
"generator": "scripts/record_witnesses.py record, from build/doubs_prp_1g1_eco5/results/eco_compare.json and the proof's rounds of the build whose routed DEF has MD5 751842164bb25c438b9fc7dec95cb1ec (make grade-eco5)",
"rounds": []
}
