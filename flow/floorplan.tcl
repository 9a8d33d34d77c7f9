# ----------------------------------------------------------------------------
# floorplan.tcl    Floorplan stage with the scan flop swap
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
if {[info exists ::env(REGIONS)]} {
    set region_kinds [string map {none ""} $::env(REGIONS)]
}

set design_netlist $::env(SYNTH_NETLIST_FILES)
source $level/setup.tcl
source $level/floorplan.tcl

# Plain flops become scan flops before anything is placed, so that the
# placer and the repairs see the final cells. The constraints follow, since
# the swap makes new instances under the old names.
scan_swap scan_en
read_sdc_strict $::env(SDC_FILE)
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# A tenth of the core stays free of regions for the tree and the repairs,
# and no region may be so full that the repairs find no room in it.
if {[llength [[ord::get_db_block] getRegions]]} {
    report_regions 0.10 0.80
}

report_design_area
save_stage 2_floorplan
