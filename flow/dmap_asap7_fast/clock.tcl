# ----------------------------------------------------------------------------
# clock.tcl    Clock tree settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# The release's tree: LVT buffers on M5, one branch for each clock gate
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -max_skew 40
set_propagated_clock [all_clocks]

# Repair after the tree, in ps
set setup_margin 5.0
set hold_margin  3.0
