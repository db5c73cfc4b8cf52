# =============================================================================
# view_timing.tcl
# The top timed through its blocks' timing views
# =============================================================================

# The same figures as flat_timing.tcl, with each block a Liberty cell as the
# top's own layout runs see it. Slack is reported, not judged.
source $env(FLOW_DIR)/timing_lib.tcl

set top      $env(FLAT_TOP)
set netlist  $env(FLAT_NETLISTS)
set top_spef $env(FLAT_TOP_SPEF)
set views    $env(FLAT_VIEWS)
set sdc      $env(FLAT_SDC)
set checks   $env(FLAT_CHECKS)

# Block views count as registers, and their clock pins are no tree sinks
lappend run(boxes) $env(FLAT_BLOCK)

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

if {$top_spef eq "" && !$run(trial)} {
    result inputs 0 "no SPEF of $top, which only a trial may leave out"
    finish
}
set spefs [expr {$top_spef eq "" ? {} : [list top $top_spef]}]
check_inputs [concat [cell_libs $run(corner)] $views $netlist [dict values $spefs] $sdc]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set start [clock seconds]
foreach file [concat [cell_libs $run(corner)] $views] { read_liberty $file }
link_netlists $top $netlist

set read_errors [read_parasitics $spefs]
check_annotation $read_errors [expr {$top_spef ne ""}]
if {$failures} finish

read_constraints $sdc

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

if {"setup" in $checks} { slack_figures max 0 }
if {"hold" in $checks} {
    slack_figures min 0
    inside_hold_figures
}
latency_figures
puts "timed in [expr {[clock seconds] - $start}] s"

finish
