# =============================================================================
# rc_check.tcl
# Checks on wire tables and routed designs
# =============================================================================

# Routing and via layers that a level's estimates price, from M1 up to the top
# signal or clock layer of its settings
proc rc_level_layers {setup} {
    uplevel #0 [list source $setup]
    set top 1
    foreach range [list $::level(signal_layers) $::level(clock_layers)] {
        regexp {M(\d+)$} $range -> highest
        set top [expr {max($top, $highest)}]
    }
    set layers {}
    for {set index 1} {$index <= $top} {incr index} { lappend layers M$index }
    for {set index 1} {$index < $top} {incr index} { lappend layers V$index }
    return $layers
}

# Sources a table and fails unless every layer has a resistance and every
# routing layer a capacitance as well. The values are kept in rc_values.
proc rc_check_table {table layers} {
    if {![file exists $table]} { error "rc table $table not found" }
    set ::rc_seen [dict create]
    set ::rc_values [dict create]
    rename ::set_layer_rc ::rc_set_layer_rc
    proc ::set_layer_rc {args} {
        set layer ""
        foreach option {-layer -via} {
            set index [lsearch -exact $args $option]
            if {$index >= 0} { set layer [lindex $args $index+1] }
        }
        foreach option {-resistance -capacitance} {
            set index [lsearch -exact $args $option]
            if {$layer eq "" || $index < 0} continue
            dict lappend ::rc_seen $layer $option
            dict set ::rc_values $layer,[string index $option 1] [lindex $args $index+1]
        }
        ::rc_set_layer_rc {*}$args
    }
    set status [catch {uplevel #0 [list source $table]} message]
    rename ::set_layer_rc {}
    rename ::rc_set_layer_rc ::set_layer_rc
    if {$status} { error "rc table $table: $message" }

    set missing {}
    foreach layer $layers {
        set wanted [expr {[string match V* $layer] ? {-resistance} : {-resistance -capacitance}}]
        foreach option $wanted {
            if {![dict exists $::rc_seen $layer] || $option ni [dict get $::rc_seen $layer]} {
                lappend missing "$layer $option"
            }
        }
    }
    if {[llength $missing]} { error "rc table $table leaves out [join $missing {, }]" }
    puts "rc table $table sets all of [join $layers { }]"
}

# Fails on a design whose signal nets are not all routed in detail
proc rc_check_routed {} {
    set signal 0
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr signal
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    if {$unrouted} { error "$unrouted of $signal signal nets have no detailed route" }
    puts "routes: all $signal signal nets are routed"
}
