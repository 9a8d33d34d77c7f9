# ----------------------------------------------------------------------------
# dmap_ihp_func.sdc    Functional mode of dmap_ihp
# ----------------------------------------------------------------------------

set dmap_mode func
source [file join [file dirname [info script]] dmap_ihp.sdc]
