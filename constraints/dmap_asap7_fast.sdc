# ----------------------------------------------------------------------------
# dmap_asap7_fast.sdc    Constraints of the 1.25 GHz grade, in ps and fF
# ----------------------------------------------------------------------------

# The mode files set dmap_mode to func or shift before they source this file.
# Read on its own, as the layout flow reads it, it gives the functional clocks
# with scan_en and test_mode left free, so that shift paths get hold repair.
if {![info exists dmap_mode]} {
    set dmap_mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$dmap_mode eq "shift"} {
    set clk_period  10000.0
    set clk_setup   300.0
    set pclk_period 10000.0
    set pclk_setup  300.0
} else {
    set clk_period  800.0
    set clk_setup   24.0
    set pclk_period 10000.0
    set pclk_setup  300.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup $clk_setup  [get_clocks clk]
set_clock_uncertainty -setup $pclk_setup [get_clocks pclk]
set_clock_uncertainty -hold  10.0        [get_clocks {clk pclk}]

# clock-path slew, every corner
set_max_transition -clock_path 80.0 [get_clocks {clk pclk}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$dmap_mode eq "func"} {
    # functional operation: no shift
    set_case_analysis 0 [get_ports scan_en]
    # functional operation: the reset synchronizers are in use
    set_case_analysis 0 [get_ports test_mode]
} elseif {$dmap_mode eq "shift"} {
    # scan shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

set stream_in  [get_ports {s_axis_tvalid s_axis_tdata[*]}]
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*]}]
set apb_in     [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out    [get_ports {prdata[*] pready pslverr}]

if {$dmap_mode eq "shift"} {
    set stream_in_share  0.50
    set stream_out_share 0.50
} else {
    set stream_in_share  0.40
    set stream_out_share 0.45
}

# symbol stream
set_input_delay  {*}$clk_outside -max [expr {$stream_in_share * $clk_period}] $stream_in
set_input_delay  {*}$clk_outside -min 0.0 $stream_in
set_output_delay {*}$clk_outside -max [expr {$stream_out_share * $clk_period}] $stream_out
set_output_delay {*}$clk_outside -min 0.0 $stream_out

# APB
set_input_delay  {*}$pclk_outside -max [expr {0.50 * $pclk_period}] $apb_in
set_input_delay  {*}$pclk_outside -min 0.0 $apb_in
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] $apb_out
set_output_delay {*}$pclk_outside -min 0.0 $apb_out

# Test ports, on both clocks, since a chain may start or end in either domain.
# In shift they take half the shift period. Elsewhere they take no delay, only
# so that the timer counts their endpoints as constrained, and the bounds
# below replace their setup checks. In func scan_en and test_mode are constant.
if {$dmap_mode eq "shift"} {
    set test_in    [get_ports {scan_in[*] test_mode}]
    set test_share 0.50
} elseif {$dmap_mode eq "func"} {
    set test_in    [get_ports {scan_in[*]}]
    set test_share 0.0
} else {
    set test_in    [get_ports {scan_in[*] scan_en test_mode}]
    set test_share 0.0
}
set test_out [get_ports {scan_out[*]}]

set_input_delay  {*}$clk_outside  -max [expr {$test_share * $clk_period}] $test_in
set_input_delay  {*}$clk_outside  -min 0.0 $test_in
set_input_delay  {*}$pclk_outside -max [expr {$test_share * $pclk_period}] -add_delay $test_in
set_input_delay  {*}$pclk_outside -min 0.0 -add_delay $test_in
set_output_delay {*}$clk_outside  -max [expr {$test_share * $clk_period}] $test_out
set_output_delay {*}$clk_outside  -min 0.0 $test_out
set_output_delay {*}$pclk_outside -max [expr {$test_share * $pclk_period}] -add_delay $test_out
set_output_delay {*}$pclk_outside -min 0.0 -add_delay $test_out

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The request and the held direction, address and data go from pclk to clk.
# The core reads the held word only after the request has passed its
# synchronizer, and a clk period bounds the skew between them.
set pclk_launch [get_cells {u_core/u_apb/request* u_core/u_apb/hold_*}]
set_max_delay -ignore_clock_latency $clk_period -from $pclk_launch -to [get_clocks clk]
# The handshake sets no hold relation between the two clocks.
set_false_path -hold -from $pclk_launch -to [get_clocks clk]

# The acknowledge, the read data and error held beside it, and the release of
# the core reset go from clk to pclk. The APB side reads the held word after
# the acknowledge has passed its synchronizer.
set clk_launch [get_cells {
    u_core/u_apb/acknowledge* u_core/u_apb/read_data* u_core/u_apb/read_error*
    u_core/u_core_reset/u_output_sync/q*
}]
set_max_delay -ignore_clock_latency $clk_period -from $clk_launch -to [get_clocks pclk]
# The handshake sets no hold relation between the two clocks.
set_false_path -hold -from $clk_launch -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously into the reset synchronizers, and in test
# mode it drives the clear flops. A clk period bounds its spread.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, bounded by a pclk period.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Test ports outside shift
# ----------------------------------------------------------------------------

# Half the 100 MHz shift period, the budget that the shift mode gives them.
set shift_budget 5000.0

if {$dmap_mode ne "shift"} {
    # The chains carry no data outside shift, so their ports are only bounded.
    set_max_delay -ignore_clock_latency $shift_budget -from [get_ports {scan_in[*]}]
    # A scan input outside shift has no hold relation to either clock.
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # The chains carry no data outside shift, so their ports are only bounded.
    set_max_delay -ignore_clock_latency $shift_budget -to [get_ports {scan_out[*]}]
    # A scan output outside shift has no hold relation to either clock.
    set_false_path -hold -to [get_ports {scan_out[*]}]
}

if {$dmap_mode eq "flow"} {
    # scan_en and test_mode change only while the clocks are stopped or slow,
    # so they are bounded like the scan ports.
    set_max_delay -ignore_clock_latency $shift_budget -from [get_ports {scan_en test_mode}]
    # These static controls have no hold relation to either clock.
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Scan chains outside shift
# ----------------------------------------------------------------------------

# The timer times a scan flop's SI with scan_en at 0 as well. The scan
# flops come with the layout, so before it the list is empty.
proc scan_inputs {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[regexp {/SI$} [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

if {$dmap_mode eq "func"} {
    set scan_data [concat [scan_inputs clk] [scan_inputs pclk]]
    if {[llength $scan_data]} {
        # The chains carry no data outside shift, also where one passes
        # between clk and pclk through a lockup latch, so they are only bounded.
        # make equiv proves the placed netlist with scan_en at 0 equal to the
        # RTL, where no register reads a scan input: these paths are false.
        set_max_delay -ignore_clock_latency $shift_budget -to $scan_data
        # The shift mode times their hold, and the same proof covers func.
        set_false_path -hold -to $scan_data
    }
} elseif {$dmap_mode eq "flow"} {
    foreach {from to} {clk pclk pclk clk} {
        set hop [scan_inputs $to]
        if {[llength $hop]} {
            # A chain that passes between clk and pclk carries no data there
            # outside shift, so the hop is only bounded. Paths inside one
            # clock keep their hold repair.
            set_max_delay -ignore_clock_latency $shift_budget -from [get_clocks $from] -to $hop
            # The lockup latch holds the hop, and the shift mode times it.
            set_false_path -hold -from [get_clocks $from] -to $hop
        }
    }
}
