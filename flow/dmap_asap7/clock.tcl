# ----------------------------------------------------------------------------
# clock.tcl    Clock tree settings of dmap_asap7
# ----------------------------------------------------------------------------

# LVT buffers on M5 keep the tree within 350 ps of insertion at the slow
# corner. The clock gates of the RTL are sized to their banks and stay as
# they are, each the root of its own branch.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -max_skew 40
set_propagated_clock [all_clocks]

# Repair after the tree, in ps
set setup_margin 5.0
set hold_margin  3.0
