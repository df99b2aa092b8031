# ----------------------------------------------------------------------------
# setup.tcl : lane-group partition layout settings
# ----------------------------------------------------------------------------

set design         d2d_lane_group
set build_dir      $env(FLOW_BUILD)/$design
set netlist        $build_dir/synth.v
set sdc_func       constraints/d2d_lane_group.func.sdc

# ============================================================================
# Floorplan
# ============================================================================

# width over height, and cells with macros over the core at the start
set core_aspect        1.2
set core_utilization   0.50
set core_margin        1.08

# The core keeps the size at which the first netlist filled it to 50%, since
# the strip and the top's floorplan are built around this outline. A netlist
# that fills it outside 45 to 55% stops the floorplan.
set core_size          {102.816 84.240}
set core_fill_range    {0.45 0.55}

# three register files across the east half, pin edge (west) in R0
set sram_cell          fakeregfile_64x64
set sram_orientation   R0
set sram_channel       8.0
set sram_lift          0.05
set sram_halo          0.54
set sram_keepout       1.5

# ============================================================================
# Pins
# ============================================================================

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# interface, edge and the share of that edge (from, to) that it takes
set pin_sides {
    tile_tx  top     0.0 0.5  {tile_tx_data[*] tile_tx_valid[*]}
    tile_rx  top     0.5 1.0  {tile_rx_data[*] tile_rx_valid[*]}
    control  top     0.0 1.0  {sched_* lock_* err_* core_clk core_rst_n scan_en scan_in[*] scan_out[*]}
    phy_tx   bottom  0.0 0.5  {phy_tx_data[*]}
    phy_rx   bottom  0.5 1.0  {phy_rx_data[*] phy_rx_clk phy_rx_rst_n}
    ring_in  left    0.0 1.0  {ring_in_*}
    ring_out right   0.0 1.0  {ring_out_*}
}

# ============================================================================
# Layers and grid
# ============================================================================

set routing_layers     M1-M6
set signal_layers      M2-M6
set clock_layers       M4-M6
set supply_pin_layer   M6

set strap_m5_width     0.12
set strap_m5_pitch     5.4
set strap_m6_width     0.288
set strap_m6_pitch     5.4
set sram_strap_pitch   2.7

set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# ============================================================================
# Scan
# ============================================================================

# chain number and the clock port whose domain it carries
set scan_chains {
    0 core_clk
    1 core_clk
    2 phy_rx_clk
    3 phy_rx_clk
}
set scan_cell_prefix   SDFH
set scan_cell_vt       R

# ============================================================================
# Clock trees and repair
# ============================================================================

set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set clock_max_skew     30
# loads on a tree net before a register file's clock buffer joins it,
# one under the SDC's fanout limit of 24
set clock_leaf_fanout  23
set sram_clock_buffer  BUFx4_ASAP7_75t_R
set hold_margin        15
set routed_hold_margin 8

# ============================================================================
# Routing
# ============================================================================

# capacity held back on each signal layer, and the band around each
# register file in which global route must stay under 100% demand
set route_adjustment   0.25
set sram_band          8.0

# Each threshold flavour has its own implant in the rows, so fillers
# come in all three.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ============================================================================
# Placement
# ============================================================================

set place_density      0.60

# ECO room on the read path, north of the register files
set spare_density      55
# The kit has no two-input mux, so AO22 with an inverter stands in.
set spare_gates {
    NAND2x1_ASAP7_75t_R  10
    NOR2x1_ASAP7_75t_R   10
    INVx1_ASAP7_75t_R    10
    XOR2x1_ASAP7_75t_R    8
    AO22x1_ASAP7_75t_R    8
    AO21x1_ASAP7_75t_R    6
    OA22x2_ASAP7_75t_R    6
    OA21x2_ASAP7_75t_R    6
}
set spare_flop         SDFHx1_ASAP7_75t_R
set spare_flop_count   6
set spare_flop_clock   core_clk
