# =============================================================================
# finish.tcl
# Top level repairs on the routed layout
# =============================================================================

# -----------------------------------------------------------------------------
# Dispatcher pins
# -----------------------------------------------------------------------------

# The router takes the notch for an obstruction, and the dispatcher pins drawn
# against its edges left 36 end-of-line spacing violations that no wire mends
# (run AA). Each pin moves off its edge by level(notch_pin_gap), and its net is
# routed again.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   $level(notch_pin_gap)
set moved {}
foreach bterm [$block getBTerms] {
    if {![string match disp_* [$bterm getName]]} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "[$bterm getName] has [llength $bpins] pins" }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} { error "[$bterm getName] has [llength $boxes] pin shapes" }
    set box [lindex $boxes 0]
    set width  [expr {double([$box getDX]) / $dbu}]
    set height [expr {double([$box getDY]) / $dbu}]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    # Pins on the notch's south edge stand upright, those on its west edge lie flat
    if {$height > $width} { set y [expr {$y - $gap}] } else { set x [expr {$x - $gap}] }
    place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] \
        -location [list $x $y] -pin_size [list $width $height]
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend moved [$net getName]
}
if {[llength $moved] != 18} { error "moved [llength $moved] dispatcher pins, expected 18" }
puts "finish: [llength $moved] dispatcher pins moved off the notch by $gap um"

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $flow(reports)/route.drc.rpt \
    -bottom_routing_layer $bottom -top_routing_layer $top

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# The repairs on global routes left the routed top 8.5 ps short of setup
# (run AA). Each round here repairs on extracted wires, routes its changes
# and keeps the round only where it gains. On run AA two rounds gave +13.9
# ps setup and +7.9 ps hold but left 31 pins at or over their slew and
# capacitance limits, so a third round is allowed for those. Run AD kept
# 10% of each limit in hand here, with up to five rounds: it ended at +4.4
# ps setup and left the same 25 sign-off slew misses, so the call is run
# AC's again.
flow_allow_slvt
flow_repair_routed 3 $level(route_setup_margin) $level(route_hold_margin) 0 $tech(rcx_rules) \
    [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $flow(reports)/route.drc.rpt]
flow_bar_slvt

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# func.sdc holds scan_en at 0, so that no repair saw a slew on its tree, and
# sign-off read 25 pins there over the 0.32 ns limit by up to 30 ps, behind
# hold-buffer cells driving 19 fF (run S18). Its nets are repaired here with
# the enable free, keeping 10% of each limit in hand for the extraction's
# difference, and the enable is then held again. In run AE one round was
# kept, which left the worst slew on the tree at 130 ps by the flow's
# extraction, setup at +13.3 ps and hold at +7.8 ps.
unset_case_analysis [get_ports scan_en]
flow_repair_routed_limits 2 10 $tech(rcx_rules) \
    [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $flow(reports)/route.drc.rpt]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Slew repeaters
# -----------------------------------------------------------------------------

# Sign-off read 20 pins over the 320 ps slew limit at SS on run AM (run S34),
# on the band's and the corridor's long nets, where the flow's extraction
# read 4. Both extractions give these nets the same total resistance and
# capacitance within 1 to 4%, but the open extractor's network, which
# sign-off uses, reads their far loads up to 1.51 times slower (nets with
# 130 to 200 um of M7). Kept in hand by a third of the limit instead, run AX
# still left 5 pins over it. Each round here therefore writes the routed
# DEF and reads back the open extractor's SPEF of it. A net whose load slew
# passes level(slew_sizing) of the limit gets a repeater halfway from its
# driver to its farthest load where that is more than level(repeater_span)
# away, a larger driver where the driver is a buffer, and else a buffer
# after its driver. Sign-off reads every net with no case analysis, so the
# scan enable is free here too. Only the new and resized cells move, and
# only their nets are routed again.
proc level_open_extraction {} {
    global flow tech level
    set def  $flow(out)/finish.def
    set spef $flow(out)/finish.spef
    write_def $def
    set lefs [concat [list $tech(tech_lef)] $tech(cell_lefs) $tech(macro_lefs) \
        [lmap block [flow_blocks] { lindex $block 1 }]]
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_RULES=$tech(rcx_rules) \
        EXTRACT_CUTS=$level(cut_resistance) \
        openroad -no_splash -no_init -threads 4 -exit $flow(dir)/$flow(level)/extract.tcl > $flow(out)/logs/finish_extract.log 2>@1
    read_spef $spef
    file delete $def $spef
}

proc level_sizing_target {master} {
    if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(L|SL|R)$} $master -> size vt]} { return "" }
    set next [dict create 2 4f 3 6f 4 8 4f 8 5 10 6f 12f 8 12f 10 16f 12 16f 12f 16f 16f 24]
    if {![dict exists $next $size]} { return "" }
    return BUFx[dict get $next $size]_ASAP7_75t_$vt
}

set threshold [expr {$level(slew_sizing) * $level(slew_limit)}]
set span [expr {$level(repeater_span) * $dbu}]
set repeaters 0
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < $level(slew_rounds)} {incr round} {
    level_open_extraction
    set resized {}
    set added {}
    set isolated {}
    set skipped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set worst 0.0
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $threshold || $driver eq ""} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set far ""
        set far_distance 0
        foreach load $loads {
            lassign [$load getAvgXY] found x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$far eq "" || $distance > $far_distance} {
                set far $load
                set far_distance $distance
                set far_x $x
                set far_y $y
            }
        }
        if {$far_distance > $span} {
            lappend added [list $net $driver $far]
            continue
        }
        set inst [$driver getInst]
        if {[$inst isDoNotTouch]} { incr skipped; continue }
        set target [level_sizing_target [[$inst getMaster] getName]]
        if {$target eq ""} {
            lappend isolated $net
        } elseif {[lsearch -exact $resized $inst] < 0} {
            lappend resized $inst
        }
    }
    puts [format "finish: round %d, %d repeaters, %d larger buffers and %d buffers after their drivers for slews over %.0f ps, %d drivers left as they are" \
          $round [llength $added] [llength $resized] [llength $isolated] $threshold $skipped]
    if {![llength $resized] && ![llength $added] && ![llength $isolated]} break

    global_route -start_incremental
    set statuses {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lappend statuses $inst
        $inst setPlacementStatus LOCKED
    }
    set touched {}
    foreach inst $resized {
        $inst setPlacementStatus PLACED
        $inst swapMaster [[ord::get_db] findMaster [level_sizing_target [[$inst getMaster] getName]]]
        foreach iterm [$inst getITerms] { lappend touched [$iterm getNet] }
    }
    foreach item $added {
        lassign $item net driver far
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$far getAvgXY] found far_x far_y
        # Loads nearer the far load than the driver follow the repeater
        set moved {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            lassign [$load getAvgXY] found x y
            if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
                lappend moved [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        lappend touched $net
        set created [insert_buffer -buffer_cell $level(repeater_cell) -load_pins $moved \
            -location [list [expr {($driver_x + $far_x) / 2.0 / $dbu}] [expr {($driver_y + $far_y) / 2.0 / $dbu}]] \
            -buffer_name slew_repeater -net_name slew_repeater_net]
        if {[catch {$created getName} name]} { set name [get_full_name $created] }
        set cell [$block findInst $name]
        $cell setPlacementStatus PLACED
        foreach iterm [$cell getITerms] { lappend touched [$iterm getNet] }
        incr repeaters
    }
    foreach net $isolated {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        lassign [$driver getAvgXY] found x y
        lappend touched $net
        set created [insert_buffer -buffer_cell $level(repeater_cell) -net [get_nets [$net getName]] \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_repeater -net_name slew_repeater_net]
        if {[catch {$created getName} name]} { set name [get_full_name $created] }
        set cell [$block findInst $name]
        $cell setPlacementStatus PLACED
        foreach iterm [$cell getITerms] { lappend touched [$iterm getNet] }
        incr repeaters
    }
    detailed_placement
    foreach inst $statuses { $inst setPlacementStatus PLACED }
    foreach net [lsort -unique $touched] {
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow(reports)/route.drc.rpt \
        -bottom_routing_layer $bottom -top_routing_layer $top
}
set_case_analysis 0 [get_ports scan_en]
puts "finish: $repeaters slew repeaters in all"

# -----------------------------------------------------------------------------
# Group clock trim
# -----------------------------------------------------------------------------

# The tree stage aims each group clock pin at the top registers' mean by the
# placement estimate, in steps of one delay buffer. Here, on the extracted
# routed wires, the cells of each group's delay chain take other buffer
# sizes, one change at a time, while that lowers the larger of the group's
# offsets at SS and FF, down to level(group_tolerance) ps. A size change leaves
# the wires as they are, so each trial is timed on the routed parasitics.
#
# At SS the offset takes the group view's latest register path at the pin's
# slew against the top registers' late mean, and at FF its earliest path
# against their early mean. Flat timing of layout run AY read the groups'
# register means 6.4 ps (5.9 to 6.7) before the first and 0.5 ps (0.2 to
# 1.0) before the second, so each is corrected by that much. Aimed at SS
# alone (run AY), u_group0's chain of six buffers came out 10.3 ps early at
# FF.
set level(group_view_bias) {slow -6.4 fast -0.5}

proc level_view_path {corner type} {
    set path [file join $::env(BLOCK_DIR_bank_group) bank_group_$corner.lib]
    set channel [open $path]
    set text [read $channel]
    close $channel
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $type]
    if {![regexp $pattern $text -> template values]} { error "finish: no $type in $path" }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"} $template]
    if {![regexp $pattern $text -> index]} { error "finish: no template $template in $path" }
    list [split $index ,] [split $values ,]
}

# Linear in the slew, and along the last step beyond the table
proc level_lookup {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set step 0} {$step < $last && $slew > [lindex $index $step+1]} {incr step} {}
    set x0 [lindex $index $step]
    set x1 [lindex $index $step+1]
    set y0 [lindex $values $step]
    set y1 [lindex $values $step+1]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc level_top_means {pins} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late  [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    list [expr {$late / [llength $pins]}] [expr {$early / [llength $pins]}]
}

proc level_group_offsets {index pins} {
    global level group_views
    lassign [level_top_means $pins] late early
    set pin [get_pins u_group$index/clk]
    set slow [level_lookup [dict get $group_views slow] [get_property $pin slew_max_rise]]
    set fast [level_lookup [dict get $group_views fast] [get_property $pin slew_min_rise]]
    list [expr {[get_property $pin arrival_max_rise] + $slow - $late + [dict get $level(group_view_bias) slow]}] \
         [expr {[get_property $pin arrival_min_rise] + $fast - $early + [dict get $level(group_view_bias) fast]}]
}

proc level_group_spread {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

if {$level(group_balance)} {
    flow_extract $tech(rcx_rules)
    set group_views [dict create \
        slow [level_view_path slow max_clock_tree_path] \
        fast [level_view_path fast min_clock_tree_path]]
    set register_pins [all_registers -clock [get_clocks clk] -clock_pins]
    set trims {}
    foreach index {0 1 2 3} {
        set chain [lsort [lmap inst [$block getInsts] {
            expr {[string match clock_group_delay_* [$inst getName]] ? $inst : [continue]}
        }]]
        set cells {}
        foreach inst $chain {
            # A chain cell drives the group pin or another cell of the same chain
            set net [[$inst findITerm Y] getNet]
            set index_of ""
            set stack [list $net]
            while {[llength $stack]} {
                set stack [lassign $stack current]
                foreach iterm [$current getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[$load getName] eq "u_group$index"} { set index_of $index }
                    if {[string match clock_group_delay_* [$load getName]]} { lappend stack [[$load findITerm Y] getNet] }
                }
            }
            if {$index_of ne ""} { lappend cells $inst }
        }
        foreach inst $cells { $inst setDoNotTouch 0 }
        set offsets [level_group_offsets $index $register_pins]
        set before $offsets
        set changed {}
        while {[level_group_spread $offsets] > $level(group_tolerance)} {
            set best ""
            foreach inst $cells {
                set original [[$inst getMaster] getName]
                foreach name $level(group_trim_cells) {
                    if {$name eq $original} continue
                    $inst swapMaster [[ord::get_db] findMaster $name]
                    set trial [level_group_offsets $index $register_pins]
                    set spread [level_group_spread $trial]
                    if {$spread < [level_group_spread $offsets] && ($best eq "" || $spread < [level_group_spread $best_offsets])} {
                        set best [list $inst $name]
                        set best_offsets $trial
                    }
                }
                $inst swapMaster [[ord::get_db] findMaster $original]
            }
            if {$best eq ""} break
            lassign $best inst name
            $inst swapMaster [[ord::get_db] findMaster $name]
            if {[lsearch -exact $changed $inst] < 0} { lappend changed $inst }
            set offsets $best_offsets
        }
        foreach inst $cells { $inst setDoNotTouch 1 }
        puts [format "finish: u_group%d from %+.1f / %+.1f to %+.1f / %+.1f ps of the top registers' mean at SS / FF, %d of %d chain cells resized" \
              $index {*}$before {*}$offsets [llength $changed] [llength $cells]]
        set trims [concat $trims $changed]
    }

    if {[llength $trims]} {
        global_route -start_incremental
        set statuses {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
            if {[lsearch -exact $trims $inst] >= 0} continue
            lappend statuses $inst
            $inst setPlacementStatus LOCKED
        }
        foreach inst $trims { $inst setDoNotTouch 0; $inst setPlacementStatus PLACED }
        detailed_placement
        foreach inst $statuses { $inst setPlacementStatus PLACED }
        foreach inst $trims {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            }
            $inst setDoNotTouch 1
        }
        global_route -end_incremental
        detailed_route -output_drc $flow(reports)/route.drc.rpt \
            -bottom_routing_layer $bottom -top_routing_layer $top
    }
}

# -----------------------------------------------------------------------------
# Timing after the trim
# -----------------------------------------------------------------------------

# The scan enable's limit repair may spend setup down to zero, and the trim
# then moves group clocks without looking at setup. In layout run BM the
# first took the worst slack from +41.6 to +3.0 ps and the second, which
# made u_group2's clock 6 ps later, left port 0's response merge from that
# group at -5.0 ps. One more round of the routed repair follows, on the
# clocks as they now stand.
flow_repair_routed 1 $level(route_setup_margin) $level(route_hold_margin) 0 $tech(rcx_rules) \
    [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $flow(reports)/route.drc.rpt]

# -----------------------------------------------------------------------------
# Decap
# -----------------------------------------------------------------------------

# Placed before detailed routing (runs AR to AT), the decap cells were taken
# for fill by the routed repair above, whose rounds then failed on the fill
# of the implant layers and on one-site gaps. Signals route on M2 and up
# here, and the decap cells stand clear of every cell's pins, so they come
# after the last routed change.
source $flow(dir)/$flow(level)/decap.tcl
