# =============================================================================
# Makefile
# Build, test and sign-off targets of the global data share
# =============================================================================

SHELL := /bin/bash
BUILD ?= build
LEVELS := bank_group data_share

.PHONY: all sim model ci signoff views

all: route

include rtl/sources.mk
include tools/tools.mk
include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
include verif/verif.mk

# -----------------------------------------------------------------------------
# One stage of one level
# -----------------------------------------------------------------------------

$(foreach stage,floorplan place cts route,$(eval $(stage)-%: $(BUILD)/%/$(stage).odb ;))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# One line per step, then a count, so that a failure is plain in the log.
ci:
	@bash scripts/ci.sh

# -----------------------------------------------------------------------------
# End-of-flow checks
# -----------------------------------------------------------------------------

# Each routed level is held to: no unconstrained endpoint, no constraint that
# matches nothing, legal macros, every supply pin connected, every net routed,
# no router marker, and no negative slack that signoff/pending does not list.
CHECK_STAGE ?= route

check-route-%: $(BUILD)/%/$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/checks
	@FLOW_LEVEL=$* FLOW_DIR=flow TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(BUILD)/$* FLOW_SDC=$(or $(CHECK_SDC),constraints/$*/func.sdc) \
	FLOW_BLOCKS="$(FLOW_BLOCKS_$*)" BLOCK_DIR_bank_group=$(BLOCK_VIEWS) \
	CHECK_STAGE=$(CHECK_STAGE) $(PNR) flow/check_route.tcl > $(call check_route_log,$*) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(call check_route_log,$*); \
	unmatched=$$(grep -cE 'STA-[0-9]+.* not found' $(call check_route_log,$*)); \
	if [ "$$unmatched" -gt 0 ]; then echo "FAIL sdc_names             $$unmatched constraint names match nothing"; status=1; \
	else echo "PASS sdc_names             every constraint name matches"; fi; \
	exit $$status

check-route: $(addprefix check-route-,$(LEVELS))

check_route_log = $(or $(CHECK_LOG),$(BUILD)/checks/$(1).route.log)

# The check must fail on group constraints that name a port the group does
# not have.
ROUTE_FAULTS := $(BUILD)/checks/faults

check-route-faults:
	@mkdir -p $(ROUTE_FAULTS)
	{ cat constraints/bank_group/func.sdc; echo 'set_input_delay 0 -clock clk [get_ports no_such_port]'; } \
	    > $(ROUTE_FAULTS)/unmatched_port.sdc
	@if $(MAKE) --no-print-directory check-route-bank_group CHECK_SDC=$(ROUTE_FAULTS)/unmatched_port.sdc \
	        CHECK_LOG=$(ROUTE_FAULTS)/unmatched_port.log > $(ROUTE_FAULTS)/unmatched_port.txt 2>&1 \
	    || ! grep -q '^FAIL sdc_names' $(ROUTE_FAULTS)/unmatched_port.txt; then \
	    echo "FAIL  fault unmatched_port gave no FAIL sdc_names line, see $(ROUTE_FAULTS)/unmatched_port.txt"; exit 1; \
	else echo "PASS  fault unmatched_port fails on sdc_names as it must"; fi

include flow/flat.mk

include flow/measures.mk

include flow/cells.mk

# -----------------------------------------------------------------------------
# Pictures for the records
# -----------------------------------------------------------------------------

# Small pictures of each level's latest layout, committed under runs/pictures
runs/pictures/%.png: FORCE
	@mkdir -p runs/pictures
	level=$$(echo $* | sed 's/_[a-z]*$$//'); stage=$$(echo $* | sed 's/.*_//'); \
	LEVEL_DIR=$(BUILD)/$$level PICTURE_DEF=$(BUILD)/$$level/$$stage.def PICTURE_PNG=$(BUILD)/picture_$*.png \
	FLOW_DIR=flow TECH_DIR=$(TECH_DIR) $(if $(findstring data_share,$*),FLOW_BLOCKS=bank_group BLOCK_DIR_bank_group=$(BLOCK_VIEWS)) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture_$*.log 2>&1
	/usr/bin/magick $(BUILD)/picture_$*.png -resize 900x -colors 64 $@

# -----------------------------------------------------------------------------
# Sign-off of every level, outside CI
# -----------------------------------------------------------------------------

# Rebuilds both levels to GDS, runs the sign-off command on each, then the
# project's own checks. Every step runs, so that one failure does not hide
# the next, and the target fails at the end if any step failed.
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt

signoff: route gds abstract views bumps
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/bank_group.toml || echo "signoff run signoff/bank_group.toml" >> $(SIGNOFF_FAILED)
	signoff run signoff/data_share.toml || echo "signoff run signoff/data_share.toml" >> $(SIGNOFF_FAILED)
	@for step in check-route check-layout check-cells check-floorplan check-views verif flat-timing \
	    "flat-timing FLAT_MODE=shift" correlate-bank_group correlate-data_share slew-compare-data_share; do \
	    $(MAKE) $$step || echo "make $$step" >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed steps:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "every step of make signoff passed"
