# ----------------------------------------------------------------------------
# held_route.tcl    Routing of listed nets with every other net held
# ----------------------------------------------------------------------------

# The router moves neighbouring wires, the clock's included, when it routes
# new nets into a routed block, and marks on those wires don't stop it. In
# this scratch session every other routed net becomes special, its wires
# turned into fixed special wires, so the router sees them as obstacles
# only. The listed nets' new wiring is then spliced into the layout.

set flow  [file dirname [file normalize [info script]]]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# The database file of a routed block crashes this, so the DEF is read.
set design_def $::env(HELD_DEF)
source $level/setup.tcl
source $level/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

set in [open $::env(ROUTE_NETS)]
set routed [lsearch -all -inline -not [split [read $in] \n] {}]
close $in
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "held: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "held: $name is already routed"
    }
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set wire [$net getWire]
    set special [odb::dbSWire_create $net FIXED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# A special net loses its non-default rule in the router's eyes, so the
# clock trunks' wider spacing is kept by obstructions grown by the extra.
set blocked 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || ![$net isSpecial]} continue
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra <= 0} continue
            odb::dbObstruction_create $block $layer [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
                [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
            incr blocked
        }
    }
}
puts "held: $blocked obstructions keep the non-default spacing"
puts "held: $held nets held, [llength $routed] to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -verbose

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/6_held_route_drc.rpt -verbose 1

set open {}
foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} {
    error "held: [llength $open] nets left unrouted, such as [lrange $open 0 4]"
}

write_def $::env(HELD_OUT)
