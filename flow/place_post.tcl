# ==============================================================================
# place_post.tcl : bus stage placement and scan stitching
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/vbus_stages.tcl
source $flow_dir/scan.tcl
