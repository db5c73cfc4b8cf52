# =============================================================================
# finish.tcl
# Bank group repairs on the routed layout
# =============================================================================

# The route stage sources this after detailed routing, on the routed database.
# Each round repairs setup and hold on the flow's extraction of the routed
# wires, routes its changes again and is kept only where it gains. The
# margins are the detailed route stage's (setup.tcl, Stage margins). Slew and
# capacitance repair keeps no part of the limits in hand here, as on global
# routes: the group has no slew setting of its own (wire correlation record,
# section 6.3).
flow_allow_slvt
flow_repair_routed $level(route_repair_rounds) $level(route_setup_margin) $level(route_hold_margin) 0 \
    $tech(rcx_rules) \
    [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $flow(reports)/route.drc.rpt]
flow_bar_slvt
