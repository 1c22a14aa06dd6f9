# ==============================================================================
# boundary_model.tcl : port slacks of the flat block or its model
# ==============================================================================
#
# Environment: BOUNDARY_ROLE (flat or model), LIB_FILES, NETLIST, OUT_DIR,
# CORNER; for flat SPEF_FILE and SDC_FILE, for model MODEL_LIB.

set role   $::env(BOUNDARY_ROLE)
set corner $::env(CORNER)
set out    $::env(OUT_DIR)
file mkdir $out

# SPEF lines for the antenna diodes that the final netlist leaves out
suppress_msg 1648 1650

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Ports of the block
# ------------------------------------------------------------------------------

# Declarations of the block's ports, from the head of the final netlist
set netlist [open $::env(NETLIST)]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_IHPSG13_|endmodule)} $line]} {
        break
    }
}
close $netlist
if {![llength $declarations]} {
    puts "FAIL: no port declarations in $::env(NETLIST)"
    exit 1
}

# ------------------------------------------------------------------------------
# Flat block
# ------------------------------------------------------------------------------

proc plain_budgets {resolved budgets} {
    # Each -reference_pin goes, and its register's clock arrival at this
    # corner (late for -max, early for -min, as the timer counts it) moves the
    # budget instead: an input arrives that much later, and an output is
    # captured that much later.
    set file [open $resolved]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set plain [open $budgets w]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*current_design\M} $line]} {
            continue
        }
        if {[regexp {^(set_(?:input|output)_delay) ([-0-9.eE]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
                $line -> command value head pin tail]} {
            if {[regexp {\-clock_fall} $line]} { error "falling-edge budget: $line" }
            set side [expr {[regexp {\s-min\M} $line] ? "min" : "max"}]
            set latency [get_property [get_pins $pin] arrival_${side}_rise]
            set shift [expr {$command eq "set_input_delay" ? $latency : -$latency}]
            set line "$command [format %.6f [expr {$value + $shift}]] $head$tail"
        }
        if {[regexp {get_(pins|cells|nets)} $line]} {
            error "constraint on an inner object: $line"
        }
        puts $plain $line
    }
    close $plain
}

if {$role eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design tsd
    read_spef $::env(SPEF_FILE)

    unset -nocomplain ::env(SCAN_EN_FREE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    write_sdc -digits 6 $out/flat_$corner.sdc
    plain_budgets $out/flat_$corner.sdc $out/budgets_$corner.sdc
}

# ------------------------------------------------------------------------------
# Model in a wrapper
# ------------------------------------------------------------------------------

if {$role eq "model"} {
    read_liberty $::env(MODEL_LIB)
    set wrapper [open $out/wrapper.v w]
    puts $wrapper "module tsd_boundary ([join [lmap port $declarations { lindex $port 2 }] {, }]);"
    foreach port $declarations {
        lassign $port direction range name
        puts $wrapper "  $direction $range $name;"
    }
    puts $wrapper "  tsd u_tsd ([join [lmap port $declarations { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper

    read_verilog $out/wrapper.v
    link_design tsd_boundary
    read_sdc $out/budgets_$corner.sdc
}

# ------------------------------------------------------------------------------
# Worst slack of each port
# ------------------------------------------------------------------------------

# Setup and hold slack at a port are those of the worst path that starts
# (input) or ends (output) there. A port whose net reaches no cell has no
# path, though the timer gives an input that drives nothing a slack of minus
# its input delay.
report_worst_slack -max
report_worst_slack -min
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $out/${role}_$corner.txt w]
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    set name [get_full_name $port]
    if {[llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
        set setup [get_property $port slack_max]
        set hold  [get_property $port slack_min]
    } else {
        lassign {INF INF} setup hold
    }
    puts $table [format "%-16s %-6s %s %s" $name [get_property $port direction] $setup $hold]
}
close $table
puts "$role $corner: [llength [get_ports *]] ports written to $out/${role}_$corner.txt"
