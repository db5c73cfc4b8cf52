# =============================================================================
# route.tcl
# Global and detailed routing
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/$flow(level)/setup.tcl

flow_open cts {slow fast} 1
flow_bar_slvt

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

set_routing_layers -signal $level(signal_layers) -clock $level(clock_layers)
set_global_routing_layer_adjustment $level(signal_layers) $level(layer_adjustment)
if {[file exists $flow(dir)/$flow(level)/nets.tcl]} { source $flow(dir)/$flow(level)/nets.tcl }
global_route -congestion_report_file $flow(reports)/route.congestion.rpt
flow_congestion_map $flow(reports)/route.congestion.rpt $flow(reports)/route.congestion.map
estimate_parasitics -global_routing
flow_report global_route

# Repairs on global routes
global_route -start_incremental
source $flow(dir)/$flow(level)/eco.tcl
global_route -end_incremental -congestion_report_file $flow(reports)/route.eco_congestion.rpt
estimate_parasitics -global_routing
flow_check_vt_mix
flow_report global_route_repaired
flow_save global_route

# Global routing stops at any overflow. Detailed routing also waits for timing
# that is nearly met.
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$slack < $level(route_slack_floor)} {
    error [format "setup slack %.1f ps at global route is under %.1f ps" $slack $level(route_slack_floor)]
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

lassign [split $level(signal_layers) -] bottom top
detailed_route -output_drc $flow(reports)/route.drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top

# Level's own repairs on the routed layout
if {[file exists $flow(dir)/$flow(level)/finish.tcl]} { source $flow(dir)/$flow(level)/finish.tcl }

filler_placement $tech(fill_cells)
global_connect
check_placement
flow_save route

# Extraction drops the router's patches, so it comes after the save
flow_extract $tech(rcx_rules)
flow_report route
report_checks -path_delay min -group_path_count 5 > $flow(reports)/route.hold.rpt
