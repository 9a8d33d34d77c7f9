# ----------------------------------------------------------------------------
# stage.tcl    Stage checks, reports and saving
# ----------------------------------------------------------------------------

# Reads an SDC in which every pattern of every object query at its own level
# must match something. An empty match would leave its constraint covering
# nothing, so it stops the run. Queries inside other procs, -quiet ones and
# those by -of_objects are exempt.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::lenient_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set depth [info level]
            set caller [expr {$depth > 1 ? [lindex [info level [expr {$depth - 1}]] 0] : ""}]
            if {[string trimleft $caller :] in {"" read_sdc source} && "-quiet" ni $args
                && "-of_objects" ni $args} {
                set flags {}
                set patterns {}
                for {set i 0} {$i < [llength $args]} {incr i} {
                    set word [lindex $args $i]
                    if {$word eq "-filter"} {
                        lappend flags $word [lindex $args [incr i]]
                    } elseif {[string match -* $word]} {
                        lappend flags $word
                    } else {
                        lappend patterns {*}$word
                    }
                }
                foreach pattern $patterns {
                    if {![llength [::lenient_QUERY {*}$flags $pattern]]} {
                        error "SDC: QUERY $pattern matches nothing"
                    }
                }
            }
            ::lenient_QUERY {*}$args
        }]
    }
    set failed [catch {read_sdc $file} message options]
    foreach query $queries {
        rename ::$query ""
        rename ::lenient_$query ::$query
    }
    if {$failed} { return -options $options $message }
}

# A level's own setting, or the flow's default where its setup files set none
proc level_setting {name default} {
    upvar #0 $name value
    if {[info exists value]} {
        return $value
    }
    return $default
}

# Stops on any gap that check_setup finds: unconstrained endpoints, unclocked
# or doubly clocked registers, loops and unlinked generated clocks
proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks > $report
    set in [open $report]
    set gaps [lsearch -all -inline -regexp [split [read $in] \n] {^Warning: There (is|are) }]
    close $in
    if {[llength $gaps]} {
        error "constraints leave gaps, see $report:\n[join $gaps \n]"
    }
}

# Stops on any instance with a supply pin on no net
proc check_supplies {} {
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] supply pins on no net, such as [lrange $missing 0 4]"
    }
}

proc save_stage {name} {
    set results $::env(RESULTS_DIR)
    write_db $results/$name.odb
    write_def $results/$name.def
    write_verilog $results/$name.v
}

# Logic stages of a path, the cell outputs after the launching register
proc path_stages {end} {
    set stages 0
    foreach point [lrange [get_property $end points] 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr stages }
    }
    expr {max($stages - 1, 0)}
}

# Worst slack, total negative slack and endpoints of each clock at one
# corner, and the worst slack between its registers alone
proc clock_slacks {corner} {
    set result {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_delay max -corner $corner -to $clock \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set total 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} { set total [expr {$total + $slack}] }
        }
        set inner [lindex [find_timing_paths -path_delay max -corner $corner -from [all_registers -clock $clock] \
                               -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack] 0]
        set inner [expr {$inner eq "" ? "" : [get_property $inner slack]}]
        dict set result $name [list $worst $total [llength $ends] $inner]
    }
    return $result
}

# Cells by kind, {total sequential buffers inverters vt_counts}, without
# taps and fill
proc cell_counts {} {
    set total 0
    set flops 0
    set buffers 0
    set inverters 0
    set vts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        incr total
        set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
        if {$cell eq ""} continue
        if {[$master isSequential]} { incr flops }
        if {[get_property $cell is_buffer]} { incr buffers }
        if {[get_property $cell is_inverter]} { incr inverters }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} { dict incr vts $vt }
    }
    list $total $flops $buffers $inverters $vts
}

# Timing and size of a placed stage, at one corner
proc report_placement {reports stage corner} {
    close [open $reports/${stage}_timing.rpt w]
    foreach clock [all_clocks] {
        report_checks -path_delay max -corner $corner -path_group [get_name $clock] -group_path_count 5 \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
            >> $reports/${stage}_timing.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_limits.rpt

    # Worst paths, one per endpoint, the worst first
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 20 \
                  -endpoint_path_count 1 -sort_by_slack]
    set ends [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $ends]
    set out [open $reports/${stage}_paths.txt w]
    puts $out [format "%10s  %6s  %-60s  %s" slack stages startpoint endpoint]
    foreach end [lrange $ends 0 29] {
        puts $out [format "%10.3f  %6d  %-60s  %s" [get_property $end slack] [path_stages $end] \
                       [get_full_name [get_property $end startpoint]] \
                       [get_full_name [get_property $end endpoint]]]
    }
    close $out

    # Failing endpoints by register, bits and copies of a unit together
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0]
    set registers {}
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        regsub {/[A-Z0-9_]+$} $name {} name
        regsub {\$_[A-Z0-9_]+_$} $name {} name
        regsub -all {\[[0-9]+\]} $name {[*]} name
        set slack [get_property $end slack]
        if {![dict exists $registers $name]} {
            dict set registers $name [list $slack 0 [path_stages $end] \
                [get_full_name [get_property $end startpoint]]]
        }
        dict set registers $name [lreplace [dict get $registers $name] 1 1 \
            [expr {[lindex [dict get $registers $name] 1] + 1}]]
    }
    set out [open $reports/${stage}_registers.txt w]
    puts $out [format "%10s  %6s  %6s  %-70s  %s" slack ends stages register "worst startpoint"]
    foreach entry [lsort -real -index 1 [lmap {name figures} $registers { list $name {*}$figures }]] {
        lassign $entry name slack count stages start
        puts $out [format "%10.3f  %6d  %6d  %-70s  %s" $slack $count $stages $name $start]
    }
    close $out

    # Summary
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set core  [$block getCoreArea]
    lassign [cell_counts] total flops buffers inverters vts
    set out [open $reports/${stage}_summary.txt w]
    foreach {label box} [list die_um $die core_um $core] {
        puts $out [format "%-15s %.3f x %.3f" $label [expr {([$box xMax] - [$box xMin]) / double($units)}] \
                       [expr {([$box yMax] - [$box yMin]) / double($units)}]]
    }
    with_output_to_variable area { report_design_area }
    puts $out "area            [string trim $area]"
    puts $out "cells           $total"
    puts $out "sequential      $flops"
    puts $out "buffers         $buffers"
    puts $out "inverters       $inverters"
    dict for {vt count} $vts {
        puts $out [format "vt_%-12s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
    }
    dict for {clock figures} [clock_slacks $corner] {
        lassign $figures worst total_negative endpoints inner
        if {$inner ne ""} { set inner [format %.3f $inner] }
        puts $out [format "%-15s wns %.3f tns %.3f endpoints %d, registers alone wns %s" \
                       $clock $worst $total_negative $endpoints $inner]
    }
    close $out

    set in [open $reports/${stage}_summary.txt]
    puts [read $in]
    close $in
}
