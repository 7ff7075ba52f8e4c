set input_db $::env(RESULTS_DIR)/6_timing_eco.odb
set both_corners 1
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/class_report.tcl

set route_dir $::env(ROUTE_DIR)
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules
extract_for_timing $rules

# LEAKAGE AT SS
# Leakage of the standard cells at the slow corner, from the power report's
# groups (W), with the design's default activity.
proc cell_leakage {} {
    with_output_to_variable text {report_power -corner slow}
    set total 0.0
    set groups 0
    foreach line [split $text "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
            set total [expr {$total + $leakage}]
            incr groups
        }
    }
    if {$groups != 3} {
        error "leakage: the power report has $groups of the three cell groups"
    }
    return $total
}

proc vt_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
            dict incr counts $tag
        }
    }
    return $counts
}

proc worst_slacks {} {
    with_output_to_variable setup_text {report_worst_slack -max}
    with_output_to_variable hold_text {report_worst_slack -min}
    regexp {([-0-9.]+)\s*$} [string trim $setup_text] -> setup
    regexp {([-0-9.]+)\s*$} [string trim $hold_text] -> hold
    return [list $setup $hold]
}

set summary [open $reports/leakage_recovery.rpt w]
proc note {text} {
    global summary
    puts $summary $text
    puts "leakage: $text"
}
set before_leakage [cell_leakage]
lassign [worst_slacks] before_setup before_hold
note [format "before: leakage at SS %.1f uW, thresholds %s, worst setup %.2f ps, worst hold %.2f ps" \
    [expr {1e6 * $before_leakage}] [vt_counts] $before_setup $before_hold]

proc higher_vt {master_name} {
    if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
        return $twin
    }
    regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin
    return $twin
}

# CANDIDATES
# Logic cells only. Registers keep their threshold, and no clock gate, clock
# buffer or cell of the clock unit moves, since their delays set the tree's
# skew. A cell whose twin the flow bars stays as it is.
proc candidate {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} $master]} {
        return 0
    }
    if {[string match u_clocks.* $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern [higher_vt $master]]} {
            return 0
        }
    }
    return 1
}

# The timer escapes brackets in names, the database does not.
proc db_name {cell} {
    return [[sta::sta_to_db_inst $cell] getName]
}

# Worst setup slack over a cell's outputs (a full adder has two), or empty.
proc cell_slack {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# The database swap relinks the instance to the first corner's cell, which
# the timer maps to the other corner's by name.
proc swap_to {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
        error "leakage: [$inst getName] cannot take $master_name"
    }
}

# SWAP BY SLACK
# A cell moves one threshold up where its worst setup slack at SS is the
# margin plus a step above it. The endpoints that then fall under the margin
# get their cells of this pass back, until none is left. Each threshold step
# runs with falling steps, so that cells with most slack move first. The
# swap keeps each cell's footprint and pins, so the routing stands.
set setup_margin 10.0
set hold_margin 12.0
set total_swapped 0
foreach pass {SL L} {
    foreach step {120 60 30 15 5} {
        set before_step [dict create]
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                -endpoint_path_count 1] {
            dict set before_step [get_full_name [get_property $path_end endpoint]] 1
        }
        set swapped {}
        foreach inst [$block getInsts] {
            if {![candidate $inst] || ![regexp "_ASAP7_75t_${pass}\$" [[$inst getMaster] getName]]} {
                continue
            }
            set slack [cell_slack $inst]
            if {$slack ne "" && $slack > $setup_margin + $step} {
                lappend swapped [list $inst [[$inst getMaster] getName]]
            }
        }
        foreach entry $swapped {
            lassign $entry inst old_master
            swap_to $inst [higher_vt $old_master]
        }
        extract_for_timing $rules

        # Cells of this pass on paths under the margin go back.
        set moved [dict create]
        foreach entry $swapped {
            dict set moved [[lindex $entry 0] getName] [lindex $entry 1]
        }
        set restored 0
        for {set round 0} {$round < 20} {incr round} {
            set failing {}
            foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 \
                    -endpoint_path_count 1] {
                if {![dict exists $before_step [get_full_name [get_property $path_end endpoint]]]} {
                    lappend failing $path_end
                }
            }
            if {[llength $failing] == 0} {
                break
            }
            # The cells on the path go back first; where none of them
            # moved, those that load the path's nets, whose input
            # capacitance changed with the threshold.
            set back 0
            foreach path_end $failing {
                set on_path {}
                set beside_path {}
                foreach point [get_property $path_end points] {
                    set pin [get_property $point pin]
                    if {[$pin is_top_level_port]} {
                        continue
                    }
                    lappend on_path [db_name [get_cells -of_objects $pin]]
                    if {[get_property $pin direction] eq "output"} {
                        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                            lappend beside_path [db_name [get_cells -of_objects $load]]
                        }
                    }
                }
                set path_back 0
                foreach names [list $on_path $beside_path] {
                    foreach name $names {
                        if {[dict exists $moved $name]} {
                            swap_to [$block findInst $name] [dict get $moved $name]
                            dict unset moved $name
                            incr path_back
                        }
                    }
                    if {$path_back > 0} {
                        break
                    }
                }
                incr back $path_back
            }
            incr restored $back
            extract_for_timing $rules
            if {$back == 0} {
                error "leakage: [llength $failing] endpoints under the margin with no cell of this pass on them"
            }
        }
        lassign [worst_slacks] setup hold
        if {$setup < min($setup_margin, $before_setup) || $hold < min($hold_margin, $before_hold)} {
            error "leakage: pass $pass step $step leaves setup $setup ps, hold $hold ps"
        }
        set kept [expr {[llength $swapped] - $restored}]
        incr total_swapped $kept
        note [format "pass %-2s step %3d ps: %5d cells moved up, %4d back, worst setup %.2f ps, hold %.2f ps" \
            $pass $step $kept $restored $setup $hold]
    }
}

set after_leakage [cell_leakage]
lassign [worst_slacks] after_setup after_hold
note [format "after: leakage at SS %.1f uW, thresholds %s, worst setup %.2f ps, worst hold %.2f ps, %d cells moved up" \
    [expr {1e6 * $after_leakage}] [vt_counts] $after_setup $after_hold $total_swapped]
close $summary

write_class_report $reports/leakage_classes_estimate.rpt "after the leakage recovery, extracted before it"

# The routed database of the grade, written with the same reports as the
# route stage.
set report_stage route
set report_title "leakage recovery"
source $::env(FLOW_DIR)/route_reports.tcl
