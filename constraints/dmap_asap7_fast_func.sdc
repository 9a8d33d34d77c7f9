# ----------------------------------------------------------------------------
# dmap_asap7_fast_func.sdc    Functional mode of the 1.25 GHz grade
# ----------------------------------------------------------------------------

set dmap_mode func
source [file join [file dirname [info script]] dmap_asap7_fast.sdc]
