# ----------------------------------------------------------------------------
# setup.tcl    Libraries and settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# The grade lays out dmap_asap7's top with that level's libraries, timing
# and settings. Those link the design by DESIGN_NAME, which names the grade
# here, so the top's name stands in while they are read.
set grade $::env(DESIGN_NAME)
set ::env(DESIGN_NAME) dmap_asap7
source [file join [file dirname [info script]] .. dmap_asap7 setup.tcl]
set ::env(DESIGN_NAME) $grade

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set signal_layers  M2-M6
set clock_layers   M4-M6
