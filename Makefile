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

FLOW_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/tracks.tcl \
                flow/fastroute.tcl flow/pdn.tcl flow/pdn_post.tcl flow/scan.tcl

export FLOW_HOME PDK_ROOT PLATFORM_DIR

.PHONY: all ci-flow synth floorplan place check-place equivalence early check-floorplan check-floorplan-test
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
# Checks
# ------------------------------------------------------------------------------

ci-flow: check-place

early: place
	signoff run signoff/tsd.toml --early $(PLACED_DEF)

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
