# ==============================================================================
# Makefile : synthesis, layout and checks of the tsd block
# ==============================================================================
#
# Each stage runs again only when the content of its inputs changes: its stamp
# under build/tsd/stamps holds the SHA-256 of its input files and commands.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
PYTHON      ?= python3
THREADS     := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD        := build/tsd
STAMPS       := $(BUILD)/stamps

RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/tsd_func.sdc constraints/tsd_scan_shift.sdc

FLOW_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_positions.tcl flow/tracks.tcl \
                flow/fastroute.tcl flow/pdn.tcl flow/pdn_post.tcl flow/spares.tcl flow/scan.tcl flow/ties.tcl \
                flow/floorplan_post.tcl flow/place_post.tcl \
                flow/vbus_stages.tcl flow/gate_positions.tcl flow/test_ports.tcl
CTS_SCRIPTS   := flow/clock_root.tcl flow/cts_post.tcl
ROUTE_SCRIPTS := flow/route_pre.tcl flow/route_eco.tcl flow/tm1_notch.py

export FLOW_HOME PDK_ROOT PLATFORM_DIR

.PHONY: all ci-flow synth floorplan place check-place equivalence equivalence-placed equivalence-final early check-floorplan check-floorplan-test \
        check-floorplan-spare-test spare-usage views \
        cts global-route route finish picture spares-picture congestion ir-map doc-pictures cell-breakdown fanout-probe power-whole-run
all: ci-flow equivalence check-floorplan

# $(call stage,NAME,INPUT FILES,OUTPUT FILES,COMMANDS)
define stage
	@mkdir -p $(STAMPS)
	@sum=$$( { sha256sum $(2); echo '$(subst ','"'"',$(4))'; } | sha256sum | cut -c1-64 ); \
	if [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && ls $(3) >/dev/null 2>&1; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    echo "$(1): running"; \
	    { $(4); } && echo "$$sum" > $(STAMPS)/$(1); \
	fi
endef

include tools/flow.mk

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

PICTURE := $(BUILD)/pictures/final.png

# The picture shows the final layout unless PICTURE_LAYOUT names another DEF.
PICTURE_LAYOUT ?= $(FINAL_DEF)

picture: finish
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_LAYOUT) PICTURE_PNG=$(PICTURE) PICTURE_RESOLUTION=2.0 \
	    openroad -exit flow/picture.tcl > $(BUILD)/pictures/final.log 2>&1

# Spare groups of the final layout (first highlight colour), those that a
# metal-only change has taken into use in the second
SPARES_PICTURE := $(BUILD)/pictures/spares.png

spares-picture: finish
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_PNG=$(abspath $(SPARES_PICTURE)) \
	    PICTURE_WIDTH=1400 openroad -gui flow/spares_picture.tcl > $(BUILD)/pictures/spares.log 2>&1
	@grep '^Spare groups in use' $(BUILD)/pictures/spares.log
	@test -s $(SPARES_PICTURE)

# Congestion map of the global route: the router's database is exported as a
# DEF by the global-route stage, and global routing runs again on it here with
# the same layer adjustments, for its heat map (flow/congestion.tcl).
CONGESTION := $(BUILD)/pictures/congestion.png

congestion: global-route
	@mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(GRT_DEF) CONGESTION_PNG=$(CONGESTION) CONGESTION_WIDTH=1100 \
	    CONGESTION_RPT=$(BUILD)/pictures/congestion.rpt \
	    openroad -threads $(THREADS) -gui flow/congestion.tcl > $(BUILD)/pictures/congestion.log 2>&1
	@grep -A10 'Final congestion report' $(BUILD)/pictures/congestion.log
	convert $(CONGESTION) -colors 64 PNG8:$(CONGESTION)
	@test -s $(CONGESTION)

# Cells that the layout adds to the synthesized netlist, by kind
CELL_BREAKDOWN := $(BUILD)/final/cell_breakdown.txt

cell-breakdown: finish
	$(PYTHON) scripts/cell_breakdown.py --synth $(SYNTH_NETLIST) --def $(FINAL_DEF) --netlist $(FINAL_NET) \
	    | tee $(CELL_BREAKDOWN)

# Spare cells that a metal-only change has taken into use, by role
SPARE_DEF ?= $(FINAL_DEF)

spare-usage:
	$(PYTHON) scripts/spare_usage.py $(SPARE_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Mean power over the whole workload run: the power check alone, on copies
# of the configuration and its shared settings without the power-virus window
POWER_WHOLE := $(BUILD)/power_whole

power-whole-run: finish
	@mkdir -p $(POWER_WHOLE)
	@test "$$(grep -c '_ns *= *"virus_' signoff/tsd_common.toml)" = 2
	sed -e '/^from_ns *=/d' -e '/^to_ns *=/d' signoff/tsd_common.toml > $(POWER_WHOLE)/tsd_common.toml
	sed -e 's|"signoff/tsd_common.toml"|"$(POWER_WHOLE)/tsd_common.toml"|' signoff/tsd.toml > $(POWER_WHOLE)/tsd.toml
	@test "$$(grep -c '_ns *= *"virus_' $(POWER_WHOLE)/tsd_common.toml)" = 0
	@grep -q '"$(POWER_WHOLE)/tsd_common.toml"' $(POWER_WHOLE)/tsd.toml
	signoff run $(POWER_WHOLE)/tsd.toml --only power -D build=$(BUILD) --out $(POWER_WHOLE)/signoff -j 4 \
	    | tee $(POWER_WHOLE)/signoff.log
	@grep -q '^PASS  power' $(POWER_WHOLE)/signoff.log

# Fanout limit that the timer takes from the cell library (specification
# section 12.5)
fanout-probe:
	PROBE_NETLIST=scripts/fanout_probe.v sta -no_init -no_splash -exit scripts/fanout_probe.tcl

# Static IR drop over the die, from the sign-off run's voltage reports, and
# the worst cells at the power-virus power and at 1.25 times it
IR_MAP := $(BUILD)/pictures/ir_drop.png

# The map reads the voltage reports of the sign-off run unless IR_MAP_RUN
# names another run's folder.
IR_MAP_RUN ?= build/signoff/tsd

ir-map:
	@mkdir -p $(BUILD)/pictures
	$(PYTHON) scripts/ir_map.py $(IR_MAP_RUN)/ir $(BUILD)/pictures/ir_drop.ppm --scale 1.25 \
	    | tee $(BUILD)/pictures/ir_drop.txt
	convert $(BUILD)/pictures/ir_drop.ppm -scale 400% -colors 64 PNG8:$(IR_MAP)

# The committed pictures in doc/ are these four, reduced to 64 colours.
doc-pictures: picture congestion ir-map spares-picture
	convert $(PICTURE) -colors 64 PNG8:doc/layout.png
	convert $(SPARES_PICTURE) -colors 64 PNG8:doc/spares.png
	cp $(CONGESTION) doc/congestion.png
	cp $(IR_MAP) doc/ir_drop.png

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ci-flow: check-place

early: place
	signoff run signoff/tsd.toml --early $(PLACED_DEF) --out build/early

FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
                  --fastroute flow/fastroute.tcl --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach lef,$(SRAM_LEFS),--lef $(lef))

check-floorplan: place
	$(FLOORPLAN_CHECK)

# The bad input is the placed design with one stream pin moved to the east
# edge; the target passes only when the checker fails on exactly that pin.
check-floorplan-test: place
	@mkdir -p $(BUILD)/tests
	$(PYTHON) tests/cases/pin_wrong_edge.py $(PLACED_DEF) $(BUILD)/tests/pin_wrong_edge.def
	@if $(subst $(PLACED_DEF),$(BUILD)/tests/pin_wrong_edge.def,$(FLOORPLAN_CHECK)) > $(BUILD)/tests/pin_wrong_edge.log 2>&1; then \
	    cat $(BUILD)/tests/pin_wrong_edge.log; echo "check-floorplan-test: the checker passed a pin on the wrong edge"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/tests/pin_wrong_edge.log
	@if [ "$$(grep -c '^FAIL' $(BUILD)/tests/pin_wrong_edge.log)" != 1 ] || ! grep -q '^FAIL: pin ts_data\[5\] .*east' $(BUILD)/tests/pin_wrong_edge.log; then \
	    echo "check-floorplan-test: the checker failed for another reason"; exit 1; \
	fi
	@echo "check-floorplan-test: the checker caught the misplaced pin"

# The bad input is the placed design without the spare group whose loss
# leaves the most logic cells out of a whole group's 200 um reach; the target
# passes only when the checker fails on exactly those cells. The group count
# drops by one, which the checker prints but does not fail on.
SPARE_TEST := $(BUILD)/tests/spare_group_removed

check-floorplan-spare-test: place
	@mkdir -p $(BUILD)/tests
	$(PYTHON) tests/cases/def_spare_group_removed.py $(PLACED_DEF) $(SPARE_TEST).def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef | tee $(SPARE_TEST).txt
	@if $(subst $(PLACED_DEF),$(SPARE_TEST).def,$(FLOORPLAN_CHECK)) > $(SPARE_TEST).log 2>&1; then \
	    cat $(SPARE_TEST).log; echo "check-floorplan-spare-test: the checker passed cells out of spare reach"; exit 1; \
	fi
	@grep '^spare\|^FAIL' $(SPARE_TEST).log
	@cells=$$(sed -n 's/.* taken out, \([0-9]*\) logic cells .*/\1/p' $(SPARE_TEST).txt); \
	if [ -z "$$cells" ] || [ "$$(grep -c '^FAIL' $(SPARE_TEST).log)" != 1 ] || \
	   ! grep -q "^FAIL: $$cells logic cells have no whole spare group within 200 um" $(SPARE_TEST).log; then \
	    echo "check-floorplan-spare-test: the checker failed for another reason or on another count"; exit 1; \
	fi
	@echo "check-floorplan-spare-test: the checker caught the cells out of spare reach"

# ==============================================================================
# Own checks of the final layout, after the sign-off run
# ==============================================================================
#
# Each check-* target runs one script on the final layout and prints its
# figure and a PASS or FAIL line. Each test-* target runs the same script on
# a bad copy made by tests/cases and passes only when the script fails on it.
# The inputs can be overridden, for example with the placed design:
#   make own-checks FINAL_DEF=build/tsd/place/tsd.def FINAL_NET=build/tsd/place/tsd.v FINAL_GDS=...

FINAL_DEF    ?= $(BUILD)/final/tsd.def
FINAL_NET    ?= $(BUILD)/final/tsd.v
FINAL_GDS    ?= $(BUILD)/final/tsd.gds
SIGNOFF_OUT  ?= build/signoff/tsd
FINAL_SPEF   ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
IR_DIR       ?= $(SIGNOFF_OUT)/ir
OWN          := build/owncheck
KLAYOUT_PY   := $(or $(PYTHON_EXE),$(PYTHON))

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
TYP_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
SRAM_MODELS  := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
CELL_MODELS  := $(OWN)/models/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
STUCK_MACRO  := RM_IHPSG13_1P_64x64_c2_bm_bist

OWN_CHECKS := check-scan-shift check-reset-x check-bist check-utilization check-clock-tree check-tm2 check-ir-clock \
              check-boundary-model check-abstract-access check-beat-queue
OWN_TESTS  := $(subst check-,test-,$(OWN_CHECKS)) test-final-equivalence

.PHONY: signoff own-checks own-tests own-models prove-beat-queue $(OWN_CHECKS) $(OWN_TESTS) \
        check-final-equivalence check-start-position test-start-position

# SIGNOFF_ARGS adds options, such as '--record -j 10' for the run whose
# figures runs/signoff.csv keeps. The views are built ahead of the run, which
# compares them with the committed ones, and the final netlist is proved
# equal to the placed one after it.
SIGNOFF_ARGS ?=

signoff: finish
	status=0; $(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/tsd.toml $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# $(call own_summary,TARGETS)
define own_summary
	@passed=0; failed=0; for target in $(1); do \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "$$target: failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; test $$failed = 0
endef

own-checks:
	$(call own_summary,$(OWN_CHECKS))

own-tests:
	$(call own_summary,$(OWN_TESTS))

# Zero-delay flip-flops lose bits behind a buffered clock, so the copy of the
# kit's cell models gives each flip-flop and latch output 0.1 ns.
own-models:
	@mkdir -p $(OWN)/models
	sed -e 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #(0.1) (Q\2, /' \
	    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(OWN)/models/sg13g2_stdcell.v
	@test "$$(grep -c 'buf #(0.1) (Q' $(OWN)/models/sg13g2_stdcell.v)" -gt 10

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

# $(call scan_shift,NETLIST,FOLDER)
define scan_shift
	@mkdir -p $(2)
	$(PYTHON) scripts/scan_chains.py $(1) $(2)/chains.svh | tee $(2)/chains.log
	$(GATE_SIM) --top scan_shift_tb -I $(2) $(CELL_MODELS) $(SRAM_MODELS) $(1) scripts/scan_shift_tb.sv \
	    > $(2)/scan_shift.log 2>&1 || true
	@grep -h '^chain\|^FAIL\|^scan_shift:' $(2)/scan_shift.log
	@grep -q '^scan_shift: PASS' $(2)/scan_shift.log
endef

check-scan-shift: own-models
	$(call scan_shift,$(FINAL_NET),$(OWN)/scan)

test-scan-shift: own-models
	@mkdir -p $(OWN)/cases
	$(PYTHON) tests/cases/netlist_edit.py scan-enable $(FINAL_NET) $(OWN)/cases/scan_enable.v
	@if $(MAKE) --no-print-directory check-scan-shift FINAL_NET=$(OWN)/cases/scan_enable.v OWN=$(OWN)/cases > $(OWN)/cases/scan_enable.log 2>&1; then \
	    echo "test-scan-shift: the check passed a chain whose first flip-flop never shifts"; exit 1; fi
	@grep '^FAIL' $(OWN)/cases/scan_enable.log
	@test "$$(grep -c '^FAIL: chain' $(OWN)/cases/scan_enable.log)" = 1 && grep -q '^FAIL: chain  3:' $(OWN)/cases/scan_enable.log
	@echo "test-scan-shift: the check caught the broken chain 3"

# ------------------------------------------------------------------------------
# Control outputs after reset, BIST
# ------------------------------------------------------------------------------

# $(call gate_run,TEST,NETLIST,MODELS,LOG)
define gate_run
	@mkdir -p $(dir $(4))
	$(GATE_SIM) --top gate_tb $(CELL_MODELS) $(3) $(2) scripts/gate_tb.sv +test=$(1) > $(4) 2>&1 || true
	@grep -h '^FAIL\|^FIGURE\|^$(1):' $(4) | head -30
	@grep -q '^$(1): PASS' $(4)
endef

check-reset-x: own-models
	$(call gate_run,reset,$(FINAL_NET),$(SRAM_MODELS),$(OWN)/gate/reset.log)

check-bist: own-models
	$(call gate_run,bist,$(FINAL_NET),$(SRAM_MODELS),$(OWN)/gate/bist.log)

test-reset-x: own-models
	@mkdir -p $(OWN)/cases
	$(PYTHON) tests/cases/netlist_edit.py undriven $(FINAL_NET) $(OWN)/cases/undriven.v
	@if $(MAKE) --no-print-directory check-reset-x FINAL_NET=$(OWN)/cases/undriven.v OWN=$(OWN)/cases > $(OWN)/cases/undriven.log 2>&1; then \
	    echo "test-reset-x: the check passed an undriven bist_done"; exit 1; fi
	@grep '^FAIL' $(OWN)/cases/undriven.log
	@grep -q '^FAIL: bist_done unknown in 400 of 400 cycles' $(OWN)/cases/undriven.log
	@echo "test-reset-x: the check caught the unknown bist_done"

test-bist: own-models
	@mkdir -p $(OWN)/cases/stuck
	$(PYTHON) tests/cases/sram_stuck_bit.py $(KIT_REF)/sg13g2_sram/verilog/$(STUCK_MACRO).v $(OWN)/cases/stuck/$(STUCK_MACRO).v
	@if $(MAKE) --no-print-directory check-bist OWN=$(OWN)/cases \
	        SRAM_MODELS="$(filter-out %/$(STUCK_MACRO).v,$(SRAM_MODELS)) $(OWN)/cases/stuck/$(STUCK_MACRO).v" \
	        CELL_MODELS="$(CELL_MODELS)" > $(OWN)/cases/stuck.log 2>&1; then \
	    echo "test-bist: the BIST passed a macro with a stuck output bit"; exit 1; fi
	@grep '^FIGURE\|^FAIL' $(OWN)/cases/stuck.log
	@grep -q '^FAIL: bist_fail is 1' $(OWN)/cases/stuck.log
	@echo "test-bist: the BIST found the stuck bit"

# ------------------------------------------------------------------------------
# Utilization, clock tree
# ------------------------------------------------------------------------------

UTILIZATION = LAYOUT_DEF=$(1) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CELL_LEFS="$(CELL_LEFS)" \
              UTILIZATION_LIMIT=52 openroad -exit -no_init scripts/utilization.tcl

check-utilization:
	@mkdir -p $(OWN)
	$(call UTILIZATION,$(FINAL_DEF)) > $(OWN)/utilization.log 2>&1 || true
	@grep -h '^core\|^standard\|^FIGURE\|^FAIL\|^utilization:' $(OWN)/utilization.log
	@grep -q '^utilization: PASS' $(OWN)/utilization.log

test-utilization:
	@mkdir -p $(OWN)/cases
	$(PYTHON) tests/cases/def_extra_macros.py $(FINAL_DEF) $(OWN)/cases/extra_macros.def
	@if $(MAKE) --no-print-directory check-utilization FINAL_DEF=$(OWN)/cases/extra_macros.def OWN=$(OWN)/cases; then \
	    echo "test-utilization: the check passed a core holding every macro twice"; exit 1; fi
	@grep -q '^utilization: FAIL, .* is over 52%' $(OWN)/cases/utilization.log
	@echo "test-utilization: the check caught the overfull core"

CLOCK_TREE = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(1) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
             CELL_LEFS="$(CELL_LEFS)" LIB_FILES="$(TYP_LIBS)" SDC_FILE=constraints/tsd_func.sdc \
             SPEF_FILE=$(2) CLOCKS="core_clk vbus_clk" openroad -exit -no_init -threads 4 scripts/clock_tree.tcl

check-clock-tree:
	@mkdir -p $(OWN)
	$(call CLOCK_TREE,$(FINAL_DEF),$(FINAL_SPEF)) > $(OWN)/clock_tree.log 2>&1 || true
	@grep -h '^note\|^core_clk\|^vbus_clk\|^FIGURE\|^FAIL\|^clock_tree:' $(OWN)/clock_tree.log | head -30
	@grep -q '^clock_tree: PASS' $(OWN)/clock_tree.log

test-clock-tree:
	@mkdir -p $(OWN)/cases
	$(PYTHON) tests/cases/def_clock_cut.py $(FINAL_DEF) $(OWN)/cases/clock_cut.def
	@if $(MAKE) --no-print-directory check-clock-tree FINAL_DEF=$(OWN)/cases/clock_cut.def OWN=$(OWN)/cases; then \
	    echo "test-clock-tree: the check passed a flip-flop without a clock"; exit 1; fi
	@grep -q '^FAIL: .*/CLK is reached by 0 clocks' $(OWN)/cases/clock_tree.log
	@echo "test-clock-tree: the check caught the unclocked flip-flop"

# ------------------------------------------------------------------------------
# TopMetal2 spacing, IR drop at the clock tree
# ------------------------------------------------------------------------------

check-tm2:
	@mkdir -p $(OWN)
	$(KLAYOUT_PY) scripts/tm2_spacing.py $(FINAL_GDS) > $(OWN)/tm2.log 2>&1 || true
	@cat $(OWN)/tm2.log
	@grep -q '^tm2_spacing: PASS' $(OWN)/tm2.log

test-tm2:
	@mkdir -p $(OWN)/cases
	$(KLAYOUT_PY) tests/cases/gds_tm2_close.py $(FINAL_GDS) $(OWN)/cases/tm2_close.gds
	@if $(MAKE) --no-print-directory check-tm2 FINAL_GDS=$(OWN)/cases/tm2_close.gds OWN=$(OWN)/cases; then \
	    echo "test-tm2: the check passed a wide line 3 um from a tap bar"; exit 1; fi
	@grep -q '^FAIL: 3.000 um between TopMetal2 lines' $(OWN)/cases/tm2.log
	@echo "test-tm2: the check caught the close line"

check-ir-clock:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/ir_clock.py $(FINAL_NET) $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv \
	    --supply 1.2 --limit 1.2 > $(OWN)/ir_clock.log 2>&1 || true
	@cat $(OWN)/ir_clock.log
	@grep -q '^ir_clock: PASS' $(OWN)/ir_clock.log

# The voltage reports here are synthetic: the parser and the limit are tested,
# not the sign-off report's own layout.
test-ir-clock:
	@mkdir -p $(OWN)/cases
	$(PYTHON) tests/cases/ir_voltage_synthetic.py $(FINAL_NET) $(OWN)/cases/ir_good
	$(PYTHON) tests/cases/ir_voltage_synthetic.py $(FINAL_NET) $(OWN)/cases/ir_hot --hot-mv 20
	$(MAKE) --no-print-directory check-ir-clock IR_DIR=$(OWN)/cases/ir_good OWN=$(OWN)/cases/good
	@if $(MAKE) --no-print-directory check-ir-clock IR_DIR=$(OWN)/cases/ir_hot OWN=$(OWN)/cases/hot; then \
	    echo "test-ir-clock: the check passed a clock gate 20 mV below VDD"; exit 1; fi
	@grep -q '^FAIL: VDD: 20.00 mV' $(OWN)/cases/hot/ir_clock.log
	@echo "test-ir-clock: the check caught the hot clock gate"

# ------------------------------------------------------------------------------
# Boundary timing model against the flat block
# ------------------------------------------------------------------------------

# The block's own port budgets time the final netlist with its SPEF, and a
# wrapper that holds the block as its Liberty model, at the slow and fast
# corners. BOUNDARY_MODELS is the folder of the models under test.
BOUNDARY_MODELS  ?= $(VIEWS)
BOUNDARY_CORNERS := slow_1p08V_125C fast_1p32V_m40C

BOUNDARY_FLAT  = BOUNDARY_ROLE=flat CORNER=$(1) LIB_FILES="$(call corner_libs,$(1))" NETLIST=$(FINAL_NET) \
                 SPEF_FILE=$(VIEWS)/tsd_$(1).spef SDC_FILE=$(VIEWS)/tsd_func_model.sdc OUT_DIR=$(OWN)/boundary \
                 sta -no_init -threads 2 -exit scripts/boundary_model.tcl > $(OWN)/boundary/flat_$(1).log 2>&1
BOUNDARY_MODEL = BOUNDARY_ROLE=model CORNER=$(1) LIB_FILES="$(call corner_libs,$(1))" NETLIST=$(FINAL_NET) \
                 MODEL_LIB=$(BOUNDARY_MODELS)/tsd_$(1).lib OUT_DIR=$(OWN)/boundary \
                 sta -no_init -threads 1 -exit scripts/boundary_model.tcl > $(OWN)/boundary/model_$(1).log 2>&1

check-boundary-model:
	@rm -rf $(OWN)/boundary && mkdir -p $(OWN)/boundary
	( $(foreach corner,$(BOUNDARY_CORNERS),$(call background,$(call BOUNDARY_FLAT,$(corner)) && $(call BOUNDARY_MODEL,$(corner)))) \
	  $(await) ) || true
	$(PYTHON) scripts/boundary_model.py $(OWN)/boundary $(BOUNDARY_CORNERS) > $(OWN)/boundary_model.log 2>&1 || true
	@cat $(OWN)/boundary_model.log
	@grep -q '^boundary_model: PASS' $(OWN)/boundary_model.log

# The bad copy of the slow model asks 0.5 ns more setup of ts_data[5].
test-boundary-model:
	@mkdir -p $(OWN)/cases/models
	cp $(VIEWS)/tsd_fast_1p32V_m40C.lib $(OWN)/cases/models/
	$(PYTHON) tests/cases/liberty_arc_shift.py $(VIEWS)/tsd_slow_1p08V_125C.lib $(OWN)/cases/models/tsd_slow_1p08V_125C.lib \
	    --pin 'ts_data[5]' --timing-type setup_rising --add 0.5
	@if $(MAKE) --no-print-directory check-boundary-model BOUNDARY_MODELS=$(OWN)/cases/models OWN=$(OWN)/cases \
	        > $(OWN)/cases/boundary_model.log 2>&1; then \
	    echo "test-boundary-model: the check passed a model that asks 0.5 ns more setup of ts_data[5]"; exit 1; fi
	@grep '^FAIL' $(OWN)/cases/boundary_model.log
	@test "$$(grep -c '^FAIL' $(OWN)/cases/boundary_model.log)" = 1 && \
	    grep -q '^FAIL: slow_1p08V_125C setup ts_data\[5\]: model .* -\(49\|50\)[0-9]\.[0-9] ps$$' $(OWN)/cases/boundary_model.log
	@echo "test-boundary-model: the check caught the shifted setup arc of ts_data[5]"

# ------------------------------------------------------------------------------
# Chip-level access to the LEF abstract
# ------------------------------------------------------------------------------

# A wrapper die holds the abstract as a macro. The router joins a port on the
# wrapper's edge to each signal pin, and TopMetal2 lines join the supply
# taps. ABSTRACT_LEF is the abstract under test.
ABSTRACT_LEF ?= $(VIEWS)/tsd.lef

check-abstract-access:
	@rm -rf $(OWN)/access && mkdir -p $(OWN)/access
	$(PYTHON) scripts/abstract_wrapper.py $(ABSTRACT_LEF) $(OWN)/access/wrapper.def
	$(call ABSTRACT_ROUTE,$(ABSTRACT_LEF),$(OWN)/access) || true
	@grep -h '^FIGURE\|^FAIL\|^abstract_access:' $(OWN)/access/access.log | head -30
	@grep -q '^abstract_access: PASS' $(OWN)/access/access.log

# The bad copy is obstructed on Metal1 to TopMetal1 over the whole block,
# pins included, as the abstract of release 1.0 was. The router reaches
# such pins all the same, so the check must fail on the obstruction alone.
test-abstract-access:
	@mkdir -p $(OWN)/cases
	$(PYTHON) tests/cases/lef_full_obstruction.py $(ABSTRACT_LEF) $(OWN)/cases/full_obstruction.lef
	@if $(MAKE) --no-print-directory check-abstract-access ABSTRACT_LEF=$(OWN)/cases/full_obstruction.lef OWN=$(OWN)/cases \
	        > $(OWN)/cases/abstract_access.log 2>&1; then \
	    echo "test-abstract-access: the check passed an abstract that obstructs every pin"; exit 1; fi
	@grep '^FAIL: [0-9]\|^FIGURE' $(OWN)/cases/access/access.log
	@grep -q '^FAIL: \([1-9][0-9]*\) of \1 signal pins are reached only through the obstruction$$' $(OWN)/cases/access/access.log
	@if grep '^FAIL' $(OWN)/cases/access/access.log | grep -v 'from the obstruction, \|reached only through the obstruction$$'; then \
	    echo "test-abstract-access: the check failed for another reason"; exit 1; fi
	@echo "test-abstract-access: the check caught every obstructed pin"
# Beat queue without the bq_last reset
# ------------------------------------------------------------------------------

# The section assembler is proved equal at its ports, from reset on, to a copy
# whose bq_last is never reset, so that bit is never read before it is
# written. The proof reads the RTL, not the layout, and a proof that is not
# finished within BEAT_QUEUE_LIMIT seconds fails.
BEAT_QUEUE_RTL   ?= rtl/section_assembler.sv
BEAT_QUEUE_LIMIT := 900

check-beat-queue:
	@rm -rf $(OWN)/beat_queue && mkdir -p $(OWN)/beat_queue
	$(PYTHON) scripts/beat_queue_copy.py $(BEAT_QUEUE_RTL) $(OWN)/beat_queue/section_assembler_unreset.sv
	BEAT_QUEUE_REFERENCE=$(BEAT_QUEUE_RTL) BEAT_QUEUE_UNRESET=$(OWN)/beat_queue/section_assembler_unreset.sv \
	    BEAT_QUEUE_DIR=$(OWN)/beat_queue timeout $(BEAT_QUEUE_LIMIT) yosys -q -l $(OWN)/beat_queue/proof.log \
	    -c scripts/beat_queue_proof.tcl > $(OWN)/beat_queue.log 2>&1 || true
	@grep -h '^FAIL\|^beat_queue:' $(OWN)/beat_queue.log || echo "beat_queue: FAIL, no result (see $(OWN)/beat_queue/proof.log)"
	@grep -q '^beat_queue: PASS' $(OWN)/beat_queue.log

prove-beat-queue: check-beat-queue

# The bad copy reads section_last at the tail of the queue, a slot that holds
# no beat, so its copy without the reset differs there.
test-beat-queue:
	@mkdir -p $(OWN)/cases/tail_read
	$(PYTHON) tests/cases/beat_queue_tail_read.py rtl/section_assembler.sv $(OWN)/cases/tail_read/section_assembler.sv
	@if $(MAKE) --no-print-directory check-beat-queue BEAT_QUEUE_RTL=$(OWN)/cases/tail_read/section_assembler.sv \
	        OWN=$(OWN)/cases > $(OWN)/cases/tail_read/check.log 2>&1; then \
	    echo "test-beat-queue: the proof passed a section_last read from an empty slot"; exit 1; fi
	@grep '^FAIL' $(OWN)/cases/tail_read/check.log
	@grep -q '^FAIL: u_beat_queue_watch.last_seen not proved equal' $(OWN)/cases/tail_read/check.log
	@echo "test-beat-queue: the proof failed on the section_last read from an empty slot"

# ------------------------------------------------------------------------------
# Start position load of control mutant 94
# ------------------------------------------------------------------------------

# The section assembler is proved equal at its ports, from reset on, to a copy
# whose start_position gate also opens on a short length field of a section
# started in the packet. start_position is compared only with start_valid set
# and starts_stopped clear. A proof not finished within START_POSITION_LIMIT
# seconds fails. The sign-off's mutation check proves that mutant equivalent
# itself, so this proof is not among the own checks.
START_POSITION_RTL    ?= rtl/section_assembler.sv
START_POSITION_MUTANT ?= $(OWN)/start_position/section_assembler_mutant.sv
START_POSITION_LIMIT  := 900

check-start-position:
	@rm -rf $(OWN)/start_position && mkdir -p $(OWN)/start_position
	$(PYTHON) scripts/start_position_copy.py $(START_POSITION_RTL) $(OWN)/start_position/section_assembler_mutant.sv
	START_POSITION_REFERENCE=$(START_POSITION_RTL) START_POSITION_MUTANT=$(START_POSITION_MUTANT) \
	    START_POSITION_DIR=$(OWN)/start_position timeout $(START_POSITION_LIMIT) yosys -q -l $(OWN)/start_position/proof.log \
	    -c scripts/start_position_proof.tcl > $(OWN)/start_position.log 2>&1 || true
	@grep -h '^FAIL\|^start_position:' $(OWN)/start_position.log || echo "start_position: FAIL, no result (see $(OWN)/start_position/proof.log)"
	@grep -q '^start_position: PASS' $(OWN)/start_position.log

# The bad mutant loads start_position on every word of a section started in
# the packet, so a start of known length is followed by none.
test-start-position:
	@mkdir -p $(OWN)/cases/mid_section
	$(PYTHON) scripts/start_position_copy.py rtl/section_assembler.sv $(OWN)/cases/mid_section/section_assembler_mutant.sv
	$(PYTHON) tests/cases/start_position_mid_section.py $(OWN)/cases/mid_section/section_assembler_mutant.sv \
	    $(OWN)/cases/mid_section/section_assembler_bad.sv
	@if $(MAKE) --no-print-directory check-start-position START_POSITION_MUTANT=$(OWN)/cases/mid_section/section_assembler_bad.sv \
	        OWN=$(OWN)/cases > $(OWN)/cases/mid_section/check.log 2>&1; then \
	    echo "test-start-position: the proof passed a start_position load in the middle of a section"; exit 1; fi
	@grep '^FAIL' $(OWN)/cases/mid_section/check.log
	@grep -q '^FAIL: u_start_position_watch.position_seen not proved equal' $(OWN)/cases/mid_section/check.log
	@echo "test-start-position: the proof failed on the start_position load in the middle of a section"

# ------------------------------------------------------------------------------
# Power by module, enable duty of the register banks
# ------------------------------------------------------------------------------

# The window is read from the bench's own FIGURE lines of a first gate-level
# run, and the run with the probe must print the same window and BENCH PASS.
POWER_DIR   := $(BUILD)/power
BENCH_FILES := rtl/tsd_pkg.sv model/tsd_model.sv tb/tsd_tb_pkg.sv tb/sram_fault_models.sv tb/axi_slave_memory.sv \
               tb/axi_protocol_checker.sv tb/vbus_checker.sv tb/tsd_tb.sv
BENCH_GATE   = $(BENCH_GATE_SIM) --top tsd_tb -I tb $(CELL_MODELS) $(SRAM_MODELS) $(SYNTH_NETLIST) $(BENCH_FILES)
TYP_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-analysis enable-duty gating-saving

power-analysis:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/power_by_module.py $(SIGNOFF_OUT)/power/instances.tsv $(FINAL_NET) \
	    --json $(POWER_DIR)/power_by_module.json | tee $(POWER_DIR)/power_by_module.txt

enable-duty: own-models
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/enable_banks.py find $(SYNTH_NETLIST) --banks $(POWER_DIR)/banks.json \
	    --probe $(POWER_DIR)/duty_probe.sv | tee $(POWER_DIR)/banks.txt
	$(BENCH_GATE) +test=workload > $(POWER_DIR)/workload.log 2>&1 || true
	$(PYTHON) scripts/enable_banks.py window $(POWER_DIR)/workload.log > $(POWER_DIR)/window.txt
	$(BENCH_GATE) $(POWER_DIR)/duty_probe.sv --top duty_probe +test=workload $$(cat $(POWER_DIR)/window.txt) \
	    > $(POWER_DIR)/workload_probe.log 2>&1 || true
	$(PYTHON) scripts/enable_banks.py duty $(POWER_DIR)/banks.json $(POWER_DIR)/workload_probe.log \
	    --output $(POWER_DIR)/duty.json | tee $(POWER_DIR)/duty.txt

gating-saving: power-analysis enable-duty
	$(PYTHON) scripts/gating_saving.py $(POWER_DIR)/duty.json $(SIGNOFF_OUT)/power/instances.tsv $(FINAL_NET) \
	    $(TYP_CELL_LIB) --json $(POWER_DIR)/gating_saving.json | tee $(POWER_DIR)/gating_saving.txt

# Clock network power, free trunk against the branches below the gates
.PHONY: clock-power

clock-power:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) scripts/clock_power.py --power $(SIGNOFF_OUT)/power/instances.tsv --netlist $(FINAL_NET) \
	    | tee $(POWER_DIR)/clock_power.txt

# ------------------------------------------------------------------------------
# Clock gating checks of a sign-off run
# ------------------------------------------------------------------------------

.PHONY: gating-slack

gating-slack:
	@mkdir -p $(OWN)
	$(PYTHON) scripts/gating_slack.py $(SIGNOFF_OUT) | tee $(OWN)/gating_slack_$(notdir $(SIGNOFF_OUT)).txt

# ==============================================================================
# RTL runs of the testbench
# ==============================================================================

BENCH_DIR    := build/bench
BENCH_JOBS   := 4
design_field  = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print($(1))")
BENCH_TB      = $(call design_field,' '.join(d['bench']['files']))
BENCH_INC     = $(call design_field,' '.join(d['bench']['inc']))
BENCH_PERIOD  = $(call design_field,d['clocks'][0]['period_ns'])

# The kit's memory cores, the testbench's macro models and the clock gate cell
BENCH_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                tb/sram_fault_models.sv $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(BENCH_DIR)/clock_gate_cell.v

.PHONY: bench

$(BENCH_DIR)/clock_gate_cell.v: $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(BENCH_DIR)
	{ echo '`timescale 1ns/1ps'; sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $<; } > $@
	@test "$$(grep -c '^module' $@)" = 1

# Every run of design.json, BENCH_JOBS at a time. A run passes when the
# simulator exits 0 and its output ends in BENCH PASS with no BENCH FAIL.
# Compiler warnings go to a file of their own.
bench: $(BENCH_DIR)/clock_gate_cell.v
	@{ printf '+incdir+%s\n' $(BENCH_INC); printf '%s\n' $(BENCH_MODELS) $(RTL) $(BENCH_TB); } > $(BENCH_DIR)/bench.f
	@rm -rf $(BENCH_DIR)/runs && mkdir -p $(BENCH_DIR)/runs
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	@tr '\n' '\0' < $(BENCH_DIR)/runs.txt | xargs -0 -P $(BENCH_JOBS) -I RUN sh -c \
	    'name=$$(echo "RUN" | tr -d + | tr " " ,); \
	     $(RTL_BENCH_SIM) -f $(BENCH_DIR)/bench.f RUN +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/runs/$$name.log 2> $(BENCH_DIR)/runs/$$name.err; \
	     echo $$? > $(BENCH_DIR)/runs/$$name.status'
	@passed=0; failed=0; while read -r args; do \
	    name=$$(echo "$$args" | tr -d + | tr ' ' ,); log=$(BENCH_DIR)/runs/$$name.log; \
	    if [ "$$(cat $(BENCH_DIR)/runs/$$name.status)" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] \
	            && ! grep -q '^BENCH FAIL' $$log; then \
	        passed=$$((passed + 1)); verdict=PASS; \
	    else \
	        failed=$$((failed + 1)); verdict=FAIL; grep -h '^BENCH FAIL' $$log | head -5 || true; \
	    fi; \
	    echo "$$verdict  $$name: $$(grep '^run .* records checked' $$log | sed 's/^run //' | paste -sd ';' -)"; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; test $$failed = 0 && test $$passed = $$(wc -l < $(BENCH_DIR)/runs.txt)
