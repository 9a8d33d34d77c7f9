# ----------------------------------------------------------------------------
# report_power.tcl    Router power of a stage on the workload
# ----------------------------------------------------------------------------

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/lib/stage.tcl

set_thread_count $::env(NUM_CORES)
set out $::env(POWER_REPORT)

# ----------------------------------------------------------------------------
# Design at the typical corner, as sign-off's power
# ----------------------------------------------------------------------------

read_liberty $::env(LIBERTY)
read_db $::env(STAGE_DB)
read_sdc_strict $::env(SDC_FILE)
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted      { extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES) }
    default        { error "report_power: PARASITICS must be placement, global_routing or extracted" }
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# The simulator's SAIF names the flat nets inside the top instance, which
# read_saif takes for the instance's own pins, so every pin of each net is
# set here from its toggle count and time at 1, in transitions per ns.
set saif [open $::env(ACTIVITY)]
set text [read $saif]
close $saif
if {![regexp {\(DURATION (\d+)\)} $text -> duration] || ![regexp {\(TIMESCALE 1 ps\)} $text]} {
    error "report_power: $::env(ACTIVITY) has no duration in ps"
}
set seconds [expr {$duration * 1e-12}]

set annotated {}
set pins 0
set missing 0
foreach {line name high toggles} [regexp -all -inline -line \
        {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $text] {
    set name [string map {\\ {}} $name]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        incr missing
        continue
    }
    set density [expr {$toggles / ($seconds * 1e9)}]
    set duty    [expr {double($high) / $duration}]
    set net_pins [get_pins -quiet -of_objects $net]
    if {[llength $net_pins]} {
        set_power_activity -pins $net_pins -density $density -duty $duty
        incr pins [llength $net_pins]
    }
    set ports [get_ports -quiet $name]
    if {[llength $ports]} {
        set_power_activity -input_ports $ports -density $density -duty $duty
    }
    dict set annotated [get_full_name $net] 1
}
if {![dict size $annotated]} {
    error "report_power: no net of $::env(ACTIVITY) is in the design"
}

# Nets that the workload does not name keep the propagated activity
set unnamed 0
foreach net [get_nets *] {
    if {![dict exists $annotated [get_full_name $net]]} {
        incr unnamed
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out w]
puts $report "stage $::env(STAGE_DB)"
puts $report "activity $::env(ACTIVITY), [format %.3f [expr {$seconds * 1e6}]] us"
puts $report "nets set [dict size $annotated], pins set $pins, nets of the workload not in the design $missing, nets of the design not in the workload $unnamed"
close $report
tee -quiet -append -file $out {report_power -digits 4}
puts [exec cat $out]

# Each instance, in the columns of sign-off's instance table
set masters {}
foreach cell [get_cells *] {
    dict set masters [get_full_name $cell] [get_property $cell ref_name]
}
set table [open $::env(POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
report_power -instances [get_cells *] -digits 9 > $::env(POWER_INSTANCES).txt
set rows [open $::env(POWER_INSTANCES).txt]
set written 0
foreach line [split [read $rows] \n] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
        lassign $line internal switching leakage total name
        puts $table [join [list [string map {\\ {}} $name] [dict get $masters $name] \
                               $internal $switching $leakage $total] \t]
        incr written
    }
}
close $rows
close $table
file delete $::env(POWER_INSTANCES).txt
if {$written != [dict size $masters]} {
    error "report_power: $written instance rows read for [dict size $masters] instances"
}
