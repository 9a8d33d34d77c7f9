# ----------------------------------------------------------------------------
# closure.tcl    Timing and clock figures of stages after the tree
# ----------------------------------------------------------------------------

# Reads the constraints on a database that has its clock tree, so that port
# budgets count from the registers' mean clock arrival. The flow's own mode
# leaves out the hold checks of the scan inputs and test_mode, which only
# scan shift has, so the shift mode is timed beside it at every corner and
# hold repair covers both. Commands then stay in the flow's mode.
proc read_constraints_after_tree {flow_sdc shift_sdc corner_libraries} {
    set ::clock_tree_built 1
    set_mode flow
    read_sdc_strict $flow_sdc
    set_propagated_clock [all_clocks]

    set_mode shift
    dict for {corner pattern} $corner_libraries {
        define_scene shift_$corner -mode shift -liberty [lmap lib [get_libs $pattern] { get_name $lib }]
    }
    read_sdc_strict $shift_sdc
    set_propagated_clock [all_clocks]
    set_mode flow
}

# Setup and hold of every clock at every corner, the clock tree's latency and
# skew, and the limits, written to STAGE_closure.txt and printed
proc report_closure {reports stage} {
    set out [open $reports/${stage}_closure.txt w]
    puts $out [format "%-10s %-6s %10s %12s %10s %12s" corner clock setup_wns setup_tns hold_wns hold_tns]
    foreach {mode corner} {flow slow flow fast shift shift_slow shift shift_fast} {
        set_mode $mode
        foreach clock [all_clocks] {
            set figures {}
            foreach side {max min} {
                set ends [find_timing_paths -path_delay $side -corner $corner -to $clock \
                              -group_path_count 100000 -endpoint_path_count 1]
                set worst ""
                set total 0.0
                foreach end $ends {
                    set slack [get_property $end slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                    if {$slack < 0} { set total [expr {$total + $slack}] }
                }
                if {$worst ne ""} { set worst [format %.3f $worst] } else { set worst - }
                lappend figures $worst [format %.3f $total]
            }
            puts $out [format "%-10s %-6s %10s %12s %10s %12s" $corner [get_name $clock] {*}$figures]
        }
    }
    set_mode flow
    puts $out ""

    # Rising-edge latency at the registers, early and late with derates
    set details {}
    puts $out [format "%-10s %-6s %12s %12s %10s" corner clock latency_min latency_max skew]
    foreach corner {slow fast} {
        with_output_to_variable latency { report_clock_latency -corner $corner -digits 3 }
        with_output_to_variable skew { report_clock_skew -corner $corner -digits 3 }
        append details "corner $corner\n[string trim $latency]\n[string trim $skew]\n\n"
        set name ""
        set early ""
        foreach line [split $latency \n] {
            if {[regexp {^Clock (\S+)} $line -> name]} {
                set early ""
                continue
            }
            if {$name eq ""} continue
            if {$early eq ""} {
                regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late
            } elseif {[regexp {^\s*(\S+) skew$} $line -> spread]} {
                puts $out [format "%-10s %-6s %12s %12s %10s" $corner $name $early $late $spread]
                set name ""
            }
        }
    }
    puts $out "\n$details"
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    puts $out [string trim $limits]
    close $out

    set in [open $reports/${stage}_closure.txt]
    puts [read $in]
    close $in
}

# Buffers and inverters that drive the scan enable's loads, by level of the
# tree from the port, the depth of each load, and where the shift mode is
# loaded its arrivals at the slow and fast corners
proc report_enable_tree {port file {clock clk}} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set level 0
    set depths {}
    set total 0
    set out [open $file w]
    while {[llength $net]} {
        set next {}
        set cells 0
        set sinks 0
        foreach one $net {
            foreach iterm [$one getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set output ""
                foreach pin [$inst getITerms] {
                    if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
                }
                set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
                if {$cell ne "" && $output ne ""
                    && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    lappend next $output
                    incr cells
                } else {
                    incr sinks
                    dict incr depths $level
                }
            }
        }
        puts $out [format "level %d  nets %5d  buffers %5d  loads %6d" $level [llength $net] $cells $sinks]
        incr total $cells
        set net $next
        incr level
    }
    set levels [lsort -integer [dict keys $depths]]
    puts $out ""
    puts $out [format "%-16s %d" loads [tcl::mathop::+ {*}[dict values $depths]]]
    puts $out [format "%-16s %d" buffers $total]
    puts $out [format "%-16s %d" depth_min [lindex $levels 0]]
    puts $out [format "%-16s %d" depth_max [lindex $levels end]]

    # The shift mode holds scan_en at 1, so that the timer has no arrival
    # there. For these figures alone the case is lifted and the port takes
    # half the shift period after the clock edge, as the other test inputs
    # do, and both are put back afterwards.
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_mode shift
        set port_object [get_ports $port]
        set delay [expr {0.5 * [get_property [get_clocks $clock] period]}]
        unset_case_analysis $port_object
        set_input_delay -clock $clock $delay $port_object

        puts $out ""
        puts $out [format "%-11s %6s %10s %10s %10s %10s %10s" \
                       scene loads input latest earliest spread early_min]
        foreach corner {slow fast} {
            foreach side {max min} {
                set arrivals($side) {}
                foreach end [find_timing_paths -from $port_object -path_delay $side -corner shift_$corner \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
                    lappend arrivals($side) [get_property $end arrival]
                }
            }
            if {![llength $arrivals(max)]} {
                puts $out [format "%-11s %6d" shift_$corner 0]
                continue
            }
            set latest   [tcl::mathfunc::max {*}$arrivals(max)]
            set earliest [tcl::mathfunc::min {*}$arrivals(max)]
            set early    -
            if {[llength $arrivals(min)]} { set early [format %.3f [tcl::mathfunc::min {*}$arrivals(min)]] }
            puts $out [format "%-11s %6d %10.3f %10.3f %10.3f %10.3f %10s" shift_$corner \
                           [llength $arrivals(max)] $delay $latest $earliest \
                           [expr {$latest - $earliest}] $early]
        }

        unset_input_delay -clock $clock $port_object
        set_case_analysis 1 $port_object
        set_mode flow
    }
    close $out

    set in [open $file]
    puts [read $in]
    close $in
}

# check_constrained after the tree. Once port delays count from a reference
# pin, the timer lists every input port that drives nothing (the unused APB
# write data bits) as an unconstrained endpoint. Those are dropped from the
# report, and any other gap stops the run.
proc check_constrained_after_tree {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks > $report.all
    set block [ord::get_db_block]
    set in [open $report.all]
    set lines [split [read $in] \n]
    close $in

    set kept {}
    set gaps {}
    set dropped 0
    foreach line $lines {
        set name [string trim $line]
        set bterm [expr {$name eq "" ? "NULL" : [$block findBTerm $name]}]
        if {[string match "  *" $line] && $bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    foreach line $kept {
        if {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints} $line -> count]} {
            if {$count > $dropped} { lappend gaps "[expr {$count - $dropped}] unconstrained endpoints" }
        } elseif {[regexp {^Warning: There (is|are) } $line]} {
            lappend gaps $line
        }
    }
    set out [open $report w]
    puts $out [join $kept \n]
    puts $out "$dropped input ports that drive nothing left out"
    close $out
    file delete $report.all
    if {[llength $gaps]} {
        error "constraints leave gaps, see $report:\n[join $gaps \n]"
    }
}

# Gives every input port but the clocks a buffer of its own, where repairs
# have left its net with other loads than one buffer
proc buffer_bare_inputs {buffer_cell} {
    set block [ord::get_db_block]
    set added 0
    foreach port [all_inputs -no_clocks] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net eq "NULL"} continue
        set loads [$net getITerms]
        if {![llength $loads]} continue
        set cell [lindex [get_lib_cells -quiet [[[[lindex $loads 0] getInst] getMaster] getName]] 0]
        if {[llength $loads] == 1 && $cell ne "" && [get_property $cell is_buffer]} continue
        insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buffer
        incr added
    }
    puts "ports: $added input ports given a buffer of their own"
}
