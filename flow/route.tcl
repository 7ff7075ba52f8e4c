set input_db $::env(RESULTS_DIR)/4_cts.odb
set both_corners 1
# The port budgets follow the tree, so the constraints are read with it built.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/class_report.tcl

# With the closure stages after it, detailed routing writes to a folder of
# its own.
set route_dir [expr {[info exists ::env(DETAILED_ROUTE_DIR)] ? $::env(DETAILED_ROUTE_DIR) : $::env(ROUTE_DIR)}]
set block [ord::get_db_block]

# LAYERS
# Signals on M2 to M7. The clock trunks take M5 to M7, where the tree was
# estimated, and the nets at the registers take the signal layers.
set_routing_layers -signal M2-M7 -clock M5-M7

# GLOBAL ROUTE
# global_route stops with an error where overflow remains, so a route that
# gets past it has none.
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_report $reports/global_route_timing.rpt

# Repair against the routed wires, then route the changed nets again.
set hold_margin 15
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
write_timing_report $reports/global_route_repaired_timing.rpt
write_class_report $reports/global_route_classes.rpt "global route, after repair"
write_clock_report $reports/global_route_clocks.rpt
write_db $results/5_1_global_route.odb

# Detailed routing starts only with timing nearly met at both corners.
set setup_floor [expr {[info exists ::env(ROUTE_SETUP_FLOOR)] ? $::env(ROUTE_SETUP_FLOOR) : -20.0}]
set hold_floor -5.0
with_output_to_variable setup_text {report_worst_slack -max}
with_output_to_variable hold_text {report_worst_slack -min}
regexp {([-0-9.]+)\s*$} [string trim $setup_text] -> worst_setup
regexp {([-0-9.]+)\s*$} [string trim $hold_text] -> worst_hold
if {$worst_setup < $setup_floor || $worst_hold < $hold_floor} {
    error "route: worst setup $worst_setup ps, hold $worst_hold ps at global route; not routed in detail"
}

# ANTENNAS
# The kit's LEFs carry no antenna rules and no diode cell, so the check finds
# nothing here and there is nothing for repair_antennas to insert. The
# detailed router still cures any violation with bridges at its end.
set antennas [check_antennas -report_file $reports/antenna_global_route.rpt]
puts "antenna violations after global route: $antennas"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations after detailed route: $antennas"

# FILL
# Each threshold's implant needs its own filler and decap cells.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
    DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

set report_stage route
set report_title "detailed route"
source $::env(FLOW_DIR)/route_reports.tcl
