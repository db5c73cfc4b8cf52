# =============================================================================
# lib.tcl
# Procedures shared by the layout stages
# =============================================================================

source $env(TECH_DIR)/tech.tcl
source $env(FLOW_HOOKS)

set flow(level)    $env(FLOW_LEVEL)
set flow(dir)      $env(FLOW_DIR)
set flow(out)      $env(LEVEL_DIR)
set flow(sdc)      $env(FLOW_SDC)
set flow(reports)  $flow(out)/reports
file mkdir $flow(reports)

# -----------------------------------------------------------------------------
# Libraries and views
# -----------------------------------------------------------------------------

# Hardened blocks that a level instantiates, as {name lef {corner lib ..}}
proc flow_blocks {} {
    if {![info exists ::env(FLOW_BLOCKS)] || $::env(FLOW_BLOCKS) eq ""} { return {} }
    set blocks {}
    foreach name $::env(FLOW_BLOCKS) {
        set views $::env(BLOCK_DIR_$name)
        lappend blocks [list $name $views/$name.lef $views]
    }
    return $blocks
}

proc flow_read_lefs {} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef $tech(cell_lefs)  { read_lef $lef }
    foreach lef $tech(macro_lefs) { read_lef $lef }
    foreach block [flow_blocks] { read_lef [lindex $block 1] }
}

# One corner reads plainly; several are defined as corners of one session.
proc flow_read_libs {corners} {
    global tech
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set files [concat $tech(libs,$corner,LVT) $tech(libs,$corner,SLVT) $tech(macro_libs)]
        foreach block [flow_blocks] {
            lappend files [lindex $block 2]/[lindex $block 0]_$corner.lib
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc flow_constraints {} {
    global tech flow
    read_sdc $flow(sdc)
    source $tech(rc)
}

# Behind the tree the clocks are propagated and the SDC sees the tree, so
# that port budgets count from the mean clock arrival.
proc flow_open {stage corners {tree 0}} {
    global flow
    flow_read_lefs
    flow_read_libs $corners
    read_db $flow(out)/$stage.odb
    if {$tree} { set ::clock_tree_built 1 }
    flow_constraints
    if {$tree} { set_propagated_clock [all_clocks] }
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------

# Macros leave the clock net before the tree is built, so that the tree builder
# makes no macro tree for them. Each remembers the flops that shared its net.
proc flow_detach_macro_clocks {master pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set flops {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            set kind [[$cell getMaster] getName]
            if {[[$other getMTerm] getName] ne "CLK" || [string match ICG* $kind]} continue
            lappend flops $cell
        }
        $iterm disconnect
        lappend detached [list $iterm $flops]
    }
    puts "clock: [llength $detached] $master clock pins taken off the tree"
    return $detached
}

# After the tree, each macro is clocked from the net one level above the leaf
# of the nearest flop that shared its clock, through a buffer of its own by
# its pin: the macro's clock pin is heavy, and a leaf with the macro on it as
# well slewed far past the limit. The macro then sees about the flops' latency.
proc flow_attach_macro_clocks {detached buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set count 0
    foreach item $detached {
        lassign $item iterm flops
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach flop $flops {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $flop
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no register shares the clock of [[$iterm getInst] getName]" }

        set source [[$best findITerm CLK] getNet]
        foreach driver [$source getITerms] {
            if {![$driver isOutputSignal]} continue
            set cell [$driver getInst]
            if {[[$cell getMaster] getName] in $::tech(clock_buffers)} {
                set source [[$cell findITerm A] getNet]
            }
        }

        set name macro_clock_[incr count]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set cell [odb::dbInst_create $block $master $name]
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $source
        [$cell findITerm Y] connect $net
        $iterm connect $net
    }
}

# -----------------------------------------------------------------------------
# Threshold voltage
# -----------------------------------------------------------------------------

proc flow_bar_slvt {} {
    global tech
    set_dont_use [concat $tech(dont_use) $tech(slvt_cells)]
}

proc flow_allow_slvt {} {
    global tech
    unset_dont_use $tech(slvt_cells)
    set_dont_use $tech(dont_use)
}

# SLVT instances over all standard-cell instances, taps and fill aside
proc flow_vt_mix {} {
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} continue
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $total $slvt [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
}

proc flow_check_vt_mix {} {
    global tech
    lassign [flow_vt_mix] total slvt share
    puts [format "vt mix: %d of %d instances SLVT (%.1f%%)" $slvt $total $share]
    if {$share > $tech(slvt_limit_pct)} {
        error [format "SLVT share %.1f%% is over the %d%% limit" $share $tech(slvt_limit_pct)]
    }
}

# -----------------------------------------------------------------------------
# Reports and saving
# -----------------------------------------------------------------------------

# Core area in um2. The core lies a fixed margin inside the die, which may be
# an L, so it is found from the die's corners: an orthogonal outline inset by
# m loses m times its perimeter and gains 4 m2.
proc flow_core_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    set margin [expr {double([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / $dbu}]
    set area 0.0
    set perimeter 0.0
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x0 y0
        lassign $next x1 y1
        set area [expr {$area + ($x0 * $y1 - $x1 * $y0) / 2.0 / $dbu / $dbu}]
        set perimeter [expr {$perimeter + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    return [expr {abs($area) - $margin * $perimeter + 4 * $margin * $margin}]
}

proc flow_report {stage} {
    global flow
    set file $flow(reports)/$stage.rpt
    lassign [flow_vt_mix] total slvt share
    set block [ord::get_db_block]
    set core_area [flow_core_area]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set channel [open $file w]
    puts $channel "stage          $stage"
    puts $channel [format "instances      %d (standard cells, taps and fill aside)" $total]
    puts $channel [format "slvt           %d (%.1f%%)" $slvt $share]
    puts $channel [format "cell area      %.1f um2 (fill aside)" $cell_area]
    puts $channel [format "macro area     %.1f um2" $macro_area]
    puts $channel [format "core area      %.1f um2" $core_area]
    puts $channel [format "utilization    %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $channel [format "setup wns      %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "setup tns      %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "hold wns       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $channel
    puts [read [set channel [open $file]]]
    close $channel
    report_checks -path_delay max -group_path_count 20 -format end > $flow(reports)/$stage.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow(reports)/$stage.paths.rpt
    flow_failing_paths $flow(reports)/$stage.failing.tsv
}

# A DRC-form congestion report summed over tiles of the die and written as a
# character map, north up: a dot where nothing is crowded, else a digit from
# 1 to 9 in proportion to the worst tile. Each place counts by its overflow
# in tracks (global route) or by its trial violations (routability).
proc flow_congestion_map {report map_file {columns 80}} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set tile [expr {$width / $columns}]
    set rows [expr {int(ceil($height / $tile))}]
    set grid [dict create]
    set total 0
    set places 0
    set value 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> value]} continue
        if {[regexp {comment: (\d+) violations} $line -> value]} continue
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            set key [expr {int(($x0 + $x1) / 2 / $tile)}],[expr {int(($y0 + $y1) / 2 / $tile)}]
            dict incr grid $key $value
            incr total $value
            incr places
        }
    }
    close $channel
    set worst [tcl::mathfunc::max 1 {*}[dict values $grid]]
    set channel [open $map_file w]
    puts $channel [format "%d at %d places, worst tile %d, tile %.1f um" $total $places $worst $tile]
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set value [expr {[dict exists $grid $column,$row] ? [dict get $grid $column,$row] : 0}]
            append line [expr {$value == 0 ? "." : int(ceil(9.0 * $value / $worst))}]
        }
        puts $channel $line
    }
    close $channel
    puts [format "congestion: %d at %d places, worst tile %d" $total $places $worst]
}

proc flow_save {stage} {
    global flow
    write_db $flow(out)/$stage.odb
    write_def $flow(out)/$stage.def
    write_verilog $flow(out)/$stage.v
}
