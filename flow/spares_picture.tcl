# ==============================================================================
# spares_picture.tcl : spare groups of a layout, used ones apart
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# A group is in use once an output of one of its cells other than the tie
# cells drives a net.
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_(?!tie)} [$inst getName] -> group]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $used $group] < 0} {
            lappend used $group
        }
    }
}
puts "Spare groups in use: [llength $used] ([join [lsort $used] {, }])"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
select -type Inst -name spare_* -highlight 0
foreach group $used {
    select -type Inst -name ${group}_* -highlight 1
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::fit
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
