# ----------------------------------------------------------------------------
# fill.tcl    Density fill on a routed database
# ----------------------------------------------------------------------------

# A wire shape or special wire box as text: its via's name or its layer's,
# and its box. The block via comes by a method that differs between the two.
proc fill_shape_text {shape block_via} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape $block_via] }
        set name [$via getName]
    } else {
        set name [[$shape getTechLayer] getName]
    }
    return "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

# Wires of a net as text, one a shape, with its vias unless told otherwise
proc fill_wire_shapes {net {vias 1}} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {$vias || ![$shape isVia]} {
            lappend shapes [fill_shape_text $shape getVia]
        }
    }
    return $shapes
}

# Every net's wires, every special wire, every cell's place and every pin
# shape of the block, by name
proc fill_snapshot {} {
    set block [ord::get_db_block]
    set snapshot {}
    foreach net [$block getNets] {
        set text [join [fill_wire_shapes $net] ,]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                append text ";[fill_shape_text $box getBlockVia]"
            }
        }
        dict set snapshot net:[$net getName] $text
    }
    foreach inst [$block getInsts] {
        dict set snapshot cell:[$inst getName] \
            "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
        dict set snapshot pin:[$bterm getName] $boxes
    }
    return $snapshot
}

# Names whose entries differ between two snapshots, or that one lacks
proc fill_changes {before after} {
    set changed {}
    dict for {name text} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $text} {
            lappend changed $name
        }
    }
    dict for {name text} $after {
        if {![dict exists $before $name]} { lappend changed $name }
    }
    return $changed
}

# Nets of the worst setup paths of the functional mode at the slow corner
proc fill_critical_nets {count} {
    set nets {}
    set_mode flow
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set found [get_nets -quiet [get_full_name $pin]]
            } else {
                set found [get_nets -quiet -of_objects $pin]
            }
            foreach net $found { dict set nets [sta::sta_to_db_net $net] 1 }
        }
    }
    dict keys $nets
}

# Keep-outs for the fill: the wires of the given nets, and the openings
# that the abstract leaves around each pin, a layer's spacing beyond it
proc fill_write_keepouts {file nets} {
    set block [ord::get_db_block]
    set out [open $file w]
    foreach net $nets {
        foreach text [fill_wire_shapes $net 0] {
            puts $out "critical $text"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set spacing [$layer getSpacing]
                puts $out [format "opening %s %d %d %d %d" [$layer getName] \
                               [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                               [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
    close $out
}

# Fill rectangles of the database's layers from a file of the shape step.
# Those of other layers go to a second file for the GDS alone, with the
# layer's GDS number and type.
proc fill_insert {file others gds_layers} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set in [open $file]
    set out [open $others w]
    set counts {}
    while {[gets $in line] >= 0} {
        lassign $line name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            if {![dict exists $gds_layers $name]} {
                error "fill: no GDS layer for $name"
            }
            puts $out "[dict get $gds_layers $name] $x0 $y0 $x1 $y1"
        } else {
            odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
        }
        dict incr counts $name
    }
    close $in
    close $out
    return $counts
}

# Wire and pin capacitance of each net at one scene, in fF
proc fill_net_capacitance {nets scene} {
    set result {}
    foreach net $nets {
        set sta_net [sta::db_net_to_sta $net]
        set total [$sta_net capacitance [sta::find_scene $scene] max]
        dict set result [$net getName] [format %.2f [expr {$total * 1e15}]]
    }
    return $result
}
