# =============================================================================
# build.tcl
# Technology set-up and cell lists from the kit
# =============================================================================

# Usage: tclsh flow/tech/build.tcl OUTPUT_DIR ?HANDOFF_DIR?
# Reads the installed ASAP7 platform and writes tech.tcl, tech.mk and rc.tcl,
# and, when HANDOFF_DIR is given, the set-up's plain hand-off files there.

set out_dir [lindex $argv 0]
set handoff_dir [lindex $argv 1]
if {$out_dir eq ""} { error "usage: build.tcl OUTPUT_DIR ?HANDOFF_DIR?" }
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
puts $file [list set tech(rc)                 $out_dir/rc.tcl]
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

# The values fitted to sign-off's extraction on both routed levels replace
# the platform's. The table's commands are copied in, so that a new fit changes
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
puts $file "# rc.tcl, written by flow/tech/build.tcl from flow/tech/rc_fitted.tcl"
puts $file ""
puts $file [string trim [join $table \n]]
puts $file ""
puts $file "# M8 and M9 carry power only; the platform leaves them without resistance"
puts $file "set_layer_rc -layer M8 -resistance 8.4e-3"
puts $file "set_layer_rc -layer M9 -resistance 8.9e-3"
close $file

# -----------------------------------------------------------------------------
# Hand-off to the blocks that follow
# -----------------------------------------------------------------------------

# Plain files for the blocks that start from this flow. They are written from
# tech.tcl and rc.tcl as read back, so that they give exactly what the flow
# reads. Every layout stage's stamp hashes those two files, so neither may
# change for the hand-off.
proc handoff_open {name} {
    global handoff_dir kit_line
    set channel [open $handoff_dir/$name w]
    puts $channel "# $name, written by flow/tech/build.tcl from $kit_line"
    return $channel
}

# Release tag in a kit file's name
proc release_of {file} {
    if {![regexp {_([0-9]{6}[a-z]?)\.(lef|lib)} [file tail $file] -> tag]} { return [file tail $file] }
    return $tag
}

# Nominal conditions in a library's header
proc library_pvt {file} {
    set channel [open $file]
    if {[string match *.gz $file]} { zlib push gunzip $channel }
    set pvt [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(} $line]} break
        if {[regexp {^\s*nom_(process|voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
            dict set pvt $key [expr {$value + 0}]
        }
    }
    close $channel
    foreach key {process voltage temperature} {
        if {![dict exists $pvt $key]} { error "no nom_$key in $file" }
    }
    return $pvt
}

if {$handoff_dir ne ""} {
    file mkdir $handoff_dir

    # Set-up as written
    set reader [interp create -safe]
    set channel [open $out_dir/tech.tcl]
    $reader eval [read $channel]
    close $channel
    array set setup [$reader eval {array get tech}]
    interp delete $reader

    set lib_releases [lsort -unique [lmap file [concat {*}[dict values $libs]] { release_of $file }]]
    set kit_line [format "the kit %s (technology LEF %s, cell LEFs %s, libraries %s)" $setup(platform) \
        [release_of $setup(tech_lef)] [join [lsort -unique [lmap file $setup(cell_lefs) { release_of $file }]] ", "] \
        [join $lib_releases ", "]]

    # -------------------------------------------------------------------------
    # cells.txt
    # -------------------------------------------------------------------------

    # Physical-only cells by LEF class
    set physical_only {}
    foreach lef $setup(cell_lefs) {
        set channel [open $lef]
        set macro ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
            if {$macro ne "" && [regexp {^\s*CLASS\s+([A-Z]+)\s*([A-Z_]*)} $line -> class subclass]} {
                if {$class eq "ENDCAP" || ($class eq "CORE" && $subclass in {SPACER WELLTAP ANTENNACELL})} {
                    lappend physical_only $macro
                }
                set macro ""
            }
        }
        close $channel
    }
    set physical_only [lsort $physical_only]
    if {![llength $physical_only]} { error "no physical-only cell in $setup(cell_lefs)" }

    set xp33 [lsort [lsearch -all -inline -glob $setup(dont_use) *xp33_*]]
    set functions [dict create]
    foreach name $xp33 {
        regexp {^(.*)xp33_ASAP7_75t_([A-Z]+)$} $name -> function suffix
        dict set functions $function $suffix $name
    }

    proc handoff_list {channel name items} {
        puts $channel "list $name [llength $items]"
        foreach item $items { puts $channel $item }
    }

    set channel [handoff_open cells.txt]
    puts $channel "#"
    puts $channel "# The cell lists of the set-up, as build/tech/tech.tcl gives them to synthesis"
    puts $channel "# and layout. A line \"list NAME COUNT\" is followed by COUNT cell names or glob"
    puts $channel "# patterns, one a line, and NAME is the set-up's tech(NAME) where it has one."
    puts $channel "# A line \"limit NAME VALUE UNIT\" is a bound and \"cell ROLE NAME \[PIN\]\" a single"
    puts $channel "# cell. Lines that begin with # are notes."
    puts $channel ""
    puts $channel "# ---- Removed from synthesis and from optimization ----"
    puts $channel ""
    puts $channel "# The xp33 drive of every function, in both threshold voltages, is barred"
    puts $channel "# from synthesis and from every layout repair."
    puts $channel "#"
    set width [tcl::mathfunc::max 8 {*}[lmap function [dict keys $functions] { string length $function }]]
    puts $channel [format "#   %-*s  %-28s %s" $width function LVT SLVT]
    foreach function [lsort [dict keys $functions]] {
        set row [dict get $functions $function]
        puts $channel [format "#   %-*s  %-28s %s" $width $function \
            [expr {[dict exists $row L] ? [dict get $row L] : "-"}] [expr {[dict exists $row SL] ? [dict get $row SL] : "-"}]]
    }
    handoff_list $channel xp33 $xp33
    puts $channel ""
    puts $channel "# Synthesis leaves out the xp33 cells, the flops without a scan twin, and the"
    puts $channel "# scan flops and clock gates, which only scan insertion and the RTL's clock"
    puts $channel "# gate wrappers place."
    handoff_list $channel dont_use_synthesis $setup(dont_use_synthesis)
    puts $channel ""
    puts $channel "# Placement, clock tree and repair leave out the xp33 cells and the flops"
    puts $channel "# without a scan twin. They leave out the SLVT cells below as well, except"
    puts $channel "# where a stage frees them for a timing repair."
    handoff_list $channel dont_use $setup(dont_use)
    puts $channel ""
    puts $channel "# ---- Clock tree ----"
    puts $channel ""
    puts $channel "# The clock tree is built of these LVT buffers and inverters only, none of"
    puts $channel "# xp33, with the root buffer below."
    handoff_list $channel clock_buffers $setup(clock_buffers)
    handoff_list $channel clock_inverters $setup(clock_inverters)
    puts $channel "cell clock_root_buffer $setup(clock_root_buffer)"
    puts $channel ""
    puts $channel "# ---- Threshold voltage ----"
    puts $channel ""
    puts $channel "# SLVT instances are held to this share of the instances at each level."
    puts $channel "# Instances are the standard cells. Physical-only cells (fill, taps and decap,"
    puts $channel "# listed below), macros and hardened blocks are not counted."
    puts $channel "limit slvt_limit_pct $setup(slvt_limit_pct) %"
    puts $channel ""
    puts $channel "# The SLVT cells of the kit's libraries, all functions and drives"
    handoff_list $channel slvt_cells $setup(slvt_cells)
    puts $channel ""
    puts $channel "# Physical-only cells, of class CORE SPACER, CORE WELLTAP, CORE ANTENNACELL or"
    puts $channel "# ENDCAP in the kit's cell LEFs"
    handoff_list $channel physical_only $physical_only
    puts $channel ""
    puts $channel "# ---- Cells by role ----"
    puts $channel ""
    foreach role {hold_buffer tie_high tie_low tap_cell scan_flop} {
        puts $channel "cell $role $setup($role)"
    }
    puts $channel "# Fill of both threshold voltages, for the implant layers. Decap is left out"
    puts $channel "# because it can break spacing to the wires when placed after routing."
    handoff_list $channel fill_cells $setup(fill_cells)
    close $channel

    # -------------------------------------------------------------------------
    # corners.txt
    # -------------------------------------------------------------------------

    set channel [handoff_open corners.txt]
    puts $channel "#"
    puts $channel "# The corners of the set-up and the libraries that each reads, as"
    puts $channel "# build/tech/tech.tcl gives them. Each corner reads the kit's NLDM libraries of"
    puts $channel "# the families [join $families {, }] at LVT and SLVT, and the macro libraries."
    puts $channel "# A line \"corner NAME TAG process P voltage V V temperature T C\" heads each"
    puts $channel "# corner with the nominal conditions in the libraries' headers. Its libraries"
    puts $channel "# follow, each after its threshold voltage or \"macro\"."
    foreach corner {slow fast typical} {
        set files [concat $setup(libs,$corner,LVT) $setup(libs,$corner,SLVT)]
        set conditions [lsort -unique [lmap file $files { library_pvt $file }]]
        if {[llength $conditions] != 1} { error "libraries of $corner differ in their conditions: $conditions" }
        set pvt [lindex $conditions 0]
        puts $channel ""
        puts $channel [format "corner %s %s process %s voltage %s V temperature %s C" $corner \
            [dict get $corner_tag $corner] [dict get $pvt process] [dict get $pvt voltage] [dict get $pvt temperature]]
        foreach vt {LVT SLVT} {
            foreach file $setup(libs,$corner,$vt) { puts $channel [format "  %-5s %s" $vt $file] }
        }
        foreach file $setup(macro_libs) { puts $channel [format "  %-5s %s" macro $file] }
    }
    puts $channel ""
    puts $channel "# The macros have one library each, read at every corner. Their conditions:"
    foreach file $setup(macro_libs) {
        set pvt [library_pvt $file]
        puts $channel [format "#   %s: process %s, %s V, %s C" [file tail $file] \
            [dict get $pvt process] [dict get $pvt voltage] [dict get $pvt temperature]]
    }
    close $channel

    # -------------------------------------------------------------------------
    # wires.txt
    # -------------------------------------------------------------------------

    # Values of rc.tcl, the last command of a layer standing
    set layers [dict create]
    set vias [dict create]
    set wires [dict create]
    set channel [open $out_dir/rc.tcl]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+([^;]*)(?:;#\s*(.*))?$} $line -> command words note]} {
            error "rc.tcl line not understood: $line"
        }
        set options [dict create]
        set words [string trim $words]
        while {[llength $words]} {
            set words [lassign $words option]
            if {$option in {-signal -clock}} {
                dict set options class [string range $option 1 end]
            } else {
                set words [lassign $words value]
                dict set options [string range $option 1 end] $value
            }
        }
        foreach option [dict keys $options] {
            if {$option ni {layer via class resistance capacitance}} { error "rc.tcl option -$option not understood: $line" }
        }
        if {$command eq "set_wire_rc"} {
            set table wires
            set key [dict get $options class]
        } elseif {[dict exists $options via]} {
            set table vias
            set key [dict get $options via]
        } else {
            set table layers
            set key [dict get $options layer]
        }
        if {[dict exists [set $table] $key]} {
            set entry [dict get [set $table] $key]
        } else {
            set entry [dict create resistance - capacitance - note ""]
        }
        if {[string trim $note] ne ""} { dict set entry note [string trim $note] }
        foreach field {resistance capacitance} {
            if {[dict exists $options $field]} { dict set entry $field [dict get $options $field] }
        }
        dict set $table $key $entry
    }
    close $channel

    proc wire_rows {channel table} {
        dict for {key entry} $table {
            set line [format "%-6s  %-12s  %-12s" $key [dict get $entry resistance] [dict get $entry capacitance]]
            if {[dict get $entry note] ne ""} { append line "  # [dict get $entry note]" }
            puts $channel [string trimright $line]
        }
    }

    set channel [handoff_open wires.txt]
    puts $channel "#"
    puts $channel "# The wire values that the flow's estimates use before extraction (placement,"
    puts $channel "# clock tree, repair and global route), as build/tech/rc.tcl sets them. They"
    puts $channel "# are the fit to sign-off's extraction on both routed levels (flow/tech/rc_fitted.tcl)"
    puts $channel "# and the resistance of the power layers M8 and M9. Resistance is in kohm and"
    puts $channel "# capacitance in fF, per um of wire or per via cut. A \"-\" is a value that"
    puts $channel "# rc.tcl does not set and that the kit's technology LEF does not give either."
    puts $channel "# Extraction after routing reads the kit's rules at their installed path,"
    puts $channel "# $setup(rcx_rules), not this table."
    puts $channel ""
    puts $channel "# Routing layers (per um)"
    puts $channel [string trimright [format "%-6s  %-12s  %-12s" "#layer" resistance capacitance]]
    wire_rows $channel $layers
    puts $channel ""
    puts $channel "# Vias (per cut)"
    puts $channel [string trimright [format "%-6s  %-12s  %-12s" "#via" resistance capacitance]]
    wire_rows $channel $vias
    puts $channel ""
    puts $channel "# Placement estimate, before the layers of a wire are known (per um)"
    puts $channel [string trimright [format "%-6s  %-12s  %-12s" "#wire" resistance capacitance]]
    wire_rows $channel $wires
    close $channel

    puts "tech hand-off: cells.txt, corners.txt and wires.txt in $handoff_dir"
}

puts "tech set-up: [llength $weak] xp33 cells barred, [llength $clock_buffers] clock buffers,\
      [llength $clock_inverters] clock inverters, [llength $slvt] SLVT cells"
