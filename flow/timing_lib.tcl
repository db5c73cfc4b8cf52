# =============================================================================
# timing_lib.tcl
# Procedures shared by the netlist timing sessions
# =============================================================================

source $env(TECH_DIR)/tech.tcl

set run(name)    $env(FLAT_NAME)
set run(corner)  $env(FLAT_CORNER)
set run(out)     $env(FLAT_OUT)
set run(blocks)  {}
set run(boxes)   $tech(macros)
set run(trial)   [expr {[info exists env(FLAT_TRIAL)] && $env(FLAT_TRIAL) eq "1"}]
set run(pending) signoff/pending
if {[info exists env(FLAT_PENDING)]} { set run(pending) $env(FLAT_PENDING) }
set run(prefix)  $run(out)/$run(name)_$run(corner)
file mkdir $run(out)
set failures 0

# -----------------------------------------------------------------------------
# Output lines
# -----------------------------------------------------------------------------

# PASS or FAIL, check name, value
proc result {name ok value} {
    global failures
    puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value]
    if {!$ok} { incr failures }
}

# figure RUN CORNER NAME VALUE UNIT, where NAME is a kind of figure, then
# clock and owner where they apply, parted by dots
proc figure {name value {unit ps}} {
    global run
    if {$unit eq "ps"} { set value [format %.1f $value] }
    puts [format "figure %-5s %-7s %-36s %10s %s" $run(name) $run(corner) $name $value $unit]
}

# A trial never ends in PASS, because its inputs are not the chip's. It
# exits 2, and a failure 1.
proc finish {} {
    global failures run
    set session $run(name)_$run(corner)
    if {$failures} {
        puts [format "%-5s %-24s %s" FAIL $session "failed checks: $failures"]
        exit 1
    }
    if {$run(trial)} {
        puts [format "%-5s %-24s %s" TRIAL $session "no verdict on trial inputs"]
        exit 2
    }
    puts [format "%-5s %-24s %s" PASS $session "every check passed"]
    exit 0
}

# -----------------------------------------------------------------------------
# Pending rows
# -----------------------------------------------------------------------------

proc listed {key} {
    global run
    if {![file exists $run(pending)]} { return 0 }
    set channel [open $run(pending)]
    set found 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([^#\s]\S*)} $line -> row] && [string match $row $key]} { set found 1 }
    }
    close $channel
    return $found
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

proc cell_libs {corner} {
    global tech
    concat $tech(libs,$corner,LVT) $tech(libs,$corner,SLVT) $tech(macro_libs)
}

# Nothing is read before every file is known to be there
proc check_inputs {files} {
    set missing {}
    foreach file $files {
        if {![file isfile $file]} { lappend missing $file }
    }
    result inputs [expr {[llength $missing] == 0}] \
        "[llength $files] files[expr {[llength $missing] ? ", missing: [join $missing {, }]" : " found"}]"
    if {[llength $missing]} { finish }
}

# Each leaf instance must have a Liberty cell, fill and taps aside. A module
# that no netlist defines is linked as an empty box with only a warning, so
# that every path through it would silently go untimed.
proc link_netlists {top netlists {block ""}} {
    global tech run
    foreach netlist $netlists {
        if {[catch {read_verilog $netlist} message]} {
            result link 0 "read_verilog $netlist: $message"
            finish
        }
    }
    if {[catch {link_design $top} message]} {
        result link 0 "link_design $top: $message"
        finish
    }

    # Fill, taps and decap have no timing view
    set physical [concat $tech(fill_cells) $tech(tap_cell)]
    set refs {}
    foreach cell [get_cells -hierarchical *] {
        set ref [get_property $cell ref_name]
        if {![dict exists $refs $ref]} { dict set refs $ref $cell }
    }
    set empty {}
    set modules {}
    dict for {ref cell} $refs {
        if {[llength [get_lib_cells -quiet */$ref]] || $ref in $physical || [string match DECAP* $ref]} continue
        if {[get_property $cell is_hierarchical]} {
            lappend modules $ref
        } else {
            lappend empty $ref
        }
    }

    set wrong {}
    foreach instance $run(blocks) {
        set cell [get_cells -quiet $instance]
        if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $block} {
            lappend wrong $instance
        }
    }
    set ok [expr {[llength $empty] == 0 && [llength $wrong] == 0}]
    set text "$top linked, modules: [expr {[llength $modules] ? [join $modules {, }] : "none"}]"
    if {[llength $empty]} { append text ", no cell or module for: [join $empty {, }]" }
    if {[llength $wrong]} { append text ", not linked as $block: [join $wrong {, }]" }
    result link $ok $text
    if {!$ok} { finish }
}

proc read_parasitics {files} {
    set errors {}
    foreach {instance file} $files {
        if {$instance eq "top"} {
            set status [catch {read_spef $file} message]
        } else {
            set status [catch {read_spef -path $instance $file} message]
        }
        if {$status} { lappend errors "$file: $message" }
    }
    return $errors
}

# The SDC's port budgets count from the mean clock arrival once the tree is
# built, as in the flow's sessions after the tree.
proc read_constraints {sdc} {
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        result constraints 0 "read_sdc $sdc: $message"
        finish
    }
    set clocks [all_clocks]
    result constraints [expr {[llength $clocks] > 0}] "clocks of [file tail $sdc]: [lmap clock $clocks { get_name $clock }]"
    if {![llength $clocks]} { finish }
    set_propagated_clock $clocks
}

# -----------------------------------------------------------------------------
# Hierarchy
# -----------------------------------------------------------------------------

# The block instance that holds an object, or top
proc owner {name} {
    foreach instance $::run(blocks) {
        if {[string match $instance/* $name]} { return $instance }
    }
    return top
}

proc owners {} { concat top $::run(blocks) }

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# {loads crossing} of a driver's net: its load count, -1 where unknown, and
# whether it crosses a block's edge. A port's net is found by its name,
# since sta finds no net of a port.
proc driven_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        return {-1 0}
    }
    if {$net in {"" NULL}} { return {0 0} }
    with_output_to_variable text [list report_net [get_full_name $net]]
    if {![regexp {Number of loads: (\d+)} $text -> loads]} { set loads -1 }
    list $loads [regexp {Hierarchical pins} $text]
}

# A driver whose net reaches no load carries no parasitics in the SPEF and is
# counted apart. Every other driver must be fully annotated. In a trial run
# without the top's SPEF, the top's drivers and a block's drivers of nets
# that leave the block are only counted.
proc check_annotation {read_errors top_annotated} {
    global run
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set channel [open $run(prefix).annotation.rpt w]
    puts $channel $text
    close $channel

    # Drivers stand one space in. Below a partly annotated driver, sta lists
    # its loads without parasitics further in.
    set section ""
    set expected {none 0 part 0}
    set drivers {none {} part {}}
    set unparsed 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section none
            dict set expected none $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section part
            dict set expected part $count
        } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
            dict lappend drivers $section $name
        } elseif {[regexp {^  +\S+$} $line] && $section eq "part"} {
            continue
        } elseif {[string trim $line] ne ""} {
            incr unparsed
        }
    }
    foreach section {none part} {
        if {[llength [dict get $drivers $section]] != [dict get $expected $section]} { incr unparsed }
    }

    set dangling 0
    set missing {}
    set top_missing 0
    foreach section {none part} {
        foreach name [dict get $drivers $section] {
            set where [owner $name]
            if {$where eq "top" && !$top_annotated} {
                incr top_missing
                continue
            }
            lassign [driven_net $name] loads crossing
            if {$section eq "none" && $loads == 0} {
                incr dangling
                continue
            }
            if {$section eq "part" && $crossing && !$top_annotated} {
                incr top_missing
                continue
            }
            dict incr missing $where
        }
    }

    set count [tcl::mathop::+ 0 {*}[dict values $missing]]
    set text "$count drivers short of parasitics"
    if {$count} {
        append text " ([join [lmap {where number} $missing { list $where $number }] {, }])"
    }
    append text ", $dangling drive nothing"
    if {[llength $read_errors]} { append text ", read_spef: [join $read_errors {; }]" }
    if {$unparsed} { append text ", $unparsed unparsed lines in the report" }
    result annotation [expr {$count == 0 && ![llength $read_errors] && !$unparsed}] $text
    if {!$top_annotated} {
        puts [format "%-5s %-24s %s" TRIAL top_wires "not annotated: $top_missing drivers on the top's wires have no parasitics"]
    }
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

# WNS and TNS of one check, and its worst paths: a table of the worst 20
# overall, then the 20 worst of each path group in full, worst first.
proc slack_figures {kind {judge 1}} {
    global run
    set check [dict get {max setup min hold} $kind]
    set wns [worst_slack -$kind]
    if {abs($wns) > 1e20} {
        result ${check}_$run(corner) 0 "no constrained path"
        return
    }
    figure $check.wns $wns
    figure $check.tns [total_negative_slack -$kind]

    set report $run(prefix).$check.rpt
    set ends [find_timing_paths -path_delay $kind -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set channel [open $report w]
    puts $channel [format "%-4s %9s  %-10s %s" rank slack clock "startpoint -> endpoint"]
    set rank 0
    foreach end [lrange $ends 0 19] {
        set clock [get_property $end endpoint_clock]
        puts $channel [format "%-4d %9.1f  %-10s %s -> %s" [incr rank] [get_property $end slack] \
            [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    puts $channel ""
    close $channel
    report_checks -path_delay $kind -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 >> $report

    if {!$judge} return
    set listed [listed flat_timing]
    set ok [expr {$wns >= 0.0 || $listed}]
    set text [format "%.1f ps" $wns]
    if {$wns < 0.0 && $listed} { append text ", listed as flat_timing in [file tail $run(pending)]" }
    result ${check}_$run(corner) $ok $text
}

# Instances of macros and block views, which count as registers in timing
# but hold no clock pin of the tree
proc box_cells {} {
    set names {}
    foreach ref $::run(boxes) {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $ref" *] {
            dict set names [get_full_name $cell] $cell
        }
    }
    return $names
}

# Hold between the registers and memories of one owner alone, where the flat
# view differs from the block's own run only by its clock's arrival.
proc inside_hold_figures {} {
    global tech
    set boxes [box_cells]
    set cells {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {![dict exists $boxes $name]} { dict lappend cells [owner $name] $cell }
    }
    dict for {name cell} $boxes {
        if {[get_property $cell ref_name] in $tech(macros)} { dict lappend cells [owner $name] $cell }
    }
    foreach where [owners] {
        if {![dict exists $cells $where]} continue
        set group [dict get $cells $where]
        set ends [find_timing_paths -path_delay min -from $group -to $group \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} continue
        figure hold_inside.wns.$where [get_property [lindex $ends 0] slack]
    }
}

# -----------------------------------------------------------------------------
# Clock insertion
# -----------------------------------------------------------------------------

# A register's latency is the mean of its early and late arrival, counted
# from the clock's source pin, as the SDC's port budgets take it. Each
# owner's registers are summed apart, and each block's mean is set against
# the top's. Registers on a falling clock edge or without an arrival are
# counted, not measured.
proc latency_figures {} {
    set boxes [box_cells]
    set means {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set source [lindex [get_property $clock sources] 0]
        set edge [expr {([get_property $source arrival_min_rise] + [get_property $source arrival_max_rise]) / 2.0}]
        set times {}
        set unmeasured 0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set pin_name [get_full_name $pin]
            if {[dict exists $boxes [string range $pin_name 0 [string last / $pin_name]-1]]} continue
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq "" || abs($late) > 1e20} {
                incr unmeasured
                continue
            }
            dict lappend times [owner $pin_name] [expr {($early + $late) / 2.0 - $edge}]
        }
        set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
        if {$falling} { figure registers_falling.$name $falling registers }
        if {$unmeasured} { figure registers_unmeasured.$name $unmeasured registers }

        foreach where [owners] {
            if {![dict exists $times $where]} continue
            set values [dict get $times $where]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set means $name $where $mean
            figure registers.$name.$where [llength $values] registers
            figure latency_min.$name.$where  $low
            figure latency_mean.$name.$where $mean
            figure latency_max.$name.$where  $high
            figure skew.$name.$where [expr {$high - $low}]
        }
        if {![dict exists $means $name top]} continue
        foreach where $::run(blocks) {
            if {![dict exists $means $name $where]} continue
            figure skew_to_top.$name.$where [expr {[dict get $means $name $where] - [dict get $means $name top]}]
        }
    }
}
