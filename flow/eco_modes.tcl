# SESSION
# One mode and one corner a session, as sign-off times them. The make
# target sets the corner's libraries and the mode's constraints.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set input_db $::env(ECO_TIMING_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/eco_steps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_margin $::env(ECO_HOLD_MARGIN)
set repair [expr {$::env(ECO_REPAIR_HOLD) == 1}]
set report_file $::env(ECO_TIMING_REPORT)
extract_for_timing $platform/rcx_patterns.rules

# THE CHANGE
# The ECO's own cells: the gates and buffers named with its prefix and the
# new registers of its edit file. The start has none of them.
source $::env(ECO_EDITS)
set change_names [dict create]
foreach inst [$block getInsts] {
    if {[string match "$::env(ECO_PREFIX)_*" [$inst getName]]} {
        dict set change_names [$inst getName] 1
    }
}
foreach register $eco_new_registers {
    set name [string map {[ \\[ ] \\]} [lindex $register 0]]
    if {[$block findInst $name] ne "NULL"} {
        dict set change_names $name 1
    }
}

# Endpoints of the change: the inputs of its cells, and the pins that its
# cells drive.
proc change_endpoints {change_names} {
    set block [ord::get_db_block]
    set pins [dict create]
    foreach name [dict keys $change_names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                dict set pins "$name/[[$iterm getMTerm] getName]" 1
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        dict set pins "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
                    }
                }
            }
        }
    }
    return [dict keys $pins]
}

# With ECO_HOLD_LEAF_PEERS set, the data pins of the start's registers on a
# leaf net that a new register joined count as the change's for the hold
# repair: the new sinks load the leaf and delay its edge, which shortens the
# hold of every path into those registers.
proc leaf_peer_endpoints {change_names} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach name [dict keys $change_names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        dict set leaves [[[$inst findITerm CLK] getNet] getName] 1
    }
    set pins {}
    foreach leaf [dict keys $leaves] {
        foreach iterm [[$block findNet $leaf] getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $change_names [$inst getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            foreach pin {D SI} {
                set data [$inst findITerm $pin]
                if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                    lappend pins "[$inst getName]/$pin"
                }
            }
        }
    }
    return $pins
}

proc worst_slack {pins side} {
    set worst ""
    set worst_pin ""
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco timing: no pin $name"
        }
        set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $name
        }
    }
    return [list $worst $worst_pin]
}

proc design_worst {side} {
    with_output_to_variable text {report_worst_slack -$side -digits 2}
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
        error "eco timing: unparsed worst slack '$text'"
    }
    return $slack
}

# HOLD REPAIR ON THE CHANGE
# Only endpoints of the change that miss the margin get a buffer, one at a
# time before the endpoint pin, so no path of the start is touched. The
# shift mode at the fast corner is where a new scan hop can miss, since
# every branch then runs from scan_clk through the root mux.
set added {}
if {$repair} {
    global_route -start_incremental
    set touched [dict create]
    set peer_pins {}
    if {[info exists ::env(ECO_HOLD_LEAF_PEERS)] && $::env(ECO_HOLD_LEAF_PEERS) eq "1"} {
        set peer_pins [leaf_peer_endpoints $change_names]
        puts "eco timing: [llength $peer_pins] data pins of the start's registers on the new sinks' leaves"
    }
    for {set round 1} {$round <= 4} {incr round} {
        set missing {}
        foreach name [concat [change_endpoints $change_names] $peer_pins] {
            set slack [lindex [worst_slack [list $name] min] 0]
            if {$slack ne "" && $slack < $hold_margin} {
                lappend missing [list $name $slack]
            }
        }
        if {[llength $missing] == 0} {
            break
        }
        foreach miss $missing {
            lassign $miss name slack
            set pin [get_pins $name]
            set sink_inst [$block findInst [file dirname $name]]
            set index [expr {[llength $added] + 1}]
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
                -buffer_name "$::env(ECO_PREFIX)_hold_$index" -net_name "$::env(ECO_PREFIX)_hold_net_$index"]
            set inst [$block findInst [get_full_name $buffer]]
            lassign [$sink_inst getLocation] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend added $inst
            dict set change_names [$inst getName] 1
            puts "eco timing: $name held [format %.2f $slack] ps in $mode at $corner, buffered by [$inst getName]"
        }
        estimate_parasitics -global_routing
    }
    if {[llength $added] > 0} {
        legalize_new $added
        foreach inst $added {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental
    if {[llength $added] > 0} {
        detailed_route -output_drc $reports/eco_hold_drc.rpt -verbose 1
        filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
            DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
        global_connect
        check_placement -verbose
        set route_dir $::env(ROUTE_DIR)
        write_db $route_dir/$::env(DESIGN).odb
        write_def $route_dir/$::env(DESIGN).def
        write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $route_dir/$::env(DESIGN).v
        extract_for_timing $platform/rcx_patterns.rules
    }
    puts "eco timing: [llength $added] hold buffers added in $mode at $corner"
}

# REPORT
set endpoints [change_endpoints $change_names]
if {[llength $endpoints] == 0 && [dict size $change_names] > 0} {
    error "eco timing: the change's cells have no endpoints"
}
lassign [worst_slack $endpoints max] change_setup change_setup_pin
lassign [worst_slack $endpoints min] change_hold change_hold_pin
set out [open $report_file w]
puts $out [format "%-6s %-5s %10s %10s %12s %12s %s" mode corner setup hold change_setup change_hold "worst change hold endpoint"]
puts $out [format "%-6s %-5s %10s %10s %12s %12s %s" $mode $corner [design_worst max] [design_worst min] \
    [expr {$change_setup eq "" ? "-" : [format %.2f $change_setup]}] \
    [expr {$change_hold eq "" ? "-" : [format %.2f $change_hold]}] $change_hold_pin]
puts $out "change cells [dict size $change_names], endpoints [llength $endpoints], hold buffers added [llength $added]"
close $out
puts "eco timing: wrote $report_file"
