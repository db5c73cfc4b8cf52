# =============================================================================
# eco.tcl
# Top level repairs on global routes
# =============================================================================

# The top has four times its cell area free, so that slack is bought with
# area at ten percent of area for one percent of period. The held requests
# cross 300 to 500 um of band and corridor, and their buffer chains came out
# of global routing at two to three times their estimated wire, so late long
# nets get spaced tracks where tracks are free.
flow_repair_prices 10 1

# The incremental global route after the repairs took 15 to 22 ps more from
# the register files' reads across the ordering unit and from the band's
# requests than the repair estimated (runs AJ to AL), so the repair keeps
# the global route stage's margin in hand (setup.tcl, Stage margins).
#
# Detours on global routes leave long nets past the slew and capacitance
# limits, which repair_timing does not look at
flow_allow_slvt
repair_design -slew_margin $level(slew_margin)
repair_timing -setup -setup_margin $level(global_route_setup_margin)
flow_bar_slvt
repair_timing -hold -hold_margin $level(global_route_hold_margin)
detailed_placement

# The new buffers took over the layer range of the nets that they cut
level_long_nets
