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

# The corner's capacitance factor goes into the unit of the nominal file, so
# that the timer here and every later reader apply it.
set scale $::env(VIEW_CAP_SCALE)
set in [open $::env(VIEW_PARASITICS)]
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
    error "$::env(VIEW_PARASITICS) has no *C_UNIT 1 PF line to scale"
}
file rename -force $views/$name.spef.new $views/$name.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views' SDC is the functional one without driving cells, since a
# top's own cells drive the macro's pins.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/$name.spef

# The minimum period arcs are the clocks' worst setup slack between
# registers, which is free of the common clock path's pessimism only while
# CRPR is on.
set sta_crpr_enabled 1

# ----------------------------------------------------------------------------
# Block figures at this corner
# ----------------------------------------------------------------------------

puts [format "views: %s setup %s hold %s" $name \
          [sta::format_time [sta::worst_slack_cmd max] 3] \
          [sta::format_time [sta::worst_slack_cmd min] 3]]
report_clock_latency -digits 3
report_clock_min_period

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name $name -cell_name $level $views/$name.lib.new
file rename -force $views/$name.lib.new $views/$name.lib
puts "views: wrote $views/$name.lib and $views/$name.spef"
