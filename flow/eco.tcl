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
extract_for_timing $platform/rcx_patterns.rules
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
# With ECO_NEW_CELL_VT set, every new gate takes that threshold flavour
# (the suffix of the kit's cell names). Synthesis picks thresholds for a
# layout of its own, and the timing repair below raises them again where a
# path through the change fails. A gate whose cell in that flavour is on the
# don't-use list keeps the flavour that synthesis gave it, since the grade
# bars cells that lack timing arcs at the fast corner.
proc dont_use {master_name} {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}
set new_cell_vt [expr {[info exists ::env(ECO_NEW_CELL_VT)] ? $::env(ECO_NEW_CELL_VT) : ""}]
set vt_changes {}
set new_insts {}
foreach cell $eco_new_cells {
    lassign $cell name master_name connections
    if {$new_cell_vt ne "" && [regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master_name -> base vt] && $vt ne $new_cell_vt
        && ![dont_use $base$new_cell_vt]} {
        lappend vt_changes [list $name $master_name $base$new_cell_vt]
        set master_name $base$new_cell_vt
    }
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

# New registers keep their names from synthesis. Their clock and scan pins
# are connected once they are placed.
set new_registers {}
foreach register $eco_new_registers {
    lassign $register name master_name connections peers
    # The database keeps a bracket of an escaped name with a backslash, as
    # the flow's own registers have it; without it a reader of the DEF takes
    # the bracket for a bus index.
    set name [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $name] ne "NULL"} {
        error "eco: register $name exists already"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [find_net $net_name]
    }
    foreach peer $peers {
        find_inst $peer
    }
    lappend new_insts $inst
    lappend new_registers [list $inst $peers]
}

# PORT BUFFERS
# A port net named in ECO_PORT_BUFFERS (port and cell) gets one buffer at
# the port, which then drives every load of the net. The new wires of a
# change can run beside a long port net and raise its slew by coupling alone.
set port_buffers {}
set port_buffer_list [expr {[info exists ::env(ECO_PORT_BUFFERS)] ? $::env(ECO_PORT_BUFFERS) : ""}]
foreach {port master_name} $port_buffer_list {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set port_net [$bterm getNet]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set name "$::env(ECO_PREFIX)_${port}_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $load_net
        }
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $load_net
    # At the pin, just inside the core; legalization finds the site.
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set touched_nets [$port_net getName] 1
    dict set touched_nets [$load_net getName] 1
    lappend port_buffers $buffer
    puts "eco: port $port buffered by $name ($master_name)"
}

# NET BUFFERS
# An existing net named in ECO_NET_BUFFERS (net and cell) gets one buffer at
# its driver, which then drives every load of the net. The post-route
# electrical check names such nets when the new wires' coupling takes them
# too near their slew or capacitance limit.
set net_buffer_list [expr {[info exists ::env(ECO_NET_BUFFERS)] ? $::env(ECO_NET_BUFFERS) : ""}]
set net_buffer_count 0
foreach {net_name master_name} $net_buffer_list {
    set net [find_net $net_name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "eco: net $net_name has no driving cell"
    }
    incr net_buffer_count
    set name "$::env(ECO_PREFIX)_net_buffer_$net_buffer_count"
    set buffer [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $load_net
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    dict set touched_nets $net_name 1
    dict set touched_nets [$load_net getName] 1
    lappend port_buffers $buffer
    puts "eco: net $net_name buffered at its driver [[$driver getInst] getName] by $name ($master_name)"
}

# Nets left with no pin at all go.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

# With ECO_PLACE_FANOUT_LIMIT set, nets with more pins than that are left
# out of a gate's mean place where the gate has smaller nets. A register
# bank's write enable otherwise pulls every one of its new input gates to the
# bank's middle, and they pile up there.
proc mean_place {inst new_names} {
    set limit 0
    if {[info exists ::env(ECO_PLACE_FANOUT_LIMIT)] && $::env(ECO_PLACE_FANOUT_LIMIT) ne ""} {
        set limit $::env(ECO_PLACE_FANOUT_LIMIT)
    }
    set nets {}
    set large {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$limit > 0 && [llength [$net getITerms]] > $limit} {
            lappend large $net
        } else {
            lappend nets $net
        }
    }
    set xs {}
    set ys {}
    foreach net $nets {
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
        foreach net $large {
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

source $::env(FLOW_DIR)/eco_steps.tcl
set removed_fill {}

legalize_new [concat $new_insts $port_buffers]
set new_insts [concat $new_insts $port_buffers]
puts "eco: [llength $new_insts] cells added, [llength $eco_removed_cells] removed,\
    [llength $removed_fill] fill cells taken out"

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register joins the leaf net of its nearest clock peer, a start
# register on the same clock branch, so no tree cell is added or moved.
proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] ox oy
    return [expr {abs($x - $ox) + abs($y - $oy)}]
}

# With ECO_LEAF_SINKS=spread, a register takes the nearest peer on a leaf
# that holds fewer sinks than the largest leaf of the peers' tree had in the
# start, and only when every such leaf is full the leaf with the fewest new
# sinks. The nearest peer alone put up to 84 new sinks on one leaf of 29 and
# took the div4 tree's skew past 80 ps.
set spread [expr {[info exists ::env(ECO_LEAF_SINKS)] && $::env(ECO_LEAF_SINKS) eq "spread"}]
# ECO_LEAF_SINK_RADIUS_UM keeps the spread to leaves with a peer that near,
# since a sink far from the rest of its leaf gets a long branch and a slow
# clock edge.
set spread_radius 0
if {[info exists ::env(ECO_LEAF_SINK_RADIUS_UM)] && $::env(ECO_LEAF_SINK_RADIUS_UM) ne ""} {
    set spread_radius [expr {$::env(ECO_LEAF_SINK_RADIUS_UM) * [$block getDbUnitsPerMicron]}]
}
set leaf_start [dict create]
set leaf_added [dict create]
proc clock_sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

set clock_sinks {}
foreach register $new_registers {
    lassign $register inst peers
    set nearest {}
    set by_leaf [dict create]
    foreach peer $peers {
        set peer_inst [find_inst $peer]
        set gap [distance $inst $peer_inst]
        if {$nearest eq {} || $gap < [lindex $nearest 1]} {
            set nearest [list $peer_inst $gap]
        }
        if {$spread} {
            set leaf [[$peer_inst findITerm CLK] getNet]
            set leaf_name [$leaf getName]
            if {![dict exists $leaf_start $leaf_name]} {
                dict set leaf_start $leaf_name [clock_sink_count $leaf]
                dict set leaf_added $leaf_name 0
            }
            if {![dict exists $by_leaf $leaf_name] || $gap < [lindex [dict get $by_leaf $leaf_name] 1]} {
                dict set by_leaf $leaf_name [list $peer_inst $gap]
            }
        }
    }
    if {$spread} {
        set limit 0
        dict for {leaf_name choice} $by_leaf {
            set limit [expr {max($limit, [dict get $leaf_start $leaf_name])}]
        }
        set open {}
        set fewest {}
        dict for {leaf_name choice} $by_leaf {
            set added [dict get $leaf_added $leaf_name]
            lassign $choice peer_inst gap
            if {$spread_radius > 0 && $gap > $spread_radius} {
                continue
            }
            if {[dict get $leaf_start $leaf_name] + $added < $limit} {
                if {$open eq {} || $gap < [lindex $open 1]} {
                    set open [list $peer_inst $gap $leaf_name]
                }
            }
            if {$fewest eq {} || $added < [lindex $fewest 3] || ($added == [lindex $fewest 3] && $gap < [lindex $fewest 1])} {
                set fewest [list $peer_inst $gap $leaf_name $added]
            }
        }
        if {$open ne {}} {
            set nearest $open
        } elseif {$fewest ne {}} {
            set nearest $fewest
        } else {
            set leaf_name [[[[lindex $nearest 0] findITerm CLK] getNet] getName]
            set nearest [list [lindex $nearest 0] [lindex $nearest 1] $leaf_name]
        }
        dict incr leaf_added [lindex $nearest 2]
    }
    set peer_inst [lindex $nearest 0]
    set clock_net [[$peer_inst findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect [[$peer_inst findITerm SE] getNet]
    lappend clock_sinks [list [$inst getName] [$clock_net getName] [$peer_inst getName]]
}

# The chains are read back from the layout: an SI pin's source is found by
# walking back through the hold buffers to a flop's QN or a scan_in port.
proc scan_source {net} {
    for {set step 0} {$step < 50} {incr step} {
        if {$net eq "NULL"} {
            error "eco: a scan path ends on an unconnected pin"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "eco: scan net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "eco: scan path through [$inst getName] is not a buffer"
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "eco: scan path from [$net getName] is too long"
}

proc scan_chains {block {unstitched {}}} {
    set next [dict create]
    set heads [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [$inst getName] in $unstitched} {
            continue
        }
        set source [scan_source [[$inst findITerm SI] getNet]]
        if {[lindex $source 0] eq "port"} {
            if {![regexp {^scan_in\[(\d+)\]$} [lindex $source 1] -> chain]} {
                error "eco: [$inst getName] is fed by [lindex $source 1]"
            }
            dict set heads $chain $inst
        } else {
            dict set next [[lindex $source 1] getName] $inst
        }
    }
    set chains {}
    for {set chain 0} {$chain < [dict size $heads]} {incr chain} {
        set order {}
        set inst [dict get $heads $chain]
        while 1 {
            lappend order $inst
            if {![dict exists $next [$inst getName]]} {
                break
            }
            set inst [dict get $next [$inst getName]]
        }
        lappend chains $order
    }
    return $chains
}

# Each new register goes into one of the shortest chains, so the lengths stay
# within one of each other, between the two neighbours that add the least
# wire. A neighbour on another clock branch costs as much as 50 um of wire,
# because the chains are walked by branch and a hop between branches carries
# their skew in the shift mode.
set chains [scan_chains $block [lmap register $new_registers {[lindex $register 0] getName}]]
set branch_penalty [expr {50 * $dbu}]
set scan_insertions {}

# Scan hops of the new registers longer than 30 um are buffered.
set hop_limit [expr {30 * $dbu}]
set scan_buffers {}
set scan_buffer_count 0
proc scan_buffer {sink_inst sink_pin near} {
    global touched_nets scan_buffer_count
    set block [ord::get_db_block]
    incr scan_buffer_count
    set name "$::env(ECO_PREFIX)_scan_$scan_buffer_count"
    set sink [$sink_inst findITerm $sink_pin]
    set driver_net [$sink getNet]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $sink disconnect
    $sink connect $net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
    dict set touched_nets [$driver_net getName] 1
    dict set touched_nets [$net getName] 1
    return $buffer
}
foreach register $new_registers {
    lassign $register inst peers
    set peer_names [dict create]
    foreach peer $peers {
        dict set peer_names $peer 1
    }
    set shortest [tcl::mathfunc::min {*}[lmap order $chains {llength $order}]]
    set best {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set order [lindex $chains $chain]
        if {[llength $order] != $shortest} {
            continue
        }
        for {set index 1} {$index < [llength $order]} {incr index} {
            set before [lindex $order [expr {$index - 1}]]
            set after [lindex $order $index]
            set cost [expr {[distance $inst $before] + [distance $inst $after] - [distance $before $after]}]
            foreach neighbour [list $before $after] {
                if {![dict exists $peer_names [$neighbour getName]]} {
                    set cost [expr {$cost + $branch_penalty}]
                }
            }
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $chain $index]
            }
        }
    }
    lassign $best cost chain index
    set order [lindex $chains $chain]
    set before [lindex $order [expr {$index - 1}]]
    set after [lindex $order $index]
    set after_si [$after findITerm SI]
    set link_net [$after_si getNet]
    $after_si disconnect
    [$inst findITerm SI] connect $link_net
    $after_si connect [[$inst findITerm QN] getNet]
    dict set touched_nets [$link_net getName] 1

    # A hop longer than the limit gets a buffer at its driver's end, so the
    # long wire hangs on the buffer and not on a functional net.
    if {[distance $before $inst] > $hop_limit} {
        lappend scan_buffers [scan_buffer $inst SI $before]
    }
    if {[distance $inst $after] > $hop_limit} {
        lappend scan_buffers [scan_buffer $after SI $inst]
    }
    lset chains $chain [linsert $order $index $inst]
    lappend scan_insertions [list [$inst getName] $chain $index [$before getName] [$after getName]]
}

if {[llength $scan_buffers] > 0} {
    legalize_new $scan_buffers
    set new_insts [concat $new_insts $scan_buffers]
}

# The chains as stitched now, with the new registers' places in them.
set chains [scan_chains $block]
set chain_report [open $reports/scan_chains.rpt w]
puts $chain_report [format "%-6s %7s  %-s" chain length "first / last"]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    puts $chain_report [format "%-6d %7d  %s / %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report
set scan_report [open $reports/eco_registers.rpt w]
puts $scan_report "register  clock leaf net (nearest peer)"
foreach sink $clock_sinks {
    lassign $sink name net peer
    puts $scan_report "  $name  $net ($peer)"
}
puts $scan_report "register  chain  position  between"
foreach insertion $scan_insertions {
    lassign $insertion name chain index before after
    puts $scan_report "  $name  $chain  $index  $before / $after"
}
close $scan_report
puts "eco: [llength $new_registers] registers clocked and stitched, [llength $scan_buffers] scan hops buffered"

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

# ELECTRICAL AND TIMING REPAIR
# Synthesis leaves its nets unbuffered, so a new gate with many loads is
# buffered here, and a path that the change made too slow or too fast is
# repaired. Every start cell and every net that the change did not touch
# are marked do-not-touch meanwhile, so repair adds cells and sizes only new
# ones, on the change's nets; the start met both corners, so any miss is the
# change's. Start cells are also locked in place, since do-not-touch does not
# stop the repair from moving a driver's neighbours.
# The new nets have no route yet, so global-route parasitics show them
# without wire, and a new net that crosses the block passes the repair
# unbuffered. ECO_REPAIR_PARASITICS=placement takes every net from placement
# instead, for a change whose registers sit far from their logic.
set repair_parasitics global_routing
if {[info exists ::env(ECO_REPAIR_PARASITICS)] && $::env(ECO_REPAIR_PARASITICS) ne ""} {
    set repair_parasitics $::env(ECO_REPAIR_PARASITICS)
}
estimate_parasitics -$repair_parasitics
set repair_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
        dict set repair_status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}
# Estimated parasitics show some misses on the start's own nets, which its
# extracted timing does not have, so only misses at the ECO's cells count.
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
with_output_to_variable electrical_text {report_check_types -max_slew -max_capacitance -violators}
set misses 0
set new_misses 0
foreach line [split $electrical_text \n] {
    if {![string match *VIOLATED* $line]} {
        continue
    }
    incr misses
    if {[dict exists $new_names [file dirname [lindex $line 0]]]} {
        incr new_misses
    }
}
puts "eco: $misses slew and capacitance misses after the edits, $new_misses at the ECO's cells"
# With placement parasitics the repair aims 10% inside the limits, for the
# detours and coupling of routing that the estimate lacks.
if {$new_misses > 0 && $repair_parasitics eq "placement"} {
    repair_design -slew_margin 10 -cap_margin 10
} elseif {$new_misses > 0} {
    repair_design
}
write_timing_report $reports/eco_edit_timing.rpt
with_output_to_variable setup_text {report_worst_slack -max}
with_output_to_variable hold_text {report_worst_slack -min}
regexp {([-0-9.]+)\s*$} [string trim $setup_text] -> worst_setup
regexp {([-0-9.]+)\s*$} [string trim $hold_text] -> worst_hold
puts "eco: worst setup $worst_setup ps, hold $worst_hold ps after the edits"
# Setup misses at the change are repaired in three steps, each only while a
# miss is left: the new cells' size and threshold, then buffers on the new
# nets, then the start's cells on the failing paths through the change, which
# lose their do-not-touch for it. Every cell that a step changes is listed
# in the repair report.
proc cell_masters {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}
set masters_before_repair [cell_masters $block]
set repair_report [open $reports/eco_timing_repair.rpt w]
puts $repair_report "worst setup $worst_setup ps, hold $worst_hold ps after the edits (global routes)"
foreach change $vt_changes {
    puts $repair_report "threshold [lindex $change 0]: [lindex $change 1] -> [lindex $change 2] (new cells' flavour)"
}
if {$worst_setup < 0} {
    set step_names {"size and threshold of the new cells" "buffers on the new nets" "start cells on the failing paths"}
    set step_moves {{size vt_swap} {buffer} {size vt_swap}}
    for {set step 0} {$step < 3 && $worst_setup < 0} {incr step} {
        set before [cell_masters $block]
        if {$step == 2} {
            set opened {}
            foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
                set through_change 0
                set path_cells {}
                foreach point [get_property $path points] {
                    set inst_name [file dirname [get_full_name [get_property $point pin]]]
                    if {[dict exists $new_names $inst_name]} {
                        set through_change 1
                    }
                    lappend path_cells $inst_name
                }
                if {!$through_change} {
                    continue
                }
                foreach inst_name $path_cells {
                    set inst [$block findInst $inst_name]
                    if {$inst ne "NULL" && [dict exists $start_status $inst_name] && ![$inst isBlock]
                        && ![string match SDF* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]
                        && [$inst isDoNotTouch]} {
                        $inst setDoNotTouch 0
                        $inst setPlacementStatus PLACED
                        lappend opened $inst_name
                    }
                }
            }
            puts $repair_report "step 3 opens [llength $opened] start cells: [lsort -unique $opened]"
        }
        repair_timing -setup -sequence [lindex $step_moves $step] -skip_last_gasp
        with_output_to_variable setup_text {report_worst_slack -max}
        regexp {([-0-9.]+)\s*$} [string trim $setup_text] -> worst_setup
        set after [cell_masters $block]
        puts $repair_report "step [expr {$step + 1}] ([lindex $step_names $step]): worst setup $worst_setup ps"
        dict for {name master} $after {
            if {![dict exists $before $name]} {
                puts $repair_report "  added $name $master"
            } elseif {[dict get $before $name] ne $master} {
                puts $repair_report "  resized $name [dict get $before $name] -> $master"
            }
        }
    }
} else {
    puts $repair_report "no setup miss: nothing repaired"
}
close $repair_report
if {$worst_hold < 0} {
    repair_timing -hold -hold_margin 0
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [dict get $repair_status [$inst getName]]
    }
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

# Repair cells are legalized like the ECO's own, and the nets that they
# split are routed again.
set repair_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before_repair [$inst getName]]} {
        lappend repair_cells $inst
    } elseif {[dict get $masters_before_repair [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend resized_cells $inst
    }
}
if {[llength $repair_cells] + [llength $resized_cells] > 0} {
    legalize_new [concat $repair_cells $resized_cells]
    foreach inst [concat $repair_cells $resized_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
puts "eco: [llength $repair_cells] repair cells added, [llength $resized_cells] cells resized"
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

extract_for_timing $platform/rcx_patterns.rules
write_timing_report $reports/route_timing.rpt
write_clock_report $reports/route_clocks.rpt
report_design_area > $reports/route_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

# A route that leaves violations stops the stage, after the database and
# the reports are written for the diagnosis.
set drc_file [open $reports/eco_route_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if {$drc_count > 0} {
    error "eco: $drc_count routing violations left after detailed route ($reports/eco_route_drc.rpt)"
}
