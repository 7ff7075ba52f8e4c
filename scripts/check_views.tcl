set failures 0
proc verdict {ok item detail} {
    global failures
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr failures
    }
}

# ABSTRACT
# The technology LEF first, for the layers that the abstract names.
read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
set design $::env(DESIGN)
set master [[ord::get_db] findMaster $design]
verdict [expr {$master ne "NULL"}] "LEF macro" $design
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        lappend supply_pins "$name:[join [lsort -unique $layers] /]"
        continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
}
set obstructions [llength [$master getObstructions]]
verdict [expr {[llength $supply_pins] == 2}] "LEF supply pins" [join $supply_pins " "]
verdict [expr {$obstructions > 0}] "LEF obstructions" "$obstructions shapes"
verdict [expr {[dict size $lef_pins] > 0}] "LEF signal pins" "[dict size $lef_pins] pins"

# LIBERTY
# Each file holds one library, named as the file, with one cell.
foreach liberty $::env(CHECK_LIBS) {
    read_liberty $liberty
    set library [file rootname [file tail $liberty]]
    set cells [get_lib_cells -quiet $library/$design]
    verdict [expr {[llength $cells] == 1}] "$library cell" $design
    if {[llength $cells] != 1} {
        continue
    }
    set lib_pins {}
    foreach port [get_lib_pins $library/$design/*] {
        if {![$port is_bus]} {
            dict set lib_pins [get_name $port] [get_property $port direction]
        }
    }
    set missing [lmap name [dict keys $lef_pins] {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]
    set extra [lmap name [dict keys $lib_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]
    set turned {}
    dict for {name direction} $lef_pins {
        if {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne $direction} {
            lappend turned "$name ($direction, [dict get $lib_pins $name])"
        }
    }
    verdict [expr {[llength $missing] == 0}] "$library every LEF pin" \
        "[dict size $lib_pins] pins; missing: [join $missing { }]"
    verdict [expr {[llength $extra] == 0}] "$library no other pin" [join $extra " "]
    verdict [expr {[llength $turned] == 0}] "$library directions" [join $turned " "]
}

# PIN ORDER
set csv [open $::env(CHECK_PINS)]
gets $csv
set listed {}
while {[gets $csv line] >= 0} {
    lappend listed [lindex [split $line ,] 0]
}
close $csv
set unlisted [lmap name [dict keys $lef_pins] {expr {$name in $listed ? [continue] : $name}}]
verdict [expr {[llength $unlisted] == 0 && [llength $listed] == [dict size $lef_pins]}] "pin order" \
    "[llength $listed] lines; unlisted: [join $unlisted { }]"

# FILES
set absent [lmap name $::env(CHECK_FILES) {expr {[file exists $name] && [file size $name] > 0 ? [continue] : $name}}]
verdict [expr {[llength $absent] == 0}] "hand-off files" \
    "[llength $::env(CHECK_FILES)] files; empty or missing: [join $absent { }]"

if {$failures > 0} {
    puts "views: $failures checks failed"
    exit 1
}
