# ----------------------------------------------------------------------------
# eco.tcl    LLR_FORMAT register of release 1.1 on dmap_ihp
# ----------------------------------------------------------------------------

# The library's fanout limit of 8 binds every net that the change taps,
# clock leaves and the scan enable tree too.
set tap_limit   8
set clock_limit 8

# buffer that makes room on a full net
set tap_buffer        sg13g2_buf_1
set tap_buffer_pins   {A X}
set tap_inverter      sg13g2_inv_1
set tap_inverter_pins {A Y}

set flop sg13g2_sdfrbpq_1
set eco_outputs {X Y Q}

# Registers are read from Q, or through an inverter where a tap finds one.
proc tap {register point {inverted 0}} {
    set net [eco_pin_net [eco_register $register] Q]
    eco_tap $net $inverted $point $::tap_limit
}

# ----------------------------------------------------------------------------
# Word decode of 0x018: address bits 4 and 3 set, all others clear
# ----------------------------------------------------------------------------

foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address($bit) [tap "u_core/u_apb/hold_address\[$bit\]" $decode_at]
}
set high_zero [eco_net eco_format_high_zero]
set low_zero  [eco_net eco_format_low_zero]
set bits_43   [eco_net eco_format_bits_43]
set bits_10   [eco_net eco_format_bits_10]
set select    [eco_net eco_format_select]
set aligned   [eco_net eco_format_select_aligned]

eco_cell eco_format_high_zero_gate sg13g2_nor4_1 $decode_at \
    [list A $address(11) B $address(10) C $address(9) D $address(8) Y $high_zero]
eco_cell eco_format_low_zero_gate sg13g2_nor4_1 $decode_at \
    [list A $address(7) B $address(6) C $address(5) D $address(2) Y $low_zero]
eco_cell eco_format_bits_43_gate sg13g2_and2_1 $decode_at \
    [list A $address(4) B $address(3) X $bits_43]
eco_cell eco_format_select_gate sg13g2_and3_1 $decode_at \
    [list A $high_zero B $low_zero C $bits_43 X $select]
eco_cell eco_format_bits_10_gate sg13g2_nor2_1 $decode_at \
    [list A $address(1) B $address(0) Y $bits_10]
eco_cell eco_format_aligned_gate sg13g2_and2_1 $decode_at \
    [list A $select B $bits_10 X $aligned]

# ----------------------------------------------------------------------------
# Access and shadow write
# ----------------------------------------------------------------------------

# access = request & armed & !acknowledge
set access       [eco_net eco_format_access]
set write_enable [eco_net eco_format_write_enable]

eco_cell eco_format_access_gate sg13g2_and3_1 $decode_at \
    [list A [tap u_core/u_apb/u_request_sync/q $decode_at] B [tap u_core/u_apb/armed $decode_at] \
         C [tap u_core/u_apb/acknowledge $decode_at 1] X $access]
eco_cell eco_format_write_enable_gate sg13g2_and4_1 $shadow_at \
    [list A $access B [tap u_core/u_apb/hold_write $shadow_at] C $aligned \
         D [tap u_core/u_config/commit_pending $shadow_at 1] X $write_enable]

# ----------------------------------------------------------------------------
# Shadow copy
# ----------------------------------------------------------------------------

set shadow      [eco_net eco_format_shadow]
set shadow_hold [eco_net eco_format_shadow_hold]
set shadow_next [eco_net eco_format_shadow_next]

eco_cell eco_format_shadow_mux sg13g2_mux2_1 $shadow_at \
    [list A0 $shadow A1 [tap {u_core/u_apb/hold_wdata[0]} $shadow_at] S $write_enable X $shadow_hold]
eco_cell eco_format_shadow_clear sg13g2_and2_1 $shadow_at \
    [list A [tap u_core/u_core_reset/u_output_sync/q $shadow_at] B $shadow_hold X $shadow_next]

set shadow_flop [eco_cell {u_core\/u_config\/shadow_llr_negate$_SDFFE_PP0P_} $flop $shadow_at \
    [list D $shadow_next Q $shadow \
         CLK [eco_clock_leaf $shadow_scale $shadow_at $clock_limit eco_format_shadow] \
         SCE [eco_enable_leaf $shadow_at $enable_fanout] \
         RESET_B [eco_tie RESET_B $shadow_at $tap_limit eco_format_shadow]]]

# ----------------------------------------------------------------------------
# Active copy
# ----------------------------------------------------------------------------

# loaded with the shadow copy as the flagged symbol enters the product
# stage, the edge that loads the active scale
set active      [eco_net eco_format_active]
set load        [eco_net eco_format_load]
set active_hold [eco_net eco_format_active_hold]
set active_next [eco_net eco_format_active_next]
set flag        [tap u_core/u_maxlog/ml_flag $active_at]

eco_cell eco_format_load_gate sg13g2_and2_1 $active_at \
    [list A [tap u_core/u_maxlog/ml_valid $active_at] B $flag X $load]
eco_cell eco_format_active_mux sg13g2_mux2_1 $active_at \
    [list A0 $active A1 $shadow S $load X $active_hold]
eco_cell eco_format_active_clear sg13g2_and2_1 $active_at \
    [list A [tap u_core/u_core_reset/u_output_sync/q $active_at] B $active_hold X $active_next]

set active_flop [eco_cell {u_core\/u_llr\/active_negate$_SDFFE_PP0P_} $flop $active_at \
    [list D $active_next Q $active \
         CLK [eco_clock_leaf $active_scale $active_at $clock_limit eco_format_active] \
         SCE [eco_enable_leaf $active_at $enable_fanout] \
         RESET_B [eco_tie RESET_B $active_at $tap_limit eco_format_active]]]

# ----------------------------------------------------------------------------
# Sign of each LLR
# ----------------------------------------------------------------------------

# The multiply sits in the first stage here, so the flagged symbol takes the
# shadow copy as it enters, as the scale does.
set negate [eco_net eco_format_negate]
eco_cell eco_format_negate_mux sg13g2_mux2_1 $active_at \
    [list A0 $active A1 $shadow S $flag X $negate]

for {set llr 0} {$llr < 5} {incr llr} {
    set register [eco_register "u_core/u_llr/g_llr\[$llr\].u_product/q\[17\]"]
    set sign [eco_net eco_format_sign_$llr]
    set old [eco_move_pin $register D $sign]
    eco_cell eco_format_sign_gate_$llr sg13g2_xor2_1 [inst_centre $register] \
        [list A $old B $negate X $sign]
}

# ----------------------------------------------------------------------------
# Read data and refusal
# ----------------------------------------------------------------------------

# read_data[0] also takes the shadow copy on an access to 0x018, whose old
# read data was 0.
set read_at    [inst_centre $read_data]
set read_shadow [eco_net eco_format_read_shadow]
set read_next  [eco_net eco_format_read_next]
set read_old   [eco_move_pin $read_data D $read_next]

eco_cell eco_format_read_shadow_gate sg13g2_and3_1 $read_at \
    [list A $access B $select C $shadow X $read_shadow]
eco_cell eco_format_read_gate sg13g2_or2_1 $read_at \
    [list A $read_old B $read_shadow X $read_next]

# An aligned access to 0x018 is refused only as a write while a commit is
# pending: the old error is cleared unless write and pending are both set.
set error_at   [inst_centre $read_error]
set both_n     [eco_net eco_format_both_n]
set mapped_n   [eco_net eco_format_mapped_n]
set error_next [eco_net eco_format_error_next]
set error_old  [eco_move_pin $read_error D $error_next]

eco_cell eco_format_both_gate sg13g2_nand2_1 $error_at \
    [list A [tap u_core/u_apb/hold_write $error_at] B [tap u_core/u_config/commit_pending $error_at] Y $both_n]
eco_cell eco_format_mapped_gate sg13g2_nand3_1 $error_at \
    [list A $access B $aligned C $both_n Y $mapped_n]
eco_cell eco_format_error_gate sg13g2_and2_1 $error_at \
    [list A $error_old B $mapped_n X $error_next]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

eco_scan_insert $shadow_flop $shadow_bits $shadow_at
eco_scan_insert $active_flop $active_bits $active_at
