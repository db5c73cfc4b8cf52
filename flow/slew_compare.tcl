# =============================================================================
# slew_compare.tcl
# Flow extraction's slews against sign-off parasitics
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/$flow(level)/setup.tcl

set spef      $env(SLEW_SPEF)
set floor     $env(SLEW_FLOOR)
set table     $env(SLEW_TABLE)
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

set rows {}
foreach pin $pins flow_slew $flow_slews signoff_slew $signoff_slews {
    if {$signoff_slew < $floor || $flow_slew <= 0} continue
    lappend rows [list [get_full_name $pin] $flow_slew $signoff_slew [expr {$signoff_slew / $flow_slew}]]
}
if {[llength $rows] < 20} { error "only [llength $rows] pins at or over $floor ps by sign-off parasitics" }

set rows [lsort -real -decreasing -index 2 $rows]
set out [open $table w]
puts $out [format "%-60s %10s %10s %8s" pin flow_ps signoff_ps ratio]
foreach row $rows {
    puts $out [format "%-60s %10.1f %10.1f %8.3f" {*}$row]
}
close $out

set ratios [lsort -real [lmap row $rows { lindex $row 3 }]]
set count [llength $ratios]
proc quantile {sorted share} { lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}] }
puts [format "slews: %d pins at or over %.0f ps by sign-off parasitics; sign-off over flow: median %.3f, 90%% %.3f, 99%% %.3f, max %.3f" \
      $count $floor [quantile $ratios 0.5] [quantile $ratios 0.9] [quantile $ratios 0.99] [lindex $ratios end]]
set worst [lindex $rows 0]
puts [format "slews: worst %s, %.1f ps by the flow, %.1f ps by sign-off" {*}[lrange $worst 0 2]]
