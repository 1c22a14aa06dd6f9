# ==============================================================================
# eco.tcl : scrambling control of PES records on spare cells
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE_ODB)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The cells' fanout limit (specification section 12.5)
set fanout_limit 8

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A spare is free while every input is on its group's tie nets and no output
# is connected.
proc spare_is_free {inst} {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        if {[$iterm isOutputSignal]} { return 0 }
        if {[$iterm getMTerm] ne "" && [[$iterm getMTerm] getName] eq "CLK"} continue
        if {![string match ${group}_tie*_low [$net getName]]} { return 0 }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z]+)[0-9]+$} [$inst getName] -> kind] && [spare_is_free $inst]} {
        dict lappend spares $kind $inst
    }
}
puts "Free spares: [join [lmap kind [lsort [dict keys $spares]] { format "%s %d" $kind [llength [dict get $spares $kind]] }] {, }]"

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The free spare of a kind nearest to a point, taken out of the free list
proc take_spare {kind point} {
    global spares
    set best ""
    foreach inst [dict get $spares $kind] {
        if {$best eq "" || [distance [center $inst] $point] < [distance [center $best] $point]} {
            set best $inst
        }
    }
    if {$best eq ""} { utl::error FLW 70 "No free spare $kind is left." }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
    $best setDoNotTouch 0
    puts [format "  %-18s for %s" [$best getName] $::purpose]
    return $best
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# The layers that the ECO leaves as they are, the [frozen] layers of its
# sign-off configuration. A touched net is routed again from scratch, so one
# whose wire reaches these layers must not be touched.
set frozen_layers {TopVia1 TopMetal1 TopVia2 TopMetal2}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $layers }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [lsearch -exact $layers [$layer getName]] < 0} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}

proc on_frozen_layers {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::frozen_layers} { return 1 }
    }
    return 0
}

set touched {}

proc touch {net} {
    global touched
    if {$net eq "NULL" || [lsearch -exact $touched $net] >= 0} return
    if {[on_frozen_layers $net]} {
        utl::error FLW 75 "Net [$net getName] is wired on a frozen layer and cannot be routed again."
    }
    $net setDoNotTouch 0
    lappend touched $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} { utl::error FLW 71 "Net $name exists already." }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 72 "Net [$net getName] has no driving cell."
}

proc loads_of {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

# The register of an RTL name, found by its output net
proc register {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 73 "No register output $name." }
    return [[driver_of $net] getInst]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 74 "[$inst getName]/$pin is unconnected." }
    return $net
}

# A net that carries the same signal as net, through non-inverting buffers,
# with room for more loads and no wire on a frozen layer, the one with a pin
# nearest to the point. A tap adds the wire from that pin to the new load,
# so a net with no pin within tap_reach gets a spare buffer beside its
# nearest pin, which relays the signal on a net of its own. Where every net
# is full, a spare buffer takes over the load nearest to it.
set tap_reach [expr {100 * $dbu}]

proc nearest_pin {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set here [center [$iterm getInst]]
        if {$best eq "" || [distance $here $point] < [distance $best $point]} {
            set best $here
        }
    }
    return $best
}

proc tap {net count point} {
    global fanout_limit tap_reach
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
                lappend tree [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    set best ""
    set relay ""
    foreach candidate $tree {
        if {[on_frozen_layers $candidate] || [loads_of $candidate] + 1 > $fanout_limit} continue
        set pin [nearest_pin $candidate $point]
        if {$relay eq "" || [distance $pin $point] < [distance [nearest_pin $relay $point] $point]} {
            set relay $candidate
        }
        if {[loads_of $candidate] + $count > $fanout_limit} continue
        if {$best eq "" || [distance $pin $point] < [distance [nearest_pin $best $point] $point]} {
            set best $candidate
        }
    }
    if {$best ne "" && [distance [nearest_pin $best $point] $point] <= $tap_reach} {
        touch $best
        return $best
    }
    if {$relay ne ""} {
        set ::purpose "relay of [$relay getName]"
        set buffer [take_spare buf [nearest_pin $relay $point]]
        set output [new_net eco_relay_[incr ::relay_count]]
        connect $buffer A $relay
        connect $buffer X $output
        return $output
    }
    set ::purpose "relay of [$net getName]"
    set buffer [take_spare buf $point]
    set moved ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$moved eq "" || [distance [center [$iterm getInst]] [center $buffer]] < [distance [center [$moved getInst]] [center $buffer]]} {
            set moved $iterm
        }
    }
    set output [new_net eco_[$buffer getName]]
    connect [$moved getInst] [[$moved getMTerm] getName] $output
    connect $buffer A $net
    connect $buffer X $output
    return $output
}

# The reset pins of a spare flip-flop are held high by a spare inverter
# whose input stays tied low. The group's tie-high cell has no connection in
# the base, so the sign-off would count it as an added cell.
proc group_high {inst} {
    global block
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    set net [$block findNet ${group}_high]
    if {$net eq "NULL"} {
        set ::purpose "high level of $group"
        set invert [take_spare inv [center $inst]]
        set net [new_net ${group}_high]
        connect $invert Y $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental

# transport_scrambling_control is bits 7:6 of the header word, which the
# packet path presents at the take cycle.
set scrambling [list [pin_net [register {u_pid_lookup.stage_word[7][6]}] Q] \
                     [pin_net [register {u_pid_lookup.stage_word[7][7]}] Q]]

# Scrambling control of each ticket slot: two flip-flops on the free clock,
# each holding its value through a multiplexer while the slot's clock gate
# enable is low. Their outputs take the names of the RTL's registers, so that
# equivalence checks pair them by name.
set slot_bits {}
foreach slot {0 1} {
    set gate   [$block findInst u_pes_parser.g_ticket\[$slot\].u_ticket_gate.u_cell]
    set enable [pin_net $gate GATE]
    set near   [center [register u_pes_parser.g_ticket\[$slot\].slot_header]]
    foreach bit {0 1} {
        set ::purpose "slot $slot scrambling bit $bit"
        set flop [take_spare dff $near]
        set hold [take_spare mux [center $flop]]
        set q    [new_net "u_pes_parser.g_ticket\\\[$slot\\\].slot_scrambling\\\[$bit\\\]"]
        set d    [new_net eco_ticket_scrambling_${slot}_${bit}_next]
        connect $flop Q $q
        connect $flop D $d
        connect $flop RESET_B [group_high $flop]
        connect $hold A0 $q
        connect $hold A1 [tap [lindex $scrambling $bit] 1 [center $hold]]
        connect $hold S [tap $enable 1 [center $hold]]
        connect $hold X $d
        dict set slot_bits $slot $bit $q
    }
}

# PES data records: info[3:2] of the output register takes the head slot's
# scrambling control when the record type is PES data (2), and keeps its
# value otherwise, which for PES data was 0. The descriptor holds info in
# bits 31:0 and the record type in bits 62:59.
set type_high [pin_net [register {u_pes_parser.pes_desc_q[60]}] D]
set type_low  [pin_net [register {u_pes_parser.pes_desc_q[59]}] D]
set head      [pin_net [register u_pes_parser.ticket_head] Q]
set outputs   [list [register {u_pes_parser.pes_desc_q[2]}] [register {u_pes_parser.pes_desc_q[3]}]]
set near      [center [lindex $outputs 0]]

set ::purpose "PES data record type"
set invert [take_spare inv $near]
set select [take_spare nor $near]
set type_high_n [new_net eco_pes_type_high_n]
set pes_data    [new_net eco_pes_data_record]
connect $invert A [tap $type_high 1 [center $invert]]
connect $invert Y $type_high_n
connect $select A $type_high_n
connect $select B [tap $type_low 1 [center $select]]
connect $select Y $pes_data

foreach bit {0 1} {
    set ::purpose "info bit [expr {$bit + 2}]"
    set flop   [lindex $outputs $bit]
    set old    [pin_net $flop D]
    set choose [take_spare mux $near]
    set merge  [take_spare mux [center $flop]]
    set value  [new_net eco_pes_scrambling_$bit]
    set next   [new_net eco_pes_info_[expr {$bit + 2}]]
    connect $choose A0 [dict get $slot_bits 0 $bit]
    connect $choose A1 [dict get $slot_bits 1 $bit]
    connect $choose S [tap $head 1 [center $choose]]
    connect $choose X $value
    connect $merge A0 $old
    connect $merge A1 $value
    connect $merge S $pes_data
    connect $merge X $next
    connect $flop D $next
}

# PES header records: a slot's header flag is cleared when the packet's
# scrambling control is not 00.
set ::purpose "PES header of clear packets"
set flags [lmap slot {0 1} { register u_pes_parser.g_ticket\[$slot\].slot_header }]
set near  [center [lindex $flags 0]]
set clear [take_spare nor $near]
set clear_net [new_net eco_packet_clear]
connect $clear A [tap [lindex $scrambling 0] 1 [center $clear]]
connect $clear B [tap [lindex $scrambling 1] 1 [center $clear]]
connect $clear Y $clear_net
foreach flop $flags slot {0 1} {
    set old  [pin_net $flop D]
    set both [take_spare and [center $flop]]
    set next [new_net eco_slot_header_${slot}_next]
    connect $both A $old
    connect $both B $clear_net
    connect $both X $next
    connect $flop D $next
}

# ------------------------------------------------------------------------------
# Tie nets left without a load
# ------------------------------------------------------------------------------

foreach net $touched {
    if {[string match spare_*_tie*_low [$net getName]] && [loads_of $net] == 0} {
        puts "  [$net getName] drives nothing now"
    }
}

# ------------------------------------------------------------------------------
# Timing of the changed paths
# ------------------------------------------------------------------------------

# Hold is held to the flow's margin at the fast corner with placement
# estimates. An endpoint short of it gets a spare delay cell ahead of its
# data pin, and the check is made again.
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc endpoints {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {![string match eco_* [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
    }
    return $pins
}

proc delay_before {pin} {
    global block
    set iterm [$block findITerm [get_full_name $pin]]
    set flop  [$iterm getInst]
    set ::purpose "hold at [get_full_name $pin]"
    set delay [take_spare delay [center $flop]]
    set net   [new_net eco_delay_[incr ::delays]]
    connect $delay A [$iterm getNet]
    connect $flop [[$iterm getMTerm] getName] $net
    connect $delay X $net
}

for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach pin [endpoints] {
        set setup [get_property $pin slack_max]
        set hold  [get_property $pin slack_min]
        puts [format "Round %d: %-52s setup %7.3f ns, hold %7.3f ns" $round [get_full_name $pin] $setup $hold]
        if {$hold < $hold_margin} { lappend short $pin }
    }
    if {![llength $short]} break
    foreach pin $short { delay_before $pin }
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# The touched nets are routed again on Metal2 to Metal5, so that TopMetal1
# and its supply grid keep the base's shapes. Every other wire is kept.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Touched nets: [llength $touched]"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -or_seed 1 -droute_end_iter 64 -verbose 1 \
    -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
check_antennas -report_file $::env(ECO_ANTENNA)

estimate_parasitics -global_routing
foreach pin [endpoints] {
    puts [format "Routed: %-52s setup %7.3f ns, hold %7.3f ns" [get_full_name $pin] \
              [get_property $pin slack_max] [get_property $pin slack_min]]
}

write_db $::env(ECO_ODB)
