source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set netlist_cell_area $cell_area
if {$::env(PLAN_CELL_AREA) ne ""} {
    set cell_area $::env(PLAN_CELL_AREA)
}

# CORE SIZE
# Cells, taps and macros fill CORE_UTILIZATION percent of a 3:2 core with the
# long side north. Taps depend on the core, so the size is found in a few
# rounds: one tap every 25 um of row plus an end cap at each end.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set tap_distance 25
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set tap_estimate 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $tap_estimate + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area / 1.5)}]
    set core_width [expr {1.5 * $core_height}]
    set rows [expr {$core_height / $row_height}]
    set tap_estimate [expr {$rows * ($core_width / $tap_distance + 2) * $tap_area}]
}
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
}
set core_width [snap $core_width $site_width]
set core_height [snap $core_height $row_height]

set margin 2.16
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set sizing [open $reports/floorplan_sizing.rpt w]
puts $sizing [format "netlist cell area      %10.1f um2" $netlist_cell_area]
puts $sizing [format "cell area for sizing   %10.1f um2" $cell_area]
puts $sizing [format "tap estimate           %10.1f um2" $tap_estimate]
puts $sizing [format "macro area             %10.1f um2" $macro_area]
puts $sizing [format "core                   %10.3f x %.3f um" $core_width $core_height]
puts $sizing [format "utilization at sizing  %10.1f %%" \
    [expr {100.0 * ($cell_area + $tap_estimate + $macro_area) / ($core_width * $core_height)}]]
close $sizing

# MACROS
# Found by master name; the two users of fakeram_256x64 are told apart by
# the unit that holds them. Each list is sorted, so bank 0 sits furthest west.
proc macros_of {block master_name {pattern *}} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set ring_banks [macros_of $block fakeram_256x128]
set replica_buffers [macros_of $block fakeram_256x64 *replica*]
set accum_banks [macros_of $block fakeram_256x64 *accum*]
set state_table [macros_of $block fakeram7_64x256]
foreach {group count} {ring_banks 4 replica_buffers 2 accum_banks 2 state_table 1} {
    if {[llength [set $group]] != $count} {
        error "floorplan: found [llength [set $group]] macros for $group, expected $count"
    }
}

# Sizes in um from the masters of the placed macros
proc macro_size {block inst_name} {
    set master [[$block findInst $inst_name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [macro_size $block [lindex $ring_banks 0]] ring_width ring_height
lassign [macro_size $block [lindex $replica_buffers 0]] buffer_width buffer_height
lassign [macro_size $block [lindex $state_table 0]] table_width table_height
puts [format "macros: ring %.3f x %.3f, buffer %.3f x %.3f, table %.3f x %.3f um" \
    $ring_width $ring_height $buffer_width $buffer_height $table_width $table_height]

# Every macro has its pins on its west edge in R0, so MY turns them east.
# A pair MY, R0 faces one shared channel of this width, which carries the
# write data, read select and the hold buffers of both macros.
set channel 14.04

# South-west: the ring as two pairs, back to back.
set x $core_llx
foreach bank $ring_banks orientation {MY R0 MY R0} {
    place_macro -macro_name $bank -location [list $x $core_lly] -orientation $orientation
    set x [expr {$x + $ring_width + ($orientation eq "MY" ? $channel : 0)}]
}
set ring_east $x

# North-west: the replica buffers over the ring.
set buffer_lly [expr {$core_ury - $buffer_height}]
set x $core_llx
foreach buffer $replica_buffers orientation {MY R0} {
    place_macro -macro_name $buffer -location [list $x $buffer_lly] -orientation $orientation
    set x [expr {$x + $buffer_width + $channel}]
}

# North: the accumulation banks, then the state table with its pins east,
# towards configuration, predictor and loops.
set accum_llx [snap [expr {$core_llx + 0.42 * $core_width}] $site_width]
set x $accum_llx
foreach bank $accum_banks orientation {MY R0} {
    place_macro -macro_name $bank -location [list $x $buffer_lly] -orientation $orientation
    set x [expr {$x + $buffer_width + ($orientation eq "MY" ? $channel : 0)}]
}
place_macro -macro_name [lindex $state_table 0] \
    -location [list $x [expr {$core_ury - $table_height}]] -orientation MY

# place_macro puts pins on tracks, which can lift a north macro a few nm
# past the core; such a macro moves down by whole track steps.
set core_top [expr {round($core_ury * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set excess [expr {[$box yMax] - $core_top}]
    if {$excess > 0} {
        set step [expr {round(0.048 * $dbu)}]
        set drop [expr {double((($excess + $step - 1) / $step) * $step) / $dbu}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation [$inst getOrient] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - $drop}]]
    }
}

# KEEP-OUTS
# No rows within the halo of a macro. Channels keep rows between halos.
set halo 2.0
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# PINS
# DFE streams west, in the gap between ring and replica buffers; L1 streams
# north over the accumulation banks and state table; clock, strobe, resets
# and test south, east of the ring, with clk_core by the clock unit.
set west_low [expr {$core_lly + $ring_height + $halo}]
set west_high [expr {$buffer_lly - $halo}]
set north_low $accum_llx
set north_high [expr {$core_urx - 5.0}]
set south_low [expr {$ring_east + 5.0}]
set south_high [expr {$core_urx - 20.0}]
set clock_x [snap [expr {$core_llx + 0.55 * $core_width}] 0.048]

# A later grade of the block keeps a released die's pins, so that the top
# level swaps the views alone. Their shapes are then copied from that
# release's DEF in place of the pin placer's.
set frozen_pin_def [expr {[info exists ::env(FROZEN_PIN_DEF)] ? $::env(FROZEN_PIN_DEF) : ""}]
if {$frozen_pin_def eq ""} {
    set_io_pin_constraint -pin_names [get_ports {smp_* rep_*}] -region left:$west_low-$west_high
    set_io_pin_constraint -pin_names [get_ports {cfg_* res_*}] -region top:$north_low-$north_high
    set_io_pin_constraint -pin_names [get_ports {div_strobe rst_* scan_clk test_mode scan_en scan_in* scan_out*}] \
        -region bottom:$south_low-$south_high
    place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -force_to_die_boundary
    place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
} else {
    set def_file [open $frozen_pin_def]
    set def_text [read $def_file]
    close $def_file
    if {![regexp {\nPINS \d+ ;(.*)\nEND PINS} $def_text -> pin_text]} {
        error "floorplan: no PINS section in $frozen_pin_def"
    }
    set tech [[ord::get_db] getTech]
    set copied 0
    foreach statement [split $pin_text ";"] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> pin_name] || ![string match "*USE SIGNAL*" $statement]} {
            continue
        }
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer_name x1 y1 x2 y2]
            || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $statement -> status x y]} {
            error "floorplan: pin $pin_name in $frozen_pin_def has no single layer shape placed N"
        }
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} {
            error "floorplan: pin $pin_name of $frozen_pin_def is not a port of the netlist"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
        incr copied
    }
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL"} {
            incr ports
            if {[llength [$bterm getBPins]] == 0} {
                error "floorplan: port [$bterm getName] has no pin in $frozen_pin_def"
            }
        }
    }
    puts "pins: $copied of $ports signal pins copied from $frozen_pin_def"
}

puts "core [format %.3f $core_width] x [format %.3f $core_height] um, cell area [format %.1f $netlist_cell_area] um2"

source $::env(FLOW_DIR)/pdn.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
