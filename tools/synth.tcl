# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of one level to a flat netlist
# ----------------------------------------------------------------------------

# The Makefile passes key and value pairs: top, units, sources, liberty, lef,
# dont_use, sdc, threads and out, and a level may add goal.
set option [dict create {*}$argv]
set top    [dict get $option top]
set out    [dict get $option out]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_liberty -dont_use [dict get $option dont_use] {*}[dict get $option liberty]
if {[dict exists $option lef] && [dict get $option lef] ne ""} {
    read_lef {*}[dict get $option lef]
}
set_thread_count [dict get $option threads]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Every cell keeps the path of its module in its flat name, which the layout
# reads to build its regions: u_core/g_pair[0].g_unit[1].u_unit/_123_, with
# a slash between modules and a dot after a generate block, as the
# constraints name them. Logic is still optimised across the module borders.
set_keep_hierarchy -all -across
set_flatten_separator /

# Registers pair by name with the RTL, and equal copies (the broadcast
# registers of each pair of units) stay apart. No register holds its
# complement, so the equivalence check can name stored values.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter N_UNITS=[dict get $option units] {*}[dict get $option sources]
read_sdc -read_dir /opt/signoff [dict get $option sdc]

# Instantiated clock gates stay, also one whose enable is constant.
set gate_filter "ref_name =~ ICG*_ASAP7_* || ref_name =~ sg13g2_*lgcp_*"
set_dont_touch [get_cells -filter $gate_filter *]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# A level's mapping goal (area, speed, power), else gatesyn's balanced default
set mapping {}
if {[dict exists $option goal]} {
    set mapping [list -goal [dict get $option goal]]
}
synthesize -stages $out/stages {*}$mapping
write_netlist -flat -paths $out/netlist.v

report_results                 > $out/results.txt
report_cell_usage -flat        > $out/cell_usage.txt
report_checks -path_count 20   > $out/paths.txt
report_estimate -path_count 4  > $out/estimate.txt

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

set cells [get_cells *]
set vt {}
foreach cell $cells {
    set library [get_name [get_property [get_property $cell liberty_cell] library]]
    if {[regexp {_(LVT|RVT|SLVT)_} $library -> flavour]} {
        dict incr vt $flavour
    }
}

set counts [open $out/counts.txt w]
puts $counts [format "%-15s %8d" cells [llength $cells]]
puts $counts [format "%-15s %8d" flops [llength [all_registers -cells -edge_triggered]]]
puts $counts [format "%-15s %8d" latches [llength [all_registers -cells -level_sensitive]]]
puts $counts [format "%-15s %8d" buffers [llength [get_cells -filter is_buffer==true *]]]
puts $counts [format "%-15s %8d" inverters [llength [get_cells -filter is_inverter==true *]]]
puts $counts [format "%-15s %8d" clock_gates [llength [get_cells -filter $gate_filter *]]]
foreach flavour {LVT RVT SLVT} {
    if {[dict exists $vt $flavour]} {
        set share [expr {100.0 * [dict get $vt $flavour] / [llength $cells]}]
        puts $counts [format "%-15s %8d %6.1f%%" [string tolower $flavour] [dict get $vt $flavour] $share]
    }
}
puts $counts [format "%-15s %8.4f" worst_slack [worst_slack -max]]

# the slack by which the netlist was built, from the layout estimate
set estimate [open $out/estimate.txt]
set least ""
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from .* slack (\S+)$} $line -> slack] && ($least eq "" || $slack < $least)} {
        set least $slack
    }
}
close $estimate
if {$least ne ""} {
    puts $counts [format "%-15s %8.4f" estimate_slack [expr {$least}]]
}
close $counts

# ----------------------------------------------------------------------------
# Worst paths, one line each
# ----------------------------------------------------------------------------

set report [open $out/paths.txt]
set summary [open $out/paths_summary.txt w]
puts $summary [format "%-10s %5s  %-60s %s" slack depth startpoint endpoint]
foreach line [split [read $report] \n] {
    if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> endpoint slack]} {
        set depth -1
    }
    regexp {^Startpoint (\S+),} $line -> startpoint
    if {[string match "* -> *" $line]} {
        incr depth
    }
    if {[string match "*slack (*" $line]} {
        puts $summary [format "%-10s %5d  %-60s %s" $slack $depth $startpoint $endpoint]
    }
}
close $report
close $summary
