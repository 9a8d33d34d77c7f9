# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, grid, pins and regions of the derivative
# ----------------------------------------------------------------------------

# The derivative takes release 1.2's place in the column, so its outline,
# pin plan and power grid are dmap_ihp's.
source [file join [file dirname [info script]] .. dmap_ihp floorplan.tcl]
