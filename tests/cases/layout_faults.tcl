# =============================================================================
# layout_faults.tcl
# Faulty layouts for the layout measures check
# =============================================================================

source $env(TECH_DIR)/tech.tcl
set out_dir $env(FAULT_DIR)
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Group with its core reduced
# -----------------------------------------------------------------------------

read_db $env(FAULT_GROUP)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The north edge comes down by a fifth of the height. Cells and wires stay
# where they are, and only the outline that the core is measured from shrinks.
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
$block setDieArea [odb::new_Rect $x0 $y0 $x1 [expr {$y0 + 4 * ($y1 - $y0) / 5}]]
write_db $out_dir/bank_group_small_core.odb
puts [format "fault: die height %.3f um cut to %.3f um" [expr {double($y1 - $y0) / $dbu}] \
    [expr {4 * ($y1 - $y0) / 5 / double($dbu)}]]
$block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]

# -----------------------------------------------------------------------------
# Group over the SLVT limit
# -----------------------------------------------------------------------------

# LVT cells are swapped for their SLVT twins, which share footprint and pins,
# until the share is one point over the limit
proc counted {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

set cells {}
set slvt 0
foreach inst [$block getInsts] {
    if {![counted [$inst getMaster]]} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set before $slvt
set target [expr {int(ceil(($tech(slvt_limit_pct) + 1) * [llength $cells] / 100.0))}]
foreach inst $cells {
    if {$slvt >= $target} break
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name]} continue
    set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
    if {$twin eq "NULL"} continue
    if {[$inst swapMaster $twin]} { incr slvt }
}
if {$slvt < $target} { error "only $slvt of $target SLVT cells after swapping" }
write_db $out_dir/bank_group_slvt.odb
puts [format "fault: SLVT cells %d to %d of %d (%.1f%%)" $before $slvt [llength $cells] \
    [expr {100.0 * $slvt / [llength $cells]}]]

# -----------------------------------------------------------------------------
# Top with groups moved
# -----------------------------------------------------------------------------

set channel [open $env(FAULT_TOP)]
set top [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $top -> def_dbu]} { error "no units in $env(FAULT_TOP)" }

# Character span of a group's x coordinate in the COMPONENTS section
proc x_span {text name} {
    set pattern "\n\\s*- $name bank_group \\+ (?:FIXED|PLACED) \\( (-?\\d+) -?\\d+ \\)"
    if {![regexp -indices $pattern $text -> span]} { error "no placed $name" }
    return $span
}

proc group_x {text name} { string range $text {*}[x_span $text $name] }

# Moves one group by a distance in um along x and writes the copy
proc move_group {text name distance file} {
    set x [group_x $text $name]
    set moved [expr {$x + round($distance * $::def_dbu)}]
    set channel [open $file w]
    puts -nonewline $channel [string replace $text {*}[x_span $text $name] $moved]
    close $channel
    puts [format "fault: %s x %.3f um moved to %.3f um in %s" $name \
        [expr {double($x) / $::def_dbu}] [expr {double($moved) / $::def_dbu}] [file tail $file]]
}

# u_group1 goes 10 um toward u_group0, which narrows the corridor
set toward [expr {[group_x $top u_group1] > [group_x $top u_group0] ? -10 : 10}]
move_group $top u_group1 $toward $out_dir/data_share_corridor.def

# u_group2 goes 6 um east, which widens the plain channel
move_group $top u_group2 6 $out_dir/data_share_channel.def
