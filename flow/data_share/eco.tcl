# =============================================================================
# eco.tcl
# Top level repairs on global routes
# =============================================================================

# The top has four times its cell area free, so that slack is bought with
# area at a higher price than the default
set_opt_config -area_per_period 10

# The held requests cross 300 to 500 um of band and corridor, and their
# buffer chains came out of global routing at two to three times their
# estimated wire. Late long nets get spaced tracks where tracks are free.
set_opt_config -wide_late_nets 1

flow_allow_slvt
repair_timing -setup -setup_margin 0
flow_bar_slvt
repair_timing -hold -hold_margin 5
detailed_placement
