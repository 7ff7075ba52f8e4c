# LIMIT AND ACTIVITY
# The limit is judged only in the run of the specification's corner; the
# other corner's run reports its figures beside it.
set limit_pct [expr {[info exists ::env(IDLE_POWER_LIMIT_PCT)] ? $::env(IDLE_POWER_LIMIT_PCT) : 15.0}]
set judged [expr {[info exists ::env(POWER_JUDGED)] && $::env(POWER_JUDGED)}]
set corner $::env(POWER_CORNER)
set report_file $::env(POWER_REPORT)
set scope $::env(POWER_SCOPE)
set windows [list busy $::env(POWER_BUSY_VCD) idle $::env(POWER_IDLE_VCD)]
foreach {window vcd} $windows {
    if {![file readable $vcd] || [file size $vcd] == 0} {
        puts "FAIL idle power: activity file $vcd of the $window window is missing or empty"
        exit 1
    }
}

# LIBRARIES OF ONE CORNER
# Every standard-cell library must carry the corner's tag in its name, so
# one session never mixes corners. The macros' views are typical-only.
if {[llength $::env(POWER_LIB_FILES)] == 0} {
    puts "FAIL idle power: no standard-cell library given for $corner"
    exit 1
}
foreach liberty $::env(POWER_LIB_FILES) {
    if {![string match "*_${corner}_*" [file tail $liberty]]} {
        puts "FAIL idle power: $liberty is not a library of the $corner corner"
        exit 1
    }
}
define_corners $corner
foreach liberty [concat $::env(POWER_LIB_FILES) $::env(POWER_MACRO_LIB_FILES)] {
    read_liberty -corner $corner $liberty
}

# DESIGN
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# POWER OF EACH WINDOW
# Standard-cell power is the sum of the sequential, combinational and clock
# groups; the macros and pads are left out.
set groups {Sequential Combinational Clock Macro Pad Total}
set columns {internal switching leakage total}
foreach {window vcd} $windows {
    read_vcd -scope $scope $vcd
    with_output_to_variable annotation_text {report_activity_annotation}
    if {![regexp {vcd\s+(\d+)} $annotation_text -> annotated]
        || ![regexp {unannotated\s+(\d+)} $annotation_text -> unannotated]} {
        puts "FAIL idle power: no annotation summary after reading $vcd:\n$annotation_text"
        exit 1
    }
    set pins($window) [list $annotated [expr {$annotated + $unannotated}]]
    set share($window) [expr {double($annotated) / max(1, $annotated + $unannotated)}]

    with_output_to_variable power_text {report_power -digits 6}
    set found {}
    foreach line [split $power_text "\n"] {
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] != 6 || [lindex $fields 0] ni $groups} {
            continue
        }
        set values {}
        foreach column $columns value [lrange $fields 1 4] {
            if {![string is double -strict $value]} {
                puts "FAIL idle power: $column power of [lindex $fields 0] in the $window window not understood: $line"
                exit 1
            }
            dict set values $column [expr {1000.0 * $value}]
        }
        set parts [expr {[dict get $values internal] + [dict get $values switching] + [dict get $values leakage]}]
        if {abs($parts - [dict get $values total]) > 1e-4 * abs([dict get $values total]) + 1e-9} {
            puts "FAIL idle power: internal, switching and leakage do not add up to the total in the $window window: $line"
            exit 1
        }
        dict set found [lindex $fields 0] $values
    }
    if {[dict size $found] != [llength $groups]} {
        puts "FAIL idle power: report_power of the $window window not understood:\n$power_text"
        exit 1
    }
    foreach column $columns {
        dict set found Cells $column [expr {[dict get $found Sequential $column] \
            + [dict get $found Combinational $column] + [dict get $found Clock $column]}]
    }
    set power($window) $found
}

# REPORT
set out [open $report_file w]
puts $out "Standard-cell power at $corner, one corner's libraries in this session"
puts $out ""
puts $out [format "%-7s %-14s %12s %13s %11s %9s" window group "internal mW" "switching mW" "leakage mW" "total mW"]
foreach window {busy idle} {
    foreach {group label} {Sequential sequential Combinational combinational Clock clock Cells "cells" Macro macros} {
        set values [dict get $power($window) $group]
        puts $out [format "%-7s %-14s %12.4f %13.4f %11.4f %9.4f" $window $label [dict get $values internal] \
            [dict get $values switching] [dict get $values leakage] [dict get $values total]]
    }
}

puts $out ""
puts $out [format "%-7s %11s %11s %9s %10s %18s" window "dynamic mW" "leakage mW" "cells mW" "leakage %" "pins from activity"]
foreach window {busy idle} {
    set cells [dict get $power($window) Cells]
    set dynamic [expr {[dict get $cells internal] + [dict get $cells switching]}]
    puts $out [format "%-7s %11.4f %11.4f %9.4f %10.1f %18s" $window $dynamic [dict get $cells leakage] \
        [dict get $cells total] [expr {100.0 * [dict get $cells leakage] / max(1e-12, [dict get $cells total])}] \
        "[lindex $pins($window) 0] of [lindex $pins($window) 1]"]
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
set busy [dict get $power(busy) Cells total]
set idle [dict get $power(idle) Cells total]
if {$busy <= 0.0} {
    puts "FAIL idle power: no power in the busy window at $corner"
    exit 1
}
set ratio [expr {100.0 * $idle / $busy}]
if {$judged} {
    set line [format "idle %.4f mW against busy %.4f mW at %s: %.1f %% (at most %.0f %%)" $idle $busy $corner \
        $ratio $limit_pct]
} else {
    set line [format "idle %.4f mW against busy %.4f mW at %s: %.1f %% (reported, not judged)" $idle $busy \
        $corner $ratio]
}
puts $out ""
puts $out $line
close $out
if {$failures > 0 || ($judged && $ratio > $limit_pct)} {
    puts "FAIL idle power: $line"
    exit 1
}
puts "[expr {$judged ? "PASS" : "INFO"}] idle power: $line"
