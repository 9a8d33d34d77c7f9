# ----------------------------------------------------------------------------
# setup.tcl    Libraries and settings of the metal-only change
# ----------------------------------------------------------------------------

# dmap_asap7's libraries, timing and settings, which link the design by
# DESIGN_NAME, so the top's name stands in while they are read
set level_name $::env(DESIGN_NAME)
set ::env(DESIGN_NAME) dmap_asap7
source [file join [file dirname [info script]] .. dmap_asap7 setup.tcl]
set ::env(DESIGN_NAME) $level_name

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# dmap_asap7's layers, restated for the floorplan check, which reads them here
set signal_layers  M2-M6
set clock_layers   M4-M6
