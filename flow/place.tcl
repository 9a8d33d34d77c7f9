# ----------------------------------------------------------------------------
# place.tcl    Placement stage with scan stitching
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_db $::env(RESULTS_DIR)/2_floorplan.odb
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc_strict $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A first placement by wire length alone gives the flops places to stitch by.
global_placement -density $place_density -skip_io
set chains [scan_stitch $scan_chains]
report_scan_chains $chains $reports/3_scan_chains.txt
global_connect
check_supplies
check_constrained $reports/3_check_setup.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The placer judges routes against the capacity that the global router
# will leave after its layer adjustments, and aims at 90% of it. Aimed at
# full capacity, single gcells of the IHP cosine tables and front end
# reached 98 to 109% and the final global route kept 1 to 3 tracks of
# overflow.
source $level/route.tcl
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.9 \
    -density $place_density -skip_initial_place {*}[level_setting place_options {}]

# scan_en is built here as a balanced tree, and its nets are kept from the
# repairs, which would otherwise buffer it as a chain up to 11 buffers deep
# on ASAP7 and 24 on IHP.
set enable_nets [build_enable_tree scan_en $enable_fanout]
set_dont_touch [get_nets $enable_nets]

estimate_parasitics -placement
repair_design {*}[level_setting place_repair_design {}]

# Sizing and buffering for setup here took the worst slack between registers
# from -255 to +26 ps on ASAP7 and from -0.35 to +0.16 ns on IHP. Pins are
# not swapped, so the logic stays as synthesized.
repair_timing -setup -skip_pin_swap {*}[level_setting place_repair_timing {}]
detailed_placement
check_placement
global_connect
check_supplies
check_constrained $reports/3_check_setup.txt
report_enable_tree scan_en $reports/3_scan_enable.txt

save_stage 3_place
