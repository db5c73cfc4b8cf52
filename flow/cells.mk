# =============================================================================
# cells.mk
# Cell-list check of each level's final netlist and its faults
# =============================================================================

.PHONY: check-cells check-cells-bank_group check-cells-data_share check-cells-faults

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Each level's routed netlist as make views hands it off. CELLS_STAGE reads a
# stage's own netlist instead (build/LEVEL/STAGE.v), in a build without views.
CELLS_STAGE              ?=
CELLS_NETLIST_bank_group ?= $(if $(CELLS_STAGE),$(BUILD)/bank_group/$(CELLS_STAGE).v,$(HANDOFF)/bank_group/bank_group.v)
CELLS_NETLIST_data_share ?= $(if $(CELLS_STAGE),$(BUILD)/data_share/$(CELLS_STAGE).v,$(HANDOFF)/data_share/data_share.v)
CELLS_LISTS              := $(TECH_HANDOFF)/cells.txt
CELLS_FAULTS             := $(BUILD)/checks/cells_faults

# $(call check_cells,NETLIST,LOG)
check_cells = python3 flow/check_cells.py $(1) $(CELLS_LISTS) > $(2) 2>&1

# -----------------------------------------------------------------------------
# Each level
# -----------------------------------------------------------------------------

# No xp33 cell, every clock-tree buffer and inverter LVT, and SLVT at most
# the set-up's share of the standard cells. The rules name no netlist as a
# prerequisite, so that a check never starts a stage; a missing netlist
# fails in the check. The lists come from make tech.
define cells_rules
check-cells-$(1): $(CELLS_LISTS)
	@mkdir -p $(BUILD)/checks
	@$(call check_cells,$(CELLS_NETLIST_$(1)),$(BUILD)/checks/$(1).cells.log); status=$$$$?; \
	grep -E '^(cells:|PASS|FAIL) ' $(BUILD)/checks/$(1).cells.log; \
	grep -q '^checks failed: 0$$$$' $(BUILD)/checks/$(1).cells.log || status=1; \
	if [ $$$$status -ne 0 ]; then echo "cell check of $(1) failed, see $(BUILD)/checks/$(1).cells.log"; fi; \
	exit $$$$status
endef

$(foreach level,bank_group data_share,$(eval $(call cells_rules,$(level))))

check-cells: check-cells-bank_group check-cells-data_share

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Three faulty copies of the group's netlist: one xp33 cell swapped in, one
# clock buffer swapped to SLVT, and LVT cells swapped to SLVT until the share
# is one point over the limit. Each must fail on its own measure and pass the
# other two, and the netlist they were made from must pass all three.
CELLS_FAULT_SOURCE ?= $(CELLS_NETLIST_bank_group)
CELLS_MEASURES     := xp33 clock_vt slvt_share

# $(call cells_fault,FILE,MEASURE)
define cells_fault
@if $(call check_cells,$(CELLS_FAULTS)/$(1),$(CELLS_FAULTS)/$(basename $(1)).log); then \
    echo "FAIL the check passed the faulty $(1)"; exit 1; fi; \
if ! grep -q '^FAIL $(2) ' $(CELLS_FAULTS)/$(basename $(1)).log; then \
    echo "FAIL the faulty $(1) failed, but not on $(2)"; exit 1; fi; \
for measure in $(filter-out $(2),$(CELLS_MEASURES)); do \
    if ! grep -q "^PASS $$measure " $(CELLS_FAULTS)/$(basename $(1)).log; then \
        echo "FAIL the faulty $(1) fails on $$measure as well"; exit 1; fi; \
done; \
echo "PASS faulty $(1) fails on $(2)"; \
grep '^FAIL $(2) ' $(CELLS_FAULTS)/$(basename $(1)).log | sed 's/^FAIL /    refused as it must be: /'
endef

check-cells-faults: $(CELLS_LISTS)
	@mkdir -p $(CELLS_FAULTS)
	@python3 tests/cases/cell_faults.py $(CELLS_FAULT_SOURCE) $(CELLS_LISTS) $(CELLS_FAULTS) \
	    > $(CELLS_FAULTS)/faults.log 2>&1 \
	    || { echo "FAIL faulty netlists not written, see $(CELLS_FAULTS)/faults.log"; exit 1; }
	@grep '^fault: ' $(CELLS_FAULTS)/faults.log
	@$(call check_cells,$(CELLS_FAULT_SOURCE),$(CELLS_FAULTS)/source.log) || true; \
	for measure in $(CELLS_MEASURES); do \
	    if ! grep -q "^PASS $$measure " $(CELLS_FAULTS)/source.log; then \
	        echo "FAIL $(CELLS_FAULT_SOURCE) does not pass $$measure"; exit 1; fi; \
	done; \
	echo "PASS $(CELLS_FAULT_SOURCE) passes $(CELLS_MEASURES)"
	$(call cells_fault,$(basename $(notdir $(CELLS_FAULT_SOURCE)))_xp33.v,xp33)
	$(call cells_fault,$(basename $(notdir $(CELLS_FAULT_SOURCE)))_clock_slvt.v,clock_vt)
	$(call cells_fault,$(basename $(notdir $(CELLS_FAULT_SOURCE)))_slvt.v,slvt_share)
