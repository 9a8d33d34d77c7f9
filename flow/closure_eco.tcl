# ----------------------------------------------------------------------------
# closure_eco.tcl    Timing ECO stage on a routed layout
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
source $level/eco.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routed layout as extracted
# ----------------------------------------------------------------------------

# The repairs time the layout from the router's extraction, which reads
# more capacitance than sign-off's, so what they mend holds there too.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_closure $reports 6_eco_start

set fill_masters [lmap cell $fill_cells { [[ord::get_db] findMaster $cell] getName }]
set start {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} continue
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco_net_pins $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup first by the moves that keep each cell's footprint, then hold, whose
# buffers go where the fill was. Ends that meet the hold margin get no
# padding here, since the stages before the ECO gave them theirs. Hold
# repair also upsizes cells, which moves them (a BUFx2 hold buffer became a
# BUFx4 and moved 0.108 um), so the routed layout's cells are held as they
# are while it runs.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -match_cell_footprint
set kept [get_cells *]
set_dont_touch $kept
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
unset_dont_touch $kept

# Only new cells may move, to the nearest free sites.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    } elseif {[[$inst getMaster] getName] ni $fill_masters} {
        lappend added $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} { $inst setPlacementStatus [lindex [dict get $start $name] 2] }
}
check_placement

set resized {}
set moved {}
foreach {name figures} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name removed"
        continue
    }
    lassign $figures master location
    if {[$inst getLocation] ne $location} { lappend moved "$name moved" }
    if {[[$inst getMaster] getName] ne $master} { lappend resized [list $name $master [[$inst getMaster] getName]] }
}
if {[llength $moved]} {
    error "eco: [llength $moved] cells of the routed layout moved or went, such as [lrange $moved 0 4]"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed or whose cells changed size are routed again.
set touched {}
set resized_names [lmap entry $resized { lindex $entry 0 }]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] in $resized_names} {
                set changed 1
                break
            }
        }
    }
    if {$changed} { lappend touched $net }
}
puts "eco: [llength $resized] cells resized, [llength $added] added, [llength $touched] nets to route again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/6_eco_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_supplies
check_placement
save_stage 6_final

set out [open $reports/6_eco_cells.txt w]
foreach entry $resized {
    puts $out [format "%-70s %-24s %s" {*}$entry]
}
foreach inst $added {
    puts $out [format "%-70s %-24s %s" [eco_name $inst] added [[$inst getMaster] getName]]
}
close $out

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

drt::check_drc -output_file $reports/6_final_drc.rpt
check_antennas -report_file $reports/6_final_antennas.txt
extract_parasitics -for_timing -ext_model_file $extraction_rules
check_constrained_after_tree $reports/6_check_setup.txt
report_enable_tree scan_en $reports/6_scan_enable.txt
report_closure $reports 6_final
