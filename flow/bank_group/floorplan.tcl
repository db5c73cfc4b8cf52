# =============================================================================
# floorplan.tcl
# Bank group outline, macros, pins and power grid
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} { error "expected 8 bank macros, found [llength $macros]" }
set macro_width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]

# The width holds six macros side by side and four pin channels. The height
# follows from the starting utilization, and what is left under the two-macro
# columns is the south strip of the port queues.
set row_height 0.270
set site_width 0.054
set margin $level(core_margin)
set sites [expr {int(ceil((6 * $macro_width + 4 * $level(pin_channel)) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set channel [expr {($core_width - 6 * $macro_width) / 4}]

# The row count is rounded up to 4 modulo 8, which puts the core's north edge
# on the M4 track grid: macros flush with it then have their pins on tracks.
set rows [expr {int(ceil(($cell_area + $macro_area) / $level(utilization) / $core_width / $row_height))}]
while {$rows % 8 != 4} { incr rows }
set core_height [expr {$rows * $row_height}]
set strip [expr {$core_height - 2 * $macro_height - $level(stack_gap)}]
if {$strip < $level(min_strip)} { error [format "south strip %.1f um is under %.1f um" $strip $level(min_strip)] }
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, channel %.2f um, strip %.1f um, utilization %.1f%%" \
      $cell_area $macro_area $core_width $core_height $channel $strip \
      [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $tech(site) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech(tracks)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The eight banks form a U that opens to the south. The west column holds two
# macros mirrored (MY, pins east), the east column two as drawn (R0, pins
# west), both stacked from the north edge down. Between the columns the four
# north macros stand as two pairs, MY then R0, whose pins face each other
# across a channel. The pairs stand back to back.
#
# Stacked macros keep a gap of 2.16 um (8 rows, 45 M4 tracks). Abutted, the
# lowest pin of the upper macro lay 48 nm from the M4 blockage of the lower
# one, and the router left a spacing marker at every joint.
set west  $margin
set top   [expr {$margin + $core_height - $macro_height}]
set lower [expr {$top - $macro_height - $level(stack_gap)}]
set pitch [expr {$macro_width + $channel}]
set bank_sites [list \
    [list $west                                          $lower MY] \
    [list $west                                          $top   MY] \
    [list [expr {$west + $pitch}]                        $top   MY] \
    [list [expr {$west + 2 * $pitch}]                    $top   R0] \
    [list [expr {$west + 2 * $pitch + $macro_width}]     $top   MY] \
    [list [expr {$west + 3 * $pitch + $macro_width}]     $top   R0] \
    [list [expr {$west + 4 * $pitch + $macro_width}]     $top   R0] \
    [list [expr {$west + 4 * $pitch + $macro_width}]     $lower R0]]

set banks [lsort -dictionary [lmap inst $macros { $inst getName }]]
foreach name $banks site $bank_sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    puts [format "floorplan: %s at %.3f %.3f %s" $name [expr {double($placed_x) / $dbu}] \
          [expr {double($placed_y) / $dbu}] $orientation]
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# Row pieces under 14 um beside a macro would get no tap, so they are dropped:
# the channels between facing macros carry wires only.
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $level(macro_halo) -halo_width_y $level(macro_halo) -row_min_width 14

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every port sits on the south edge. Port p's request, credit and response
# bits share one slice, west to east in port order, alternating M3 and M5.
# Clock, reset and scan take a slice in the middle.
proc on_track {x layer} {
    set offset [dict get {M3 0.009 M5 0.012} $layer]
    set pitch  [dict get {M3 0.036 M5 0.048} $layer]
    return [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
}

proc place_slice {pins start width} {
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set layer [lindex $::level(pin_layers) [expr {$index % 2}]]
        set x [on_track [expr {$start + ($index + 0.5) * $width / $count}] $layer]
        place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
        incr index
    }
}

set die_width [expr {$core_width + 2 * $margin}]
set end_space 3.0
set middle_width 6.0
set slice_width [expr {($die_width - 2 * $end_space - $middle_width) / 8}]

set x $end_space
for {set port 0} {$port < 8} {incr port} {
    set pins [list "req_valid\[$port\]"]
    for {set bit 0} {$bit < 153} {incr bit} { lappend pins "req_data\[[expr {153 * $port + $bit}]\]" }
    lappend pins "req_credit\[$port\]" "rsp_valid\[$port\]"
    for {set bit 0} {$bit < 72} {incr bit} { lappend pins "rsp_data\[[expr {72 * $port + $bit}]\]" }
    place_slice $pins $x $slice_width
    set x [expr {$x + $slice_width}]
    if {$port == 3} {
        set pins [concat [scan_bus scan_in 16] {rst_n clk scan_en} [scan_bus scan_out 16]]
        place_slice $pins $x $middle_width
        set x [expr {$x + $middle_width}]
    }
}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the supply pins,
# onto which the top drops its M7 straps. The macros' M4 supply bars join the
# M5 straps that cross them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo $level(macro_halo)
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set_routing_layers -signal $level(signal_layers) -clock $level(clock_layers)

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Each request input and each output gets a buffer of its own, so that no
# port meets logic directly. scan_en, held by case analysis, is skipped.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
