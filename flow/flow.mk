# =============================================================================
# flow.mk
# Make rules of the synthesis and layout flow
# =============================================================================

-include rtl/sources.mk

BUILD    ?= build
TECH_DIR := $(BUILD)/tech
ABSTRACT_STAGE ?= route
ABSTRACT_CORNERS := slow fast typical

.PHONY: FORCE tech synth floorplan place cts route abstract pictures gds check-floorplan
FORCE:

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds a hash of those files and is rewritten only when that differs.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# -----------------------------------------------------------------------------
# Technology set-up
# -----------------------------------------------------------------------------

$(TECH_DIR)/tech.hash: flow/tech/build.tcl FORCE
	$(call stamp,flow/tech/build.tcl,$(FLOW_HOME))

$(TECH_DIR)/tech.tcl: $(TECH_DIR)/tech.hash
	tclsh flow/tech/build.tcl $(TECH_DIR)

tech: $(TECH_DIR)/tech.tcl

TECH_FILES := $(TECH_DIR)/tech.tcl $(TECH_DIR)/rc.tcl

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

BANK_GROUP_SYNTH := $(BUILD)/bank_group/synth
DATA_SHARE_SYNTH := $(BUILD)/data_share/synth
BLOCK_VIEWS      := $(BUILD)/bank_group/abstract

$(BUILD)/bank_group/synth.hash: $(TECH_DIR)/tech.tcl $(BANK_GROUP_RTL) FORCE
	$(call stamp,$(BANK_GROUP_RTL) constraints/bank_group/func.sdc tools/synth.tcl $(TECH_FILES))

$(BANK_GROUP_SYNTH)/netlist.v: $(BUILD)/bank_group/synth.hash
	$(call synthesize,bank_group,$(BANK_GROUP_RTL),constraints/bank_group/func.sdc,$(BANK_GROUP_SYNTH),,,$(BUILD)/bank_group/logs/synth.log)

# The top sees the bank group as a box with the group's slow timing view.
$(BUILD)/data_share/synth.hash: $(TECH_DIR)/tech.tcl $(BLOCK_VIEWS)/bank_group_slow.lib FORCE
	$(call stamp,$(BANK_GROUP_RTL) $(DATA_SHARE_RTL) constraints/data_share/func.sdc tools/synth.tcl $(TECH_FILES) $(BLOCK_VIEWS)/bank_group_slow.lib)

$(DATA_SHARE_SYNTH)/netlist.v: $(BUILD)/data_share/synth.hash
	$(call synthesize,data_share,$(BANK_GROUP_RTL) $(DATA_SHARE_RTL),constraints/data_share/func.sdc,$(DATA_SHARE_SYNTH),bank_group,$(BLOCK_VIEWS)/bank_group_slow.lib,$(BUILD)/data_share/logs/synth.log)

synth: $(BANK_GROUP_SYNTH)/netlist.v $(DATA_SHARE_SYNTH)/netlist.v

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

FLOW_COMMON := flow/lib.tcl flow/scan.tcl $(TECH_FILES)

# Prerequisites inherit these, so each level names all of its own.
$(BUILD)/bank_group/%: export FLOW_LEVEL := bank_group
$(BUILD)/bank_group/%: export FLOW_BLOCKS :=
$(BUILD)/data_share/%: export FLOW_LEVEL := data_share
$(BUILD)/data_share/%: export FLOW_BLOCKS := bank_group
$(BUILD)/data_share/%: export BLOCK_DIR_bank_group := $(BLOCK_VIEWS)
$(BUILD)/%: export TECH_DIR := $(TECH_DIR)
$(BUILD)/%: export FLOW_DIR := flow

BLOCK_INPUTS_bank_group :=
BLOCK_INPUTS_data_share := $(BLOCK_VIEWS)/bank_group.lef $(foreach corner,$(ABSTRACT_CORNERS),$(BLOCK_VIEWS)/bank_group_$(corner).lib)

# $(call stage_rules,LEVEL,STAGE,UPSTREAM,SCRIPTS)
define stage_rules
$(BUILD)/$(1)/$(2).hash: $(3) $(BLOCK_INPUTS_$(1)) FORCE
	$$(call stamp,$(3) $(4) $(BLOCK_INPUTS_$(1)) $(FLOW_COMMON) flow/stages/$(2).tcl flow/$(1)/setup.tcl constraints/$(1)/func.sdc)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/func.sdc FLOW_NETLIST=$(BUILD)/$(1)/synth/netlist.v \
	$$(PNR) flow/stages/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1

$(2): $(BUILD)/$(1)/$(2).odb
endef

define level_rules
$(call stage_rules,$(1),floorplan,$(BUILD)/$(1)/synth/netlist.v,flow/$(1)/floorplan.tcl)
$(call stage_rules,$(1),place,$(BUILD)/$(1)/floorplan.odb,)
$(call stage_rules,$(1),cts,$(BUILD)/$(1)/place.odb,flow/$(1)/clock.tcl)
$(call stage_rules,$(1),route,$(BUILD)/$(1)/cts.odb,flow/$(1)/eco.tcl)

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb
	LEVEL_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/$$*.def PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture_$$*.log 2>&1

pictures: $(BUILD)/$(1)/place.png $(BUILD)/$(1)/route.png
endef

$(eval $(call level_rules,bank_group))
$(eval $(call level_rules,data_share))

# -----------------------------------------------------------------------------
# Bank group views for the top
# -----------------------------------------------------------------------------

# The views are written from an SDC without set_driving_cell, whose cell would
# count into every arc of the model.
$(BUILD)/bank_group/abstract.sdc: constraints/bank_group/func.sdc
	sed '/set_driving_cell/d' $< > $@

$(BUILD)/bank_group/abstract.hash: $(BUILD)/bank_group/$(ABSTRACT_STAGE).odb $(BUILD)/bank_group/abstract.sdc FORCE
	$(call stamp,$(BUILD)/bank_group/$(ABSTRACT_STAGE).odb $(BUILD)/bank_group/abstract.sdc flow/stages/abstract.tcl $(FLOW_COMMON),$(ABSTRACT_STAGE))

$(BLOCK_VIEWS)/bank_group.lef $(foreach corner,$(ABSTRACT_CORNERS),$(BLOCK_VIEWS)/bank_group_$(corner).lib) &: $(BUILD)/bank_group/abstract.hash
	@mkdir -p $(BUILD)/bank_group/logs
	$(foreach corner,$(ABSTRACT_CORNERS),\
	LEVEL_DIR=$(BUILD)/bank_group FLOW_SDC=$(BUILD)/bank_group/abstract.sdc FLOW_STAGE=$(ABSTRACT_STAGE) FLOW_CORNER=$(corner) \
	$(PNR) flow/stages/abstract.tcl > $(BUILD)/bank_group/logs/abstract_$(corner).log 2>&1 &&) true

abstract: $(BLOCK_VIEWS)/bank_group.lef

# -----------------------------------------------------------------------------
# Bank group stream
# -----------------------------------------------------------------------------

# KLayout merges the routed DEF with the cells' layouts. The kit's technology
# file names its LEF relative to the DEF's folder, so a copy with full paths is
# written beside the stream. The SRAM has no layout and stays an empty cell.
KIT          := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
KIT_CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD)/bank_group/bank_group.gds: $(BUILD)/bank_group/route.odb
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(KIT)/KLayout/asap7.lyt > $(BUILD)/bank_group/stream.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd design_name=bank_group -rd in_def=$(BUILD)/bank_group/route.def \
	    -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(BUILD)/bank_group/stream.lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/bank_group/logs/stream.log 2>&1

gds: $(BUILD)/bank_group/bank_group.gds

# -----------------------------------------------------------------------------
# Floorplan check
# -----------------------------------------------------------------------------

# Each level's placed DEF must pass, and each faulty copy of the group's must
# fail.
FLOORPLAN_FAULTS := rotated_macro north_pin
CHECK_FLOORPLAN   = TECH_DIR=$(TECH_DIR) FLOW_DIR=flow openroad -no_init -exit flow/check_floorplan.tcl

check-floorplan: $(BUILD)/bank_group/place.odb $(BUILD)/data_share/place.odb
	CHECK_LEVEL=bank_group CHECK_DEF=$(BUILD)/bank_group/place.def $(CHECK_FLOORPLAN) \
	    > $(BUILD)/bank_group/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/bank_group/logs/check_floorplan.log; exit $$status
	CHECK_LEVEL=data_share CHECK_DEF=$(BUILD)/data_share/place.def FLOW_BLOCKS=bank_group \
	    BLOCK_DIR_bank_group=$(BLOCK_VIEWS) $(CHECK_FLOORPLAN) > $(BUILD)/data_share/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/data_share/logs/check_floorplan.log; exit $$status
	python3 tests/cases/floorplan_faults.py $(BUILD)/bank_group/place.def $(BUILD)/bank_group/faults
	for fault in $(FLOORPLAN_FAULTS); do \
	    if CHECK_LEVEL=bank_group CHECK_DEF=$(BUILD)/bank_group/faults/$$fault.def $(CHECK_FLOORPLAN) \
	        > $(BUILD)/bank_group/logs/check_$$fault.log 2>&1; then \
	        echo "the check passed the faulty $$fault.def"; exit 1; \
	    fi; \
	    echo "faulty $$fault.def fails as it must"; \
	done
