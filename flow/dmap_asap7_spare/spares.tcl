# ----------------------------------------------------------------------------
# spares.tcl    Spare groups of the spare base
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Kinds of group
# ----------------------------------------------------------------------------

# Type, cell and count of each spare. VT stands for the group's threshold.
# The delay cell is the hold repair's own buffer, so it stays RVT, and the
# LLR and APB groups take a flip-flop that can drive a format bit to five
# LLRs and a scan hop.
set spare_kinds {
    standard {
        nand2  NAND2x1_ASAP7_75t_VT  2
        nor2   NOR2x1_ASAP7_75t_VT   1
        inv    INVx1_ASAP7_75t_VT    2
        aoi21  AOI21x1_ASAP7_75t_VT  1
        oai21  OAI21x1_ASAP7_75t_VT  1
        xor2   XOR2x1_ASAP7_75t_VT   1
        buf    BUFx4_ASAP7_75t_VT    1
        delay  BUFx2_ASAP7_75t_R     1
        dff    SDFHx1_ASAP7_75t_VT   1
    }
    llr {
        nand2  NAND2x1_ASAP7_75t_VT  3
        nor2   NOR2x1_ASAP7_75t_VT   3
        inv    INVx1_ASAP7_75t_VT    2
        aoi21  AOI21x1_ASAP7_75t_VT  1
        oai21  OAI21x1_ASAP7_75t_VT  1
        xor2   XOR2x1_ASAP7_75t_VT   5
        buf    BUFx4_ASAP7_75t_VT    1
        delay  BUFx2_ASAP7_75t_R     1
        dff    SDFHx4_ASAP7_75t_VT   1
    }
    register {
        nand2  NAND2x1_ASAP7_75t_VT  2
        nor2   NOR2x1_ASAP7_75t_VT   1
        inv    INVx1_ASAP7_75t_VT    2
        aoi21  AOI21x1_ASAP7_75t_VT  1
        oai21  OAI21x1_ASAP7_75t_VT  1
        xor2   XOR2x1_ASAP7_75t_VT   1
        buf    BUFx4_ASAP7_75t_VT    1
        delay  BUFx2_ASAP7_75t_R     1
        dff    SDFHx4_ASAP7_75t_VT   1
    }
}

# One tie-low cell a group holds every spare input
set spare_tie {tielo TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group as {kind vt x y}, in microns. Groups are numbered in this order.
set spare_groups {}

# Grid over the core at about 15 um, so that every site is within about
# 11 um of a group
set grid_columns 8
set grid_rows    7
lassign $core core_x0 core_y0 core_x1 core_y1
set pitch_x [expr {($core_x1 - $core_x0) / $grid_columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        lappend spare_groups [list standard R \
            [expr {$core_x0 + ($column + 0.5) * $pitch_x}] [expr {$core_y0 + ($row + 0.5) * $pitch_y}]]
    }
}

# One more at the centre of each metric unit's cells, since a change of the
# unit must be made in all eight. Release 1.1's worst unit path has 23.8 ps
# of setup slack, under 30, so these take LVT.
foreach pair {0 1 2 3} {
    foreach unit {0 1} {
        lassign [spare_centre "u_core/g_pair\\\[$pair\\\].g_unit\\\[$unit\\\].*"] x y
        lappend spare_groups [list standard L $x $y]
    }
}

# Four LLR groups beside the output registers, up the register column, for
# the larger form of a change to the output word. The LLR stage has at
# least 38.7 ps of setup slack in release 1.1, so they stay RVT.
lassign [spare_extent {u_core/u_llr/m_axis_tdata*}] llr_x0 llr_y0 llr_x1 llr_y1
foreach step {0.125 0.375 0.625 0.875} side {-1 0 -1 0} {
    lappend spare_groups [list llr R [expr {($llr_x0 + $llr_x1) / 2 + $side * 4.0}] \
                                     [expr {$llr_y0 + $step * ($llr_y1 - $llr_y0)}]]
}

# Three along the APB bridge and its registers, where changes of format
# and registers land
lassign [spare_extent {u_core/u_apb/*}] apb_x0 apb_y0 apb_x1 apb_y1
lassign [spare_centre {u_core/u_apb/*}] apb_x apb_y
foreach step {0.25 0.5 0.75} {
    lappend spare_groups [list register R [expr {$apb_x0 + $step * ($apb_x1 - $apb_x0)}] $apb_y]
}
