# =============================================================================
# measures.mk
# Layout measures check of each level and its faults
# =============================================================================

.PHONY: check-layout check-layout-bank_group check-layout-data_share check-layout-faults

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Each level's latest stage by default. A level may be read from another
# folder or stage, such as a copy taken while the level is being rebuilt.
CHECK_STAGE             ?= route
LAYOUT_DIR_bank_group   ?= $(BUILD)/bank_group
LAYOUT_DIR_data_share   ?= $(BUILD)/data_share
LAYOUT_STAGE_bank_group ?= $(CHECK_STAGE)
LAYOUT_STAGE_data_share ?= $(CHECK_STAGE)
LAYOUT_VIEWS            ?= $(BLOCK_VIEWS)
LAYOUT_FAULTS           := $(BUILD)/checks/layout_faults

# $(call check_layout,LEVEL,LAYOUT,LOG), with LAYOUT empty for the level's stage
check_layout = FLOW_LEVEL=$(1) FLOW_DIR=flow TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(LAYOUT_DIR_$(1)) \
	FLOW_BLOCKS="$(FLOW_BLOCKS_$(1))" BLOCK_DIR_bank_group=$(LAYOUT_VIEWS) \
	CHECK_STAGE=$(LAYOUT_STAGE_$(1)) CHECK_LAYOUT=$(2) $(PNR) flow/check_layout.tcl > $(3) 2>&1

# -----------------------------------------------------------------------------
# Each level
# -----------------------------------------------------------------------------

# The rules name no layout as a prerequisite, so that a check never starts a
# stage. A missing layout fails in the check.
define layout_rules
check-layout-$(1):
	@mkdir -p $(BUILD)/checks
	@$(call check_layout,$(1),,$(BUILD)/checks/$(1).layout.log); status=$$$$?; \
	grep -E '^(layout:|PASS|FAIL) ' $(BUILD)/checks/$(1).layout.log; \
	grep -q '^checks failed: 0$$$$' $(BUILD)/checks/$(1).layout.log || status=1; \
	if [ $$$$status -ne 0 ]; then echo "layout check of $(1) failed, see $(BUILD)/checks/$(1).layout.log"; fi; \
	exit $$$$status
endef

$(foreach level,bank_group data_share,$(eval $(call layout_rules,$(level))))

check-layout: check-layout-bank_group check-layout-data_share

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each faulty copy must fail on its own measure, and the layout it was made
# from must pass that measure.
LAYOUT_FAULT_SOURCE_bank_group = $(LAYOUT_DIR_bank_group)/$(LAYOUT_STAGE_bank_group).odb
# The top's faults move groups, which its placed DEF shows as well as its
# routed one, at a twentieth of the size.
LAYOUT_FAULT_SOURCE_data_share = $(LAYOUT_DIR_data_share)/place.def

# $(call layout_fault,LEVEL,FILE,MEASURE)
define layout_fault
@if $(call check_layout,$(1),$(LAYOUT_FAULTS)/$(2),$(LAYOUT_FAULTS)/$(basename $(2)).log); then \
    echo "FAIL the check passed the faulty $(2)"; exit 1; fi; \
if ! grep -q '^FAIL $(3) ' $(LAYOUT_FAULTS)/$(basename $(2)).log; then \
    echo "FAIL the faulty $(2) failed, but not on $(3)"; exit 1; fi; \
echo "PASS faulty $(2) fails on $(3)"; \
grep '^FAIL $(3) ' $(LAYOUT_FAULTS)/$(basename $(2)).log | sed 's/^FAIL /    refused as it must be: /'
endef

# $(call layout_source,LEVEL,MEASURES)
define layout_source
@$(call check_layout,$(1),$(LAYOUT_FAULT_SOURCE_$(1)),$(LAYOUT_FAULTS)/$(1)_source.log) || true; \
for measure in $(2); do \
    if ! grep -q "^PASS $$measure " $(LAYOUT_FAULTS)/$(1)_source.log; then \
        echo "FAIL $(LAYOUT_FAULT_SOURCE_$(1)) does not pass $$measure"; exit 1; fi; \
done; \
echo "PASS $(LAYOUT_FAULT_SOURCE_$(1)) passes $(2)"
endef

check-layout-faults:
	@mkdir -p $(LAYOUT_FAULTS)
	@TECH_DIR=$(TECH_DIR) FAULT_GROUP=$(LAYOUT_FAULT_SOURCE_bank_group) FAULT_TOP=$(LAYOUT_FAULT_SOURCE_data_share) \
	FAULT_DIR=$(LAYOUT_FAULTS) $(PNR) tests/cases/layout_faults.tcl > $(LAYOUT_FAULTS)/faults.log 2>&1 \
	    || { echo "FAIL faulty layouts not written, see $(LAYOUT_FAULTS)/faults.log"; exit 1; }
	@grep '^fault: ' $(LAYOUT_FAULTS)/faults.log
	$(call layout_source,bank_group,slvt_share utilization)
	$(call layout_source,data_share,corridor channel)
	$(call layout_fault,bank_group,bank_group_slvt.odb,slvt_share)
	$(call layout_fault,bank_group,bank_group_small_core.odb,utilization)
	$(call layout_fault,data_share,data_share_corridor.def,corridor)
	$(call layout_fault,data_share,data_share_channel.def,channel)

# -----------------------------------------------------------------------------
# Slews against sign-off
# -----------------------------------------------------------------------------

# The flow's extraction against the parasitics of a sign-off run on the same
# layout, pin by pin at SS, for every pin that sign-off reads at SLEW_FLOOR ps
# or more, and for at least the SLEW_COUNT pins that sign-off reads slowest.
# SLEW_SPEF names the sign-off run's slow parasitics.
SLEW_SPEF  ?= $(BUILD)/signoff/data_share/parasitics/SS.spef
SLEW_FLOOR ?= 200
SLEW_COUNT ?= 200

slew-compare-%:
	@mkdir -p $(BUILD)/checks
	@FLOW_LEVEL=$* FLOW_DIR=flow TECH_DIR=$(TECH_DIR) LEVEL_DIR=$(LAYOUT_DIR_$*) FLOW_SDC=constraints/$*/func.sdc \
	FLOW_BLOCKS="$(FLOW_BLOCKS_$*)" BLOCK_DIR_bank_group=$(LAYOUT_VIEWS) CHECK_STAGE=$(LAYOUT_STAGE_$*) \
	SLEW_SPEF=$(SLEW_SPEF) SLEW_FLOOR=$(SLEW_FLOOR) SLEW_COUNT=$(SLEW_COUNT) SLEW_TABLE=$(BUILD)/checks/$*.slews.txt \
	$(PNR) flow/slew_compare.tcl > $(BUILD)/checks/$*.slews.log 2>&1; status=$$?; \
	grep -E '^slews: ' $(BUILD)/checks/$*.slews.log; \
	if [ $$status -ne 0 ]; then echo "slew comparison of $* failed, see $(BUILD)/checks/$*.slews.log"; fi; \
	exit $$status
