# =============================================================================
# nets.tcl
# Top level layer range of long nets
# =============================================================================

# Global routing took long nets of the band onto M2 and M3 and around the
# crowded foot of the corridor, where a net of 53 um span came out at 53 fF
# and 508 ps of wire. Nets that span more than level(long_net_span) keep to
# the upper layers. Repairs pass the range on to the nets behind their new
# buffers, so the range is set again after them, on the nets that still span
# that far alone: short pieces held to M4 and up put a via stack on every
# pin, and the detailed route of run Z left 364,815 violations.
#
# Nets over level(late_net_span) whose driver has less than
# level(late_net_slack) of setup slack keep to the same layers: the buffered
# 40 to 55 um pieces of the band's requests ran on M2 and M3 at 1,413 ps/mm
# (run AI), and holding every net over 40 um up left 484,680 violations in
# the first detailed-route pass (run AK).
#
# Late nets of any span over level(detour_allowance) are held to a routed
# length of level(late_net_detour) times their span and that allowance
# (setup.tcl, Routing).
proc level_long_nets {} {
    global level
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {$level(long_net_span) * $dbu}]
    set late_limit [expr {$level(late_net_span) * $dbu}]
    set allowance [expr {$level(detour_allowance) * $dbu}]
    set bounded {}
    set long {}
    set late 0
    set signals {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [string match clknet* [$net getName]]} continue
        lappend signals [$net getName]
        set xs {}
        set ys {}
        set driver ""
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        set is_late 0
        if {$span > $allowance && $driver ne ""} {
            set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set is_late [expr {$pin ne "" && [get_property $pin slack_max] < $level(late_net_slack)}]
        }
        if {$is_late} {
            lappend bounded [list [$net getName] [expr {($level(late_net_detour) * $span + $allowance) / $dbu}]]
        }
        if {$span > $limit} {
            lappend long [$net getName]
        } elseif {$span > $late_limit && $is_late} {
            lappend long [$net getName]
            incr late
        }
    }
    if {[llength $long] == 0} { error "no net spans more than $level(long_net_span) um" }
    flow_net_layers_reset [get_nets $signals]
    flow_net_layers $level(long_net_layers) [get_nets $long]
    foreach item $bounded {
        flow_net_max_length [get_nets [lindex $item 0]] [format %.1f [lindex $item 1]]
    }
    puts "nets: [llength $long] nets keep to $level(long_net_layers), $late of them late nets over $level(late_net_span) um"
    puts "nets: [llength $bounded] late nets held to $level(late_net_detour) times their span and $level(detour_allowance) um"
}

# Slack before global routing is read on placement wires
estimate_parasitics -placement
level_long_nets
