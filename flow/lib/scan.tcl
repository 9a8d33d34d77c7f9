# ----------------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching
# ----------------------------------------------------------------------------

# The level's setup names the kit's scan cells and pins in ::scan. A plain
# flop is replaced by a new instance of its twin under the same name, which
# keeps the names that the constraints and the equivalence check use.
proc scan_swap {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    lassign $::scan(swap) plain twin
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable_net
    }
    set excluded [instances_below $::scan(exclude)]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp $plain $master_name]} continue
        if {$inst in $excluded} continue
        set master [$db findMaster [regsub $plain $master_name $twin]]
        if {$master eq "NULL"} { error "no scan twin for $master_name" }

        # A new instance under the old name, on the old nets
        set name  [$inst getName]
        set nets  {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        set group [$inst getGroup]
        $inst rename "${name}_plain"
        set flop [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
        [$flop findITerm $::scan(enable)] connect $enable_net
        if {$group ne "NULL"} { $group addInst $flop }
        odb::dbInst_destroy $inst
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops, [llength $excluded] instances kept out"
    return $swapped
}

# Clock port that reaches a clock pin through buffers, inverters and clock
# gates, or an empty string
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    set path {}
    set port ""
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists ::clock_port_cache($name)]} {
            set port $::clock_port_cache($name)
            break
        }
        lappend path $name
        set next "NULL"
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} break
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "OUTPUT"} continue
            set driver [$pin getInst]
            set inputs {}
            foreach input [$driver getITerms] {
                if {[$input getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}
                    && [$input getNet] ne "NULL"} { lappend inputs $input }
            }
            set clock [$driver findITerm CLK]
            if {$clock ne "NULL" && [[$driver getMaster] findMTerm GCLK] ne "NULL"} {
                set next [$clock getNet]
            } elseif {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
            break
        }
        set net $next
    }
    foreach name $path { set ::clock_port_cache($name) $port }
    return $port
}

# Centre of an instance in DBU
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders {inst x y} entries as a snake through bands of the column, going
# north or south.
proc snake_order {entries band north} {
    set rows {}
    foreach entry $entries {
        dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$north} { set keys [lreverse $keys] }
    set order {}
    set east 1
    foreach key $keys {
        set sorted [lsort -integer -index 1 [dict get $rows $key]]
        if {!$east} { set sorted [lreverse $sorted] }
        lappend order {*}$sorted
        set east [expr {!$east}]
    }
    return $order
}

# Flops of one chain, up the west half of its strip and back down the east
# half, one clock domain after the other
proc chain_order {entries} {
    set xs [lsort -integer [lmap entry $entries { lindex $entry 1 }]]
    set low  [lindex $xs 0]
    set high [lindex $xs end]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set band [expr {max(($high - $low) / 4, 1)}]
    set west {}
    set east {}
    foreach entry $entries {
        if {[lindex $entry 1] < $middle} { lappend west $entry } else { lappend east $entry }
    }
    concat [snake_order $west $band 1] [snake_order $east $band 0]
}

# Output net of a pin, made if the pin has none
proc scan_net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Stitches the scan flops into count chains by location, from scan_in[i] to
# scan_out[i], with a lockup latch where a chain changes clock. Returns the
# chains as lists of instance names, lockups included.
proc scan_stitch {count} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    array unset ::clock_port_cache

    set entries {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm $::scan(input)] eq "NULL"} continue
        lassign [inst_centre $inst] x y
        lappend entries [list $inst $x $y [clock_port_of [$inst findITerm CLK]]]
    }
    set total [llength $entries]
    set unclocked [llength [lsearch -all -exact -index 3 $entries ""]]
    if {$unclocked} { puts "scan: $unclocked scan flops reach no clock port and form a domain of their own" }
    if {$total < $count} { error "scan: only $total scan flops for $count chains" }
    set entries [lsort -integer -index 1 $entries]

    lassign $::scan(lockup) lockup_name lockup_data lockup_enable lockup_output
    set lockup_master [$db findMaster $lockup_name]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $entries $first $last]

        # Domains in order of size, the smaller (APB) first
        set domains {}
        foreach entry $strip { dict lappend domains [lindex $entry 3] $entry }
        set sizes [lmap {domain members} $domains { list [llength $members] $domain }]
        set order {}
        foreach size [lsort -integer -index 0 $sizes] {
            set members [dict get $domains [lindex $size 1]]
            lappend order [lmap entry [chain_order $members] { lindex $entry 0 }]
        }

        # No group may end on the first stage of a synchronizer, which would
        # then drive a lockup latch or scan_out besides its second stage
        for {set group_index 0} {$group_index < [llength $order]} {incr group_index} {
            set tail [lindex $order $group_index]
            for {set k [expr {[llength $tail] - 1}]} {$k >= 0} {incr k -1} {
                if {![regexp $::scan(sync_first) [[lindex $tail $k] getName]]} break
            }
            if {$k < 0} { error "scan chain $chain holds only synchronizer stages in a clock group" }
            set tail [concat [lreplace $tail $k $k] [list [lindex $tail $k]]]
            lset order $group_index $tail
        }

        # Stitch
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net  [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port connect $net
        }
        set names_in_chain {}
        set previous ""
        set group_index 0
        foreach group $order {
            if {$previous ne ""} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$group_index"]
                [$latch findITerm $lockup_data] connect $net
                [$latch findITerm $lockup_enable] connect [[$previous findITerm CLK] getNet]
                if {[info exists ::scan(lockup_tie)]} {
                    lassign $::scan(lockup_tie) tie_pin tie_master tie_output
                    set tie [odb::dbInst_create $block [$db findMaster $tie_master] "scan_lockup_${chain}_${group_index}_tie"]
                    set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${group_index}_high"]
                    [$tie findITerm $tie_output] connect $tie_net
                    [$latch findITerm $tie_pin] connect $tie_net
                    place_beside $tie $previous
                }
                place_beside $latch $previous
                set net [scan_net_of [$latch findITerm $lockup_output] "scan_lockup_${chain}_${group_index}_q"]
                lappend names_in_chain [$latch getName]
            }
            foreach flop $group {
                [$flop findITerm $::scan(input)] connect $net
                set net [scan_net_of [$flop findITerm $::scan(output)] "[$flop getName]_scan"]
                lappend names_in_chain [$flop getName]
                set previous $flop
            }
            incr group_index
        }

        # The chain takes over scan_out from the RTL's constant
        set port [$block findBTerm "scan_out\[$chain\]"]
        set constant [$port getNet]
        $port disconnect
        if {$constant ne "NULL" && ![llength [$constant getBTerms]]} {
            set pins [$constant getITerms]
            if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
                odb::dbInst_destroy [[lindex $pins 0] getInst]
            }
            if {![llength [$constant getITerms]]} { odb::dbNet_destroy $constant }
        }
        $port connect $net
        lappend chains $names_in_chain
    }
    return $chains
}

# Flops, lockups, first and last of each chain
proc report_scan_chains {chains file} {
    set out [open $file w]
    set chain 0
    foreach names $chains {
        set names [string map {\\ ""} $names]
        set lockups [llength [lsearch -all -glob $names scan_lockup_*]]
        puts $out [format "chain %d  flops %5d  lockups %d  first %s  last %s" $chain \
                       [expr {[llength $names] - $lockups}] $lockups [lindex $names 0] [lindex $names end]]
        incr chain
    }
    close $out
}
