# ----------------------------------------------------------------------------
# eco.tcl    Functional ECO stage on the routed release 1.0 layout
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_db $::env(RELEASE_DIR)/6_final.odb
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints_after_tree $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $corner_libraries
source $level/route.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Release 1.0 as routed
# ----------------------------------------------------------------------------

# Every cell but fill keeps its place and status, which the stage checks at
# its end.
set fill_masters [lmap cell $fill_cells { [[ord::get_db] findMaster $cell] getName }]
set release {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} continue
    dict set release [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

set eco_cells {}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco_net_pins $net]
}

# Registers of the change and the places of its logic, which both levels'
# files use
set shadow_scale [eco_register {u_core/u_config/shadow_llr_scale[0]}]
set active_scale [eco_register {u_core/u_llr/active_scale[0]}]
set read_data    [eco_register {u_core/u_apb/read_data[0]}]
set read_error   [eco_register u_core/u_apb/read_error]
set decode_at    [inst_centre [eco_register {u_core/u_apb/hold_address[2]}]]
set shadow_at    [inst_centre $shadow_scale]
set active_at    [inst_centre $active_scale]
set shadow_bits  [lmap bit {0 1 2 3 4 5 6 7} { eco_register "u_core/u_config/shadow_llr_scale\[$bit\]" }]
set active_bits  [lmap bit {0 1 2 3 4 5 6 7} { eco_register "u_core/u_llr/active_scale\[$bit\]" }]

source $level/eco.tcl
eco_report_chains $reports/3_scan_chains.txt

# Nets whose pins changed, new nets included
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
        lappend touched $net
    }
}
puts "eco: [llength $eco_cells] cells added, [llength $touched] nets touched"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only the new cells may move: each goes to the nearest free site from its
# anchor, where the fill was.
foreach inst [$block getInsts] {
    if {$inst ni $eco_cells} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name]} { $inst setPlacementStatus [lindex [dict get $release $name] 2] }
}
check_placement

foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: %-45s %-22s at %8.3f %8.3f" [eco_name $inst] [[$inst getMaster] getName] \
              [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}

global_connect
check_supplies
save_stage 6_1_eco_place

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The touched nets lose their wires and are routed again, global then
# detailed. Every other wire stays.
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/6_eco_route_drc.rpt -verbose 1

if {$diode_cell ne ""} {
    check_antennas -report_file $reports/6_eco_antennas.txt
}

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_supplies
check_placement

# No cell of release 1.0 has moved, changed or gone.
set moved {}
foreach {name figures} $release {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
    } elseif {[list [$inst getLocation] [$inst getOrient]] ne [lrange $figures 0 1]} {
        lappend moved "$name moved"
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] release cells changed, such as [lrange $moved 0 4]"
}

save_stage 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set out [open $reports/6_eco_cells.txt w]
foreach inst $eco_cells {
    puts $out [format "%-50s %s" [eco_name $inst] [[$inst getMaster] getName]]
}
close $out
set out [open $reports/6_eco_nets.txt w]
foreach net $touched {
    puts $out [eco_name $net]
}
close $out

drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antennas.txt
extract_parasitics -for_timing -ext_model_file $extraction_rules
check_constrained_after_tree $reports/6_check_setup.txt
report_enable_tree scan_en $reports/6_scan_enable.txt
report_closure $reports 6_final
eco_report_paths $reports/6_eco_paths.txt
