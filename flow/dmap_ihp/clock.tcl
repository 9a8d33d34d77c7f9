# ----------------------------------------------------------------------------
# clock.tcl    Clock tree settings of dmap_ihp
# ----------------------------------------------------------------------------

# The library's fanout limit of 8 binds the tree too, leaves included. The
# long wire from the clk pin is buffered as the tree is built, so the root
# needs no distance between buffers.
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -balance_levels \
    -max_skew 0.25
set_propagated_clock [all_clocks]

# Repair after the tree, in ns
# The flow's estimates, with the platform's cut resistances, read about
# 0.07 ns more setup slack at the slow corner than sign-off's extraction,
# so setup is repaired to 0.12 ns.
set setup_margin 0.12
set hold_margin  0.03
