# =============================================================================
# setup.tcl
# Bank group settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set level(utilization)   0.62
set level(core_margin)   1.08
set level(macro_halo)    1.5
set level(pin_channel)   7.4
set level(stack_gap)     2.16
set level(min_strip)     30.0
set level(pin_layers)    {M3 M5}
set level(signal_layers) M2-M6
set level(clock_layers)  M4-M6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set level(chains) 16

proc level_stitch {bands {order scan_order}} {
    scan_stitch [$order [scan_flops] $bands] \
        [scan_bus scan_in $::level(chains)] [scan_bus scan_out $::level(chains)]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set level(density)       0.68
set level(place_options) {}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------


# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set level(layer_adjustment)  0.25
set level(route_slack_floor) -10

# -----------------------------------------------------------------------------
# Stage margins
# -----------------------------------------------------------------------------

# Slack in ps that each stage's repair keeps in hand. Each setup value is the
# larger of the slack shift at the worst endpoint and the 95th percentile of
# the shifts by endpoint, between that stage's own database and sign-off at
# SS, rounded up to 5 ps; each hold value likewise at FF. They were measured
# on the group's layout of sign-off run S35 with the fitted wire table (wire
# correlation record, section 6). The placement value leaves out port paths,
# whose budgets count from the ideal clock edge until the tree is built.
# Hold is kept at 6 ps where 5 was measured, since flat timing across the
# hierarchy read hold in a group 4 to 6 ps worse than the group alone.
# Synthesis repairs nothing, so it has no margin.
set level(place_setup_margin)        70
set level(cts_setup_margin)          35
set level(cts_hold_margin)           6
set level(global_route_setup_margin) 25
set level(global_route_hold_margin)  6
set level(route_setup_margin)        5
set level(route_hold_margin)         6

# Rounds of repair on the routed layout, each kept only where it gains
set level(route_repair_rounds)       2
