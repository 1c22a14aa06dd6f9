# ==============================================================================
# abstract.tcl : abstract of the final layout, every layer blocked
# ==============================================================================

# flow/abstract_lef.py frees TopMetal2 outside the supply taps afterwards.
read_db $::env(STAGE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
