# ----------------------------------------------------------------------------
# check_reset_paths.tcl    Where the asynchronous reset assertion lands
# ----------------------------------------------------------------------------

set level     $::env(DESIGN_NAME)
set top       $::env(DESIGN_TOP)
set netlist   $::env(NETLIST)
set libraries $::env(LIBERTY)
set sdc       constraints/${level}_func.sdc

# The spare base and the change keep their top's constraints
if {![file exists $sdc]} {
    set sdc constraints/${top}_func.sdc
}

set failed 0
proc verdict {ok name text} {
    puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr ::failed
    }
}

foreach file [concat $netlist $sdc $libraries] {
    if {![file exists $file]} {
        verdict 0 inputs "missing $file"
        exit 1
    }
}

foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design $top
read_sdc $sdc

# ----------------------------------------------------------------------------
# Endpoints behind each reset port
# ----------------------------------------------------------------------------

# Timing through the set and clear arcs follows a reset's assertion past the
# asynchronous stages of the synchronizers. It may land on their own reset
# pins and on the data pin of the first resynchronizing flop, and nowhere else:
# any other data pin would take the assertion on either side of a clock edge.
set sta_preset_clear_arcs_enabled 1

set allowed {
    {^u_core/u_(core|apb)_reset/stage[12][^/]*/}
    {^u_core/u_core_ready/stage[12][^/]*/}
    {^u_core/u_(core|apb)_reset/u_output_sync/stage1[^/]*/}
    {^u_core/u_core_ready/u_output_sync/stage1[^/]*/}
}

# Paths that stop at a gate held by case analysis are not endpoints.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

foreach port {rst_n presetn} {
    set paths [find_timing_paths -from [get_ports $port] -unconstrained \
                   -group_path_count 1000000 -endpoint_path_count 1]
    set reached 0
    set stray   {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $registers $cell]} continue
        set name [string map {\\ ""} [get_full_name $pin]]
        incr reached
        set ok 0
        foreach pattern $allowed {
            if {[regexp $pattern $name]} { set ok 1; break }
        }
        if {!$ok} {
            lappend stray $name
        }
    }
    if {$reached == 0} {
        verdict 0 "$port endpoints" "no path found from the port"
        continue
    }
    set shown [lrange [lsort $stray] 0 4]
    verdict [expr {[llength $stray] == 0}] "$port endpoints" \
        "$reached reached, [llength $stray] outside the synchronizers $shown"
}

if {$failed} {
    puts "reset paths: $failed checks failed"
    exit 1
}
puts "reset paths: all checks passed"
