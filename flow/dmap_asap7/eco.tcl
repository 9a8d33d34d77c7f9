# ----------------------------------------------------------------------------
# eco.tcl    LLR_FORMAT register of release 1.1 on dmap_asap7
# ----------------------------------------------------------------------------

# The library sets no fanout limit. A tap takes a copy of its signal with
# fewer loads than the enable tree's bound, so that no tapped net slows.
set tap_limit $enable_fanout
set clock_limit 1000

# Each new flop drives loads across its stage and a scan hop to the nearest
# flop of a shortest chain, up to 63 um away, so it takes the strongest size.
set flop SDFHx4_ASAP7_75t_R
set eco_outputs {Y QN}
set gate {and2 AND2x2 and3 AND3x1 and4 AND4x1 nor2 NOR2x1 nor3 NOR3x1 nand3 NAND3x1
          or2 OR2x2 inv INVx1 ao22 AO22x1 ao31 AO31x2 xnor2 XNOR2x1}
proc kit_cell {kind} {
    return "[dict get $::gate $kind]_ASAP7_75t_R"
}

# SDFH has only QN, so a register is read inverted unless a tap finds a
# true copy behind an inverter. Each new flop stores its true value, as
# synthesis does.
proc tap {register point {inverted 1}} {
    set net [eco_pin_net [eco_register $register] QN]
    eco_tap $net [expr {!$inverted}] $point $::tap_limit
}

# ----------------------------------------------------------------------------
# Word decode of 0x018: address bits 4 and 3 set, all others clear
# ----------------------------------------------------------------------------

foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address_n($bit) [tap "u_core/u_apb/hold_address\[$bit\]" $decode_at]
}
set high_zero [eco_net eco_format_high_zero]
set low_zero  [eco_net eco_format_low_zero]
set bits_43   [eco_net eco_format_bits_43]
set select    [eco_net eco_format_select]
set aligned   [eco_net eco_format_select_aligned]

eco_cell eco_format_high_zero_gate [kit_cell and4] $decode_at \
    [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) Y $high_zero]
eco_cell eco_format_low_zero_gate [kit_cell and4] $decode_at \
    [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(2) Y $low_zero]
eco_cell eco_format_bits_43_gate [kit_cell nor2] $decode_at \
    [list A $address_n(4) B $address_n(3) Y $bits_43]
eco_cell eco_format_select_gate [kit_cell and3] $decode_at \
    [list A $high_zero B $low_zero C $bits_43 Y $select]
eco_cell eco_format_aligned_gate [kit_cell and3] $decode_at \
    [list A $select B $address_n(1) C $address_n(0) Y $aligned]

# ----------------------------------------------------------------------------
# Access and shadow write
# ----------------------------------------------------------------------------

# access = request & armed & !acknowledge
set acknowledge  [eco_net eco_format_acknowledge]
set access       [eco_net eco_format_access]
set write        [eco_net eco_format_write]
set write_enable [eco_net eco_format_write_enable]
set write_keep   [eco_net eco_format_write_keep]

eco_cell eco_format_acknowledge_gate [kit_cell inv] $decode_at \
    [list A [tap u_core/u_apb/acknowledge $decode_at] Y $acknowledge]
eco_cell eco_format_access_gate [kit_cell nor3] $decode_at \
    [list A [tap u_core/u_apb/u_request_sync/q $decode_at] B [tap u_core/u_apb/armed $decode_at] \
         C $acknowledge Y $access]
eco_cell eco_format_write_gate [kit_cell inv] $decode_at \
    [list A [tap u_core/u_apb/hold_write $decode_at] Y $write]
eco_cell eco_format_write_enable_gate [kit_cell and4] $shadow_at \
    [list A $access B $write C $aligned D [tap u_core/u_config/commit_pending $shadow_at] Y $write_enable]
eco_cell eco_format_write_keep_gate [kit_cell inv] $shadow_at \
    [list A $write_enable Y $write_keep]

# ----------------------------------------------------------------------------
# Shadow copy
# ----------------------------------------------------------------------------

# !clear & (write_enable ? pwdata[0] : shadow), from inverted values
set shadow_n      [eco_net eco_format_shadow_n]
set shadow_hold_n [eco_net eco_format_shadow_hold_n]
set shadow_next   [eco_net eco_format_shadow_next]

eco_cell eco_format_shadow_mux [kit_cell ao22] $shadow_at \
    [list A1 $write_enable A2 [tap {u_core/u_apb/hold_wdata[0]} $shadow_at] \
         B1 $write_keep B2 $shadow_n Y $shadow_hold_n]
eco_cell eco_format_shadow_clear [kit_cell nor2] $shadow_at \
    [list A [tap u_core/u_core_reset/u_output_sync/q $shadow_at] B $shadow_hold_n Y $shadow_next]

set shadow [eco_cell {u_core\/u_config\/shadow_llr_negate$_SDFFE_PP0P_} $flop $shadow_at \
    [list D $shadow_next QN $shadow_n \
         CLK [eco_clock_leaf $shadow_scale $shadow_at $clock_limit eco_format_shadow] \
         SE [eco_enable_leaf $shadow_at $enable_fanout]]]

# ----------------------------------------------------------------------------
# Active copy
# ----------------------------------------------------------------------------

# loaded with the shadow copy as the flagged symbol enters the magnitude
# stage, the edge that loads the active scale
set active_n      [eco_net eco_format_active_n]
set load          [eco_net eco_format_load]
set keep          [eco_net eco_format_keep]
set active_hold_n [eco_net eco_format_active_hold_n]
set active_next   [eco_net eco_format_active_next]
set valid_n       [tap u_core/u_maxlog/ml_valid $active_at]
set flag_n        [tap u_core/u_maxlog/ml_flag $active_at]

eco_cell eco_format_load_gate [kit_cell nor2] $active_at [list A $valid_n B $flag_n Y $load]
eco_cell eco_format_keep_gate [kit_cell or2] $active_at [list A $valid_n B $flag_n Y $keep]
eco_cell eco_format_active_mux [kit_cell ao22] $active_at \
    [list A1 $load A2 $shadow_n B1 $keep B2 $active_n Y $active_hold_n]
eco_cell eco_format_active_clear [kit_cell nor2] $active_at \
    [list A [tap u_core/u_core_reset/u_output_sync/q $active_at] B $active_hold_n Y $active_next]

set active [eco_cell {u_core\/u_llr\/active_negate$_SDFFE_PP0P_} $flop $active_at \
    [list D $active_next QN $active_n \
         CLK [eco_clock_leaf $active_scale $active_at $clock_limit eco_format_active] \
         SE [eco_enable_leaf $active_at $enable_fanout]]]

# ----------------------------------------------------------------------------
# Sign of each LLR
# ----------------------------------------------------------------------------

# The product stage takes the sign beside the magnitude, and NEGATE flips it
# there: XNOR with the inverted active copy.
for {set llr 0} {$llr < 5} {incr llr} {
    set register [eco_register "u_core/u_llr/g_llr\[$llr\].u_product/q\[17\]"]
    set sign [eco_net eco_format_sign_$llr]
    set old [eco_move_pin $register D $sign]
    eco_cell eco_format_sign_gate_$llr [kit_cell xnor2] [inst_centre $register] \
        [list A $old B $active_n Y $sign]
}

# ----------------------------------------------------------------------------
# Read data and refusal
# ----------------------------------------------------------------------------

# read_data[0] also takes the shadow copy on an access to 0x018, whose old
# read data was 0.
set read_at     [inst_centre $read_data]
set shadow_true [eco_net eco_format_shadow]
set read_next   [eco_net eco_format_read_next]
set read_old    [eco_move_pin $read_data D $read_next]

eco_cell eco_format_shadow_gate [kit_cell inv] $read_at [list A $shadow_n Y $shadow_true]
eco_cell eco_format_read_gate [kit_cell ao31] $read_at \
    [list A1 $access A2 $select A3 $shadow_true B $read_old Y $read_next]

# An aligned access to 0x018 is refused only as a write while a commit is
# pending: the old error is cleared unless write and pending are both set.
set error_at     [inst_centre $read_error]
set either_n     [eco_net eco_format_either_n]
set mapped_n     [eco_net eco_format_mapped_n]
set error_next   [eco_net eco_format_error_next]
set error_old    [eco_move_pin $read_error D $error_next]

eco_cell eco_format_either_gate [kit_cell or2] $error_at \
    [list A [tap u_core/u_apb/hold_write $error_at] B [tap u_core/u_config/commit_pending $error_at] Y $either_n]
eco_cell eco_format_mapped_gate [kit_cell nand3] $error_at \
    [list A $access B $aligned C $either_n Y $mapped_n]
eco_cell eco_format_error_gate [kit_cell and2] $error_at \
    [list A $error_old B $mapped_n Y $error_next]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

eco_scan_insert $shadow $shadow_bits $shadow_at
eco_scan_insert $active $active_bits $active_at
