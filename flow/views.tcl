set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# A session writes either the views that need no timing (VIEW_CORNER empty)
# or the timing views of one corner. Each corner's Liberty comes from a
# session with only that corner's libraries loaded, because with both loaded
# the fast model takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
if {$corner ne ""} {
    foreach liberty [concat $::env(VIEW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
        read_liberty $liberty
    }
}
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$corner eq ""} {
    # ABSTRACT
    # Every layer that the block uses is blocked over the whole die, so the
    # top routes nothing across it. Pins keep their own shapes.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # NETLIST
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $views/$design.v

    # PIN ORDER
    # One line a signal pin, side by side, in order along each side: west
    # and east from south to north, north and south from west to east.
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$die xMin]} {
            set side west
            set position $y
        } elseif {[$box xMax] >= [$die xMax]} {
            set side east
            set position $y
        } elseif {[$box yMax] >= [$die yMax]} {
            set side north
            set position $x
        } elseif {[$box yMin] <= [$die yMin]} {
            set side south
            set position $x
        } else {
            error "views: pin [$bterm getName] is not on the die edge"
        }
        lappend pins [list [lsearch {west north east south} $side] $position [$bterm getName] \
            [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
    set csv [open $views/${design}_pins.csv w]
    puts $csv "pin,direction,side,layer,x,y"
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
        puts $csv [join [lrange $pin 2 end] ,]
    }
    close $csv
    puts "pin order: [llength $pins] signal pins"

    # DATABASE, DEF AND GDS
    file copy -force $::env(ROUTE_DB) $views/$design.odb
    file copy -force [file rootname $::env(ROUTE_DB)].def $views/$design.def
    file copy -force $::env(GDS_FILE) $views/$design.gds
} else {
    # CONSTRAINTS
    # A copy of the functional constraints without set_driving_cell, since
    # the model would count the clock port's driver into every arc.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # PARASITICS
    # The kit has one set of extraction rules, so both corners' SPEF hold the
    # same wires. The timer reads back the written file.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
    report_parasitic_annotation

    # TIMING MODEL
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}
