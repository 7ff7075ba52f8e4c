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

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
