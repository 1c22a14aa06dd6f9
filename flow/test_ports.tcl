# ==============================================================================
# test_ports.tcl : buffers at the scan and test ports
# ==============================================================================
#
# Sourced after scan stitching. The chains reach scan_in and scan_out only
# once the ports have been buffered, and port buffering leaves test_mode out
# because it is under case analysis, so each of these ports gets its buffer
# here. The buffers are kept out of later repairs, which would remove them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_buffer {inst} {
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# Pin centre, pulled into the core
proc port_location {bterm core dbu} {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Ports that meet logic
# ------------------------------------------------------------------------------

set buffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(scan_in|scan_out|scan_en|test_mode)(\[[0-9]+\])?$} $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue

    set direct 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
        if {![is_buffer [$iterm getInst]]} { set direct 1 }
    }
    if {!$direct} continue

    set label [string map {[ _ ] ""} $name]
    set location [port_location $bterm $core $dbu]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_ports $name]] \
                        -location $location -buffer_name ${label}_port -net_name ${label}_port]
    } else {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports $name] \
                        -location $location -buffer_name ${label}_port -net_name ${label}_port]
    }
    set_dont_touch [$buffer getName]
    lappend buffered $name
}

puts "Test ports: [llength $buffered] buffered ([join $buffered {, }])"
