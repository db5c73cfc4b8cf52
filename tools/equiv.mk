# =============================================================================
# equiv.mk
# Equivalence proof with eqcheck
# =============================================================================

# Wall budget of one proof in seconds; a run that ends without an answer fails
EQUIV_WALL_S ?= 2400

# Clock ticks of the reset before a mutant's proof starts
EQUIV_RESET_CYCLES ?= 8

# One shell command:
# $(call prove,TOP,NETLIST,WORK_DIR,RTL,BLACKBOXES,CLOCKS,SCAN_OUTPUTS)
define prove
TECH_DIR=$(TECH_DIR) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_MERGE_COPIES=$(EQUIV_MERGE_COPIES_$(1)) \
tools/equiv.sh $(1) "$(2)" $(3) "$(4)" "$(5)" "$(6)" "$(7)"
endef

# One shell command, for a mutant given as a patch of the RTL:
# $(call prove_mutant,TOP,PATCH,WORK_DIR,RTL,BLACKBOXES,CLOCKS,RESETS,MODELS)
define prove_mutant
TECH_DIR=$(TECH_DIR) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) \
tools/equiv_mutant.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" "$(7)" "$(8)"
endef
