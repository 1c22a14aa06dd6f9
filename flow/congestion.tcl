# ==============================================================================
# congestion.tcl : routing congestion map of a placed DEF
# ==============================================================================
#
# The router's database cannot be read here, so global routing runs again on
# the DEF of the global-route stage, with the flow's layer adjustments, and
# the congestion heat map of that run is drawn. Its congestion report is
# written beside the picture. Runs in the GUI, off screen.

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)

source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_report_file $::env(CONGESTION_RPT) -verbose

# Heat map alone: layers, nets and cells hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
save_image -area $area -width $::env(CONGESTION_WIDTH) $::env(CONGESTION_PNG)
exit
