# ----------------------------------------------------------------------------
# d2d_extender.shift.sdc : extender top, scan shift mode
# ----------------------------------------------------------------------------

# One source for both speed grades. The grade's entry file sets the core
# period in ps and reads this one; the period, and the crossing and reset
# bounds of one period, are all that differ between grades.
if {![info exists core_period]} {
    error "d2d_extender.shift.sdc: no core_period; read the speed grade's entry file"
}

set groups {0 1 2 3 4 5 6 7}

# ============================================================================
# Clocks
# ============================================================================

# The tester's 100 MHz clock reaches every clock port.
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach group $groups {
    create_clock -name phy_rx_clk_$group -period 10000 [get_ports phy_rx_clk_$group]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Shift: every scan flop takes SI, clock gates are open and the reset
# synchronizers' outputs are held released.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports take 40% of the shift period, and the other ports, which hold
# still while shifting, take the same share. Bits 4g to 4g+3 are partition
# g's chains, of which the upper two shift on its receive clock; bits 32
# and 33 are the extender's own core chains.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

proc scan_ports {name bits} { get_ports [lmap bit $bits { format "%s\[%d\]" $name $bit }] }
set core_bits {32 33}
foreach group $groups {
    lappend core_bits [expr {4 * $group}] [expr {4 * $group + 1}]
    set rx_bits    [list [expr {4 * $group + 2}] [expr {4 * $group + 3}]]
    set rx_outside [at_mean_arrival phy_rx_clk_$group]
    set_input_delay  {*}$rx_outside -max 4000 [scan_ports scan_in  $rx_bits]
    set_input_delay  {*}$rx_outside -min 0    [scan_ports scan_in  $rx_bits]
    set_output_delay {*}$rx_outside -max 4000 [scan_ports scan_out $rx_bits]
    set_output_delay {*}$rx_outside -min 0    [scan_ports scan_out $rx_bits]
    set_input_delay -clock phy_rx_clk_$group -max 4000 [get_ports "phy_rx_data_${group}[*]"]
    set_input_delay -clock phy_rx_clk_$group -min 0    [get_ports "phy_rx_data_${group}[*]"]
}
set_input_delay  {*}$core_outside -max 4000 [scan_ports scan_in  $core_bits]
set_input_delay  {*}$core_outside -min 0    [scan_ports scan_in  $core_bits]
set_output_delay {*}$core_outside -max 4000 [scan_ports scan_out $core_bits]
set_output_delay {*}$core_outside -min 0    [scan_ports scan_out $core_bits]

set core_inputs  [get_ports {tile_tx_data_* tile_tx_valid_* tile_cfg_in_* spine_sync spine_timebase[*]}]
set core_outputs [get_ports {tile_rx_data_* tile_rx_valid_* tile_cfg_out_* phy_tx_data_* spine_irq}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ============================================================================
# Exceptions
# ============================================================================

# core_rst_n and each phy_rx_rst_n_g are asynchronous from outside and
# reach only reset synchronizers, whose release is bounded to one core
# period and has no hold relation.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
foreach group $groups {
    set_input_delay -clock phy_rx_clk_$group 0 [get_ports phy_rx_rst_n_$group]
}
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n phy_rx_rst_n_*}]
set_false_path -hold -from [get_ports {core_rst_n phy_rx_rst_n_*}]

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 250 [current_design]
set_max_fanout     24  [current_design]
