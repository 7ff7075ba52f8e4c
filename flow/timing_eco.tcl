set input_db $::env(DETAILED_ROUTE_DIR)/$::env(DESIGN).odb
set both_corners 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/class_report.tcl

set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M5-M7

# START
extract_for_timing $rules
write_timing_report $reports/timing_eco_start_timing.rpt
write_class_report $reports/timing_eco_start_classes.rpt "detailed route, before the timing ECO, extracted"

# REPAIR
# On this tool's extraction, setup at SS reads about 9 ps below the sign-off
# extraction and hold at FF within 2 ps, so the margins hold what sign-off
# checks with a few ps to spare. Each round routes its changes, extracts
# again and is undone if it loses. Fill comes out first to give the repair
# room, and goes back after it.
set setup_margin 5.0
set hold_margin 12.0
remove_fillers
repair_routed $setup_margin $hold_margin $rules $reports/timing_eco_drc.rpt

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
    DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results/6_timing_eco.odb

extract_for_timing $rules
write_timing_report $reports/timing_eco_timing.rpt
write_class_report $reports/timing_eco_classes.rpt "after the timing ECO, extracted"
report_power -corner slow > $reports/timing_eco_power_slow.rpt
