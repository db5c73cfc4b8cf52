# =============================================================================
# check_floorplan.tcl
# Placed design held to its floorplan and scan targets
# =============================================================================

# Run by openroad on a DEF: CHECK_DEF and CHECK_LEVEL in the environment,
# with TECH_DIR, FLOW_DIR and, at the top, the group's views as for layout.
source $env(TECH_DIR)/tech.tcl
set level_name $env(CHECK_LEVEL)
set def_file   $env(CHECK_DEF)
source $env(FLOW_DIR)/$level_name/setup.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# The group starts at 62% and gains a few points in repair and the tree. The
# top's core is sized by its wires, so it is held to cells over the core that
# the macros leave free, at most its placement density. The top's last chain
# is stitched apart, on rr_clk.
set targets [dict create \
    bank_group [dict create chains 16 layer M6 start 0.62 utilization {60 70} density {0 100}] \
    data_share [dict create chains 8  layer M7 start {}   utilization {0 100} \
        density [list 0 [expr {100 * $level(density)}]]]]
set target [dict get $targets $level_name]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] { read_lef $lef }
if {[info exists env(FLOW_BLOCKS)]} {
    foreach name $env(FLOW_BLOCKS) { read_lef $env(BLOCK_DIR_$name)/$name.lef }
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {name ok detail} {
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} { return 0 }
    return $number
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The die may be an L: its corners are read from the DEF, since the database
# keeps only the bounding box. The corner that lies inside the bounding box
# is the inner corner of the notch.
set channel [open $def_file]
set die_points {}
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA(.*);} $line -> text]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $text] { lappend die_points [list $x $y] }
        break
    }
}
close $channel
if {[llength $die_points] == 2} {
    lassign $die_points low high
    set die_points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
}
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set notch {}
foreach point $die_points {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} { set notch $point }
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# The core lies the flow's margin inside the die: an orthogonal outline inset
# by m loses m times its perimeter and gains 4 m2.
set margin $level(core_margin)
set die_area 0.0
set perimeter 0.0
foreach point $die_points next [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    set die_area [expr {$die_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set core_area [expr {abs([um [um $die_area]]) - $margin * [um $perimeter] + 4 * $margin * $margin}]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 (limits %s to %s%%)" $utilization $core_area $low $high]
set density [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign [dict get $target density] low high
result "free density" [expr {$density >= $low && $density <= $high}] \
    [format "%.1f%% of the core that macros leave (limits %s to %s%%)" $density $low $high]

# Settings that size the core and cut the chains
set start [expr {[info exists level(utilization)] ? $level(utilization) : {}}]
set chains [expr {$level(chains) + ($level_name eq "data_share")}]
result settings [expr {$start eq [dict get $target start] && $chains == [dict get $target chains]}] \
    "starting utilization [expr {$start eq {} ? {none} : $start}], $chains chains"

# -----------------------------------------------------------------------------
# Halos and rows
# -----------------------------------------------------------------------------

# No row may come nearer a macro than the halo, and no row piece may be so
# short that it gets no tap.
set halo [expr {round($level(macro_halo) * $dbu) - 1}]
set near 0
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < 14.0} { incr short }
    foreach inst $macros {
        set outline [$inst getBBox]
        if {[$box xMax] > [$outline xMin] - $halo && [$box xMin] < [$outline xMax] + $halo &&
            [$box yMax] > [$outline yMin] - $halo && [$box yMin] < [$outline yMax] + $halo} {
            incr near
        }
    }
}
result halos [expr {$near == 0 && [llength $macros] > 0}] \
    "$near rows within $level(macro_halo) um of [llength $macros] macros"
result rows [expr {$short == 0}] "$short row pieces under 14 um"

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

# Edge of a pin: the die edge that its shapes touch, or a notch edge that they
# lie within 0.3 um of.
proc pin_edge {bterm} {
    global die_x0 die_y0 die_x1 die_y1 notch dbu
    set reach [expr {round(0.3 * $dbu)}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] <= $die_y0} { return south }
            if {[$box yMax] >= $die_y1} { return north }
            if {[$box xMin] <= $die_x0} { return west }
            if {[$box xMax] >= $die_x1} { return east }
            if {[llength $notch]} {
                lassign $notch x y
                if {abs([$box yMax] - $y) <= $reach && [$box xMin] >= $x - $reach} { return notch }
                if {abs([$box xMax] - $x) <= $reach && [$box yMin] >= $y - $reach} { return notch }
            }
        }
    }
    return none
}

# Expected edge by port name, first match
if {$level_name eq "bank_group"} {
    set sides {{req_* south} {rsp_* south}}
} else {
    set sides {{req_* south} {rsp_* south} {disp_* notch} {rr_* west} {scan_* west}}
}
foreach rule $sides {
    lassign $rule pattern edge
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        set found [pin_edge $bterm]
        if {$found ne $edge} { lappend wrong "[$bterm getName] ($found)" }
    }
    result "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count on the $edge edge expected, [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# -----------------------------------------------------------------------------
# Macro orientations
# -----------------------------------------------------------------------------

if {$level_name eq "bank_group"} {
    # Columns from west to east: west column, two pairs, east column. The west
    # column and the left member of each pair are mirrored.
    set columns [lsort -integer -unique [lmap inst $macros { lindex [$inst getLocation] 0 }]]
    set expected {MY MY R0 MY R0 R0}
    set wrong {}
    foreach inst $macros {
        set column [lsearch $columns [lindex [$inst getLocation] 0]]
        if {[$inst getOrient] ne [lindex $expected $column]} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    result orientation [expr {[llength $columns] == 6 && [llength $wrong] == 0}] \
        "[llength $macros] SRAMs in [llength $columns] columns, [llength $wrong] wrong [lrange $wrong 0 1]"
} else {
    set wrong {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "bank_group"} continue
        if {[$inst getOrient] ni {R0 MY}} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    result orientation [expr {[llength $wrong] == 0}] "groups R0 or MY, [llength $wrong] wrong $wrong"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Scan inputs and ports reached from a net through repeaters
proc chain_next {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets] && [llength $nets] < 200} {
        set nets [lassign $nets current]
        if {$current eq "NULL"} continue
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[is_repeater $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return [list $flops $ports]
}

# Clock port behind a register, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

set chain_count [dict get $target chains]
set lengths {}
set domains {}
set chained 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        lappend lengths 0
        lappend domains {}
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set end ""
    while {1} {
        lassign [chain_next $net] flops ports
        if {"scan_out\[$chain\]" in $ports} { set end scan_out; break }
        if {[llength $flops] != 1} { set end "[llength $flops] next flops"; break }
        set flop [lindex $flops 0]
        incr length
        dict set clocks [clock_source [[$flop findITerm CLK] getNet]] 1
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} { set end loop; break }
    }
    if {$end ne "scan_out"} { lappend broken "chain $chain ends at $end after $length" }
    lappend lengths $length
    lappend domains [dict keys $clocks]
    incr chained $length
}
set total [llength [lmap inst [$block getInsts] { expr {[is_scan_flop $inst] ? 1 : [continue]} }]]
result "scan chains" [expr {[llength $broken] == 0 && $chained == $total}] \
    "$chain_count chains hold $chained of $total scan flops [lrange $broken 0 1]"

if {$level_name eq "bank_group"} {
    set balanced $lengths
} else {
    set balanced [lrange $lengths 0 6]
    result "scan clocks" [expr {[lindex $domains 7] eq "rr_clk" &&
        [lsort -unique [concat {*}[lrange $domains 0 6]]] eq "clk"}] \
        "chains 0 to 6 on [lsort -unique [concat {*}[lrange $domains 0 6]]], chain 7 on [lindex $domains 7]"
}
set shortest [tcl::mathfunc::min {*}$balanced]
set longest  [tcl::mathfunc::max {*}$balanced]
result "scan balance" [expr {$longest - $shortest <= 1}] "lengths $shortest to $longest"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Settings, pins and any signal wiring stay at or below the level's top layer
set limit [layer_number [dict get $target layer]]
set highest 0
foreach setting {signal_layers clock_layers} {
    set highest [expr {max($highest, [layer_number [lindex [split $level($setting) -] 1]])}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
        }
    }
}
set channel [open $def_file]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {[string match "END NETS*" $line]} break
    if {$in_nets && [regexp {(?:ROUTED|NEW) (M\d+)} $line -> layer]} {
        set highest [expr {max($highest, [layer_number $layer])}]
    }
}
close $channel
result "routing layers" [expr {$highest > 0 && $highest <= $limit}] \
    "highest signal layer M$highest, limit [dict get $target layer]"

puts "$failures checks failed"
exit [expr {$failures ? 1 : 0}]
