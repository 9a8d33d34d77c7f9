# ----------------------------------------------------------------------------
# route.tcl    Routing and fill settings of the derivative
# ----------------------------------------------------------------------------

# dmap_ihp's layers, buffers, fill cells and extraction rules
source [file join [file dirname [info script]] .. dmap_ihp route.tcl]

# The derivative's first global routes left two tracks over on Metal2 and
# Metal3 at one gcell each, beside free tracks, at dmap_ihp's shares.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45

# Repair at global route, in ns, as after the tree
set setup_margin 0.22
