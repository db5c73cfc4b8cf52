# =============================================================================
# flat.mk
# Flat timing of the whole chip across its hierarchy
# =============================================================================

# Needs BUILD, TECH_DIR, HANDOFF and BLOCK_VIEWS of flow/flow.mk.
FLAT_STA     ?= sta -no_init -exit -threads 4
FLAT_DIR     ?= $(BUILD)/checks/flat
FLAT_SET     ?= chip
FLAT_CORNERS ?= slow fast
FLAT_PENDING ?= signoff/pending
FLAT_GROUPS  := u_group0 u_group1 u_group2 u_group3
# The mode's SDC at both levels: func or shift
FLAT_MODE    ?= func
FLAT_OUT     := $(FLAT_DIR)/$(FLAT_SET)$(if $(filter-out func,$(FLAT_MODE)),_$(FLAT_MODE))
FLAT_TRIAL   := $(FLAT_DIR)/trial
FLAT_FAULTS  := $(FLAT_DIR)/faults

FLAT_CHECKS_slow    := setup hold
FLAT_CHECKS_typical := setup hold
FLAT_CHECKS_fast    := hold

.PHONY: flat-timing flat-timing-faults flat-trial-inputs

# -----------------------------------------------------------------------------
# Input sets
# -----------------------------------------------------------------------------

# CORNER in a name stands for the corner of each session.
FLAT_TOP_NETLIST_chip   := $(HANDOFF)/data_share/data_share.v
FLAT_TOP_SPEF_chip      := $(HANDOFF)/data_share/data_share_CORNER.spef
FLAT_GROUP_NETLIST_chip := $(HANDOFF)/bank_group/bank_group.v
FLAT_GROUP_SPEF_chip    := $(HANDOFF)/bank_group/bank_group_CORNER.spef
FLAT_VIEW_chip          := $(BLOCK_VIEWS)/bank_group_CORNER.lib
FLAT_SESSIONS_chip      := flat view alone

# Copies of the top's latest netlist without its SPEF, which never pass. A
# SPEF estimated from global routes may be given as FLAT_TOP_SPEF_trial.
FLAT_TRIAL_STAGE         ?= cts
FLAT_TOP_NETLIST_trial   ?= $(FLAT_TRIAL)/data_share.v
FLAT_TOP_SPEF_trial      ?=
FLAT_GROUP_NETLIST_trial := $(FLAT_TRIAL)/bank_group.v
FLAT_GROUP_SPEF_trial    := $(FLAT_TRIAL)/bank_group_CORNER.spef
FLAT_VIEW_trial          := $(FLAT_TRIAL)/bank_group_CORNER.lib
FLAT_SESSIONS_trial      := flat view alone

# The bank group alone
FLAT_GROUP_NETLIST_group := $(FLAT_GROUP_NETLIST_chip)
FLAT_GROUP_SPEF_group    := $(FLAT_GROUP_SPEF_chip)
FLAT_SESSIONS_group      := alone

# The chip set reads the hand-off, which its make rules bring up to the
# routed layouts first, so that no session times an older layout.
FLAT_INPUTS_chip := $(FLAT_TOP_NETLIST_chip) $(FLAT_GROUP_NETLIST_chip) \
	$(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_TOP_SPEF_chip) $(FLAT_GROUP_SPEF_chip)))

flat_netlists    = $(FLAT_TOP_NETLIST_$(FLAT_SET)) $(FLAT_GROUP_NETLIST_$(FLAT_SET))
flat_top_spef    = $(subst CORNER,$(1),$(FLAT_TOP_SPEF_$(FLAT_SET)))
flat_group_spef  = $(subst CORNER,$(1),$(FLAT_GROUP_SPEF_$(FLAT_SET)))
flat_block_spefs = $(foreach group,$(FLAT_GROUPS),$(group)=$(call flat_group_spef,$(1)))

flat-trial-inputs:
	mkdir -p $(FLAT_TRIAL)
	cp $(BUILD)/data_share/$(FLAT_TRIAL_STAGE).v $(FLAT_TRIAL)/data_share.v
	cp $(HANDOFF)/bank_group/bank_group.v $(FLAT_TRIAL)/
	cp $(foreach corner,$(ABSTRACT_CORNERS),$(HANDOFF)/bank_group/bank_group_$(corner).spef) $(FLAT_TRIAL)/
	cp $(foreach corner,$(ABSTRACT_CORNERS),$(BLOCK_VIEWS)/bank_group_$(corner).lib) $(FLAT_TRIAL)/

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# $(call flat_env,NAME,CORNER,OUT)
flat_env = TECH_DIR=$(TECH_DIR) FLOW_DIR=flow FLAT_NAME=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
	FLAT_CHECKS="$(FLAT_CHECKS_$(2))" FLAT_TRIAL=$(if $(filter trial,$(FLAT_SET)),1,0)

FLAT_RESOURCES := /usr/bin/time -f 'resources %e s %M kB'

# A session that fails still leaves its log, which the summary judges.
$(FLAT_OUT)/flat_%.log: FORCE
	@mkdir -p $(@D)
	@$(call flat_env,flat,$*,$(@D)) FLAT_PENDING=$(FLAT_PENDING) FLAT_TOP=data_share \
	FLAT_NETLISTS="$(flat_netlists)" FLAT_TOP_SPEF="$(call flat_top_spef,$*)" \
	FLAT_BLOCK=bank_group FLAT_BLOCK_SPEFS="$(call flat_block_spefs,$*)" FLAT_SDC=constraints/data_share/$(FLAT_MODE).sdc \
	FLAT_BLOCK_SDC=constraints/bank_group/$(FLAT_MODE).sdc $(FLAT_RESOURCES) $(FLAT_STA) flow/flat_timing.tcl > $@ 2>&1 || true

$(FLAT_OUT)/view_%.log: FORCE
	@mkdir -p $(@D)
	@$(call flat_env,view,$*,$(@D)) FLAT_TOP=data_share FLAT_BLOCK=bank_group FLAT_NETLISTS="$(FLAT_TOP_NETLIST_$(FLAT_SET))" \
	FLAT_TOP_SPEF="$(call flat_top_spef,$*)" FLAT_VIEWS="$(subst CORNER,$*,$(FLAT_VIEW_$(FLAT_SET)))" \
	FLAT_SDC=constraints/data_share/$(FLAT_MODE).sdc $(FLAT_RESOURCES) $(FLAT_STA) flow/view_timing.tcl > $@ 2>&1 || true

$(FLAT_OUT)/alone_%.log: FORCE
	@mkdir -p $(@D)
	@$(call flat_env,alone,$*,$(@D)) FLAT_PENDING=$(FLAT_PENDING) FLAT_TOP=bank_group \
	FLAT_NETLISTS="$(FLAT_GROUP_NETLIST_$(FLAT_SET))" FLAT_TOP_SPEF="$(call flat_group_spef,$*)" \
	FLAT_BLOCK= FLAT_BLOCK_SPEFS= FLAT_SDC=constraints/bank_group/$(FLAT_MODE).sdc \
	$(FLAT_RESOURCES) $(FLAT_STA) flow/flat_timing.tcl > $@ 2>&1 || true

# The group's netlist and parasitics are timed flat, while its views stand in
# for it in the top's own runs, so both must come from one layout. The
# hand-off's copy differs in its first line, which names the generator.
$(FLAT_OUT)/views.log: FORCE
	@mkdir -p $(@D)
	@stale=""; for corner in $(FLAT_CORNERS); do \
	    handoff=$(HANDOFF)/bank_group/bank_group_$$corner.lib; view=$(BLOCK_VIEWS)/bank_group_$$corner.lib; \
	    [ -f $$handoff ] && [ -f $$view ] && cmp -s <(tail -n +2 $$handoff) <(tail -n +2 $$view) || stale="$$stale $$corner"; \
	done; \
	if [ -z "$$stale" ]; then echo "PASS  views                    the group's hand-off views are those in $(BLOCK_VIEWS)"; \
	else echo "FAIL  views                    the group's hand-off views differ from $(BLOCK_VIEWS) at:$$stale"; fi > $@

FLAT_LOGS := $(foreach session,$(FLAT_SESSIONS_$(FLAT_SET)),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(session)_$(corner).log))
ifneq ($(FLAT_SET),group)
FLAT_LOGS += $(FLAT_OUT)/views.log
endif

$(FLAT_LOGS): $(FLAT_INPUTS_$(FLAT_SET))

flat-timing: $(FLAT_LOGS)
	@FLAT_GROUP_SPREAD=$(if $(filter func,$(FLAT_MODE)),10) tclsh flow/flat_compare.tcl $(FLAT_OUT)/summary.txt $^

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# Each faulty input must end its session with exit 1 and a FAIL line of the
# named check: a cut copy of one group's SPEF, a netlist set without the
# group's module, an SDC whose clock is cut to 300 ps, and group constraints
# without their macro derates. No pending row
# excuses them. A copy of the slow flat log with one group's clock mean
# moved 25 ps late must fail the summary's group clock check.
# $(call flat_fault,NAME,CHECK,SETTINGS)
define flat_fault
	@$(call flat_env,$(1),slow,$(FLAT_FAULTS)) FLAT_PENDING=/dev/null FLAT_TOP=data_share FLAT_BLOCK=bank_group \
	FLAT_BLOCK_SDC=constraints/bank_group/func.sdc FLAT_TOP_SPEF="$(call flat_top_spef,slow)" $(3) \
	$(FLAT_STA) flow/flat_timing.tcl > $(FLAT_FAULTS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qE '^FAIL +$(2) ' $(FLAT_FAULTS)/$(1).log; then \
	    echo "PASS  fault $(1) fails on $(2) as it must"; \
	else echo "FAIL  fault $(1) gave exit $$status and no FAIL $(2) line, see $(FLAT_FAULTS)/$(1).log"; exit 1; fi
endef

flat-timing-faults:
	@mkdir -p $(FLAT_FAULTS)
	head -c 20000000 $(call flat_group_spef,slow) > $(FLAT_FAULTS)/bank_group_slow_cut.spef
	sed 's/-period 900 /-period 300 /' constraints/data_share/func.sdc > $(FLAT_FAULTS)/func_300ps.sdc
	grep -q -- '-period 300 ' $(FLAT_FAULTS)/func_300ps.sdc
	$(call flat_fault,cut_spef,annotation,FLAT_NETLISTS="$(flat_netlists)" FLAT_SDC=constraints/data_share/func.sdc \
	FLAT_BLOCK_SPEFS="$(patsubst u_group2=%,u_group2=$(FLAT_FAULTS)/bank_group_slow_cut.spef,$(call flat_block_spefs,slow))")
	$(call flat_fault,no_module,link,FLAT_NETLISTS="$(FLAT_TOP_NETLIST_$(FLAT_SET))" FLAT_SDC=constraints/data_share/func.sdc \
	FLAT_BLOCK_SPEFS="$(call flat_block_spefs,slow)")
	$(call flat_fault,short_clock,setup_slow,FLAT_NETLISTS="$(flat_netlists)" FLAT_SDC=$(FLAT_FAULTS)/func_300ps.sdc \
	FLAT_BLOCK_SPEFS="$(call flat_block_spefs,slow)")
	grep -v '^set_timing_derate' constraints/bank_group/func.sdc > $(FLAT_FAULTS)/group_no_derate.sdc
	$(call flat_fault,no_derate,block_derates,FLAT_NETLISTS="$(flat_netlists)" FLAT_SDC=constraints/data_share/func.sdc \
	FLAT_BLOCK_SDC=$(FLAT_FAULTS)/group_no_derate.sdc FLAT_BLOCK_SPEFS="$(call flat_block_spefs,slow)")
	sed -E 's/^(figure flat  slow    skew_to_top\.clk\.u_group1 +)[-0-9.]+/\125.0/' $(FLAT_OUT)/flat_slow.log > $(FLAT_FAULTS)/late_group.log
	grep -q 'skew_to_top.clk.u_group1 *25.0' $(FLAT_FAULTS)/late_group.log
	@if tclsh flow/flat_compare.tcl $(FLAT_FAULTS)/late_group.txt $(FLAT_FAULTS)/late_group.log > /dev/null \
	    || ! grep -qE '^FAIL +group_clocks ' $(FLAT_FAULTS)/late_group.txt; then \
	    echo "FAIL  fault late_group gave no FAIL group_clocks line, see $(FLAT_FAULTS)/late_group.txt"; exit 1; \
	else echo "PASS  fault late_group fails on group_clocks as it must"; fi
