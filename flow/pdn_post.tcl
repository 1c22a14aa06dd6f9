# ==============================================================================
# pdn_post.tcl : supply pins at the taps, grid check
# ==============================================================================

set block [ord::get_db_block]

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

source [file dirname [info script]]/spares.tcl
