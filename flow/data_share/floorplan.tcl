# =============================================================================
# floorplan.tcl
# Top level outline, groups, pins and power grid
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Band and corridor widths
# -----------------------------------------------------------------------------

# The groups own M1 to M6 and M7 runs north-south, so every east-west wire of
# the top runs in the router band, and the corridor carries the buses of
# u_group3 and of the ordering unit north. Cut counts (wires):
#
#   cut                              requests  responses  other  total
#   band, vertical cut under u_group1    1490       1460    150   3100
#   corridor, horizontal cut             1740       1170     50   2960
#   north band, vertical cut (ring)      1230          0     70   1300
#
# Each port's request bus runs the length of the band to the staging
# registers of all four targets, so every cut of the band carries all eight
# (8 x 154), and the appends of the ports beyond the corridor (4 x 63). Under
# u_group1 it also carries the responses of u_group2 to ports 0 to 3, of
# u_group0, u_group3 and the ordering unit to ports 4 to 7, and about half of
# u_group1's own (8 x 73 x 2.5). The corridor carries u_group3's requests
# (8 x 154) and the appends (8 x 63) north, and the responses of u_group3 and
# of the ordering unit (2 x 8 x 73) south. The first counts left out the
# ordering unit's traffic and most responses. Global routing then found 6,062
# nets crossing the corridor's ends on 6,208 tracks, and after repair 3,151
# nets crossing the band under u_group1 on 3,113 tracks.
#
# Horizontal wires use M4 and M6 and a fifth of M2, vertical ones M5 and M7
# and a fifth of M3, each filled to the track use below.
proc tracks_per_um {layers} {
    set total 0.0
    foreach {layer share} $layers {
        set total [expr {$total + $share / [[[ord::get_db_tech] findLayer $layer] getPitch] * 1000.0}]
    }
    return $total
}
set horizontal [expr {[tracks_per_um {M2 0.2 M4 1.0 M6 1.0}] * $level(track_use)}]
set vertical   [expr {[tracks_per_um {M3 0.2 M5 1.0 M7 1.0}] * $level(track_use)}]

set row_height 0.270
set site_width 0.054
proc to_rows {length} { expr {ceil($length / $::row_height) * $::row_height} }
proc to_sites {length} { expr {ceil($length / $::site_width) * $::site_width} }

set band     [to_rows  [expr {$level(band_wires) / $horizontal}]]
set corridor [to_sites [expr {$level(corridor_wires) / $vertical}]]
set north    [to_rows  [expr {$level(north_wires) / $horizontal}]]
puts [format "floorplan: band %.1f um, corridor %.1f um, north band %.1f um" $band $corridor $north]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Groups u_group0 to u_group2 stand in a row above the band, u_group3 above
# u_group0 across the north band. The northeast quarter is notched out for the
# dispatcher, down to the top of the row.
set groups {}
foreach index {0 1 2 3} {
    set inst [$block findInst u_group$index]
    if {$inst eq "NULL"} { error "no instance u_group$index" }
    lappend groups $inst
}
set group_master [[lindex $groups 0] getMaster]
set group_width  [expr {double([$group_master getWidth]) / $dbu}]
set group_height [expr {double([$group_master getHeight]) / $dbu}]

set margin $level(core_margin)
set core_width  [to_sites [expr {3 * $group_width + $corridor + $level(group_channel)}]]
set core_height [to_rows  [expr {$band + 2 * $group_height + $north}]]
set notch_x     [to_sites [expr {$core_width / 2}]]
set notch_y     [expr {$band + $group_height}]

set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xn [expr {$x0 + $notch_x}]
set yn [expr {$y0 + $notch_y}]
set die_x1 [expr {$x1 + $margin}]
set die_y1 [expr {$y1 + $margin}]
set die_xn [expr {$xn + $margin}]
set die_yn [expr {$yn + $margin}]

initialize_floorplan -site $tech(site) \
    -die_area  [list 0 0  $die_x1 0  $die_x1 $die_yn  $die_xn $die_yn  $die_xn $die_y1  0 $die_y1] \
    -core_area [list $x0 $y0  $x1 $y0  $x1 $yn  $xn $yn  $xn $y1  $x0 $y1]
source $tech(tracks)
puts [format "floorplan: die %.1f x %.1f um, notch %.1f x %.1f um" \
      $die_x1 $die_y1 [expr {$die_x1 - $die_xn}] [expr {$die_y1 - $die_yn}]]

# -----------------------------------------------------------------------------
# Bank groups
# -----------------------------------------------------------------------------

# Every group keeps R0, with its pin edge south and port 0 to the west, so
# that layer directions hold and the requester ports line up below.
set row_y [expr {$y0 + $band}]
set group_sites [list \
    [list $x0                                                                  $row_y] \
    [list [expr {$x0 + $group_width + $corridor}]                              $row_y] \
    [list [expr {$x0 + 2 * $group_width + $corridor + $level(group_channel)}]  $row_y] \
    [list $x0                                  [expr {$row_y + $group_height + $north}]]]
foreach inst $groups site $group_sites {
    place_macro -macro_name [$inst getName] -location $site -orientation R0
}

# -----------------------------------------------------------------------------
# Ordering unit memories
# -----------------------------------------------------------------------------

# Both register files stand against the notch, stacked up from its inner
# corner above the dispatcher pins, with their pins west towards the ordering
# logic. The logic settles near the corridor's top, between its traffic and
# the memories, and with the memories at the top of the die the reads to the
# counters crossed 200 to 300 um and missed by up to 167 ps at the tree.
set files [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $files] != 2} { error "expected 2 register files, found [llength $files]" }
set file_master  [[$block findInst [lindex $files 0]] getMaster]
set file_width   [expr {double([$file_master getWidth]) / $dbu}]
set file_height  [expr {double([$file_master getHeight]) / $dbu}]
set x [expr {$xn - [to_sites [expr {$file_width + $level(file_setback)}]]}]
set y [to_rows [expr {$yn + $level(file_clearance)}]]
foreach name $files {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set y [to_rows [expr {$y + $file_height + 2 * $level(macro_halo)}]]
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

# Row pieces under 14 um would get no tap, so they are dropped. The channel
# between u_group1 and u_group2 is one of them and stays plain.
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $level(macro_halo) -halo_width_y $level(macro_halo) -row_min_width 14

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc on_track {position layer} {
    set offset [dict get {M3 0.009 M4 0.012 M5 0.012 M6 0.016} $layer]
    set pitch  [dict get {M3 0.036 M4 0.048 M5 0.048 M6 0.064} $layer]
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

# Pins spread evenly along one stretch of an edge, alternating two layers.
# Outer edges take the pins to the die boundary. Pins on the notch edges are
# drawn inside the die against the edge, since the notch is no boundary that
# the pin placer moves pins onto. The routed layout moves them off the edge
# (finish.tcl).
proc place_stretch {pins edge start length layers} {
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [on_track [expr {$start + ($index + 0.5) * $length / $count}] $layer]
        switch [lindex $edge 0] {
            south  { place_pin -pin_name $pin -layer $layer -location [list $along 0] -force_to_die_boundary }
            west   { place_pin -pin_name $pin -layer $layer -location [list 0 $along] -force_to_die_boundary }
            notch_south {
                set y [expr {[lindex $edge 1] - 0.1}]
                place_pin -pin_name $pin -layer $layer -location [list $along $y] -pin_size {0.024 0.2}
            }
            notch_west {
                set x [expr {[lindex $edge 1] - 0.1}]
                place_pin -pin_name $pin -layer $layer -location [list $x $along] -pin_size {0.2 0.024}
            }
        }
        incr index
    }
}

# Requester ports on the south edge, port 0 at the west end. Clock and reset
# enter at the foot of the corridor, where the clock root stands.
set end_space 3.0
set root_width 4.0
set root_x [expr {$x0 + $group_width + $corridor / 2}]
set slice [expr {($die_x1 - 2 * $end_space - $root_width) / 8}]
set x $end_space
for {set port 0} {$port < 8} {incr port} {
    set port_start($port) $x
    set pins [list "req_valid\[$port\]" "req_ready\[$port\]"]
    for {set bit 0} {$bit < 160} {incr bit} { lappend pins "req_data\[[expr {160 * $port + $bit}]\]" }
    lappend pins "rsp_valid\[$port\]" "rsp_ready\[$port\]"
    for {set bit 0} {$bit < 72} {incr bit} { lappend pins "rsp_data\[[expr {72 * $port + $bit}]\]" }
    if {$x < $root_x && $x + $slice > $root_x} {
        set split [expr {$root_x - $root_width / 2 - $x}]
        set part [expr {int(round([llength $pins] * $split / $slice))}]
        place_stretch [lrange $pins 0 [expr {$part - 1}]] south $x $split $level(pin_layers)
        place_stretch {clk rst_n} south [expr {$x + $split}] $root_width $level(pin_layers)
        place_stretch [lrange $pins $part end] south [expr {$x + $split + $root_width}] \
            [expr {$slice - $split}] $level(pin_layers)
        set x [expr {$x + $slice + $root_width}]
    } else {
        place_stretch $pins south $x $slice $level(pin_layers)
        set x [expr {$x + $slice}]
    }
    set port_end($port) $x
}

# Scan on the west edge beside the band, the register ring beside the north
# band, where the ring node stands. Neither may face a group, which blocks
# the layers of side pins.
set scan_pins [concat scan_en [scan_bus scan_in 8] [scan_bus scan_out 8] \
    [scan_bus scan_part_in 64] [scan_bus scan_part_out 64]]
place_stretch $scan_pins west [expr {$y0 + 2}] [expr {$band - 4}] $level(side_layers)

set ring_pins [concat {rr_clk rr_rst_n rr_in_valid} [scan_bus rr_in_data 8] rr_out_valid [scan_bus rr_out_data 8]]
place_stretch $ring_pins west [expr {$row_y + $group_height + 2}] [expr {$north - 4}] $level(side_layers)

# Dispatcher on both notch edges, near the inner corner
set dispatcher [concat {disp_valid disp_ready} [scan_bus disp_wave_id 16]]
place_stretch [lrange $dispatcher 0 8] [list notch_south $die_yn] [expr {$die_xn + 2}] 6 {M5 M5}
place_stretch [lrange $dispatcher 9 end] [list notch_west $die_xn] [expr {$die_yn + 2}] 6 {M4 M4}

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# The cell grid repeats the groups' rails and M5/M6 straps. M7 straps cross
# everything and drop onto the groups' M6 supply pins; M8 and M9 carry power
# down from the bumps. Via cut pitches keep the deck's V6 and V8 spacing.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
set top_spacing [expr {$level(top_strap_pitch) / 2 - 1.6}]
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing $top_spacing -pitch $level(top_strap_pitch) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing $top_spacing -pitch $level(top_strap_pitch) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name groups -macro -cells bank_group -halo $level(macro_halo)
add_pdn_connect -grid groups -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name files -macro -cells fakeregfile_128x64 -halo $level(macro_halo)
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch $level(file_strap_pitch) -offset 0.3
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set_routing_layers -signal $level(signal_layers) -clock $level(clock_layers)

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Each input and output that switches gets a buffer of its own, so that no
# port meets logic directly. scan_en, held by case analysis, is skipped.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Left free, the placer drew the response merges of ports 1 to 3 100 to 150
# um up the corridor, and their wires came back down to the band through the
# corridor's foot at four to six times their length.
proc hold_region {name box pattern} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box xa ya xb yb
    odb::dbBox_create $region [expr {int($xa * $dbu)}] [expr {int($ya * $dbu)}] \
        [expr {int($xb * $dbu)}] [expr {int($yb * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { $group addInst $inst }
    }
    set count [llength [$group getInsts]]
    if {$count == 0} { error "region $name holds no cell" }
    puts [format "floorplan: region %-10s holds %5d cells in (%.1f %.1f) to (%.1f %.1f)" $name $count $xa $ya $xb $yb]
}

# Each port's stage and response merge stand over the port's own pins, above
# a strip along the edge that is left to the port buffers. Regions are closed
# to the cells of no region, clock and repair buffers among them, so the rest
# of the band, the corridor and the north band stay free.
set port_bottom [expr {$y0 + $level(port_buffer_strip)}]
set port_top [expr {$y0 + $level(port_region_depth)}]
for {set port 0} {$port < 8} {incr port} {
    hold_region port_$port [list $port_start($port) $port_bottom $port_end($port) $port_top] \
        [format {^ports\\\[%d\\\]\.} $port]
}

# -----------------------------------------------------------------------------
# Corridor foot
# -----------------------------------------------------------------------------

# The trial route after placement left up to 1,357 violations in a 4.6 um
# tile at the corners where the corridor meets the band, which asked for up
# to 146% of their tracks. The placer keeps cells out of them, so that the
# tracks carry the wires that turn into the corridor. The blockages are soft
# because the taps and row ends stand there already.
set half $level(foot_keepout)
foreach corner [list [[[$block findInst u_group0] getBBox] xMax] [[[$block findInst u_group1] getBBox] xMin]] {
    set x [expr {double($corner) / $dbu}]
    create_blockage -soft -region [list [expr {$x - $half}] [expr {$row_y - 0.8 * $half}] \
        [expr {$x + $half}] [expr {$row_y + 0.4 * $half}]]
}
