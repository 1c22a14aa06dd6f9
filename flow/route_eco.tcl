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

# ------------------------------------------------------------------------------
# TopMetal1 shapes of one net
# ------------------------------------------------------------------------------

# The router's checker passes two unjoined TopMetal1 shapes of one net that
# stand closer than the layer's spacing, such as a via landing diagonal to
# the end of the same net's wire, but the kit's rule TM1.b and sign-off's
# routing check do not (run 15). flow/tm1_notch.py finds them in a DEF of
# the routed design and gives a patch of the layer's width that joins the
# two shapes. Rerouting the net drew the same shapes again, even with a
# blockage over the gap, so the patch is added as a special wire of the
# net, and the check runs again.
set scratch $::env(RESULTS_DIR)/route_eco_tm1.def
set dbu [$block getDbUnitsPerMicron]
set top1 [[ord::get_db_tech] findLayer TopMetal1]
foreach pass {find confirm} {
    write_def $scratch
    set found [split [string trim [exec -ignorestderr python3 [file dirname [info script]]/tm1_notch.py \
                                       $scratch $::env(TECH_LEF)]] "\n"]
    puts "TopMetal1 notches, $pass: [llength $found] nets"
    if {![llength $found]} break
    if {$pass eq "confirm"} {
        utl::error FLW 42 "[llength $found] nets keep unjoined TopMetal1 shapes closer than the spacing."
    }
    foreach line $found {
        lassign $line name x1 y1 x2 y2
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 41 "TopMetal1 net $name is not in the design."
        }
        set patch [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $patch $top1 [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] DRCFILL
        puts "TopMetal1 patch on $name: $x1 $y1 $x2 $y2 um"
    }
}
file delete $scratch
