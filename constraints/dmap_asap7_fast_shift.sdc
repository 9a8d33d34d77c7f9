# ----------------------------------------------------------------------------
# dmap_asap7_fast_shift.sdc    Scan shift mode of the 1.25 GHz grade
# ----------------------------------------------------------------------------

set dmap_mode shift
source [file join [file dirname [info script]] dmap_asap7_fast.sdc]
