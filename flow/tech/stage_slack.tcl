# =============================================================================
# stage_slack.tcl
# Endpoint slacks of one stage's database by its own estimate
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/tech/rc_check.tcl
source $flow(dir)/tech/rc_timing.tcl

set stage    $env(STAGE_NAME)
set rc_table $env(CORRELATE_RC)
set out_dir  $env(CORRELATE_DIR)
if {$stage ni {place cts global_route route}} { error "no estimate for stage $stage" }
if {[info exists env(CORRELATE_THREADS)]} { set_thread_count $env(CORRELATE_THREADS) }
file mkdir $out_dir

# Each database is timed as its own stage timed it at the end, but with the
# table given: placement with ideal clocks before the tree, the others behind
# it. Placement reads the fast corner as well, which changes nothing at the
# slow one and names it.
set database $flow(out)/$stage.odb
if {$stage eq "place"} {
    if {![file exists $database]} { error "$flow(level) has no database $database" }
    flow_read_lefs
    flow_read_libs {slow fast}
    read_db $database
    read_sdc $flow(sdc)
} else {
    rc_open $database
}
rc_check_table $rc_table [rc_level_layers $flow(dir)/$flow(level)/setup.tcl]

switch $stage {
    place        { estimate_parasitics -placement }
    cts          { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    route        { flow_extract $tech(rcx_rules) }
}

set setup [rc_endpoint_slacks slow max]
set hold [expr {$stage eq "place" ? [dict create] : [rc_endpoint_slacks fast min]}]

set channel [open $out_dir/stage_$stage.tsv w]
puts $channel [join {endpoint setup_slack hold_slack} \t]
foreach name [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    set line [list $name]
    foreach table [list $setup $hold] {
        lappend line [expr {[dict exists $table $name] ? [format %.2f [lindex [dict get $table $name] 0]] : ""}]
    }
    puts $channel [join $line \t]
}
close $channel
puts [format "stage %s: setup wns %.1f ps, %d endpoints" $stage \
    [lindex [dict get $setup [lindex [rc_worst $setup 1] 0]] 0] [dict size $setup]]
