# ----------------------------------------------------------------------------
# views_lef.tcl    LEF abstract of the final layout
# ----------------------------------------------------------------------------

set level   $::env(DESIGN_NAME)
set top     $::env(DESIGN_TOP)
set views   $::env(VIEWS_DIR)
set covered $::env(VIEW_LEF_COVERED)
set lef     $views/$level.lef

set_thread_count $::env(NUM_CORES)
file mkdir $views
read_db $::env(RESULTS_DIR)/6_final.odb

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]
set width    [expr {[$die xMax] - $origin_x}]
set height   [expr {[$die yMax] - $origin_y}]

# The tool names the macro after the block, which must be the top module.
if {[$block getName] ne $top} {
    error "the final database holds [$block getName], not $top"
}

# Microns of a length in database units, without trailing zeros
proc microns {value} {
    set text [format %.4f [expr {double($value) / $::micron}]]
    string trimright [string trimright $text 0] .
}

# ----------------------------------------------------------------------------
# Pins of the layout
# ----------------------------------------------------------------------------

# Shapes of every port, from the die's lower left corner, by layer
set drawn {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape [list [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                            [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
            lappend shapes [list $layer {*}$shape]
            dict lappend pin_layers $layer $shape
        }
    }
    dict set drawn $name $shapes
}

# The die without the given boxes, as boxes. Slabs between the boxes' x
# edges are cut along y, and neighbouring slabs that are cut alike merge.
proc die_without {holes} {
    set edges [list 0 $::width]
    foreach hole $holes {
        lappend edges [lindex $hole 0] [lindex $hole 2]
    }
    set edges [lsort -integer -unique $edges]
    set boxes {}
    set previous {}
    set start 0
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set left  [lindex $edges $index]
        set right [lindex $edges $index+1]
        set spans {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set open {}
        set bottom 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$y0 > $bottom} {
                lappend open [list $bottom $y0]
            }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < $::height} {
            lappend open [list $bottom $::height]
        }
        if {$open ne $previous} {
            foreach span $previous {
                lappend boxes [list $start [lindex $span 0] $left [lindex $span 1]]
            }
            set previous $open
            set start $left
        }
    }
    foreach span $previous {
        lappend boxes [list $start [lindex $span 0] $::width [lindex $span 1]]
    }
    return $boxes
}

# ----------------------------------------------------------------------------
# Fill bands
# ----------------------------------------------------------------------------

# Fill on a layer that the abstract leaves open lies in bands along the
# straps. Each band is obstructed as a whole, grown beyond its fill by the
# kit's space from metal to filler less the layer's own spacing, so that a
# chip wire at that spacing from the obstruction keeps the filler space.
# Pieces closer than the filler space across the layer's direction belong
# to one band.
set filler_space [expr {round(3.0 * $micron)}]
set fill_boxes {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    dict lappend fill_boxes [[$fill getTechLayer] getName] \
        [list [expr {[$rect xMin] - $origin_x}] [expr {[$rect yMin] - $origin_y}] \
              [expr {[$rect xMax] - $origin_x}] [expr {[$rect yMax] - $origin_y}]]
}
set bands {}
dict for {layer boxes} $fill_boxes {
    if {$layer in $covered} continue
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grow [expr {$filler_space - [$tech_layer getSpacing]}]
    set across [expr {[$tech_layer getDirection] eq "VERTICAL" ? 0 : 1}]
    set band {}
    foreach box [lsort -integer -index $across $boxes] {
        if {[llength $band] && [lindex $box $across] > [lindex $band [expr {$across + 2}]] + $filler_space} {
            dict lappend bands $layer $band
            set band {}
        }
        if {![llength $band]} {
            set band $box
        } else {
            set band [list [expr {min([lindex $band 0], [lindex $box 0])}] [expr {min([lindex $band 1], [lindex $box 1])}] \
                           [expr {max([lindex $band 2], [lindex $box 2])}] [expr {max([lindex $band 3], [lindex $box 3])}]]
        }
    }
    dict lappend bands $layer $band
    dict set bands $layer [lmap band [dict get $bands $layer] {
        lassign $band x0 y0 x1 y1
        list [expr {max(0, $x0 - $grow)}] [expr {max(0, $y0 - $grow)}] \
             [expr {min($width, $x1 + $grow)}] [expr {min($height, $y1 + $grow)}]
    }]
}
set band_boxes $bands

# Whether a box lies inside one of the given boxes. The tool may write a
# fill piece cut into other rectangles than the database holds, so any
# rectangle inside a band is left to the band.
proc inside_any {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach outer $boxes {
        lassign $outer left bottom right top
        if {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The tool's shapes are written as drawn. Its default growth merges the
# IHP TopMetal2 straps into one obstruction over 88% of the die.
write_abstract_lef -bloat_factor 0 $lef.tool

# The tool writes the shapes where the layout has them and sizes the macro
# from the origin to the die's upper corner. Where the die does not start
# at the origin (IHP), every shape is moved to the die's lower left corner,
# the size becomes the die's, and FOREIGN keeps the GDS where it was.
#
# The block's signal layers are closed over the whole die but for its pins
# and their spacing, so that no wire of a top enters them between the
# block's own. The layers above keep the tool's shapes: the small via
# landing pads and the supply straps, between which a top may route. A
# shape that is also a pin is left to the pin.
set in [open $lef.tool]
set text ""
set layer ""
set in_obs 0
set obs {}
set pins {}
set pin ""
set held ""
set tech [ord::get_db_tech]
while {[gets $in line] >= 0} {
    set words [string trim $line]
    if {[string index $words 0] eq "#"} continue
    if {[regexp {^SIZE } $words]} {
        set line "  SIZE [microns $width] BY [microns $height] ;"
    } elseif {[regexp {^FOREIGN (\S+) } $words -> name]} {
        set line "  FOREIGN $name [microns [expr {-$origin_x}]] [microns [expr {-$origin_y}]] ;"
    } elseif {[regexp {^PIN (\S+)$} $words -> pin]} {
    } elseif {$pin ne "" && $words eq "END $pin"} {
        set pin ""
    } elseif {$words eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $words eq "END"} {
        set in_obs 0
    } elseif {[regexp {^LAYER (\S+) ;$} $words -> layer]} {
        if {$in_obs && $layer in $covered} {
            set spacing [[$tech findLayer $layer] getSpacing]
            set holes {}
            foreach shape [expr {[dict exists $pin_layers $layer] ? [dict get $pin_layers $layer] : {}}] {
                lassign $shape x0 y0 x1 y1
                lappend holes [list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
                                    [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]]
            }
            append text "    LAYER $layer ;\n"
            set share 0.0
            set boxes [die_without $holes]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                append text "     RECT  [join [lmap value $box { microns $value }]] ;\n"
                set share [expr {$share + double($x1 - $x0) * ($y1 - $y0) / ($width * $height)}]
            }
            dict set obs $layer [list [llength $boxes] $share]
            continue
        }
        if {$in_obs && [dict exists $bands $layer]} {
            append text $line \n
            set share 0.0
            foreach box [dict get $bands $layer] {
                lassign $box x0 y0 x1 y1
                append text "     RECT  [join [lmap value $box { microns $value }]] ;\n"
                set share [expr {$share + double($x1 - $x0) * ($y1 - $y0) / ($width * $height)}]
            }
            dict set obs $layer [list [llength [dict get $bands $layer]] $share]
            dict unset bands $layer
            continue
        }
        if {$in_obs} {
            set held "$line\n"
            dict set obs $layer {0 0.0}
            continue
        }
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> left bottom right top]} {
        if {$in_obs && $layer in $covered} continue
        set box [list [expr {round($left * $micron) - $origin_x}] [expr {round($bottom * $micron) - $origin_y}] \
                      [expr {round($right * $micron) - $origin_x}] [expr {round($top * $micron) - $origin_y}]]
        set line "[string range $line 0 [string first RECT $line]+3]  [join [lmap value $box { microns $value }]] ;"
        if {$in_obs} {
            if {[dict exists $pin_layers $layer] && $box in [dict get $pin_layers $layer]} continue
            if {[dict exists $band_boxes $layer] && [inside_any $box [dict get $band_boxes $layer]]} continue
            lassign [dict get $obs $layer] count share
            lassign $box left bottom right top
            dict set obs $layer [list [incr count] \
                [expr {$share + double($right - $left) * ($top - $bottom) / ($width * $height)}]]
            append text $held
            set held ""
        } elseif {$pin ne ""} {
            dict lappend pins $pin [list $layer {*}$box]
        }
    }
    append text $line \n
}
close $in
file delete $lef.tool
foreach layer $covered {
    if {![dict exists $obs $layer]} {
        error "the abstract has no obstruction on $layer"
    }
}
if {[dict size $bands]} {
    error "the abstract has no obstruction section for the fill bands of [dict keys $bands]"
}

# ----------------------------------------------------------------------------
# Pins against the layout
# ----------------------------------------------------------------------------

# Every pin shape of the abstract must be one of the database's, which the
# final DEF holds too, and every port must have its shapes in the abstract.
set wrong {}
set count 0
dict for {name shapes} $drawn {
    incr count
    set written [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    if {![llength $shapes] || [lsort $shapes] ne [lsort $written]} {
        lappend wrong $name
    }
}
if {[llength $wrong] || $count != [dict size $pins]} {
    error "pins of the abstract differ from the layout: [lrange $wrong 0 9]"
}

# The file names its generator in place of the tool's comments.
set out [open $lef.new w]
puts $out "# $level.lef: abstract of $level, generated by flow/views_lef.tcl from the final layout"
puts -nonewline $out $text
close $out
file rename -force $lef.new $lef

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts [format "views: %s %s x %s um, %d pins as in the layout, die origin moved by %s %s um" \
          [file tail $lef] [microns $width] [microns $height] $count \
          [microns [expr {-$origin_x}]] [microns [expr {-$origin_y}]]]
puts [format "views: %-10s %8s %10s" layer shapes "die share"]
dict for {layer figures} $obs {
    lassign $figures shapes share
    puts [format "views: %-10s %8d %9.2f%%" $layer $shapes [expr {100 * $share}]]
}
