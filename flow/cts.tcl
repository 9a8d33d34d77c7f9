# ----------------------------------------------------------------------------
# cts.tcl    Clock tree stage with timing repair
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_db $::env(RESULTS_DIR)/3_place.odb
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer, which the repairs keep.
buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

source $level/clock.tcl
read_constraints_after_tree $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $corner_libraries
estimate_parasitics -placement
report_closure $reports 4_1_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A level's clock file may add a step of its own here
if {[llength [info procs after_tree_repair]]} {
    after_tree_repair
}

detailed_placement
check_placement
estimate_parasitics -placement

global_connect
check_supplies
check_constrained_after_tree $reports/4_check_setup.txt
report_enable_tree scan_en $reports/4_scan_enable.txt
report_closure $reports 4_cts

save_stage 4_cts
