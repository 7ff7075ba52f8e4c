# ROUTED DATABASE AND REPORTS
# The database is written before extraction, which drops the router's
# patches. The stage that sources this sets route_dir and report_stage.
write_db $route_dir/$::env(DESIGN).odb
write_def $route_dir/$::env(DESIGN).def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $route_dir/$::env(DESIGN).v

extract_for_timing $platform/rcx_patterns.rules
write_timing_report $reports/${report_stage}_timing.rpt
write_class_report $reports/${report_stage}_classes.rpt "$report_title, extracted"
write_clock_report $reports/${report_stage}_clocks.rpt
report_design_area > $reports/${report_stage}_area.rpt
report_power -corner slow > $reports/${report_stage}_power_slow.rpt

# CELL COUNT
set counts [dict create logic 0 taps 0 fill 0 macros 0]
set areas [dict create logic 0.0 taps 0.0 fill 0.0 macros 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name]} {
        set kind taps
    } elseif {[regexp {^(DECAP|FILLER)} $name]} {
        set kind fill
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_report [open $reports/${report_stage}_cells.rpt w]
puts $cell_report [format "%-8s %8s %12s" kind count "area um2"]
foreach kind {logic taps macros fill} {
    puts $cell_report [format "%-8s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $cell_report [format "core area %.1f um2, utilization %.1f %% (logic, taps and macros)" $core_area \
    [expr {100.0 * ([dict get $areas logic] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
close $cell_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_electrical.rpt
