# =============================================================================
# gatesim.mk
# Gate-level simulation with Poppy
# =============================================================================

# Four states from an all-X start. The cell models' timing is left out, so the
# netlist runs with zero delays.
GATESIM := poppy sim --threads 4 -nospecify

# One shell command that prints the testbench's PASS and FAIL lines:
# $(call gate_sim,CHECK,TOP,DEFINES,FILES,PLUSARGS,LOG)
define gate_sim
mkdir -p $(dir $(6)); \
$(GATESIM) $(addprefix -D,$(3)) --top $(2) $(4) $(5) > $(6) 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) ' $(6); \
if ! grep -qE '^(PASS|FAIL) ' $(6); then status=1; fi; \
if [ $$status -ne 0 ] && ! grep -qE '^FAIL ' $(6); then \
    echo "FAIL $(1): the simulation stopped with exit $$status (see $(6))"; status=1; fi; \
exit $$status
endef
