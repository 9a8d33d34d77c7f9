# ----------------------------------------------------------------------------
# eco_guards.tcl    Bad clock and scan hookups the ECO must refuse
# ----------------------------------------------------------------------------

set flow  [file normalize [file dirname [info script]]/../../flow]
set level $flow/$::env(DESIGN_NAME)
foreach file [glob $flow/lib/*.tcl] { source $file }

set design_db $::env(RELEASE_DIR)/6_final.odb
source $level/setup.tcl

set eco_cells {}
set scale   [eco_register {u_core/u_config/shadow_llr_scale[0]}]
set master  [[$scale getMaster] getName]
set point   [inst_centre $scale]
set failed  0

# Each case makes a new scan flop and must end in the error given.
proc guard_case {name clock splice expected} {
    set flop [eco_cell guard_$name $::master $::point \
        [list D [eco_net guard_${name}_d] $::scan(output) [eco_net guard_${name}_q] CLK $clock]]
    [eco_pin $flop $::scan(enable)] connect [eco_net guard_${name}_enable]
    set refused [catch {uplevel #0 [linsert $splice 1 $flop]} message]
    set caught [expr {$refused && [string match $expected $message]}]
    puts [format "%s  %-12s %s" [expr {$caught ? "PASS" : "FAIL"}] $name \
              [expr {$refused ? $message : "accepted"}]]
    if {!$caught} { incr ::failed }
}

# A leaf below the LLR stage's clock gate would miss the load and the clear.
guard_case gated_leaf [eco_pin_net [eco_register {u_core/u_llr/g_llr[0].u_product/q[17]}] CLK] \
    [list eco_scan_insert [list $scale] $point] "*is not clocked straight from a port"

# A clk flop after a pclk holding register has no lockup latch.
guard_case pclk_hop [eco_pin_net $scale CLK] \
    [list eco_scan_splice [eco_register {u_core/u_apb/hold_wdata[0]}]] "*is on pclk, not clk"

puts "$::env(DESIGN_NAME): $failed guard cases failed"
if {$failed} { exit 1 }
