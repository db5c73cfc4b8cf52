# =============================================================================
# eco.tcl
# Top level repairs on global routes
# =============================================================================

# The top has four times its cell area free, so that slack is bought with
# area at a higher price than the default
set_opt_config -area_per_period 10

flow_allow_slvt
repair_timing -setup -setup_margin 0
flow_bar_slvt
repair_timing -hold -hold_margin 5
detailed_placement
