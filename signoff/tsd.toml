# ==============================================================================
# tsd.toml : sign-off configuration of the tsd block
# ==============================================================================

include  = ["signoff/tsd.limits.toml", "signoff/tsd_common.toml"]
design   = "design.json"
patience = 4                       # 63,000 placed cells on a 5.1 mm2 die

# The layout under judgement; another build folder with -D build=FOLDER
[vars]
build = "build/tsd"

[files]
synth = "$build/synth/tsd.v"
def   = "$build/final/tsd.def"
gds   = "$build/final/tsd.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The abstract and the boundary timing models that make views writes from the
# final layout, committed for the chip level
[[rebuilt]]
committed = "views/tsd.lef"
built     = "$build/views/tsd.lef"

[[rebuilt]]
committed = "views/tsd_*.lib"
built     = "$build/views/tsd_*.lib"
