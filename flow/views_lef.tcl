# ----------------------------------------------------------------------------
# views_lef.tcl    LEF abstract of the final layout
# ----------------------------------------------------------------------------

set level   $::env(DESIGN_NAME)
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

# Microns of a length in database units, without trailing zeros
proc microns {value} {
    set text [format %.4f [expr {double($value) / $::micron}]]
    string trimright [string trimright $text 0] .
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef $lef.tool
set in [open $lef.tool]
set lines [split [string trimright [read $in]] \n]
close $in
file delete $lef.tool

# The tool writes the shapes where the layout has them and sizes the macro
# from the origin to the die's upper corner. Where the die does not start
# at the origin (IHP), every shape is moved to the die's lower left corner,
# the size becomes the die's, and FOREIGN keeps the GDS where it was.
#
# The block's signal layers are closed over the whole die, so that no wire
# of a top enters them between the block's own. The layers above keep the
# tool's shapes: the small via landing pads and the supply straps, between
# which a top may route.
set text ""
set layer ""
set in_obs 0
set obs {}
set pins {}
set pin ""
foreach line $lines {
    set words [string trim $line]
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
            append text "    LAYER $layer ;\n     RECT  0 0 [microns $width] [microns $height] ;\n"
            dict set obs $layer {1 1.0}
            continue
        }
        if {$in_obs} {
            dict set obs $layer {0 0.0}
        }
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $words -> left bottom right top]} {
        if {$in_obs && $layer in $covered} continue
        set box [list [expr {round($left * $micron) - $origin_x}] [expr {round($bottom * $micron) - $origin_y}] \
                      [expr {round($right * $micron) - $origin_x}] [expr {round($top * $micron) - $origin_y}]]
        set line "[string range $line 0 [string first RECT $line]+3]  [join [lmap value $box { microns $value }]] ;"
        if {$in_obs} {
            lassign [dict get $obs $layer] count share
            lassign $box left bottom right top
            dict set obs $layer [list [incr count] \
                [expr {$share + double($right - $left) * ($top - $bottom) / ($width * $height)}]]
        } elseif {$pin ne ""} {
            dict lappend pins $pin [list $layer {*}$box]
        }
    }
    append text $line \n
}
foreach layer $covered {
    if {![dict exists $obs $layer]} {
        error "the abstract has no obstruction on $layer"
    }
}

# ----------------------------------------------------------------------------
# Pins against the layout
# ----------------------------------------------------------------------------

# Every pin shape of the abstract must be one of the database's, which the
# final DEF holds too, and every port must have its shapes in the abstract.
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                                [expr {[$box xMin] - $origin_x}] [expr {[$box yMin] - $origin_y}] \
                                [expr {[$box xMax] - $origin_x}] [expr {[$box yMax] - $origin_y}]]
        }
    }
    incr count
    set drawn [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    if {![llength $shapes] || [lsort $shapes] ne [lsort $drawn]} {
        lappend wrong $name
    }
}
if {[llength $wrong] || $count != [dict size $pins]} {
    error "pins of the abstract differ from the layout: [lrange $wrong 0 9]"
}

set out [open $lef.new w]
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
