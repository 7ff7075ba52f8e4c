set input_db $::env(ECO_START_DB)
set both_corners 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set route_dir $::env(ROUTE_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M5-M7

# START
# Timing of the start as routed, with its own extracted parasitics.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_report $reports/eco_start_timing.rpt

set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# EDITS
# The edit file names every object; each is found by name here, and a name
# that matches nothing stops the stage.
source $::env(ECO_EDITS)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

global_route -start_incremental

set touched_nets [dict create]
foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set touched_nets $name 1
}

# Connections that move to the new logic.
foreach edit $eco_reconnect {
    lassign $edit inst_name pin old_net new_net
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_net} {
        error "eco: $inst_name/$pin is on [[$iterm getNet] getName], not on $old_net"
    }
    $iterm disconnect
    $iterm connect [find_net $new_net]
    dict set touched_nets $old_net 1
    dict set touched_nets $new_net 1
}

# Gates of the start that now drive nothing.
foreach name $eco_removed_cells {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# New gates, each first put at the mean place of the cells that it connects
# to, then legalized with every start cell locked.
set new_insts {}
foreach cell $eco_new_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        if {[regexp {^1'b([01])$} $net_name]} {
            error "eco: constant $net_name on $name/$pin; ties are not patched"
        }
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    lappend new_insts $inst
}

# Nets left with no pin at all go.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

proc mean_place {inst new_names} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[dict exists $new_names [$other_inst getName]]} {
                continue
            }
            lassign [$other_inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
# Gates fed only by other new gates take the place of those, so the places
# are found in a few rounds.
set unplaced $new_insts
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
    set left {}
    foreach inst $unplaced {
        set place [mean_place $inst $new_names]
        if {$place eq {}} {
            lappend left $inst
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        dict unset new_names [$inst getName]
    }
    set unplaced $left
}
if {[llength $unplaced] > 0} {
    error "eco: [llength $unplaced] new cells have no placed neighbour"
}

# Fill under and beside each new gate gives way: the fill cells within two
# rows and 3 um of its first place are removed and put back after routing.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {3 * $dbu}]
set removed_fill {}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set x_low [expr {$x - $margin}]
    set x_high [expr {$x + $width + $margin}]
    set y_low [expr {$y - 2 * $row_height}]
    set y_high [expr {$y + 3 * $row_height}]
    foreach other [$block getInsts] {
        set master_name [[$other getMaster] getName]
        if {![regexp {^(FILLER|DECAP)} $master_name]} {
            continue
        }
        lassign [$other getLocation] ox oy
        if {$ox >= $x_low && $ox < $x_high && $oy >= $y_low && $oy < $y_high} {
            lappend removed_fill [$other getName]
            odb::dbInst_destroy $other
        }
    }
}
puts "eco: [llength $new_insts] cells added, [llength $eco_removed_cells] removed,\
    [llength $removed_fill] fill cells taken out"

foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        $inst setPlacementStatus LOCKED
    }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose

# Every new gate's nets, and every net that lost or gained a pin, are routed
# again. No other wire is taken away.
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"

# TIMING REPAIR
# Repair runs only where a path misses its target after the change: the
# start met both corners, so any miss is the change's.
estimate_parasitics -global_routing
write_timing_report $reports/eco_edit_timing.rpt
with_output_to_variable setup_text {report_worst_slack -max}
with_output_to_variable hold_text {report_worst_slack -min}
regexp {([-0-9.]+)\s*$} [string trim $setup_text] -> worst_setup
regexp {([-0-9.]+)\s*$} [string trim $hold_text] -> worst_hold
puts "eco: worst setup $worst_setup ps, hold $worst_hold ps after the edits"
if {$worst_setup < 0} {
    repair_timing -setup
}
if {$worst_hold < 0} {
    repair_timing -hold -hold_margin 0
}
if {$worst_setup < 0 || $worst_hold < 0} {
    detailed_placement
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing
write_timing_report $reports/eco_global_route_timing.rpt

# DETAILED ROUTE AND FILL
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
puts "antenna violations after detailed route: $antennas"

filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
    DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# DATABASE AND REPORTS
write_db $route_dir/$::env(DESIGN).odb
write_def $route_dir/$::env(DESIGN).def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $route_dir/$::env(DESIGN).v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_report $reports/route_timing.rpt
write_clock_report $reports/route_clocks.rpt
report_design_area > $reports/route_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
