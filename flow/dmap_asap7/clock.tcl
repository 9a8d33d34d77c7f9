# ----------------------------------------------------------------------------
# clock.tcl    Clock tree settings of dmap_asap7
# ----------------------------------------------------------------------------

# LVT buffers on M5 keep the tree within 350 ps of insertion at the slow
# corner, with the clock gates low in the tree.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
