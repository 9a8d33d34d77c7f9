# ----------------------------------------------------------------------------
# metal.tcl    Metal-only change with the spare base's spares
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

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# Every change is a pin moved from one net to another. Nothing is added,
# removed, moved or resized, fill included.
proc metal_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "metal: no net $name"
    }
    return $net
}

proc metal_new_net {name} {
    lappend ::metal_joined $name
    eco_net $name
}

# Takes a spare whose inputs are all still on its group's tie net, and puts
# its pins on the given nets
proc metal_use {name connections} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match spare_g* $name]} {
        error "metal: $name is no spare"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}
            && ![string match spare_g*_tie [[$iterm getNet] getName]]} {
            error "metal: $name is already in use"
        }
    }
    foreach {pin net} $connections {
        set iterm [eco_pin $inst $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend ::metal_used $inst
    puts [format "metal: %-24s %-22s %s" $name [[$inst getMaster] getName] \
              [lmap {pin net} $connections { list $pin [eco_name $net] }]]
}

# Moves the one pin of a cell that is on a net to another net
proc metal_move_load {name from to} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "metal: no cell $name"
    }
    set pins [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq $from ? $iterm : [continue]} }]
    if {[llength $pins] != 1} {
        error "metal: $name has [llength $pins] pins on [eco_name $from], not one"
    }
    set iterm [lindex $pins 0]
    $iterm disconnect
    $iterm connect $to
    lappend ::metal_cut [list [eco_name $from] $name/[[$iterm getMTerm] getName]]
    puts "metal: $name/[[$iterm getMTerm] getName] moves from [eco_name $from] to [eco_name $to]"
}

# ----------------------------------------------------------------------------
# Spare base as routed
# ----------------------------------------------------------------------------

set base {}
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco_net_pins $net]
}

set metal_used   {}
set metal_joined {}
set metal_cut    {}
source $::env(CHANGE_FILE)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every cell of the base is where it was, as it was, and none is new.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base $name]} {
        lappend changed "$name added"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne [dict get $base $name]} {
        lappend changed "$name moved or resized"
    }
}
if {[dict size $base] != [llength [$block getInsts]]} {
    lappend changed "[expr {[dict size $base] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    error "metal: the change altered cells: [lrange $changed 0 4]"
}

# Nets whose pins changed, new nets included, lose their wires and are
# routed again. Cells whose outputs lost every load are listed.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
        lappend touched $net
    }
}
set unloaded {}
foreach net $touched {
    set driver [eco_driver $net]
    if {$driver ne "" && [eco_loads $net] == 0} {
        lappend unloaded [eco_name [$driver getInst]]
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal: [llength $metal_used] spares used, [llength $metal_joined] nets made,\
      [llength $metal_cut] loads moved, [llength $touched] nets to route, [llength $unloaded] cells left without load"

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set out [open $reports/6_metal_change.txt w]
puts $out "spares used"
foreach inst $metal_used {
    lassign [inst_centre $inst] x y
    puts $out [format "  %-24s %-22s %8.3f %8.3f" [eco_name $inst] [[$inst getMaster] getName] \
                   [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
puts $out "loads moved"
foreach entry $metal_cut {
    puts $out [format "  %-30s %s" {*}$entry]
}
puts $out "nets routed again"
foreach net $touched {
    puts $out "  [eco_name $net]"
}
puts $out "cells left without load"
foreach name $unloaded {
    puts $out "  $name"
}
close $out

set out [open $::env(RESULTS_DIR)/6_1_nets.txt w]
foreach net $touched {
    puts $out [$net getName]
}
close $out

save_stage 6_1_metal
