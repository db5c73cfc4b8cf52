# =============================================================================
# rc_timing.tcl
# Timing and wire procedures of the wire fit
# =============================================================================

set rc_layers {M1 M2 M3 M4 M5 M6 M7}
set rc_vias   {V1 V2 V3 V4 V5 V6 V7}

# -----------------------------------------------------------------------------
# Design and references
# -----------------------------------------------------------------------------

# Opens a database at both corners with the SDC read once, as behind the
# tree, so that the port budgets count from the mean clock arrival as the
# route stage counts them.
proc rc_open {database} {
    global flow
    if {![file exists $database]} { error "$flow(level) has no database $database" }
    flow_read_lefs
    flow_read_libs {slow fast}
    read_db $database
    set ::clock_tree_built 1
    read_sdc $flow(sdc)
    set_propagated_clock [all_clocks]
}

# Drivers that the present parasitics leave without any
proc rc_unannotated {} {
    with_output_to_variable report { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $report -> missing]} { error "no annotation summary: $report" }
    return $missing
}

# Reads sign-off's parasitics into a design that has none yet. A SPEF of
# another design, or one that leaves over 0.5% of the nets' drivers bare,
# fails here.
proc rc_read_signoff {spef} {
    if {![file exists $spef]} { error "sign-off parasitics $spef not found" }
    set channel [open $spef]
    set header [read $channel 2000]
    close $channel
    set block [ord::get_db_block]
    if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> design] || $design ne [$block getName]} {
        error "$spef is not of [$block getName]"
    }
    read_spef $spef
    set missing [rc_unannotated]
    set nets [llength [$block getNets]]
    if {$missing > 0.005 * $nets} { error "$spef leaves $missing drivers of $nets nets without parasitics" }
    puts "sign-off parasitics: $missing drivers of $nets nets without parasitics"
}

# Endpoint is in the fit half when the CRC-32 of its name is even, and held
# out when it is odd
proc rc_half {name} {
    expr {[zlib crc32 $name] % 2 ? "held" : "fit"}
}

# Slacks of sign-off's own timing report, as {endpoint {slack_ps start}}
proc rc_signoff_slacks {file min_max} {
    if {![file exists $file]} { error "sign-off timing table $file not found" }
    set slacks [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match "slack\t*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            close $channel
            error "unparsed slack line in $file: $line"
        }
        if {[lindex $fields 1] ne $min_max} continue
        dict set slacks [lindex $fields 5] [list [expr {1000.0 * [lindex $fields 4]}] [lindex $fields 6]]
    }
    close $channel
    if {![dict size $slacks]} { error "no $min_max slack in $file" }
    return $slacks
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

# Worst path of every constrained endpoint at a corner, as {slack start}
proc rc_endpoint_slacks {corner min_max} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 0] <= $slack} continue
        dict set slacks $name [list $slack [get_property $path startpoint]]
    }
    return $slacks
}

proc rc_worst {slacks count} {
    set ranked [lsort -real -index 1 [lmap {name values} $slacks { list $name [lindex $values 0] }]]
    set names [lmap item [lrange $ranked 0 [expr {$count - 1}]] { lindex $item 0 }]
    if {[llength $names] < $count} { error "only [llength $names] constrained endpoints, $count wanted" }
    return $names
}

proc rc_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    return $pin
}

# Worst slow path between two pins, from the launching clock pin or input
# port to the endpoint, as {delay {pin arrival ..}}
proc rc_path {start end} {
    set path [find_timing_paths -path_delay max -corner slow -from $start -to $end]
    if {$path eq ""} { error "no path from [get_full_name $start] to [get_full_name $end]" }
    set path [lindex $path 0]
    set points {}
    foreach point [get_property $path points] {
        lappend points [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return [list [expr {[get_property $path arrival] - [lindex $points 1]}] $points]
}

# Path of each named endpoint from the start that the reference found
proc rc_paths {endpoints slacks} {
    set paths [dict create]
    foreach name $endpoints {
        dict set paths $name [rc_path [lindex [dict get $slacks $name] 1] [rc_pin $name]]
    }
    return $paths
}

# -----------------------------------------------------------------------------
# Wires
# -----------------------------------------------------------------------------

# Length of the detailed route of a net on each layer, in um
proc rc_route_lengths {net} {
    set lengths [dict create]
    foreach layer $::rc_layers { dict set lengths $layer 0.0 }
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $lengths }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $lengths $layer]} continue
        # Segments reach half a width past each end point
        set dx [$shape getDX]
        set dy [$shape getDY]
        dict set lengths $layer [expr {[dict get $lengths $layer] + double(max($dx, $dy) - min($dx, $dy)) / $dbu}]
    }
    return $lengths
}

# Loads of a net that the path meets, its driver and its class
proc rc_net_facts {net} {
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set lengths [rc_route_lengths $db_net]
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    set layer [lindex [lsort -real -decreasing -stride 2 -index 1 $lengths] 0]
    set class [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK" ? "clock" : "data"}]
    return [list net [get_full_name $net] class $class fanout $loads length $total layer $layer]
}

# Resistance of a layer at minimum width in the extraction rules, in kohm/um
proc rc_rules_resistance {rules layer} {
    set channel [open $rules]
    set index [string range $layer 1 end]
    set value ""
    while {[gets $channel line] >= 0} {
        if {[regexp "^Metal $index RESOVER 0\$" $line]} {
            gets $channel
            gets $channel line
            set value [lindex $line 3]
            break
        }
    }
    close $channel
    if {$value eq ""} { error "no resistance for $layer in $rules" }
    return $value
}

# Sets every layer, via and wire class of a table held as a dictionary
proc rc_table {values} {
    foreach layer $::rc_layers {
        set_layer_rc -layer $layer -resistance [dict get $values $layer,r] -capacitance [dict get $values $layer,c]
    }
    foreach via $::rc_vias { set_layer_rc -via $via -resistance [dict get $values $via,r] }
    set_wire_rc -signal -resistance [dict get $values signal,r] -capacitance [dict get $values signal,c]
    set_wire_rc -clock -resistance [dict get $values clock,r] -capacitance [dict get $values clock,c]
}
