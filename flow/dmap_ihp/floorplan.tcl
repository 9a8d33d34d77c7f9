# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, grid, pins and regions of dmap_ihp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Few row counts give a whole number of sites at 1.25 times their height,
# so the core may miss the ratio by an eighth of a site, which the x margin
# takes up. The rows start on the site grid from the origin, and the die sits
# just off it.
set cell_area [netlist_cell_area]
lassign [outline_by_area $cell_area $utilization $aspect $site_name 16.0 0.005 0.005] die core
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

set west  [ports_in_order {s_axis_tvalid s_axis_tdata*}]
set east  [ports_in_order {m_axis_tvalid m_axis_tdata*}]
set apb   [ports_in_order {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set test  [ports_in_order {rst_n test_mode scan_en}]
foreach in [ports_in_order scan_in*] out [ports_in_order scan_out*] {
    lappend test $in $out
}

set die_width  [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]

# West and east groups share their heights, the west group centred
set side_pitch 8.4
set start [expr {[lindex $die 1] + ($die_height - ([llength $west] - 1) * $side_pitch) / 2}]
set heights [place_pin_row $west west Metal3 $start $side_pitch]
place_pin_row $east east Metal3 [lindex $heights 0] $side_pitch

# clk at the centre of the south edge, APB to its west, resets and scan east,
# at up to 10 tracks a pin as the APB group allows
set centre [lindex [place_pin_row clk south Metal2 [expr {[lindex $die 0] + $die_width / 2 - 0.24}] 0.48] 0]
set tracks [expr {min(10, int(($centre - [lindex $core 0]) / ([llength $apb] + 1) / 0.48))}]
if {$tracks < 2} { error "the APB pins do not fit west of clk" }
set south_pitch [expr {$tracks * 0.48}]
place_pin_row $apb south Metal2 [expr {$centre - [llength $apb] * $south_pitch}] $south_pitch
place_pin_row $test south Metal2 [expr {$centre + 2 * $south_pitch}] $south_pitch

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
    lassign [pin_span $east east] low high
    set low  [expr {max(0.0, ($low - [lindex $core 1]) / $core_height - 0.05)}]
    set high [expr {min(1.0, ($high - [lindex $core 1]) / $core_height + 0.05)}]
    dmap_regions 0.11 $low $high $region_kinds
}
