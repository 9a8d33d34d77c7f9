# ----------------------------------------------------------------------------
# metal_final.tcl    Final database of a layout with spliced nets
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_def $::env(SPLICED_DEF)
source $level/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints_after_tree $::env(SDC_FILE) $::env(SHIFT_SDC_FILE) $corner_libraries
source $level/route.tcl

check_supplies
check_placement
save_stage 6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The spliced wiring was checked only against held shapes, so the whole
# layout is checked again here.
drt::check_drc -output_file $reports/6_final_drc.rpt
set in [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
if {$violations} {
    error "final: $violations routing violations, see $reports/6_final_drc.rpt"
}

# Spare flip-flops keep their clocks tied low, so their clock pins may be
# the only unclocked register pins, and nothing else may be listed.
proc check_constrained_with_spares {report} {
    if {![catch {check_constrained_after_tree $report} message]} return
    set gaps [lrange [split $message \n] 1 end]
    if {[llength $gaps] != 1 || ![regexp {unclocked register/latch pins} [lindex $gaps 0]]} {
        error $message
    }
    set in [open $report]
    set listed 0
    set others {}
    foreach line [split [read $in] \n] {
        if {[string match "Warning:*" $line]} {
            set listed [string match "*unclocked register/latch pins*" $line]
        } elseif {$listed && [string trim $line] ne ""} {
            set pin [string trim $line]
            if {![regexp {^spare_g[0-9]+_dff_[0-9]+/CLK$} $pin]} { lappend others $pin }
        }
    }
    close $in
    if {[llength $others]} {
        error "[llength $others] unclocked register pins besides the spares', such as [lrange $others 0 4]"
    }
}

extract_parasitics -for_timing -ext_model_file $extraction_rules
check_constrained_with_spares $reports/6_check_setup.txt
report_enable_tree scan_en $reports/6_scan_enable.txt
report_closure $reports 6_final
