# ----------------------------------------------------------------------------
# setup.tcl : floorplan settings that break the partition targets
# ----------------------------------------------------------------------------

source flow/d2d_lane_group/setup.tcl

# routing up to M7, a fuller start and a chain across both clocks
set routing_layers     M1-M7
set signal_layers      M2-M7
set core_utilization   0.70
set scan_chains {
    0 core_clk
    1 phy_rx_clk
    2 phy_rx_clk
    3 phy_rx_clk
}
