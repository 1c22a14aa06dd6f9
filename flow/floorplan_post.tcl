# ==============================================================================
# floorplan_post.tcl : scan swap and macro tie cells
# ==============================================================================

set flow_dir [file dirname [info script]]

source $flow_dir/scan.tcl
source $flow_dir/ties.tcl
