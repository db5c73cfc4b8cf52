# =============================================================================
# ir_probe.tcl
# Static drop of the routed top under grid variants
# =============================================================================

# An estimate for choosing the next grid, never a sign-off figure. The
# instance powers are those of sign-off's power report, the sources the bump
# points of the sign-off configuration, each a 1.6 um square.

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/$flow(level)/setup.tcl

set out     $env(PROBE_OUT)
set variant $env(PROBE_VARIANT)
file mkdir $out

flow_open route typical
set block  [ord::get_db_block]
set dbtech [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Layer resistance
# -----------------------------------------------------------------------------

# The platform gives M8, M9 and the upper vias none, which stops the solver.
# These are the extraction rules' sheet and cut values.
foreach {layer ohms} {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38  V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3 M9 0.401
} {
    [$dbtech findLayer $layer] setResistance $ohms
}

# -----------------------------------------------------------------------------
# Sources and powers
# -----------------------------------------------------------------------------

set channel [open $env(PROBE_BUMPS)]
set text [read $channel]
close $channel
foreach {net volts} {VDD 0.7 VSS 0.0} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\\]" $text -> points]} { error "no $net sources in $env(PROBE_BUMPS)" }
    set file [open $out/$net.vsrc w]
    foreach {x y} [regsub -all {[^0-9. ]} [regsub -all {"M9",} $points " "] " "] {
        puts $file "$x, $y, 1.6, $volts"
    }
    close $file
}

set channel [open $env(PROBE_POWERS)]
gets $channel
set count 0
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields 5]
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [lindex $fields 0] -power $watts
        incr count
    }
}
close $channel
puts "probe: $count instance powers"

# -----------------------------------------------------------------------------
# Register files
# -----------------------------------------------------------------------------

# A move places each file's lower left corner at the given point, over the
# cells already there, which the solver does not mind.
set files {u_order.u_pending_ram.u_macro u_order.u_sequence_ram.u_macro}
set halo $level(macro_halo)
if {[info exists env(PROBE_MOVE)] && $env(PROBE_MOVE) ne ""} {
    foreach name $files {x y} $env(PROBE_MOVE) {
        set instance [$block findInst $name]
        $instance setPlacementStatus PLACED
        $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $instance setPlacementStatus FIRM
    }
    set halo 0
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# The floorplan's grid, with two knobs: the pitch of the M8 and M9 straps,
# and M5 straps over the register files.
if {$variant ne "built"} {
    set top_pitch $env(PROBE_TOP_PITCH)
    pdngen -ripup
    pdngen -reset
    set_voltage_domain -power VDD -ground VSS

    define_pdn_grid -name core -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$top_pitch / 2 - 1.6}] -pitch $top_pitch -offset 2.0
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$top_pitch / 2 - 1.6}] -pitch $top_pitch -offset 2.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -name groups -macro -cells bank_group -halo $level(macro_halo)
    add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch 0.078

    define_pdn_grid -name files -macro -cells fakeregfile_128x64 -halo $halo
    if {$env(PROBE_FILE_PITCH) ne ""} {
        add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch $env(PROBE_FILE_PITCH) -offset 0.3
        add_pdn_connect -grid files -layers {M5 M6}
    }
    add_pdn_connect -grid files -layers {M4 M5}
    pdngen
}

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------

foreach {net volts} {VDD 0.7 VSS 0.0} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$variant.$net.csv
    set worst 0.0
    set where ""
    set channel [open $out/$variant.$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields 5] - $volts)}]
        if {$drop > $worst} { set worst $drop; set where [lindex $fields 0] }
    }
    close $channel
    puts [format "probe %-10s %-3s worst drop %5.2f %% (%4.1f mV) at %s" $variant $net [expr {100.0 * $worst / 0.7}] [expr {1000.0 * $worst}] $where]
}
