# =============================================================================
# build.tcl
# Technology set-up and cell lists from the kit
# =============================================================================

# Usage: tclsh flow/tech/build.tcl OUTPUT_DIR
# Reads the installed ASAP7 platform and writes tech.tcl, tech.mk and rc.tcl.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} { error "usage: build.tcl OUTPUT_DIR" }
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
foreach path [list $platform $lib_dir $lef_dir $platform/rcx_patterns.rules] {
    if {![file exists $path]} { error "kit file missing: $path" }
}

# -----------------------------------------------------------------------------
# Libraries by corner and threshold voltage
# -----------------------------------------------------------------------------

set corner_tag {slow SS fast FF typical TT}
set vt_tag     {LVT L SLVT SL}
set families   {AO INVBUF OA SEQ SIMPLE}

proc library_file {family vt corner} {
    global lib_dir
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
    # SIMPLE has a second FF release; the 211120 one matches the other families
    set found [lsort $found]
    if {![llength $found]} { error "no $family $vt $corner library in $lib_dir" }
    return [lindex $found 0]
}

proc cell_names {file} {
    set channel [open $file]
    if {[string match *.gz $file]} { zlib push gunzip $channel }
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { lappend names $name }
    }
    close $channel
    return $names
}

set libs [dict create]
set cells [dict create]
dict for {corner tag} $corner_tag {
    dict for {vt suffix} $vt_tag {
        foreach family $families {
            set file [library_file $family $vt $tag]
            dict lappend libs $corner,$vt $file
            if {$corner eq "slow"} { dict lappend cells $vt {*}[cell_names $file] }
        }
    }
}

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------

# xp33 drive of every function, in every threshold voltage
set weak {}
dict for {vt names} $cells {
    foreach name $names { if {[string match *xp33_* $name]} { lappend weak $name } }
}
if {[llength $weak] < 20} { error "found only [llength $weak] xp33 cells; library names changed?" }

# Flops without a scan twin, and the cells that only scan insertion and RTL wrappers place
set no_scan_twin {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set placed_by_hand {SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

set slvt [dict get $cells SLVT]

# Clock tree: LVT buffers and inverters only, none of xp33
set clock_buffers {}
set clock_inverters {}
foreach name [dict get $cells LVT] {
    if {$name in $weak} continue
    if {[regexp {^BUFx[0-9]+f?_} $name]} { lappend clock_buffers $name }
    if {[regexp {^(INVx[0-9]+|CKINVDCx[0-9p]+)_} $name]} { lappend clock_inverters $name }
}
foreach name [concat $clock_buffers $clock_inverters] {
    if {![string match *_ASAP7_75t_L $name]} { error "clock cell $name is not LVT" }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set macros {fakeram_256x64 fakeregfile_128x64}
set macro_lefs [lmap name $macros { file join $lef_dir $name.lef }]
set macro_libs [lmap name $macros { file join $lib_dir $name.lib }]
foreach file [concat $macro_lefs $macro_libs] {
    if {![file exists $file]} { error "macro view missing: $file" }
}

# -----------------------------------------------------------------------------
# tech.tcl
# -----------------------------------------------------------------------------

set file [open $out_dir/tech.tcl w]
puts $file "# tech.tcl, written by flow/tech/build.tcl from $platform"
puts $file ""
puts $file [list set tech(platform)        $platform]
puts $file [list set tech(tech_lef)        $lef_dir/asap7_tech_1x_201209.lef]
puts $file [list set tech(cell_lefs)       [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]]
puts $file [list set tech(macro_lefs)      $macro_lefs]
puts $file [list set tech(macro_libs)      $macro_libs]
puts $file [list set tech(macros)          $macros]
foreach corner {slow fast typical} {
    puts $file [list set tech(libs,$corner,LVT)  [dict get $libs $corner,LVT]]
    puts $file [list set tech(libs,$corner,SLVT) [dict get $libs $corner,SLVT]]
}
puts $file [list set tech(dont_use_synthesis) [concat $weak $no_scan_twin $placed_by_hand]]
puts $file [list set tech(dont_use)           [concat $weak $no_scan_twin]]
puts $file [list set tech(slvt_cells)         $slvt]
puts $file [list set tech(clock_buffers)      $clock_buffers]
puts $file [list set tech(clock_inverters)    $clock_inverters]
puts $file [list set tech(clock_root_buffer)  BUFx16f_ASAP7_75t_L]
puts $file [list set tech(hold_buffer)        BUFx2_ASAP7_75t_L]
puts $file [list set tech(tie_high)           {TIEHIx1_ASAP7_75t_L H}]
puts $file [list set tech(tie_low)            {TIELOx1_ASAP7_75t_L L}]
puts $file [list set tech(tap_cell)           TAPCELL_ASAP7_75t_L]
# Fill of both threshold voltages, for the implant layers. No decap: placed
# after routing, decap cells can break spacing to the wires.
puts $file [list set tech(fill_cells)         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}]
puts $file [list set tech(scan_flop)          SDFHx1_ASAP7_75t_L]
puts $file [list set tech(site)               asap7sc7p5t]
puts $file [list set tech(tracks)             $platform/openRoad/make_tracks.tcl]
puts $file [list set tech(rcx_rules)          $platform/rcx_patterns.rules]
puts $file [list set tech(rc)                 [file normalize $out_dir/rc.tcl]]
puts $file [list set tech(slvt_limit_pct)     35]
close $file

# -----------------------------------------------------------------------------
# tech.mk, for the synthesis rules
# -----------------------------------------------------------------------------

set file [open $out_dir/tech.mk w]
puts $file "# tech.mk, written by flow/tech/build.tcl"
puts $file "TECH_LIBS_SLOW_LVT := [dict get $libs slow,LVT]"
puts $file "TECH_MACRO_LIBS    := $macro_libs"
puts $file "TECH_MACRO_LEFS    := $macro_lefs"
close $file

# -----------------------------------------------------------------------------
# rc.tcl, per-layer values before extraction
# -----------------------------------------------------------------------------

# The values fitted to extraction on the routed bank group replace the
# platform's. The table's commands are copied in, so that a new fit changes
# rc.tcl and with it the stages' stamps.
set fitted [file join [file dirname [file normalize [info script]]] rc_fitted.tcl]
if {![file exists $fitted]} { error "fitted wire table missing: $fitted" }
set channel [open $fitted]
set table [split [string trim [read $channel]] \n]
close $channel
set rules [lsearch -all -glob $table {# ====*}]
if {[llength $rules] < 2} { error "$fitted has no banner" }
set table [lrange $table [expr {[lindex $rules 1] + 1}] end]

set file [open $out_dir/rc.tcl w]
puts $file "# rc.tcl, written by flow/tech/build.tcl from $fitted"
puts $file ""
puts $file [string trim [join $table \n]]
puts $file ""
puts $file "# M8 and M9 carry power only; the platform leaves them without resistance"
puts $file "set_layer_rc -layer M8 -resistance 8.4e-3"
puts $file "set_layer_rc -layer M9 -resistance 8.9e-3"
close $file

puts "tech set-up: [llength $weak] xp33 cells barred, [llength $clock_buffers] clock buffers,\
      [llength $clock_inverters] clock inverters, [llength $slvt] SLVT cells"
