# ----------------------------------------------------------------------------
# placed.def : partition layout that breaks the floorplan targets
# ----------------------------------------------------------------------------
# The register file faces east from the west half with no keep-out, a tile
# pin sits on the south edge, a ring pin and the supply pin are on M7, one
# flop is left plain and the chain crosses into the receive clock.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_lane_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 30240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1080 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 28620 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 28890 FS DO 1080 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_sram fakeregfile_64x64 + FIXED ( 10800 1080 ) FN ;
    - scan_a SDFHx1_ASAP7_75t_R + PLACED ( 30240 1080 ) N ;
    - scan_b SDFHx1_ASAP7_75t_R + PLACED ( 32400 1080 ) N ;
    - scan_c SDFHx1_ASAP7_75t_R + PLACED ( 34560 1080 ) N ;
    - plain_d DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 30228 ) N ;
    - phy_rx_clk + NET phy_rx_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 30228 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 30228 ) N ;
    - tile_tx_data[0] + NET tile_tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 12 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 60468 15000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M7 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 30228 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER ;
END SPECIALNETS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( scan_a CLK ) ( scan_b CLK ) ( plain_d CLK ) ( u_sram rclk ) ;
    - phy_rx_clk ( PIN phy_rx_clk ) ( scan_c CLK ) ( u_sram wclk ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_a SI ) ;
    - chain_ab ( scan_a QN ) ( scan_b SI ) ;
    - chain_bc ( scan_b QN ) ( scan_c SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_c QN ) ;
    - tile_tx_data[0] ( PIN tile_tx_data[0] ) ( scan_a D ) ;
    - ring_in_valid ( PIN ring_in_valid ) ( plain_d D ) ;
END NETS
END DESIGN
