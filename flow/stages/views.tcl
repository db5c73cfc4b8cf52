# =============================================================================
# views.tcl
# Extracted parasitics and netlist of a routed level
# =============================================================================

# One session a corner, as for the timing views
source $env(FLOW_DIR)/lib.tcl

set corner $env(FLOW_CORNER)
set views  $env(VIEW_DIR)
file mkdir $views

flow_open route $corner 1
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $views/$flow(level)_$corner.spef
if {$corner eq "slow"} { write_verilog $views/$flow(level).v }
