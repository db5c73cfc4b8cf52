# =============================================================================
# extract.tcl
# Open extraction of a routed DEF to SPEF
# =============================================================================

foreach lef $env(EXTRACT_LEFS) { read_lef $lef }
read_def $env(EXTRACT_DEF)

# The rules hold no via resistance, nor does a DEF read with the kit's LEF
foreach {layer ohms} $env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(EXTRACT_RULES)
write_spef $env(EXTRACT_SPEF)
