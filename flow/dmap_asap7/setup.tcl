# ----------------------------------------------------------------------------
# setup.tcl    Libraries and settings of dmap_asap7
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                          SIMPLE_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
}

# Library names of each corner, for the scenes of the shift mode
set corner_libraries {slow *_SS_* fast *_FF_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists design_db]} {
    read_db $design_db
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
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

# The tree is routed on M5, so the platform's clock wire value (51 ohm/um)
# overstates its delay by more than half.
set_wire_rc -clock -layer M5

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Optimization
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the weak x1p and xp cells crowd the pins.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* SDFL* DHLx* ICGx*DC_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name      asap7sc7p5t
set tap_master     TAPCELL_ASAP7_75t_R
set tap_distance   25

set signal_layers  M2-M6
set clock_layers   M4-M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# SDFH has only QN, so every chain inverts from flop to flop.
set scan(swap)       {{^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}}
set scan(enable)     SE
set scan(input)      SI
set scan(output)     QN
set scan(lockup)     {DLLx1_ASAP7_75t_L D CLK Q}
set scan(exclude)    {u_core/u_core_reset/stage* u_core/u_apb_reset/stage* u_core/u_core_ready/stage*}
set scan(sync_first) {_sync\\?[./]stage1}
set scan_chains      8

# Most loads of one buffer in the scan_en tree
set enable_fanout    24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.70
