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

# The ECO starts from the base's final layout and keeps every cell where it
# was. Its nets are routed on Metal2 to Metal5, so the vias and metals above
# Metal5, TopMetal1's supply grid among them, keep the base's shapes.
[frozen]
start  = "build/tsd/final/tsd.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only change on the spare cells of the base layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The abstract and the boundary timing models that make eco-views writes from
# the ECO's final layout, committed for the chip level
[[rebuilt]]
committed = "views/tsd.lef"
built     = "$build/views/tsd.lef"

[[rebuilt]]
committed = "views/tsd_*.lib"
built     = "$build/views/tsd_*.lib"
