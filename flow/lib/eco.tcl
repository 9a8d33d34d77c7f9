# ----------------------------------------------------------------------------
# eco.tcl    Functional change on a routed database
# ----------------------------------------------------------------------------

# Names as the RTL writes them, without the database's escapes
proc eco_name {object} {
    string map {\\ ""} [$object getName]
}

# The one register whose RTL name is name. Synthesis adds a suffix to each
# flop's name, which the index leaves out.
proc eco_register {name} {
    if {![info exists ::eco_registers]} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isSequential]} continue
            regsub {\$_[A-Z0-9_]+_$} [eco_name $inst] {} key
            lappend ::eco_registers($key) $inst
        }
    }
    if {![info exists ::eco_registers($name)] || [llength $::eco_registers($name)] != 1} {
        error "eco: register $name does not name exactly one flop"
    }
    lindex $::eco_registers($name) 0
}

proc eco_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [eco_name $inst] has no pin $pin"
    }
    return $iterm
}

proc eco_pin_net {inst pin} {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [eco_name $inst]/$pin is on no net"
    }
    return $net
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc eco_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc eco_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The nearest to a point of {object location} entries, as {object distance},
# the first of equals, or an empty string
proc eco_nearest {entries point} {
    set best ""
    foreach entry $entries {
        lassign $entry object where
        set distance [eco_distance $where $point]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $object $distance]
        }
    }
    return $best
}

# The signal input of a single-input cell
proc eco_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
    }
    return $input
}

# Instance and master pin of each pin of a net, to compare connections
proc eco_net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# Single-input cells that pass a signal, with 1 for an inversion
proc eco_repeater {inst} {
    set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    if {$cell eq ""} { return "" }
    if {[get_property $cell is_buffer]} { return 0 }
    if {[get_property $cell is_inverter]} { return 1 }
    return ""
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Nets that carry the signal of net through buffers and inverters, each as
# {net inverted}
proc eco_copies {net} {
    set copies [list [list $net 0]]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry current inverted
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inversion [eco_repeater $inst]
            if {$inversion eq ""} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set copy [list [$output getNet] [expr {$inverted ^ $inversion}]]
                lappend copies $copy
                lappend queue $copy
            }
        }
    }
    return $copies
}

# The copy of a signal with the wanted polarity and fewer loads than the
# limit, nearest to a point. The signal is given as a net and whether it is
# inverted against the wanted one. Nets that the flow keeps untouched (the
# scan enable tree) are skipped, since their loads are balanced.
proc eco_tap {net inverted point limit} {
    set entries {}
    foreach entry [eco_copies $net] {
        lassign $entry copy polarity
        if {($polarity ^ $inverted) || [eco_loads $copy] >= $limit || [$copy isDoNotTouch]} continue
        set driver [eco_driver $copy]
        lappend entries [list $copy [expr {$driver eq "" ? $point : [inst_centre [$driver getInst]]}]]
    }
    set best [eco_nearest $entries $point]
    if {$best ne ""} {
        return [lindex $best 0]
    }
    if {![llength [lsearch -all -index 1 [eco_copies $net] $inverted]] && [info exists ::tap_inverter]} {
        return [eco_invert $net $inverted $point $limit]
    }
    if {![info exists ::tap_buffer]} {
        error "eco: no copy of [eco_name $net] with room for a load"
    }
    eco_split $net $inverted $point
}

# A new inverter beside the new cell, where no copy of the signal has the
# wanted polarity
proc eco_invert {net inverted point limit} {
    if {![info exists ::eco_inversions]} { set ::eco_inversions 0 }
    incr ::eco_inversions
    set source [eco_tap $net [expr {!$inverted}] $point $limit]
    set output [eco_net eco_format_inverse_$::eco_inversions]
    lassign $::tap_inverter_pins input output_pin
    eco_cell eco_format_inverter_$::eco_inversions $::tap_inverter $point [list $input $source $output_pin $output]
    return $output
}

# Makes room on a full net: a new buffer beside the new cell takes over one
# load of the nearest copy with the wanted polarity, so that the copy keeps
# its count, and drives that load and the new one. A scan input is taken
# first, since only the slow shift mode times it, else the nearest load.
proc eco_split {net inverted point} {
    set entries {}
    foreach entry [eco_copies $net] {
        lassign $entry copy polarity
        if {($polarity ^ $inverted) || [$copy isDoNotTouch]} continue
        set driver [eco_driver $copy]
        if {$driver eq ""} continue
        lappend entries [list $copy [inst_centre [$driver getInst]]]
    }
    set best [eco_nearest $entries $point]
    if {$best eq ""} {
        error "eco: no copy of [eco_name $net] to split"
    }
    set copy [lindex $best 0]
    set moved ""
    foreach iterm [$copy getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in [list CLK $::scan(enable)]} continue
        set rank [expr {$pin eq $::scan(input) ? 0 : 1}]
        set distance [eco_distance [inst_centre [$iterm getInst]] $point]
        if {$moved eq "" || $rank < [lindex $moved 1] ||
            ($rank == [lindex $moved 1] && $distance < [lindex $moved 2])} {
            set moved [list $iterm $rank $distance]
        }
    }
    if {$moved eq ""} {
        error "eco: no load of [eco_name $copy] to move behind a buffer"
    }
    if {![info exists ::eco_splits]} { set ::eco_splits 0 }
    incr ::eco_splits
    set split [eco_net eco_format_split_$::eco_splits]
    set iterm [lindex $moved 0]
    $iterm disconnect
    $iterm connect $split
    lassign $::tap_buffer_pins input output
    eco_cell eco_format_split_buffer_$::eco_splits $::tap_buffer $point [list $input $copy $output $split]
    puts "eco: [eco_name $copy] is full, so a buffer takes over [eco_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    return $split
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

proc eco_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create $block $name
}

# A new cell at a point, its pins on the given nets. The cell is placed
# properly later, with the others.
proc eco_cell {name master_name point connections} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: instance $name exists"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        eco_connect [eco_pin $inst $pin] $net
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
    return $inst
}

# The scan enable tree's nets are dont_touch, so that repairs leave its
# balance alone. A new flop still joins a leaf, with the mark kept.
proc eco_connect {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

# Moves a pin onto a new net and returns the net it left
proc eco_move_pin {inst pin net} {
    set iterm [eco_pin $inst $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    return $old
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through the tree's buffers, or an
# empty string where a clock gate or other logic lies in between
proc eco_ungated_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [eco_driver $net]
        if {$driver eq "" || [eco_repeater [$driver getInst]] ne "0"} {
            return ""
        }
        set net [[eco_input [$driver getInst]] getNet]
    }
    return ""
}

# The clock net of a new flop: the leaf of a register of the same role if it
# has room, else a twin of that leaf's buffer on the same parent net, beside
# the new flop
proc eco_clock_leaf {register point limit name} {
    set leaf [eco_pin_net $register CLK]
    if {[eco_loads $leaf] < $limit} {
        return $leaf
    }
    set buffer [[eco_driver $leaf] getInst]
    set parent [[eco_input $buffer] getNet]
    if {[eco_loads $parent] >= $limit} {
        error "eco: clock leaf [eco_name $leaf] and its parent [eco_name $parent] are full"
    }
    set net [eco_net ${name}_clock]
    set output [[$buffer getMaster] getName]
    set pins {}
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { lappend pins [[$pin getMTerm] getName] $parent }
        if {[$pin isOutputSignal]} { lappend pins [[$pin getMTerm] getName] $net }
    }
    eco_cell ${name}_clock_buffer $output $point $pins
    return $net
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The scan element that a net feeds through buffers and inverters, as
# {pin inst}: the element's scan input pin and the element, or the scan
# output port and an empty inst
proc eco_scan_successor {net} {
    lassign $::scan(lockup) lockup_master lockup_input
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq $::scan(input) && [[$inst getMaster] isSequential]) ||
            ($master eq $lockup_master && $pin eq $lockup_input)} {
            return [list $iterm $inst]
        }
        if {[eco_repeater $inst] eq ""} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [eco_scan_successor [$output getNet]]
                if {$found ne ""} { return $found }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list $bterm ""]
        }
    }
    return ""
}

proc eco_is_lockup {inst} {
    expr {[[$inst getMaster] getName] eq [lindex $::scan(lockup) 0]}
}

proc eco_scan_output {inst} {
    if {[eco_is_lockup $inst]} {
        return [eco_pin_net $inst [lindex $::scan(lockup) 3]]
    }
    eco_pin_net $inst $::scan(output)
}

# Chains from scan_in[i] to scan_out[i], as lists of instances
proc eco_trace_chains {count} {
    set block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL"} {
            error "eco: no port scan_in\[$index\]"
        }
        set chain {}
        set net [$port getNet]
        while 1 {
            set found [eco_scan_successor $net]
            if {$found eq ""} {
                error "eco: chain $index ends at net [eco_name $net] after [llength $chain] elements"
            }
            set inst [lindex $found 1]
            if {$inst eq ""} break
            lappend chain $inst
            if {[llength $chain] > 100000} {
                error "eco: chain $index does not end"
            }
            set net [eco_scan_output $inst]
        }
        lappend chains $chain
    }
    return $chains
}

# Puts a new scan flop into a chain right after a neighbour, at the scan
# input of the element that follows it, so that buffers and inverters that
# the scan path shares with logic stay as they are. Both neighbours must be
# clocked from the new flop's clock port, since only a lockup latch could
# time a hop between clocks.
proc eco_scan_splice {new neighbour} {
    set found [eco_scan_successor [eco_scan_output $neighbour]]
    if {$found eq ""} {
        error "eco: [eco_name $neighbour] leads to no scan element"
    }
    lassign $found pin next
    set port [eco_ungated_port [eco_pin $new CLK]]
    if {$port eq ""} {
        error "eco: [eco_name $new] is not clocked straight from a port"
    }
    foreach inst [list $neighbour $next] {
        if {$inst eq ""} continue
        set clock_pin [expr {[eco_is_lockup $inst] ? [lindex $::scan(lockup) 2] : "CLK"}]
        set other [clock_port_of [eco_pin $inst $clock_pin]]
        if {$other ne $port} {
            error "eco: scan neighbour [eco_name $inst] of [eco_name $new] is on $other, not $port"
        }
    }
    set net [$pin getNet]
    $pin disconnect
    $pin connect [eco_scan_output $new]
    [eco_pin $new $::scan(input)] connect $net
    list $neighbour $new $next
}

# Flops of a chain, lockup latches left out
proc eco_chain_flops {chain} {
    set count 0
    foreach inst $chain {
        if {![eco_is_lockup $inst]} { incr count }
    }
    return $count
}

# Splices a new flop after the nearest of the given registers whose chain
# is among the shortest, or else after the nearest flop of its clock in a
# shortest chain, so that the chains stay balanced within one flop
proc eco_scan_insert {new registers point} {
    set chains [eco_trace_chains $::scan_chains]
    set counts [lmap chain $chains { eco_chain_flops $chain }]
    set shortest [tcl::mathfunc::min {*}$counts]
    set port [eco_ungated_port [eco_pin $new CLK]]
    if {$port eq ""} {
        error "eco: [eco_name $new] is not clocked straight from a port"
    }
    set candidates {}
    set others {}
    foreach chain $chains count $counts {
        if {$count != $shortest} continue
        foreach inst $chain next [lrange $chain 1 end] {
            if {[eco_is_lockup $inst] || ($next ne "" && [eco_is_lockup $next])} continue
            if {[clock_port_of [eco_pin $inst CLK]] ne $port} continue
            if {$next ne "" && [clock_port_of [eco_pin $next CLK]] ne $port} continue
            if {$inst in $registers} {
                lappend candidates $inst
            } else {
                lappend others $inst
            }
        }
    }
    if {![llength $candidates]} {
        set candidates $others
    }
    set best [eco_nearest [lmap inst $candidates { list $inst [inst_centre $inst] }] $point]
    if {$best eq ""} {
        error "eco: no flop of $port in a shortest chain to splice [eco_name $new] after"
    }
    lassign [eco_scan_splice $new [lindex $best 0]] before inserted after
    puts [format "eco: scan %s after %s, before %s, %.1f um away" [eco_name $new] [eco_name $before] \
              [expr {$after eq "" ? "the scan output" : [eco_name $after]}] \
              [expr {[lindex $best 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# The leaf of the scan enable tree with room for a load, nearest to a point
proc eco_enable_leaf {point limit} {
    set entries {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match scan_en_tree_* [$net getName]]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $::scan(enable)} { set leaf 1 }
        }
        if {!$leaf || [eco_loads $net] >= $limit} continue
        lappend entries [list $net [inst_centre [[eco_driver $net] getInst]]]
    }
    set best [eco_nearest $entries $point]
    if {$best eq ""} {
        error "eco: no scan enable leaf with room for a load"
    }
    lindex $best 0
}

# Writes the chains as the placement's scan report does, and stops where
# they are no longer balanced within one flop
proc eco_report_chains {file} {
    set chains [eco_trace_chains $::scan_chains]
    report_scan_chains [lmap chain $chains { lmap inst $chain { eco_name $inst } }] $file
    set counts [lmap chain $chains { eco_chain_flops $chain }]
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    if {$spread > 1} {
        error "eco: chains hold $counts flops, not balanced within one"
    }
    puts "eco: chains hold $counts flops"
}

# Worst setup and hold paths through the new gates, in each mode and corner
proc eco_report_paths {file} {
    set pins [get_pins eco_*/[lindex $::eco_outputs 0]]
    foreach name [lrange $::eco_outputs 1 end] {
        set pins [concat $pins [get_pins -quiet eco_*/$name]]
    }
    close [open $file w]
    foreach {mode corner} {flow slow flow fast shift shift_slow shift shift_fast} {
        set_mode $mode
        foreach side {max min} {
            with_output_to_variable paths {
                report_checks -through $pins -path_delay $side -corner $corner -group_path_count 3 \
                    -format end -digits 3
            }
            set out [open $file a]
            puts $out "mode $mode corner $corner [expr {$side eq "max" ? "setup" : "hold"}]"
            puts $out [string trim $paths]\n
            close $out
        }
    }
    set_mode flow
}

# A net that holds a flop's reset pin high, with room for a load, nearest to
# a point, or else a new tie cell there
proc eco_tie {pin point limit name} {
    lassign $::scan(lockup_tie) pin_name tie_master tie_output
    set entries {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[eco_loads $net] >= $limit} continue
        set driver [eco_driver $net]
        if {$driver eq ""} continue
        lappend entries [list $net [inst_centre [$driver getInst]]]
    }
    set best [eco_nearest $entries $point]
    if {$best ne "" && [lindex $best 1] < 50 * [[ord::get_db_block] getDbUnitsPerMicron]} {
        return [lindex $best 0]
    }
    set net [eco_net ${name}_tie]
    eco_cell ${name}_tie_cell $tie_master $point [list $tie_output $net]
    return $net
}
