# ----------------------------------------------------------------------------
# regions.tcl    Placement regions from instance paths
# ----------------------------------------------------------------------------

# Leaf instances below any of the paths, such as u_core/u_apb. The flat
# netlist keeps the path in each name, with / or . between levels, and the
# database escapes its brackets.
proc instances_below {paths} {
    set block [ord::get_db_block]
    set expressions {}
    foreach path $paths {
        set quoted [string map {. {\.} [ {\[} ] {\]} * .*} $path]
        lappend expressions "^[string map {/ {[./]}} $quoted](\[./\]|\$)"
    }
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach expression $expressions {
            if {[regexp $expression $name]} { lappend found $inst; break }
        }
    }
    return $found
}

# Box in DBU from shares of the core, on rows in y and sites in x
proc core_share_box {share} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    lassign $share x0 y0 x1 y1
    set width  [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set box {}
    foreach {x y} [list $x0 $y0 $x1 $y1] {
        set sites [expr {round($x * $width / [$site getWidth])}]
        set rows  [expr {round($y * $height / [$site getHeight])}]
        lappend box [expr {[$core xMin] + $sites * [$site getWidth]}] \
                    [expr {[$core yMin] + $rows * [$site getHeight]}]
    }
    return $box
}

# Fences the leaf instances below the paths into boxes in shares of the core
proc region_from_paths {name shares paths} {
    set block [ord::get_db_block]
    set insts [instances_below $paths]
    if {![llength $insts]} { error "region $name: no instance below $paths" }

    set region [odb::dbRegion_create $block $name]
    foreach share $shares {
        odb::dbBox_create $region {*}[core_share_box $share]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    return $region
}

# Cell area in um2 of the leaf instances below the paths, with each plain
# flop counted as the scan twin that will take its place
proc area_below {paths} {
    set db [ord::get_db]
    lassign $::scan(swap) plain twin
    set area 0
    foreach inst [instances_below $paths] {
        set master [$inst getMaster]
        if {[regexp $plain [$master getName]]} {
            set master [$db findMaster [regsub $plain [$master getName] $twin]]
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {$area / $units / $units}
}

# Regions of the demapper in columns from west to east, as the data flows:
# the APB side below the front end, the broadcast copies and the metric rows
# (one row a unit), the max-log tree narrowing to the middle, and the LLR
# stage beside the east pins between low and high (shares of the core
# height). Each takes the area of its cells at one fill, the core's own or
# more where that is needed to leave the share free outside all regions, and
# the rest forms channels between the columns. Only the kinds named are made,
# and the metric rows take in the broadcast column where it is not.
proc dmap_regions {free low high kinds} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $units / $units}]

    set paths [dict create \
        apb    {u_core/u_apb u_core/u_config} \
        front  {u_core/u_input u_core/u_cordic u_core/u_ring_terms} \
        maxlog {u_core/u_maxlog} \
        llr    {u_core/u_llr}]
    set unit_paths [instance_paths {u_core[./]g_pair\[[0-9]+\][./]g_unit\[[0-9]+\]}]
    set rows [llength $unit_paths]
    foreach unit $unit_paths {
        regexp {g_pair\[([0-9]+)\][./]g_unit\[([0-9]+)\]} $unit -> pair member
        dict set paths unit_[expr {2 * $pair + $member}] [list $unit/u_unit]
        dict set paths broadcast_$pair [list "u_core/g_pair\[$pair\]/issue_*" "u_core/g_pair\[$pair\]/u_broadcast_gate"]
    }

    # Shares of the core at one fill
    set total 0
    dict for {name path} $paths {
        dict set area $name [area_below $path]
        set total [expr {$total + [dict get $area $name]}]
    }
    set all [area_below *]
    set fill [expr {max($all / $core_area, $total / ((1 - $free) * $core_area))}]
    dict for {name value} $area { dict set share $name [expr {$value / $fill / $core_area}] }
    set unit_share 0
    set broadcast_share 0
    dict for {name value} $share {
        if {[string match unit_* $name]} { set unit_share [expr {$unit_share + $value}] }
        if {[string match broadcast_* $name]} { set broadcast_share [expr {$broadcast_share + $value}] }
    }

    # Column widths, and channels of equal width between them
    set apb    [dict get $share apb]
    set west   [expr {$apb + [dict get $share front]}]
    set tree   [expr {[dict get $share maxlog] / 1.5}]
    set llr    [expr {[dict get $share llr] / ($high - $low)}]
    set channel [expr {(1.0 - $west - $broadcast_share - $unit_share - 2 * $tree - $llr) / 3}]
    if {$channel < 0} { error "the regions do not fit the core" }

    set x1 [expr {$west + $channel}]
    set x2 [expr {$x1 + $broadcast_share}]
    set x3 [expr {$x2 + $unit_share}]
    set x4 [expr {$x3 + $channel}]
    set x5 [expr {$x4 + 2 * $tree}]
    set boxes [dict create \
        apb    [list [list 0 0 $west [expr {$apb / $west}]]] \
        front  [list [list 0 [expr {$apb / $west}] $west 1]] \
        maxlog [list [list $x4 0 [expr {$x4 + $tree}] 1] [list [expr {$x4 + $tree}] 0.25 $x5 0.75]] \
        llr    [list [list [expr {1.0 - $llr}] $low 1 $high]]]
    foreach kind {apb front maxlog llr} {
        if {$kind in $kinds} { region_from_paths $kind [dict get $boxes $kind] [dict get $paths $kind] }
    }
    if {"broadcast" ni $kinds} { set x2 $x1 }
    for {set row 0} {$row < $rows} {incr row} {
        set y0 [expr {double($row) / $rows}]
        if {"units" in $kinds} {
            region_from_paths unit_$row [list [list $x2 $y0 $x3 [expr {($row + 1.0) / $rows}]]] [dict get $paths unit_$row]
        }
        if {$row % 2 || "broadcast" ni $kinds} continue
        set pair [expr {$row / 2}]
        set top  [expr {double(min($row + 2, $rows)) / $rows}]
        region_from_paths broadcast_$pair [list [list $x1 $y0 $x2 $top]] [dict get $paths broadcast_$pair]
    }
    puts [format "regions at %.1f%% fill, channels %.1f%% of the core width" [expr {100 * $fill}] [expr {100 * $channel}]]
}

# Fill of each region by its cells beside the core's, which stops the
# floorplan above the limit, and the share of the core left outside every
# region, which must be at least free.
proc report_regions {free limit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
    puts [format "core %.1f%% full" [expr {100 * [area_below *] * $units * $units / $core_area}]]
    set fenced 0
    set full {}
    foreach region [$block getRegions] {
        set box_area 0
        foreach box [$region getBoundaries] {
            set box_area [expr {$box_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
        set cell_area 0
        set cells 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set master [$inst getMaster]
                set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
                incr cells
            }
        }
        set fill [expr {$cell_area / $box_area}]
        set fenced [expr {$fenced + $box_area}]
        puts [format "region %-14s %6d cells %10.1f um2 in %10.1f um2, %5.1f%%" [$region getName] $cells \
                  [expr {$cell_area / $units / $units}] [expr {$box_area / $units / $units}] [expr {100 * $fill}]]
        if {$fill > $limit} { lappend full [$region getName] }
    }
    set outside [expr {1 - $fenced / $core_area}]
    puts [format "regions leave %.1f%% of the core free" [expr {100 * $outside}]]
    if {[llength $full]} {
        error [format "regions %s are fuller than %.0f%%" $full [expr {100 * $limit}]]
    }
    if {$outside < $free} {
        error [format "regions leave %.1f%% of the core free, under %.0f%%" [expr {100 * $outside}] [expr {100 * $free}]]
    }
}

# Distinct leading parts of instance names that match a regular expression,
# such as the paths of the metric units
proc instance_paths {expression} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$expression" [string map {\\ ""} [$inst getName]] path]} { dict set found $path 1 }
    }
    lsort -dictionary [dict keys $found]
}
