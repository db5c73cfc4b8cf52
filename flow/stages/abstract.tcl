# =============================================================================
# abstract.tcl
# Abstract and timing view of a hardened level
# =============================================================================

# One session writes one corner, so that no corner's delays leak into
# another's view. The LEF is written with the slow corner.
source $env(FLOW_DIR)/lib.tcl

set corner $env(FLOW_CORNER)
set stage  $env(FLOW_STAGE)
set views  $flow(out)/abstract
file mkdir $views

flow_open $stage $corner
if {$stage ne "floorplan" && $stage ne "place"} { set_propagated_clock [all_clocks] }
if {$stage eq "route"} {
    flow_extract $tech(rcx_rules)
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name $flow(level)_$corner -cell_name $flow(level) $views/$flow(level)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$flow(level).lef
}
