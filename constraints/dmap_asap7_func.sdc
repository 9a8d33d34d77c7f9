# ----------------------------------------------------------------------------
# dmap_asap7_func.sdc    Functional mode of dmap_asap7
# ----------------------------------------------------------------------------

set dmap_mode func
source [file join [file dirname [info script]] dmap_asap7.sdc]
