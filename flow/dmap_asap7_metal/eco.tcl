# ----------------------------------------------------------------------------
# eco.tcl    LLR limit of 30, made in metal with spare cells
# ----------------------------------------------------------------------------

# The limited magnitude's lowest bit (l0) of each LLR keeps a net of its
# own in release 1.1, read by the negation's carry and by bit 0 of the
# output register. The bit is cleared when the limit's four upper bits
# (l4 to l1) are all 1, that is for a rounded magnitude of 30 or more:
#
#     upper  = NAND2(l4, l3)
#     middle = NOR2(upper, l2_n)          l4 & l3 & l2
#     l0_n   = INV(l0)
#     l0_new = AOI21(middle, l1, l0_n)    l0 & ~(l4 & l3 & l2 & l1)
#
# and both loads of l0 move to l0_new. Each LLR takes the four spares from
# one group near its l0 driver. l2 is read in its inverted form (l2_n), the
# one that the netlist keeps.
set llr_changes {
    0 {group spare_g65 l0 u_core/u_llr/_0232_ l1 u_core/u_llr/_0234_ l2_n u_core/u_llr/_0237_
       l3 u_core/u_llr/_0240_ l4 u_core/u_llr/_0244_ loads {u_core/u_llr/_0523_ u_core/u_llr/_0694_}}
    1 {group spare_g67 l0 u_core/u_llr/_0263_ l1 u_core/u_llr/_0265_ l2_n u_core/u_llr/_0269_
       l3 u_core/u_llr/_0274_ l4 u_core/u_llr/_0277_ loads {u_core/u_llr/_0554_ u_core/u_llr/_0706_}}
    2 {group spare_g07 l0 u_core/u_llr/_0298_ l1 u_core/u_llr/_0300_ l2_n u_core/u_llr/_0304_
       l3 u_core/u_llr/_0307_ l4 u_core/u_llr/_0310_ loads {u_core/u_llr/_0589_ u_core/u_llr/_0717_}}
    3 {group spare_g15 l0 u_core/u_llr/_0331_ l1 u_core/u_llr/_0333_ l2_n u_core/u_llr/_0336_
       l3 u_core/u_llr/_0340_ l4 u_core/u_llr/_0344_ loads {u_core/u_llr/_0622_ u_core/u_llr/_0729_}}
    4 {group spare_g64 l0 u_core/u_llr/_0363_ l1 u_core/u_llr/_0365_ l2_n u_core/u_llr/_0369_
       l3 u_core/u_llr/_0372_ l4 u_core/u_llr/_0399_ loads {u_core/u_llr/_0654_ u_core/u_llr/_0740_}}
}

foreach {llr change} $llr_changes {
    set group [dict get $change group]
    foreach bit {l0 l1 l2_n l3 l4} {
        set $bit [metal_net [dict get $change $bit]]
    }

    set upper  [metal_new_net llr${llr}_limit_upper]
    set middle [metal_new_net llr${llr}_limit_middle]
    set l0_n   [metal_new_net llr${llr}_limit_l0_n]
    set l0_new [metal_new_net llr${llr}_limit_l0]

    metal_use ${group}_nand2_0 [list A $l4 B $l3 Y $upper]
    metal_use ${group}_nor2_0  [list A $upper B $l2_n Y $middle]
    metal_use ${group}_inv_0   [list A $l0 Y $l0_n]
    metal_use ${group}_aoi21_0 [list A1 $middle A2 $l1 B $l0_n Y $l0_new]

    # The carry of the negation and bit 0 of the output register read the
    # new bit. Each load is checked to be on l0 before it moves.
    foreach load [dict get $change loads] {
        metal_move_load $load $l0 $l0_new
    }
}
