# ==============================================================================
# abstract_access.tcl : routing trial of the LEF abstract in a wrapper
# ==============================================================================
#
# Environment: TECH_LEF, BLOCK_LEF, WRAPPER_DEF (from abstract_wrapper.py),
# TRACKS_TCL, OUT_DIR.

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)
read_def $::env(WRAPPER_DEF)
source $::env(TRACKS_TCL)

set start [clock milliseconds]
set_routing_layers -signal Metal2-TopMetal1
global_route
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -no_timing -skip_antennas
set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
write_def $::env(OUT_DIR)/wrapper_routed.def

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set inst  [$block findInst u_tsd]
if {$inst eq "NULL" || [$inst getOrient] ne "R0"} {
    puts "FAIL: no block instance u_tsd in its north orientation"
    puts "abstract_access: FAIL"
    exit 1
}
set offset [[$inst getTransform] getOffset]
set origin_x [lindex $offset 0]
set origin_y [lindex $offset 1]
set outline [list $origin_x $origin_y [expr {$origin_x + [[$inst getMaster] getWidth]}] \
                 [expr {$origin_y + [[$inst getMaster] getHeight]}]]

proc microns {value} {
    return [format "%.3f" [expr {$value / $::units}]]
}

# ------------------------------------------------------------------------------
# Obstructions of the abstract, in wrapper coordinates
# ------------------------------------------------------------------------------

set obstructions [dict create]
foreach box [[$inst getMaster] getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
              [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
}

# Distance between two boxes, 0 where they touch or overlap
proc gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
    set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
    return [expr {hypot($dx, $dy)}]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc inside {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}

proc clip {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

# Smallest distance from a metal box to the obstruction of its layer
proc clearance {layer box} {
    set nearest inf
    if {[dict exists $::obstructions $layer]} {
        foreach obstruction [dict get $::obstructions $layer] {
            set nearest [expr {min($nearest, [gap $box $obstruction])}]
        }
    }
    return $nearest
}

proc spacing {layer} {
    return [[$::tech findLayer $layer] getSpacing]
}

# Metal boxes of a wire by layer, vias taken apart into their layers
proc wire_boxes {wire} {
    set boxes {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {![$shape isVia]} {
            lappend boxes [list [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set frame [$via getBBox]
        set x [expr {[$shape xMin] - [$frame xMin]}]
        set y [expr {[$shape yMin] - [$frame yMin]}]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            lappend boxes [list [$layer getName] \
                [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
        }
    }
    return $boxes
}

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

set signal_pins 0
set reached 0
set unrouted 0
set obstructed 0
set obstructed_listed 0
set off_pin 0
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    incr signal_pins
    set name [$mterm getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "$name: no wire"
        incr unrouted
        continue
    }
    set boxes [wire_boxes [$net getWire]]

    # wire onto the pin and onto the wrapper's port
    set pins {}
    set pin_boxes {}
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            lappend pins [list [[$geometry getTechLayer] getName] \
                [list [expr {[$geometry xMin] + $origin_x}] [expr {[$geometry yMin] + $origin_y}] \
                      [expr {[$geometry xMax] + $origin_x}] [expr {[$geometry yMax] + $origin_y}]]]
            lappend pin_boxes [lindex $pins end]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach port [$bpin getBoxes] {
                lappend pins [list [[$port getTechLayer] getName] \
                    [list [$port xMin] [$port yMin] [$port xMax] [$port yMax]]]
            }
        }
    }
    set joined 0
    foreach pin $pins {
        lassign $pin pin_layer pin_box
        foreach item $boxes {
            lassign $item layer box
            if {$layer eq $pin_layer && [overlaps $box $pin_box]} {
                incr joined
                break
            }
        }
    }
    if {[llength $pins] != 2 || $joined != 2} {
        fail "$name: the wire joins $joined of [llength $pins] pin and port shapes"
        incr unrouted
        continue
    }
    incr reached

    # Inside the outline the chip may add metal only on the pin itself.
    foreach item $boxes {
        lassign $item layer box
        if {![overlaps $box $outline]} {
            continue
        }
        set part [clip $box $outline]
        set covered 0
        foreach pin $pin_boxes {
            lassign $pin pin_layer pin_box
            if {$layer eq $pin_layer && [inside $part $pin_box]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "$name: wire on $layer enters the block off the pin"
            incr off_pin
            break
        }
    }

    # An obstruction is foreign metal, so the wire must keep its spacing.
    set worst inf
    set worst_layer ""
    foreach item $boxes {
        lassign $item layer box
        set distance [clearance $layer $box]
        if {$distance < [spacing $layer] && $distance < $worst} {
            set worst $distance
            set worst_layer $layer
        }
    }
    if {$worst_layer ne ""} {
        incr obstructed
        if {[incr obstructed_listed] <= 20} {
            puts "FAIL: $name: wire on $worst_layer [microns $worst] um from the obstruction,\
                  [microns [spacing $worst_layer]] um needed"
        }
    }
}

if {$signal_pins == 0} {
    fail "the abstract has no signal pins"
}
if {$obstructed > 0} {
    fail "$obstructed of $signal_pins signal pins are reached only through the obstruction"
}

# ------------------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------------------

set taps 0
set taps_joined 0
set supply_boxes {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            lappend supply_boxes [list [$net getName] [[$sbox getTechLayer] getName] \
                [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        }
    }
}

foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set rail [$mterm getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            incr taps
            set layer [[$geometry getTechLayer] getName]
            set tap [list [expr {[$geometry xMin] + $origin_x}] [expr {[$geometry yMin] + $origin_y}] \
                          [expr {[$geometry xMax] + $origin_x}] [expr {[$geometry yMax] + $origin_y}]]
            set own 0
            set foreign 0
            foreach item $supply_boxes {
                lassign $item owner box_layer box
                if {$box_layer ne $layer} {
                    continue
                }
                if {$owner eq $net_name && [overlaps $box $tap]} {
                    incr own
                } elseif {$owner ne $net_name && [gap $box $tap] < [spacing $layer]} {
                    incr foreign
                }
            }
            set tap_text "$rail tap [microns [lindex $tap 0]] [microns [lindex $tap 1]]"
            if {$own == 0} {
                fail "$tap_text on $layer: no supply line of $rail on it"
            } elseif {$foreign > 0} {
                fail "$tap_text on $layer: a line of the other rail within [microns [spacing $layer]] um"
            } else {
                incr taps_joined
            }
        }
    }
}

if {$taps == 0} {
    fail "the abstract has no supply taps"
}
foreach item $supply_boxes {
    lassign $item owner layer box
    set distance [clearance $layer $box]
    if {$distance < [spacing $layer]} {
        fail "supply line of $owner on $layer [microns $distance] um from the obstruction"
    }
}

# ------------------------------------------------------------------------------
# Router's checks
# ------------------------------------------------------------------------------

set wiring_faults [check_wiring]
drt::check_drc -output_file $::env(OUT_DIR)/check_drc.rpt -fixed_pairs on
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    fail "the router stored no DRC result"
    set markers unknown
} else {
    set markers [$category getMarkerCount]
    if {$markers != 0} {
        fail "the router's check found $markers DRC markers ($::env(OUT_DIR)/check_drc.rpt)"
    }
}
if {$wiring_faults != 0} {
    fail "the router's wiring check found $wiring_faults opens or dead ends"
}

puts "FIGURE signal_pins=$signal_pins reached=$reached unrouted=$unrouted obstructed=$obstructed off_pin=$off_pin"
puts "FIGURE supply_taps=$taps taps_joined=$taps_joined drc_markers=$markers wiring_faults=$wiring_faults"
puts [format "FIGURE route_seconds=%.1f" $route_seconds]
if {$failures > 0} {
    puts "abstract_access: FAIL"
    exit 1
}
puts "abstract_access: PASS, $reached of $signal_pins signal pins and $taps_joined of $taps supply taps reached from outside the block"
exit 0
