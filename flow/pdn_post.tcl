# ==============================================================================
# pdn_post.tcl : frees the bus corridor and checks the supplies
# ==============================================================================

set block [ord::get_db_block]

# The TopMetal1 blockage only kept pdngen's own straps out of the corridor.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# pdngen makes pins wherever its straps meet the die edge. The block's supply
# pins are the TopMetal2 taps alone.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set taps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend taps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    foreach tap [lsort -unique $taps] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin {*}$tap
        $bpin setPlacementStatus FIRM
    }
    check_power_grid -net $net
}
