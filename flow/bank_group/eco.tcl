# =============================================================================
# eco.tcl
# Bank group repairs on global routes
# =============================================================================

flow_allow_slvt
repair_timing -setup -setup_margin $level(global_route_setup_margin)
flow_bar_slvt
repair_timing -hold -hold_margin $level(global_route_hold_margin)
detailed_placement
