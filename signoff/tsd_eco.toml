# ==============================================================================
# tsd_eco.toml : sign-off configuration of the release 1.3 ECO
# ==============================================================================

include  = ["signoff/tsd.limits.toml", "signoff/tsd_common.toml"]
name     = "tsd_eco"
design   = "eco/design.json"
patience = 4                       # the release 1.2 layout, 63,000 placed cells

# The sources are the patched copies that make eco-sources writes.
[vars]
build = "build/tsd_eco"

[files]
synth = "$build/synth/tsd.v"
def   = "$build/final/tsd.def"
gds   = "$build/final/tsd.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
