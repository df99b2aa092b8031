// ----------------------------------------------------------------------------
// scan_shift_top_tb.sv : shift test of the extender scan chains
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 34;

  logic              tester_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shifter #(
    .CHAINS (CHAINS),
    .NAME   ("scan_shift_top_tb")
  ) shifter (
    .tester_clk (tester_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Every clock carries the tester clock, and the resets stay released.
  d2d_extender dut (
    .core_clk             (tester_clk),
    .core_rst_n           (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .phy_rx_clk_0       (tester_clk),
    .phy_rx_rst_n_0     (1'b1),
    .tile_tx_data_0     ('0),
    .tile_tx_valid_0    ('0),
    .tile_rx_data_0     (),
    .tile_rx_valid_0    (),
    .phy_tx_data_0      (),
    .phy_rx_data_0      ('0),
    .phy_rx_clk_1       (tester_clk),
    .phy_rx_rst_n_1     (1'b1),
    .tile_tx_data_1     ('0),
    .tile_tx_valid_1    ('0),
    .tile_rx_data_1     (),
    .tile_rx_valid_1    (),
    .phy_tx_data_1      (),
    .phy_rx_data_1      ('0),
    .phy_rx_clk_2       (tester_clk),
    .phy_rx_rst_n_2     (1'b1),
    .tile_tx_data_2     ('0),
    .tile_tx_valid_2    ('0),
    .tile_rx_data_2     (),
    .tile_rx_valid_2    (),
    .phy_tx_data_2      (),
    .phy_rx_data_2      ('0),
    .phy_rx_clk_3       (tester_clk),
    .phy_rx_rst_n_3     (1'b1),
    .tile_tx_data_3     ('0),
    .tile_tx_valid_3    ('0),
    .tile_rx_data_3     (),
    .tile_rx_valid_3    (),
    .phy_tx_data_3      (),
    .phy_rx_data_3      ('0),
    .phy_rx_clk_4       (tester_clk),
    .phy_rx_rst_n_4     (1'b1),
    .tile_tx_data_4     ('0),
    .tile_tx_valid_4    ('0),
    .tile_rx_data_4     (),
    .tile_rx_valid_4    (),
    .phy_tx_data_4      (),
    .phy_rx_data_4      ('0),
    .phy_rx_clk_5       (tester_clk),
    .phy_rx_rst_n_5     (1'b1),
    .tile_tx_data_5     ('0),
    .tile_tx_valid_5    ('0),
    .tile_rx_data_5     (),
    .tile_rx_valid_5    (),
    .phy_tx_data_5      (),
    .phy_rx_data_5      ('0),
    .phy_rx_clk_6       (tester_clk),
    .phy_rx_rst_n_6     (1'b1),
    .tile_tx_data_6     ('0),
    .tile_tx_valid_6    ('0),
    .tile_rx_data_6     (),
    .tile_rx_valid_6    (),
    .phy_tx_data_6      (),
    .phy_rx_data_6      ('0),
    .phy_rx_clk_7       (tester_clk),
    .phy_rx_rst_n_7     (1'b1),
    .tile_tx_data_7     ('0),
    .tile_tx_valid_7    ('0),
    .tile_rx_data_7     (),
    .tile_rx_valid_7    (),
    .phy_tx_data_7      (),
    .phy_rx_data_7      ('0),
    .spine_sync           (1'b0),
    .spine_timebase       ('0),
    .spine_irq            (),
    .tile_cfg_in_valid    (1'b0),
    .tile_cfg_in_data     ('0),
    .tile_cfg_out_valid   (),
    .tile_cfg_out_data    ()
  );

endmodule
