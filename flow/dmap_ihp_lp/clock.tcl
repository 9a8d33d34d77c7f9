# ----------------------------------------------------------------------------
# clock.tcl    Clock tree settings of the derivative
# ----------------------------------------------------------------------------

# The tree is built to 0.18 ns of slew at the slow corner, under the SDC's
# 0.20 ns with room for the fill's capacitance. Size 2 buffers drive the
# register clusters, and the roots of the gated trees take the size that
# their load needs: dmap_ihp's size 16 at every root and its sharper leaves
# drew 4.4 mW more on the workload after the tree.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_2 -max_skew 0.25 -max_slew 0.18
set_propagated_clock [all_clocks]

# Repair after the tree, in ns
# The fill took up to 0.11 ns of setup from the routed layout, on the named
# cones of a pair's fold counter, so setup is repaired to 0.22 ns.
set setup_margin 0.22
set hold_margin  0.03
