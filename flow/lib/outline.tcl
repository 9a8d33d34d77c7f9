# ----------------------------------------------------------------------------
# outline.tcl    Die and core outline from cell area
# ----------------------------------------------------------------------------

# Cell area of the linked netlist in um2
proc netlist_cell_area {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$area / pow([$block getDbUnitsPerMicron], 2)}
}

# Returns {die core} in um for a core of whole rows and sites that the cells
# fill to the given utilization. The core is ratio times as wide as tall, and
# the margins keep that ratio, so the die keeps it too. The margins are
# multiples of x_step and y_step (um), and the die lies on the grid.
#
# Where ratio times the row count is no whole number of sites, the core width
# is off by up to tolerance (a share of a site), and the x margin takes up the
# difference so the die stays exact.
proc outline_by_area {cell_area utilization ratio site_name margin x_step y_step {tolerance 0.125}} {
    set tech  [ord::get_db_tech]
    set units [$tech getDbUnitsPerMicron]
    set grid  [$tech getManufacturingGrid]
    if {$grid <= 0} { set grid 1 }

    set site ""
    foreach lib [[ord::get_db] getLibs] {
        set found [$lib findSite $site_name]
        if {$found ne "NULL"} { set site $found; break }
    }
    if {$site eq ""} { error "site $site_name not found" }
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # Core of whole rows, nearest the ideal height whose width fits the ratio
    set ideal [expr {sqrt($cell_area / $utilization / $ratio) * $units / $row_height}]
    set best ""
    for {set rows [expr {int($ideal * 0.9)}]} {$rows <= int($ideal * 1.1) + 1} {incr rows} {
        set width [expr {$ratio * $rows * $row_height}]
        set sites [expr {round($width / $site_width)}]
        set miss [expr {abs($sites * $site_width - $width)}]
        if {$miss > $tolerance * $site_width} continue
        set distance [expr {abs($rows - $ideal)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $rows $sites $distance]
        }
    }
    if {$best eq ""} { error "no core of whole rows near [format %.0f $ideal] rows fits the ratio $ratio" }
    lassign $best rows sites
    set core_width  [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]

    # Margins from the target up, the first that puts the die on the grid
    # with the x margin on its step
    set x_step [expr {round($x_step * $units)}]
    set y_step [expr {round($y_step * $units)}]
    set start  [expr {int(ceil($margin * $units / double($y_step)))}]
    for {set k $start} {$k < $start + 1000} {incr k} {
        set margin_y   [expr {$k * $y_step}]
        set die_height [expr {$core_height + 2 * $margin_y}]
        set die_width  [expr {$ratio * $die_height}]
        if {$die_width != round($die_width)} continue
        set die_width [expr {round($die_width)}]
        if {$die_width % $grid || $die_height % $grid} continue
        set twice_x [expr {$die_width - $core_width}]
        if {$twice_x % 2} continue
        set margin_x [expr {$twice_x / 2}]
        if {$margin_x % $x_step || $margin_x % $grid} continue

        # Rows start on whole sites and rows from the origin, so the die
        # moves off the origin where the margins are no such multiple.
        set core_x [expr {$site_width * int(ceil(double($margin_x) / $site_width))}]
        set core_y [expr {$row_height * int(ceil(double($margin_y) / $row_height))}]
        set die_x  [expr {$core_x - $margin_x}]
        set die_y  [expr {$core_y - $margin_y}]
        set die  [list $die_x $die_y [expr {$die_x + $die_width}] [expr {$die_y + $die_height}]]
        set core [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
        return [list [lmap value $die { expr {double($value) / $units} }] \
                     [lmap value $core { expr {double($value) / $units} }]]
    }
    error "no margin near $margin um puts the die on the grid"
}
