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
source $::env(LAYOUT_STEPS)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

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

# IDLE LEAKAGE BY UNIT
# Leakage depends on the state of each cell, so this follows the idle
# window, whose activity was read last. Cells without a Liberty view (taps,
# fill, decaps) carry no power in the kit's libraries.
set instance_sum 0.0
foreach instance [get_cells *] {
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || $cell eq "" || [get_property $cell is_memory]} {
        continue
    }
    set name [get_full_name $instance]
    if {![regexp {^(u_[^./]+)[./]} $name -> group] && ![regexp {^([A-Za-z]+)} $name -> group]} {
        set group top
    }
    if {![info exists group_cells($group)]} {
        set group_cells($group) 0
        set group_leakage($group) 0.0
        set group_slvt($group) 0.0
    }
    set leakage [expr {1000.0 * [lindex [sta::instance_power $instance [sta::cmd_corner]] 2]}]
    set instance_sum [expr {$instance_sum + $leakage}]
    incr group_cells($group)
    set group_leakage($group) [expr {$group_leakage($group) + $leakage}]
    if {[string match *_ASAP7_75t_SL [get_property $instance ref_name]]} {
        set group_slvt($group) [expr {$group_slvt($group) + $leakage}]
    }
}
set group_sum [dict get $power(idle) Cells leakage]
if {$group_sum <= 0.0 || abs($instance_sum - $group_sum) > 1e-3 * $group_sum} {
    puts [format "FAIL idle power: leakage of the cells one by one (%.6f mW) differs from the report's %.6f mW" \
        $instance_sum $group_sum]
    exit 1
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

# Groups under 1 % of the leakage are summed in one line.
puts $out ""
puts $out "Idle leakage by unit (u_* by unit, other cells by name prefix)"
puts $out [format "%-16s %7s %11s %8s %8s" group cells "leakage uW" "share %" "SLVT %"]
set rest_groups {}
set rest_cells 0
set rest_leakage 0.0
set rest_slvt 0.0
foreach {group leakage} [lsort -real -decreasing -stride 2 -index 1 [array get group_leakage]] {
    if {$leakage < 0.01 * $group_sum} {
        lappend rest_groups $group
        incr rest_cells $group_cells($group)
        set rest_leakage [expr {$rest_leakage + $leakage}]
        set rest_slvt [expr {$rest_slvt + $group_slvt($group)}]
        continue
    }
    puts $out [format "%-16s %7d %11.1f %8.1f %8.1f" $group $group_cells($group) [expr {1000.0 * $leakage}] \
        [expr {100.0 * $leakage / $group_sum}] [expr {100.0 * $group_slvt($group) / max(1e-12, $leakage)}]]
}
if {[llength $rest_groups] > 0} {
    puts $out [format "%-16s %7d %11.1f %8.1f %8.1f" "others" $rest_cells [expr {1000.0 * $rest_leakage}] \
        [expr {100.0 * $rest_leakage / $group_sum}] [expr {100.0 * $rest_slvt / max(1e-12, $rest_leakage)}]]
}
set all_cells 0
set all_slvt 0.0
foreach group [array names group_cells] {
    incr all_cells $group_cells($group)
    set all_slvt [expr {$all_slvt + $group_slvt($group)}]
}
puts $out [format "%-16s %7d %11.1f %8.1f %8.1f" "all cells" $all_cells [expr {1000.0 * $instance_sum}] 100.0 \
    [expr {100.0 * $all_slvt / $instance_sum}]]
if {[llength $rest_groups] > 0} {
    puts $out "others: [join [lsort $rest_groups] {, }]"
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
