# =============================================================================
# decap.tcl
# Decoupling cells in the top's open areas
# =============================================================================

# The top is mostly open area: east of u_group3, the wide parts of the band
# and the corridor. Filled with one- and two-site fill alone it took 2.6
# million instances (run AM), which slowed every later reading of the
# layout. Before detailed routing, each run of free sites that lies at least
# level(decap_cell_gap) from any cell in its row, and level(decap_macro_gap)
# from any macro, takes the largest decap cells that fit. Their M1 shapes stay under
# the rails' tracks, and the gaps leave room for the routed repairs and for
# access to the macros' pins.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_gap  [expr {int(round($level(decap_cell_gap) * $dbu))}]
set macro_gap [expr {int(round($level(decap_macro_gap) * $dbu))}]
set decaps {}
foreach name $level(decap_cells) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no decap cell $name" }
    lappend decaps [list $master [$master getWidth]]
}
set decaps [lsort -integer -decreasing -index 1 $decaps]

# -----------------------------------------------------------------------------
# Occupied spans by row
# -----------------------------------------------------------------------------

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [lindex [[lindex $rows 0] getOrigin] 1]
foreach row $rows {
    set row_base [expr {min($row_base, [lindex [$row getOrigin] 1])}]
}
array unset taken
proc decap_take {low_y high_y low_x high_x} {
    global taken row_base row_height
    set first [expr {int(floor(double($low_y - $row_base) / $row_height))}]
    set last  [expr {int(ceil(double($high_y - $row_base) / $row_height)) - 1}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend taken($index) [list $low_x $high_x]
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        decap_take [expr {[$box yMin] - $macro_gap}] [expr {[$box yMax] + $macro_gap}] \
            [expr {[$box xMin] - $macro_gap}] [expr {[$box xMax] + $macro_gap}]
    } else {
        decap_take [$box yMin] [$box yMax] [expr {[$box xMin] - $cell_gap}] [expr {[$box xMax] + $cell_gap}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    decap_take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        decap_take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }
}

# -----------------------------------------------------------------------------
# Free spans
# -----------------------------------------------------------------------------

set placed 0
set area 0.0
foreach row $rows {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set index [expr {int(round(double($row_y - $row_base) / $row_height))}]
    set spans {}
    if {[info exists taken($index)]} { set spans [lsort -integer -index 0 $taken($index)] }
    lappend spans [list $row_end $row_end]

    set free $row_x
    foreach span $spans {
        lassign $span low high
        # Snap the free run inward to the site grid
        set start [expr {$row_x + int(ceil(double($free - $row_x) / $site_width)) * $site_width}]
        set stop  [expr {$row_x + int(floor(double(min($low, $row_end) - $row_x) / $site_width)) * $site_width}]
        set x $start
        foreach decap $decaps {
            lassign $decap master width
            while {$x + $width <= $stop} {
                set inst [odb::dbInst_create $block $master decap_[incr placed]]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                set area [expr {$area + double($width) * $row_height / $dbu / $dbu}]
                set x [expr {$x + $width}]
            }
        }
        set free [expr {max($free, $high)}]
    }
}
global_connect
puts [format "decap: %d cells, %.0f um2, %.1f um from cells and %.1f um from macros" \
      $placed $area $level(decap_cell_gap) $level(decap_macro_gap)]
