# ==============================================================================
# tsd_common.toml : sign-off settings shared by every tsd configuration
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsd_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tsd_scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Every simulation takes the kit's behavioural cores through the testbench's
# models, which add the fault that the BIST run selects per macro instance and
# port, and record the BIST accesses of each port.
[[macro]]
name  = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
         "tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_fault_models.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into 16 chains after the first global placement; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awsize", "axi_awburst"]
reason = "the interface specification, section 2, fixes the write ID at 0, the beat size at 3 (8 bytes) and the burst type at 1 (INCR)"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts are 1 to 16 beats, so the beat count less one (0 to 15, interface specification, section 2) leaves the upper four bits at 0"

[[allow]]
what   = "unread_input"
names  = ["axi_bid"]
reason = "the interface specification, section 2, ignores the response ID, since every write uses ID 0"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers, and the tester holds every reset
# steady while the chains shift.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n", "vbus_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode passes each reset port straight to its flip-flops; the tester changes a reset only between shift sequences"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the draining core reset is sampled as data by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "hard reset of the core domain, asserted asynchronously and released through a two-stage reset synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["vbus_rst_n"]
modes  = ["func"]
reason = "bus reset, asserted asynchronously and released through a two-stage reset synchronizer on vbus_clk"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The supply enters at the six TopMetal2 taps of each rail, which are the
# block's supply pins. Each tap is fed at the middle of its bar (um, from the
# layout): VDD on the bars at the die's north and south edges, VSS on the bars
# 16 um further in. The activity is that of the power-virus window of the
# workload run, whose bounds the run prints as figures.
[power]
mode    = "func"
from_ns = "virus_start_ns"
to_ns   = "virus_end_ns"
sources.VDD = [["TopMetal2",  470.970, 1858.54], ["TopMetal2", 1392.480, 1858.54], ["TopMetal2", 2313.990, 1858.54],
               ["TopMetal2",  470.970,    5.00], ["TopMetal2", 1392.480,    5.00], ["TopMetal2", 2313.990,    5.00]]
sources.VSS = [["TopMetal2",  470.970, 1842.54], ["TopMetal2", 1392.480, 1842.54], ["TopMetal2", 2313.990, 1842.54],
               ["TopMetal2",  470.970,   21.00], ["TopMetal2", 1392.480,   21.00], ["TopMetal2", 2313.990,   21.00]]

# Power at the window, 15% below release 1.1's 85.12 mW (specification
# section 9.2)
[[goal]]
figure = "power_mw"
max    = 72.0

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# At over 10,000 cells the kit's extra rules run on one core for over an
# hour on a die of this size, and a release leaves them out as well.
[decks]
extra_rules = false
