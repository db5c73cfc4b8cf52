# =============================================================================
# scan.tcl
# Scan flop swap and chain stitching by odb
# =============================================================================

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Every DFFHQN flop becomes the SDFH of the same drive and threshold voltage.
# Both have QN only, so the stored value and the chain polarity are unchanged
# by the swap. The new instance takes the old one's name, so that register
# names still pair with the RTL.
proc scan_swap {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> drive vt]} continue
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$master eq "NULL"} { error "no scan twin for $name" }
        set old_name [$inst getName]
        set pins {}
        foreach pin {CLK D QN} { dict set pins $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $old_name]
        dict for {pin net} $pins {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect [dict get $pins QN]
        incr count
    }
    puts "scan: $count flops swapped"
    return $count
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# An output port left tied in the RTL is taken off its tie and the buffers
# behind it, which are removed once nothing else reads them, and joined to the
# chain's last QN net.
proc scan_remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver ne "NULL"} {
        if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} return
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { scan_remove_dead $input }
    }
    odb::dbNet_destroy $net
}

# Each chain output leaves through a buffer of its own, as every output does.
# The buffer is made at the first stitching and kept when the chain is
# stitched again. It and its output net are held from repairs, which would
# otherwise hang functional loads behind it; a later stitching then moved them
# to another flop's output.
proc scan_attach_output {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set name [regsub -all {[][]} $port _]port_buffer
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            scan_remove_dead $old
        }
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $out
        $bterm connect $out
        $out setDoNotTouch 1
    }
    set out [[$buffer findITerm Y] getNet]
    foreach load [$out getITerms] {
        if {[$load getInst] ne $buffer} {
            error "scan: $name drives [[$load getInst] getName], not only $port"
        }
    }
    $buffer setDoNotTouch 0
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    $buffer setDoNotTouch 1
}

# Flops in serpentine order over bands of the core: west to east in one band,
# east to west in the next. Unplaced flops keep their netlist order.
proc scan_order {flops bands} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band_height [expr {max(1, [$core dy] / $bands)}]
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {min($bands - 1, ($y - [$core yMin]) / $band_height)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Behind the tree, flops are ordered by their leaf buffer, leaves in serpentine
# order of their places and flops in serpentine order within a leaf. A link
# between two flops of one leaf sees almost no skew, so that it needs no hold
# buffer. Ordered by place alone, neighbours often hung on different leaves.
proc scan_order_by_leaf {flops bands} {
    set leaves [dict create]
    foreach flop $flops {
        set leaf ""
        foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
        }
        dict lappend leaves $leaf $flop
    }
    set drivers [lmap leaf [dict keys $leaves] { expr {$leaf eq "" ? [continue] : $leaf} }]
    set ordered {}
    foreach leaf [scan_order $drivers $bands] {
        lappend ordered {*}[scan_order [dict get $leaves $leaf] 2]
    }
    if {[dict exists $leaves ""]} { lappend ordered {*}[dict get $leaves ""] }
    return $ordered
}

# Cuts the ordered flops into chains of nearly equal length and wires
# scan_in -> SI ... QN -> SI ... QN -> scan_out.
proc scan_stitch {flops inputs outputs} {
    set chains [llength $inputs]
    set total [llength $flops]
    if {$total < $chains} { error "only $total flops for $chains chains" }
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set previous [scan_port_net [lindex $inputs $chain]]
        foreach flop [lrange $flops $start [expr {$end - 1}]] {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
                [$flop findITerm QN] connect $previous
            }
        }
        scan_attach_output [lindex $outputs $chain] $previous
        puts "scan: chain from [lindex $inputs $chain] holds [expr {$end - $start}] flops"
        set start $end
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# Scan flops clocked by one clock, by the timer's view of the registers
proc scan_flops_of_clock {clock} {
    set names {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set names [[sta::sta_to_db_inst $cell] getName] 1
    }
    return [lmap inst [scan_flops] { expr {[dict exists $names [$inst getName]] ? $inst : [continue]} }]
}

proc scan_bus {name count} {
    set bits {}
    for {set index 0} {$index < $count} {incr index} { lappend bits "$name\[$index\]" }
    return $bits
}
