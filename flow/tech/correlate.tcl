# =============================================================================
# correlate.tcl
# Estimated against extracted timing on a routed level
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/tech/rc_check.tcl

set out_dir        $env(CORRELATE_DIR)
set rc_table       $env(CORRELATE_RC)
set endpoint_count 2000
set error_limit    5.0
set head_count     200
file mkdir $out_dir
if {[info exists env(CORRELATE_THREADS)]} { set_thread_count $env(CORRELATE_THREADS) }

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set database $flow(out)/route.odb
if {![file exists $database]} { error "$flow(level) has no routed database ($database)" }
flow_read_lefs
flow_read_libs slow
read_db $database
rc_check_routed
rc_check_table $rc_table [rc_level_layers $flow(dir)/$flow(level)/setup.tcl]

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

# The SDC is read once, as behind the tree, because a second reading would
# add port delays beside the first ones. It propagates the clocks itself.
set ::clock_tree_built 1
read_sdc $flow(sdc)
source $rc_table
flow_extract $tech(rcx_rules)
set extracted_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Worst setup path of every constrained endpoint, as {slack start}
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        dict set slacks [get_full_name [get_property $path endpoint]] \
            [list [get_property $path slack] [get_property $path startpoint]]
    }
    return $slacks
}

# Delay of the worst path between two pins, from the launching clock pin or
# input port to the endpoint
proc path_delay {start end} {
    set path [find_timing_paths -path_delay max -from $start -to $end]
    if {$path eq ""} { error "no path from [get_full_name $start] to [get_full_name $end]" }
    set first [get_property [lindex [get_property $path points] 0] arrival]
    return [expr {[get_property $path arrival] - $first}]
}

set slacks(extracted) [endpoint_slacks]
set ranked [lsort -real -index 1 [lmap {name values} $slacks(extracted) { list $name [lindex $values 0] }]]
set endpoints [lmap item [lrange $ranked 0 [expr {$endpoint_count - 1}]] { lindex $item 0 }]
if {[llength $endpoints] < $endpoint_count} {
    error "only [llength $endpoints] constrained endpoints, $endpoint_count wanted"
}

# Each estimate times the path that extraction found worst at the endpoint
proc pair_delays {endpoints slacks} {
    set delays [dict create]
    foreach name $endpoints {
        set end [get_pins -quiet $name]
        if {$end eq ""} { set end [get_ports $name] }
        dict set delays $name [path_delay [lindex [dict get $slacks $name] 1] $end]
    }
    return $delays
}
set delays(extracted) [pair_delays $endpoints $slacks(extracted)]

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
set slacks(place) [endpoint_slacks]
set delays(place) [pair_delays $endpoints $slacks(extracted)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slacks(cts) [endpoint_slacks]
set delays(cts) [pair_delays $endpoints $slacks(extracted)]

estimate_parasitics -global_routing
set slacks(route) [endpoint_slacks]
set delays(route) [pair_delays $endpoints $slacks(extracted)]

# -----------------------------------------------------------------------------
# Errors and slack shifts
# -----------------------------------------------------------------------------

proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]]
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set stats [dict create]
foreach view {place cts route} {
    set errors {}
    set magnitudes {}
    set shifts {}
    set rows {}
    foreach name $endpoints {
        set delay [dict get $delays(extracted) $name]
        set view_delay [dict get $delays($view) $name]
        if {![dict exists $slacks($view) $name]} { error "$name is not timed in the $view view" }
        set error [expr {100.0 * ($view_delay - $delay) / $delay}]
        lappend errors $error
        lappend magnitudes [expr {abs($error)}]
        lappend shifts [expr {[lindex [dict get $slacks($view) $name] 0] - [lindex [dict get $slacks(extracted) $name] 0]}]
        lappend rows [list $name $delay $view_delay $error [expr {abs($error)}]]
    }
    dict set stats $view mean_error     [mean $errors]
    dict set stats $view head_error     [mean [lrange $errors 0 [expr {$head_count - 1}]]]
    dict set stats $view mean_magnitude [mean $magnitudes]
    dict set stats $view shift_mean     [mean $shifts]
    dict set stats $view shift_p95      [percentile $shifts 0.95]
    dict set stats $view shift_max      [tcl::mathfunc::max {*}$shifts]
    dict set stats $view shift_min      [tcl::mathfunc::min {*}$shifts]
    dict set stats $view worst          [lrange [lsort -real -decreasing -index 4 $rows] 0 9]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set estimate_of {place placement cts placement route {global route}}
set clocks_of   {place ideal cts propagated route propagated}
set report $out_dir/correlation.rpt
set channel [open $report w]
puts $channel "level          $flow(level) ($database)"
puts $channel "rc table       [file normalize $rc_table]"
puts $channel "endpoints      $endpoint_count worst by extracted setup slack, of [dict size $slacks(extracted)]"
puts $channel [format "extracted wns  %.1f ps" $extracted_wns]
puts $channel "delay          extraction's worst path of each endpoint, from clock pin or input port"
puts $channel ""
puts $channel [format "%-6s %-13s %-11s %10s %10s %10s %11s %10s %10s %10s" \
    stage estimate clocks "error %" "|error| %" "worst $head_count" "shift ps" "p95 ps" "max ps" "min ps"]
foreach view {place cts route} {
    puts $channel [format "%-6s %-13s %-11s %+10.2f %10.2f %+10.2f %+11.1f %+10.1f %+10.1f %+10.1f" $view \
        [dict get $estimate_of $view] [dict get $clocks_of $view] \
        [dict get $stats $view mean_error] [dict get $stats $view mean_magnitude] [dict get $stats $view head_error] \
        [dict get $stats $view shift_mean] [dict get $stats $view shift_p95] \
        [dict get $stats $view shift_max] [dict get $stats $view shift_min]]
}
puts $channel ""
puts $channel "error is estimated less extracted delay over extracted, averaged over all or the worst $head_count"
puts $channel "shift is estimated slack less extracted slack, so a positive shift is optimism"
foreach view {cts route} {
    puts $channel ""
    puts $channel "largest delay errors, [dict get $estimate_of $view] estimate"
    puts $channel [format "  %-64s %9s %9s %8s" endpoint "extr. ps" "est. ps" "error %"]
    foreach row [dict get $stats $view worst] {
        lassign $row name delay view_delay error
        puts $channel [format "  %-64s %9.1f %9.1f %+8.2f" $name $delay $view_delay $error]
    }
}

# Pass when both pre-route estimates average within the limit
set failures {}
foreach view {cts route} {
    if {abs([dict get $stats $view mean_error]) > $error_limit} { lappend failures [dict get $estimate_of $view] }
}
puts $channel ""
if {[llength $failures]} {
    puts $channel [format "FAIL  mean delay error over %.0f%%: %s estimate" $error_limit [join $failures " and "]]
} else {
    puts $channel [format "PASS  both estimates average within %.0f%% of extraction" $error_limit]
}
close $channel

# Endpoint table for the stage margins
set channel [open $out_dir/endpoints.tsv w]
puts $channel [join {endpoint extracted_slack extracted_delay place_slack place_delay cts_slack cts_delay route_slack route_delay} "\t"]
foreach name $endpoints {
    set line [list $name [lindex [dict get $slacks(extracted) $name] 0] [dict get $delays(extracted) $name]]
    foreach view {place cts route} {
        lappend line [lindex [dict get $slacks($view) $name] 0] [dict get $delays($view) $name]
    }
    puts $channel [join $line "\t"]
}
close $channel

puts [read [set channel [open $report]]]
close $channel
if {[llength $failures]} { error "correlation fails: [join $failures { and }] estimate" }
