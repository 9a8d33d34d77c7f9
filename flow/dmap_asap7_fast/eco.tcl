# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# Setup is mended by threshold swaps and sizes in place, which keep the
# footprint and the wires' ends, before any hold buffer is added. In ps.
set eco_setup_moves  {vt_swap size}
set eco_setup_margin 5.0
set eco_hold_margin  3.0
