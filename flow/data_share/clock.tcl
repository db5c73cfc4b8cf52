# =============================================================================
# clock.tcl
# Top level clock trees
# =============================================================================

# The register files hang on the register tree, not on a macro tree. The
# groups keep their clock pins on the tree, which balances them by the
# insertion delay that their timing views give.
set file_clocks [concat \
    [flow_detach_macro_clocks fakeregfile_128x64 wclk] \
    [flow_detach_macro_clocks fakeregfile_128x64 rclk]]

clock_tree_synthesis \
    -buf_list [concat $tech(clock_buffers) $tech(clock_inverters)] \
    -root_buf $tech(clock_root_buffer) \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L \
    -sink_clustering_size 24 \
    -max_skew 30

flow_attach_macro_clocks $file_clocks BUFx12f_ASAP7_75t_L
