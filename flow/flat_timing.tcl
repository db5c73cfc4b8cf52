# =============================================================================
# flat_timing.tcl
# Whole-chip timing across the hierarchy at one corner
# =============================================================================

# Each session loads one corner, because with several loaded a fast corner
# can take the slow corner's delays. The blocks are linked from their routed
# netlists and never from their timing views.
source $env(FLOW_DIR)/timing_lib.tcl

set top         $env(FLAT_TOP)
set netlists    $env(FLAT_NETLISTS)
set top_spef    $env(FLAT_TOP_SPEF)
set block       $env(FLAT_BLOCK)
set block_spefs $env(FLAT_BLOCK_SPEFS)
set sdc         $env(FLAT_SDC)
set checks      $env(FLAT_CHECKS)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set spefs {}
if {$top_spef ne ""} {
    lappend spefs top $top_spef
} elseif {!$run(trial)} {
    result inputs 0 "no SPEF of $top, which only a trial may leave out"
    finish
}
foreach pair $block_spefs {
    lassign [split $pair =] instance file
    lappend run(blocks) $instance
    lappend spefs $instance $file
}

check_inputs [concat [cell_libs $run(corner)] $netlists [dict values $spefs] $sdc]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set start [clock seconds]
foreach file [cell_libs $run(corner)] { read_liberty $file }
link_netlists $top $netlists $block

set read_errors [read_parasitics $spefs]
check_annotation $read_errors [expr {$top_spef ne ""}]

# Slack over missing parasitics would only mislead, so the session ends here
if {$failures} finish

read_constraints $sdc

# The top's constraints derate only its own register files. The group's
# SRAMs are timed here too, so the group's derates of its macros apply
# as well, taken from the group's constraints of the same mode.
if {$block ne ""} {
    set channel [open $env(FLAT_BLOCK_SDC)]
    set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^set_timing_derate .*get_lib_cells}]
    close $channel
    foreach line $derates { eval $line }
    result block_derates [expr {[llength $derates] > 0}] \
        "[llength $derates] macro derates of [file tail $env(FLAT_BLOCK_SDC)]"
}
puts "read in [expr {[clock seconds] - $start}] s"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

if {"setup" in $checks} { slack_figures max }
if {"hold" in $checks} {
    slack_figures min
    inside_hold_figures
}

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------

latency_figures
puts "timed in [expr {[clock seconds] - $start}] s"

finish
