# ----------------------------------------------------------------------------
# model_check.tcl    Four-instance column, timed by views and flat
# ----------------------------------------------------------------------------

# MODEL_CHECK_STEP picks the step. prepare and compare run in tclsh, time
# runs in the layout tool with one corner loaded.
set step      $::env(MODEL_CHECK_STEP)
set level     $::env(DESIGN_NAME)
set top       $::env(DESIGN_TOP)
set check_dir $::env(CHECK_DIR)
set rows      {u_row0 u_row1 u_row2 u_row3}

file mkdir $check_dir

proc read_text {path} {
    set in [open $path]
    set text [read $in]
    close $in
    return $text
}

proc write_text {path text} {
    set out [open $path.new w]
    puts -nonewline $out $text
    close $out
    file rename -force $path.new $path
}

# Top port of a level port in one row, where the clocks are shared
proc top_port {row port} {
    if {$port in $::clock_ports} {
        return $port
    }
    return "[string map {u_ {}} $row]_$port"
}

# Bits of a bus as the timer names them
proc port_bits {name width} {
    if {$width eq ""} {
        return [list $name]
    }
    lassign $width high low
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# SDC patterns of get_ports, matched against bit names
proc matches {patterns bit} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $bit]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Prepare: column netlist, top SDC and the ports to compare
# ----------------------------------------------------------------------------

# The level's ports, from the module header of its final netlist
proc level_ports {netlist} {
    set in [open $netlist]
    set ports {}
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line \
                 -> direction high low name]} {
            lappend ports [list $name $direction [expr {$high eq "" ? "" : [list $high $low]}]]
        } elseif {[regexp {^\s*(wire|[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\()} $line] && [llength $ports]} {
            break
        }
    }
    close $in
    return $ports
}

# The level's functional SDC is run in an interpreter of its own, whose
# commands only record what is constrained. Objects come back as tagged
# words: {PORTS patterns}, {CELLS patterns}, {ALL_INPUTS flags} and
# {ALL_OUTPUTS flags}.
proc record_sdc {file} {
    set sdc [interp create]
    $sdc eval {
        set recorded {}
        rename source tcl_source
        proc source {file} {
            # Port budgets count from the clock at the view's pin, so the
            # procedure of the mean arrival is replaced below.
            if {[file tail $file] eq "sdc.tcl"} {
                return
            }
            uplevel #0 [list tcl_source $file]
        }
        proc at_mean_arrival {clock} { list -clock $clock }
        proc patterns {words} { concat {*}[lsearch -all -inline -not -glob $words -*] }
        proc get_ports {args} { list PORTS [patterns $args] }
        proc get_cells {args} { list CELLS [patterns $args] }
        proc get_pins {args} { list CELLS [patterns $args] }
        proc get_clocks {args} { patterns $args }
        proc all_inputs {args} { list ALL_INPUTS $args }
        proc all_outputs {args} { list ALL_OUTPUTS $args }
        proc all_registers {args} { return {} }
        proc get_full_name {object} { return $object }
        foreach command {
            create_clock set_clock_uncertainty set_timing_derate set_case_analysis
            set_driving_cell set_load set_input_delay set_output_delay set_max_delay
            set_min_delay set_false_path set_multicycle_path set_clock_groups
            set_input_transition set_max_transition set_max_fanout set_disable_timing
        } {
            proc $command {args} "lappend ::recorded \[linsert \$args 0 $command\]"
        }
    }
    $sdc eval [list source $file]
    set recorded [$sdc eval {set recorded}]
    interp delete $sdc
    return $recorded
}

# The column's SDC: the level's clocks, drivers, loads, case analysis and
# port budgets on every row's ports
proc column_sdc {recorded ports} {
    global rows
    set lines {}
    set clocks {}
    set budgeted {}
    set held {}
    set no_hold {}

    foreach command $recorded {
        set name [lindex $command 0]
        set words [lrange $command 1 end]
        set internal 0
        set port_words {}
        foreach word $words {
            if {[lindex $word 0] eq "CELLS"} {
                set internal 1
            } elseif {[lindex $word 0] eq "PORTS" && [llength $word] == 2} {
                lappend port_words {*}[lindex $word 1]
            }
        }
        if {$internal} {
            continue
        }

        # A latency-free bound can't be carried by a Liberty arc, so ports
        # bounded that way are timed against the clocks below.
        if {$name in {set_max_delay set_min_delay}} {
            continue
        }
        if {$name eq "set_false_path" && "-hold" in $words} {
            lappend no_hold {*}$port_words
        }
        if {$name eq "create_clock"} {
            lappend clocks [lindex $words [expr {[lsearch $words -name] + 1}]]
        }
        if {$name eq "set_case_analysis"} {
            lappend held {*}$port_words
        }
        if {$name in {set_input_delay set_output_delay}} {
            lappend budgeted {*}$port_words
        }

        set line $name
        foreach word $words {
            if {[lindex $word 0] in {ALL_INPUTS ALL_OUTPUTS} && [llength $word] == 2} {
                set query [list [string tolower [lindex $word 0]] {*}[lindex $word 1]]
                append line " \[$query\]"
            } elseif {[lindex $word 0] eq "PORTS" && [llength $word] == 2} {
                set names {}
                foreach pattern [lindex $word 1] {
                    foreach row [expr {$pattern in $::clock_ports ? [lrange $rows 0 0] : $rows}] {
                        lappend names [top_port $row $pattern]
                    }
                }
                append line " \[get_ports [list $names]\]"
            } else {
                append line " [list $word]"
            }
        }
        lappend lines $line
    }

    # Ports without a budget of their own
    set open_inputs {}
    set open_outputs {}
    set expected {}
    foreach port $ports {
        lassign $port name direction width
        if {$name in $::clock_ports} continue
        foreach bit [port_bits $name $width] {
            set setup [expr {![matches $held $bit]}]
            set hold  [expr {$setup && ![matches $no_hold $bit]}]
            if {$setup && ![matches $budgeted $bit]} {
                lappend [expr {$direction eq "input" ? "open_inputs" : "open_outputs"}] $bit
            }
            foreach row $rows {
                lappend expected [list [top_port $row $bit] $direction $row $name $bit $setup $hold]
            }
        }
    }
    foreach {command bits} [list set_input_delay $open_inputs set_output_delay $open_outputs] {
        if {![llength $bits]} continue
        set names {}
        foreach bit $bits {
            foreach row $rows {
                lappend names [top_port $row $bit]
            }
        }
        set add ""
        foreach clock $clocks {
            lappend lines "$command 0.0 -clock $clock$add \[get_ports [list $names]\]"
            set add " -add_delay"
        }
    }
    list [join $lines \n] $expected $open_inputs $open_outputs
}

if {$step eq "prepare"} {
    set ports [level_ports $::env(NETLIST)]
    if {![llength $ports]} {
        puts "model check: no ports read from $::env(NETLIST)"
        exit 1
    }
    set recorded [record_sdc [file normalize $::env(SDC_FILE)]]

    set ::clock_ports {}
    foreach command $recorded {
        if {[lindex $command 0] eq "create_clock"} {
            lappend ::clock_ports {*}[lindex [lindex $command end] 1]
        }
    }

    # Netlist
    set declarations {}
    set names {}
    foreach port $ports {
        lassign $port name direction width
        set range [expr {$width eq "" ? "" : "\[[join $width :]\] "}]
        foreach row [expr {$name in $::clock_ports ? [lrange $rows 0 0] : $rows}] {
            lappend names [top_port $row $name]
            lappend declarations "    $direction $range[top_port $row $name];"
        }
    }
    set text "module column ([join $names {, }]);\n[join $declarations \n]\n"
    foreach row $rows {
        set connections {}
        foreach port $ports {
            set name [lindex $port 0]
            lappend connections "        .$name\([top_port $row $name]\)"
        }
        append text "\n    $top $row (\n[join $connections ,\n]\n    );\n"
    }
    append text "endmodule\n"
    write_text $check_dir/column.v $text

    # Constraints and the ports to compare
    lassign [column_sdc $recorded $ports] sdc expected open_inputs open_outputs
    write_text $check_dir/column.sdc "$sdc\n"
    set text ""
    foreach entry $expected {
        append text "[join $entry { }]\n"
    }
    write_text $check_dir/ports.txt $text

    # Clock ports and periods, against which the views' minimum periods count
    set text ""
    foreach command $recorded {
        if {[lindex $command 0] eq "create_clock"} {
            set words [lrange $command 1 end]
            set name [lindex $words [expr {[lsearch $words -name] + 1}]]
            set period [lindex $words [expr {[lsearch $words -period] + 1}]]
            foreach port [lindex [lindex $words end] 1] {
                append text "$name $port $period\n"
            }
        }
    }
    write_text $check_dir/clocks.txt $text
    puts "model check: column of [llength $rows] $level, [llength $expected] ports, clocks $::clock_ports"
    puts "model check: timed against every clock from zero: [concat $open_inputs $open_outputs]"
    exit 0
}

# ----------------------------------------------------------------------------
# Time: worst setup and hold slack at every port of the column
# ----------------------------------------------------------------------------

# Worst slack of the paths that start or end at a port, or "-"
proc port_slack {port direction side} {
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $where [get_ports $port] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "-" : [format %.2f [expr {$worst * $::to_ps}]]}
}

# read_spef -path leaves every port net of an instance apart from the top
# port that drives or reads it, so those nets would lose their resistance.
# Their networks are written again as nets of the column, the shared clock
# nets with the four rows' networks joined, and read after the instances.
proc boundary_spef {spef out} {
    global rows
    set in [open $spef]
    set header {}
    set names {}
    set ports {}
    set blocks {}
    set section ""
    while {[gets $in line] >= 0} {
        if {[regexp {^\*(DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|C_UNIT|R_UNIT|L_UNIT)\M} $line]} {
            lappend header $line
        } elseif {$line in {*NAME_MAP *PORTS}} {
            set section $line
        } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> reference total]} {
            set net [expr {[dict exists $names $reference] ? [dict get $names $reference] : $reference}]
            set section [expr {[dict exists $ports $net] ? "port" : "net"}]
            if {$section eq "port"} {
                set block [list $reference $total]
            }
        } elseif {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (.+)$} $line -> index name]} {
            dict set names $index $name
        } elseif {$section eq "*PORTS" && [regexp {^(\S+) ([IOB])} $line -> name direction]} {
            dict set ports $name $direction
        } elseif {$section eq "port"} {
            if {$line eq "*END"} {
                dict lappend blocks $net $block
                set section ""
            } else {
                lappend block $line
            }
        }
    }
    close $in

    set text "*SPEF \"ieee 1481-1999\"\n*DESIGN \"column\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n"
    append text "[join $header \n]\n\n*PORTS\n"
    set nets {}
    dict for {port direction} $ports {
        if {[llength [get_ports -quiet $port]]} {
            dict lappend nets $port {*}[lmap row $rows { list $row $port }]
            append text "$port $direction\n"
        } else {
            foreach row $rows {
                set top "[string map {u_ {}} $row]_$port"
                dict lappend nets $top [list $row $port]
                append text "$top $direction\n"
            }
        }
    }

    dict for {top members} $nets {
        set port [lindex $members 0 1]
        if {![dict exists $blocks $port]} continue
        set block [lindex [dict get $blocks $port] 0]
        lassign $block reference each
        set total 0.0
        set connections [list "*P $top [dict get $ports $port]"]
        set caps {}
        set resistors {}
        set shared [expr {[llength $members] > 1}]
        foreach member $members {
            set row [lindex $member 0]
            set offset [expr {$shared ? [lsearch $rows $row] * 1000000 : 0}]
            set total [expr {$total + $each}]
            foreach line [lrange $block 2 end] {
                set words {}
                foreach word $line {
                    if {$word eq $port} {
                        set word $top
                    } elseif {[regexp {^(\*\d+):(\S+)$} $word -> index suffix]} {
                        if {$index eq $reference} {
                            set word "$top:[expr {$offset + $suffix}]"
                        } else {
                            set word "$row/[dict get $names $index]:$suffix"
                        }
                    }
                    lappend words $word
                }
                set mode [lindex $line 0]
                if {$mode in {*CONN *CAP *RES}} {
                    set section $mode
                } elseif {$section eq "*CONN" && [lindex $words 0] eq "*I"} {
                    lappend connections [join $words]
                } elseif {$section eq "*CAP"} {
                    lappend caps [join [lrange $words 1 end]]
                } elseif {$section eq "*RES"} {
                    lappend resistors [join [lrange $words 1 end]]
                }
            }
        }
        append text "\n*D_NET $top $total\n*CONN\n[join $connections \n]\n*CAP\n"
        set count 0
        foreach cap $caps {
            append text "[incr count] $cap\n"
        }
        append text "*RES\n"
        set count 0
        foreach resistor $resistors {
            append text "[incr count] $resistor\n"
        }
        append text "*END\n"
    }
    write_text $out $text
}

if {$step eq "time"} {
    set run    $::env(MODEL_CHECK_RUN)
    set corner $::env(CORNER)
    set_thread_count $::env(NUM_CORES)
    set started [clock milliseconds]

    # The kit's cells drive the top ports in both runs.
    foreach file $::env(LIBERTY) {
        read_liberty $file
    }
    if {$run eq "views"} {
        read_liberty $::env(VIEW_LIBERTY)
    } else {
        read_verilog $::env(NETLIST)
    }
    read_verilog $check_dir/column.v
    link_design column
    read_sdc $check_dir/column.sdc
    if {$run eq "flat"} {
        foreach row $rows {
            read_spef -path $row $::env(SPEF)
        }
        boundary_spef $::env(SPEF) $check_dir/${corner}_boundary.spef
        read_spef $check_dir/${corner}_boundary.spef
    }
    set_propagated_clock [all_clocks]
    set ::to_ps [expr {[sta::unit_scale time] / 1e-12}]

    # MODEL_CHECK_PATHS names ports whose paths are printed in place of the
    # figures, to read a difference between the runs.
    if {[info exists ::env(MODEL_CHECK_PATHS)]} {
        foreach port $::env(MODEL_CHECK_PATHS) {
            foreach where {-from -to} {
                report_checks $where [get_ports -quiet $port] -path_delay min_max \
                    -format full_clock_expanded -fields {slew cap input_pin} -digits 2
            }
        }
        exit 0
    }
    set text ""
    foreach line [split [string trim [read_text $check_dir/ports.txt]] \n] {
        lassign $line port direction row name bit
        set figures {}
        foreach side {max min} {
            lappend figures [port_slack $port $direction $side]
        }
        # An input that reaches no cell inside its row is marked, so that
        # its missing slack is known for a fact and not taken for a fault.
        if {$direction eq "input" && $run eq "flat"
            && ![llength [get_pins -quiet -of_objects [get_nets $row/$bit]]]} {
            lappend figures unread
        }
        append text "$port [join $figures { }]\n"
    }
    write_text $check_dir/${corner}_$run.txt $text
    puts [format "model check: %s %s %s timed in %.1f s" $level $corner $run \
              [expr {([clock milliseconds] - $started) / 1000.0}]]
    exit 0
}

# ----------------------------------------------------------------------------
# Compare: views against flat at every corner
# ----------------------------------------------------------------------------

# {port {setup hold ?unread?}} of one run, or an error for a missing file
proc read_run {file} {
    if {![file exists $file]} {
        error "[file tail $file] is missing"
    }
    set found {}
    foreach line [split [string trim [read_text $file]] \n] {
        if {[llength $line] >= 3} {
            dict set found [lindex $line 0] [lrange $line 1 end]
        }
    }
    return $found
}

proc slack_text {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Body of the group whose brace follows index start of text
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
                }
            }
        }
    }
    error "a group at character $start is not closed"
}

# Picoseconds per time unit of a view, and {pin related_pin value} of its
# every minimum_period constraint, the largest of the rise and fall values
proc view_min_periods {file} {
    if {![file exists $file]} {
        error "[file tail $file] is missing"
    }
    set text [read_text $file]
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text -> unit]} {
        error "[file tail $file] has no time unit of 1ps or 1ns"
    }
    set to_ps [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set found {}
    foreach where [regexp -all -inline -indices {\mpin\s*\(\s*"?[A-Za-z_][A-Za-z0-9_]*"?\s*\)\s*\{} $text] {
        set from [lindex $where 0]
        regexp -start $from {pin\s*\(\s*"?([A-Za-z_][A-Za-z0-9_]*)} $text -> pin
        set body [group_body $text $from]
        set at 0
        while {[regexp -start $at -indices {\mtiming\s*\(\s*\)\s*\{} $body group]} {
            set timing [group_body $body [lindex $group 0]]
            set at [expr {[lindex $group 1] + [string length $timing]}]
            if {![regexp {timing_type\s*:\s*"?(min_period|minimum_period)"?\s*;} $timing]} continue
            if {![regexp {related_pin\s*:\s*"?([A-Za-z_][A-Za-z0-9_]*)"?\s*;} $timing -> related]} {
                error "[file tail $file]: a minimum period of $pin has no related pin"
            }
            set values {}
            foreach {match list} [regexp -all -inline {values\s*\(\s*"([^)]*)"\s*\)} $timing] {
                foreach value [split [string map {"\"" "" "\\" "" "\n" ""} $list] ,] {
                    set value [string trim $value]
                    if {![string is double -strict $value]} {
                        error "[file tail $file]: the minimum period of $pin reads \"$value\""
                    }
                    lappend values $value
                }
            }
            if {![regexp {rise_constraint} $timing] || ![regexp {fall_constraint} $timing]
                || ![llength $values]} {
                error "[file tail $file]: the minimum period of $pin has no rise and fall values"
            }
            lappend found [list $pin $related [tcl::mathfunc::max {*}$values]]
        }
    }
    list $to_ps $found
}

if {$step eq "compare"} {
    set tolerance [expr {double($::env(MODEL_TOLERANCE_PS))}]
    set expected [split [string trim [read_text $check_dir/ports.txt]] \n]
    set clocks [split [string trim [read_text $check_dir/clocks.txt]] \n]
    set failed 0
    set summary ""
    set rule [string repeat - 96]

    foreach corner $::env(CORNERS) {
        set faults {}
        set groups {}
        set largest 0.0
        set compared 0
        if {[catch {
            set views [read_run $check_dir/${corner}_views.txt]
            set flat  [read_run $check_dir/${corner}_flat.txt]
        } message]} {
            set views {}
            set flat {}
            lappend faults $message
        }

        foreach entry $expected {
            lassign $entry port direction row name bit setup hold
            if {![dict exists $views $port] || ![dict exists $flat $port]} {
                lappend faults "$port: no figures"
                continue
            }
            set modelled [dict get $views $port]
            set measured [dict get $flat $port]
            set idle [expr {[lindex $measured 2] eq "unread"}]
            if {![dict exists $groups $name]} {
                dict set groups $name {ports 0 setup_views "" setup_flat "" hold_views "" hold_flat "" difference "" unread 0}
            }
            dict with groups $name {
                incr ports
                incr unread $idle
            }
            foreach side {setup hold} wanted [list $setup $hold] index {0 1} {
                set a [lindex $modelled $index]
                set b [lindex $measured $index]
                if {$idle || !$wanted} {
                    if {$a ne "-" || $b ne "-"} {
                        lappend faults "$port $side: timed ($a, $b) where no path is expected"
                    }
                    continue
                }
                if {![string is double -strict $a] || ![string is double -strict $b]} {
                    lappend faults "$port $side: views $a, flat $b"
                    continue
                }
                incr compared
                set gap [expr {abs($a - $b)}]
                set largest [expr {max($largest, $gap)}]
                dict with groups $name {
                    foreach key [list ${side}_views ${side}_flat] value [list $a $b] {
                        if {[set $key] eq "" || $value < [set $key]} {
                            set $key $value
                        }
                    }
                    if {$difference eq "" || $gap > $difference} {
                        set difference $gap
                    }
                }
            }
        }

        # Minimum periods of the view against the clocks' periods. The SDC's
        # periods are in the kit's time unit, which the view takes too.
        set limits {}
        if {[catch {view_min_periods $::env(VIEWS_DIR)/${level}_$corner.lib} figures]} {
            lappend faults $figures
        } else {
            lassign $figures to_ps limits
        }
        set periods {}
        foreach clock $clocks {
            lassign $clock name port period
            if {![llength $limits]} {
                lappend faults "$port: no minimum period read from the view"
                continue
            }
            set worst ""
            foreach limit $limits {
                lassign $limit pin related value
                if {$pin eq $port && $related eq $port && ($worst eq "" || $value > $worst)} {
                    set worst $value
                }
            }
            if {$worst eq ""} {
                lappend faults "$port: the view has no minimum period"
                continue
            }
            lappend periods [list $port [expr {$period * $to_ps}] [expr {$worst * $to_ps}]]
            if {$worst > $period} {
                lappend faults [format "%s: minimum period %.1f ps in the view exceeds the period %.1f ps" \
                                    $port [expr {$worst * $to_ps}] [expr {$period * $to_ps}]]
            }
        }
        foreach limit $limits {
            lassign $limit pin related
            if {$related ne $pin || [lsearch -index 1 $clocks $pin] < 0} {
                lappend faults "$pin: minimum period against $related, which is not a clock port of the level"
            }
        }

        # Table of the corner
        set table "$level $corner: worst slack in ps at the ports of the column, views against flat\n$rule\n"
        append table [format "%-16s %6s %12s %12s %12s %12s %10s\n" group ports \
                          "setup views" "setup flat" "hold views" "hold flat" "max diff"]
        append table "$rule\n"
        dict for {name figures} $groups {
            dict with figures {
                set note [expr {$unread ? "  ($unread reach no cell)" : ""}]
                append table [format "%-16s %6d %12s %12s %12s %12s %10s%s\n" $name $ports \
                                  [slack_text $setup_views] [slack_text $setup_flat] \
                                  [slack_text $hold_views] [slack_text $hold_flat] [slack_text $difference] $note]
            }
        }
        append table "$rule\n"
        append table [format "%-16s %12s %16s %10s\n" clock period "view min period" margin]
        set margin ""
        foreach entry $periods {
            lassign $entry port period worst
            append table [format "%-16s %12.1f %16.1f %10.1f\n" $port $period $worst [expr {$period - $worst}]]
            if {$margin eq "" || $period - $worst < [lindex $margin 1]} {
                set margin [list $port [expr {$period - $worst}]]
            }
        }
        append table "$rule\n"
        set verdict [expr {!$compared || ![llength $periods] || [llength $faults] || $largest > $tolerance
                           ? "FAIL" : "PASS"}]
        set line [format "%s %s %s: largest difference %.1f ps over %d slacks, at most %g ps" \
                      $verdict $level $corner $largest $compared $tolerance]
        if {$margin ne ""} {
            append line [format ", least period margin %.1f ps (%s)" [lindex $margin 1] [lindex $margin 0]]
        }
        append table "$line\n"
        foreach fault [lrange $faults 0 19] {
            append table "  $fault\n"
        }
        if {[llength $faults] > 20} {
            append table "  and [expr {[llength $faults] - 20}] more\n"
        }
        write_text $check_dir/$corner.txt $table
        puts $table
        append summary "$line\n"
        if {$verdict eq "FAIL"} {
            incr failed
        }
    }

    write_text $check_dir/summary.txt $summary
    exit [expr {$failed ? 1 : 0}]
}

puts "model check: unknown step $step"
exit 1
