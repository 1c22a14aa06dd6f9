# ==============================================================================
# route_eco.tcl : reroute the nets of the router's last markers
# ==============================================================================

# Detailed routing can stop with a marker that its own passes no longer
# move. The nets named in its report are ripped up and routed again from a
# new global route, with the rest of the wiring kept.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block  [ord::get_db_block]

set names {}
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $names $name] < 0} {
                lappend names $name
            }
        }
    }
}
close $file

set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 40 "Marker net $name is not in the design."
    }
    if {![$net isSpecial]} {
        lappend nets $net
    }
}
puts "Route ECO: [llength $nets] nets to reroute"

if {[llength $nets]} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 1
}
