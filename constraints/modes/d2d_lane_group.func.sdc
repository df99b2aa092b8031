# ----------------------------------------------------------------------------
# d2d_lane_group.func.sdc : lane-group partition, functional mode
# ----------------------------------------------------------------------------

# One source for both speed grades. The grade's entry file sets the core
# period in ps and reads this one; the period, and the crossing and reset
# bounds of one period, are all that differ between grades.
if {![info exists core_period]} {
    error "d2d_lane_group.func.sdc: no core_period; read the speed grade's entry file"
}

# ============================================================================
# Clocks
# ============================================================================

# The PHY receive clock is mesochronous to the core clock, with a phase that
# drifts, so the two are separate clocks and every crossing is bounded below.
create_clock -name core_clk   -period $core_period [get_ports core_clk]
create_clock -name phy_rx_clk -period $core_period [get_ports phy_rx_clk]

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

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The tile and PHY pins of the partition are the extender's ports, wired
# through one port buffer and the north channel (tile) or straight down to
# the south edge (PHY). Each budget is the extender's plus that stretch,
# which is a BUFx2-class buffer at SS (40 ps) and the wire:
#
#   interface          extender   buffer + wire   partition
#   tile_tx, tile_rx   425 ps     40 + 10 ps      475 ps
#   phy_tx             330 ps     40 +  5 ps      375 ps
#   phy_rx (pin)       330 ps     data - clock    340 ps
#
# The PHY receive data and its clock pass alike buffers on the way down, so
# only their mismatch under 5% derates (4 ps) and the wire (6 ps) are added.
# Top control and ring pins face the extender's relay stages or the next
# partition, 10 to 20 um away. An input keeps 563 ps inside for the ring
# node's decode, an output 343 ps for its flop and buffer, and the two add
# up to 37 ps under the period, which the wire and the skew between
# partitions take. Scan ports take 40% as in shift, so that the scan_in to
# scan_out feedthrough before stitching fits the period.
# Minimum delays stay at the extender's 0 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set tile_inputs  [get_ports {tile_tx_data[*] tile_tx_valid[*]}]
set tile_outputs [get_ports {tile_rx_data[*] tile_rx_valid[*]}]
set_input_delay  {*}$core_outside -max 475 $tile_inputs
set_input_delay  {*}$core_outside -min 0   $tile_inputs
set_output_delay {*}$core_outside -max 475 $tile_outputs
set_output_delay {*}$core_outside -min 0   $tile_outputs

set_output_delay {*}$core_outside -max 375 [get_ports {phy_tx_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {phy_tx_data[*]}]

# source-synchronous, counted from the clock at its pin
set_input_delay -clock phy_rx_clk -max 340 [get_ports {phy_rx_data[*]}]
set_input_delay -clock phy_rx_clk -min 0   [get_ports {phy_rx_data[*]}]

set control_inputs  [get_ports -filter "direction == input"  {core_rst_n sched_* lock_* ring_in_*}]
set control_outputs [get_ports -filter "direction == output" {lock_* err_* ring_out_*}]
set_input_delay  {*}$core_outside -max 380 $control_inputs
set_input_delay  {*}$core_outside -min 0   $control_inputs
set_output_delay {*}$core_outside -max 600 $control_outputs
set_output_delay {*}$core_outside -min 0   $control_outputs

# scan ports, quiet in this mode; chains 2 and 3 run on the receive clock
set rx_outside [at_mean_arrival phy_rx_clk]
set_input_delay  {*}$core_outside -max 377 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core_outside -max 377 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_outside -min 0   [get_ports {scan_out[0] scan_out[1]}]
set_input_delay  {*}$rx_outside   -max 377 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay  {*}$rx_outside   -min 0   [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$rx_outside   -max 377 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$rx_outside   -min 0   [get_ports {scan_out[2] scan_out[3]}]

# ============================================================================
# Exceptions
# ============================================================================

# Core to receive and back: the enable and settings synchronizers and the
# Gray-coded write timestamp. Each bit is bounded to one period without clock
# latency, so the Gray code stays one bit apart, and hold has no meaning
# between the drifting phases.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks phy_rx_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks phy_rx_clk]
set_false_path -hold -from [get_clocks phy_rx_clk] -to [get_clocks core_clk]

# The PHY receive reset is asynchronous from outside and only reaches the
# reset synchronizer, whose release is bounded to one period and has no
# hold relation.
set_input_delay -clock phy_rx_clk 0 [get_ports phy_rx_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports phy_rx_rst_n]
set_false_path -hold -from [get_ports phy_rx_rst_n]

# ============================================================================
# Design rules
# ============================================================================

set_max_transition 250 [current_design]
set_max_fanout     24  [current_design]
