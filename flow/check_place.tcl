# ==============================================================================
# check_place.tcl : placed design against constraints, macros and supplies
# ==============================================================================

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Object queries that find nothing are collected while the SDC is read, since
# the timer only warns of them.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(STAGE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::checked_$command ::$command
}
foreach query $unmatched {
    fail "constraint query matches nothing: $query"
}

estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
puts $text
if {[regexp {no clock|multiple clock|combinational loop|generated clock} $text]} {
    fail "check_setup reports problems (see above)"
}

# The timer counts the first stage behind an asynchronous reset input as
# unconstrained, although the SDC bounds that path by set_max_delay.
set bounded {}
foreach pin [get_fanout -from [get_ports {core_rst_n axi_rst_n vbus_rst_n}] -endpoints_only] {
    dict set bounded [get_full_name $pin] 1
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} continue
    if {![dict exists $bounded $pin]} {
        fail "unconstrained endpoint $pin"
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro [$inst getName] has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        set apart [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax], [$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
        if {$apart < $halo} {
            fail "macros [$inst getName] and [$other getName] are [expr {$apart / 1000.0}] um apart"
        }
    }
}
with_output_to_variable text { check_placement -verbose }
if {[regexp -nocase {error|violation|overlap} $text]} {
    puts $text
    fail "check_placement reports illegal cells"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            if {[incr open] <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open} {
    fail "$open supply pins are not on VDD or VSS"
}

if {[llength $failures]} {
    puts "PLACE CHECK FAILED: [llength $failures] problems"
    exit 1
}
puts "PLACE CHECK PASSED"
