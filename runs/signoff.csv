name,figure,value
doubs_prp,bench_switch_cycles,9
doubs_prp,bench_symbol_cycles,8264
doubs_prp,cell_area_um2,9586.63
doubs_prp,core_area_um2,34410.7
doubs_prp,die_area_um2,36065.1
doubs_prp,excepted_endpoints,12
doubs_prp,exceptions,8
doubs_prp,hold_slack_ns,0.013022
doubs_prp,max_delays_ns,1
doubs_prp,period_ns,1
doubs_prp,power_mw,68.7341
doubs_prp,setup_slack_ns,0.033662
doubs_prp,synth_cells,54035
doubs_prp,timed_endpoints,55038
doubs_prp,wire_length_um,342587
doubs_prp_1g1,bench_switch_cycles,9
doubs_prp_1g1,bench_symbol_cycles,8264
doubs_prp_1g1,cell_area_um2,9652.15
doubs_prp_1g1,core_area_um2,34410.7
doubs_prp_1g1,die_area_um2,36065.1
doubs_prp_1g1,excepted_endpoints,12
doubs_prp_1g1,exceptions,8
doubs_prp_1g1,hold_slack_ns,0.005116
doubs_prp_1g1,max_delays_ns,0.909
doubs_prp_1g1,period_ns,0.909
doubs_prp_1g1,power_mw,74.249
doubs_prp_1g1,setup_slack_ns,0.014548
doubs_prp_1g1,synth_cells,55351
doubs_prp_1g1,timed_endpoints,55086
doubs_prp_1g1,wire_length_um,349699
doubs_prp_1g1_eco,bench_switch_cycles,9
doubs_prp_1g1_eco,bench_symbol_cycles,8264
doubs_prp_1g1_eco,cell_area_um2,9658.73
doubs_prp_1g1_eco,core_area_um2,34410.7
doubs_prp_1g1_eco,die_area_um2,36065.1
doubs_prp_1g1_eco,excepted_endpoints,12
doubs_prp_1g1_eco,exceptions,8
doubs_prp_1g1_eco,hold_slack_ns,0.005359
doubs_prp_1g1_eco,max_delays_ns,0.909
doubs_prp_1g1_eco,period_ns,0.909
doubs_prp_1g1_eco,power_mw,69.4174
doubs_prp_1g1_eco,setup_slack_ns,0.014549
doubs_prp_1g1_eco,synth_cells,55065
doubs_prp_1g1_eco,timed_endpoints,55098
doubs_prp_1g1_eco,wire_length_um,351785
doubs_prp_1g1_eco2,bench_switch_cycles,9
doubs_prp_1g1_eco2,bench_symbol_cycles,8264
doubs_prp_1g1_eco2,cell_area_um2,9904.72
doubs_prp_1g1_eco2,core_area_um2,34410.7
doubs_prp_1g1_eco2,die_area_um2,36065.1
doubs_prp_1g1_eco2,excepted_endpoints,12
doubs_prp_1g1_eco2,exceptions,8
doubs_prp_1g1_eco2,hold_slack_ns,0.004176
doubs_prp_1g1_eco2,max_delays_ns,0.909
doubs_prp_1g1_eco2,period_ns,0.909
doubs_prp_1g1_eco2,power_mw,69.6865
doubs_prp_1g1_eco2,setup_slack_ns,0.014551
doubs_prp_1g1_eco2,synth_cells,57796
doubs_prp_1g1_eco2,timed_endpoints,56518
doubs_prp_1g1_eco2,wire_length_um,390139
doubs_prp_1g1_eco3,bench_switch_cycles,9
doubs_prp_1g1_eco3,bench_symbol_cycles,8264
doubs_prp_1g1_eco3,cell_area_um2,9976.1
doubs_prp_1g1_eco3,core_area_um2,34410.7
doubs_prp_1g1_eco3,die_area_um2,36065.1
doubs_prp_1g1_eco3,excepted_endpoints,12
doubs_prp_1g1_eco3,exceptions,8
doubs_prp_1g1_eco3,hold_slack_ns,0.005262
doubs_prp_1g1_eco3,max_delays_ns,0.909
doubs_prp_1g1_eco3,period_ns,0.909
doubs_prp_1g1_eco3,power_mw,69.7306
doubs_prp_1g1_eco3,setup_slack_ns,0.014566
doubs_prp_1g1_eco3,synth_cells,57786
doubs_prp_1g1_eco3,timed_endpoints,56798
doubs_prp_1g1_eco3,wire_length_um,407373
doubs_prp_1g1_eco4,bench_switch_cycles,9
doubs_prp_1g1_eco4,bench_symbol_cycles,8264
doubs_prp_1g1_eco4,cell_area_um2,10038.1
doubs_prp_1g1_eco4,core_area_um2,34410.7
doubs_prp_1g1_eco4,die_area_um2,36065.1
doubs_prp_1g1_eco4,excepted_endpoints,12
doubs_prp_1g1_eco4,exceptions,8
doubs_prp_1g1_eco4,hold_slack_ns,0.004737
doubs_prp_1g1_eco4,max_delays_ns,0.909
doubs_prp_1g1_eco4,period_ns,0.909
doubs_prp_1g1_eco4,power_mw,69.7576
doubs_prp_1g1_eco4,setup_slack_ns,0.014566
doubs_prp_1g1_eco4,synth_cells,58438
doubs_prp_1g1_eco4,timed_endpoints,56954
doubs_prp_1g1_eco4,wire_length_um,422748
doubs_prp_1g1_eco5,bench_switch_cycles,9
doubs_prp_1g1_eco5,bench_symbol_cycles,8264
doubs_prp_1g1_eco5,cell_area_um2,10078.6
doubs_prp_1g1_eco5,core_area_um2,34410.7
doubs_prp_1g1_eco5,die_area_um2,36065.1
doubs_prp_1g1_eco5,excepted_endpoints,12
doubs_prp_1g1_eco5,exceptions,8
doubs_prp_1g1_eco5,hold_slack_ns,0.004487
doubs_prp_1g1_eco5,max_delays_ns,0.909
doubs_prp_1g1_eco5,period_ns,0.909
doubs_prp_1g1_eco5,power_mw,69.8168
doubs_prp_1g1_eco5,setup_slack_ns,0.014566
doubs_prp_1g1_eco5,synth_cells,58580
doubs_prp_1g1_eco5,timed_endpoints,57086
doubs_prp_1g1_eco5,wire_length_um,434275
doubs_prp_eco,bench_switch_cycles,9
doubs_prp_eco,bench_symbol_cycles,8264
doubs_prp_eco,cell_area_um2,9587.21
doubs_prp_eco,core_area_um2,34410.7
doubs_prp_eco,die_area_um2,36065.1
doubs_prp_eco,excepted_endpoints,12
doubs_prp_eco,exceptions,8
doubs_prp_eco,hold_slack_ns,0.013022
doubs_prp_eco,max_delays_ns,1
doubs_prp_eco,period_ns,1
doubs_prp_eco,power_mw,68.7342
doubs_prp_eco,setup_slack_ns,0.033662
doubs_prp_eco,synth_cells,54571
doubs_prp_eco,timed_endpoints,55038
doubs_prp_eco,wire_length_um,342790
doubs_prp_eco2,bench_switch_cycles,9
doubs_prp_eco2,bench_symbol_cycles,8264
doubs_prp_eco2,cell_area_um2,9598.82
doubs_prp_eco2,core_area_um2,34410.7
doubs_prp_eco2,die_area_um2,36065.1
doubs_prp_eco2,excepted_endpoints,12
doubs_prp_eco2,exceptions,8
doubs_prp_eco2,hold_slack_ns,0.013022
doubs_prp_eco2,max_delays_ns,1
doubs_prp_eco2,period_ns,1
doubs_prp_eco2,power_mw,68.7437
doubs_prp_eco2,setup_slack_ns,0.033666
doubs_prp_eco2,synth_cells,54338
doubs_prp_eco2,timed_endpoints,55086
doubs_prp_eco2,wire_length_um,352002
doubs_prp_eco3,bench_switch_cycles,9
doubs_prp_eco3,bench_symbol_cycles,8264
doubs_prp_eco3,cell_area_um2,9606.21
doubs_prp_eco3,core_area_um2,34410.7
doubs_prp_eco3,die_area_um2,36065.1
doubs_prp_eco3,excepted_endpoints,12
doubs_prp_eco3,exceptions,8
doubs_prp_eco3,hold_slack_ns,0.013022
doubs_prp_eco3,max_delays_ns,1
doubs_prp_eco3,period_ns,1
doubs_prp_eco3,power_mw,68.7493
doubs_prp_eco3,setup_slack_ns,0.033664
doubs_prp_eco3,synth_cells,54498
doubs_prp_eco3,timed_endpoints,55098
doubs_prp_eco3,wire_length_um,355264
doubs_prp_eco4,bench_switch_cycles,9
doubs_prp_eco4,bench_symbol_cycles,8264
doubs_prp_eco4,cell_area_um2,9839.63
doubs_prp_eco4,core_area_um2,34410.7
doubs_prp_eco4,die_area_um2,36065.1
doubs_prp_eco4,excepted_endpoints,12
doubs_prp_eco4,exceptions,8
doubs_prp_eco4,hold_slack_ns,0.009164
doubs_prp_eco4,max_delays_ns,1
doubs_prp_eco4,period_ns,1
doubs_prp_eco4,power_mw,64.5823
doubs_prp_eco4,setup_slack_ns,0.033641
doubs_prp_eco4,synth_cells,56340
doubs_prp_eco4,timed_endpoints,56518
doubs_prp_eco4,wire_length_um,379150
doubs_prp_eco5,bench_switch_cycles,9
doubs_prp_eco5,bench_symbol_cycles,8264
doubs_prp_eco5,cell_area_um2,9907.71
doubs_prp_eco5,core_area_um2,34410.7
doubs_prp_eco5,die_area_um2,36065.1
doubs_prp_eco5,excepted_endpoints,12
doubs_prp_eco5,exceptions,8
doubs_prp_eco5,hold_slack_ns,0.008197
doubs_prp_eco5,max_delays_ns,1
doubs_prp_eco5,period_ns,1
doubs_prp_eco5,power_mw,64.6137
doubs_prp_eco5,setup_slack_ns,0.033603
doubs_prp_eco5,synth_cells,56326
doubs_prp_eco5,timed_endpoints,56798
doubs_prp_eco5,wire_length_um,392511
doubs_prp_eco6,bench_switch_cycles,9
doubs_prp_eco6,bench_symbol_cycles,8264
doubs_prp_eco6,cell_area_um2,9959.66
doubs_prp_eco6,core_area_um2,34410.7
doubs_prp_eco6,die_area_um2,36065.1
doubs_prp_eco6,excepted_endpoints,12
doubs_prp_eco6,exceptions,8
doubs_prp_eco6,hold_slack_ns,0.00818
doubs_prp_eco6,max_delays_ns,1
doubs_prp_eco6,period_ns,1
doubs_prp_eco6,power_mw,64.6314
doubs_prp_eco6,setup_slack_ns,0.033603
doubs_prp_eco6,synth_cells,56536
doubs_prp_eco6,timed_endpoints,56954
doubs_prp_eco6,wire_length_um,402532
doubs_prp_eco7,bench_switch_cycles,9
doubs_prp_eco7,bench_symbol_cycles,8264
doubs_prp_eco7,cell_area_um2,10004.2
doubs_prp_eco7,core_area_um2,34410.7
doubs_prp_eco7,die_area_um2,36065.1
doubs_prp_eco7,excepted_endpoints,12
doubs_prp_eco7,exceptions,8
doubs_prp_eco7,hold_slack_ns,0.008018
doubs_prp_eco7,max_delays_ns,1
doubs_prp_eco7,period_ns,1
doubs_prp_eco7,power_mw,64.6857
doubs_prp_eco7,setup_slack_ns,0.033603
doubs_prp_eco7,synth_cells,57102
doubs_prp_eco7,timed_endpoints,57086
doubs_prp_eco7,wire_length_um,421934
