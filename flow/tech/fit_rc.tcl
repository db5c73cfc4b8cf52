# =============================================================================
# fit_rc.tcl
# Wire samples of one level for the fit
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/tech/rc_check.tcl
source $flow(dir)/tech/rc_timing.tcl

set out_dir        $env(FIT_DIR)
set endpoint_count 2000
if {[info exists env(CORRELATE_THREADS)]} { set_thread_count $env(CORRELATE_THREADS) }
file mkdir $out_dir

set database $flow(out)/route.odb
rc_open $database
rc_check_routed

proc loads {nets} { dict map {name net} $nets { get_property $net capacitance } }
proc difference {after before} { dict map {name value} $after { expr {$value - [dict get $before $name]} } }

# -----------------------------------------------------------------------------
# Endpoints and their paths under both extractions
# -----------------------------------------------------------------------------

rc_check_table $env(FIT_BASE) [concat $rc_layers $rc_vias]
set platform $rc_values

rc_read_signoff $env(FIT_SPEF)
set slacks(signoff) [rc_endpoint_slacks slow max]
set endpoints [rc_worst $slacks(signoff) $endpoint_count]
set paths(signoff) [rc_paths $endpoints $slacks(signoff)]

# Nets of the held-out paths are kept out of the capacitance fit, even
# where a fitted path shares them
set nets [dict create]
set use [dict create]
foreach name $endpoints {
    set half [rc_half $name]
    foreach {pin arrival} [lindex [dict get $paths(signoff) $name] 1] {
        set net [get_nets -quiet -of_objects [rc_pin $pin]]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        dict set nets $net_name $net
        if {$half eq "held" || ![dict exists $use $net_name]} { dict set use $net_name $half }
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set found [get_nets -quiet [$net getName]]
    if {$found eq ""} continue
    dict set nets [$net getName] $found
    dict set use [$net getName] clock
}
set load(signoff) [loads $nets]

flow_extract $tech(rcx_rules)
set load(flow) [loads $nets]
set paths(flow) [rc_paths $endpoints $slacks(signoff)]
set slacks(flow) [rc_endpoint_slacks slow max]

# -----------------------------------------------------------------------------
# Lengths by layer
# -----------------------------------------------------------------------------

# Each estimate runs once with every wire capacitance near 0 and once
# with one layer or wire class at 1 fF/um. The load that this adds to a
# net is its estimated length there in um. Zero stops the placement
# estimate.
set tiny 1e-6
set base [dict create]
foreach layer $rc_layers {
    dict set base $layer,r [rc_rules_resistance $tech(rcx_rules) $layer]
    dict set base $layer,c $tiny
}
foreach via $rc_vias { dict set base $via,r [dict get $platform $via,r] }
foreach class {signal clock} {
    dict set base $class,r [dict get $base M3,r]
    dict set base $class,c $tiny
}

rc_table $base
estimate_parasitics -global_routing
set pins [loads $nets]
foreach layer $rc_layers {
    rc_table [dict replace $base $layer,c 1.0]
    estimate_parasitics -global_routing
    set length($layer) [difference [loads $nets] $pins]
}

rc_table $base
estimate_parasitics -placement
set placed_pins [loads $nets]
foreach class {signal clock} {
    rc_table [dict replace $base $class,c 1.0]
    estimate_parasitics -placement
    set length($class) [difference [loads $nets] $placed_pins]
}

# -----------------------------------------------------------------------------
# Samples
# -----------------------------------------------------------------------------

set channel [open $out_dir/$flow(level).layers.tsv w]
puts $channel [join {layer rules_r platform_r platform_c} \t]
foreach layer [concat $rc_layers $rc_vias] {
    set platform_c [expr {[dict exists $platform $layer,c] ? [dict get $platform $layer,c] : ""}]
    set rules_r [expr {[dict exists $base $layer,r] ? [dict get $base $layer,r] : ""}]
    puts $channel [join [list $layer $rules_r [dict get $platform $layer,r] $platform_c] \t]
}
set text [read [set base_channel [open $env(FIT_BASE)]]]
close $base_channel
foreach class {signal clock} {
    if {![regexp "set_wire_rc -$class -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
        error "$env(FIT_BASE) sets no $class wire"
    }
    puts $channel [join [list $class "" $r $c] \t]
}
close $channel

set channel [open $out_dir/$flow(level).nets.tsv w]
puts $channel [join [concat net use pins placed_pins signoff flow \
    [lmap layer $rc_layers { list route_$layer }] placed_signal placed_clock \
    [lmap layer $rc_layers { list wire_$layer }]] \t]
dict for {name net} $nets {
    set line [list $name [dict get $use $name] [dict get $pins $name] [dict get $placed_pins $name] \
        [dict get $load(signoff) $name] [dict get $load(flow) $name]]
    foreach layer $rc_layers { lappend line [format %.3f [dict get $length($layer) $name]] }
    lappend line [format %.3f [dict get $length(signal) $name]] [format %.3f [dict get $length(clock) $name]]
    set db_net [[ord::get_db_block] findNet $name]
    lappend line {*}[lmap value [dict values [rc_route_lengths $db_net]] { format %.3f $value }]
    puts $channel [join $line \t]
}
close $channel

set channel [open $out_dir/$flow(level).ends.tsv w]
puts $channel [join {endpoint half start signoff_delay flow_delay signoff_slack flow_slack} \t]
foreach name $endpoints {
    puts $channel [join [list $name [rc_half $name] [get_full_name [lindex [dict get $slacks(signoff) $name] 1]] \
        [lindex [dict get $paths(signoff) $name] 0] [lindex [dict get $paths(flow) $name] 0] \
        [lindex [dict get $slacks(signoff) $name] 0] [lindex [dict get $slacks(flow) $name] 0]] \t]
}
close $channel

set counts [dict create]
dict for {name kind} $use { dict incr counts $kind }
puts "sample: $flow(level), $endpoint_count endpoints, nets by use: $counts"

