# =============================================================================
# clock.tcl
# Top level clock trunk and trees
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock gate copies
# -----------------------------------------------------------------------------

# The tree behind a gate of 162 registers took three levels and 110 ps, by
# which the gate's own clock came early, and the enables of the gates kept
# missing. A gate of more registers than level(gate_registers) is therefore
# copied, and each copy drives a compact share of its registers, so that one
# leaf level serves behind it. The copies share the gate's enable. The
# response gates of the ordering unit keep their place by the unit, whose
# read data decide their enables: copies at their registers, 200 um south,
# missed by up to 148 ps.
proc gate_shares {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $iterms { list [lindex [[$iterm getInst] getLocation] $axis] $iterm }]
    set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set shares [expr {int(ceil(double([llength $iterms]) / $size))}]
    set half [expr {int(round(double([llength $iterms]) * ($shares / 2) / $shares))}]
    return [concat [gate_shares [lrange $sorted 0 $half-1] $size] [gate_shares [lrange $sorted $half end] $size]]
}

proc place_at_middle {inst iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $inst setPlacementStatus PLACED
}

set gates 0
set copies 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $sinks] <= $level(gate_registers)} continue
    if {[string match $level(gate_kept) [$inst getName]]} continue
    set shares [gate_shares $sinks $level(gate_share)]
    place_at_middle $inst [lindex $shares 0]
    set index 0
    foreach share [lrange $shares 1 end] {
        incr index
        set copy [odb::dbInst_create $block $master [$inst getName]_copy$index]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$gated getName]_copy$index]
        $net setSigType [$gated getSigType]
        [$copy findITerm GCLK] connect $net
        foreach iterm $share {
            $iterm disconnect
            $iterm connect $net
        }
        place_at_middle $copy $share
        incr copies
    }
    incr gates
}
puts "clock: $gates clock gates copied $copies times"
detailed_placement

# The register files hang on the register tree, not on a macro tree
set file_clocks [concat \
    [flow_detach_macro_clocks fakeregfile_128x64 wclk] \
    [flow_detach_macro_clocks fakeregfile_128x64 rclk]]

# -----------------------------------------------------------------------------
# Trunk points
# -----------------------------------------------------------------------------

# The tree builder alone made a 12-level tree whose upper nets ran on M4 and
# M5 through the crowded foot of the corridor, and they came out of global
# routing with two to four times their estimated wire. The trunk is therefore
# built here: a root at the clock pin, spine buffers along the band and up the
# corridor, and taps that the tree builder works below. Its nets keep to M6
# and M7 with double spacing, a setting that the database keeps for routing.
proc um {value} { expr {double($value) / $::dbu} }

set core   [$block getCoreArea]
set group0 [[$block findInst u_group0] getBBox]
set group1 [[$block findInst u_group1] getBBox]
set group3 [[$block findInst u_group3] getBBox]
set file_x [um [[[$block findInst u_order.u_pending_ram.u_macro] getBBox] xMin]]

set x_min      [um [$core xMin]]
set x_max      [um [$core xMax]]
set band_y     [um [expr {([$core yMin] + [$group0 yMin]) / 2}]]
set corridor_x [um [expr {([$group0 xMax] + [$group1 xMin]) / 2}]]
set row_y0     [um [$group0 yMin]]
set row_y1     [um [$group0 yMax]]
set north_y    [um [expr {([$group0 yMax] + [$group3 yMin]) / 2}]]
set top_y      [um [$group3 yMax]]
set west_x     [expr {($x_min + $corridor_x) / 2}]
set east_x     [expr {($corridor_x + $x_max) / 2}]
set inner_x    [expr {($corridor_x + $file_x) / 2}]

# name, parent, x, y
set spine [list \
    [list root      {}    $corridor_x [expr {[um [$core yMin]] + 3}]] \
    [list west      root  $west_x     $band_y] \
    [list east      root  $east_x     $band_y] \
    [list corridor  root  $corridor_x [expr {($row_y0 + $row_y1) / 2}]] \
    [list north     corridor $corridor_x $north_y]]

set taps {}
set band_pitch [expr {($x_max - $x_min) / 5}]
for {set index 0} {$index < 5} {incr index} {
    set x [expr {$x_min + ($index + 0.5) * $band_pitch}]
    lappend taps [list band_$index [expr {$x < $corridor_x ? "west" : "east"}] $x $band_y]
}
lappend taps \
    [list corridor_0 corridor $corridor_x [expr {$row_y0 + 0.25 * ($row_y1 - $row_y0)}]] \
    [list corridor_1 corridor $corridor_x [expr {$row_y0 + 0.75 * ($row_y1 - $row_y0)}]] \
    [list north_0    north    $west_x     $north_y] \
    [list north_1    north    $inner_x    $north_y] \
    [list north_2    north    $inner_x    [expr {($north_y + $top_y) / 2}]]

# -----------------------------------------------------------------------------
# Trunk cells and nets
# -----------------------------------------------------------------------------

set trunk_cell [[ord::get_db] findMaster $level(trunk_buffer)]
set clock_net  [$block findNet clk]
set sinks [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

proc trunk_cell {name parent_net x y} {
    global block dbu trunk_cell
    set inst [odb::dbInst_create $block $trunk_cell clock_trunk_$name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $parent_net
    set net [odb::dbNet_create $block clock_trunk_${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return [list $inst $net]
}

set trunk_nets {}
set trunk_cells {}
set net_of [dict create {} $clock_net]
foreach point $spine {
    lassign $point name parent x y
    lassign [trunk_cell $name [dict get $net_of $parent] $x $y] inst net
    dict set net_of $name $net
    lappend trunk_nets $net
    lappend trunk_cells $inst
}

set tap_nets {}
set tap_cell [dict create]
foreach point $taps {
    lassign $point name parent x y
    lassign [trunk_cell $name [dict get $net_of $parent] $x $y] inst net
    lappend tap_nets [list $net [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    dict set tap_cell $net $inst
    lappend trunk_cells $inst
}

# Each sink of the clock pin moves to its nearest tap
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach tap $tap_nets {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $best
}
foreach tap $tap_nets {
    set net [lindex $tap 0]
    puts [format "clock: %s drives %d sinks" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
}

create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
flow_net_layers $level(trunk_layers) [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [lmap inst $trunk_cells { $inst getName }]

# -----------------------------------------------------------------------------
# Trees below the taps
# -----------------------------------------------------------------------------

# The gated nets get their trees first, so that the trees below the taps
# count the time behind each clock gate when they balance.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}
set tree_options [list \
    -buf_list [concat $tech(clock_buffers) $tech(clock_inverters)] \
    -root_buf $tech(clock_root_buffer) \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L \
    -sink_clustering_size 24 \
    -max_skew 30]
clock_tree_synthesis -clk_nets [concat $gated_nets rr_clk] {*}$tree_options
clock_tree_synthesis -clk_nets [lmap tap $tap_nets { [lindex $tap 0] getName }] {*}$tree_options

# -----------------------------------------------------------------------------
# Balance between taps
# -----------------------------------------------------------------------------

# Each tap's tree is balanced on its own, and the trunk reaches the taps at
# different times, so the taps are evened out here: the latest mean arrival
# at a tap's registers is the aim, and each early tap gets delay buffers in
# front of it, in a few rounds. A buffer adds about the step.
proc tap_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend pins [$inst getName]/CLK
            }
        }
    }
    return $pins
}

proc tap_arrival {net} {
    set total 0.0
    set pins [tap_registers $net]
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

set_propagated_clock [all_clocks]
set delay_cell [[ord::get_db] findMaster $level(tap_delay_buffer)]
set delays 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach tap $tap_nets {
        set net [lindex $tap 0]
        if {[llength [tap_registers $net]]} { dict set arrivals $net [tap_arrival $net] }
    }
    if {$round == 0} { set aim [tcl::mathfunc::max {*}[dict values $arrivals]] }
    puts [format "clock: round %d, tap arrivals %s ps" $round \
        [join [lmap {net arrival} $arrivals { format %.0f $arrival }] " "]]
    set added 0
    dict for {net arrival} $arrivals {
        set steps [expr {int(round(($aim - $arrival) / $level(tap_delay_step)))}]
        if {$steps < 1} continue
        set tap [dict get $tap_cell $net]
        $tap setDoNotTouch 0
        set input [$tap findITerm A]
        lassign [$tap getLocation] x y
        for {set step 0} {$step < $steps} {incr step} {
            set name clock_trunk_delay_[incr delays]
            set inst [odb::dbInst_create $block $delay_cell $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set parent [$input getNet]
            set middle [odb::dbNet_create $block ${name}_net]
            $middle setSigType CLOCK
            [$inst findITerm A] connect $parent
            [$inst findITerm Y] connect $middle
            $input disconnect
            $input connect $middle
            set input [$inst findITerm A]
            lappend trunk_cells $inst
            incr added
        }
    }
    if {!$added} break
}
set_dont_touch [lmap inst $trunk_cells { $inst getName }]

flow_attach_macro_clocks $file_clocks BUFx12f_ASAP7_75t_L

# The files' reads feed the ordering counters across 100 to 200 um. At the
# flops' latency their read clock came 80 ps after the mean arrival and 110
# ps after the counters' clock, so each read clock buffer climbs
# level(file_read_lift) more clock buffers up the tree.
set lifted 0
foreach name [lsort [lmap inst [$block getInsts] {
    expr {[string match macro_clock_* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
    set cell [$block findInst $name]
    set reads 0
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "rclk"} { incr reads }
    }
    if {!$reads} continue
    for {set step 0} {$step < $level(file_read_lift)} {incr step} {
        set input [$cell findITerm A]
        set above ""
        foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $tech(clock_buffers)} {
                set above [[[$driver getInst] findITerm A] getNet]
            }
        }
        if {$above eq ""} { error "clock: no clock buffer drives the input of $name" }
        $input disconnect
        $input connect $above
    }
    incr lifted
}
if {$lifted != 2} { error "clock: lifted $lifted register file read clocks, expected 2" }

# -----------------------------------------------------------------------------
# Group clock pins
# -----------------------------------------------------------------------------

# Each group's registers see its clock pin's arrival plus the group's own
# insertion, which its slow view gives as max_clock_tree_path. The tree
# builder and the tap balancing left the four groups' means 24.9 ps before
# to 51.5 ps after the top's registers (flat timing of run AM), and flat
# timing then counted the port budgets from a chip mean 7.5 ps later than
# the top's own. Each group clock pin is aimed at the top registers' mean.
#
# Run AO moved a late pin one clock buffer up the tree, which took load off
# the leaf that the pin shared with top registers and moved those registers
# early by up to 13 ps (ports 3 and 7). Each pin now leaves the register
# tree: it hangs on a branch of its own from the spine net of its nearest
# tap, through a buffer at the tap and a chain of delay buffers by the pin,
# whose length is set in a few rounds.
proc group_view_insertion {} {
    set path [file join $::env(BLOCK_DIR_bank_group) bank_group_slow.lib]
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
        error "clock: no max_clock_tree_path in $path"
    }
    return $value
}

proc top_register_mean {} {
    global tap_nets
    set total 0.0
    set count 0
    foreach tap $tap_nets {
        foreach pin [tap_registers [lindex $tap 0]] {
            set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

if {$level(group_balance)} {
    set group_insertion [group_view_insertion]
    set group_delays 0
    set spine_of [dict create]
    foreach point $taps tap $tap_nets {
        dict set spine_of [lindex $tap 0] [dict get $net_of [lindex $point 1]]
    }
    set chains [dict create]
    foreach index {0 1 2 3} {
        set iterm [[$block findInst u_group$index] findITerm clk]
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach tap $tap_nets {
            lassign $tap net tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_x $tap_x
                set best_y $tap_y
            }
        }
        set source [dict get $spine_of $best]
        set name clock_group_delay_[incr group_delays]
        set cell [odb::dbInst_create $block $delay_cell $name]
        $cell setLocation $best_x $best_y
        $cell setPlacementStatus PLACED
        set middle [odb::dbNet_create $block ${name}_net]
        $middle setSigType CLOCK
        [$cell findITerm A] connect $source
        [$cell findITerm Y] connect $middle
        $iterm disconnect
        $iterm connect $middle
        lappend trunk_cells $cell
        dict set chains $index [list $iterm $source [list $cell]]
    }

    for {set round 0} {$round < 5} {incr round} {
        estimate_parasitics -placement
        set mean [top_register_mean]
        set changed 0
        set report {}
        foreach index {0 1 2 3} {
            lassign [dict get $chains $index] iterm source cells
            set offset [expr {[get_property [get_pins u_group$index/clk] arrival_max_rise] + $group_insertion - $mean}]
            lappend report [format %+.0f $offset]
            if {$offset < -$level(tap_delay_step) / 2.0} {
                lassign [$iterm getAvgXY] found x y
                set steps [expr {max(1, int(round(-$offset / $level(tap_delay_step))))}]
                for {set step 0} {$step < $steps} {incr step} {
                    set name clock_group_delay_[incr group_delays]
                    set cell [odb::dbInst_create $block $delay_cell $name]
                    $cell setLocation [expr {int($x)}] [expr {int($y)}]
                    $cell setPlacementStatus PLACED
                    set middle [odb::dbNet_create $block ${name}_net]
                    $middle setSigType CLOCK
                    [$cell findITerm A] connect [$iterm getNet]
                    [$cell findITerm Y] connect $middle
                    $iterm disconnect
                    $iterm connect $middle
                    lappend cells $cell
                    lappend trunk_cells $cell
                }
                incr changed
            } elseif {$offset > $level(tap_delay_step) / 2.0 && [llength $cells] > 1} {
                set last [lindex $cells end]
                set above [[$last findITerm A] getNet]
                $iterm disconnect
                $iterm connect $above
                set middle [[$last findITerm Y] getNet]
                set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $last]
                odb::dbInst_destroy $last
                odb::dbNet_destroy $middle
                set cells [lrange $cells 0 end-1]
                incr changed
            }
            dict set chains $index [list $iterm $source $cells]
        }
        puts [format "clock: round %d, group offsets %s ps from the top registers' %.0f ps, %.0f ps inside" \
            $round [join $report " "] $mean $group_insertion]
        if {!$changed} break
    }
    foreach index {0 1 2 3} {
        lassign [dict get $chains $index] iterm source cells
        puts [format "clock: u_group%d on %s behind %d delay buffers" $index [$source getName] [llength $cells]]
    }
    set_dont_touch [lmap inst $trunk_cells { $inst getName }]
}

# The trunk and macro clock cells are made here, after the floorplan joined
# every cell to the supplies
global_connect
