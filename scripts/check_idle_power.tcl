# LIMIT
set limit_pct [expr {[info exists ::env(IDLE_POWER_LIMIT_PCT)] ? $::env(IDLE_POWER_LIMIT_PCT) : 15.0}]
set report_file $::env(POWER_REPORT)
set scope $::env(POWER_SCOPE)
set windows [list busy $::env(POWER_BUSY_VCD) idle $::env(POWER_IDLE_VCD)]
foreach {window vcd} $windows {
    if {![file readable $vcd] || [file size $vcd] == 0} {
        puts "FAIL idle power: activity file $vcd of the $window window is missing or empty"
        exit 1
    }
}

# DESIGN AT THE TYPICAL CORNER
foreach liberty $::env(POWER_LIB_FILES) {
    read_liberty $liberty
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# POWER OF EACH WINDOW
# Standard-cell power is the sum of the sequential, combinational and clock
# groups; the macros and pads are left out.
set groups {Sequential Combinational Clock Macro Pad Total}
set out [open $report_file w]
puts $out [format "%-7s %13s %16s %10s %10s %10s %18s" window "sequential mW" "combinational mW" "clock mW" "cells mW" "macros mW" "pins from activity"]
foreach {window vcd} $windows {
    read_vcd -scope $scope $vcd
    with_output_to_variable annotation_text {report_activity_annotation}
    if {![regexp {vcd\s+(\d+)} $annotation_text -> annotated]
        || ![regexp {unannotated\s+(\d+)} $annotation_text -> unannotated]} {
        puts "FAIL idle power: no annotation summary after reading $vcd:\n$annotation_text"
        exit 1
    }
    with_output_to_variable power_text {report_power -digits 6}
    set found {}
    foreach line [split $power_text "\n"] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] == 6 && [lindex $fields 0] in $groups} {
            dict set found [lindex $fields 0] [expr {1000.0 * [lindex $fields 4]}]
        }
    }
    if {[dict size $found] != [llength $groups]} {
        puts "FAIL idle power: report_power of the $window window not understood:\n$power_text"
        exit 1
    }
    set cells [expr {[dict get $found Sequential] + [dict get $found Combinational] + [dict get $found Clock]}]
    set power($window) $cells
    set share($window) [expr {double($annotated) / max(1, $annotated + $unannotated)}]
    puts $out [format "%-7s %13.4f %16.4f %10.4f %10.4f %10.4f %18s" $window [dict get $found Sequential] \
        [dict get $found Combinational] [dict get $found Clock] $cells [dict get $found Macro] \
        "$annotated of [expr {$annotated + $unannotated}]"]
}

# VERDICT
# A window that leaves pins at a default activity measured only part of the
# design.
set failures 0
foreach window {busy idle} {
    if {$share($window) < 0.99} {
        puts [format "FAIL idle power: the %s window gives the activity of only %.1f %% of the pins" $window \
            [expr {100.0 * $share($window)}]]
        incr failures
    }
}
if {$power(busy) <= 0.0} {
    puts "FAIL idle power: no power in the busy window"
    exit 1
}
set ratio [expr {100.0 * $power(idle) / $power(busy)}]
set line [format "idle %.4f mW against busy %.4f mW: %.1f %% (at most %.0f %%)" $power(idle) $power(busy) $ratio $limit_pct]
puts $out ""
puts $out $line
close $out
if {$ratio > $limit_pct || $failures > 0} {
    puts "FAIL idle power: $line"
    exit 1
}
puts "PASS idle power: $line"
