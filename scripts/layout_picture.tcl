# Picture of a layout from its DEF, for the documents.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# VISIBLE OBJECTS
# Macros, placed cells and the clock nets' wires. The supply straps on M8
# and M9 would cover the whole core, so supply nets, signal wires and the
# fill cells are hidden. Display controls are passed to save_image, which
# takes them without a GUI.
set hidden {"Nets/Signal" "Nets/Power" "Nets/Ground" "Nets/Reset" "Nets/Tie off" "Nets/Scan"
    "Layers/M8" "Layers/M9" "Layers/V7" "Layers/V8" "Instances/Physical/Fill cell"
    "Instances/Physical/Welltap" "Instances/Physical/Endcap" "Misc/Instances/Pins"}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Nets/Clock" true]

# MARKED CELLS
# PICTURE_MARK lists patterns of the cells to mark, such as the cells of an ECO, and
# PICTURE_AREA (um) picks a window. The image viewer's selection is not
# available in batch mode, so the marks are drawn over the saved image: a
# red box around each cell, scaled from the window to the image size.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
    lappend options -area $area
} else {
    set die [$block getDieArea]
    set area [list 0.0 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)

if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    lassign [exec identify -format "%w %h" $::env(PICTURE_FILE)] width height
    lassign $area x_low y_low x_high y_high
    set scale_x [expr {$width / ($x_high - $x_low)}]
    set scale_y [expr {$height / ($y_high - $y_low)}]
    set draws {}
    foreach inst [$block getInsts] {
        set marked 0
        foreach pattern $::env(PICTURE_MARK) {
            if {[string match $pattern [$inst getName]]} {
                set marked 1
            }
        }
        if {!$marked} {
            continue
        }
        set box [$inst getBBox]
        set left [expr {round(([$box xMin] / double($dbu) - $x_low) * $scale_x) - 2}]
        set right [expr {round(([$box xMax] / double($dbu) - $x_low) * $scale_x) + 2}]
        set top [expr {round(($y_high - [$box yMax] / double($dbu)) * $scale_y) - 2}]
        set bottom [expr {round(($y_high - [$box yMin] / double($dbu)) * $scale_y) + 2}]
        lappend draws -draw "rectangle $left,$top $right,$bottom"
    }
    puts "picture: [expr {[llength $draws] / 2}] cells marked"
    if {[llength $draws] == 0} {
        error "picture: no cell matches $::env(PICTURE_MARK)"
    }
    exec convert $::env(PICTURE_FILE) -fill none -stroke red -strokewidth 3 {*}$draws $::env(PICTURE_FILE)
}
