# Units: ps and fF (ASAP7 libraries)
source /opt/signoff/sdc.tcl

# PERIODS
# The core period (ps) sets only the reset pins' bound in this mode. The
# 1.1 GHz grade sets CORE_PERIOD_PS to 909.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]

# CLOCKS
# In shift mode the root mux selects scan_clk and every root gate passes it,
# so all six branches run at 100 MHz and the dividers are bypassed.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# test_mode selects scan_clk at the root mux and opens every root gate.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the shift path of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# SCAN CHAINS
# The tester drives and samples the chains with 30% of the shift period
# on each side.
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The functional inputs reach no register while scan_en selects the shift
# path, and the outputs come from scan flops, so they are held to the same
# tester budget.
set functional_inputs [get_ports {smp_tdata* smp_tvalid rep_tdata* rep_tvalid rep_tlast cfg_tdata* cfg_tvalid cfg_tlast res_tready div_strobe}]
set functional_outputs [get_ports {smp_tready rep_tready cfg_tready res_tdata* res_tvalid res_tlast}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# RESETS (asynchronous)
# Each reset pin goes only to its domain's two-flop synchronizer, so the pin
# has no clock. The bound of one core period keeps the wire from the pin
# short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_div2_n rst_div4_n}]
# Hold is meaningless on an asynchronous input into a synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_div2_n rst_div4_n}]
