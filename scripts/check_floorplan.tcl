# TARGETS
set utilization_min [expr {[info exists ::env(CHECK_UTILIZATION_MIN)] ? $::env(CHECK_UTILIZATION_MIN) : 53.0}]
set utilization_max [expr {[info exists ::env(CHECK_UTILIZATION_MAX)] ? $::env(CHECK_UTILIZATION_MAX) : 70.0}]
set aspect_target 1.5
set aspect_tolerance 0.01
set halo_um 2.0
set chain_count 8
set top_signal_layer 7
set setup_file [expr {[info exists ::env(CHECK_SETUP)] ? $::env(CHECK_SETUP) : "flow/setup.tcl"}]

# DESIGN
# CHECK_DB names a placed database. Without it, CHECK_DEF names a DEF, read
# over the LEFs of TECH_LEF, SC_LEFS and MACRO_LEFS.
if {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {ok item detail} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

proc area_um2 {box dbu} {
    return [expr {double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
}

# OUTLINE AND UTILIZATION
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] outline \
    [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height $aspect]

# Fill and decap cells of a routed database take the free sites and are
# not counted.
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
verdict [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}] utilization \
    [format "%.1f %% of the core (cells, taps and macros), allowed %.0f to %.0f" $utilization $utilization_min $utilization_max]

# MACROS
proc macros_of {macros master_name {pattern *}} {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list $inst [[$inst getBBox] xMin]]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $found] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}
set groups [list \
    ring [macros_of $macros fakeram_256x128] {MY R0 MY R0} south \
    replica [macros_of $macros fakeram_256x64 *replica*] {MY R0} north \
    accumulation [macros_of $macros fakeram_256x64 *accum*] {MY R0} north \
    table [macros_of $macros fakeram7_64x256] {MY} north]
set edge_tolerance [expr {round(0.3 * $dbu)}]
foreach {group insts orientations side} $groups {
    set found {}
    set placed 1
    set on_side 1
    foreach inst $insts {
        lappend found [$inst getOrient]
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            set placed 0
        }
        set box [$inst getBBox]
        if {$side eq "south" && abs([$box yMin] - [$core yMin]) > $edge_tolerance} {
            set on_side 0
        }
        if {$side eq "north" && abs([$box yMax] - [$core yMax]) > $edge_tolerance} {
            set on_side 0
        }
    }
    verdict [expr {$found eq $orientations && $placed && $on_side}] "macros $group" \
        "west to east [join $found {, }] (expected [join $orientations {, }]), on the $side edge: [expr {$on_side ? "yes" : "no"}], fixed: [expr {$placed ? "yes" : "no"}]"
}
set ring [lindex $groups 1]
set replica [lindex $groups 5]
set west_ok [expr {[[[lindex $ring 0] getBBox] xMin] == [$core xMin] && [[[lindex $replica 0] getBBox] xMin] == [$core xMin]}]
verdict $west_ok "macros west" "ring and replica buffers start at the core's west edge"

# KEEP-OUTS
set halo [expr {round($halo_um * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yh [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $xh && [$cell xMax] > $xl && [$cell yMin] < $yh && [$cell yMax] > $yl} {
            lappend intruders "[$inst getName] at [$macro getName]"
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keep-outs \
    "[llength $intruders] cells within $halo_um um of a macro [lrange $intruders 0 4]"

# PINS
proc expected_side {name} {
    if {[string match smp_* $name] || [string match rep_* $name]} {
        return west
    }
    if {[string match cfg_* $name] || [string match res_* $name]} {
        return north
    }
    return south
}
set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr port_count
    set name [$bterm getName]
    set side none
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            }
        }
    }
    if {$side ne [expected_side $name]} {
        lappend misplaced "$name $side"
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
    "$port_count ports, [llength $misplaced] on the wrong side [lrange $misplaced 0 4]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers and inverters to
# a flop's SI, then from that flop's QN on, until a scan_out port.
proc scan_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set chain_faults {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] missing"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set end ""
    while {$length <= $scan_flops} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain: [llength $next] successors after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set last [$object getName]
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain: $last drives nothing"
            break
        }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $end"
    }
    if {[string match *.stage1* $last]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage $last"
    }
    lappend lengths $length
    incr stitched $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {[llength $chain_faults] == 0}] "scan chains" \
    "$chain_count chains, lengths [join $lengths { }] [lrange $chain_faults 0 3]"
verdict [expr {$longest - $shortest <= 1 && $stitched == $scan_flops}] "scan balance" \
    "$stitched of $scan_flops scan flops on chains, longest $longest, shortest $shortest"
set plain_flops {}
foreach inst $cells {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $plain_flops] == 0}] "scan flops" \
    "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

# ROUTING LAYERS
set setup_text [read [open $setup_file]]
set layers_ok [regexp {set signal_layers M(\d+)-M(\d+)} $setup_text -> lowest highest]
set layers_ok [expr {$layers_ok && $lowest >= 1 && $highest <= $top_signal_layer}]
set clock_ok [regexp {set clock_layers M(\d+)-M(\d+)} $setup_text -> clock_lowest clock_highest]
set layers_ok [expr {$layers_ok && $clock_ok && $clock_highest <= $top_signal_layer}]
# A DEF does not carry the routing layers, so only a database is held to them.
set db_highest [$block getMaxRoutingLayer]
if {$db_highest > 0} {
    set layers_ok [expr {$layers_ok && $db_highest <= $top_signal_layer}]
} else {
    set db_highest unset
}
verdict $layers_ok "routing layers" \
    "flow signals M[expr {$layers_ok ? $lowest : {?}}]-M[expr {$layers_ok ? $highest : {?}}], database top layer $db_highest, allowed up to M$top_signal_layer"

if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
