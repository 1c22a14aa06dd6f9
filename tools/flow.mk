# ==============================================================================
# flow.mk : synthesis, layout and equivalence tool steps
# ==============================================================================

LAYPNR    := /usr/local/bin/laypnr
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

ORFS_WORK := $(abspath $(BUILD))/orfs
RESULTS   := $(ORFS_WORK)/results/ihp-sg13g2/tsd/base
LOGS      := $(ORFS_WORK)/logs/ihp-sg13g2/tsd/base
REPORTS   := $(ORFS_WORK)/reports/ihp-sg13g2/tsd/base
ORFS      := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
             WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

SYNTH_NETLIST := $(BUILD)/synth/tsd.v
PLACED_DEF    := $(BUILD)/place/tsd.def
PLACED_NET    := $(BUILD)/place/tsd.v

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth:
	$(call stage,synth,$(RTL) tools/synth.tcl constraints/tsd_func.sdc,$(SYNTH_NETLIST), \
	    mkdir -p $(BUILD)/synth && \
	    gatesyn tools/synth.tcl $(BUILD)/synth $(RTL) > $(BUILD)/synth/synth.log 2>&1 && \
	    grep -h 'FLOW-040' $(BUILD)/synth/synth.log)

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth $(FLOW_SCRIPTS) constraints/tsd_func.sdc,$(RESULTS)/2_floorplan.odb, \
	    mkdir -p $(RESULTS) && \
	    cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v && \
	    cp constraints/tsd_func.sdc $(RESULTS)/1_2_yosys.sdc && \
	    $(ORFS) do-1_synth do-floorplan)

place: floorplan
	$(call stage,place,$(STAMPS)/floorplan $(FLOW_SCRIPTS) flow/export.tcl,$(PLACED_DEF) $(PLACED_NET), \
	    $(ORFS) do-place && \
	    mkdir -p $(BUILD)/place && \
	    STAGE_ODB=$(RESULTS)/3_place.odb STAGE_DEF=$(PLACED_DEF) STAGE_NETLIST=$(PLACED_NET) \
	    $(LAYPNR) -threads $(THREADS) -exit flow/export.tcl > $(BUILD)/place/export.log 2>&1)

check-place: place
	$(call stage,check-place,$(STAMPS)/place flow/check_place.tcl $(SDC),$(BUILD)/place/check_func.log, \
	    for mode in func scan_shift; do \
	        STAGE_ODB=$(RESULTS)/3_place.odb STAGE_SDC=constraints/tsd_$$mode.sdc SLOW_LIB_FILES="$(SLOW_LIBS)" \
	        MACRO_HALO=20 $(LAYPNR) -threads $(THREADS) -exit flow/check_place.tcl > $(BUILD)/place/check_$$mode.log 2>&1 \
	        || { grep -h 'FAIL' $(BUILD)/place/check_$$mode.log; exit 1; }; \
	        grep -h -A1 'PLACE CHECK\|worst slack\|^tns' $(BUILD)/place/check_$$mode.log; \
	    done)

cts: place
	$(call stage,cts,$(STAMPS)/place $(CTS_SCRIPTS) $(SDC),$(RESULTS)/4_cts.odb, \
	    $(ORFS) do-cts && \
	    mkdir -p $(BUILD)/cts && \
	    grep -h -A3 '^Clock root\|clock skew\|^worst slack\|^tns' $(LOGS)/4_1_cts.log | tee $(BUILD)/cts/summary.txt)

GRT_DEF := $(BUILD)/route/tsd_grt.def

# Global routing is its own stage, so that congestion and timing are judged
# before the long detailed route.
global-route: cts
	$(call stage,global-route,$(STAMPS)/cts $(ROUTE_SCRIPTS),$(RESULTS)/5_1_grt.odb, \
	    $(ORFS) do-5_1_grt && \
	    mkdir -p $(BUILD)/route && \
	    cp $(REPORTS)/congestion.rpt $(BUILD)/route/congestion.rpt && \
	    STAGE_ODB=$(RESULTS)/5_1_grt.odb STAGE_DEF=$(GRT_DEF) STAGE_NETLIST=$(BUILD)/route/tsd_grt.v \
	    $(LAYPNR) -threads $(THREADS) -exit flow/export.tcl > $(BUILD)/route/export.log 2>&1 && \
	    grep -h -B12 'overflow\|^Antenna cells\|Total wirelength' $(LOGS)/5_1_grt.log | tail -32 | tee $(BUILD)/route/global_route.txt)

route: global-route
	$(call stage,route,$(STAMPS)/global-route,$(RESULTS)/5_2_route.odb, \
	    $(ORFS) do-5_2_route && \
	    grep -h 'violation\|antenna\|Antenna' $(LOGS)/5_2_route.log | tail -20 | tee $(BUILD)/route/detailed_route.txt)

# Fill, final database, DEF, netlist and the merged GDS
FINAL_DEF := $(BUILD)/final/tsd.def
FINAL_GDS := $(BUILD)/final/tsd.gds
FINAL_NET := $(BUILD)/final/tsd.v

finish: route
	$(call stage,finish,$(STAMPS)/route,$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NET), \
	    $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish && \
	    $(ORFS) do-gds && \
	    mkdir -p $(BUILD)/final && \
	    cp $(RESULTS)/6_final.def $(FINAL_DEF) && \
	    cp $(RESULTS)/6_final.gds $(FINAL_GDS) && \
	    cp $(RESULTS)/6_final.v $(FINAL_NET) && \
	    cp $(RESULTS)/6_final.sdc $(BUILD)/final/tsd.sdc)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# eqcheck refuses paths through a link, so it runs in the real build folder.
EQ_DIR = $(realpath $(BUILD))/eqcheck

equivalence: equivalence-placed equivalence-final

equivalence-placed: place
	$(call stage,eqcheck,$(STAMPS)/place $(RTL) tools/eqcheck.job tools/eqcheck_verdict.py,$(BUILD)/eqcheck/eqcheck.log, \
	    rm -rf $(BUILD)/eqcheck && mkdir -p $(BUILD)/eqcheck/in && \
	    gatesyn ref --top tsd $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out --threads $(THREADS) \
	        -o $(BUILD)/eqcheck/in/ref.v $(RTL) > $(BUILD)/eqcheck/ref.log 2>&1 && \
	    STAGE_ODB=$(RESULTS)/3_place.odb STAGE_NETLIST=$(BUILD)/eqcheck/in/tsd.v \
	    $(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(BUILD)/eqcheck/netlist.log 2>&1 && \
	    cp -r $(BUILD)/synth/stages $(BUILD)/eqcheck/in/stages && \
	    sed -e 's|@LIBS@|$(EQ_LIBS)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.job > $(BUILD)/eqcheck/job.yaml && \
	    { (cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; } && \
	    tail -5 $(BUILD)/eqcheck/eqcheck.log && \
	    $(PYTHON) tools/eqcheck_verdict.py $(BUILD)/eqcheck/eqcheck_report.json $${status:-0} rtl_equivalence)

# ------------------------------------------------------------------------------
# Equivalence of the final netlist with the placed netlist
# ------------------------------------------------------------------------------

# Both netlists hold the same stitched flip-flops under the same names, so
# the proof pairs them one to one and compares every pin, with scan_en and
# test_mode free. The scan paths are proved with the function.
FINAL_EQ_THREADS := 4
FINAL_EQ_BUDGET  := 600

# $(call final_equivalence,FINAL NETLIST,FOLDER) prints the verdict's lines and
# fails on anything but a full proof, a time-out included.
final_equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
    cp $(PLACED_NET) $(2)/in/placed.v && cp $(1) $(2)/in/final.v && \
    sed -e 's|@LIBS@|$(EQ_LIBS)|' -e 's|@THREADS@|$(FINAL_EQ_THREADS)|' -e 's|@BUDGET@|$(FINAL_EQ_BUDGET)|' \
        tools/eqcheck_final.job > $(2)/job.yaml && \
    { (cd "$$(realpath $(2))" && timeout $$(($(FINAL_EQ_BUDGET) + 60)) eqcheck --config job.yaml > eqcheck.log 2>&1) \
      || status=$$?; } && \
    { $(PYTHON) tools/eqcheck_verdict.py $(2)/eqcheck_report.json $${status:-0} final_equivalence --paired \
      > $(2)/verdict.log || true; } && \
    grep -h '^FAIL\|^FIGURE\|^final_equivalence:' $(2)/verdict.log | head -20 && \
    grep -q '^final_equivalence: PASS' $(2)/verdict.log

equivalence-final: finish
	$(call stage,eqcheck-final,$(PLACED_NET) $(FINAL_NET) tools/eqcheck_final.job tools/eqcheck_verdict.py,$(BUILD)/eqcheck_final/verdict.log, \
	    $(call final_equivalence,$(FINAL_NET),$(BUILD)/eqcheck_final))

# Own check of the final netlist
check-final-equivalence:
	@mkdir -p $(OWN)
	@$(call final_equivalence,$(FINAL_NET),$(OWN)/final_equivalence)

# The bad copies swap the scan inputs of chain 3's first two flip-flops, and
# turn the first NAND2 that feeds a flip-flop into a NOR2. Each must fail
# with the changed points named, and with nothing else wrong.
test-final-equivalence:
	@mkdir -p $(OWN)/cases
	$(PYTHON) tests/cases/netlist_edit.py scan-swap $(FINAL_NET) $(OWN)/cases/scan_swap.v | tee $(OWN)/cases/scan_swap.txt
	@if $(MAKE) --no-print-directory check-final-equivalence FINAL_NET=$(OWN)/cases/scan_swap.v OWN=$(OWN)/cases/scan_swap \
	        > $(OWN)/cases/scan_swap.log 2>&1; then \
	    echo "test-final-equivalence: the proof passed swapped scan inputs"; exit 1; fi
	@grep '^FAIL' $(OWN)/cases/scan_swap.log
	@test "$$(grep -c '^FAIL: differs at ' $(OWN)/cases/scan_swap.log)" = 2
	@for flop in $$(sed -n 's/^scan-swap: \(.*\)\.SCD and \(.*\)\.SCD swapped$$/\1 \2/p' $(OWN)/cases/scan_swap.txt); do \
	    grep -qF "FAIL: differs at $$flop:data" $(OWN)/cases/scan_swap.log || \
	    { echo "test-final-equivalence: $$flop not named"; exit 1; }; done
	$(PYTHON) tests/cases/netlist_edit.py gate-swap $(FINAL_NET) $(OWN)/cases/gate_swap.v | tee $(OWN)/cases/gate_swap.txt
	@if $(MAKE) --no-print-directory check-final-equivalence FINAL_NET=$(OWN)/cases/gate_swap.v OWN=$(OWN)/cases/gate_swap \
	        > $(OWN)/cases/gate_swap.log 2>&1; then \
	    echo "test-final-equivalence: the proof passed a NAND2 turned into a NOR2"; exit 1; fi
	@grep '^FAIL' $(OWN)/cases/gate_swap.log
	@gate=$$(sed -n 's/^gate-swap: \(.*\) changed from NAND2 to NOR2$$/\1/p' $(OWN)/cases/gate_swap.txt); \
	    grep -q '^FAIL: differs at ' $(OWN)/cases/gate_swap.log && \
	    grep -qF "NOT-EQUIVALENT, end fail: the designs differ at " $(OWN)/cases/gate_swap.log && \
	    grep -qF "suspect cell $$gate (sg13g2_nor2_1)" $(OWN)/cases/gate_swap.log
	@if grep '^FAIL' $(OWN)/cases/scan_swap.log $(OWN)/cases/gate_swap.log \
	        | grep -v ':FAIL: differs at \|:FAIL: eqcheck exit 1, report exit 1$$\|:FAIL: verdict NOT-EQUIVALENT, end fail: '; then \
	    echo "test-final-equivalence: the proof failed for another reason"; exit 1; fi
	@echo "test-final-equivalence: the proof caught the swapped scan inputs and the changed gate"

empty   :=
comma   := ,
EQ_LIBS := $(subst $(empty) $(empty),$(comma) ,$(strip $(SLOW_LIBS)))

# ------------------------------------------------------------------------------
# Gate-level simulation of the own checks
# ------------------------------------------------------------------------------

GATE_SIM = poppy sim +define+FUNCTIONAL -nospecify --threads 4 --seed 1

# The testbench on a netlist starts its cell tables at random, as the sign-off
# simulator does, because four-state flip-flops read as unknown at the
# bench's first reset checks.
BENCH_GATE_SIM = poppy sim +define+FUNCTIONAL -nospecify --threads 3 --seed 1 -initreg random:1

# ------------------------------------------------------------------------------
# Routing trial of the LEF abstract for the own checks
# ------------------------------------------------------------------------------

# $(call ABSTRACT_ROUTE,BLOCK LEF,FOLDER) routes FOLDER/wrapper.def around
# the abstract and writes the check's verdict into FOLDER/access.log.
ABSTRACT_ROUTE = TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef BLOCK_LEF=$(1) WRAPPER_DEF=$(2)/wrapper.def \
                 TRACKS_TCL=flow/tracks.tcl OUT_DIR=$(2) \
                 $(LAYPNR) -threads 4 -exit scripts/abstract_access.tcl > $(2)/access.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
FINAL_ODB    := $(RESULTS:$(CURDIR)/%=%)/6_final.odb
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func scan_shift
SDC_CORNER   := slow_1p08V_125C
VIEW_FILES   := $(VIEWS)/tsd.lef $(VIEWS)/tsd.gds $(VIEWS)/tsd.v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tsd_$(corner).lib $(VIEWS)/tsd_$(corner).spef) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS)/tsd_$(mode).sdc)

# $(call corner_libs,CORNER): cell and SRAM Liberty of a corner; the SRAMs'
# fast view is characterized at -55 C.
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
              $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)

# Capacitance scale of each corner's parasitics (maximum RC slow, minimum fast)
cap_scale = $(if $(findstring slow,$(1)),1.12,$(if $(findstring fast,$(1)),0.88,1))

# In a subshell, $(call background,COMMAND) starts a command and keeps its
# process ID, and $(await) fails if any of them failed.
background = { $(1); } & pids="$$pids $$!";
await      = status=0; for pid in $$pids; do wait $$pid || status=1; done; test $$status = 0

VIEW_CORNER = STAGE_ODB=$(FINAL_ODB) VIEWS_CORNER=$(1) VIEWS_LIB_FILES="$(call corner_libs,$(1))" \
              VIEWS_SDC=$(VIEWS)/tsd_func_model.sdc VIEWS_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules \
              VIEWS_CAP_SCALE=$(call cap_scale,$(1)) VIEWS_DIR=$(VIEWS) \
              $(LAYPNR) -threads 1 -exit flow/views.tcl > $(VIEWS)/logs/$(1).log 2>&1
VIEW_MODE   = STAGE_ODB=$(FINAL_ODB) VIEWS_MODE=$(1) VIEWS_CORNER=$(SDC_CORNER) \
              VIEWS_LIB_FILES="$(call corner_libs,$(SDC_CORNER))" VIEWS_SDC=constraints/tsd_$(1).sdc VIEWS_DIR=$(VIEWS) \
              $(LAYPNR) -threads 2 -exit flow/views_sdc.tcl > $(VIEWS)/logs/$(1).log 2>&1
VIEW_ABSTRACT = STAGE_ODB=$(FINAL_ODB) ABSTRACT_LEF=$(VIEWS)/logs/tsd_raw.lef \
                $(LAYPNR) -threads 1 -exit flow/abstract.tcl > $(VIEWS)/logs/abstract.log 2>&1 && \
                $(PYTHON) flow/abstract_lef.py $(VIEWS)/logs/tsd_raw.lef $(FINAL_DEF) $(VIEWS)/tsd.lef

# The views are written from the final database as it stands, and no layout
# stage is a prerequisite: those stages' sums hold the checkout's absolute
# paths, so in another checkout a copied build would be laid out again. The
# boundary models are timed from a copy of the func SDC whose driving cell
# leaves out the clock ports.
views:
	$(call stage,views,$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NET) $(FINAL_GDS) $(SDC) \
	        flow/views.tcl flow/views_sdc.tcl flow/abstract.tcl flow/abstract_lef.py,$(VIEW_FILES), \
	    rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs && \
	    cp $(FINAL_GDS) $(FINAL_NET) $(VIEWS)/ && \
	    sed -e 's/^\(set_driving_cell .*\)\[all_inputs\]/\1[all_inputs -no_clocks]/' constraints/tsd_func.sdc \
	        > $(VIEWS)/tsd_func_model.sdc && \
	    grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $(VIEWS)/tsd_func_model.sdc && \
	    ( $(foreach corner,$(VIEW_CORNERS),$(call background,$(call VIEW_CORNER,$(corner)))) \
	      $(call background,$(VIEW_ABSTRACT)) $(await) ) && \
	    ( $(foreach mode,$(VIEW_MODES),$(call background,$(call VIEW_MODE,$(mode)))) $(await) ) && \
	    grep -H 'worst slack' $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/logs/$(corner).log))

# ------------------------------------------------------------------------------
# RTL runs of the testbench
# ------------------------------------------------------------------------------

# One run of the testbench on the RTL, on one thread
RTL_BENCH_SIM = poppy sim --top tsd_tb --threads 1 --build-threads 1 --seed 1
