# ----------------------------------------------------------------------------
# fill.tcl    Density fill of the routed release 1.1 layout
# ----------------------------------------------------------------------------

set flow  [file dirname [file dirname [file normalize [info script]]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
file mkdir $reports

set design_db $::env(RELEASE_DIR)/6_final.odb
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints_after_tree $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $corner_libraries
source $level/route.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Metal1 to Metal5 fill keeps 0.42 um inside the die, so that a chip wire
# at minimum spacing outside it, and the fill of an abutted copy, keep the
# fill spaces. Windows are the kit's density windows.
set fill_settings {
    inset           0.42
    order           {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
    critical_space  1.0
    window          800
}

# Per layer: GDS number and type, kind, area, space to drawn shapes, space
# between pieces, tile and smallest width, grid origin. Metal1 rows have
# 3.34 um between rails, so its tiles are a row high less the gap, and sit
# on the rows. Metal2 and Metal3 reach their density only at the kit's
# 0.42 um from wires, Metal4 at 0.6 um, Metal5 at the 1 um default.
# Clock nets take no keep-out, which would cost Metal2 and Metal3 three
# points and leave them under the density target.
set fill_layers {
    Metal1    {8 0 plain {ring+fillers 1.0 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
               0.42 0.42 {5 3.36 1.0} {0.545 18.9}}
    Metal2    {10 0 plain die 0.42 0.42 {5 5 1.0} {0.545 3.31}}
    Metal3    {30 0 plain die 0.42 0.42 {5 5 1.0} {0.545 3.31}}
    Metal4    {50 0 plain die 0.6  0.42 {5 5 1.0} {0.545 3.31}}
    Metal5    {67 0 plain die 1.0  0.42 {5 5 1.0} {0.545 3.31}}
    TopMetal1 {126 0 band die 3.0 3.0 {10 10 5.0} {}}
    TopMetal2 {134 0 band die 3.0 3.0 {10 10 5.0} {}}
    Activ     {1 0 plain {ring 0} 0.42 0.42 {5 5 1.0} {0.545 3.31}}
}

# Layers that a layer's fill keeps clear of, by GDS number and type, and
# space. The rows' gates, contacts and wells reach past the core's edge.
set fill_clear {
    Activ     {5 0 1.1  6 0 1.1  31 0 1.0  32 0 1.0}
}

# TopMetal bands: fill this wide on each side of a strap pair, straps at
# least this long, pairs this far apart. TopMetal1 takes a 10 um and a
# 6 um column (a 5 um one would not pass the width filter), TopMetal2,
# whose horizontal straps are fewer, two 10 um columns.
set fill_bands {
    TopMetal1 {19 100 1.5}
    TopMetal2 {23 100 1.5}
}

# Nets that keep the default space on their own layer and those beside it
set critical_paths 200

# ----------------------------------------------------------------------------
# Release 1.1 as routed
# ----------------------------------------------------------------------------

set before [fill_snapshot]

set die  [$block getDieArea]
set core [$block getCoreArea]
set outline {}
foreach box [list $die $core] {
    lappend outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $micron}
    }]
}

# The worst paths are ranked on the release's own extraction.
read_spef $::env(RELEASE_PARASITICS)
set critical [fill_critical_nets $critical_paths]
puts "fill: [llength $critical] nets keep the default space"

# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

set keepouts $results/fill_keepouts.txt
fill_write_keepouts $keepouts $critical

set settings $results/fill_settings.txt
set out [open $settings w]
puts $out "die [lindex $outline 0]"
puts $out "core [lindex $outline 1]"
dict for {key value} $fill_settings {
    puts $out "$key $value"
}
dict for {layer figures} $fill_layers {
    lassign $figures number datatype kind area spacing gap tile origin
    puts $out "layer $layer $number $datatype $kind"
    puts $out "area $layer $area"
    puts $out "spacing $layer $spacing"
    puts $out "gap $layer $gap"
    puts $out "tiles $layer $tile"
    if {[dict exists $fill_clear $layer]} {
        puts $out "clear $layer [dict get $fill_clear $layer]"
    }
    if {$kind eq "band"} {
        puts $out "bands $layer [dict get $fill_bands $layer]"
    } else {
        puts $out "origin $layer $origin"
    }
}
close $out

exec $::env(PYTHON_EXE) $flow/lib/fill_shapes.py --gds $::env(RELEASE_DIR)/6_final.gds \
    --settings $settings --keepouts $keepouts --out $results/fill_shapes.txt \
    --report $reports/6_fill_density.txt >@ stdout 2>@ stderr

# Activ fill is drawn in the GDS alone, on the kit's filler type
set counts [fill_insert $results/fill_shapes.txt $results/fill_gds.txt {Activ {1 22}}]
puts "fill: $counts"

# ----------------------------------------------------------------------------
# Check and save
# ----------------------------------------------------------------------------

# No net, special wire, cell or pin of release 1.1 has changed.
set changed [fill_changes $before [fill_snapshot]]
if {[llength $changed]} {
    error "fill: [llength $changed] objects of release 1.1 changed, such as [lrange $changed 0 4]"
}
puts "fill: [dict size $before] nets, cells and pins of release 1.1 unchanged"

save_stage 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The router's extraction, with the fill and then without it, bounds the
# fill's effect on timing from above.
set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend signal_nets $net }
}

drt::check_drc -output_file $reports/6_final_drc.rpt
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_closure $reports 6_fill
set with_fill [fill_net_capacitance $signal_nets slow]

foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_closure $reports 6_nofill
set without_fill [fill_net_capacitance $signal_nets slow]

# Nets that keep the default space first, then every other net
set kept {}
foreach net $critical { dict set kept $net 1 }
set out [open $reports/6_fill_capacitance.txt w]
puts $out [format "%-70s %6s %10s %10s" net kept unfilled filled]
foreach group {yes no} {
    set old_total 0.0
    set new_total 0.0
    foreach net $signal_nets {
        if {[dict exists $kept $net] != ($group eq "yes")} continue
        set name [$net getName]
        set old [dict get $without_fill $name]
        set new [dict get $with_fill $name]
        set old_total [expr {$old_total + $old}]
        set new_total [expr {$new_total + $new}]
        puts $out [format "%-70s %6s %10s %10s" $name $group $old $new]
    }
    puts [format "fill: nets kept %s: %.0f fF unfilled, %.0f fF filled, %+.2f%%" $group \
              $old_total $new_total [expr {100.0 * ($new_total - $old_total) / max($old_total, 1e-9)}]]
}
close $out
