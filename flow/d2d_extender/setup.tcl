# ----------------------------------------------------------------------------
# setup.tcl : extender top layout settings
# ----------------------------------------------------------------------------

set design         d2d_extender
set build_dir      $env(FLOW_BUILD)/$design
set netlist        $build_dir/synth.v
set sdc_func       constraints/d2d_extender.func.sdc

# ============================================================================
# Floorplan
# ============================================================================

# partitions, placed once each along the south edge in R0
set partition_cell     d2d_lane_group
set partition_lef      $env(FLOW_BUILD)/d2d_lane_group/d2d_lane_group.lef
set partition_channel  8.64
set partition_halo     1.08

# width over height of the strip, the channel north of the partitions and
# the core margin
set strip_aspect       10.0
set north_channel      17.28
set core_margin        1.08

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# per lane group g: interface, edge and the share of partition g's width
set group_pin_sides {
    tile_tx  top     0.0 0.5  {tile_tx_data_G[*] tile_tx_valid_G[*]}
    tile_rx  top     0.5 1.0  {tile_rx_data_G[*] tile_rx_valid_G[*]}
    phy_tx   bottom  0.0 0.5  {phy_tx_data_G[*]}
    phy_rx   bottom  0.5 1.0  {phy_rx_data_G[*] phy_rx_clk_G phy_rx_rst_n_G}
}

# the extender's own interfaces, at the west end
set west_pin_sides {
    spine    left    {spine_sync spine_timebase[*] spine_irq}
    control  left    {core_clk core_rst_n scan_en scan_in[*] scan_out[*]}
    config   top     {tile_cfg_in_data[*] tile_cfg_in_valid tile_cfg_out_data[*] tile_cfg_out_valid}
}

# ============================================================================
# Layers, grid and taps
# ============================================================================

set routing_layers     M1-M7
set signal_layers      M2-M7
set clock_layers       M4-M7
set supply_pin_layer   M7

set strap_m5_width     0.12
set strap_m5_pitch     5.4
set strap_m6_width     0.288
set strap_m6_pitch     5.4
set strap_m7_width     0.544
set strap_m7_pitch     10.8
set m6_m7_cut_pitch    {0.34 0.08}

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ============================================================================
# Scan
# ============================================================================

set scan_cell_prefix   SDFH
set scan_cell_vt       R
