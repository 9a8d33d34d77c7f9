# ----------------------------------------------------------------------------
# route.tcl    Routing and fill settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# dmap_asap7's layers, buffers, fill and extraction rules
source [file join [file dirname [info script]] .. dmap_asap7 route.tcl]
