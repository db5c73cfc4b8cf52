# =============================================================================
# netlist.tcl
# Routed netlist of a level without physical cells
# =============================================================================

source $env(FLOW_DIR)/lib.tcl

flow_read_lefs
flow_read_libs slow
read_db $flow(out)/route.odb

# Physical cells
# A master with no signal pin (fill, tap, decap) carries no logic. Tie cells
# drive nets, so they stay.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name in $physical} continue
    set signal 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { lappend physical $name }
}
puts "netlist: left out [join [lsort $physical] {, }]"

file mkdir $env(VIEW_DIR)
write_verilog -remove_cells $physical $env(VIEW_DIR)/$flow(level)_logic.v
