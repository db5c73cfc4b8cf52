# =============================================================================
# clock.tcl
# Bank group clock tree
# =============================================================================

# The SRAM clock pins hang on the register tree, not on a macro tree of their
# own, which would clock them well before the flops around them.
set sram_clocks [flow_detach_macro_clocks fakeram_256x64 clk]

clock_tree_synthesis \
    -buf_list [concat $tech(clock_buffers) $tech(clock_inverters)] \
    -root_buf $tech(clock_root_buffer) \
    -sink_clustering_buffer BUFx4_ASAP7_75t_L \
    -sink_clustering_size 24 \
    -max_skew 30

flow_attach_macro_clocks $sram_clocks BUFx12f_ASAP7_75t_L
