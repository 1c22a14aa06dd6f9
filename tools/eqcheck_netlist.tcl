# ==============================================================================
# eqcheck_netlist.tcl : placed netlist without the scan outputs
# ==============================================================================

# The RTL ties scan_out low while the layout stitches the chains to it, so
# those ports are compared in neither design.
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(STAGE_NETLIST)
