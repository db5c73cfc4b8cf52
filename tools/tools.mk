# =============================================================================
# tools.mk
# Tool invocations for synthesis and layout
# =============================================================================

# Layout command; scripts are OpenROAD Tcl. Eight threads a run.
PNR := laypnr -exit -no_init -threads 8

# The layout tool heads every file it writes with a line that names itself
# and its build. The committed hand-off views carry the project's generator
# line in its place.
VIEW_TOOL_HEADER := generated-by:

# The layout tool's own commands, which the layout scripts reach through
# the procedures of this file
export FLOW_HOOKS := tools/hooks.tcl

# Synthesis of one level (eight threads, set in the script):
# $(call synthesize,TOP,RTL,SDC,OUT,BLACKBOXES,BOX_LIBS,LOG)
define synthesize
	mkdir -p $(4) $(dir $(7))
	TECH_DIR=$(TECH_DIR) SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOX="$(5)" SYNTH_BOX_LIBS="$(6)" \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(7) 2>&1
endef

# Worst setup slack in ps that synthesis reported for a level, by ideal
# clocks and wires by fan-out
synth_wns = $(shell awk '$$1 == "worst" && $$2 == "slack" { print $$3 }' $(BUILD)/$(1)/synth/results.rpt 2>/dev/null)

# Proofs and gate-level simulation
include tools/equiv.mk tools/gatesim.mk

# Four-state simulation of the bench (make sim-four-state)
BENCH_FOUR_STATE = poppy sim --top data_share_tb --threads 1 -f
