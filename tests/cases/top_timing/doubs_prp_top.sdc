# Units: ps and fF (ASAP7 libraries)
# block_insertion_min and block_insertion_max are set by the session, from
# the timing model's clock tree paths.

# CLOCKS
# clk_core reaches the block's pin at the ideal edge. The DFE's and the L1
# fabric's dividers take their phase from the same strobe as the block's, and
# the top's tree balances their registers against the block's insertion
# delay, so their clocks are virtual with that latency.
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_clock -name dfe_div2 -period 2000 -waveform {0 1000}
create_clock -name l1_div4 -period 4000 -waveform {0 2000}
set_clock_latency -source -early $block_insertion_min [get_clocks {dfe_div2 l1_div4}]
set_clock_latency -source -late $block_insertion_max [get_clocks {dfe_div2 l1_div4}]

# clk_core must be propagated into the model. On an ideal clock the timer
# takes the block's registers as clocked at the pin and drops the model's
# clock tree path, which moves every port slack by the insertion delay.
set_propagated_clock [get_clocks clk_core]

set_clock_uncertainty -setup 60 -from [get_clocks dfe_div2] -to [get_clocks clk_core]
set_clock_uncertainty -setup 60 -from [get_clocks clk_core] -to [get_clocks dfe_div2]
set_clock_uncertainty -setup 120 -from [get_clocks l1_div4] -to [get_clocks clk_core]
set_clock_uncertainty -setup 120 -from [get_clocks clk_core] -to [get_clocks l1_div4]
set_clock_uncertainty -hold 10 [get_clocks {clk_core dfe_div2 l1_div4}]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {smp_* rep_* cfg_* res_*} -filter "direction == input"]
set_load 4 [all_outputs]

# DFE PORTS
set_input_delay -clock dfe_div2 -max 800 [get_ports {smp_tdata* smp_tvalid rep_tdata* rep_tvalid rep_tlast}]
set_input_delay -clock dfe_div2 -min 0 [get_ports {smp_tdata* smp_tvalid rep_tdata* rep_tvalid rep_tlast}]
set_output_delay -clock dfe_div2 -max 900 [get_ports {smp_tready rep_tready}]
set_output_delay -clock dfe_div2 -min 0 [get_ports {smp_tready rep_tready}]

# The model's arcs are on clk_core, but a DFE port is launched and captured
# only on the core edges where clk_div2 rises. Setup goes to the second core
# edge after launch and hold stays on the launch edge.
set_multicycle_path -setup -end 2 -from [get_clocks dfe_div2] -to [get_clocks clk_core]
set_multicycle_path -hold -end 1 -from [get_clocks dfe_div2] -to [get_clocks clk_core]
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks dfe_div2]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks dfe_div2]

# L1 STREAMS
set_input_delay -clock l1_div4 -max 2000 [get_ports {cfg_tdata* cfg_tvalid cfg_tlast res_tready}]
set_input_delay -clock l1_div4 -min 0 [get_ports {cfg_tdata* cfg_tvalid cfg_tlast res_tready}]
set_output_delay -clock l1_div4 -max 1800 [get_ports {cfg_tready res_tdata* res_tvalid res_tlast}]
set_output_delay -clock l1_div4 -min 0 [get_ports {cfg_tready res_tdata* res_tvalid res_tlast}]

# As for the DFE ports, with clk_div4 rising on every fourth core edge.
set_multicycle_path -setup -end 4 -from [get_clocks l1_div4] -to [get_clocks clk_core]
set_multicycle_path -hold -end 3 -from [get_clocks l1_div4] -to [get_clocks clk_core]
set_multicycle_path -setup -start 4 -from [get_clocks clk_core] -to [get_clocks l1_div4]
set_multicycle_path -hold -start 3 -from [get_clocks clk_core] -to [get_clocks l1_div4]
