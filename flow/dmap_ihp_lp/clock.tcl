# ----------------------------------------------------------------------------
# clock.tcl    Clock tree settings of the derivative
# ----------------------------------------------------------------------------

# The clk tree is built to 0.18 ns of slew at the slow corner, under the
# SDC's 0.20 ns with room for the fill's capacitance. Size 4 buffers drive
# the register clusters, and the roots of the gated trees take the size that
# their load needs: dmap_ihp's size 16 at every root and its sharper leaves
# drew 4.4 mW more on the workload after the tree.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_buffer sg13g2_buf_4 -max_skew 0.25 -max_slew 0.18

# pclk's tree is built again with dmap_ihp's settings, which keep its
# insertion delay and skew those of release 1.2 at little cost.
clock_tree_synthesis -clk_nets pclk -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -balance_levels -max_skew 0.25
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock gates' first buffers
# ----------------------------------------------------------------------------

# A gate drives its tree's first buffer with the kit's only gate size, and
# the builder can place that buffer far enough away to leave no room for
# the fill's capacitance. A first buffer whose input slew exceeds 0.15 ns
# is moved onto its gate, and the detailed placement after the repairs puts
# it beside.
estimate_parasitics -placement
foreach pin [get_pins -hierarchical */u_icg/GCLK] {
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1 || [get_property $loads slew_max_rise] < 0.15} continue
    set gate [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set buffer [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $loads]]]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    puts "clock: [$buffer getName] moved onto [$gate getName]"
}

# ----------------------------------------------------------------------------
# Insertion delay of clk
# ----------------------------------------------------------------------------

# The views' insertion arcs are the earliest and the latest register of the
# clock, so a few early leaves set the minimum. A leaf buffer whose earliest
# register the tree reaches well before the median, rising or falling, at
# the slow or the fast corner, gets a size 2 buffer ahead of it, unless its
# latest register then comes within 100 ps of the tree's latest at the slow
# corner. Well before is 30 ps at the slow corner and the same share of the
# median at the fast one. Arrivals are read without the derates. The root
# keeps the builder's size 16, release 1.2's, since a smaller root also
# makes the arcs grow faster with the clock port's slew.
proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

estimate_parasitics -placement
set leaves {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set rise      [expr {[get_property $pin arrival_max_rise] / 1.05}]
    set fall      [expr {[get_property $pin arrival_max_fall] / 1.05}]
    set fast_rise [expr {[get_property $pin arrival_min_rise] / 0.95}]
    set fast_fall [expr {[get_property $pin arrival_min_fall] / 0.95}]
    lappend rise_arrivals      $rise
    lappend fall_arrivals      $fall
    lappend fast_rise_arrivals $fast_rise
    lappend fast_fall_arrivals $fast_fall

    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match sg13g2_buf_* [get_property $driver ref_name]]} continue
    set name [get_full_name $driver]
    if {![dict exists $leaves $name]} {
        dict set leaves $name [list $rise $rise $fall $fall $fast_rise $fast_fall]
    }
    lassign [dict get $leaves $name] rise_min rise_max fall_min fall_max fast_rise_min fast_fall_min
    dict set leaves $name [list [expr {min($rise_min, $rise)}] [expr {max($rise_max, $rise)}] \
                                [expr {min($fall_min, $fall)}] [expr {max($fall_max, $fall)}] \
                                [expr {min($fast_rise_min, $fast_rise)}] [expr {min($fast_fall_min, $fast_fall)}]]
}

set rise_median      [median $rise_arrivals]
set fall_median      [median $fall_arrivals]
set fast_rise_median [median $fast_rise_arrivals]
set fast_fall_median [median $fast_fall_arrivals]
set rise_latest      [tcl::mathfunc::max {*}$rise_arrivals]
set fall_latest      [tcl::mathfunc::max {*}$fall_arrivals]
set fast_share       [expr {1 - 0.03 / $rise_median}]

set early_leaves {}
dict for {name range} $leaves {
    lassign $range rise_min rise_max fall_min fall_max fast_rise_min fast_fall_min
    if {$rise_min > $rise_median - 0.03 && $fall_min > $fall_median - 0.03 &&
        $fast_rise_min > $fast_rise_median * $fast_share &&
        $fast_fall_min > $fast_fall_median * $fast_share} continue
    if {$rise_max > $rise_latest - 0.1 || $fall_max > $fall_latest - 0.1} continue
    lappend early_leaves $name
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $early_leaves {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -buffer_name clkbuf_trim -net_name clkbuf_trim \
        -load_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "clock: [llength $early_leaves] early leaves of clk padded"

# ----------------------------------------------------------------------------
# Repair after the tree, in ns
# ----------------------------------------------------------------------------

# The fill took up to 0.11 ns of setup from the routed layout, on the named
# cones of a pair's fold counter, so setup is repaired to 0.22 ns.
set setup_margin 0.22
set hold_margin  0.03
