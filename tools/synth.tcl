# =============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# =============================================================================

# Run as: gatesyn tools/synth.tcl, with these variables in the environment
#   SYNTH_TOP        top module
#   SYNTH_RTL        source files in compile order
#   SYNTH_SDC        constraints of the functional mode
#   SYNTH_OUT        output folder
#   SYNTH_BLACKBOX   modules hardened apart (optional)
#   SYNTH_BOX_LIBS   their timing views (optional)
#   TECH_DIR         technology set-up from flow/tech/build.tcl

source $env(TECH_DIR)/tech.tcl
set top     $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

proc environment_list {name} {
    if {![info exists ::env($name)]} { return {} }
    return [string trim $::env($name)]
}

set_thread_count 8

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT only: SLVT is left to timing repair in layout, where its share is counted
read_liberty {*}$tech(libs,slow,LVT)
read_liberty {*}$tech(macro_libs)
foreach view [environment_list SYNTH_BOX_LIBS] { read_liberty $view }
set_dont_use -quiet $tech(dont_use_synthesis)

read_lef $tech(tech_lef) [lindex $tech(cell_lefs) 0] {*}$tech(macro_lefs)
# The wire values source the platform's file, which must be readable
set env(PLATFORM_DIR) $tech(platform)
flow_source $tech(rc)

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the netlist stays provable
# against the RTL and the scan swap finds every flop.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

set sources {}
foreach file [environment_list SYNTH_RTL] {
    if {$file ni $sources} { lappend sources $file }
}
set options [list -top $top]
foreach box [environment_list SYNTH_BLACKBOX] { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

synthesize -effort high

report_results                 > $out_dir/results.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_cell_usage -flat        > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
write_netlist -flat $out_dir/netlist.v
write_register_record -flat $out_dir/registers.tsv
