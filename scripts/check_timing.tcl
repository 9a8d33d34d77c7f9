# ----------------------------------------------------------------------------
# check_timing.tcl    Setup and hold of a final netlist from given parasitics
# ----------------------------------------------------------------------------

set level  $::env(DESIGN_NAME)
set mode   $::env(CHECK_MODE)
set corner $::env(CORNER)
set failed 0

proc verdict {pass name text} {
    global failed
    puts [format "%-4s  %-22s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
    if {!$pass} { incr failed }
}

set inputs [list $::env(NETLIST) $::env(SDC_FILE) {*}$::env(LIBERTY_$corner) $::env(SPEF_$corner)]
set missing [lmap file $inputs { expr {[file exists $file] ? [continue] : $file} }]
if {[llength $missing]} {
    verdict 0 "$mode $corner inputs" "missing: $missing"
    exit 1
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# One corner per session, as sign-off times them. The SDC picks the register
# nearest the mean clock arrival as the reference of the port budgets, and
# with several corners loaded it would pick one register for all of them.
set_thread_count $::env(NUM_CORES)
foreach file $::env(LIBERTY_$corner) {
    read_liberty $file
}
read_verilog $::env(NETLIST)
link_design [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : $level}]

# The parasitics go in ahead of the SDC, so that the mean arrival is that of
# the extracted clock tree and not of bare pins.
read_spef $::env(SPEF_$corner)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The specification's 5% on-chip variation, as sign-off takes it
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Recovery, removal and clock gating count as setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A clock whose budgets have no reference register counts them from its
# edge at the port, which leaves out the whole tree.
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {at_mean_arrival $name} words] || [llength $words] != 4} {
        verdict 0 "$mode $corner $name ports" "budgets not counted from the mean clock arrival: $words"
        continue
    }
    puts [format "%s budgets from %s, mean arrival %.3f ns" $name \
              [get_full_name [lindex $words 3]] [mean_clock_arrival $name]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        verdict 0 "$mode $corner $check" "no path was timed"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    verdict [expr {$slack >= 0}] "$mode $corner $check" \
        [format "worst %.3f ns at %s from %s" $slack \
             [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}

# Endpoints within 0.1 ns of a miss, for the records
set near [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.1]
puts "$mode $corner setup endpoints within 0.1 ns: [llength $near]"

puts "$level $mode $corner: $failed checks failed"
exit [expr {$failed ? 1 : 0}]
