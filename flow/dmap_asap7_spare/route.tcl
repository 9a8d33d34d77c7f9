# ----------------------------------------------------------------------------
# route.tcl    Routing and fill settings of the spare base
# ----------------------------------------------------------------------------

# dmap_asap7's layers, fill and extraction rules
source [file join [file dirname [info script]] .. dmap_asap7 route.tcl]
