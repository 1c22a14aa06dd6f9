# ==============================================================================
# abstract.tcl : abstract of the final layout, every layer blocked
# ==============================================================================

# flow/abstract_lef.py then frees TopMetal2 outside the supply taps and opens
# a channel to each signal pin.
read_db $::env(STAGE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
