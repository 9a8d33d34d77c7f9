# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, grid, pins and regions of dmap_asap7
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL, so that a new netlist can't move the
# abstract under a chip that has placed it. Its core holds the frozen
# netlist's cells at 62%, with margins of 2.70 by 2.16 um.
set die  {0.0 0.0 120.15 96.12}
set core {2.7 2.16 117.45 93.96}
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West pins centred at a fixed pitch, east pins mirroring them, clk at the
# south centre
place_pin_plan $die $core M4 0.96 M5 0.048 12

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M8 straps lie on every other M6 strap pair, joined through M7 landing
# pads only, so M7 holds no wire of the block.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 0.44  -spacing 0.2   -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The wide-power V6 rule would draw M7 pads 32 nm tall, under the deck's
# 44 nm vertical width, so the stack uses the default cut rule.
add_pdn_connect -grid core -layers {M6 M8} -split_cuts {M7 2.7} -dont_use_vias {M7_M6widePWR1p152}
add_pdn_connect -grid core -layers {M8 M9}
pdngen

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Judged at the first placement, no region shortened the critical paths,
# which lie in the front end's logic, so none is kept unless asked for. All
# of them took the worst slack from -249 to -266 ps, as the units' own paths
# shortened and the front end's and the tree's lengthened. The array alone
# changed nothing. The LLR stage sits beside the east pins, a twentieth of
# the core beyond them at each end, and the regions leave 11% of the core
# free, a point above the floor, since their boxes snap to rows and sites.
if {![info exists region_kinds]} {
    set region_kinds {}
}
if {[llength $region_kinds]} {
    set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
    lassign [pin_span [ports_in_order {m_axis_tvalid m_axis_tdata*}] east] low high
    set low  [expr {max(0.0, ($low - [lindex $core 1]) / $core_height - 0.05)}]
    set high [expr {min(1.0, ($high - [lindex $core 1]) / $core_height + 0.05)}]
    dmap_regions 0.11 $low $high $region_kinds
}
