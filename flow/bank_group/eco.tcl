# =============================================================================
# eco.tcl
# Bank group repairs on global routes
# =============================================================================

# Sign-off's electrical check wants each data input on a buffer. At the global
# route stage's margin the setup repair rebuffered the reset's port net itself
# and left rst_n on four gates (sign-off run S41 on layout run BC). The reset's
# port net is therefore held, so that the port keeps its one buffer and the
# repairs work behind it. Holding every input net (layout run BE) mended the
# reset too, but changed the group's input timing views and broke the top's
# hold (layout run BF), so only the reset's net is held.
proc level_hold_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    $net setDoNotTouch 1
    puts "eco: net [$net getName] of port $name held, [llength [$net getITerms]] loads"
}
level_hold_port_net rst_n

flow_allow_slvt
repair_timing -setup -setup_margin $level(global_route_setup_margin)
flow_bar_slvt
repair_timing -hold -hold_margin $level(global_route_hold_margin)
detailed_placement
