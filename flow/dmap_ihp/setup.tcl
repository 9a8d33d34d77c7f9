# ----------------------------------------------------------------------------
# setup.tcl    Libraries and settings of dmap_ihp
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Library names of each corner, for the scenes of the shift mode
set corner_libraries {slow *_slow_* fast *_fast_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists design_db]} {
    read_db $design_db
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    if {[info exists design_def]} {
        read_def $design_def
    } else {
        read_verilog $design_netlist
        link_design $::env(DESIGN_NAME)
    }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Optimization
# ----------------------------------------------------------------------------

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name      CoreSite

set signal_layers  Metal2-Metal5
set clock_layers   Metal2-Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(swap)       {{^sg13g2_dfrbp(q?)_([12])$} {sg13g2_sdfrbp\1_\2}}
set scan(enable)     SCE
set scan(input)      SCD
set scan(output)     Q
set scan(lockup)     {sg13g2_dllrq_1 D GATE_N Q}
set scan(lockup_tie) {RESET_B sg13g2_tiehi L_HI}
set scan(exclude)    {u_core/u_core_reset/stage* u_core/u_apb_reset/stage* u_core/u_core_ready/stage*}
set scan(sync_first) {_sync\\?[./]stage1}
set scan_chains      8

# Most loads of one buffer in the scan_en tree, the library's fanout limit
set enable_fanout    8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.70
