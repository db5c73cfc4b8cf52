# =============================================================================
# hooks.tcl
# Layout tool's own commands behind flow procedures
# =============================================================================

# The layout scripts in flow/ keep to OpenROAD's commands. Where the layout
# tool's own commands or options serve a step, they stand here, behind a
# procedure that the scripts call. A tool without them must supply these
# procedures.

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Timing-grade extraction of the routed wires
proc flow_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Trial global route of a copy, which leaves the design as it is
proc flow_check_routability {report} {
    check_routability -allow_congestion -report_file $report
}

# Failing endpoints as a table
proc flow_failing_paths {file} {
    report_failing_paths -format tsv -max_count 200 -file $file
}

# -----------------------------------------------------------------------------
# Layer ranges of nets
# -----------------------------------------------------------------------------

proc flow_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

proc flow_net_layers_reset {nets} {
    set_net_routing -reset $nets
}

# Greatest routed length of one net, in um
proc flow_net_max_length {net length} {
    set_net_routing -max_length $length $net
}

# -----------------------------------------------------------------------------
# Repair settings
# -----------------------------------------------------------------------------

# Area paid for one percent of period, and spaced tracks for late long nets
proc flow_repair_prices {area_per_period wide_late_nets} {
    set_opt_config -area_per_period $area_per_period
    set_opt_config -wide_late_nets $wide_late_nets
}

# -----------------------------------------------------------------------------
# Repair on the routed layout
# -----------------------------------------------------------------------------

# Rounds of repair on extracted wires. Each round routes its changes and is
# undone where it loses. Slew and capacitance repair keeps design_margin
# percent of each limit in hand.
proc flow_repair_routed {rounds setup_margin hold_margin design_margin rules route_args} {
    set design_args {}
    if {$design_margin > 0} {
        set design_args [list -slew_margin $design_margin -cap_margin $design_margin]
    }
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args $design_args \
        -route_args $route_args
}

# Rounds of slew and capacitance repair alone, kept in hand by design_margin
# percent, with setup repaired only where it fails and no hold repair
proc flow_repair_routed_limits {rounds design_margin rules route_args} {
    repair_routed_timing -rounds $rounds -setup_margin 0 -skip_hold \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $design_margin -cap_margin $design_margin] \
        -route_args $route_args
}
