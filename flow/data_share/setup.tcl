# =============================================================================
# setup.tcl
# Top level settings by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set level(core_margin)   1.08
set level(macro_halo)    1.5
set level(file_clearance) 12
# The register files draw 16 mW in 570 um2. They stand this far west of the
# notch's edge, between the VDD and VSS bump columns nearest to it, with M5
# straps at this pitch over them; M8 and M9 straps at this pitch a rail.
set level(file_setback)    15.3
set level(file_strap_pitch) 1.08
set level(top_strap_pitch)  10.8
set level(file_read_lift)   1
set level(group_channel) 10.8
set level(pin_layers)    {M3 M5}
set level(side_layers)   {M4 M6}
set level(notch_pin_gap) 0.1
set level(signal_layers) M2-M7
set level(clock_layers)  M4-M7

# Each port's stage and response merge stand within this height of its pins,
# and no cell within this distance of the corridor's two foot corners
set level(port_region_depth) 30
set level(port_buffer_strip) 3
set level(foot_keepout)      10

# Wires that cross the router band (east-west), the corridor (north) and the
# north band, and the share of their tracks that routing may fill. The
# floorplan derives the three widths from these counts.
set level(band_wires)     3100
set level(corridor_wires) 2960
set level(north_wires)    1300
set level(track_use)      0.7

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains 0 to 6 hold the clk flops, chain 7 the rr_clk flops
set level(chains) 7

proc level_stitch {bands {order scan_order}} {
    set inputs [scan_bus scan_in 8]
    set outputs [scan_bus scan_out 8]
    scan_stitch [$order [scan_flops_of_clock clk] $bands] [lrange $inputs 0 6] [lrange $outputs 0 6]
    scan_stitch [$order [scan_flops_of_clock rr_clk] 1] [lrange $inputs 7 7] [lrange $outputs 7 7]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Placed at 0.62, the top's cells packed under the groups' pin edges and in
# the corridor, where only M2 to M6 run east-west, and a trial route left
# 340,000 violations there. The top has room to spread them.
set level(density)       0.40
set level(place_options) -routability_driven

# The DC clock gates take 75 to 85 ps of enable setup, the others 41 to 47,
# and repair sized the gates on late enables up to ICGx8DC
lappend tech(dont_use) ICGx*DC_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set level(gate_registers)    32
set level(gate_share)        20
set level(gate_kept)         {u_order.responses*}
set level(trunk_buffer)      BUFx24_ASAP7_75t_L
set level(trunk_layers)      M6-M7
set level(tap_delay_buffer)  BUFx4_ASAP7_75t_L
set level(tap_delay_step)    26
set level(group_balance)     1
# The routed group clock chains take these sizes, to within this many ps
set level(group_trim_cells)  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set level(group_tolerance)   3

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set level(layer_adjustment)  0.25
set level(long_net_span)     80
set level(late_net_span)     40
set level(late_net_slack)    100
set level(long_net_layers)   M4-M7
# Late nets, whose driver has less than level(late_net_slack) of setup
# slack, may run at most level(late_net_detour) times their span plus
# level(detour_allowance) um. The incremental global route of layout run BJ
# took a 37 um two-pin net of port 5's requests round the crowded staging
# registers at 151 um, 106 um of it on M2 and M3 (29 fF, 139 ps in its last
# stage); such nets under level(late_net_span) had no bound.
set level(late_net_detour)   1.5
set level(detour_allowance)  10
set level(route_slack_floor) -10
# Sign-off read the slews of run AM up to 1.51 times the flow's extraction
# (1.48 at the 99th percentile of 166 pins over 200 ps), on nets with 130 to
# 200 um of M7, whose resistance and capacitance the two extractions agree
# on within 4%. The last routed step reads the open extractor's parasitics,
# with these via resistances (ohms a cut, as in the wire table), and keeps
# 1 - level(slew_sizing) of the limit in hand, with a repeater on a net
# longer than level(repeater_span) um, in up to level(slew_rounds) rounds.
# The repairs on global routes keep level(slew_margin) percent in hand.
set level(slew_limit)        320
set level(slew_margin)       0
set level(slew_sizing)       0.9
set level(cut_resistance)    {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}
set level(repeater_span)     100
set level(repeater_cell)     BUFx6f_ASAP7_75t_L
set level(slew_rounds)       3

# -----------------------------------------------------------------------------
# Stage margins
# -----------------------------------------------------------------------------

# Slack in ps that each stage's repair keeps in hand. Each setup value is the
# larger of the slack shift at the worst endpoint and the 95th percentile of
# the shifts by endpoint, between that stage's own database and sign-off at
# SS, rounded up to 5 ps; each hold value likewise at FF. They were measured
# on layout run AY against sign-off run S37 with the fitted wire table (wire
# correlation record, section 6). The placement value leaves out port paths,
# whose budgets count from the ideal clock edge until the tree is built. The
# global route value also covers the 15 to 22 ps that the incremental global
# route took from the repairs' estimate in runs AJ to AL. Synthesis repairs
# nothing, so it has no margin.
#
# Placement and the clock tree take the shift of the wire and clock estimate
# alone, measured on the routed netlist of run AY (95th percentile: 96.1 ps
# with ideal clocks, 15.8 ps behind the tree), rather than that of their own
# databases (145 and 90 ps), which also holds the later stages' repairs.
# With 145 and 90, layout run BD-a stopped at the global route gate (-29.6
# ps on one 500 um request of port 6 to the corridor); with these values,
# layout run BD-b routed at +27.5 ps setup and +12.9 ps hold.
set level(place_setup_margin)        100
set level(cts_setup_margin)          20
set level(cts_hold_margin)           25
set level(global_route_setup_margin) 40
set level(global_route_hold_margin)  10
set level(route_setup_margin)        10
set level(route_hold_margin)         5

# The repairs on global routes are judged on the global routes that they
# leave. Layout run BI repaired to +25.3 ps on the estimate of its new
# buffers, and the incremental global route then took 68 ps from the
# buffered requests of port 6 to the corridor (-42.7 ps). While the slack on
# the new routes is under the global route margin, the repairs run again on
# those routes, in up to this many rounds in all.
set level(global_route_repair_rounds) 2

# Decap cells fill free runs of sites this far (um) from cells and macros
set level(decap_cells)       {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L}
set level(decap_cell_gap)    1.08
set level(decap_macro_gap)   10.8
