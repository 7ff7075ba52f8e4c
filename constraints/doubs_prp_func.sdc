# Units: ps and fF (ASAP7 libraries)
source /opt/signoff/sdc.tcl

# PERIODS
# Every figure that follows the clock comes from the core period (ps). The
# 1.0 GHz block takes the default, and the 1.1 GHz grade sets CORE_PERIOD_PS
# to 909. Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
set core_high [expr {$core_period / 2.0}]
set core_setup_margin [expr {ceil(3.0 * $core_period / 10.0) / 10.0}]
set div2_setup_margin [expr {ceil(6.0 * $core_period / 10.0) / 10.0}]
set div4_setup_margin [expr {ceil(12.0 * $core_period / 10.0) / 10.0}]

# CLOCKS
create_clock -name clk_core -period $core_period -waveform "0 $core_high" [get_ports clk_core]

# The divided clocks are core pulses passed by the root gates, one in two
# and one in four. Each clock covers its free and its idle-gated branch.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins {u_clocks.u_gate_div2_free.u_icg/GCLK u_clocks.u_gate_div2_idle.u_icg/GCLK}]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins {u_clocks.u_gate_div4_free.u_icg/GCLK u_clocks.u_gate_div4_idle.u_icg/GCLK}]

set_clock_uncertainty -setup $core_setup_margin [get_clocks clk_core]
set_clock_uncertainty -setup $div2_setup_margin [get_clocks clk_div2]
set_clock_uncertainty -setup $div4_setup_margin [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_div2 clk_div4}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the root mux selects clk_core and the gates' test enables
# are off. Scan shift is timed in its own mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# DFE PORTS (clk_div2, west)
set dfe_inputs [get_ports {smp_tdata* smp_tvalid rep_tdata* rep_tvalid rep_tlast}]
set dfe_outputs [get_ports {smp_tready rep_tready}]
set outside [at_mean_arrival clk_div2]
set_input_delay {*}$outside -max 800 $dfe_inputs
set_input_delay {*}$outside -min 0 $dfe_inputs
set_output_delay {*}$outside -max 900 $dfe_outputs
set_output_delay {*}$outside -min 0 $dfe_outputs

# L1 STREAMS (clk_div4, north)
set stream_inputs [get_ports {cfg_tdata* cfg_tvalid cfg_tlast res_tready}]
set stream_outputs [get_ports {cfg_tready res_tdata* res_tvalid res_tlast}]
set outside [at_mean_arrival clk_div4]
set_input_delay {*}$outside -max 2000 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 1800 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# DIVIDER STROBE (clk_core, south)
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports div_strobe]
set_input_delay {*}$outside -min 0 [get_ports div_strobe]

# RESETS (asynchronous, south)
# Each reset pin goes only to its domain's two-flop synchronizer, so the pin
# has no clock. The bound of one core period keeps the wire from the pin
# short at every corner.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_div2_n rst_div4_n}]
# Hold is meaningless on an asynchronous input into a synchronizer.
set_false_path -hold -from [get_ports {rst_core_n rst_div2_n rst_div4_n}]

# SCAN PORTS (south)
# scan_en = 0 blocks the chains in this mode; the scan ports get a small
# budget against the core clock so that every port is constrained.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
