# =============================================================================
# place.tcl
# Global and detailed placement with timing repair
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/scan.tcl
source $flow(dir)/$flow(level)/setup.tcl

flow_open floorplan slow
flow_bar_slvt

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven {*}$level(place_options) -density $level(density)

# Chains follow the placement, one band of the core each, and the placer then
# pulls their flops together.
level_stitch $level(chains)
global_placement -incremental -density $level(density)

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

# SLVT is free for setup repair only, and its share is checked after it
flow_allow_slvt
repair_timing -setup -setup_margin $level(place_setup_margin)
flow_bar_slvt
detailed_placement
check_placement
flow_check_vt_mix

estimate_parasitics -placement
flow_report place
flow_save place

# -----------------------------------------------------------------------------
# Congestion
# -----------------------------------------------------------------------------

# A trial route of a copy, which leaves the design as it is
set_routing_layers -signal $level(signal_layers) -clock $level(clock_layers)
set_global_routing_layer_adjustment $level(signal_layers) $level(layer_adjustment)
flow_check_routability $flow(reports)/place.congestion.rpt
flow_congestion_map $flow(reports)/place.congestion.rpt $flow(reports)/place.congestion.map
