# =============================================================================
# fit_sweep.tcl
# Resistance sweep of one level for the fit
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/tech/rc_check.tcl
source $flow(dir)/tech/rc_timing.tcl

set out_dir $env(FIT_DIR)
if {[info exists env(CORRELATE_THREADS)]} { set_thread_count $env(CORRELATE_THREADS) }
rc_open $flow(out)/route.odb

# Each estimate times the fitted half's paths with the fitted capacitance and
# the resistance of the fitted layers, or of the signal class, scaled.
set values [dict create]
set fitted_layers {}
set channel [open $out_dir/capacitance.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name r c fitted
    dict set values $name,r $r
    if {$c ne ""} { dict set values $name,c $c }
    if {$fitted && $name in $rc_layers} { lappend fitted_layers $name }
}
close $channel

set pairs [dict create]
set reference [dict create]
set channel [open $out_dir/$flow(level).ends.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name half start delay
    if {$half ne "fit"} continue
    dict set pairs $name [list 0 [rc_pin $start]]
    dict set reference $name $delay
}
close $channel
if {![dict size $pairs]} { error "no fitted endpoints in $out_dir/$flow(level).ends.tsv" }

proc error_sum {} {
    set sum 0.0
    dict for {name path} [rc_paths [dict keys $::pairs] $::pairs] {
        set delay [dict get $::reference $name]
        set sum [expr {$sum + 100.0 * ([lindex $path 0] - $delay) / $delay}]
    }
    return $sum
}

set factors {}
for {set index -8} {$index <= 10} {incr index} { lappend factors [expr {pow(1.1, $index)}] }

set channel [open $out_dir/$flow(level).sweep.tsv w]
puts $channel [join {estimate factor endpoints error_sum} \t]
foreach factor $factors {
    set trial $values
    foreach layer $fitted_layers { dict set trial $layer,r [expr {$factor * [dict get $values $layer,r]}] }
    rc_table $trial
    estimate_parasitics -global_routing
    set sum [error_sum]
    puts $channel [join [list route $factor [dict size $pairs] $sum] \t]
    puts [format "sweep: global route resistance x %.3f, mean error %+.2f%%" $factor [expr {$sum / [dict size $pairs]}]]
}
foreach factor $factors {
    rc_table [dict replace $values signal,r [expr {$factor * [dict get $values signal,r]}]]
    estimate_parasitics -placement
    set sum [error_sum]
    puts $channel [join [list placement $factor [dict size $pairs] $sum] \t]
    puts [format "sweep: placement resistance x %.3f, mean error %+.2f%%" $factor [expr {$sum / [dict size $pairs]}]]
}
close $channel
