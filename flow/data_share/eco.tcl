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
proc level_repair_global_route {round} {
    global level
    flow_allow_slvt
    if {$round == 1} { repair_design -slew_margin $level(slew_margin) }
    repair_timing -setup -setup_margin $level(global_route_setup_margin)
    flow_bar_slvt
    repair_timing -hold -hold_margin $level(global_route_hold_margin)
    detailed_placement
    # The new buffers took over the layer range of the nets that they cut
    level_long_nets
}

# Each round after the first routes the last round's changes, reads the
# slack on those routes, and repairs again while it is under the global
# route stage's margin (setup.tcl, Stage margins). Slew and capacitance are
# repaired in the first round only: in layout run BJ the design repair of
# the second round put in 5,445 buffers and took setup from -42.7 to -191 ps
# before the timing repair; the routed layout's slew rounds (finish.tcl)
# repair what the new routes leave. The route stage ends the last
# incremental global route.
proc level_repair_rounds {} {
    global level
    level_repair_global_route 1
    for {set round 2} {$round <= $level(global_route_repair_rounds)} {incr round} {
        global_route -end_incremental
        estimate_parasitics -global_routing
        set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "eco: setup slack %.1f ps on the routes of round %d" $slack [expr {$round - 1}]]
        global_route -start_incremental
        if {$slack >= $level(global_route_setup_margin)} break
        level_repair_global_route $round
    }
}
level_repair_rounds
