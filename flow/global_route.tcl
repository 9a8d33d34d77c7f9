# ----------------------------------------------------------------------------
# global_route.tcl    Global route stage with repair and antennas
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_db $::env(RESULTS_DIR)/4_cts.odb
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints_after_tree $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $corner_libraries
source $level/route.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The first route may overflow, since repair follows and the routes are
# made again after it.
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_closure $reports 5_1_grt_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin [level_setting route_setup_margin $setup_margin] \
    {*}[level_setting route_repair_timing {}]
repair_timing -hold -hold_margin $hold_margin
buffer_bare_inputs $port_buffer
detailed_placement
global_route -end_incremental
check_placement

# The incremental update gives no final overflow, and on dmap_ihp it began
# from 21 tracks. The routes are made again in full, and the stage stops on
# any overflow that they leave. The router does not stop on it by itself
# without -allow_congestion, and its report file can also hold edges that
# later rounds cleared, so the total of its final congestion report is read.
tee -variable route_log {global_route -verbose}
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log]
if {![llength $totals]} {
    error "global route printed no final congestion report"
}
set overflow [lindex $totals end]
if {$overflow != 0} {
    error "global route ends with an overflow of $overflow tracks"
}
puts "global route ends with no overflow"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

if {$diode_cell ne ""} {
    repair_antennas $diode_cell -ratio_margin 30
    check_placement
    check_antennas -report_file $reports/5_1_antennas.txt
}

global_connect
check_supplies
estimate_parasitics -global_routing
check_constrained_after_tree $reports/5_1_check_setup.txt
report_closure $reports 5_1_grt
save_stage 5_1_grt

# Detailed routing is worth its time only where timing is nearly met: the
# worst setup slack must lie within 2% of the clk period.
set floor [expr {-0.02 * [get_property [get_clocks clk] period]}]
set worst [worst_slack -max]
if {$worst < $floor} {
    error "setup slack $worst at global route is below $floor, so detailed routing is not started"
}
