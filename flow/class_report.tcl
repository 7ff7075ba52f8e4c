# CLASS REPORT
# Setup slack at the slow corner of the classes that the timing of release
# 1.2 at the grade's period found, of the crossings into the core and of
# every path, as the session stands.
proc class_pins {patterns} {
    return [get_pins -quiet [lmap pattern $patterns {string cat $pattern /D}]]
}

proc class_rows {} {
    set rows [list \
        "derotator multiplier" [list -to [class_pins {u_derotator.ic_* u_derotator.is_* u_derotator.qc_* \
            u_derotator.qs_* u_derotator.dr_i* u_derotator.dr_q*}]] \
        "Farrow multiply-add" [list -to [class_pins u_resampler.farrow*]] \
        "position accumulator" [list -to [class_pins u_resampler.position*]] \
        "phase accumulator" [list -to [class_pins u_derotator.phase*]] \
        "frequency accumulator" [list -to [class_pins {u_derotator.freq* u_derotator.frate*}]] \
        "first step" [list -to [class_pins {u_derotator.first_phase* u_derotator.first_freq*}]] \
        "correlator lanes" [list -to [class_pins u_correlator.g_lane*]]]
    foreach launch {clk_div2 clk_div4} {
        lappend rows "$launch into the core" \
            [list -from [all_registers -clock $launch -clock_pins] -to [get_clocks clk_core]]
    }
    lappend rows "all paths" {}
    return $rows
}

proc write_class_report {file_name title} {
    set corner_option {}
    if {[llength [sta::corners]] > 1} {
        set corner_option [list -corner slow]
    }
    set report [open $file_name w]
    puts $report $title
    puts $report [format "%-28s %10s %12s %8s %9s" class wns_ps tns_ps failing endpoints]
    foreach {label selection} [class_rows] {
        set worst {}
        foreach path_end [find_timing_paths {*}$selection {*}$corner_option -path_delay max \
                -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
                dict set worst $endpoint $slack
            }
        }
        if {[dict size $worst] == 0} {
            error "class report: no path for the class $label"
        }
        set wns ""
        set tns 0.0
        set failing 0
        dict for {endpoint slack} $worst {
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        puts $report [format "%-28s %10.1f %12.1f %8d %9d" $label $wns $tns $failing [dict size $worst]]
    }
    close $report
}

# The setup uncertainty of each clock, 3% of its period rounded up to 0.1 ps
# as in the constraints, plus a cost for the clock tree that is not built
# yet.
proc set_setup_uncertainty_with_cost {cost} {
    foreach clock [all_clocks] {
        set period [get_property $clock period]
        set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0 + $cost}] $clock
    }
}
