# ==============================================================================
# place_post.tcl : bus stages, scan stitching and test port buffers
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/vbus_stages.tcl
source $flow_dir/scan.tcl
source $flow_dir/test_ports.tcl
