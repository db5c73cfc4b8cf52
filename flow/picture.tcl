# =============================================================================
# picture.tcl
# Layout picture of a placed level from its DEF
# =============================================================================

# Run by openroad with QT_QPA_PLATFORM=offscreen; the layout tool draws no pictures.
source $env(TECH_DIR)/tech.tcl

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] { read_lef $lef }
if {[info exists env(FLOW_BLOCKS)]} {
    foreach name $env(FLOW_BLOCKS) { read_lef $env(BLOCK_DIR_$name)/$name.lef }
}
read_def $env(PICTURE_DEF)

# Cells under about a fifth of a pixel are not drawn, so the width grows
# with the die. Supply straps would hide the cells.
set block [ord::get_db_block]
set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set width [expr {max(1200, int(5 * $die_width))}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# A picture of the clock nets shows them alone over the cells
if {[info exists env(PICTURE_CLOCK)]} {
    foreach kind {Signal Reset Scan Analog} { lappend options -display_option [list Nets/$kind false] }
}
save_image -width $width {*}$options $env(PICTURE_PNG)
