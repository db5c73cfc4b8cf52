# =============================================================================
# fit_rc.tcl
# Fits the wire table to extraction on a level
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/tech/rc_check.tcl

set base_table     $env(FIT_BASE)
set out_table      $env(FIT_TABLE)
set endpoint_count 2000
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set via_layers     {V1 V2 V3 V4 V5 V6 V7}
if {[info exists env(CORRELATE_THREADS)]} { set_thread_count $env(CORRELATE_THREADS) }

set database $flow(out)/route.odb
if {![file exists $database]} { error "$flow(level) has no routed database ($database)" }
flow_read_lefs
flow_read_libs slow
read_db $database
rc_check_routed
rc_check_table $base_table [concat $routing_layers $via_layers]

# -----------------------------------------------------------------------------
# Extracted timing and loads
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $flow(sdc)
flow_extract $tech(rcx_rules)

set paths [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $endpoint_count} { error "only [llength $paths] endpoints, $endpoint_count wanted" }

# Worst path of each endpoint, and the nets along it
set pairs {}
set data_nets [dict create]
foreach path $paths {
    set points [get_property $path points]
    lappend pairs [list [get_property $path startpoint] [get_property $path endpoint]]
    foreach point $points {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set data_nets [get_full_name $net] $net }
    }
}

set clock_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set found [get_nets -quiet [$net getName]]
    if {$found ne ""} { dict set clock_nets [$net getName] $found }
}
foreach name [dict keys $clock_nets] { dict unset data_nets $name }
puts "fit: [dict size $data_nets] data nets on $endpoint_count paths, [dict size $clock_nets] clock nets"

proc loads {nets} { dict map {name net} $nets { get_property $net capacitance } }

proc pair_delays {pairs} {
    lmap pair $pairs {
        lassign $pair start end
        set path [find_timing_paths -path_delay max -from $start -to $end]
        expr {[get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]}
    }
}

set extracted_data  [loads $data_nets]
set extracted_clock [loads $clock_nets]
set extracted_delay [pair_delays $pairs]

# -----------------------------------------------------------------------------
# Wire lengths by layer
# -----------------------------------------------------------------------------

# Each estimate is run once with every wire capacitance near 0 and once with
# one layer or wire class at 1 fF/um. The load that this adds to a net is
# its estimated length there in um. Zero would stop the placement estimate.
set tiny 1e-6
proc table {values} {
    foreach layer $::routing_layers {
        set_layer_rc -layer $layer -resistance [dict get $values $layer,r] -capacitance [dict get $values $layer,c]
    }
    foreach via $::via_layers { set_layer_rc -via $via -resistance [dict get $values $via,r] }
    set_wire_rc -signal -resistance [dict get $values signal,r] -capacitance [dict get $values signal,c]
    set_wire_rc -clock -resistance [dict get $values clock,r] -capacitance [dict get $values clock,c]
}

proc difference {after before} { dict map {name value} $after { expr {$value - [dict get $before $name]} } }

# Resistance starts from the extraction rules at minimum width
proc rules_resistance {rules layer} {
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

set base [dict create]
foreach layer $routing_layers {
    dict set base $layer,r [rules_resistance $tech(rcx_rules) $layer]
    dict set base $layer,c $tiny
}
foreach via $via_layers { dict set base $via,r [dict get $rc_values $via,r] }
foreach class {signal clock} {
    dict set base $class,r [dict get $base M3,r]
    dict set base $class,c $tiny
}

# Global route lengths by layer
table $base
estimate_parasitics -global_routing
set pins_data  [loads $data_nets]
set pins_clock [loads $clock_nets]
foreach layer $routing_layers {
    table [dict replace $base $layer,c 1.0]
    estimate_parasitics -global_routing
    set length(data,$layer)  [difference [loads $data_nets] $pins_data]
    set length(clock,$layer) [difference [loads $clock_nets] $pins_clock]
}

# Placement lengths, one class for all layers
table $base
estimate_parasitics -placement
set placed_pins [loads $data_nets]
table [dict replace $base signal,c 1.0]
estimate_parasitics -placement
set length(placed) [difference [loads $data_nets] $placed_pins]

# -----------------------------------------------------------------------------
# Capacitance by least squares
# -----------------------------------------------------------------------------

proc solve {matrix vector} {
    set size [llength $vector]
    for {set row 0} {$row < $size} {incr row} { lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]] }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
        }
        set swap [lindex $matrix $column]
        lset matrix $column [lindex $matrix $pivot]
        lset matrix $pivot $swap
        set lead [lindex $matrix $column $column]
        if {abs($lead) < 1e-12} { error "singular fit at column $column" }
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} continue
            set factor [expr {[lindex $matrix $row $column] / $lead}]
            for {set index $column} {$index <= $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
            }
        }
    }
    set result {}
    for {set row 0} {$row < $size} {incr row} {
        lappend result [expr {[lindex $matrix $row $size] / [lindex $matrix $row $row]}]
    }
    return $result
}

# Non-negative least squares over the named columns: a column whose
# coefficient comes out negative is dropped and the rest fitted again.
proc fit {targets columns} {
    set names [dict keys $columns]
    while {[llength $names]} {
        set matrix {}
        set vector {}
        foreach first $names {
            set row {}
            foreach second $names {
                set sum 0.0
                dict for {net x} [dict get $columns $first] { set sum [expr {$sum + $x * [dict get $columns $second $net]}] }
                lappend row $sum
            }
            lappend matrix $row
            set sum 0.0
            dict for {net x} [dict get $columns $first] { set sum [expr {$sum + $x * [dict get $targets $net]}] }
            lappend vector $sum
        }
        set result [dict create {*}[join [lmap name $names value [solve $matrix $vector] { list $name $value }]]]
        set worst [lindex [lsort -real -index 1 [lmap {name value} $result { list $name $value }]] 0]
        if {[lindex $worst 1] >= 0} { return $result }
        set names [lsearch -all -inline -not -exact $names [lindex $worst 0]]
    }
    return {}
}

proc total {values} { tcl::mathop::+ 0.0 {*}[dict values $values] }

# Layers with under 1% of the routed length keep the base table's capacitance
set targets [dict merge [difference $extracted_data $pins_data] [difference $extracted_clock $pins_clock]]
set columns [dict create]
set length_sum 0.0
foreach layer $routing_layers {
    set lengths [dict merge $length(data,$layer) $length(clock,$layer)]
    set length_sum [expr {$length_sum + [total $lengths]}]
    dict set columns $layer $lengths
}
dict for {layer lengths} $columns {
    if {[total $lengths] < 0.01 * $length_sum} { dict unset columns $layer }
}
set fitted [fit $targets $columns]

set values $base
foreach layer $routing_layers {
    dict set values $layer,c [expr {[dict exists $fitted $layer] ? [dict get $fitted $layer] : [dict get $rc_values $layer,c]}]
}

# The platform gives M1 almost no capacitance, a patch over a negative fit.
# Unless fitted here, M1 takes the value of M2, which has the same width.
if {![dict exists $fitted M1] && [dict exists $fitted M2]} { dict set values M1,c [dict get $fitted M2] }
dict set values signal,c [dict get [fit [difference $extracted_data $placed_pins] [dict create signal $length(placed)]] signal]

# Clock wires under the placement estimate. Where the estimate prices them
# by the layers of their routes instead, they keep the values of M5.
table [dict replace $values clock,c $tiny]
estimate_parasitics -placement
set trunk [loads $clock_nets]
table [dict replace $values clock,c 1.0]
estimate_parasitics -placement
set clock_length [difference [loads $clock_nets] $trunk]
dict set values clock,c [dict get $values M5,c]
if {[total $clock_length] >= 1.0} {
    set clock_fit [fit [difference $extracted_clock $trunk] [dict create clock $clock_length]]
    if {[dict size $clock_fit]} { dict set values clock,c [dict get $clock_fit clock] }
}

# -----------------------------------------------------------------------------
# Resistance by delay
# -----------------------------------------------------------------------------

proc mean_error {delays} {
    set sum 0.0
    foreach delay $delays extracted $::extracted_delay { set sum [expr {$sum + 100.0 * ($delay - $extracted) / $extracted}] }
    return [expr {$sum / [llength $delays]}]
}

# Every resistance of one estimate scaled by one factor, found by bisection
# between 0.25 and 4 where the mean delay error on the paths changes sign
proc scale_resistance {values keys estimate} {
    set low 0.25
    set high 4.0
    for {set step 0} {$step < 12} {incr step} {
        set factor [expr {sqrt($low * $high)}]
        set trial $values
        foreach key $keys { dict set trial $key [expr {$factor * [dict get $values $key]}] }
        table $trial
        estimate_parasitics $estimate
        set error [mean_error [pair_delays $::pairs]]
        puts [format "fit: %s resistance x %.3f, mean delay error %+.2f%%" $estimate $factor $error]
        if {$error > 0} { set high $factor } else { set low $factor }
    }
    return [list $factor $error]
}

set length_share [dict create]
set length_sum 0.0
foreach layer $routing_layers {
    dict set length_share $layer [total $length(data,$layer)]
    set length_sum [expr {$length_sum + [dict get $length_share $layer]}]
}
set signal_r 0.0
foreach layer $routing_layers {
    set signal_r [expr {$signal_r + [dict get $values $layer,r] * [dict get $length_share $layer] / $length_sum}]
}
dict set values signal,r $signal_r
dict set values clock,r  [dict get $values M5,r]

set fitted_layers [dict keys $fitted]
lassign [scale_resistance $values [lmap layer $fitted_layers { list $layer,r }] -global_routing] route_factor route_error
foreach layer $fitted_layers { dict set values $layer,r [expr {$route_factor * [dict get $values $layer,r]}] }
dict set values clock,r [dict get $values M5,r]
lassign [scale_resistance $values {signal,r} -placement] placed_factor placed_error
dict set values signal,r [expr {$placed_factor * [dict get $values signal,r]}]

# -----------------------------------------------------------------------------
# Wire load before and after
# -----------------------------------------------------------------------------

proc wire_load {} {
    set load 0.0
    foreach {nets pins} [list $::data_nets $::pins_data $::clock_nets $::pins_clock] {
        set load [expr {$load + [total [difference [loads $nets] $pins]]}]
    }
    return $load
}

set extracted_load [expr {[total $targets]}]
foreach {name source} [list base [list source $base_table] fitted [list table $values]] {
    eval $source
    estimate_parasitics -global_routing
    set load($name,route) [wire_load]
    estimate_parasitics -placement
    set load($name,placed) [wire_load]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set channel [open $out_table w]
puts $channel "# [string repeat = 77]"
puts $channel "# [file tail $out_table]"
puts $channel "# Wire values before extraction, fitted to extraction"
puts $channel "# [string repeat = 77]"
puts $channel ""
puts $channel "# Written by flow/tech/fit_rc.tcl (make fit-rc) from the routed $flow(level);"
puts $channel "# edits are lost when it runs again. Units are kohm and fF per um."
puts $channel [format "# Fitted on %d data nets of the %d worst setup paths and %d clock nets." \
    [dict size $data_nets] $endpoint_count [dict size $clock_nets]]
puts $channel [format "# Mean delay error on those paths: %+.2f%% global route, %+.2f%% placement." $route_error $placed_error]
puts $channel ""
puts $channel "# Routing layers"
foreach layer $routing_layers {
    set note ""
    if {$layer ni $fitted_layers} {
        set note [expr {$layer eq "M1" && [dict exists $fitted M2] ? "capacitance of M2" : "capacitance of the base table"}]
        set note "  ;# not routed here, $note"
    }
    puts $channel [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e%s" \
        $layer [dict get $values $layer,r] [dict get $values $layer,c] $note]
}
puts $channel ""
puts $channel "# Vias"
foreach via $via_layers {
    puts $channel [format "set_layer_rc -via %-3s -resistance %.5e" $via [dict get $values $via,r]]
}
puts $channel ""
puts $channel "# Placement estimate"
foreach class {signal clock} {
    puts $channel [format "set_wire_rc -%-6s -resistance %.5e -capacitance %.5e" \
        $class [dict get $values $class,r] [dict get $values $class,c]]
}
close $channel

set report [file rootname $out_table].rpt
set channel [open $report w]
puts $channel [format "%-7s %12s %12s %12s %12s" layer "length um" "base fF/um" "fit fF/um" "kohm/um"]
foreach layer $routing_layers {
    puts $channel [format "%-7s %12.1f %12.5f %12.5f %12.5f" $layer \
        [expr {[total $length(data,$layer)] + [total $length(clock,$layer)]}] \
        [dict get $rc_values $layer,c] [dict get $values $layer,c] [dict get $values $layer,r]]
}
foreach class {signal clock} {
    puts $channel [format "%-7s %12s %12s %12.5f %12.5f" $class "" "" [dict get $values $class,c] [dict get $values $class,r]]
}
puts $channel [format "resistance factor %.3f global route, %.3f placement" $route_factor $placed_factor]
puts $channel [format "wire load %.0f fF extracted; global route %.0f base, %.0f fitted; placement %.0f base, %.0f fitted" \
    $extracted_load $load(base,route) $load(fitted,route) $load(base,placed) $load(fitted,placed)]
close $channel
puts [read [set channel [open $report]]]
close $channel
