# =============================================================================
# eco.tcl
# Bank group repairs on global routes
# =============================================================================

flow_allow_slvt
repair_timing -setup -setup_margin 10
flow_bar_slvt
repair_timing -hold -hold_margin 5
detailed_placement
