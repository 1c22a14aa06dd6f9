# ==============================================================================
# tsd.toml : sign-off configuration of the tsd block
# ==============================================================================

include = "signoff/tsd.limits.toml"
design  = "design.json"

[files]
synth = "build/tsd/synth/tsd.v"
def   = "build/tsd/final/tsd.def"
gds   = "build/tsd/final/tsd.gds"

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

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into 16 chains after the first global placement; scan_out is tied low in the RTL"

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
# block's supply pins, so the drop analysis feeds each net there.
[power]
mode = "func"
