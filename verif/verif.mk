# =============================================================================
# verif.mk
# Equivalence, scan shift and reset checks of the netlists
# =============================================================================

ifndef DATA_SHARE_RTL
include rtl/sources.mk
endif

BUILD       ?= build
TECH_DIR    ?= $(BUILD)/tech
VERIF_BUILD := $(BUILD)/verif
VERIF_KIT   ?= $(FLOW_HOME)/platforms/asap7

# The per-level targets are pattern rules, which make skips for phony names
.PHONY: verif equiv scan-sim reset-sim verif-faults verif-copy-faults

verif: equiv scan-sim reset-sim verif-faults verif-copy-faults

# The last netlist of the flow at a level: the routed one, else the latest
# stage's. A later stage's file that is older than an earlier one's is left
# from a previous run and is passed over. Every stage from placement on holds
# the stitched chains.
last_netlist = $(shell last=; for stage in place cts route; do netlist=$(BUILD)/$(1)/$$stage.v; \
    if [ -f $$netlist ] && { [ -z "$$last" ] || ! [ $$netlist -ot $$last ]; }; then last=$$netlist; fi; done; echo $$last)

# A check without its netlist fails
need_netlist = @$(if $(2),true,echo "FAIL $(1): no netlist of the flow found in $(BUILD)"; exit 1)

# -----------------------------------------------------------------------------
# Equivalence with the RTL
# -----------------------------------------------------------------------------

# Scan ports are compared in functional mode, with scan_en held at 0. The
# stitched scan_out is taken off both designs; scan_part_out passes the groups'
# chains through and stays compared. The top proves the group as a box.
EQUIV_RTL_bank_group    := $(BANK_GROUP_RTL)
EQUIV_RTL_data_share    := $(DATA_SHARE_RTL)
EQUIV_BOXES_data_share  := bank_group
EQUIV_CLOCKS_bank_group := clk
EQUIV_CLOCKS_data_share := clk rr_clk

# The top's tree stage copies its larger clock gates. The proof merges each
# copy back into its gate, and stops where a copy's clock, enable or scan
# enable does not come from the nets of its gate.
EQUIV_MERGE_COPIES_data_share := 1

equiv: equiv-bank_group equiv-data_share

equiv-%:
	$(call need_netlist,equiv $*,$(call last_netlist,$*))
	@$(call prove,$*,$(call last_netlist,$*),$(VERIF_BUILD)/equiv/$*,$(EQUIV_RTL_$*),$(EQUIV_BOXES_$*),$(EQUIV_CLOCKS_$*),scan_out)

# -----------------------------------------------------------------------------
# Surviving mutants of the top
# -----------------------------------------------------------------------------

# A mutant of the sign-off draw that the bench cannot catch is written as a
# patch of the RTL and proved equal to the RTL from a reset of
# EQUIV_RESET_CYCLES clocks. Modules that the change cannot reach are black
# boxes, compared at their pins, or the proof is made on a small top (a view)
# that shows the changed block as its readers see it. Models and views mask
# data that their readers do not take, and the lemmas below prove each mask
# but the memory's model, which is taken on trust. Mutant 101 is proved with
# group 0 built apart, after lemmas that this changes nothing. Mutant 11 and
# its lemmas hold scan_en low, since a staging register or a group queue
# that scan_en clocks takes idle data into a held entry. Mutant 20 and the
# inverted forms of mutants 101 and 11 are not equal to the RTL and must
# fail the same proofs.
MUTANT_DIR     := $(VERIF_BUILD)/mutants
MUTANT_CASES   := tests/cases/mutants
MUTANT_RESETS  := rst_n=0 rr_rst_n=0
MUTANT_LEMMAS  := merge_mask corridor_mask crossbar_mask group0_apart group0_parts group0_heads stage_mask \
                  queue_mask head_mask candidate_mask group_mask order_mask
MUTANTS_PROVED := 107 101 11

MUTANT_BOXES_ORDER := bank_group ring_node port_stage request_stage append_queue ring_ram \
                      response_merge_pins corridor_stage_pins
MUTANT_BOXES_GROUP := bank bank_apart queue_entries response_crossbar
MUTANT_MODELS_ORDER := $(MUTANT_CASES)/masked_merge.sv $(MUTANT_CASES)/masked_corridor.sv
MUTANT_MODELS_BANK  := $(MUTANT_CASES)/idle_ram.sv $(MUTANT_CASES)/bank_view.sv
MUTANT_PARTS_GROUP  := $(MUTANT_CASES)/group0_apart.patch $(MUTANT_CASES)/group0_parts.patch

$(addprefix equiv-lemma-,stage_mask queue_mask) equiv-mutant-11: export EQUIV_CONSTANTS := scan_en=0

.PHONY: equiv-mutants equiv-mutant-fault $(addprefix equiv-lemma-,$(MUTANT_LEMMAS)) \
    $(addprefix equiv-mutant-,$(MUTANTS_PROVED))

# $(call mutant_proof,PATCHES,NAME,BOXES,MODELS,GOLDEN_PATCHES)
mutant_proof = EQUIV_GOLDEN_PATCHES="$(5)" \
    $(call prove_mutant,data_share,"$(1)",$(MUTANT_DIR)/$(2),$(DATA_SHARE_RTL),$(3),clk,$(MUTANT_RESETS),$(4))

# $(call bank_proof,PATCHES,NAME): bank 6 of group 0 in bank_view
bank_proof = EQUIV_GOLDEN_PATCHES="$(MUTANT_PARTS_GROUP)" \
    $(call prove_mutant,bank_view,"$(1)",$(MUTANT_DIR)/$(2),$(DATA_SHARE_RTL),fakeram_256x64_pins queue_entries,clk,rst_n=0,$(MUTANT_MODELS_BANK))

# $(call port_proof,PATCHES,NAME): port 3's stage in port_view
port_proof = $(call prove_mutant,port_view,"$(1)",$(MUTANT_DIR)/$(2),$(DATA_SHARE_RTL),,clk,rst_n=0,$(MUTANT_CASES)/port_view.sv)

equiv-mutants: $(addprefix equiv-lemma-,$(MUTANT_LEMMAS)) $(addprefix equiv-mutant-,$(MUTANTS_PROVED)) \
    equiv-mutant-fault

equiv-lemma-merge_mask:
	@$(call prove_mutant,response_merge,$(MUTANT_CASES)/merge_mask.patch,$(MUTANT_DIR)/merge_mask,$(DATA_SHARE_RTL),,clk,,)

equiv-lemma-corridor_mask: EQUIV_RESET_CYCLES := 1
equiv-lemma-corridor_mask:
	@$(call prove_mutant,corridor_view,$(MUTANT_CASES)/corridor_mask.patch,$(MUTANT_DIR)/corridor_mask,$(DATA_SHARE_RTL),request_stage,clk,rst_n=0,$(MUTANT_CASES)/corridor_view.sv)

equiv-lemma-crossbar_mask:
	@$(call prove_mutant,response_crossbar,$(MUTANT_CASES)/crossbar_mask.patch,$(MUTANT_DIR)/crossbar_mask,$(DATA_SHARE_RTL),,clk,,)

equiv-lemma-group0_apart:
	@$(call prove_mutant,data_share,$(MUTANT_CASES)/group0_apart.patch,$(MUTANT_DIR)/group0_apart,$(DATA_SHARE_RTL),,$(EQUIV_CLOCKS_data_share),,)

equiv-lemma-group0_parts:
	@$(call prove_mutant,data_share,"$(MUTANT_PARTS_GROUP)",$(MUTANT_DIR)/group0_parts,$(DATA_SHARE_RTL),,$(EQUIV_CLOCKS_data_share),,)

equiv-lemma-group0_heads: export EQUIV_GOLDEN_PATCHES := $(MUTANT_PARTS_GROUP)
equiv-lemma-group0_heads:
	@$(call prove_mutant,bank_group_apart,$(MUTANT_CASES)/group0_heads.patch,$(MUTANT_DIR)/group0_heads,$(DATA_SHARE_RTL),$(MUTANT_BOXES_GROUP),clk,,)

equiv-lemma-stage_mask: EQUIV_RESET_CYCLES := 1
equiv-lemma-stage_mask:
	@$(call prove_mutant,stage_view,$(MUTANT_CASES)/stage_mask.patch,$(MUTANT_DIR)/stage_mask,$(DATA_SHARE_RTL),,clk,rst_n=0,$(MUTANT_CASES)/stage_view.sv)

equiv-lemma-queue_mask: EQUIV_RESET_CYCLES := 1
equiv-lemma-queue_mask:
	@$(call prove_mutant,queue_view,$(MUTANT_CASES)/queue_mask.patch,$(MUTANT_DIR)/queue_mask,$(DATA_SHARE_RTL),,clk,rst_n=0,$(MUTANT_CASES)/queue_view.sv)

equiv-lemma-head_mask:
	@$(call prove_mutant,request_crossbar,$(MUTANT_CASES)/head_mask.patch,$(MUTANT_DIR)/head_mask,$(DATA_SHARE_RTL),,clk,,)

equiv-lemma-candidate_mask:
	@$(call prove_mutant,ordering_unit,$(MUTANT_CASES)/candidate_mask.patch,$(MUTANT_DIR)/candidate_mask,$(DATA_SHARE_RTL),,clk,,)

equiv-lemma-group_mask:
	@$(call prove_mutant,bank_group,$(MUTANT_CASES)/group_mask.patch,$(MUTANT_DIR)/group_mask,$(DATA_SHARE_RTL),bank port_queue_pins,clk,,$(MUTANT_CASES)/masked_queue.sv)

equiv-lemma-order_mask:
	@$(call prove_mutant,ordering_unit,$(MUTANT_CASES)/order_mask.patch,$(MUTANT_DIR)/order_mask,$(DATA_SHARE_RTL),append_queue_pins,clk,,$(MUTANT_CASES)/masked_queue.sv)

equiv-mutant-107:
	@$(call mutant_proof,$(MUTANT_CASES)/107.patch,107,$(MUTANT_BOXES_ORDER),$(MUTANT_MODELS_ORDER))

equiv-mutant-101:
	@$(call bank_proof,$(MUTANT_CASES)/101.patch,101)

equiv-mutant-11:
	@$(call port_proof,$(MUTANT_CASES)/11.patch,11)

equiv-mutant-fault:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,mutant_20,mutant proof,not equivalent,\
	    $(call mutant_proof,$(MUTANT_CASES)/20.patch,20,$(MUTANT_BOXES_ORDER),$(MUTANT_MODELS_ORDER)))
	$(call expect_failure,mutant_101_inverted,mutant proof,not equivalent,\
	    $(call bank_proof,$(MUTANT_CASES)/101_inverted.patch,101_inverted))
	$(call expect_failure,mutant_11_inverted,mutant proof,not equivalent,\
	    EQUIV_CONSTANTS=scan_en=0 $(call port_proof,$(MUTANT_CASES)/11_inverted.patch,11_inverted))

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit's RVT models with LVT and SLVT names, written at run time. dff.v of
# the kit is a two-state stand-in and is left out.
VERIF_KIT_MODELS := $(wildcard $(VERIF_KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(VERIF_KIT)/verilog/stdcell/empty.v
VERIF_SHIM       := $(VERIF_BUILD)/cells/shim.v
VERIF_CELLS       = $(VERIF_KIT_MODELS) $(VERIF_SHIM) $(MACRO_MODELS)

$(VERIF_SHIM): verif/cell_shim.py
	@mkdir -p $(@D)
	@python3 verif/cell_shim.py $@ $(VERIF_KIT_MODELS) > $(@D)/shim.log

# Netlists that a level's simulation reads: the top takes the groups' too
SIM_NETLISTS_bank_group  = $(call last_netlist,bank_group)
SIM_NETLISTS_data_share  = $(call last_netlist,bank_group) $(call last_netlist,data_share)
SIM_DEFINES_data_share  := DATA_SHARE

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Chains per clock, as the layout stitches them. The top adds four copies of
# the group's 16 chains through scan_part_in and scan_part_out.
SCAN_CHAINS_bank_group := clk=16
SCAN_CHAINS_data_share := clk=7,rr_clk=1
SCAN_BLOCK_bank_group  :=
SCAN_BLOCK_data_share   = --block $(call last_netlist,bank_group) --block-chains $(SCAN_CHAINS_bank_group) --copies 4

# One shell command: $(call scan_shift,LEVEL,NETLISTS,LEVEL_NETLIST,BLOCK_ARGS,DIR)
define scan_shift
mkdir -p $(5); \
python3 verif/scan_plan.py -o $(5)/plan.hex --netlist $(3) --chains $(SCAN_CHAINS_$(1)) $(4) > $(5)/plan.log 2>&1 \
    || { cat $(5)/plan.log; echo "FAIL scan_sim $(1): no chain plan"; exit 1; }; \
$(call gate_sim,scan_sim $(1),scan_shift_tb,$(SIM_DEFINES_$(1)),$(VERIF_CELLS) verif/scan_shift_tb.sv $(2),+plan=$(5)/plan.hex,$(5)/sim.log)
endef

scan-sim: scan-sim-bank_group scan-sim-data_share

scan-sim-%: $(VERIF_SHIM)
	$(call need_netlist,scan_sim $*,$(call last_netlist,$*))
	$(call need_netlist,scan_sim $*,$(call last_netlist,bank_group))
	@echo "scan_sim $*: $(SIM_NETLISTS_$*)"
	@$(call scan_shift,$*,$(SIM_NETLISTS_$*),$(call last_netlist,$*),$(SCAN_BLOCK_$*),$(VERIF_BUILD)/scan/$*)

# -----------------------------------------------------------------------------
# Reset from X
# -----------------------------------------------------------------------------

reset-sim: reset-sim-bank_group reset-sim-data_share

reset-sim-%: $(VERIF_SHIM)
	$(call need_netlist,reset_sim $*,$(call last_netlist,$*))
	$(call need_netlist,reset_sim $*,$(call last_netlist,bank_group))
	@echo "reset_sim $*: $(SIM_NETLISTS_$*)"
	@$(call gate_sim,reset_sim $*,reset_tb,$(SIM_DEFINES_$*),$(VERIF_CELLS) verif/reset_tb.sv $(SIM_NETLISTS_$*),,$(VERIF_BUILD)/reset/$*/sim.log)

# -----------------------------------------------------------------------------
# Faulty netlists
# -----------------------------------------------------------------------------

# Each check must fail on a faulty copy of the group's netlist: a gate of
# another function, two chain links swapped, a scan input tied, and a control
# flop that loses its reset.
FAULT_DIR := $(VERIF_BUILD)/faults

# The faulty run must fail with a line that matches PATTERN.
# $(call expect_failure,FAULT,CHECK,PATTERN,COMMAND)
define expect_failure
@( $(4) ) > $(FAULT_DIR)/$(1).log 2>&1; status=$$?; \
if [ $$status -eq 0 ]; then echo "FAIL fault $(1): the $(2) check passed the faulty netlist"; exit 1; fi; \
if ! grep -qE '$(3)' $(FAULT_DIR)/$(1).log; then \
    echo "FAIL fault $(1): the $(2) check stopped for another reason (see $(FAULT_DIR)/$(1).log)"; exit 1; fi; \
echo "PASS fault $(1): the $(2) check fails as it must"; \
grep -m 2 '^FAIL' $(FAULT_DIR)/$(1).log | sed 's/^FAIL /    refused as it must be: /'
endef

verif-faults: $(VERIF_SHIM)
	$(call need_netlist,verif_faults,$(call last_netlist,bank_group))
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/netlist_faults.py $(call last_netlist,bank_group) $(FAULT_DIR) --control 'req_credit[0]' \
	    > $(FAULT_DIR)/faults.log
	$(call expect_failure,gate_function,equivalence,not equivalent,\
	    $(call prove,bank_group,$(FAULT_DIR)/gate_function.v,$(VERIF_BUILD)/equiv/fault,$(EQUIV_RTL_bank_group),,clk,scan_out))
	$(call expect_failure,chain_swap,scan shift,^FAIL scan_chain,\
	    $(call scan_shift,bank_group,$(FAULT_DIR)/chain_swap.v,$(FAULT_DIR)/chain_swap.v,,$(VERIF_BUILD)/scan/fault_chain_swap))
	$(call expect_failure,scan_in_tied,scan shift,^FAIL scan_chain,\
	    $(call scan_shift,bank_group,$(FAULT_DIR)/scan_in_tied.v,$(FAULT_DIR)/scan_in_tied.v,,$(VERIF_BUILD)/scan/fault_scan_in_tied))
	$(call expect_failure,lost_reset,reset,^FAIL reset,\
	    $(call gate_sim,reset_sim fault,reset_tb,,$(VERIF_CELLS) verif/reset_tb.sv $(FAULT_DIR)/lost_reset.v,,$(VERIF_BUILD)/reset/fault_lost_reset/sim.log))

# The proof of the top must refuse a clock gate copy whose enable comes from
# another gate. The copy is added to the top's own netlist.
verif-copy-faults:
	$(call need_netlist,verif_copy_faults,$(call last_netlist,data_share))
	@mkdir -p $(FAULT_DIR)
	@python3 tests/cases/gate_copy_faults.py $(call last_netlist,data_share) $(FAULT_DIR)/foreign_enable.v \
	    > $(FAULT_DIR)/gate_copy_faults.log
	$(call expect_failure,foreign_enable,equivalence,not merged: .*: pin ENA traces to,\
	    $(call prove,data_share,$(FAULT_DIR)/foreign_enable.v,$(VERIF_BUILD)/equiv/fault_copies,$(EQUIV_RTL_data_share),$(EQUIV_BOXES_data_share),$(EQUIV_CLOCKS_data_share),scan_out))
