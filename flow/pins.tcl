# ==============================================================================
# pins.tcl : block pins at their frozen positions
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fixed positions
# ------------------------------------------------------------------------------

# Release 1.0 placed the pins by interface with place_pins, around the placed
# macros. Its positions are now part of the frozen floorplan, so that a chip
# built around release 1.0 keeps every pin where it was.
source $::env(PIN_POSITIONS)

# Later steps keep the pins where they are.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}

puts "Pins: [llength [$block getBTerms]] placed from $::env(PIN_POSITIONS)"
