# ----------------------------------------------------------------------------
# fill.tcl    Density fill of the derivative's routed layout
# ----------------------------------------------------------------------------

# Release 1.2's fill stage and settings, on the routed layout of this level
source [file join [file dirname [info script]] .. dmap_ihp fill.tcl]
