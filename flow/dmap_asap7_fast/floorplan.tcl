# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, grid, pins and regions of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# The grade takes dmap_asap7's place in the column, so its outline, pin
# plan, power grid and regions are that level's.
source [file join [file dirname [info script]] .. dmap_asap7 floorplan.tcl]
