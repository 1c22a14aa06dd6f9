# ==============================================================================
# config.mk : layout flow settings of the tsd block
# ==============================================================================

TSD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = tsd
export DESIGN_NICKNAME = tsd
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Design and libraries
# ------------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist \
              RM_IHPSG13_1P_512x32_c2_bm_bist

export SDC_FILE        = $(TSD_ROOT)/constraints/tsd_func.sdc
export SCAN_EN_FREE    = 1

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES       = $(TYP_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL      = $(TSD_ROOT)/flow/floorplan.tcl
export FLOORPLAN_UTILIZATION  = 0.52
export FLOORPLAN_ASPECT       = 1.5
export FLOORPLAN_CELL_GROWTH  = 1.15
export FLOORPLAN_CORE_MARGIN  = 10.0
export POST_FLOORPLAN_TCL     = $(TSD_ROOT)/flow/floorplan_post.tcl

# Frozen outline: the one that 52% utilization and the 3:2 aspect gave the
# frozen RTL (core 2764.80 x 1840.86 um, 487 rows of 5760 sites; die
# 2784.96 x 1863.54 um, 5,189,884 um2). floorplan.tcl holds it and reports
# the computed one beside it.
export FLOORPLAN_DIE_AREA     = 0 0 2784.960 1863.540
export FLOORPLAN_CORE_AREA    = 10.080 11.340 2774.880 1852.200

export MACRO_PLACEMENT_TCL    = $(TSD_ROOT)/flow/macros.tcl
export MACRO_HALO             = 20
export MACRO_PLACE_HALO       = 20 20
export POST_MACRO_PLACE_TCL   = $(TSD_ROOT)/flow/pins.tcl
export PIN_POSITIONS          = $(TSD_ROOT)/flow/pin_positions.tcl

export MAKE_TRACKS            = $(TSD_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL          = $(TSD_ROOT)/flow/fastroute.tcl

export PDN_TCL                = $(TSD_ROOT)/flow/pdn.tcl
export POST_PDN_TCL           = $(TSD_ROOT)/flow/pdn_post.tcl

# Spare groups on a staggered lattice (specification section 10.6)
export SPARE_PITCH            = 140

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TSD_ROOT)/flow/place_post.tcl
export SCAN_CHAINS            = 16
export SCAN_VBUS_CHAIN        = 15

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The cells' fanout limit of 8 holds on the tree too. The tree builder keeps
# it on every level from set_max_fanout, so no buffer distance is given: in
# run 2 a distance of 300 um took the core tree from 12 to 27 levels and its
# latency from 1.8 to 2.6 ns, and one of 160 um to 42 levels and 3.5 ns.
# Skew is bounded at 200 ps, since the builder otherwise spends up to 1 ns of
# it on data paths.
export PRE_CTS_TCL            = $(TSD_ROOT)/flow/clock_root.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_MAX_SKEW           = 0.2
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW)

# Timing is repaired only once the constraints are read again against the
# built tree (port budgets follow its mean arrival).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TSD_ROOT)/flow/cts_post.tcl
export TSD_SDC_FILE           = $(TSD_ROOT)/constraints/tsd_func.sdc

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = TopMetal1

export PRE_GLOBAL_ROUTE_TCL   = $(TSD_ROOT)/flow/route_pre.tcl
export POST_DETAIL_ROUTE_TCL  = $(TSD_ROOT)/flow/route_eco.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold reads about 0.07 ns better here than at sign-off (run 2: 0.1 ns kept
# in the flow, 0.029 ns left at the fast corner). The SRAM inputs, which read
# worse still, get more in flow/cts_post.tcl.
export HOLD_SLACK_MARGIN      = 0.1
export OR_SEED                = 1

# Sign-off's extraction reads long nets slower than the flow's estimate, so
# repairs stop 35% short of each limit. A weak gate's 1.2 mm net read 1.78 ns
# in the flow and 2.37 at sign-off against 2.507 (run 3), and at 20% three
# pins stayed 18 ps over the slew limit (run 6). A 35% slew margin alone
# left one register output at 313.7 fF against 300 (run 7a); with 35% on
# both, no pin is over either limit (run 7b). The TopMetal1 spacing marker
# that a 35% margin left in run 3b is now rerouted by the route ECO.
export SLEW_MARGIN            = 35
export CAP_MARGIN             = 35

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows are
# filled with plain fill cells only.
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
