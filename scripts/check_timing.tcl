# ----------------------------------------------------------------------------
# check_timing.tcl    Setup and hold of a final netlist from given parasitics
# ----------------------------------------------------------------------------

set level   $::env(DESIGN_NAME)
set mode    $::env(CHECK_MODE)
set corners $::env(CORNERS)
set failed  0

proc verdict {pass name text} {
    global failed
    puts [format "%-4s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    if {!$pass} { incr failed }
}

set inputs [list $::env(NETLIST) $::env(SDC_FILE)]
foreach corner $corners {
    lappend inputs {*}$::env(LIBERTY_$corner) $::env(SPEF_$corner)
}
set missing [lmap file $inputs { expr {[file exists $file] ? [continue] : $file} }]
if {[llength $missing]} {
    verdict 0 "$mode inputs" "missing: $missing"
    exit 1
}

# ----------------------------------------------------------------------------
# Design, corners and parasitics
# ----------------------------------------------------------------------------

set_thread_count $::env(NUM_CORES)
define_corners {*}$corners
foreach corner $corners {
    foreach file $::env(LIBERTY_$corner) {
        read_liberty -corner $corner $file
    }
}
read_verilog $::env(NETLIST)
link_design $level

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_$corner)
}

# The specification's 5% on-chip variation, as sign-off takes it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach corner $corners {
    foreach side {max min} check {setup hold} {
        set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            verdict 0 "$mode $corner $check" "no path was timed"
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        verdict [expr {$slack >= 0}] "$mode $corner $check" \
            [format "worst %.3f ns at %s" $slack [get_full_name [get_property $path endpoint]]]
    }
}

puts "$level $mode: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
