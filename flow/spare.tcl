# ----------------------------------------------------------------------------
# spare.tcl    Spare groups placed in the free sites of a routed layout
# ----------------------------------------------------------------------------

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set design_db $::env(START_DIR)/6_final.odb
source $level/setup.tcl
source $level/route.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc spare_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [eco_name $inst]]} { lappend found $inst }
    }
    if {![llength $found]} {
        error "spare: no cell matches $pattern"
    }
    return $found
}

# Mean centre of the matching cells, in microns
proc spare_centre {pattern} {
    set cells [spare_cells $pattern]
    set x 0.0
    set y 0.0
    foreach inst $cells {
        lassign [inst_centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set scale [expr {[llength $cells] * double($::dbu)}]
    list [expr {$x / $scale}] [expr {$y / $scale}]
}

# Box of the matching cells' centres, in microns
proc spare_extent {pattern} {
    set xs {}
    set ys {}
    foreach inst [spare_cells $pattern] {
        lassign [inst_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                     [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {
        expr {$value / double($::dbu)}
    }
}

# ----------------------------------------------------------------------------
# Pin access past held wires
# ----------------------------------------------------------------------------

# The tie nets are routed later with every other wire held, so a spare under
# another net's M2 wire can lose every way into its pins. The M2 extent of
# each wire and via of the release is kept by track, widened by the VIA12
# landing and the layer's spacing, with margin.
proc spare_m2_map {} {
    set block [ord::get_db_block]
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set tracks [[$block findTrackGrid $m2] getGridY]
    set reach [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]
    set ::spare_tracks $tracks
    array unset ::spare_m2
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || [$m2 getName] ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
            } elseif {[[$shape getTechLayer] getName] ne [$m2 getName]} {
                continue
            }
            set y0 [expr {[$shape yMin] - $reach}]
            set y1 [expr {[$shape yMax] + $reach}]
            foreach y $tracks {
                if {$y > $y0 && $y < $y1} { lappend ::spare_m2($y) [list [$shape xMin] [$shape xMax]] }
            }
        }
    }
}

# Free landings of a pin: M2 tracks across its vertical M1 strips where no
# other wire comes within the landing's half length and spacing
proc spare_pin_landings {iterm} {
    set transform [[$iterm getInst] getTransform]
    set clearance 50
    set free 0
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M1"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            if {[$rect dx] > [$rect dy]} continue
            set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
            foreach y $::spare_tracks {
                if {$y < [$rect yMin] || $y > [$rect yMax]} continue
                set open 1
                if {[info exists ::spare_m2($y)]} {
                    foreach span $::spare_m2($y) {
                        if {[lindex $span 0] < $x + $clearance && [lindex $span 1] > $x - $clearance} { set open 0; break }
                    }
                }
                incr free $open
            }
        }
    }
    return $free
}

# Whether a cell's own M2 shapes, pins and obstructions alike, keep clear of
# every other wire on M2
proc spare_m2_clear {inst} {
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set m2 [[[ord::get_db] getTech] findLayer M2]
    set reach [expr {[$m2 getWidth] / 2 + [$m2 getSpacing]}]
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        foreach y $::spare_tracks {
            if {$y <= [$rect yMin] - $reach || $y >= [$rect yMax] + $reach || ![info exists ::spare_m2($y)]} continue
            foreach span $::spare_m2($y) {
                if {[lindex $span 0] < [$rect xMax] + $reach && [lindex $span 1] > [$rect xMin] - $reach} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Spares with M2 shapes under another wire, or a signal pin of fewer than
# two free landings
proc spare_shut_in {spares} {
    set shut {}
    foreach inst $spares {
        if {![spare_m2_clear $inst]} {
            lappend shut $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            if {[spare_pin_landings $iterm] < 2} {
                lappend shut $inst
                break
            }
        }
    }
    return $shut
}

# ----------------------------------------------------------------------------
# Release layout as routed
# ----------------------------------------------------------------------------

# Every cell but fill keeps its master, place and status, which the stage
# checks at its end.
set fill_masters [lmap cell $fill_cells { [[ord::get_db] findMaster $cell] getName }]
set release {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} continue
    dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                          [$inst getOrient] [$inst getPlacementStatus]]
}

set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
    expr {$value / double($dbu)}
}]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

source $::env(SPARE_FILE)

remove_fillers

# Each group's cells start at its point, and its tie cell holds every input
# of them, clocks, scan enables and scan inputs included.
set spares {}
set tie_nets {}
lassign $spare_tie tie_type tie_master tie_pin
foreach group $spare_groups {
    lassign $group kind vt x y
    set number [format %02d [llength $tie_nets]]
    set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]

    set tie_net [eco_net spare_g${number}_tie]
    set tie [eco_cell spare_g${number}_${tie_type}_0 $tie_master $point [list $tie_pin $tie_net]]
    lappend spares $tie
    lappend tie_nets $tie_net

    foreach {type cell count} [dict get $spare_kinds $kind] {
        set master [string map [list _VT _$vt] $cell]
        for {set index 0} {$index < $count} {incr index} {
            set inst [eco_cell spare_g${number}_${type}_$index $master $point {}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
        }
    }
}
puts "spare: [llength $tie_nets] groups, [llength $spares] cells with their tie cells"

# Only the spares move, each to the free site nearest its group's point. A
# spare whose pins the release's wires shut in leaves its site, which a
# blockage holds until the spares are placed.
foreach inst [$block getInsts] {
    if {$inst ni $spares} { $inst setPlacementStatus LOCKED }
}
spare_m2_map
set blockages {}
for {set round 1} {1} {incr round} {
    detailed_placement
    set shut [spare_shut_in $spares]
    puts "spare: round $round, [llength $shut] spares shut in"
    if {![llength $shut]} break
    if {$round == 20} {
        error "spare: [llength $shut] spares still shut in, such as [lmap inst [lrange $shut 0 4] { $inst getName }]"
    }
    foreach inst $shut {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name]} { $inst setPlacementStatus [lindex [dict get $release $name] 3] }
}
foreach inst $spares {
    $inst setDoNotTouch 1
}
check_placement

filler_placement $fill_cells
global_connect
check_supplies
check_placement

# No release cell has moved, changed or gone.
set changed {}
foreach {name figures} $release {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend changed "$name removed"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [lrange $figures 0 2]} {
        lappend changed "$name moved or resized"
    }
}
if {[llength $changed]} {
    error "spare: [llength $changed] release cells changed, such as [lrange $changed 0 4]"
}

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set out [open $reports/6_spare_cells.txt w]
foreach inst $spares {
    lassign [inst_centre $inst] x y
    puts $out [format "%-28s %-22s %8.3f %8.3f" [eco_name $inst] [[$inst getMaster] getName] \
                   [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out

set out [open $::env(RESULTS_DIR)/6_1_nets.txt w]
foreach net $tie_nets {
    puts $out [$net getName]
}
close $out

save_stage 6_1_spare
