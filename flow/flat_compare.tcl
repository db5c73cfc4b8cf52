# =============================================================================
# flat_compare.tcl
# Summary of the flat timing sessions
# =============================================================================

# A log without a verdict line is a session that did not finish, and fails.
# A trial can't pass, so it ends with exit 2.

set summary [lindex $argv 0]
set logs    [lrange $argv 1 end]

set figures {}
set verdicts {}
set resources {}
foreach log $logs {
    set session [file rootname [file tail $log]]
    set final ""
    if {[file exists $log]} {
        set channel [open $log]
        while {[gets $channel line] >= 0} {
            if {[regexp {^figure (\S+) +(\S+) +(\S+) +(\S+) +(\S+)$} $line -> run corner name value unit]} {
                dict set figures $run $corner $name $value
            } elseif {[regexp {^(PASS|FAIL|TRIAL) +(\S+) +(.*)$} $line -> word name text]} {
                lappend verdicts [list $session $word $name $text]
                if {$name eq $session} { set final $word }
            } elseif {[regexp {^resources ([\d.]+) s ([\d.]+) kB$} $line -> seconds kilobytes]} {
                dict set resources $session [list $seconds $kilobytes]
            }
        }
        close $channel
    }
    if {$final eq ""} {
        lappend verdicts [list $session FAIL $session "no verdict, see $log"]
    }
}

proc value {run corner name} {
    if {[dict exists $::figures $run $corner $name]} { return [dict get $::figures $run $corner $name] }
    return ""
}

proc difference {first second} {
    if {$first eq "" || $second eq ""} { return "-" }
    format %.1f [expr {$first - $second}]
}

set lines {}
proc line {args} { lappend ::lines [format {*}$args] }

# A table is written only where it has rows
proc table {title header rows} {
    if {![llength $rows]} return
    if {[llength $::lines]} { lappend ::lines "" }
    lappend ::lines $title $header {*}$rows
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

set found [lsort -unique [concat {*}[lmap run [dict keys $figures] { dict keys [dict get $figures $run] }]]]
set corners {}
foreach corner [concat {slow typical fast} $found] {
    if {$corner in $found && $corner ni $corners} { lappend corners $corner }
}

set rows {}
foreach corner $corners {
    foreach name {setup.wns setup.tns hold.wns hold.tns hold_inside.wns.top} {
        set flat  [value flat $corner $name]
        set own   [value view $corner $name]
        set alone [value alone $corner $name]
        if {$flat eq "" && $own eq "" && $alone eq ""} continue
        lappend rows [format "%-8s %-22s %10s %10s %10s %10s" $corner $name $flat $own [difference $flat $own] $alone]
    }
}
table "Slack, flat, through the group's timing views and of the group alone (ps)" \
    [format "%-8s %-22s %10s %10s %10s %10s" corner figure flat views difference alone] $rows

set rows {}
foreach corner $corners {
    set alone [value alone $corner hold_inside.wns.top]
    foreach name [lsort [dict keys [expr {[dict exists $figures flat $corner] ? [dict get $figures flat $corner] : {}}]]] {
        if {![regexp {^hold_inside\.wns\.(.+)$} $name -> group] || $group eq "top"} continue
        set flat [value flat $corner $name]
        lappend rows [format "%-8s %-22s %10s %10s %10s" $corner $group $flat $alone [difference $flat $alone]]
    }
}
table "Hold between registers of one group, flat and alone (ps)" \
    [format "%-8s %-22s %10s %10s %10s" corner group flat alone difference] $rows

set rows {}
foreach run [dict keys $figures] {
    foreach corner $corners {
        if {![dict exists $figures $run $corner]} continue
        foreach name [lsort [dict keys [dict get $figures $run $corner]]] {
            if {![regexp {^registers\.([^.]+)\.(.+)$} $name -> clock owner]} continue
            set key $clock.$owner
            lappend rows [format "%-6s %-8s %-7s %-10s %9s %8s %8s %8s %8s %9s" $run $corner $clock $owner \
                [value $run $corner $name] [value $run $corner latency_min.$key] [value $run $corner latency_mean.$key] \
                [value $run $corner latency_max.$key] [value $run $corner skew.$key] [value $run $corner skew_to_top.$key]]
        }
    }
}
table "Clock insertion at register clock pins (ps)" \
    [format "%-6s %-8s %-7s %-10s %9s %8s %8s %8s %8s %9s" run corner clock owner registers min mean max skew "to top"] $rows

set rows {}
dict for {session pair} $resources {
    lassign $pair seconds kilobytes
    lappend rows [format "%-16s %10s %10.0f" $session $seconds [expr {$kilobytes / 1024.0}]]
}
table "Sessions" [format "%-16s %10s %10s" session seconds "peak MB"] $rows

# -----------------------------------------------------------------------------
# Group clock means
# -----------------------------------------------------------------------------

# Each group's register mean must lie within FLAT_GROUP_SPREAD ps of the
# top registers' mean, at every corner that the flat sessions timed. In
# shift, OpenSTA passes no clock through a gate whose SE is held at 1, so
# only the ungated registers have a clock there, and the check is left to
# func (FLAT_GROUP_SPREAD empty).
set spread [expr {[info exists ::env(FLAT_GROUP_SPREAD)] ? $::env(FLAT_GROUP_SPREAD) : 10}]
foreach corner [expr {$spread eq "" ? {} : $corners}] {
    if {![dict exists $figures flat $corner]} continue
    set off {}
    set count 0
    foreach name [lsort [dict keys [dict get $figures flat $corner]]] {
        if {![regexp {^skew_to_top\.clk\.(u_group\d+)$} $name -> group]} continue
        incr count
        set value [value flat $corner $name]
        if {abs($value) > $spread} { lappend off "$group $value" }
    }
    if {!$count} {
        lappend verdicts [list group_clocks FAIL $corner "no group clock mean in the flat session"]
    } elseif {[llength $off]} {
        lappend verdicts [list group_clocks FAIL $corner "over $spread ps from the top's mean: [join $off {, }]"]
    } else {
        lappend verdicts [list group_clocks PASS $corner "$count groups within $spread ps of the top's mean"]
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

line ""
set failed 0
set trial 0
foreach verdict $verdicts {
    lassign $verdict session word name text
    if {$word eq "FAIL"} { incr failed }
    if {$word eq "TRIAL"} { incr trial }
    line "%-5s %-16s %-24s %s" $word $session $name $text
}
if {$failed} {
    line "FAIL  flat_timing      FAIL lines: $failed"
} elseif {$trial} {
    line "TRIAL flat_timing      trial inputs, no verdict"
} else {
    line "PASS  flat_timing      every session passed"
}

set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failed ? 1 : ($trial ? 2 : 0)}]
