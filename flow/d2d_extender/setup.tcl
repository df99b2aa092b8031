# ----------------------------------------------------------------------------
# setup.tcl : extender top layout settings
# ----------------------------------------------------------------------------

set design         d2d_extender
set build_dir      $env(FLOW_BUILD)/$design
set netlist        $build_dir/synth.v
set sdc_func       constraints/d2d_extender_1150.func.sdc

# partition views: the routed abstract and its Liberty once they exist
set partition_lef      $env(PARTITION_LEF)
set partition_libs     [dict create slow $env(PARTITION_LIB_SLOW) fast $env(PARTITION_LIB_FAST)]

# ============================================================================
# Floorplan
# ============================================================================

# partitions, placed once each along the south edge in R0
set partition_cell     d2d_lane_group
set partition_channel  8.64
set partition_halo     1.08

# width over height of the strip, the channels north and east of the
# partitions, the band of PHY port buffers south of them and the core margin
set strip_aspect       10.0
set north_channel      25.92
set east_channel       8.64
set south_band         3.24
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

# Partition g's scan pairs (bits 4g to 4g+3) stand on the north edge over
# the channel east of it, so that their paths stay short in func.
set group_scan_bits    4

# the extender's own interfaces, at the west end
set west_pin_sides {
    spine    left    {spine_sync spine_timebase[*] spine_irq}
    control  left    {core_rst_n scan_en scan_in[32] scan_in[33] scan_out[32] scan_out[33]}
    config   top     {tile_cfg_in_data[*] tile_cfg_in_valid tile_cfg_out_data[*] tile_cfg_out_valid}
}

# The core clock enters on the north edge over the channel at the middle of
# the partition row, east of partition 3, so that the trunk starts where
# its tree branches.
set clock_pin_group    3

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
# M7 straps over the partition row, sized in the specification (Power)
set strap_m7_width     0.544
set strap_m7_pitch     5.4
set m6_m7_cut_pitch    {0.34 0.08}

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ============================================================================
# Scan
# ============================================================================

# the extender's own chains, both on the core clock
set scan_chains {
    32 core_clk
    33 core_clk
}
set scan_cell_prefix   SDFH
set scan_cell_vt       R

# ============================================================================
# Placement
# ============================================================================

set place_density      0.55

# Instances by name: the west-end units, one relay stage per partition in
# the north channel over it, and the ring return stages along the channel,
# stage 0 nearest partition 7. The database escapes brackets in names.
set west_pattern       {^(u_err_counters|u_lock_ctrl|u_cfg_decoder|u_top_regs|u_timebase|u_core_reset)\.}
set relay_pattern      {^u_relay_(\d+)\.}
set return_pattern     {^gen_return\\?\[(\d+)\\?\]\.}
set return_stages      3
set return_width       21.6

# nets with more pins (clock, scan enable, resets) say nothing of a gate's
# place
set region_net_pins    16

# nets whose pins span more than this go on the upper layers
set long_wire          100.0
set long_wire_layers   M4-M7

# ============================================================================
# Clock tree and repair
# ============================================================================

set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_max_skew     30

# the hand-laid trunk: its cell, the longest run between two of them and
# its layers
set trunk_buffer       BUFx12f_ASAP7_75t_L
set trunk_spacing      120.0
set trunk_layers       M6-M7

# clock nets shorter than this route on the signal layers
set short_clock_wire   20.0
set hold_margin        15
set hold_cells         HB*_ASAP7_75t_*

# Partition clock pins after global route: the total insertion aimed at
# after the registers' mean arrival (fast corner), the buffer, rounds and
# the spread left. An aim of 0 left 5,330 hold cells and one of 22 ps left
# 3,873; 15 and 30 ps did as well but went over by one or two tracks after
# repair.
set clock_pin_delay    22.0
set clock_pin_buffer   BUFx4_ASAP7_75t_R
set clock_pin_rounds   8
set clock_pin_reach    10.0
set port_buffer        BUFx2_ASAP7_75t_R

# Clock trim after detailed routing: skew and spread aimed at, below the
# specification's 47.1 ps to leave room for sign-off's own extraction, the
# most rounds and the most cells taken to the SL flavour.
set clock_trim_limit   36.0
set clock_trim_rounds  300
set clock_trim_slvt    80

# ============================================================================
# Routing
# ============================================================================

# Capacity held back on the pin-crowded lower layers and on the layers of
# the long straight wires in the north channel. At 10% on M4 to M7, the
# first rows over partitions 0 to 2 went over by one M4 track in about ten
# gcells, or not, as small changes to the tree moved the repair buffers.
# With the clock entering at the row's middle, 5% on M4 left one track
# over in the halo gcell at partition 0's north-east corner, and 3% rounds
# to the same track, so M4 keeps its full capacity.
set route_adjustment   {M2-M3 0.25 M4 0.0 M5-M7 0.05}

set routed_setup_margin 20
set routed_hold_margin  12

# Fill goes in after routing, so filler cells alone, in each threshold
# flavour for its implant.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ============================================================================
# Supply feed points
# ============================================================================

# rows of the die's grid that cross every M7 strap
set die_grid_pitch     50.0
