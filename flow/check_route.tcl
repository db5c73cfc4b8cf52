# =============================================================================
# check_route.tcl
# End-of-flow checks on a routed level
# =============================================================================

# Reads LEVEL_DIR/route.odb and prints one line per check. Negative slack
# passes only where signoff/pending lists LEVEL:slack. Exits 1 on a failure.

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/$flow(level)/setup.tcl

set stage route
if {[info exists env(CHECK_STAGE)]} { set stage $env(CHECK_STAGE) }

# The SDC is read here, so that a name that matches nothing shows in the log,
# which the make rule scans
flow_open $stage {slow fast} 1
flow_extract $tech(rcx_rules)

set block [ord::get_db_block]
set failures 0

proc result {name ok value} {
    global failures
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value]
    if {!$ok} { incr failures }
}

# -----------------------------------------------------------------------------
# Pending rows of this level
# -----------------------------------------------------------------------------

set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} { lappend pending $key }
    }
    close $channel
}

proc listed {key} {
    foreach row $::pending {
        if {[string match $row $key]} { return 1 }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# A hardened block without its timing view leaves every path through it
# untimed, so that its neighbours' registers show as unconstrained.
set no_view {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || $master in $no_view} continue
    if {![llength [get_lib_cells -quiet */$master]]} { lappend no_view $master }
}
result views [expr {[llength $no_view] == 0}] "[llength $no_view] macro masters without a timing view[expr {[llength $no_view] ? " ($no_view)" : ""}]"

# An input port that drives nothing is listed among the endpoints, though no
# path ends there. It is counted apart and does not fail the check.
set report $flow(reports)/check.setup.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set endpoints {}
set unused {}
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
        && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
        lappend unused $name
    } else {
        lappend endpoints $name
    }
}
close $channel
result unconstrained [expr {[llength $endpoints] == 0}] "[llength $endpoints] endpoints in [file tail $report]"
result unused_inputs 1 "[llength $unused] input bits drive nothing"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend illegal [$inst getName]
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        if {$first >= $second} continue
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
            && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[$first getName]/[$second getName]"
        }
    }
}
result macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] outside the die or overlapping"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_supplies }
    }
}
result supplies [expr {$open_supplies == 0}] "$open_supplies supply pins on no net"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
result unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires"

set markers 0
set drc_file $flow(reports)/route.drc.rpt
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $channel
    result router_drc [expr {$markers == 0}] "$markers markers in [file tail $drc_file]"
} else {
    result router_drc 0 "no report [file tail $drc_file]"
}

# -----------------------------------------------------------------------------
# Slack after extraction
# -----------------------------------------------------------------------------

foreach {kind corner} {max slow min fast} {
    set slack [worst_slack -corner $corner -$kind]
    set ok [expr {$slack >= 0.0 || [listed $flow(level):slack] || [listed $flow(level):slack:*]}]
    result "slack_${kind}_$corner" $ok [format "%.1f ps" $slack]
}

puts "checks failed: $failures"
exit [expr {$failures ? 1 : 0}]
