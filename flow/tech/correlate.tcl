# =============================================================================
# correlate.tcl
# Estimated against extracted timing on a routed level
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/tech/rc_check.tcl
source $flow(dir)/tech/rc_timing.tcl

set out_dir        $env(CORRELATE_DIR)
set rc_table       $env(CORRELATE_RC)
set endpoint_count 2000
set error_limit    5.0
set class_limit    15.0
set head_count     200
set worst_count    8
file mkdir $out_dir
if {[info exists env(CORRELATE_THREADS)]} { set_thread_count $env(CORRELATE_THREADS) }

set database $flow(out)/route.odb
rc_open $database
rc_check_routed
rc_check_table $rc_table [rc_level_layers $flow(dir)/$flow(level)/setup.tcl]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

rc_read_signoff $env(CORRELATE_SPEF)
set slacks(signoff) [rc_endpoint_slacks slow max]
set endpoints [rc_worst $slacks(signoff) $endpoint_count]
set paths(signoff) [rc_paths $endpoints $slacks(signoff)]

flow_extract $tech(rcx_rules)
set slacks(flow) [rc_endpoint_slacks slow max]
set paths(flow) [rc_paths $endpoints $slacks(signoff)]

# -----------------------------------------------------------------------------
# Estimated timing
# -----------------------------------------------------------------------------

# The table is read again, since extraction leaves its rules in force for
# estimates until set_layer_rc is given. With the clocks set ideal for a
# while, the placement estimate gives the place stage's view, and the port
# delays count from 0 as they do there.
source $rc_table
unset_propagated_clock [all_clocks]
estimate_parasitics -placement
set slacks(place) [rc_endpoint_slacks slow max]
set paths(place) [rc_paths $endpoints $slacks(signoff)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slacks(cts) [rc_endpoint_slacks slow max]
set paths(cts) [rc_paths $endpoints $slacks(signoff)]

estimate_parasitics -global_routing
set slacks(route) [rc_endpoint_slacks slow max]
set paths(route) [rc_paths $endpoints $slacks(signoff)]

# -----------------------------------------------------------------------------
# Errors and slack shifts
# -----------------------------------------------------------------------------

proc mean {values} { expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0} }

proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]]
}

proc delay_error {view reference name} {
    set delay [lindex [dict get $::paths($reference) $name] 0]
    expr {100.0 * ([lindex [dict get $::paths($view) $name] 0] - $delay) / $delay}
}

proc slack_shift {view reference name} {
    if {![dict exists $::slacks($view) $name]} { error "$name is not timed in the $view view" }
    expr {[lindex [dict get $::slacks($view) $name] 0] - [lindex [dict get $::slacks($reference) $name] 0]}
}

# Endpoints in order of sign-off slack, by half
set subsets [dict create all $endpoints fit {} held {}]
foreach name $endpoints { dict lappend subsets [rc_half $name] $name }

proc statistics {view reference names} {
    set errors [lmap name $names { delay_error $view $reference $name }]
    set shifts [lmap name $names { slack_shift $view $reference $name }]
    list [llength $names] [mean $errors] [mean [lmap error $errors { expr {abs($error)} }]] \
        [mean [lrange $errors 0 [expr {$::head_count - 1}]]] \
        [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]] \
        [mean $shifts] [percentile $shifts 0.95] [tcl::mathfunc::max {*}$shifts]
}

set estimate_of {place placement cts placement route {global route} flow {flow extraction}}
set clocks_of   {place ideal cts propagated route propagated flow propagated}

# -----------------------------------------------------------------------------
# Causes
# -----------------------------------------------------------------------------

# The net of a path whose stage, from one common pin of the two paths to the
# next, differs most between view and reference
proc cause {view reference name} {
    set estimated [dict create {*}[lindex [dict get $::paths($view) $name] 1]]
    set previous ""
    set deltas [dict create]
    foreach {pin arrival} [lindex [dict get $::paths($reference) $name] 1] {
        if {![dict exists $estimated $pin]} continue
        if {$previous ne ""} {
            lassign $previous last_pin last_arrival
            set delta [expr {([dict get $estimated $pin] - [dict get $estimated $last_pin]) - ($arrival - $last_arrival)}]
            set net [get_nets -quiet -of_objects [rc_pin $pin]]
            if {$net ne ""} {
                set key [get_full_name $net]
                if {![dict exists $deltas $key]} { dict set deltas $key 0.0 }
                dict set deltas $key [expr {[dict get $deltas $key] + $delta}]
            }
        }
        set previous [list $pin $arrival]
    }
    if {![dict size $deltas]} { return [list net - class - fanout 0 length 0 layer - delta 0] }
    set worst [lindex [lsort -real -decreasing -index 1 [lmap {net delta} $deltas { list $net [expr {abs($delta)}] }]] 0 0]
    return [dict merge [rc_net_facts [get_nets $worst]] [dict create delta [dict get $deltas $worst]]]
}

# Endpoints grouped by pin and by up to three levels of hierarchy above the
# register, with the index of the first level (the port or bank) kept and
# the others folded
proc endpoint_class {name} {
    if {[string first / $name] < 0} { return [regsub -all {\[\d+\]} $name {[*]}] }
    set pin [regsub -all {\[\d+\]} [lindex [split $name /] end] {[*]}]
    set parts [split [join [lrange [split $name /] 0 end-1] /] .]
    set parent [expr {[llength $parts] > 1 ? [lrange $parts 0 end-1] : $parts}]
    set class [list [lindex $parent 0]]
    foreach part [lrange $parent 1 2] { lappend class [regsub -all {\[\d+\]} $part {[*]}] }
    return "[join $class .]/$pin"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set report $out_dir/correlation.rpt
set channel [open $report w]
puts $channel "level          $flow(level) ($database)"
puts $channel "rc table       [file normalize $rc_table]"
puts $channel "reference      sign-off's parasitics ([file normalize $env(CORRELATE_SPEF)]) and the flow's extraction"
puts $channel "endpoints      $endpoint_count worst by sign-off's setup slack, of [dict size $slacks(signoff)];\
[llength [dict get $subsets held]] held out (odd CRC-32 of the name), [llength [dict get $subsets fit]] fitted"
puts $channel "delay          worst slow path of each endpoint from sign-off's start, from clock pin or input port"
puts $channel [format "wns ps         sign-off's parasitics %.1f, flow's extraction %.1f, place %.1f, cts %.1f, route %.1f" \
    {*}[lmap view {signoff flow place cts route} { lindex [dict get $slacks($view) [lindex [rc_worst $slacks($view) 1] 0]] 0 }]]
puts $channel ""

set rows {}
foreach {view reference subset} {
    place signoff held  cts signoff held  route signoff held  flow signoff held
    place signoff fit   cts signoff fit   route signoff fit   flow signoff fit
    place signoff all   cts signoff all   route signoff all   flow signoff all
    place flow held     cts flow held     route flow held
} {
    set values [statistics $view $reference [dict get $subsets $subset]]
    dict set results $view,$reference,$subset $values
    lappend rows [list $view $reference $subset {*}$values]
}
puts $channel [format "%-6s %-8s %-5s %-15s %-10s %5s %8s %8s %9s %8s %8s %8s %8s" \
    view against half estimate clocks ends "error %" "|err| %" "worst $head_count" "max |%|" "shift" "p95" "max"]
foreach row $rows {
    lassign $row view reference subset count error magnitude head largest shift p95 top
    puts $channel [format "%-6s %-8s %-5s %-15s %-10s %5d %+8.2f %8.2f %+9.2f %8.2f %+8.1f %+8.1f %+8.1f" \
        $view $reference $subset [dict get $estimate_of $view] [dict get $clocks_of $view] \
        $count $error $magnitude $head $largest $shift $p95 $top]
}
puts $channel ""
puts $channel "error is the view's delay less the reference's, over the reference's, averaged over the half"
puts $channel "worst $head_count averages the $head_count endpoints of the half with the least sign-off slack"
puts $channel "shift is the view's slack less the reference's, in ps, so that a positive shift is optimism"

# Largest errors against sign-off, with the net that makes most of each
foreach view {place cts route flow} {
    set ranked [lsort -real -decreasing -index 1 [lmap name $endpoints { list $name [expr {abs([delay_error $view signoff $name])}] }]]
    puts $channel ""
    puts $channel "largest delay errors, $view view ([dict get $estimate_of $view], [dict get $clocks_of $view] clocks) against sign-off"
    puts $channel [format "  %-56s %-4s %8s %8s %7s  %-44s %5s %4s %7s %3s %7s" \
        endpoint half "ref ps" "est ps" "err %" "net" class fan "um" top "net ps"]
    foreach item [lrange $ranked 0 [expr {$worst_count - 1}]] {
        set name [lindex $item 0]
        set facts [cause $view signoff $name]
        puts $channel [format "  %-56s %-4s %8.1f %8.1f %+7.2f  %-44s %5s %4d %7.1f %3s %+7.1f" \
            $name [rc_half $name] [lindex [dict get $paths(signoff) $name] 0] [lindex [dict get $paths($view) $name] 0] \
            [delay_error $view signoff $name] [dict get $facts net] [dict get $facts class] [dict get $facts fanout] \
            [dict get $facts length] [dict get $facts layer] [dict get $facts delta]]
    }
}

# Classes of three or more endpoints with the largest mean error in any
# view, and those that reach the class limit
set classes [dict create]
foreach name $endpoints { dict lappend classes [endpoint_class $name] $name }
set ranked {}
dict for {class names} $classes {
    if {[llength $names] < 3} continue
    set means [lmap view {place cts route flow} { mean [lmap name $names { delay_error $view signoff $name }] }]
    lappend ranked [list $class [llength $names] $means [tcl::mathfunc::max {*}[lmap value $means { expr {abs($value)} }]]]
}
set ranked [lsort -real -decreasing -index 3 $ranked]
set flagged [llength [lmap item $ranked { expr {[lindex $item 3] >= $class_limit ? 1 : [continue]} }]]
puts $channel ""
puts $channel [format "endpoint classes against sign-off, all %d endpoints: %d of 3 or more endpoints reach %.0f%% in a view" \
    $endpoint_count $flagged $class_limit]
puts $channel [format "  %-56s %5s %8s %8s %8s %8s" class ends place cts route flow]
foreach item [lrange $ranked 0 11] {
    lassign $item class count means
    puts $channel [format "  %-56s %5d %+8.2f %+8.2f %+8.2f %+8.2f" $class $count {*}$means]
}

# Pass when every view before routing averages within the limit on the
# held-out endpoints against sign-off
set failures {}
foreach view {place cts route} {
    if {abs([lindex [dict get $results $view,signoff,held] 1]) > $error_limit} { lappend failures [dict get $estimate_of $view]/$view }
}
puts $channel ""
if {[llength $failures]} {
    puts $channel [format "FAIL  mean delay error over %.0f%% on held-out endpoints: %s" $error_limit [join $failures ", "]]
} else {
    puts $channel [format "PASS  every view before routing averages within %.0f%% of sign-off on held-out endpoints" $error_limit]
}
close $channel

# Endpoint table for the stage margins
set views {signoff flow place cts route}
set channel [open $out_dir/endpoints.tsv w]
puts $channel [join [concat endpoint half class [concat {*}[lmap view $views { list ${view}_slack ${view}_delay }]]] \t]
foreach name $endpoints {
    set line [list $name [rc_half $name] [endpoint_class $name]]
    foreach view $views {
        lappend line [format %.2f [lindex [dict get $slacks($view) $name] 0]] [format %.2f [lindex [dict get $paths($view) $name] 0]]
    }
    puts $channel [join $line \t]
}
close $channel

puts [read [set channel [open $report]]]
close $channel
if {[llength $failures]} { error "correlation fails: [join $failures { and }]" }
