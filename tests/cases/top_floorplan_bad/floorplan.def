# ----------------------------------------------------------------------------
# floorplan.def : extender strip that breaks the floorplan targets
# ----------------------------------------------------------------------------
# The strip is 4 to 1, one channel is 20 um wide, partition 5 is mirrored
# and raised off the row, the spine sync pin sits on the north edge, a PHY
# pin on the north edge and a tile pin on M8.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_extender ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1188000 297000 ) ;
COMPONENTS 8 ;
    - u_lane_group_0 d2d_lane_group + FIXED ( 277776 4320 ) N ;
    - u_lane_group_1 d2d_lane_group + FIXED ( 391392 4320 ) N ;
    - u_lane_group_2 d2d_lane_group + FIXED ( 505008 4320 ) N ;
    - u_lane_group_3 d2d_lane_group + FIXED ( 630000 4320 ) N ;
    - u_lane_group_4 d2d_lane_group + FIXED ( 743616 4320 ) N ;
    - u_lane_group_5 d2d_lane_group + FIXED ( 857232 30240 ) FN ;
    - u_lane_group_6 d2d_lane_group + FIXED ( 970848 4320 ) N ;
    - u_lane_group_7 d2d_lane_group + FIXED ( 1084464 4320 ) N ;
END COMPONENTS
PINS 5 ;
    - spine_sync + NET spine_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 296958 ) N ;
    - phy_tx_data_0[0] + NET phy_tx_data_0[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 300000 296958 ) N ;
    - tile_tx_data_0[0] + NET tile_tx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 290000 296958 ) N ;
    - phy_rx_clk_0 + NET phy_rx_clk_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 330000 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 94284 ) N ;
END PINS
NETS 5 ;
    - spine_sync ( PIN spine_sync ) + USE SIGNAL ;
    - phy_tx_data_0[0] ( PIN phy_tx_data_0[0] ) + USE SIGNAL ;
    - tile_tx_data_0[0] ( PIN tile_tx_data_0[0] ) + USE SIGNAL ;
    - phy_rx_clk_0 ( PIN phy_rx_clk_0 ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
END NETS
END DESIGN
