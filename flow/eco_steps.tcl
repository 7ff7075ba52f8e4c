# New cells are legalized with every other cell locked. The fill within two
# rows and 3 um of a new cell's first place gives way first, and is put back
# after routing.
proc legalize_new {insts} {
    global removed_fill
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set margin [expr {3 * $dbu}]
    set names [dict create]
    foreach inst $insts {
        dict set names [$inst getName] 1
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set x_low [expr {$x - $margin}]
        set x_high [expr {$x + $width + $margin}]
        set y_low [expr {$y - 2 * $row_height}]
        set y_high [expr {$y + 3 * $row_height}]
        foreach other [$block getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} {
                continue
            }
            lassign [$other getLocation] ox oy
            if {$ox >= $x_low && $ox < $x_high && $oy >= $y_low && $oy < $y_high} {
                lappend removed_fill [$other getName]
                odb::dbInst_destroy $other
            }
        }
    }

    set status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]]} {
            continue
        }
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_connect
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $status $name]} {
            $inst setPlacementStatus [dict get $status $name]
        }
    }
    check_placement -verbose
}
