# =============================================================================
# margins.tcl
# Slack shifts of each stage against sign-off
# =============================================================================

# Usage: tclsh flow/tech/margins.tcl DIR SIGNOFF_SETUP SIGNOFF_HOLD SYNTH_WNS SETUP_TCL

lassign $argv out_dir setup_table hold_table synth_wns setup_tcl
if {![string is double -strict $synth_wns] || $setup_tcl eq ""} {
    error "usage: margins.tcl DIR SIGNOFF_SETUP SIGNOFF_HOLD SYNTH_WNS SETUP_TCL"
}
set endpoint_count 2000
source [file join [file dirname [info script]] rc_timing.tcl]

proc read_column {file key column} {
    if {![file exists $file]} { error "$file not found" }
    set channel [open $file]
    set header [split [gets $channel] \t]
    set index [lsearch -exact $header $column]
    if {$index < 0} { close $channel; error "$file has no column $column" }
    set values [dict create]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set value [lindex $fields $index]
        if {$value eq ""} continue
        if {![string is double -strict $value]} { close $channel; error "unparsed line in $file: $line" }
        dict set values [lindex $fields 0] $value
    }
    close $channel
    return $values
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]]
}

# Margin in ps: the larger of the shift at the worst slack and the 95th
# percentile of the shifts by endpoint, rounded up to 5 ps and not below 0
proc margin {shift p95} {
    set value [expr {max($shift, $p95, 0.0)}]
    expr {int(ceil($value / 5.0 - 1e-9)) * 5}
}

# Register paths start and end at pins, port paths at a port
proc kind {endpoint start} {
    expr {[string first / $endpoint] < 0 || [string first / $start] < 0 ? "port" : "register"}
}

# Shifts of a table of slacks against sign-off's over sign-off's worst
# endpoints of one kind, as {wns shift matched mean p95 max margin}
proc shifts {slacks reference kind} {
    set chosen [dict filter $reference script {name values} {
        expr {$kind eq "all" || [kind $name [lindex $values 1]] eq $kind}
    }]
    set ranked [lsort -real -index 1 [lmap {name values} $chosen { list $name [lindex $values 0] }]]
    set ranked [lrange $ranked 0 [expr {$::endpoint_count - 1}]]
    set values {}
    set own {}
    foreach item $ranked {
        lassign $item name slack
        if {[dict exists $slacks $name]} { lappend values [expr {[dict get $slacks $name] - $slack}] }
    }
    dict for {name values_of} $chosen {
        if {[dict exists $slacks $name]} { lappend own [dict get $slacks $name] }
    }
    if {[llength $values] < 0.9 * [llength $ranked]} {
        error "only [llength $values] of sign-off's [llength $ranked] worst $kind endpoints are timed here"
    }
    set wns [tcl::mathfunc::min {*}$own]
    set shift [expr {$wns - [lindex $ranked 0 1]}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set p95 [percentile $values 0.95]
    list $wns $shift [llength $values] $mean $p95 [tcl::mathfunc::max {*}$values] [margin $shift $p95]
}

# The stage margins in force, read from the level's setup.tcl
proc margins_in_force {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set found [dict create]
    foreach {line name value} [regexp -all -inline -line {^set level\((\w+_margin)\)\s+(\S+)\s*$} $text] {
        if {![string is double -strict $value]} { error "unparsed margin in $file: $line" }
        dict set found $name $value
    }
    foreach name {place_setup_margin cts_setup_margin cts_hold_margin global_route_setup_margin
                  global_route_hold_margin route_setup_margin route_hold_margin} {
        if {![dict exists $found $name]} { error "$file sets no $name" }
    }
    return $found
}

# Each stage's worst slack less its margin in force, against sign-off's
# worst slack: the error is the prediction less sign-off; the prediction
# holds (within) when sign-off's slack lies within the margin of it, and is
# safe when sign-off's slack is not below it
proc prediction {channel title rows signoff_wns margins check} {
    puts $channel $title
    puts $channel [format "  %-14s %9s %9s %10s %9s %9s  %-6s %s" stage "wns ps" margin predicted sign-off error within safe]
    foreach {name slacks} $rows {
        set wns [tcl::mathfunc::min {*}[dict values $slacks]]
        set margin [dict get $margins ${name}_${check}_margin]
        set predicted [expr {$wns - $margin}]
        set error [expr {$predicted - $signoff_wns}]
        set within [expr {abs($error) <= $margin ? "yes" : "no"}]
        set safe [expr {$error <= 0 ? "yes" : "no"}]
        puts $channel [format "  %-14s %+9.1f %9.1f %+10.1f %+9.1f %+9.1f  %-6s %s" $name $wns $margin $predicted $signoff_wns $error $within $safe]
    }
    puts $channel ""
}

proc section {channel title rows reference {kinds {all register port}}} {
    puts $channel $title
    puts $channel [format "  %-14s %-9s %9s %9s %8s %9s %9s %9s %7s" stage paths "wns ps" shift matched mean p95 max margin]
    foreach {name slacks} $rows {
        foreach kind $kinds {
            puts $channel [format "  %-14s %-9s %+9.1f %+9.1f %8d %+9.1f %+9.1f %+9.1f %7d" $name $kind {*}[shifts $slacks $reference $kind]]
        }
    }
    puts $channel ""
}

set signoff_setup [rc_signoff_slacks $setup_table max]
set signoff_hold  [rc_signoff_slacks $hold_table min]
set signoff_wns   [tcl::mathfunc::min {*}[lmap values [dict values $signoff_setup] { lindex $values 0 }]]
set signoff_hold_wns [tcl::mathfunc::min {*}[lmap values [dict values $signoff_hold] { lindex $values 0 }]]

set in_force [margins_in_force $setup_tcl]
set channel [open $out_dir/margins.rpt w]
puts $channel [format "sign-off       setup wns %.1f ps at SS (%s), hold wns %.1f ps at FF (%s)" \
    $signoff_wns $setup_table $signoff_hold_wns $hold_table]
set synth_shift [expr {$synth_wns - $signoff_wns}]
puts $channel [format "synthesis      setup wns %.1f ps, shift %+.1f ps, margin %d ps" $synth_wns $synth_shift [margin $synth_shift -1e9]]
puts $channel ""

set rows {}
foreach stage {place cts global_route route} {
    lappend rows $stage [read_column $out_dir/stage_$stage.tsv endpoint setup_slack]
}
section $channel "setup, each stage's own database timed with the table given, against sign-off's slack at SS" $rows $signoff_setup
prediction $channel "setup prediction, each stage's worst slack less its margin in force ($setup_tcl)" $rows $signoff_wns $in_force setup

set rows {}
foreach stage {cts global_route route} {
    lappend rows $stage [read_column $out_dir/stage_$stage.tsv endpoint hold_slack]
}
section $channel "hold, each stage's own database at FF, against sign-off's hold slack at FF" $rows $signoff_hold
prediction $channel "hold prediction, each stage's worst slack less its margin in force ($setup_tcl)" $rows $signoff_hold_wns $in_force hold

# Only the session's worst endpoints are listed, so their wns is the least
# of theirs, and sign-off's worst may be missing
set rows {}
foreach view {place cts route flow signoff} {
    lappend rows $view [read_column $out_dir/endpoints.tsv endpoint ${view}_slack]
}
section $channel "setup, views of the routed database against sign-off's slack at SS" $rows $signoff_setup all

puts $channel "shift is the stage's or view's slack less sign-off's, at the worst slack and by endpoint over"
puts $channel "sign-off's $endpoint_count worst of each kind of path; the margin is the larger of the shift and"
puts $channel "its 95th percentile, rounded up to 5 ps. Port paths start or end at a port of the level."
close $channel
puts [read [set channel [open $out_dir/margins.rpt]]]
close $channel
