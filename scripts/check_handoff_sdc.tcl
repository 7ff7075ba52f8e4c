set failures 0
proc verdict {ok item detail} {
    global failures
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

# NETLIST
foreach liberty $::env(CHECK_LIB_FILES) {
    read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN)

# CLOCK GATES
# This timer takes a constant on a clock gate's enable or test enable as
# stopping the gate's clock, while the gate still passes it. test_mode holds
# every test enable constant in both modes and the free core gate's enable
# is tied high, so the session cuts those pins. Otherwise the free branch
# (functional mode) or every branch (shift mode) would go unclocked.
set gates [get_cells -filter "ref_name =~ ICG*" *]
foreach gate $gates {
    set test_enable [get_pins [get_full_name $gate]/SE]
    disconnect_pin [get_full_name [get_nets -of_objects $test_enable]] $test_enable
}
set enable [get_pins $::env(FREE_CLOCK_GATE)/ENA]
disconnect_pin [get_full_name [get_nets -of_objects $enable]] $enable
puts "clock gates: [llength $gates], test enables and the free gate's enable cut"

# CONSTRAINTS
# Warnings (an object that matches nothing, above all) are caught with the
# report text, since the reader goes on after them.
set sdc $::env(CHECK_SDC)
set name [file tail $sdc]
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts $text
set warnings [regexp -all -line -inline {^(Warning|Error).*$} $text]
verdict [expr {!$read_error}] "$name read" [expr {$read_error ? $message : "without error"}]
verdict [expr {[llength $warnings] == 0}] "$name warnings" "[llength $warnings] [lindex $warnings 0]"
if {$read_error} {
    puts "hand-off constraints: $failures checks failed"
    exit 1
}

# PORTS
# A port is constrained when a timed path starts or ends at it. A port from
# which case analysis blocks every path has no path even when unconstrained
# ones are asked for, and is counted apart, as is a clock port of the other
# mode, which only reaches the root clock mux.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set constrained 0
set blocked {}
set other_clocks {}
set unconstrained {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_sources} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set side -from
    } else {
        set side -to
    }
    if {[llength [find_timing_paths $side $port -path_delay max -group_path_count 1]] > 0} {
        incr constrained
    } elseif {$port_name in $::env(CHECK_CLOCK_PORTS)} {
        lappend other_clocks $port_name
    } elseif {[llength [find_timing_paths $side $port -path_delay max -group_path_count 1 -unconstrained]] > 0} {
        lappend unconstrained $port_name
    } else {
        lappend blocked $port_name
    }
}
set clock_ports [lmap source $clock_sources {expr {[llength [get_ports -quiet $source]] ? $source : [continue]}}]
verdict [expr {[llength $unconstrained] == 0}] "$name every port" \
    "$constrained timed; clock [join $clock_ports { }]; other mode's clock [join $other_clocks { }]"
verdict 1 "$name ports without path" [join $blocked " "]
if {[llength $unconstrained] > 0} {
    puts "unconstrained: [join $unconstrained { }]"
}

if {$failures > 0} {
    puts "hand-off constraints: $failures checks failed"
    exit 1
}
