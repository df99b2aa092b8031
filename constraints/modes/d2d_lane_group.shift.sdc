# ----------------------------------------------------------------------------
# d2d_lane_group.shift.sdc : lane-group partition, scan shift mode
# ----------------------------------------------------------------------------

# One source for both speed grades. The grade's entry file sets the core
# period in ps and reads this one; the period, and the crossing and reset
# bounds of one period, are all that differ between grades.
if {![info exists core_period]} {
    error "d2d_lane_group.shift.sdc: no core_period; read the speed grade's entry file"
}

# ============================================================================
# Clocks
# ============================================================================

# The tester's 100 MHz clock reaches both clock ports.
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name phy_rx_clk -period 10000 [get_ports phy_rx_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has only a typical view, so its delays take 10% either
# way and its setup and hold times grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Mode
# ============================================================================

# Shift: every scan flop takes SI, clock gates are open and the reset
# synchronizer's output is held released.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Scan ports take 40% of the shift period. Chains 0 and 1 shift on the
# core clock, chains 2 and 3 on the receive clock. The other ports hold
# still while shifting and take the same share.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside   [at_mean_arrival phy_rx_clk]

set_input_delay  {*}$core_outside -max 4000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$core_outside -min 0    [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0    [get_ports {scan_out[0] scan_out[1]}]
set_input_delay  {*}$rx_outside   -max 4000 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay  {*}$rx_outside   -min 0    [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$rx_outside   -max 4000 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$rx_outside   -min 0    [get_ports {scan_out[2] scan_out[3]}]

set core_inputs  [get_ports -filter "direction == input"  {core_rst_n tile_tx_* sched_* lock_* ring_in_*}]
set core_outputs [get_ports -filter "direction == output" {tile_rx_* phy_tx_data[*] lock_* err_* ring_out_*}]
set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

set_input_delay  {*}$rx_outside   -max 4000 [get_ports {phy_rx_data[*]}]
set_input_delay  {*}$rx_outside   -min 0    [get_ports {phy_rx_data[*]}]

# ============================================================================
# Exceptions
# ============================================================================

# Core to receive and back: functional crossings, which keep their bound of
# one core period without clock latency while the chains shift, and have no
# hold relation between the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks phy_rx_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]

# The PHY receive reset is asynchronous from outside and only reaches the
# reset synchronizer; its release is bounded to one core period with no
# hold relation.
set_input_delay -clock phy_rx_clk 0 [get_ports phy_rx_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports phy_rx_rst_n]
set_false_path -hold -from [get_ports phy_rx_rst_n]

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 250 [current_design]
set_max_fanout     24  [current_design]
