# CORNER
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_TREE_REPORT)
define_corners $corner
foreach liberty $::env(CLOCK_LIB_FILES) {
    read_liberty -corner $corner $liberty
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_STEPS)
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(FLOW_DIR)/clock_report.tcl

# LATENCY OF EVERY SINK
# Registers and macros both count as sinks of their domain, so the SRAM
# clock pins, which are clocked early on purpose, widen the skew figure.
set clocks {clk_core clk_div2 clk_div4}
set out [open $report_file w]
puts $out "CORNER $corner"
foreach clock $clocks {
    set registers [clock_pin_latencies $clock $corner registers]
    set macros [clock_pin_latencies $clock $corner macros]
    set sinks($clock) [dict merge $registers $macros]
    if {[dict size $registers] == 0} {
        puts "clock tree: no register of $clock has a propagated arrival at $corner"
        exit 1
    }
    foreach {kind found} [list registers $registers all $sinks($clock)] {
        lassign [latency_summary $found] count low average high
        puts $out [format "DOMAIN %-9s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind $count $low $average \
            $high [expr {$high - $low}]]
    }
    set earliest($clock) [tcl::mathfunc::min {*}[dict values $sinks($clock)]]
    set latest($clock) [tcl::mathfunc::max {*}[dict values $sinks($clock)]]
}

# REGISTERS OF AN ECO
# The registers that an ECO added, read from its register report, are listed
# with their clock latency and the hold slack at their data and scan inputs.
if {[info exists ::env(ECO_REGISTER_REPORT)] && [file exists $::env(ECO_REGISTER_REPORT)]} {
    set listing [open $::env(ECO_REGISTER_REPORT)]
    set sink_report [open $::env(ECO_SINK_REPORT) w]
    puts $sink_report "CORNER $corner"
    set listed 0
    while {[gets $listing line] >= 0} {
        if {![regexp {^  (\S+)  clknet} $line -> register]} {
            continue
        }
        set pin "[string map {\\ {}} $register]/CLK"
        set found 0
        foreach clock $clocks {
            if {[dict exists $sinks($clock) $pin]} {
                set instance [file dirname $pin]
                set data_slack [get_property [get_pins $instance/D] slack_min]
                set scan_slack [get_property [get_pins $instance/SI] slack_min]
                puts $sink_report [format "SINK %-9s %8.1f  hold D %7.1f  SI %7.1f  %s" $clock \
                    [dict get $sinks($clock) $pin] $data_slack $scan_slack $pin]

                # The other sinks of the same leaf net, against the new one
                set leaf [get_nets -of_objects [get_pins $pin]]
                set peers {}
                foreach peer [get_pins -of_objects $leaf] {
                    set peer_name [get_full_name $peer]
                    if {$peer_name ne $pin && [dict exists $sinks($clock) $peer_name]} {
                        lappend peers [dict get $sinks($clock) $peer_name]
                    }
                }
                if {[llength $peers] == 0} {
                    puts "clock tree: ECO register $register has no other sink on its leaf net at $corner"
                    exit 1
                }
                set low [tcl::mathfunc::min {*}$peers]
                set high [tcl::mathfunc::max {*}$peers]
                puts $sink_report [format "LEAF %-9s %-24s %3d other sinks %8.1f to %8.1f, new sink %+6.1f from the nearest" \
                    $clock [get_full_name $leaf] [llength $peers] $low $high \
                    [expr {[dict get $sinks($clock) $pin] < $low ? [dict get $sinks($clock) $pin] - $low : \
                        ([dict get $sinks($clock) $pin] > $high ? [dict get $sinks($clock) $pin] - $high : 0.0)}]]
                set found 1
            }
        }
        if {!$found} {
            puts "clock tree: ECO register $register has no propagated clock at $corner"
            exit 1
        }
        incr listed
    }
    close $listing
    close $sink_report
    puts "clock tree: $listed ECO registers listed at $corner"
}

# A sink whose clock net has no wire was not routed, so its latency would
# come without the tree's parasitics.
set block [ord::get_db_block]
set unrouted {}
foreach clock $clocks {
    foreach pin [dict keys $sinks($clock)] {
        set inst [$block findInst [file dirname $pin]]
        set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [file tail $pin]] getNet]}]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend unrouted $pin
        }
    }
}
if {[llength $unrouted] > 0} {
    puts "clock tree: [llength $unrouted] sinks on unrouted clock nets at $corner, first [lindex $unrouted 0]"
    exit 1
}

# Clock pins by domain, and latency by instance, since a path starts at the
# launching register's output.
foreach clock $clocks {
    set sink_pins($clock) {}
    set instance_latency($clock) {}
    dict for {pin latency} $sinks($clock) {
        dict set instance_latency($clock) [file dirname $pin] $latency
    }
}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    foreach clock $clocks {
        if {[dict exists $sinks($clock) $name]} {
            lappend sink_pins($clock) $pin
        }
    }
}

# CROSSINGS
# For each direction, the bound is the widest latency difference between any
# sink of one domain and any of the other. The path figures are the capture
# minus the launch latency on the worst setup path from a sink of the launch
# domain to each endpoint. Paths to or from ports are left out, since they
# cross no boundary inside the block.
proc path_line {path_end} {
    return [format "%.1f %s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        set bound [expr {max($latest($launch) - $earliest($capture), $latest($capture) - $earliest($launch))}]
        set differences {}
        set worst_setup {}
        foreach path_end [find_timing_paths -from $sink_pins($launch) -to [get_clocks $capture] \
                -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
            if {[[get_property $path_end endpoint] is_top_level_port]} {
                continue
            }
            set start [get_full_name [[get_property $path_end startpoint] instance]]
            set end [get_full_name [get_property $path_end endpoint_clock_pin]]
            if {[dict exists $instance_latency($launch) $start] && [dict exists $sinks($capture) $end]} {
                lappend differences [expr {[dict get $sinks($capture) $end] - [dict get $instance_latency($launch) $start]}]
                if {$worst_setup eq ""} {
                    set worst_setup [path_line $path_end]
                }
            }
        }
        set worst_hold {}
        foreach path_end [find_timing_paths -from $sink_pins($launch) -to [get_clocks $capture] \
                -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
            if {[[get_property $path_end endpoint] is_top_level_port]} {
                continue
            }
            set end [get_full_name [get_property $path_end endpoint_clock_pin]]
            if {[dict exists $sinks($capture) $end]} {
                set worst_hold [path_line $path_end]
                break
            }
        }

        # A direction without a timed path says so in place of its figures.
        if {[llength $differences] > 0} {
            puts $out [format "CROSSING %-9s %-9s %8.1f %6d %8.1f %8.1f" $launch $capture $bound \
                [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
        } else {
            puts $out [format "CROSSING %-9s %-9s %8.1f %6d %8s %8s" $launch $capture $bound 0 none none]
        }
        foreach {check path} [list setup $worst_setup hold $worst_hold] {
            if {$path eq ""} {
                set path none
            }
            puts $out "WORST $launch $capture $check $path"
        }
    }
}
puts $out "END"
close $out
