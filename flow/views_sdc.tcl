# ==============================================================================
# views_sdc.tcl : constraints of one mode, resolved on the final layout
# ==============================================================================

# One corner is loaded, the slow one. With several, the writer names the
# first corner's library on every driving cell.
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach lib $::env(VIEWS_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_spef $::env(VIEWS_DIR)/tsd_$corner.spef

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -digits 4 $::env(VIEWS_DIR)/tsd_$::env(VIEWS_MODE).sdc
