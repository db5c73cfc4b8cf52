# =============================================================================
# cts.tcl
# Clock tree and repair behind it
# =============================================================================

source $env(FLOW_DIR)/lib.tcl
source $flow(dir)/scan.tcl
source $flow(dir)/$flow(level)/setup.tcl

flow_open place {slow fast}
flow_bar_slvt

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

source $flow(dir)/$flow(level)/clock.tcl
detailed_placement

# Chains follow the leaves of the tree
level_stitch $level(chains) scan_order_by_leaf

# The SDC is read again behind the tree, so that port delays count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
flow_constraints
estimate_parasitics -placement
report_clock_skew > $flow(reports)/cts.skew.rpt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

flow_allow_slvt
repair_timing -setup -setup_margin $level(cts_setup_margin)
flow_bar_slvt
repair_timing -hold -hold_margin $level(cts_hold_margin)
detailed_placement
check_placement
flow_check_vt_mix

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 > $flow(reports)/cts.hold.rpt
flow_report cts
flow_save cts
