# ----------------------------------------------------------------------------
# final.tcl    Fill, final database and extracted timing
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_db $::env(RESULTS_DIR)/5_2_route.odb
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints_after_tree $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $corner_libraries
source $level/route.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_supplies
check_placement

# The database is saved before extraction, which drops the router's patches.
save_stage 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antennas.txt
extract_parasitics -for_timing -ext_model_file $extraction_rules
check_constrained_after_tree $reports/6_check_setup.txt
report_enable_tree scan_en $reports/6_scan_enable.txt
report_closure $reports 6_final
