# =============================================================================
# eco.tcl
# Bank group repairs on global routes
# =============================================================================

# Repair at the global route stage's margin rebuilt the logic behind rst_n up
# to its port, and left the port on four gates with no buffer between (run
# S41 on layout run BC: electrical, port_buffers). The nets of the data
# inputs are therefore held from here on, so that each keeps the one buffer
# that it has (or, like scan_en, the buffers of its tree), and repairs work
# behind them.
proc level_hold_input_nets {} {
    set block [ord::get_db_block]
    set held 0
    foreach port [all_inputs -no_clocks] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 1
        incr held
    }
    puts "eco: $held input nets held"
}
level_hold_input_nets

flow_allow_slvt
repair_timing -setup -setup_margin $level(global_route_setup_margin)
flow_bar_slvt
repair_timing -hold -hold_margin $level(global_route_hold_margin)
detailed_placement
