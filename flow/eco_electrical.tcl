set input_db $::env(ECO_CHECK_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl

set corner $::env(ECO_CORNER)
set slew_margin $::env(ECO_SLEW_MARGIN_PS)
set cap_margin $::env(ECO_CAP_MARGIN_PCT)
set report_file $::env(ECO_ELECTRICAL_REPORT)
extract_for_timing $platform/rcx_patterns.rules

# The functional constraints hold scan_en and test_mode constant, and the
# timer then gives their nets no slew, though both switch on the tester and
# the sign-off command judges their pins. Their case analysis is taken off
# here.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}

# WORST PINS
# The worst pins of each limit are listed, met or not, and every pin whose
# slew lies within the slew margin of its limit, or whose load lies within
# the capacitance margin, is a miss. The list must end on a pin outside the
# margin, so that no pin beyond it can be one.
set row_count 400
set misses {}
set rows {}
foreach check {max_slew max_capacitance} {
    with_output_to_variable text {report_check_types -$check -max_count $row_count -digits 4 -no_line_splits}
    set listed 0
    set last_clear 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "max *" $line] || [string match "Pin *" $line] || [string match "---*" $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack status]} {
            error "electrical: unread line in the $check report: $line"
        }
        incr listed
        if {$check eq "max_slew"} {
            set bound [expr {$limit - $slew_margin}]
        } else {
            set bound [expr {$limit * (1.0 - $cap_margin / 100.0)}]
        }
        set clear [expr {$value <= $bound}]
        set last_clear $clear
        lappend rows [list $check $pin $limit $bound $value $clear]
        if {!$clear} {
            set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            lappend misses [list $check $pin $net $limit $bound $value]
        }
    }
    if {$listed == 0} {
        error "electrical: the $check report lists no pin"
    }
    if {$listed == $row_count && !$last_clear} {
        error "electrical: all $row_count pins listed for $check lie within the margin; the list may miss more"
    }
}

set report [open $report_file w]
puts $report "corner $corner, slew margin $slew_margin ps, capacitance margin $cap_margin %"
puts $report [format "%-16s %-60s %9s %9s %9s  %s" check pin limit bound value result]
set shown [dict create max_slew 0 max_capacitance 0]
foreach row $rows {
    lassign $row check pin limit bound value clear
    if {!$clear || [dict get $shown $check] < 10} {
        puts $report [format "%-16s %-60s %9.4f %9.4f %9.4f  %s" $check $pin $limit $bound $value \
            [expr {$clear ? "clear" : "MISS"}]]
        dict incr shown $check
    }
}
foreach miss $misses {
    lassign $miss check pin net limit bound value
    puts $report "miss: $check at $pin on net $net, $value against $bound"
}
close $report

if {[llength $misses] > 0} {
    puts "electrical: [llength $misses] pins within the margin at $corner"
    foreach miss $misses {
        puts "electrical: [lindex $miss 0] at [lindex $miss 1] on net [lindex $miss 2]"
    }
    exit 1
}
puts "electrical: every pin clear of its limits by the margin at $corner"
