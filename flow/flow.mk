# =============================================================================
# flow.mk
# Make rules of the synthesis and layout flow
# =============================================================================

-include rtl/sources.mk

BUILD    ?= build
TECH_DIR := $(BUILD)/tech
ABSTRACT_STAGE ?= route
ABSTRACT_CORNERS := slow fast typical

.PHONY: FORCE tech synth floorplan place cts route abstract pictures gds bumps check-floorplan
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

$(TECH_DIR)/tech.hash: flow/tech/build.tcl flow/tech/rc_fitted.tcl FORCE
	$(call stamp,flow/tech/build.tcl flow/tech/rc_fitted.tcl,$(FLOW_HOME))

# The set-up is also handed off as plain files, for the blocks that start
# from this flow: the cell lists, the corners and the wire table.
TECH_HANDOFF       := $(BUILD)/handoff/tech
TECH_HANDOFF_FILES := $(addprefix $(TECH_HANDOFF)/,cells.txt corners.txt wires.txt)

$(TECH_DIR)/tech.tcl $(TECH_HANDOFF_FILES) &: $(TECH_DIR)/tech.hash
	tclsh flow/tech/build.tcl $(TECH_DIR) $(TECH_HANDOFF)

tech: $(TECH_DIR)/tech.tcl $(TECH_HANDOFF_FILES)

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

FLOW_COMMON := flow/lib.tcl flow/scan.tcl $(FLOW_HOOKS) $(TECH_FILES)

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
$(call stage_rules,$(1),route,$(BUILD)/$(1)/cts.odb,flow/$(1)/eco.tcl $(wildcard flow/$(1)/nets.tcl flow/$(1)/decap.tcl flow/$(1)/extract.tcl flow/$(1)/finish.tcl))

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb
	LEVEL_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/$$*.def PICTURE_PNG=$$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture_$$*.log 2>&1

$(BUILD)/$(1)/%_clock.png: $(BUILD)/$(1)/%.odb
	LEVEL_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/$$*.def PICTURE_PNG=$$@ PICTURE_CLOCK=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/logs/picture_$$*_clock.log 2>&1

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
	@mkdir -p $(@D)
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

$(BUILD)/bank_group/bank_group.gds: $(BUILD)/bank_group/route.odb flow/merge_gds.py
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(KIT)/KLayout/asap7.lyt > $(BUILD)/bank_group/stream.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd design_name=bank_group -rd in_def=$(BUILD)/bank_group/route.def \
	    -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(BUILD)/bank_group/stream.lyt -rd out_file=$(BUILD)/bank_group/stream_dated.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/bank_group/logs/stream.log 2>&1
	python3 flow/merge_gds.py $(BUILD)/bank_group/stream_dated.gds $@ >> $(BUILD)/bank_group/logs/stream.log 2>&1

gds: $(BUILD)/bank_group/bank_group.gds

# -----------------------------------------------------------------------------
# Top stream
# -----------------------------------------------------------------------------

# The top is streamed with the group's cell left empty, and the group's own
# stream then fills that cell, so that the four groups stand as instances of
# one cell. The register file has no layout and stays an empty cell.
TOP_LEFS := $(KIT_LEFS) $(KIT)/lef/fakeregfile_128x64.lef $(BLOCK_VIEWS)/bank_group.lef

$(BUILD)/data_share/data_share.gds: $(BUILD)/data_share/route.odb $(BUILD)/bank_group/bank_group.gds flow/merge_gds.py
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	    $(KIT)/KLayout/asap7.lyt > $(BUILD)/data_share/stream.lyt
	GDS_ALLOW_EMPTY='fake.*|bank_group' QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd design_name=data_share -rd in_def=$(BUILD)/data_share/route.def \
	    -rd in_files="$(KIT_CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(BUILD)/data_share/stream.lyt -rd out_file=$(BUILD)/data_share/top_only.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/data_share/logs/stream.log 2>&1
	python3 flow/merge_gds.py $(BUILD)/data_share/top_only.gds $@ $(BUILD)/bank_group/bank_group.gds \
	    >> $(BUILD)/data_share/logs/stream.log 2>&1

gds: $(BUILD)/data_share/data_share.gds

# -----------------------------------------------------------------------------
# Top supply bumps
# -----------------------------------------------------------------------------

# Feed points of the static drop, on the M9 straps that the floorplan lays.
# The list is committed beside the sign-off configuration, which includes it,
# so that sign-off reads without a layout. It changes with the floorplan.
signoff/data_share.bumps.toml: $(BUILD)/data_share/floorplan.odb flow/data_share/bumps.py
	python3 flow/data_share/bumps.py $(BUILD)/data_share/floorplan.def $@

bumps: signoff/data_share.bumps.toml

# -----------------------------------------------------------------------------
# Top views
# -----------------------------------------------------------------------------

TOP_VIEWS := $(BUILD)/data_share/abstract

$(BUILD)/data_share/abstract.sdc: constraints/data_share/func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TOP_VIEWS)/data_share.lef $(foreach corner,$(ABSTRACT_CORNERS),$(TOP_VIEWS)/data_share_$(corner).lib) &: \
        $(BUILD)/data_share/route.odb $(BUILD)/data_share/abstract.sdc flow/stages/abstract.tcl
	$(foreach corner,$(ABSTRACT_CORNERS),\
	LEVEL_DIR=$(BUILD)/data_share FLOW_SDC=$(BUILD)/data_share/abstract.sdc FLOW_STAGE=route FLOW_CORNER=$(corner) \
	$(PNR) flow/stages/abstract.tcl > $(BUILD)/data_share/logs/abstract_$(corner).log 2>&1 &&) true

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Each level hands off its stream, routed DEF, abstract, timing view at each
# corner, routed netlist with and without physical cells, parasitics
# extracted at each corner, the SDC of each mode and a manifest of them all.
# The small text views and the manifest are committed under views/LEVEL.
HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := func shift
VIEWS_bank_group := $(BLOCK_VIEWS)
VIEWS_data_share := $(TOP_VIEWS)
FLOW_BLOCKS_bank_group :=
FLOW_BLOCKS_data_share := bank_group

handoff_small = $(addprefix $(HANDOFF)/$(1)/$(1),.lef $(foreach corner,$(ABSTRACT_CORNERS),_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_large = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .def .v _logic.v $(foreach corner,$(ABSTRACT_CORNERS),_$(corner).spef))
handoff_note  = Generated by make views ($(1)), committed by make views-update; do not edit

# Layout run of each level and the sign-off run it passed, for the manifest.
# Left empty, they are taken from the committed manifest while the route
# stage's stamp is unchanged, and the run is otherwise unnamed.
LAYOUT_RUN_bank_group  ?=
SIGNOFF_RUN_bank_group ?=
LAYOUT_RUN_data_share  ?=
SIGNOFF_RUN_data_share ?=

# $(call handoff_rules,LEVEL)
define handoff_rules
$(HANDOFF)/$(1)/$(1).v $(foreach corner,$(ABSTRACT_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: \
        $(BUILD)/$(1)/route.odb flow/stages/views.tcl
	@mkdir -p $(HANDOFF)/$(1)
	$(foreach corner,$(ABSTRACT_CORNERS),\
	FLOW_LEVEL=$(1) FLOW_BLOCKS=$(FLOW_BLOCKS_$(1)) BLOCK_DIR_bank_group=$(BLOCK_VIEWS) \
	LEVEL_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/func.sdc FLOW_CORNER=$(corner) VIEW_DIR=$(HANDOFF)/$(1) \
	$(PNR) flow/stages/views.tcl > $(BUILD)/$(1)/logs/views_$(corner).log 2>&1 &&) true

$(HANDOFF)/$(1)/$(1)_logic.v: $(BUILD)/$(1)/route.odb flow/netlist.tcl
	@mkdir -p $(HANDOFF)/$(1)
	FLOW_LEVEL=$(1) FLOW_BLOCKS=$(FLOW_BLOCKS_$(1)) BLOCK_DIR_bank_group=$(BLOCK_VIEWS) \
	LEVEL_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/func.sdc VIEW_DIR=$(HANDOFF)/$(1) \
	$(PNR) flow/netlist.tcl > $(BUILD)/$(1)/logs/netlist.log 2>&1

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/$(1).gds
	@mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@

# The route stage writes its DEF beside the database
$(HANDOFF)/$(1)/$(1).def: $(BUILD)/$(1)/route.odb
	@mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/route.def $$@

$(HANDOFF)/$(1)/%.lef: $(VIEWS_$(1))/%.lef flow/handoff.py
	@mkdir -p $(HANDOFF)/$(1)
	python3 flow/handoff.py view $$< $$@ --tool-header '$(VIEW_TOOL_HEADER)' \
	    --generator '$(call handoff_note,flow/stages/abstract.tcl and flow/handoff.py)'

$(HANDOFF)/$(1)/%.lib: $(VIEWS_$(1))/%.lib flow/handoff.py
	@mkdir -p $(HANDOFF)/$(1)
	python3 flow/handoff.py view $$< $$@ --tool-header '$(VIEW_TOOL_HEADER)' \
	    --generator '$(call handoff_note,flow/stages/abstract.tcl and flow/handoff.py)'

$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1)/%.sdc flow/handoff.py
	@mkdir -p $(HANDOFF)/$(1)
	python3 flow/handoff.py view $$< $$@ --generator '$(call handoff_note,flow/handoff.py from $$<)'

$(HANDOFF)/$(1)/manifest.toml: $(call handoff_small,$(1)) $(call handoff_large,$(1)) flow/handoff.py FORCE
	python3 flow/handoff.py manifest $(call handoff_small,$(1)) $(call handoff_large,$(1)) --output $$@ \
	    --level $(1) --stamp $(BUILD)/$(1)/route.hash --committed views/$(1)/manifest.toml \
	    --layout-run '$(LAYOUT_RUN_$(1))' --signoff-run '$(SIGNOFF_RUN_$(1))' \
	    --small $(notdir $(call handoff_small,$(1))) --generator '$(call handoff_note,flow/handoff.py)'

views-$(1): $(HANDOFF)/$(1)/manifest.toml

# Every manifest is written before any copy, which would leave the tree dirty
views-update-$(1): views
	rm -rf views/$(1)
	mkdir -p views/$(1)
	cp $(call handoff_small,$(1)) $(HANDOFF)/$(1)/manifest.toml views/$(1)/
endef

$(foreach level,bank_group data_share,$(eval $(call handoff_rules,$(level))))

.PHONY: views views-update check-views check-views-faults
.PHONY: $(foreach level,bank_group data_share,views-$(level) views-update-$(level))
views: views-bank_group views-data_share
views-update: views-update-bank_group views-update-data_share

# -----------------------------------------------------------------------------
# Hand-off check
# -----------------------------------------------------------------------------

# Each level's hand-off must hold to its own manifest and to the committed
# one, and the committed views to theirs. Copies of the group's hand-off
# without one file, and with one file changed, must fail.
VIEWS_FAULTS := $(BUILD)/handoff_faults

check-views:
	@status=0; for level in bank_group data_share; do \
	    python3 flow/check_views.py --level $$level --handoff $(HANDOFF)/$$level --committed views/$$level || status=1; \
	done; exit $$status

check-views-faults:
	@rm -rf $(VIEWS_FAULTS)
	python3 tests/cases/views_faults.py $(HANDOFF)/bank_group $(VIEWS_FAULTS)
	@if ! python3 flow/check_views.py --level bank_group --handoff $(VIEWS_FAULTS)/clean > $(VIEWS_FAULTS)/clean.log 2>&1; then \
	    echo "FAIL the check failed the unchanged copy, see $(VIEWS_FAULTS)/clean.log"; exit 1; \
	fi; \
	echo "unchanged copy passes"; \
	for fault in missing changed; do \
	    if python3 flow/check_views.py --level bank_group --handoff $(VIEWS_FAULTS)/$$fault > $(VIEWS_FAULTS)/$$fault.log 2>&1; then \
	        echo "FAIL the check passed the copy with a $$fault file"; exit 1; \
	    fi; \
	    echo "PASS copy with a $$fault file fails as it must"; \
	    grep '^FAIL' $(VIEWS_FAULTS)/$$fault.log | sed 's/^FAIL /    refused as it must be: /'; \
	done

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
	@for fault in $(FLOORPLAN_FAULTS); do \
	    if CHECK_LEVEL=bank_group CHECK_DEF=$(BUILD)/bank_group/faults/$$fault.def $(CHECK_FLOORPLAN) \
	        > $(BUILD)/bank_group/logs/check_$$fault.log 2>&1; then \
	        echo "FAIL the check passed the faulty $$fault.def"; exit 1; \
	    fi; \
	    echo "PASS faulty $$fault.def fails as it must"; \
	    grep -m 2 '^FAIL' $(BUILD)/bank_group/logs/check_$$fault.log | sed 's/^FAIL /    refused as it must be: /'; \
	done

# -----------------------------------------------------------------------------
# Wire correlation
# -----------------------------------------------------------------------------

# The fit and the correlation read each level's routed database and time it
# against sign-off's parasitics of that layout. Neither rebuilds a stage. The
# fit rewrites the table that the technology set-up copies into rc.tcl, so
# every layout stage runs again after it.
CORRELATION       ?= $(BUILD)/correlation
CORRELATE_RC      ?= $(TECH_DIR)/rc.tcl
CORRELATE_THREADS ?= 4
SIGNOFF_OUT       ?= $(BUILD)/signoff
FIT_DIR           := $(CORRELATION)/fit
FIT_LEVELS        := bank_group data_share
CORRELATE_BLOCKS_bank_group :=
CORRELATE_BLOCKS_data_share := bank_group

# $(call correlate_env,LEVEL)
correlate_env = FLOW_LEVEL=$(1) FLOW_BLOCKS=$(CORRELATE_BLOCKS_$(1)) BLOCK_DIR_bank_group=$(BLOCK_VIEWS) \
	TECH_DIR=$(TECH_DIR) FLOW_DIR=flow LEVEL_DIR=$(BUILD)/$(1) FLOW_SDC=constraints/$(1)/func.sdc \
	CORRELATE_THREADS=$(CORRELATE_THREADS)
signoff_spef   = $(SIGNOFF_OUT)/$(1)/parasitics/SS.spef
signoff_timing = $(SIGNOFF_OUT)/$(1)/timing/func/$(2)/sta.tsv

# Each stage's database is timed with the table, then the routed database
# in every view against both extractions, and the shifts are set against
# sign-off's own slacks.
# $(call correlate_rules,LEVEL)
define correlate_rules
correlate-$(1): $(TECH_DIR)/tech.tcl
	@mkdir -p $(CORRELATION)/$(1)
	@python3 flow/tech/signoff_match.py $(1) $(SIGNOFF_OUT)/$(1)/report.json $(BUILD)/$(1)/route.def
	@for stage in place cts global_route route; do \
	    $(call correlate_env,$(1)) STAGE_NAME=$$$$stage CORRELATE_DIR=$(CORRELATION)/$(1) CORRELATE_RC=$(CORRELATE_RC) \
	    $(PNR) flow/tech/stage_slack.tcl > $(CORRELATION)/$(1)/stage_$$$$stage.log 2>&1 \
	    || { grep -E '^Error' $(CORRELATION)/$(1)/stage_$$$$stage.log; exit 1; }; \
	done
	@$(call correlate_env,$(1)) CORRELATE_DIR=$(CORRELATION)/$(1) CORRELATE_RC=$(CORRELATE_RC) \
	CORRELATE_SPEF=$(call signoff_spef,$(1)) \
	$(PNR) flow/tech/correlate.tcl > $(CORRELATION)/$(1)/correlate.log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|Error)' $(CORRELATION)/$(1)/correlate.log; \
	tclsh flow/tech/margins.tcl $(CORRELATION)/$(1) $(call signoff_timing,$(1),SS) $(call signoff_timing,$(1),FF) \
	    "$(call synth_wns,$(1))" flow/$(1)/setup.tcl > $(CORRELATION)/$(1)/margins.log 2>&1 || { tail -3 $(CORRELATION)/$(1)/margins.log; status=1; }; \
	exit $$$$status
endef

$(foreach level,bank_group data_share,$(eval $(call correlate_rules,$(level))))

# Samples of every level, capacitance fitted on all of them, resistance
# swept on each with that capacitance, and the factors taken where the
# mean error of all levels changes sign
fit-rc: $(TECH_DIR)/tech.tcl
	@mkdir -p $(FIT_DIR)
	$(foreach level,$(FIT_LEVELS),$(call correlate_env,$(level)) FIT_DIR=$(FIT_DIR) FIT_BASE=$(KIT)/setRC.tcl \
	FIT_SPEF=$(call signoff_spef,$(level)) $(PNR) flow/tech/fit_rc.tcl > $(FIT_DIR)/$(level).sample.log 2>&1 &&) true
	tclsh flow/tech/fit_table.tcl capacitance $(FIT_DIR) "$(FIT_LEVELS)" > $(FIT_DIR)/capacitance.log 2>&1
	$(foreach level,$(FIT_LEVELS),$(call correlate_env,$(level)) FIT_DIR=$(FIT_DIR) \
	$(PNR) flow/tech/fit_sweep.tcl > $(FIT_DIR)/$(level).sweep.log 2>&1 &&) true
	tclsh flow/tech/fit_table.tcl table $(FIT_DIR) "$(FIT_LEVELS)" $(FIT_DIR)/rc_fitted.tcl > $(FIT_DIR)/fit.log 2>&1
	cp $(FIT_DIR)/rc_fitted.tcl flow/tech/rc_fitted.tcl
	@head -4 $(FIT_DIR)/fit.rpt

# The group's correlation must fail on a table with three times each
# capacitance, timed against the same sign-off output, and on a sign-off
# report that judged another layout
CORRELATE_FAULTS := $(CORRELATION)/faults

correlate-faults: $(TECH_DIR)/tech.tcl
	@mkdir -p $(CORRELATE_FAULTS)
	@python3 tests/cases/rc_faults.py $(TECH_DIR)/rc.tcl 3 $(CORRELATE_FAULTS)/rc_triple.tcl
	@if $(MAKE) -s correlate-bank_group CORRELATE_RC=$(CORRELATE_FAULTS)/rc_triple.tcl \
	    CORRELATION=$(CORRELATE_FAULTS) > $(CORRELATE_FAULTS)/triple.log 2>&1; then \
	    echo "FAIL  fault rc_triple: the correlation passed a table with three times each capacitance"; exit 1; \
	fi
	@if grep -q '^FAIL  mean delay error over 5%' $(CORRELATE_FAULTS)/triple.log; then \
	    echo "PASS  fault rc_triple fails on the mean delay error as it must"; \
	else echo "FAIL  fault rc_triple failed without the mean delay error, see $(CORRELATE_FAULTS)/triple.log"; exit 1; fi
	@python3 tests/cases/report_faults.py $(SIGNOFF_OUT)/bank_group/report.json $(BUILD)/bank_group/route.def \
	    $(CORRELATE_FAULTS)/report_other.json
	@if python3 flow/tech/signoff_match.py bank_group $(CORRELATE_FAULTS)/report_other.json $(BUILD)/bank_group/route.def \
	    > $(CORRELATE_FAULTS)/match.log; then \
	    echo "FAIL  fault report_other: the correlation took a sign-off report of another layout"; exit 1; \
	else echo "PASS  fault report_other fails on signoff_match as it must"; fi

.PHONY: fit-rc correlate-bank_group correlate-data_share correlate-faults

# -----------------------------------------------------------------------------
# Supply drop probes of the top
# -----------------------------------------------------------------------------

# Grid variants for the next floorplan, from sign-off's instance powers: the
# grid as built, M5 straps over the register files, the files moved between
# a VDD and a VSS bump in the band or 15 um west of where they stand, and M8
# and M9 straps at half the pitch.
comma := ,
IR_PROBE_DIR := $(BUILD)/ir_probe
IR_PROBE_POWERS ?= $(BUILD)/signoff/data_share/power/instances.tsv
IR_PROBE_VARIANTS := built:21.6:: files:21.6:1.08: fine:10.8:1.08: moved:21.6:1.08:155.5,20,231.3,20 moved_fine:10.8:1.08:155.5,20,231.3,20 \
	near:21.6:1.08:231.3,247.344,231.3,284.064 near_fine:10.8:1.08:231.3,247.344,231.3,284.064

ir-probe: $(BUILD)/data_share/route.odb $(IR_PROBE_POWERS)
	@mkdir -p $(IR_PROBE_DIR)
	@$(foreach variant,$(IR_PROBE_VARIANTS),\
	PROBE_VARIANT=$(word 1,$(subst :, ,$(variant))) PROBE_TOP_PITCH=$(word 2,$(subst :, ,$(variant))) \
	PROBE_FILE_PITCH="$(word 3,$(subst :, ,$(variant)))" PROBE_MOVE="$(subst $(comma), ,$(word 4,$(subst :, ,$(variant))))" \
	PROBE_OUT=$(IR_PROBE_DIR) PROBE_POWERS=$(IR_PROBE_POWERS) PROBE_BUMPS=signoff/data_share.bumps.toml \
	FLOW_LEVEL=data_share FLOW_BLOCKS=bank_group BLOCK_DIR_bank_group=$(BLOCK_VIEWS) TECH_DIR=$(TECH_DIR) FLOW_DIR=flow \
	LEVEL_DIR=$(BUILD)/data_share FLOW_SDC=constraints/data_share/func.sdc \
	$(PNR) flow/data_share/ir_probe.tcl > $(IR_PROBE_DIR)/$(word 1,$(subst :, ,$(variant))).log 2>&1 && \
	grep '^probe .*worst' $(IR_PROBE_DIR)/$(word 1,$(subst :, ,$(variant))).log &&) true

.PHONY: ir-probe
