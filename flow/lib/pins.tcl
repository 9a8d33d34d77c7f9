# ----------------------------------------------------------------------------
# pins.tcl    Port placement by query
# ----------------------------------------------------------------------------

# Port names matching each pattern in turn, bits in ascending order
proc ports_in_order {patterns} {
    set block [ord::get_db_block]
    set ordered {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            set bit -1
            regexp {\[([0-9]+)\]$} $name -> bit
            lappend found [list $bit $name]
        }
        if {![llength $found]} { error "no port matches $pattern" }
        foreach entry [lsort -integer -index 0 $found] { lappend ordered [lindex $entry 1] }
    }
    return $ordered
}

# Track positions in DBU across the edge, y for west and east, x for south
proc edge_tracks {layer_name edge} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "layer $layer_name has no tracks" }
    if {$edge eq "south" || $edge eq "north"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

# Places the ports in order from start (um) at a fixed pitch (um), northward
# on the west and east edges and eastward on the south edge, each on a track.
# Returns the positions in um.
proc place_pin_row {ports edge layer_name start pitch} {
    set block  [ord::get_db_block]
    set units  [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set tracks [edge_tracks $layer_name $edge]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

    set step [expr {round($pitch * $units)}]
    if {$step % $track_pitch} {
        error "pin pitch $pitch um is no multiple of the $layer_name tracks"
    }
    set first [expr {round($start * $units)}]
    set index [lsearch -sorted -integer -bisect $tracks $first]
    set first [lindex $tracks [expr {max($index, 0)}]]
    if {$first < round($start * $units)} { set first [expr {$first + $track_pitch}] }

    set positions {}
    set at $first
    foreach port $ports {
        set along [expr {double($at) / $units}]
        switch $edge {
            west  { set location [list [expr {double([$die xMin]) / $units}] $along] }
            east  { set location [list [expr {double([$die xMax]) / $units}] $along] }
            south { set location [list $along [expr {double([$die yMin]) / $units}]] }
            default { error "edge $edge has no pins in this plan" }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        lappend positions $along
        incr at $step
    }
    return $positions
}

# Span of the placed pins of the ports along their edge, in um
proc pin_span {ports edge} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set low  ""
    set high ""
    foreach port $ports {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        if {$edge eq "south"} {
            set value [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        } else {
            set value [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        }
        if {$low eq "" || $value < $low}   { set low $value }
        if {$high eq "" || $value > $high} { set high $value }
    }
    list $low $high
}
