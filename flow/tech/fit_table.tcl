# =============================================================================
# fit_table.tcl
# Wire table fitted to sign-off's extraction
# =============================================================================

# Usage: tclsh flow/tech/fit_table.tcl capacitance|table FIT_DIR LEVELS [TABLE]

lassign $argv step fit_dir levels out_table
if {$step ni {capacitance table} || $levels eq ""} {
    error "usage: fit_table.tcl capacitance|table FIT_DIR LEVELS \[TABLE\]"
}
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias   {V1 V2 V3 V4 V5 V6 V7}

# -----------------------------------------------------------------------------
# Samples
# -----------------------------------------------------------------------------

proc read_tsv {file} {
    if {![file exists $file]} { error "$file not found; make fit-rc writes it" }
    set channel [open $file]
    set header [split [gets $channel] \t]
    set rows {}
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} { close $channel; error "unparsed line in $file: $line" }
        set row [dict create]
        foreach key $header value $fields { dict set row $key $value }
        lappend rows $row
    }
    close $channel
    if {![llength $rows]} { error "$file has no rows" }
    return $rows
}

set platform [dict create]
foreach level $levels {
    foreach row [read_tsv $fit_dir/$level.layers.tsv] {
        set values [list [dict get $row rules_r] [dict get $row platform_r] [dict get $row platform_c]]
        set layer [dict get $row layer]
        if {[dict exists $platform $layer] && [dict get $platform $layer] ne $values} {
            error "$level has other platform values for $layer"
        }
        dict set platform $layer $values
    }
}

set nets {}
foreach level $levels {
    foreach row [read_tsv $fit_dir/$level.nets.tsv] { lappend nets [dict set row level $level] }
}

proc where {rows key value} { lmap row $rows { expr {[dict get $row $key] eq $value ? $row : [continue]} } }
proc column {rows key} { lmap row $rows { dict get $row $key } }
proc total {values} { tcl::mathop::+ 0.0 {*}$values }
proc wire_load {row kind {pins pins}} { expr {[dict get $row $kind] - [dict get $row $pins]} }

# -----------------------------------------------------------------------------
# Non-negative least squares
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

# A column whose coefficient comes out negative is dropped and the rest
# fitted again. Columns are lists over the same rows as targets.
proc fit {targets columns} {
    set names [dict keys $columns]
    while {[llength $names]} {
        set matrix {}
        set vector {}
        foreach first $names {
            set row {}
            foreach second $names {
                lappend row [total [lmap x [dict get $columns $first] y [dict get $columns $second] { expr {$x * $y} }]]
            }
            lappend matrix $row
            lappend vector [total [lmap x [dict get $columns $first] y $targets { expr {$x * $y} }]]
        }
        set result [dict create {*}[concat {*}[lmap name $names value [solve $matrix $vector] { list $name $value }]]]
        lassign [lsort -real -stride 2 -index 1 $result] worst value
        if {$value >= 0} { return $result }
        set names [lsearch -all -inline -not -exact $names $worst]
    }
    return {}
}

# Capacitance per um of each layer in a load, fitted on lengths of one kind
proc layer_fit {rows load prefix} {
    set columns [dict create]
    set sum 0.0
    foreach layer $::layers {
        dict set columns $layer [column $rows $prefix$layer]
        set sum [expr {$sum + [total [dict get $columns $layer]]}]
    }
    # Layers with under 1% of the length are left out
    dict for {layer lengths} $columns {
        if {[total $lengths] < 0.01 * $sum} { dict unset columns $layer }
    }
    fit [lmap row $rows { wire_load $row $load }] $columns
}

set data_rows  [where $nets use fit]
set clock_rows [where $nets use clock]
set fit_rows   [concat $data_rows $clock_rows]

# -----------------------------------------------------------------------------
# Capacitance
# -----------------------------------------------------------------------------

# Capacitance is fitted on the data nets alone. Against sign-off, clock
# wires carry less capacitance per um than data wires, and the long clock
# nets would otherwise pull every layer's value down for the data paths.
if {$step eq "capacitance"} {
    set fitted [layer_fit $data_rows signoff route_]
    set values [dict create]
    foreach layer $layers {
        lassign [dict get $platform $layer] rules_r platform_r platform_c
        dict set values $layer [list $rules_r [expr {[dict exists $fitted $layer] ? [dict get $fitted $layer] : $platform_c}] \
            [dict exists $fitted $layer]]
    }
    # The platform gives M1 almost no capacitance, a patch over a negative
    # fit. Unless fitted here, M1 takes the value of M2, which has the same
    # width.
    if {![dict exists $fitted M1] && [dict exists $fitted M2]} {
        dict set values M1 [lreplace [dict get $values M1] 1 1 [dict get $fitted M2]]
    }

    # Placement estimate of data wires, one class for all layers, and its
    # resistance from the layers' by their share of the global routes
    set signal_c [dict get [fit [lmap row $data_rows { wire_load $row signoff placed_pins }] \
        [dict create signal [column $data_rows placed_signal]]] signal]
    set weighted 0.0
    set length 0.0
    foreach layer $layers {
        set layer_length [total [column $data_rows route_$layer]]
        set weighted [expr {$weighted + $layer_length * [lindex [dict get $values $layer] 0]}]
        set length [expr {$length + $layer_length}]
    }
    dict set values signal [list [expr {$weighted / $length}] $signal_c 1]

    # Where the placement estimate prices clock wires by the layers of their
    # routes, the clock class is unused and keeps the values of M5.
    set clock_length [total [column $clock_rows placed_clock]]
    if {$clock_length >= 1.0} {
        set clock_c [dict get [fit [lmap row $clock_rows { wire_load $row signoff placed_pins }] \
            [dict create clock [column $clock_rows placed_clock]]] clock]
        dict set values clock [list [lindex [dict get $values M5] 0] $clock_c 1]
    } else {
        dict set values clock [list [lindex [dict get $values M5] 0] [lindex [dict get $values M5] 1] 0]
    }

    set channel [open $fit_dir/capacitance.tsv w]
    puts $channel [join {name r c fitted} \t]
    foreach name [concat $layers signal clock] {
        puts $channel [join [concat $name [dict get $values $name]] \t]
    }
    foreach via $vias { puts $channel [join [list $via [lindex [dict get $platform $via] 1] "" 0] \t] }
    close $channel
    puts "capacitance: fitted [dict keys $fitted] on [llength $data_rows] data nets of $levels"
    exit
}

# -----------------------------------------------------------------------------
# Resistance factors
# -----------------------------------------------------------------------------

set values [dict create]
foreach row [read_tsv $fit_dir/capacitance.tsv] {
    dict set values [dict get $row name] [list [dict get $row r] [dict get $row c] [dict get $row fitted]]
}

# Mean error over the fitted endpoints of all levels at each factor, and the
# factor where it changes sign, by linear interpolation
foreach estimate {route placement} {
    set sums [dict create]
    foreach level $levels {
        foreach row [read_tsv $fit_dir/$level.sweep.tsv] {
            if {[dict get $row estimate] ne $estimate} continue
            dict lappend sums [dict get $row factor] [dict get $row error_sum] [dict get $row endpoints]
        }
    }
    set curve {}
    dict for {scale pairs} $sums {
        if {[llength $pairs] != 2 * [llength $levels]} { error "$estimate sweep at $scale misses a level" }
        set sum 0.0
        set count 0
        foreach {error endpoints} $pairs { set sum [expr {$sum + $error}]; incr count $endpoints }
        lappend curve [list $scale [expr {$sum / $count}]]
    }
    set curve [lsort -real -index 0 $curve]
    set found ""
    foreach low [lrange $curve 0 end-1] high [lrange $curve 1 end] {
        lassign $low f0 e0
        lassign $high f1 e1
        if {$e0 <= 0 && $e1 >= 0 && $e1 > $e0} {
            set found [expr {$f0 + ($f1 - $f0) * (0.0 - $e0) / ($e1 - $e0)}]
            break
        }
    }
    if {$found eq ""} { error "the $estimate error keeps one sign over the sweep: $curve" }
    set factor($estimate) $found
    set sweep($estimate) $curve
}

set final $values
foreach layer $layers {
    lassign [dict get $values $layer] r c fitted
    if {$fitted} { dict set final $layer [list [expr {$factor(route) * $r}] $c 1] }
}
dict set final signal [lreplace [dict get $values signal] 0 0 [expr {$factor(placement) * [lindex [dict get $values signal] 0]}]]
if {![lindex [dict get $values clock] 2]} { dict set final clock [dict get $final M5] }

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set channel [open $out_table w]
puts $channel "# [string repeat = 77]"
puts $channel "# [file tail $out_table]"
puts $channel "# Wire values before extraction, fitted to extraction"
puts $channel "# [string repeat = 77]"
puts $channel ""
puts $channel "# Written by flow/tech/fit_table.tcl (make fit-rc) from sign-off's parasitics"
puts $channel "# of the routed [join $levels { and }]; edits are lost when it runs again."
puts $channel "# Units are kohm and fF per um. Fitted on the half of each level's 2000 worst"
puts $channel "# setup endpoints whose name has an even CRC-32; the odd half is held out."
puts $channel ""
puts $channel "# Routing layers"
foreach layer $layers {
    lassign [dict get $final $layer] r c fitted
    set note ""
    if {!$fitted} {
        set note [expr {$layer eq "M1" ? "capacitance of M2" : "platform capacitance"}]
        set note "  ;# no global route, $note"
    }
    puts $channel [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e%s" $layer $r $c $note]
}
puts $channel ""
puts $channel "# Vias"
foreach via $vias {
    puts $channel [format "set_layer_rc -via %-3s -resistance %.5e" $via [lindex [dict get $final $via] 0]]
}
puts $channel ""
puts $channel "# Placement estimate"
foreach class {signal clock} {
    lassign [dict get $final $class] r c
    puts $channel [format "set_wire_rc -%-6s -resistance %.5e -capacitance %.5e" $class $r $c]
}
close $channel

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

# Each extraction's wire load fitted on the detailed routes' lengths, over
# every sampled net of both levels
set signoff_fit [layer_fit $nets signoff wire_]
set flow_fit    [layer_fit $nets flow wire_]

set report [file join $fit_dir fit.rpt]
set channel [open $report w]
puts $channel "levels         $levels"
puts $channel "nets           [llength $data_rows] data nets of fitted paths; [llength $clock_rows] clock nets and\
[expr {[llength $nets] - [llength $fit_rows]}] nets of held-out paths left out"
puts $channel [format "factors        resistance x %.3f global route, x %.3f placement" $factor(route) $factor(placement)]
puts $channel ""
puts $channel "layer     route um    wire um  platform R    fitted R  platform C    fitted C  sign-off C      flow C"
foreach layer $layers {
    lassign [dict get $platform $layer] rules_r platform_r platform_c
    lassign [dict get $final $layer] r c
    set row [format "%-5s %12.0f %10.0f" $layer [total [column $nets route_$layer]] [total [column $nets wire_$layer]]]
    append row [format " %11.5f %11.5f %11.5f %11.5f" $platform_r $r $platform_c $c]
    foreach result [list $signoff_fit $flow_fit] {
        if {[dict exists $result $layer]} {
            append row [format " %11.5f" [dict get $result $layer]]
        } else {
            append row [format " %11s" -]
        }
    }
    puts $channel $row
}
foreach class {signal clock} {
    lassign [dict get $final $class] r c
    puts $channel [format "%-5s %23s %11s %11.5f %11s %11.5f" $class "" "" $r "" $c]
}
puts $channel ""
puts $channel "route and wire um: global-route estimate and detailed routes of all sampled nets"
puts $channel "sign-off C and flow C: each extraction's wire load per um of detailed route, fitted by layer"
puts $channel ""

# Wire load of the estimates by table, against both extractions
proc estimate_load {rows table kind} {
    set sum 0.0
    foreach row $rows {
        if {$kind eq "route"} {
            foreach layer $::layers { set sum [expr {$sum + [dict get $row route_$layer] * [lindex [dict get $table $layer] 1]}] }
        } else {
            set sum [expr {$sum + [dict get $row placed_signal] * [lindex [dict get $table signal] 1]}]
        }
    }
    return $sum
}
set platform_table [dict map {name values} $platform { list [lindex $values 1] [lindex $values 2] }]
puts $channel "wire load fF    nets   sign-off       flow   route/platform  route/fitted  placed/fitted"
foreach level $levels {
    foreach use {fit held clock} {
        set rows [where [where $nets level $level] use $use]
        if {![llength $rows]} continue
        set placed [expr {$use eq "clock" ? "-" : [format %.0f [estimate_load $rows $final placement]]}]
        puts $channel [format "%-10s %-5s %5d %10.0f %10.0f %16.0f %13.0f %14s" $level $use [llength $rows] \
            [total [lmap row $rows { wire_load $row signoff }]] [total [lmap row $rows { wire_load $row flow }]] \
            [estimate_load $rows $platform_table route] [estimate_load $rows $final route] $placed]
    }
}
puts $channel ""
puts $channel "mean delay error % of the fitted half, both levels, at each resistance factor"
foreach estimate {route placement} {
    puts $channel "  $estimate [join [lmap point $sweep($estimate) { format %.3f:%+.2f {*}$point }] { }]"
}
close $channel
puts [read [set channel [open $report]]]
close $channel
