set failures 0
proc verdict {ok item detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

# MODEL AND TOP
# The neighbors' clocks take the block's insertion delay, from the model's
# clock tree paths at the smallest input slew.
set model $::env(CHECK_MODEL)
set corner [string toupper [lindex [split [file rootname [file tail $model]] _] end]]
set text [read [open $model]]
foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
    if {![regexp $pattern $text -> value]} {
        puts "FAIL top timing: no $side clock tree path in $model"
        exit 1
    }
    set ::block_insertion_$side $value
}
puts "block insertion at $corner: $::block_insertion_min to $::block_insertion_max ps"

foreach liberty [concat $::env(CHECK_CELL_LIBS) [list $model]] {
    read_liberty $liberty
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design doubs_prp_top
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(CHECK_TOP_SDC)} message]
set text [sta::redirect_string_end]
puts $text
set warnings [regexp -all -line -inline {^(Warning|Error).*$} $text]
verdict [expr {!$read_error && [llength $warnings] == 0}] "$corner top constraints" \
    [expr {$read_error ? $message : "[llength $warnings] warnings [lindex $warnings 0]"}]
if {$read_error} {
    exit 1
}

# ONE PATH OF EACH PORT GROUP
# The worst setup and hold path into and out of each group. A group or
# direction without a timed path fails like a miss.
proc worst_path {side ports delay} {
    set path_ends [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
        return {}
    }
    set path_end [lindex $path_ends 0]
    return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

foreach group {smp rep cfg res} {
    foreach direction {input output} {
        set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
        if {[llength $ports] == 0} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set found [worst_path $side $ports $delay]
            set item "$corner ${group}_ $direction $check"
            if {[llength $found] == 0} {
                verdict 0 $item "no timed path"
                continue
            }
            lassign $found slack start end
            verdict [expr {$slack >= 0}] $item [format "%+.1f ps  %s -> %s" $slack $start $end]
        }
    }
}

# Every port of the groups is timed.
set untimed {}
set count 0
foreach port [get_ports {smp_* rep_* cfg_* res_*}] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    incr count
    if {[llength [find_timing_paths $side $port -path_delay max -group_path_count 1]] == 0} {
        lappend untimed [get_full_name $port]
    }
}
verdict [expr {[llength $untimed] == 0}] "$corner every group port" \
    "[expr {$count - [llength $untimed]}] of $count timed [join [lrange $untimed 0 9] { }]"

if {$failures > 0} {
    puts "top timing: $failures checks failed"
    exit 1
}
