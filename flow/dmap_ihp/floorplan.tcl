# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, grid, pins and regions of dmap_ihp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL, so that a new netlist can't move the
# abstract under a chip that has placed it. Its core holds the frozen
# netlist's cells at 62%. The rows start on the site grid from the origin,
# and the die sits just off it.
set die  {0.125 2.89 1367.875 1097.09}
set core {20.16 18.9 1347.84 1081.08}
initialize_floorplan -die_area $die -core_area $core -site $site_name

# The platform's tracks miss the cells' pins, which lie on 0.48 um across
# and 0.42 um along the rows from the row origin.
set x_offset [expr {fmod([lindex $core 0] - [lindex $die 0], 0.48)}]
set y_offset [expr {fmod([lindex $core 1] - [lindex $die 1], 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West pins centred at a fixed pitch, east pins mirroring them, clk at the
# south centre
place_pin_plan $die $core Metal3 8.4 Metal2 0.48 10

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps stay narrower than 5 um, under the spacing rule for wide TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -spacing 2.8 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2  -spacing 2.8 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
pdngen

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Judged at the first placement, no region shortened the critical paths,
# so none is kept unless asked for. All of them took the worst slack from
# -0.99 to -2.71 ns, the configuration registers far from the units that
# read them. The LLR stage sits beside the east pins, a twentieth of the core
# beyond them at each end, and the regions leave 11% of the core free, a
# point above the floor, since their boxes snap to rows and sites.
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
