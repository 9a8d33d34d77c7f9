# ----------------------------------------------------------------------------
# dmap_ihp_shift.sdc    Scan shift mode of dmap_ihp
# ----------------------------------------------------------------------------

set dmap_mode shift
source [file join [file dirname [info script]] dmap_ihp.sdc]
