# =============================================================================
# check_layout.tcl
# Vt share, utilization and top channel widths
# =============================================================================

source $env(TECH_DIR)/tech.tcl
set level_name $env(FLOW_LEVEL)
source $env(FLOW_DIR)/$level_name/setup.tcl

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# Widths are held to their values as built less 1 um, the band counted from
# the core's south edge as it was derived. An empty bound is no bound.
#          level       measure      low    high                   reason
set limits [list \
    [list *           slvt_share   0      $tech(slvt_limit_pct)  "leakage budget, also held at the end of every stage"] \
    [list bank_group  utilization  60     75                     "room for repair and hold buffers, yet no area wasted"] \
    [list data_share  utilization  0      65                     "the core is sized by its wires, so more means it shrank"] \
    [list data_share  band         104.6  {}                     "3,100 east-west wires, 105.6 um as built"] \
    [list data_share  corridor     99.7   {}                     "2,960 wires to the north, 100.7 um as built"] \
    [list data_share  north_band   43.3   {}                     "1,300 wires of u_group3 and the ring, 44.3 um as built"] \
    [list data_share  channel      {}     12                     "plain channel without rows, wasted area if wider"]]

proc limits_of {measure} {
    foreach row $::limits {
        lassign $row level name low high
        if {$name eq $measure && [string match $level $::level_name]} { return [list $low $high] }
    }
    error "no limit for $measure at $::level_name"
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failures 0

# One line a measure: verdict, name, value, unit, then free text
proc result {name ok value unit detail} {
    if {$value eq {}} { set shown [format %9s -] } else { set shown [format %9.3f $value] }
    puts [format "%-4s %-12s %s %-5s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $shown $unit $detail]
    if {!$ok} { incr ::failures }
}

proc within {value low high} {
    expr {$value ne {} && ($low eq {} || $value >= $low) && ($high eq {} || $value <= $high)}
}

proc bounds {low high} {
    if {$low eq {}} { return "at most $high" }
    if {$high eq {}} { return "at least $low" }
    return "limits $low to $high"
}

proc finish {} {
    puts "checks failed: $::failures"
    exit [expr {$::failures ? 1 : 0}]
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

set stage route
if {[info exists env(CHECK_STAGE)] && $env(CHECK_STAGE) ne ""} { set stage $env(CHECK_STAGE) }
set layout $env(LEVEL_DIR)/$stage.odb
if {[info exists env(CHECK_LAYOUT)] && $env(CHECK_LAYOUT) ne ""} { set layout $env(CHECK_LAYOUT) }
puts "layout: $layout"

if {![file exists $layout]} {
    result input 0 {} - "no layout $layout"
    finish
}

# A DEF needs the libraries and the views of the blocks, a database holds them
if {[file extension $layout] eq ".def"} {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] { read_lef $lef }
    if {[info exists env(FLOW_BLOCKS)]} {
        foreach name $env(FLOW_BLOCKS) { read_lef $env(BLOCK_DIR_$name)/$name.lef }
    }
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

# Taps (and the end caps made of them), fill and decap are no standard-cell
# instances. Decap is a spacer in this kit, so both type and name are tried.
set excluded_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set excluded_names {TAPCELL_* FILLER* DECAP*}

proc is_standard_cell {master} {
    if {[$master isBlock] || [$master getType] in $::excluded_types} { return 0 }
    foreach pattern $::excluded_names {
        if {[string match $pattern [$master getName]]} { return 0 }
    }
    return 1
}

proc is_slvt {master} {
    set name [$master getName]
    expr {$name in $::tech(slvt_cells) || [string match *_ASAP7_75t_SL $name]}
}

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

set total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} continue
    incr total
    if {[is_slvt $master]} { incr slvt }
}
set share [expr {$total ? 100.0 * $slvt / $total : {}}]
lassign [limits_of slvt_share] low high
result slvt_share [within $share $low $high] $share % \
    "$slvt of $total standard cells, taps, fill and decap aside ([bounds $low $high])"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

# The core lies the level's margin inside the die, which may be an L: an
# orthogonal outline inset by m loses m times its perimeter and gains 4 m2.
# The database closes the outline with its first corner, which is dropped.
set corners [[$block getDieAreaPolygon] getPoints]
if {[llength $corners] > 1 && [lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
}
set margin $level(core_margin)
set die_area 0.0
set perimeter 0.0
foreach point $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    set die_area [expr {$die_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set core_area [expr {abs([um [um $die_area]]) - $margin * [um $perimeter] + 4 * $margin * $margin}]

# The top's notch must be there, or the core is overstated by a quarter
set expected_corners [expr {$level_name eq "data_share" ? 6 : 4}]
result outline [expr {[llength $corners] == $expected_corners}] [llength $corners] count \
    [format "die corners, %d expected, core %.1f um2 inside a %.2f um margin" $expected_corners $core_area $margin]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : {}}]
lassign [limits_of utilization] low high
result utilization [within $utilization $low $high] $utilization % \
    [format "cells %.1f and macros %.1f of %.1f um2, fill and decap aside (%s)" \
        $cell_area $macro_area $core_area [bounds $low $high]]

if {$level_name ne "data_share"} { finish }

# -----------------------------------------------------------------------------
# Group outlines
# -----------------------------------------------------------------------------

set boxes [dict create]
set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bank_group"} continue
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set names [lsort [dict keys $boxes]]

# Two groups face across a gap where their spans overlap and no other group
# stands in the gap
proc blocked {x0 y0 x1 y1 skip} {
    dict for {name box} $::boxes {
        if {$name in $skip} continue
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} { return 1 }
    }
    return 0
}

set facing [dict create]
foreach first $names {
    lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
    foreach second $names {
        if {$first eq $second} continue
        lassign [dict get $boxes $second] bx0 by0 bx1 by1
        set pair [lsort [list $first $second]]
        if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1
            && ![blocked $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}] $pair]} {
            dict set facing $pair [expr {$bx0 - $ax1}]
        }
        if {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1
            && ![blocked [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0 $pair]} {
            dict set facing $pair [expr {$by0 - $ay1}]
        }
    }
}
set pairs [lmap {pair gap} $facing { format "%s|%s %.3f" {*}$pair $gap }]
result groups [expr {$names eq {u_group0 u_group1 u_group2 u_group3} && ![llength $unplaced]}] \
    [llength $names] count "facing [join $pairs {, }][expr {[llength $unplaced] ? ", unplaced $unplaced" : ""}]"

# -----------------------------------------------------------------------------
# Channel widths
# -----------------------------------------------------------------------------

set die_y0 [um [[$block getDieArea] yMin]]
set lowest {}
foreach name $names {
    set y [lindex [dict get $boxes $name] 1]
    if {$lowest eq {} || $y < $lowest} { set lowest $y }
}
lassign [limits_of band] low high
if {$lowest eq {}} {
    result band 0 {} um "no group placed ([bounds $low $high])"
} else {
    set band [expr {$lowest - $die_y0 - $margin}]
    result band [within $band $low $high] $band um \
        [format "core edge to the lowest group, %.3f from the die edge (%s)" [expr {$band + $margin}] [bounds $low $high]]
}

proc gap_result {measure first second} {
    lassign [limits_of $measure] low high
    set pair [list $first $second]
    set gap [expr {[dict exists $::facing $pair] ? [dict get $::facing $pair] : {}}]
    set text [expr {$gap eq {} ? "$first and $second do not face" : "$first to $second"}]
    result $measure [within $gap $low $high] $gap um "$text ([bounds $low $high])"
}

gap_result corridor   u_group0 u_group1
gap_result north_band u_group0 u_group3
gap_result channel    u_group1 u_group2

finish
