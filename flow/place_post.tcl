# ==============================================================================
# place_post.tcl : bus stages, scan stitching and test port buffers
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/vbus_stages.tcl
source $flow_dir/scan.tcl
source $flow_dir/test_ports.tcl

# The bus wires between the stages get no repeater: they cross the span on
# TopMetal1, where no cell can stand (vbus_route.tcl).
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_vbus_pipe[./]stage_north} [$inst getName]]} {
        set net [[$inst findITerm Q] getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 1 }
    }
}
