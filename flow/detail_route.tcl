# ----------------------------------------------------------------------------
# detail_route.tcl    Detailed route stage
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_db $::env(RESULTS_DIR)/5_1_grt.odb
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints_after_tree $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $corner_libraries
source $level/route.tcl

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/5_2_route_drc.rpt -verbose 1

check_antennas -report_file $reports/5_2_antennas.txt
global_connect
check_supplies
save_stage 5_2_route
