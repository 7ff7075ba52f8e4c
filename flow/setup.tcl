set design $::env(DESIGN)
source $::env(LAYOUT_STEPS)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
# From the clock tree on, a stage sets both_corners and is timed and repaired
# at the slow and the fast corner together. The macros have one view, which
# serves both.
if {[info exists both_corners]} {
    define_corners slow fast
    foreach liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner slow $liberty
    }
    foreach liberty [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $liberty
    }
}

# DESIGN
# A stage starts from the database of the stage before it, or from the
# netlist when there is none.
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $results/1_synth.v
    link_design $design
}
# The grade's stages time as the sign-off timer does (USE_TIMER_SETTINGS).
if {[info exists ::env(USE_TIMER_SETTINGS)] && $::env(USE_TIMER_SETTINGS) == 1} {
    source $::env(TIMER_SETTINGS)
}
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_unmatched [regexp -all -line {not found} [utl::teeStringEnd]]

# RC
# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's 51 ohm/um average. M8 and M9 carry only the grid and have no
# resistance in the platform's settings, which stops the drop analysis.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LAYERS
# Signals stay on M1 to M7. The rows and tracks come with the floorplan,
# which sets the layers itself.
set signal_layers M2-M7
set clock_layers M4-M7
if {[info exists input_db]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set_dont_use $::env(DONT_USE)
