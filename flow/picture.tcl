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

# Supply straps would hide the cells
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $env(PICTURE_PNG)
