# ----------------------------------------------------------------------------
# enable_tree.tcl    Balanced buffer tree of a test enable port
# ----------------------------------------------------------------------------

# Library cell of an odb instance, or an empty string
proc enable_lib_cell {inst} {
    lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0
}

# Signal pin of an odb instance in the given direction
proc enable_signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $direction} { return $iterm }
    }
    error "[$inst getName] has no [string tolower $direction] pin"
}

# Buffers and inverters below a net, the nearest first. Every other load
# must see the net's own polarity, as it does behind pairs of inverters.
proc enable_buffers_below {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set next {}
        foreach {one parity} $nets {
            foreach iterm [$one getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set cell [enable_lib_cell $inst]
                set inverter [expr {$cell ne "" && [get_property $cell is_inverter]}]
                if {$cell ne "" && ([get_property $cell is_buffer] || $inverter)} {
                    set output [[enable_signal_pin $inst OUTPUT] getNet]
                    if {$output ne "NULL" && ![llength [$output getBTerms]]} {
                        lappend found $inst
                        lappend next $output [expr {$parity ^ $inverter}]
                        continue
                    }
                }
                if {$parity} {
                    error "enable tree: [$inst getName] takes the inverted enable"
                }
            }
        }
        set nets $next
    }
    return $found
}

# Usable buffers as {name area drive_resistance input_capacitance
# intrinsic_delay} in SI units, the smallest first and, at one size, the
# weakest first. A cell is taken once, with the figures of the first library
# read, which is the slow corner's.
proc enable_buffer_cells {} {
    set cells {}
    set seen {}
    foreach cell [get_lib_cells -quiet -filter "is_buffer==true && dont_use==false" *] {
        set name [get_name $cell]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        set output [lindex [get_lib_pins -of_objects $cell -filter "direction==output"] 0]
        set input  [lindex [get_lib_pins -of_objects $cell -filter "direction==input"] 0]
        lappend cells [list $name [get_property $cell area] \
                           [sta::resistance_ui_sta [get_property $output drive_resistance]] \
                           [sta::capacitance_ui_sta [get_property $input capacitance]] \
                           [sta::time_ui_sta [get_property $output intrinsic_delay]]]
    }
    if {![llength $cells]} { error "enable tree: no usable buffer in the libraries" }
    lsort -real -index 1 [lsort -real -decreasing -index 2 $cells]
}

# Input capacitance of an odb pin in SI units, by master and pin name
proc enable_pin_capacitance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::enable_pin_caps($key)]} {
        set pin [lindex [get_lib_pins -quiet $key] 0]
        set ::enable_pin_caps($key) [expr {$pin eq "" ? 0.0 : [sta::capacitance_ui_sta [get_property $pin capacitance]]}]
    }
    return $::enable_pin_caps($key)
}

# Splits {x y pin capacitance} loads into groups of at most fanout, of
# nearly equal size, by cutting across the longer side at the share of the
# groups on either side
proc enable_bisect {loads fanout} {
    set count [llength $loads]
    if {$count <= $fanout} { return [list $loads] }
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set low_groups [expr {$groups / 2}]
    set low_count [expr {int(round(double($count) * $low_groups / $groups))}]

    set xs [lmap load $loads { lindex $load 0 }]
    set ys [lmap load $loads { lindex $load 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    concat [enable_bisect [lrange $sorted 0 [expr {$low_count - 1}]] $fanout] \
           [enable_bisect [lrange $sorted $low_count end] $fanout]
}

# Estimated wire length in DBU of a net from a driver at x y to its loads.
# Loads spread over a box tend to a Steiner length near 0.75 sqrt(n A),
# and a few loads to the half perimeter.
proc enable_wire_length {x y loads} {
    set xs [concat $x [lmap load $loads { lindex $load 0 }]]
    set ys [concat $y [lmap load $loads { lindex $load 1 }]]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {max($width + $height, 0.75 * sqrt(double([llength $xs]) * $width * $height))}
}

# The smallest buffer whose drive resistance times the load stays within
# the target, or the strongest where none does
proc enable_pick_buffer {cells load target} {
    set strongest [lindex [lsort -real -index 2 $cells] 0]
    foreach cell $cells {
        if {[lindex $cell 2] * $load <= $target} { return $cell }
    }
    return $strongest
}

# Builds the fanout of a port as a tree of buffers in which every load is
# the same number of buffers from the port. Buffers and inverter pairs
# already on the net are taken out first. Each level groups the loads below
# it by location into groups of at most fanout, and each group gets a buffer
# at its centre; the root stands at the port. Returns the new nets, port net
# first.
proc build_enable_tree {port fanout} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "enable tree: no port $port" }
    set root_net [$bterm getNet]
    if {$root_net eq "NULL"} { error "enable tree: port $port has no net" }

    # Old buffers and inverters out, by hand so that no other net is touched
    set old [enable_buffers_below $root_net]
    foreach inst $old {
        set input  [[enable_signal_pin $inst INPUT] getNet]
        set output [enable_signal_pin $inst OUTPUT]
        set net    [$output getNet]
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # Loads as {x y pin capacitance}
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        lassign [inst_centre [$iterm getInst]] x y
        lappend loads [list $x $y $iterm [enable_pin_capacitance $iterm]]
    }
    set count [llength $loads]
    if {!$count} { error "enable tree: port $port drives nothing" }

    # Leaves take the full fanout, which keeps their count and the wire
    # above them low. The levels above share out the leaves evenly with the
    # least fanout that needs no further level.
    set leaves [expr {($count + $fanout - 1) / $fanout}]
    set levels 1
    while {pow($fanout, $levels - 1) < $leaves} { incr levels }
    set spread $fanout
    if {$levels > 1} {
        set spread [expr {max(2, int(ceil(pow($leaves, 1.0 / ($levels - 1)) - 1e-9)))}]
        while {pow($spread, $levels - 1) < $leaves} { incr spread }
    }

    # Root at the port, held inside the core
    set core [$block getCoreArea]
    set pin  [$bterm getBBox]
    set root_x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set root_y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]

    # The load part of a stage's delay is held to four times the median
    # unloaded delay of the buffers, close to a stage at fanout four. The
    # median keeps delay cells and the fastest threshold voltage from setting
    # the target.
    set cells  [enable_buffer_cells]
    set delays [lsort -real [lmap cell $cells { lindex $cell 4 }]]
    set target [expr {4.0 * [lindex $delays [expr {[llength $delays] / 2}]]}]
    set wire   [rsz::wire_signal_capacitance [lindex [sta::scenes] 0]]
    set meter  [expr {1e-6 / [$block getDbUnitsPerMicron]}]

    set nets {}
    set used {}
    for {set level $levels} {$level >= 1} {incr level -1} {
        set groups [enable_bisect $loads [expr {$level == $levels ? $fanout : $spread}]]
        if {$level == 1 && [llength $groups] != 1} { error "enable tree: [llength $groups] roots" }
        set next {}
        set index 0
        foreach group $groups {
            if {$level == 1} {
                set x $root_x
                set y $root_y
            } else {
                set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]))}]
                set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
            }
            set load [expr {[tcl::mathop::+ 0.0 {*}[lmap item $group { lindex $item 3 }]]
                            + $wire * $meter * [enable_wire_length $x $y $group]}]
            lassign [enable_pick_buffer $cells $load $target] cell_name - - input_cap

            # An instance and a net of one name would clash in the netlist.
            set name ${port}_tree_${level}_$index
            set buffer [odb::dbInst_create $block [$db findMaster $cell_name] ${port}_buffer_${level}_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block $name]
            [enable_signal_pin $buffer OUTPUT] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend nets $name
            dict incr used $cell_name
            lappend next [list $x $y [enable_signal_pin $buffer INPUT] $input_cap]
            incr index
        }
        set loads $next
    }
    [lindex $loads 0 2] connect $root_net

    puts "enable tree: $port to $count loads, [llength $old] buffers and inverters removed,\
          $levels levels of fanout up to $fanout at the leaves and $spread above, cells $used"
    return [linsert $nets 0 [$root_net getName]]
}
