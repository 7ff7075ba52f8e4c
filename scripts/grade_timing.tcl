# SESSION
# One mode and one corner a session, so that no figure mixes corners.
set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set report_dir $::env(GRADE_REPORT_DIR)
set swap_file [expr {[info exists ::env(GRADE_SWAP_FILE)] ? $::env(GRADE_SWAP_FILE) : ""}]
set name [expr {$swap_file eq "" ? "${mode}_$corner" : "${mode}_${corner}_slvt"}]
file mkdir $report_dir

foreach liberty $::env(GRADE_LIB_FILES) {
    read_liberty $liberty
}
if {![file readable $::env(CHECK_DB)]} {
    puts "grade timing: database $::env(CHECK_DB) is missing"
    exit 1
}
read_db $::env(CHECK_DB)
source $::env(TIMER_SETTINGS)

# PARASITICS
# The sign-off run's extraction of the same DEF. It is read before the
# constraints, whose port budgets take the registers' mean clock arrival, and
# again after them, because a set_load after the first reading does not
# reach nets that were already reduced.
set spef $::env(GRADE_SPEF)
if {![file readable $spef]} {
    puts "grade timing: parasitics $spef are missing"
    exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation

set period [get_property [get_clocks [lindex [all_clocks] 0]] period]
puts "grade timing: $mode at $corner, [get_full_name [lindex [all_clocks] 0]] period $period ps"

# LEAKAGE BY LIBRARY CELL
# The state-independent leakage of each cell at this corner (pW), read from
# the Liberty text, since the timer gives no leakage by library cell.
set leakage {}
foreach liberty $::env(GRADE_LIB_FILES) {
    set channel [open $liberty rb]
    if {[string match *.gz $liberty]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set cell ""
    foreach {match cell_name value} [regexp -all -inline \
            {cell \(([^)]+)\)|leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*related_pg_pin : VDD;} $text] {
        if {$cell_name ne ""} {
            set cell $cell_name
        } elseif {$cell ne ""} {
            dict set leakage $cell $value
        }
    }
}

proc threshold {cell_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell_name -> tag]} {
        return $tag
    }
    return macro
}

proc slvt_twin {cell_name} {
    regsub {_ASAP7_75t_(R|L)$} $cell_name {_ASAP7_75t_SL} twin
    return $twin
}

# SLVT ON A CONE
# A what-if: the listed cells take their SLVT twins in this session only. The
# database is never written.
if {$swap_file ne ""} {
    set channel [open $swap_file]
    set swapped 0
    foreach instance [split [string trim [read $channel]] "\n"] {
        set cell [get_cells $instance]
        set twin [slvt_twin [get_property $cell ref_name]]
        if {$twin ne [get_property $cell ref_name]} {
            replace_cell $cell [get_lib_cells */$twin]
            incr swapped
        }
    }
    close $channel
    puts "grade timing: $swapped cells of $swap_file swapped to SLVT"
}

# PATH FIGURES
# A path's data time runs from the launching clock pin to the endpoint. Wire
# delay is the sum of the steps into input pins and ports, logic depth the
# number of cells after the launching register. Latencies are those of the
# launching and the capturing clock pin, on the path's side (late for setup,
# early for hold).
proc path_line {check path_end} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set start_arrival [get_property [lindex $points 0] arrival]
    set launch_cell port
    set launch_latency port
    if {![$start_pin is_top_level_port]} {
        set launch [get_cells -of_objects $start_pin]
        set launch_cell [regsub {_ASAP7_75t} [get_property $launch ref_name] {}]
        set clock_pin [get_pins -quiet "[get_full_name $launch]/CLK [get_full_name $launch]/clk"]
        set launch_latency [get_property [lindex $clock_pin 0] arrival_${side}_rise]
        set start_arrival $launch_latency
    }
    set wire 0.0
    set depth 0
    set cells {}
    set counts [dict create R 0 L 0 SL 0 macro 0]
    set previous [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port] || [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        } else {
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            dict incr counts [threshold $ref]
            lappend cells [regsub {_ASAP7_75t} $ref {}]
            incr depth
        }
        set previous $arrival
    }
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [get_property $path_end endpoint_clock]
    set fields [list $check [format %.1f [get_property $path_end slack]] \
        [expr {$launch_clock eq "" ? "none" : [get_full_name $launch_clock]}] \
        [expr {$capture_clock eq "" ? "none" : [get_full_name $capture_clock]}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name $end_pin] $depth \
        [format %.1f [expr {$previous - $start_arrival}]] [format %.1f $wire] \
        [expr {$launch_latency eq "port" ? "port" : [format %.1f $launch_latency]}] \
        [format %.1f [expr {1e12 * [$path_end target_clk_delay]}]] [format %.1f [expr {1e12 * [$path_end crpr]}]] \
        [format %.1f [expr {1e12 * [$path_end margin]}]] $launch_cell \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] [join $cells " "]]
    return [join $fields "\t"]
}

# CLASSES
# Endpoints by unit and function, and the port groups. They come first, so
# that a path is listed under its class.
set rows {}
proc data_pins {patterns} {
    return [get_pins -quiet [lmap pattern $patterns {string cat $pattern /D}]]
}
foreach {label selection} [list \
        "derotator multiplier" [list -to [data_pins {u_derotator.ic_* u_derotator.is_* u_derotator.qc_* u_derotator.qs_* \
            u_derotator.dr_i* u_derotator.dr_q*}]] \
        "Farrow multiply-add" [list -to [data_pins u_resampler.farrow*]] \
        "position accumulator" [list -to [data_pins u_resampler.position*]] \
        "phase accumulator" [list -to [data_pins u_derotator.phase*]] \
        "frequency accumulator" [list -to [data_pins {u_derotator.freq* u_derotator.frate*}]] \
        "first step" [list -to [data_pins {u_derotator.first_phase* u_derotator.first_freq*}]] \
        "correlator lanes" [list -to [data_pins u_correlator.g_lane*]] \
        "sample ports in" [list -from [get_ports -quiet -filter "direction == input" {smp_t* rep_t*}]] \
        "sample ports out" [list -to [get_ports -quiet -filter "direction == output" {smp_t* rep_t*}]] \
        "stream ports in" [list -from [get_ports -quiet -filter "direction == input" {cfg_t* res_t*}]] \
        "stream ports out" [list -to [get_ports -quiet -filter "direction == output" {cfg_t* res_t*}]] \
        "strobe port" [list -from [get_ports -quiet div_strobe]] \
        "scan ports in" [list -from [get_ports -quiet scan_in*]] \
        "scan ports out" [list -to [get_ports -quiet scan_out*]]] {
    lappend rows $label $selection 1
}

# SLACK BY CLOCK AND CROSSING
# Each row keeps the worst path to each endpoint among the paths that it
# covers, and lists its failing paths and its worst one with their figures.
# Register rows leave out the paths to ports, which have rows of their own.
# Paths through the macros carry the 10% derate of a typical-only view and
# are rows of their own too.
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
foreach capture $clocks {
    lappend rows "all > $capture" [list -to [get_clocks $capture]] 1
}
foreach launch $clocks {
    set launch_pins [all_registers -clock $launch -clock_pins]
    foreach capture $clocks {
        lappend rows "$launch > $capture" [list -from $launch_pins -to [get_clocks $capture]] 0
    }
    lappend rows "$launch > outputs" [list -from $launch_pins -to [all_outputs]] 1
}
foreach capture $clocks {
    lappend rows "inputs > $capture" [list -from [all_inputs] -to [get_clocks $capture]] 1
}
set macro_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
lappend rows "macro reads" [list -from [get_pins -quiet -of_objects $macro_cells -filter "name == clk"]] 1
lappend rows "macro writes" [list -to [get_pins -quiet -of_objects $macro_cells -filter "direction == input && name != clk"]] 1

set summary [open $report_dir/$name.rpt w]
set paths [open $report_dir/$name.paths.tsv w]
puts $paths [join {row check slack launch capture start end depth data wire launch_latency capture_latency crpr
    margin launch_cell rvt lvt slvt cells} "\t"]
puts $summary "MODE $mode CORNER $corner PERIOD $period"
puts $summary [format "%-6s %-22s %10s %12s %8s %9s" check paths wns tns failing endpoints]
set listed {}
foreach {check side} {setup max hold min} {
    foreach {label selection with_ports} $rows {
        if {[lsearch -exact [lmap word $selection {llength $word}] 0] >= 0} {
            puts $summary [format "%-6s %-22s %10s %12s %8s %9d" $check $label none none none 0]
            continue
        }
        set worst {}
        foreach path_end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            if {!$with_ports && [[get_property $path_end endpoint] is_top_level_port]} {
                continue
            }
            set slack [get_property $path_end slack]
            if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
                dict set worst $endpoint [list $slack $path_end]
            }
        }
        set count [dict size $worst]
        set wns ""
        set tns 0.0
        set failing 0
        set to_list {}
        dict for {endpoint entry} $worst {
            lassign $entry slack path_end
            if {$wns eq "" || $slack < $wns} {
                set wns $slack
                set worst_path $path_end
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
                lappend to_list $path_end
            }
        }
        if {$count > 0} {
            lappend to_list $worst_path
        }
        foreach path_end $to_list {
            set key "$check [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]"
            if {![dict exists $listed $key]} {
                dict set listed $key 1
                puts $paths "$label\t[path_line $check $path_end]"
            }
        }
        if {$count == 0} {
            puts $summary [format "%-6s %-22s %10s %12s %8s %9d" $check $label none none none 0]
        } else {
            puts $summary [format "%-6s %-22s %10.1f %12.1f %8d %9d" $check $label $wns $tns $failing $count]
        }
    }

    # The worst paths of each check, failing or not, for the record.
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        set key "$check [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]"
        if {![dict exists $listed $key]} {
            dict set listed $key 1
            puts $paths "worst\t[path_line $check $path_end]"
        }
    }
}
close $paths

# FAILING CONE
# Every logic cell with an output on a failing setup path, with its leakage
# at this corner as it is and as an SLVT twin. Registers are left out: an
# SLVT flop clocks out sooner and eats the hold margin of its scan hop. Clock
# tree cells carry the slack of the paths that they launch, and are left out
# too.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set cone {}
set cone_counts [dict create R 0 L 0 SL 0 macro 0]
set leakage_now 0.0
set leakage_slvt 0.0
set unknown {}
foreach cell [get_cells *] {
    if {[dict exists $registers [get_full_name $cell]]} {
        continue
    }
    set ref [get_property $cell ref_name]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set failing 0
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]] > 0} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < 0} {
            set failing 1
            break
        }
    }
    if {!$failing} {
        continue
    }
    lappend cone [get_full_name $cell]
    dict incr cone_counts [threshold $ref]
    if {[threshold $ref] eq "macro"} {
        continue
    }
    foreach {cell_name sum} [list $ref leakage_now [slvt_twin $ref] leakage_slvt] {
        if {[dict exists $leakage $cell_name]} {
            set $sum [expr {[set $sum] + [dict get $leakage $cell_name]}]
        } else {
            dict set unknown $cell_name 1
        }
    }
}
set all_counts [dict create R 0 L 0 SL 0 macro 0]
set design_leakage 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[dict exists $leakage $ref]} {
        set design_leakage [expr {$design_leakage + [dict get $leakage $ref]}]
    }
    if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
        dict incr all_counts [threshold $ref]
    }
}
set cone_file [open $report_dir/$name.cone w]
puts $cone_file [join $cone "\n"]
close $cone_file

puts $summary ""
puts $summary [format "CELLS  all %d  RVT %d  LVT %d  SLVT %d  macros %d  leakage %.4f mW" \
    [expr {[dict get $all_counts R] + [dict get $all_counts L] + [dict get $all_counts SL]}] \
    [dict get $all_counts R] [dict get $all_counts L] [dict get $all_counts SL] [dict get $all_counts macro] \
    [expr {1e-9 * $design_leakage}]]
puts $summary [format "CONE   logic cells %d  RVT %d  LVT %d  SLVT %d  macros %d  leakage %.4f mW  as SLVT %.4f mW" \
    [llength $cone] [dict get $cone_counts R] [dict get $cone_counts L] [dict get $cone_counts SL] \
    [dict get $cone_counts macro] [expr {1e-9 * $leakage_now}] [expr {1e-9 * $leakage_slvt}]]
if {[dict size $unknown] > 0} {
    puts $summary "CONE   no leakage for [lsort [dict keys $unknown]]"
}

# EXCEPTIONS
# Clocks as defined, registers by clock, the reset pins' bound and hold
# paths, the constants that case analysis leaves on the root clock mux and
# the clock gates' test enables, and the timer's own list of unconstrained
# points.
puts $summary ""
foreach clock [all_clocks] {
    puts $summary "CLOCK  [get_full_name $clock] period [get_property $clock period] ps, edges [lmap edge [$clock waveform] {expr {1e12 * $edge}}] ps"
}
set by_clock {}
foreach pin [all_registers -clock_pins] {
    dict incr by_clock [join [lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]] ,]
}
puts $summary "REGISTERS by clock: $by_clock"
foreach port [get_ports -quiet {rst_core_n rst_div2_n rst_div4_n}] {
    set bound [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 100]
    set hold [find_timing_paths -from $port -path_delay min -group_path_count 100 -endpoint_path_count 100]
    if {[llength $bound] == 0} {
        puts "grade timing: no bounded path from [get_full_name $port]"
        exit 1
    }
    set ends [lsort -unique [lmap path_end $bound {get_full_name [get_property $path_end endpoint]}]]
    set worst [tcl::mathfunc::min {*}[lmap path_end $bound {get_property $path_end slack}]]
    puts $summary [format "RESET  %s bound to %s, worst slack %.1f, hold paths %d" [get_full_name $port] $ends $worst \
        [llength $hold]]
}
with_output_to_variable disabled {report_disabled_edges}
set checks_off [dict create D 0 SI 0]
foreach line [split $disabled "\n"] {
    if {[regexp {u_clocks\.u_root_mux\.u_select|u_clocks\.u_gate_\w+\.u_icg/SE} $line]} {
        puts $summary "CASE   [string trim $line]"
    } elseif {[regexp { CLK (D|SI) when: \S+ constant} $line -> data_pin]} {
        dict incr checks_off $data_pin
    }
}
puts $summary "CASE   register checks off by constants: on D [dict get $checks_off D], on SI [dict get $checks_off SI]"
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_input_delay}
foreach line [split [string trim $unconstrained] "\n"] {
    puts $summary "SETUP  [string trim $line]"
}
puts $summary "END"
close $summary
puts "grade timing: $report_dir/$name.rpt"
