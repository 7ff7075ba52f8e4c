set input_db $::env(RESULTS_DIR)/3_place.odb
set both_corners 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# ROOT GATES
# Each of the six root gates drives its own tree. The gate output nets and
# the domain that each one clocks are found from the clock unit's gates.
set domain_of_gate {
    core_free clk_core  core_idle clk_core
    div2_free clk_div2  div2_idle clk_div2
    div4_free clk_div4  div4_idle clk_div4
}
set gate_nets {}
dict for {gate domain} $domain_of_gate {
    set inst [$block findInst u_clocks.u_gate_${gate}.u_icg]
    if {$inst eq "NULL"} {
        error "cts: root gate u_clocks.u_gate_${gate}.u_icg not found"
    }
    dict set gate_nets $gate [[$inst findITerm GCLK] getNet]
}

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocked them
# far ahead of their registers. Their clock pins are taken off before the
# tree and hung on their own gate's register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set gate ""
    dict for {name gate_net} $gate_nets {
        if {$gate_net eq $net} {
            set gate $name
        }
    }
    if {$gate eq ""} {
        error "cts: the clock pin of [$inst getName] is not on a root gate's net"
    }
    lappend sram_pins [list $inst $gate]
    $iterm disconnect
}

# TREE
# Clock wires are estimated on M5, and strong buffers keep the insertion
# delay within the budget across the die. The skew bound stops the builder
# from spending skew on timing, since every crossing sees it. A copy of a
# root gate would carry no generated clock, so gates are never copied.
set clock_buffers {BUFx12_ASAP7_75t_L}
set max_skew 40
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the tree below one root gate, through the buffers that the tree
# builder added.
proc tree_nets {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nets of the SRAM buffers are no taps for other SRAMs.
proc net_clocks_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# The tree net with a pin within reach of (x, y) whose arrival, plus the
# offset, comes closest to the target; returns the net and that arrival.
proc choose_tap {gate_net x y target offset reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    set best_cost 1e9
    foreach net [tree_nets $gate_net] {
        if {[net_clocks_macro $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [iterm_location $iterm] load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            set pin [get_pins -quiet [$iterm getName]]
            if {$distance > $reach || [llength $pin] == 0} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set cost [expr {abs($arrival + $offset - $target) + 0.1 * $distance / $dbu}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $arrival]
            }
        }
    }
    return $best
}

# Each SRAM clock pin gets a buffer of its own beside the macro, since the
# pin's 25 fF would slow a whole branch of the tree. The buffer taps the tree
# net that brings the pin closest to sram_lead before the mean of the gate's
# registers, so that the macro inputs keep their 50 ps of hold without a
# hold buffer on every pin. The buffer's delay and wire are first guessed,
# then measured, and the tap is chosen again with the measured value.
set sram_lead 25.0
set sram_buffer BUFx12_ASAP7_75t_L
set sram_reach [expr {80.0 * $dbu}]
set sram_taps {}
foreach entry $sram_pins {
    lassign $entry inst gate
    set name [$inst getName]
    set clock [dict get $domain_of_gate $gate]
    set target [expr {[mean [dict values [clock_pin_latencies $clock slow]]] - $sram_lead}]
    set clock_pin [$inst findITerm clk]
    lassign [iterm_location $clock_pin] x y
    set tap [choose_tap [dict get $gate_nets $gate] $x $y $target 20.0 $sram_reach]
    if {[llength $tap] == 0} {
        error "cts: no tree net of $gate within reach of $name"
    }
    $clock_pin connect [lindex $tap 0]
    insert_buffer -buffer_cell $sram_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock
    dict set sram_taps $name [list $inst $gate $clock $target {*}$tap]
}
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 2} {incr round} {
    dict for {name tap} $sram_taps {
        lassign $tap inst gate clock target net arrival
        set latency [dict get [clock_pin_latencies $clock slow macros] $name/clk]
        lassign [iterm_location [$inst findITerm clk]] x y
        set offset [expr {$latency - $arrival}]
        set new_tap [choose_tap [dict get $gate_nets $gate] $x $y $target $offset $sram_reach]
        if {[lindex $new_tap 0] ne $net} {
            set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
            set buffer_input [$buffer findITerm A]
            $buffer_input disconnect
            $buffer_input connect [lindex $new_tap 0]
        }
        dict set sram_taps $name [list $inst $gate $clock $target {*}$new_tap]
    }
    estimate_parasitics -placement
}
set sram_report {}
dict for {name tap} $sram_taps {
    lassign $tap inst gate clock target net
    lappend sram_report [list $name $clock [$net getName] $target]
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival of the registers, so
# the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $reports/cts_clocks_before_repair.rpt $sram_report
source $::env(FLOW_DIR)/class_report.tcl
write_class_report $reports/cts_classes_before_repair.rpt "clock tree built, before repair"

# TIMING REPAIR
# Setup first, then hold with a margin for the fast corner's extracted
# wires. Hold repair at the macro inputs works against the macros' own
# 50 ps hold requirement.
set hold_margin 15
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
write_clock_report $reports/cts_clocks.rpt $sram_report
write_timing_report $reports/cts_timing.rpt
write_class_report $reports/cts_classes.rpt "clock tree built, after repair"
report_design_area > $reports/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
