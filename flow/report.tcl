# ----------------------------------------------------------------------------
# report.tcl    Timing of a saved stage in functional mode
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set stage   $::env(STAGE)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# The flow's own constraints leave scan_en and test_mode free. The stage is
# judged as the chip runs, with both held at 0 by the functional mode.
set design_db $::env(RESULTS_DIR)/$stage.odb
source $level/setup.tcl
read_sdc_strict $::env(FUNC_SDC_FILE)
check_constrained $reports/${stage}_check_func.txt

estimate_parasitics -placement
report_placement $reports $stage slow
