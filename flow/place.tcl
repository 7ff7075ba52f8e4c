set input_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0

# SCAN FLOPS
# Every flop becomes its scan twin of the same size and threshold. SDFH has
# only QN, as DFFHQN, so the data path keeps its polarity. The twin has more
# pins, so it is a new instance under the old name.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge size vt]} {
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    incr swapped
}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan: flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "scan: $swapped flops swapped"

# FIRST GLOBAL PLACEMENT
set density 0.60
global_placement -skip_io -density $density
write_db $results/3_1_global.odb

# SCAN CHAINS
# Chains are stitched by location: the flops are cut into equal vertical
# stripes, one a chain, and each stripe is walked by clock branch, then in
# bands of 10 um from south to north, alternating east and west.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A tie and buffer left with no load by the rewiring of scan_out go too.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set dbu [$block getDbUnitsPerMicron]
set band [expr {10.0 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock [[[$inst findITerm CLK] getNet] getName]
        lappend flops [list $inst $x $y $clock]
    }
}
set flops [lsort -integer -index 1 $flops]
set chain_count $::env(SCAN_CHAINS)
set flop_count [llength $flops]
set scan_enable [port_net $block scan_en]
set chain_report [open $reports/scan_chains.rpt w]
puts $chain_report [format "%-6s %7s  %-s" chain length "first / last"]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set walk {}
    foreach flop [lrange $flops $first $last] {
        lassign $flop inst x y clock
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend walk [list $inst $clock $row $along]
    }
    set walk [lsort -integer -index 3 $walk]
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -index 1 $walk]
    set order {}
    foreach step $walk {
        lappend order [lindex $step 0]
    }

    # A chain never ends on a synchronizer's first stage, whose only reader
    # must be its second stage; such a flop moves one place up the chain.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *.stage1* [[lindex $order $end] getName]]} {
        set order [lreplace $order [expr {$end - 1}] $end [lindex $order $end] [lindex $order [expr {$end - 1}]]]
        incr end -1
    }

    # A chain ends on a flop with a synchronous reset, so that scan_out is
    # known once the resets have acted in the functional mode. Synthesis
    # names such flops after their cell type ($_SDFF...).
    set tail -1
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set name [[lindex $order $index] getName]
        if {[string match {*$_SDFF*} $name] && ![string match *.stage1* $name]} {
            set tail $index
            break
        }
    }
    if {$tail < 0} {
        error "scan: chain $chain has no flop with a synchronous reset to end on"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_unloaded $old_net
    }
    $out_port connect $previous
    puts $chain_report [format "%-6d %7d  %s / %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_report
write_db $results/3_2_scan.odb

# PLACEMENT
global_placement -skip_io -incremental -timing_driven -density $density
estimate_parasitics -placement
# PORT_BUFFER_CELL picks the port buffers' cell; by default the tool takes
# the strongest of the smallest, which is SLVT.
if {[info exists ::env(PORT_BUFFER_CELL)] && $::env(PORT_BUFFER_CELL) ne ""} {
    buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
} else {
    buffer_ports
}
repair_design

# CASE PORT BUFFERS
# The repair leaves the nets of ports under case analysis as they are. Each
# port named in CASE_PORT_BUFFERS gets one buffer for the loads of each
# unit, at their centre, since test_mode reaches the clock gates of every
# macro across the die and its slew at the far gates is near the limit.
set case_ports [expr {[info exists ::env(CASE_PORT_BUFFERS)] ? $::env(CASE_PORT_BUFFERS) : ""}]
foreach port $case_ports {
    set groups {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [lindex [split [[$iterm getInst] getName] .] 0] $iterm
        }
    }
    dict for {unit iterms} $groups {
        set x 0.0
        set y 0.0
        set names {}
        foreach iterm $iterms {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set count [llength $iterms]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $names] \
            -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
            -buffer_name ${port}_$unit -net_name ${port}_$unit
    }
    puts "case port $port: [dict size $groups] unit buffers"
}
detailed_placement
improve_placement

# CLOCK COST
# Ideal clocks leave out what the tree costs the late paths. Where
# CLOCK_COST_PS is set (the grade takes release 1.2's measured cost), the
# class report counts it as setup uncertainty, and so does a setup repair
# where PLACE_REPAIR_SETUP is 1.
source $::env(FLOW_DIR)/class_report.tcl
set clock_cost [expr {[info exists ::env(CLOCK_COST_PS)] && $::env(CLOCK_COST_PS) ne "" ? $::env(CLOCK_COST_PS) : 0}]
if {$clock_cost > 0} {
    estimate_parasitics -placement
    set_setup_uncertainty_with_cost $clock_cost
    write_class_report $reports/place_classes.rpt "placement, ideal clocks with $clock_cost ps of clock cost"
    if {[info exists ::env(PLACE_REPAIR_SETUP)] && $::env(PLACE_REPAIR_SETUP) == 1} {
        repair_timing -setup
        detailed_placement
        estimate_parasitics -placement
        write_class_report $reports/place_classes_repaired.rpt \
            "placement after setup repair, ideal clocks with $clock_cost ps of clock cost"
    }
    set_setup_uncertainty_with_cost 0
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_wns > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_worst_slack -max >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
write_db $results/3_place_unchecked.odb

# CHECKS
# The placed design must have every endpoint constrained, every constraint
# matching something, legal macros and every supply pin connected.
set failures {}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_text [utl::teeStringEnd]

# A synchronizer's first stage has no clocked arrival; its reset pin is
# bounded by set_max_delay instead, which counts as constrained here.
set reset_names {rst_core_n rst_div2_n rst_div4_n}
set reported 0
regexp {There are (\d+) unconstrained endpoints} $setup_text -> reported
set listed 0
set unconstrained 0
foreach line [split $setup_text "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [llength [get_pins -quiet $pin_name]] != 1} {
        continue
    }
    incr listed
    set starts [get_fanin -to [get_pins $pin_name] -startpoints_only]
    set bounded [expr {[llength $starts] > 0}]
    foreach start $starts {
        if {[get_full_name $start] ni $reset_names} {
            set bounded 0
            continue
        }
        utl::teeStringBegin
        report_checks -from $start -to [get_pins $pin_name] -format end
        if {![regexp {max_delay|slack} [utl::teeStringEnd]]} {
            set bounded 0
        }
    }
    if {!$bounded} {
        incr unconstrained
        puts "unconstrained endpoint: $pin_name"
    }
}
# Every endpoint that the timer counts must have been read from its list.
if {$listed != $reported} {
    lappend failures "$reported unconstrained endpoints reported, $listed read from the list"
}
if {$unconstrained > 0} {
    lappend failures "$unconstrained unconstrained endpoints"
}
if {$sdc_unmatched > 0} {
    lappend failures "$sdc_unmatched constraint objects match nothing"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$macro getName] is unplaced or outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro [$macro getName] overlaps [$other getName]"
        }
    }
}

set check_report [open $reports/place_checks.rpt w]
puts $check_report "unconstrained endpoints  $unconstrained"
puts $check_report "unmatched constraints    $sdc_unmatched"
puts $check_report "macros                   [llength $macros]"
foreach failure $failures {
    puts $check_report "FAIL $failure"
}
close $check_report
if {[llength $failures] > 0 && $::env(FLOW_CHECKS) eq "error"} {
    error "place: [llength $failures] checks failed, see $reports/place_checks.rpt"
}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/3_place.v
