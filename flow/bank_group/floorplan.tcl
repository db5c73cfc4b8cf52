# =============================================================================
# floorplan.tcl
# Bank group outline, macros, pins and power grid
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Core size
# -----------------------------------------------------------------------------

# The core is square and holds cells and macros at the starting utilization.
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

set row_height 0.270
set site_width 0.054
set side [expr {sqrt(($cell_area + $macro_area) / $level(utilization))}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($rows * $row_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set margin $level(core_margin)
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
      $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $tech(site) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $tech(tracks)

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The eight banks form a U that opens to the south, where the port queues sit.
# Each column holds three macros with their pins towards the middle: the west
# column mirrored (MY), the east column as drawn (R0). The two inner macros of
# the north row face the corner ones across a channel for their ALUs.
set macro_width  [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set west  $margin
set east  [expr {$margin + $core_width - $macro_width}]
set top   [expr {$margin + $core_height - $macro_height}]
set gap   [expr {($core_width - 4 * $macro_width) / 3}]

set lower [expr {$top - 2 * $macro_height}]
set upper [expr {$top - $macro_height}]
set bank_sites [list \
    [list $west                                  $lower MY] \
    [list $west                                  $upper MY] \
    [list $west                                  $top   MY] \
    [list [expr {$west + $macro_width + $gap}]   $top   R0] \
    [list [expr {$east - $macro_width - $gap}]   $top   MY] \
    [list $east                                  $top   R0] \
    [list $east                                  $upper R0] \
    [list $east                                  $lower R0]]

set banks [lsort -dictionary [lmap inst $macros { $inst getName }]]
foreach name $banks site $bank_sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $level(macro_halo) -halo_width_y $level(macro_halo)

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
