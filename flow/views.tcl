# ----------------------------------------------------------------------------
# views.tcl    Liberty view and parasitics of one corner
# ----------------------------------------------------------------------------

set level  $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
set name   ${level}_$corner

set_thread_count $::env(NUM_CORES)
file mkdir $views

# ----------------------------------------------------------------------------
# Corner and design
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded, so that no delay of another
# corner can reach the view.
foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's setRC.tcl is not sourced here. It rewrites the cut
# resistances of the database (17.2 ohm on ASAP7's V1) as 0.0172 ohm, and
# the extraction would then leave out the vias.
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $views/$name.spef.raw

# The corner's capacitance factor goes into the unit of the file, so that
# the timer here and every later reader apply it.
set scale $::env(VIEW_CAP_SCALE)
set in [open $views/$name.spef.raw]
set out [open $views/$name.spef.new w]
set units 0
while {[gets $in line] >= 0} {
    if {!$units && $line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        incr units
    }
    puts $out $line
}
close $in
close $out
if {!$units} {
    error "$name.spef.raw has no *C_UNIT 1 PF line to scale"
}
file rename -force $views/$name.spef.new $views/$name.spef
file delete $views/$name.spef.raw

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views' SDC is the functional one without driving cells, since a
# top's own cells drive the macro's pins.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/$name.spef

# ----------------------------------------------------------------------------
# Block figures at this corner
# ----------------------------------------------------------------------------

puts [format "views: %s setup %s hold %s" $name \
          [sta::format_time [sta::worst_slack_cmd max] 3] \
          [sta::format_time [sta::worst_slack_cmd min] 3]]
report_clock_latency -digits 3

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name $name -cell_name $level $views/$name.lib.new
file rename -force $views/$name.lib.new $views/$name.lib
puts "views: wrote $views/$name.lib and $views/$name.spef"
