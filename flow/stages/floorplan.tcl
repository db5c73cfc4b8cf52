# =============================================================================
# floorplan.tcl
# Netlist to floorplan with scan flops and grid
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/scan.tcl
source $flow(dir)/$flow(level)/setup.tcl

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

flow_read_lefs
flow_read_libs slow
read_verilog $env(FLOW_NETLIST)
link_design $flow(level)
flow_constraints

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Chains are stitched in netlist order here and again by location once the
# cells are placed.
scan_swap scan_en
level_stitch 1

# -----------------------------------------------------------------------------
# Outline, macros, pins and grid
# -----------------------------------------------------------------------------

source $flow(dir)/$flow(level)/floorplan.tcl

flow_report floorplan
flow_save floorplan
