set top $::env(DESIGN)
set results $::env(SYNTH_DIR)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, so they set the units, then the macros' views.
read_liberty {*}$::env(LIB_FILES)
read_liberty {*}$::env(MACRO_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)

# Flops without a scan twin (DFFHQx4, DFFLQx4, DFFASRHQN) are barred, because
# every flop becomes an SDFH after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Constant and equal registers stay, so the netlist pairs register by
# register with the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set rtl_options {}
foreach parameter $::env(RTL_PARAMS) {
    lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(RTL_FILES)

# Units stay apart so the cells can be counted unit by unit. prp_clocks is
# flattened, so the constraints name its gates alike here and in the netlist.
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}
link_design $top

# The free core gate is always enabled and would otherwise become a wire.
set_dont_touch [get_cells $::env(FREE_CLOCK_GATE)]

# The constraints source the sign-off helpers from their own folder.
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# A late derate 5% above the layout's leaves room for what placement, the
# clock tree and wires take; the default build stops as soon as its own
# estimate meets the clock.
set_timing_derate -late 1.10

# The inner stages guide the equivalence check and leave the netlist as it is.
# A functional ECO's resynthesis may name SYNTH_LIKE, the operator choices of
# the synthesis whose cells its start's layout holds: the units that the
# patch leaves are then built as they were, so that the proof of the ECO's
# netlist against this one meets one structure of each multiplier.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend like_options -like $::env(SYNTH_LIKE)
}
synthesize -stages $results/1_synth_stages {*}$like_options
write_netlist -flat -paths $results/1_synth.v
# How the operators were built, for a later resynthesis's SYNTH_LIKE.
report_choices > $results/synth_choices.txt

# REPORTS
report_design_area > $reports/synth_area.rpt
report_cell_usage > $reports/synth_cells_by_module.rpt
report_wns > $reports/synth_timing.rpt
report_tns >> $reports/synth_timing.rpt
report_checks -path_count 20 >> $reports/synth_timing.rpt
report_results > $reports/synth_results.rpt

# cell count and area by unit, from the module report
set counts {}
set module ""
set report [open $reports/synth_cells_by_module.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        continue
    }
    if {$module ne "" && [regexp {^\s+(\d+)\s+([\d.]+) cells$} $line -> cells area]} {
        dict set counts $module [list $cells $area]
    }
}
close $report
set summary [open $reports/synth_cells_by_unit.rpt w]
puts $summary [format "%-36s %8s %10s" module cells area_um2]
dict for {module figures} $counts {
    puts $summary [format "%-36s %8d %10.1f" $module {*}$figures]
}
close $summary
