# ----------------------------------------------------------------------------
# dmap_asap7_shift.sdc    Scan shift mode of dmap_asap7
# ----------------------------------------------------------------------------

set dmap_mode shift
source [file join [file dirname [info script]] dmap_asap7.sdc]
