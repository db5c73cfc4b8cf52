# =============================================================================
# slew_compare.tcl
# Flow extraction's slews against sign-off parasitics
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/$flow(level)/setup.tcl

set spef      $env(SLEW_SPEF)
set floor     $env(SLEW_FLOOR)
set table     $env(SLEW_TABLE)
set count     $env(SLEW_COUNT)
if {![file readable $spef]} { error "no sign-off parasitics at $spef" }

flow_open $env(CHECK_STAGE) slow 1
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Input pins and their slews
# -----------------------------------------------------------------------------

proc input_slews {pins} {
    set slews {}
    foreach pin $pins {
        lappend slews [get_property $pin slew_max]
    }
    return $slews
}

set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} { lappend pins $pin }
    }
}

# -----------------------------------------------------------------------------
# Flow extraction
# -----------------------------------------------------------------------------

flow_extract $tech(rcx_rules)
set flow_slews [input_slews $pins]

# -----------------------------------------------------------------------------
# Sign-off parasitics
# -----------------------------------------------------------------------------

read_spef $spef
set signoff_slews [input_slews $pins]

# -----------------------------------------------------------------------------
# Ratios
# -----------------------------------------------------------------------------

# The pins compared are those that sign-off reads at SLEW_FLOOR ps or more,
# and never fewer than the SLEW_COUNT slowest by sign-off, so that a layout
# whose repairs leave no pin at the floor is still compared where its slews
# are highest. A pin that either reading gives no slew is left out.
set rows {}
foreach pin $pins flow_slew $flow_slews signoff_slew $signoff_slews {
    if {$flow_slew <= 0 || $signoff_slew <= 0} continue
    lappend rows [list [get_full_name $pin] $flow_slew $signoff_slew [expr {$signoff_slew / $flow_slew}]]
}
set rows [lsort -real -decreasing -index 2 $rows]
set over 0
foreach row $rows {
    if {[lindex $row 2] < $floor} break
    incr over
}
set rows [lrange $rows 0 [expr {max($over, $count) - 1}]]
if {[llength $rows] < 20} { error "only [llength $rows] pins with a slew by both readings" }
set lowest [lindex $rows end 2]

set out [open $table w]
puts $out [format "%-60s %10s %10s %8s" pin flow_ps signoff_ps ratio]
foreach row $rows {
    puts $out [format "%-60s %10.1f %10.1f %8.3f" {*}$row]
}
close $out

set ratios [lsort -real [lmap row $rows { lindex $row 3 }]]
proc quantile {sorted share} { lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}] }
puts [format "slews: %d pins compared, down to %.1f ps by sign-off parasitics; %d at or over %.0f ps" \
      [llength $rows] $lowest $over $floor]
puts [format "slews: sign-off over flow: median %.3f, 90%% %.3f, 99%% %.3f, max %.3f" \
      [quantile $ratios 0.5] [quantile $ratios 0.9] [quantile $ratios 0.99] [lindex $ratios end]]
set worst [lindex $rows 0]
puts [format "slews: worst %s, %.1f ps by the flow, %.1f ps by sign-off" {*}[lrange $worst 0 2]]
