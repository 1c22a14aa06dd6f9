# ==============================================================================
# tsd_extra_rules.toml : the kit's extra DRC rules on a layout of the tsd block
# ==============================================================================
#
# The release bars leave the kit's extra rules out at this size (over an hour
# on one core). This configuration runs the DRC deck with them, alone:
#
#   signoff run signoff/tsd_extra_rules.toml --only drc -D build=FOLDER --out OUT
#
# Its result is recorded in the run record of the release it was run on.

include  = "signoff/tsd.limits.toml"
name     = "tsd_extra_rules"
design   = "design.json"
patience = 4

[vars]
build = "build/tsd"

[files]
synth = "$build/synth/tsd.v"
def   = "$build/final/tsd.def"
gds   = "$build/final/tsd.gds"

[[mode]]
name = "func"
sdc  = ["constraints/tsd_func.sdc"]

# The kit's SRAM macros of the block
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

[decks]
extra_rules = true
