# ==============================================================================
# place_post.tcl : bus stages, gates, scan stitching and test ports
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/vbus_stages.tcl
source $flow_dir/gate_positions.tcl
source $flow_dir/scan.tcl
source $flow_dir/test_ports.tcl
