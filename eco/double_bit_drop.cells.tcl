# ----------------------------------------------------------------------------
# double_bit_drop.cells.tcl : cells and connections of the double-bit drop ECO
# ----------------------------------------------------------------------------

# Names on the right are the base layout's (INST/PIN, the net on that pin
# now) or nets of the ECO's own. Every flop has only QN, so a register's
# value is read inverted, as fN and mN below.

eco_read_path {u_rx_path.u_decode.tile_rx_*/D}

set decode     u_rx_path.u_decode
set reset_n    _21041_/Y
set flag_reset _21293_/Y
set flag_clear _21660_/Y
set read_hit   _21442_/Y
set flags_hit  _21423_/Y

# ============================================================================
# Dropped word: valid low, data zero
# ============================================================================

# keep = deliver & !double_error, so each port register's old input is
# ANDed with the double_error flop's QN. Two buffers a column keep each
# under the SDC's fanout limit of 24.
for {set column 0} {$column < 4} {incr column} {
    set double_n "$decode.double_error\[$column\]\$_DFF_P_/QN"

    set valid "$decode.tile_rx_valid\[$column\]\$_SDFF_PP0_"
    eco_gate eco_valid_gate_$column AND2x2_ASAP7_75t_R A $valid/D B $double_n Y eco_valid_d_$column
    eco_connect $valid D eco_valid_d_$column

    foreach half {0 1} {
        set first  [expr {32 * $column + 16 * $half}]
        set middle "$decode.tile_rx_data\[[expr {$first + 8}]\]\$_SDFF_PP0_"
        eco_gate eco_keep_buffer_${column}_$half BUFx4f_ASAP7_75t_R -near $middle \
            A $double_n Y eco_keep_${column}_$half
        for {set index $first} {$index < $first + 16} {incr index} {
            set data "$decode.tile_rx_data\[$index\]\$_SDFF_PP0_"
            eco_gate eco_data_gate_$index AND2x2_ASAP7_75t_R A $data/D B eco_keep_${column}_$half Y eco_data_d_$index
            eco_connect $data D eco_data_d_$index
        }
    }
}

# ============================================================================
# Sticky flags, ERR_FLAGS bits 11 to 14
# ============================================================================

# flag <= reset_n & (uncorrected | flag & !(clear & write_data)), so a set
# wins over a clear in the same cycle. The reset comes through the inverted
# reset tree from the inverter that resets the other flags, which has room
# under the fanout limit.
# The clear comes late in the cycle from the ring's address decode by the
# old flags, 50 um from the spare flops, so it enters the last gate,
#   !D = (clear & write_data & !uncorrected) | reset | !(uncorrected | flag),
# and a buffer at the decode drives the wire and keeps the decode's load.
eco_gate eco_clear_buffer BUFx4f_ASAP7_75t_R -near [lindex [split $flag_clear /] 0] \
    A $flag_clear Y eco_flag_clear

for {set column 0} {$column < 4} {incr column} {
    set flag       "u_lane_errors.flags\[[expr {11 + $column}]\]\$_SDFF_PP0_"
    set write_data [format "input%d/Y" [expr {1337 + $column}]]
    set uncorrected "$decode.err_uncorrected\[$column\]\$_SDFF_PP0_"

    eco_flop $flag $uncorrected D eco_flag_d_$column
    eco_gate eco_flag_clearable_gate_$column AND2x2_ASAP7_75t_R -near $flag \
        A $write_data B $uncorrected/QN Y eco_flag_clearable_$column
    eco_gate eco_flag_idle_gate_$column AND2x2_ASAP7_75t_R -near $flag \
        A $uncorrected/QN B $flag/QN Y eco_flag_idle_$column
    eco_gate eco_flag_next_$column AOI211x1_ASAP7_75t_R -near $flag \
        A1 eco_flag_clear A2 eco_flag_clearable_$column B $flag_reset C eco_flag_idle_$column Y eco_flag_d_$column

    # The clear's path from the ring input's fixed budget is as long as a
    # read's, so its R cells take the L flavour too.
    eco_fast_path "u_lane_errors.flags\\\[[expr {11 + $column}]\\\]\$_SDFF_PP0_/D"

    # The spare flops stand by the read path, 50 to 100 um from the
    # interrupt and the ring node, too far for an x1 output.
    eco_gate eco_flag_buffer_$column BUFx4f_ASAP7_75t_R -near $flag A $flag/QN Y eco_flag_n_$column
}

# ============================================================================
# Interrupt
# ============================================================================

# Bits 14 to 11 are masked by the uncorrected mask bits 7 to 4. The
# interrupt register's input inverter now takes
#   !irq_next = old & (reset_n_low | no new flag under its mask)
set irq_inverter _33974_
set mask_n [lmap bit {4 5 6 7} { format "u_lane_errors.mask\[%d\]\$_SDFF_PP0_/QN" $bit }]
set flag_n {eco_flag_n_0 eco_flag_n_1 eco_flag_n_2 eco_flag_n_3}
eco_gate eco_irq_quiet_low OA22x2_ASAP7_75t_R -near $irq_inverter \
    A1 [lindex $flag_n 0] A2 [lindex $mask_n 0] B1 [lindex $flag_n 1] B2 [lindex $mask_n 1] Y eco_irq_none_low
eco_gate eco_irq_quiet_high OA22x2_ASAP7_75t_R -near $irq_inverter \
    A1 [lindex $flag_n 2] A2 [lindex $mask_n 2] B1 [lindex $flag_n 3] B2 [lindex $mask_n 3] Y eco_irq_none_high
eco_gate eco_irq_hold AO21x1_ASAP7_75t_R -near $irq_inverter \
    A1 eco_irq_none_low A2 eco_irq_none_high B $reset_n Y eco_irq_stays_low
eco_gate eco_irq_merge AND2x2_ASAP7_75t_R -near $irq_inverter \
    A eco_irq_stays_low B $irq_inverter/A Y eco_irq_low
eco_connect $irq_inverter A eco_irq_low

# ============================================================================
# Read-back through the ring node
# ============================================================================

# ring_out_data[11+c] takes the flag when a read hits ERR_FLAGS; the OR
# stands at the register, since the read mux is the ring node's late path.
eco_gate eco_read_select NAND2x1_ASAP7_75t_R A $read_hit B $flags_hit Y eco_read_flags_n
for {set column 0} {$column < 4} {incr column} {
    set ring_data "u_ring_node.ring_out_data\[[expr {11 + $column}]\]\$_DFF_P_"
    eco_gate eco_read_flag_$column NOR2x1_ASAP7_75t_R -near $ring_data \
        A eco_read_flags_n B [lindex $flag_n $column] Y eco_read_value_$column
    eco_gate eco_read_merge_$column OR2x2_ASAP7_75t_R -near $ring_data \
        A $ring_data/D B eco_read_value_$column Y eco_read_d_$column
    eco_connect $ring_data D eco_read_d_$column

    # A ring read counts from the ring input's fixed budget through the
    # address decode and the read mux, so the merge gate's stage leaves
    # this path short at the faster grade. Its R cells take the L flavour.
    eco_fast_path "u_ring_node.ring_out_data\\\[[expr {11 + $column}]\\\]\$_DFF_P_/D"
}
