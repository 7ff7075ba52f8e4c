proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pin latency of each rising-edge register or macro of a clock, at one
# corner, midway between early and late arrival.
proc clock_pin_latencies {clock corner {kind registers}} {
    set block [ord::get_db_block]
    set found {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set is_macro [[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]
        if {($kind eq "macros") != $is_macro} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc latency_summary {latencies} {
    set values [dict values $latencies]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
        [tcl::mathfunc::max {*}$values]]
}

# INSERTION DELAY AND SKEW
# Skew within a domain is the spread of its registers' latencies. Across a
# crossing it is the latest launch against the earliest capture, over every
# register of both domains, so it bounds every path between them.
proc write_clock_report {file_name {sram_report {}}} {
    set clocks {clk_core clk_div2 clk_div4}
    set out [open $file_name w]
    foreach corner {slow fast} {
        puts $out "CORNER $corner"
        puts $out [format "%-9s %6s %9s %9s %9s %9s" clock sinks min mean max skew]
        foreach clock $clocks {
            set latencies($clock) [clock_pin_latencies $clock $corner]
            lassign [latency_summary $latencies($clock)] count low average high
            set earliest($clock) $low
            set latest($clock) $high
            puts $out [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock $count $low $average \
                $high [expr {$high - $low}]]
        }
        puts $out ""
        puts $out [format "%-20s %9s" crossing skew]
        foreach launch $clocks {
            foreach capture $clocks {
                if {$launch ne $capture} {
                    puts $out [format "%-20s %9.1f" "$launch > $capture" \
                        [expr {max($latest($launch) - $earliest($capture), $latest($capture) - $earliest($launch))}]]
                }
            }
        }
        puts $out ""
        puts $out [format "%-28s %-9s %9s %9s" macro clock latency lead]
        foreach clock $clocks {
            set register_mean [mean [dict values $latencies($clock)]]
            dict for {pin latency} [clock_pin_latencies $clock $corner macros] {
                puts $out [format "%-28s %-9s %9.1f %9.1f" $pin $clock $latency \
                    [expr {$register_mean - $latency}]]
            }
        }
        puts $out ""
    }
    if {[llength $sram_report] > 0} {
        puts $out [format "%-28s %-9s %-24s %9s" macro clock "tree net" target]
        foreach entry $sram_report {
            puts $out [format "%-28s %-9s %-24s %9.1f" {*}$entry]
        }
    }
    close $out
}

# SLACK BY CORNER
proc write_timing_report {file_name} {
    set out [open $file_name w]
    puts $out [format "%-6s %-6s %10s %12s %8s" corner check wns tns failing]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            with_output_to_variable text {
                report_checks -scenes $corner -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0 -format end
            }
            set worst 0.0
            set total 0.0
            set failing 0
            foreach line [split $text "\n"] {
                if {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
                    set worst [expr {min($worst, $slack)}]
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$failing == 0} {
                with_output_to_variable text {
                    report_checks -scenes $corner -path_delay $side -group_path_count 1 -format end
                }
                set worst 1e9
                foreach {match slack} [regexp -all -inline {([-0-9.]+) \(MET\)} $text] {
                    set worst [expr {min($worst, $slack)}]
                }
            }
            puts $out [format "%-6s %-6s %10.2f %12.2f %8d" $corner $check $worst $total $failing]
        }
    }
    close $out
    close [open $file_name.paths w]
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 3 -format full_clock >> $file_name.paths
        report_checks -scenes $corner -path_delay min -group_path_count 3 -format full_clock >> $file_name.paths
    }
}
