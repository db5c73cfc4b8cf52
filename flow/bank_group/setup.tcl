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
set level(setup_margin)  10

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Flat timing across the hierarchy reads hold in a group 4 to 6 ps worse
set level(hold_margin)   6

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set level(layer_adjustment)  0.25
set level(route_slack_floor) -10
