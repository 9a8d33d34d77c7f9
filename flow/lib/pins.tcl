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

# The pin plan: west inputs centred and mirrored by the east outputs, clk at
# the centre of the south edge, APB west of it and resets and scan east of it.
# The south pitch is the most tracks, up to max_tracks, that the APB group
# leaves room for.
proc place_pin_plan {die core side_layer side_pitch south_layer south_track max_tracks} {
    set west [ports_in_order {s_axis_tvalid s_axis_tdata*}]
    set east [ports_in_order {m_axis_tvalid m_axis_tdata*}]
    set apb  [ports_in_order {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
    set test [ports_in_order {rst_n test_mode scan_en}]
    foreach in [ports_in_order scan_in*] out [ports_in_order scan_out*] {
        lappend test $in $out
    }

    set die_width  [expr {[lindex $die 2] - [lindex $die 0]}]
    set die_height [expr {[lindex $die 3] - [lindex $die 1]}]

    set start [expr {[lindex $die 1] + ($die_height - ([llength $west] - 1) * $side_pitch) / 2}]
    set heights [place_pin_row $west west $side_layer $start $side_pitch]
    place_pin_row $east east $side_layer [lindex $heights 0] $side_pitch

    set middle [expr {[lindex $die 0] + $die_width / 2 - $south_track / 2}]
    set centre [lindex [place_pin_row clk south $south_layer $middle $south_track] 0]
    set tracks [expr {min($max_tracks, int(($centre - [lindex $core 0]) / ([llength $apb] + 1) / $south_track))}]
    if {$tracks < 2} { error "the APB pins do not fit west of clk" }
    set south_pitch [expr {$tracks * $south_track}]
    place_pin_row $apb south $south_layer [expr {$centre - [llength $apb] * $south_pitch}] $south_pitch
    place_pin_row $test south $south_layer [expr {$centre + 2 * $south_pitch}] $south_pitch
}
