# ----------------------------------------------------------------------------
# eco.tcl    Timing ECO settings of the 1.25 GHz grade
# ----------------------------------------------------------------------------

# Setup is mended by threshold swaps alone, which keep every cell's
# footprint and wires, and hold by buffers. In ps.
set eco_setup_moves  {vt_swap}
set eco_setup_margin 5.0

# A top that times the column flat reads hold inside a block 4 to 6 ps worse
# than the block alone, so the grade keeps 8 ps of hold at its fast corner.
set eco_hold_margin  8.0
