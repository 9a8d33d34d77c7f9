# ----------------------------------------------------------------------------
# setup.tcl    Libraries and settings of the low-power derivative
# ----------------------------------------------------------------------------

# The derivative lays out dmap_ihp's top with that level's libraries, timing
# and settings. Those link the design by DESIGN_NAME, which names the
# derivative here, so the top's name stands in while they are read.
set derivative $::env(DESIGN_NAME)
set ::env(DESIGN_NAME) dmap_ihp
source [file join [file dirname [info script]] .. dmap_ihp setup.tcl]
set ::env(DESIGN_NAME) $derivative

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# dmap_ihp's layers, restated for the floorplan check, which reads them here
set signal_layers  Metal2-Metal5
set clock_layers   Metal2-Metal5
