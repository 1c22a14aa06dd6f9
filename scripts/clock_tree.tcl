# ==============================================================================
# clock_tree.tcl : clock skew and insertion delay of the layout
# ==============================================================================
#
# Environment: LAYOUT_DEF, TECH_LEF, CELL_LEFS, LIB_FILES, SDC_FILE, SPEF_FILE
# (or "placement" for a placement estimate), CLOCKS.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Latency is reported without the sign-off derates, as the tree itself gives it.
unset_timing_derate

if {$::env(SPEF_FILE) eq "placement"} {
    puts "note: parasitics estimated from placement, not extracted"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    if {![file exists $::env(SPEF_FILE)]} {
        puts "FAIL: no parasitics file $::env(SPEF_FILE)"
        puts "clock_tree: FAIL"
        exit 1
    }
    read_spef $::env(SPEF_FILE)
}

set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Sinks by clock
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
        continue
    }
    dict lappend sinks [get_name $clocks] $pin
}

# Arrival at each sink, rise edge, late and early
foreach clock $::env(CLOCKS) {
    if {![dict exists $sinks $clock]} {
        fail "clock $clock reaches no register"
        continue
    }
    set pins [dict get $sinks $clock]
    set root_net [get_full_name [get_nets $clock]]
    set untreed 0
    set late {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$arrival eq "" || $early eq "" || abs($arrival) > 1e6} {
            fail "[get_full_name $pin] has no clock arrival"
            continue
        }
        lappend late $arrival
        if {[get_full_name [get_nets -of_objects $pin]] eq $root_net} { incr untreed }
    }
    if {$untreed} {
        fail "clock $clock has no tree: $untreed sinks hang on the port's own net"
    }
    if {![llength $late]} continue
    set sorted [lsort -real $late]
    set minimum [lindex $sorted 0]
    set maximum [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "%-9s sinks %6d  insertion min %7.1f ps  mean %7.1f ps  max %7.1f ps  skew %6.1f ps" \
        $clock [llength $late] [expr {$minimum * 1e3}] [expr {$mean * 1e3}] [expr {$maximum * 1e3}] \
        [expr {($maximum - $minimum) * 1e3}]]
    puts [format "FIGURE %s_insertion_ps=%.1f %s_skew_ps=%.1f" $clock [expr {$mean * 1e3}] $clock [expr {($maximum - $minimum) * 1e3}]]
}

if {$failures} {
    puts "clock_tree: FAIL, $failures faults"
    exit 1
}
puts "clock_tree: PASS, every register clock pin has a propagated arrival"
exit 0
