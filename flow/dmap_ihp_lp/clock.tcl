# ----------------------------------------------------------------------------
# clock.tcl    Clock tree settings of the derivative
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. dmap_ihp clock.tcl]
