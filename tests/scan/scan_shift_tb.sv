// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of the partition scan chains
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;

  logic              tester_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shifter #(
    .CHAINS (CHAINS),
    .NAME   ("scan_shift_tb")
  ) shifter (
    .tester_clk (tester_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks carry the tester clock. The reset ports stay released, and
  // scan_en = 1 forces the reset synchronizer outputs released as well.
  d2d_lane_group dut (
    .core_clk           (tester_clk),
    .core_rst_n         (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .phy_rx_clk         (tester_clk),
    .phy_rx_rst_n       (1'b1),
    .tile_tx_data       ('0),
    .tile_tx_valid      ('0),
    .tile_rx_data       (),
    .tile_rx_valid      (),
    .phy_tx_data        (),
    .phy_rx_data        ('0),
    .sched_sync         (1'b0),
    .sched_time         ('0),
    .lock_train         (1'b0),
    .lock_marker        (1'b0),
    .lock_state         (1'b0),
    .lock_request       (1'b0),
    .lock_tx_open       (1'b0),
    .lock_rx_open       (1'b0),
    .lock_retrain       (1'b0),
    .lock_offset_load   (1'b0),
    .lock_offset        ('0),
    .lock_rx_trained    (),
    .lock_peer_trained  (),
    .lock_peer_training (),
    .lock_peer_locked   (),
    .lock_peer_request  (),
    .lock_marker_pair   (),
    .lock_marker_seen   (),
    .lock_latency       (),
    .lock_echo_seen     (),
    .lock_loss          (),
    .err_corrected      (),
    .err_uncorrected    (),
    .err_slip           (),
    .err_framing        (),
    .err_dropped        (),
    .err_irq            (),
    .ring_in_valid      (1'b0),
    .ring_in_write      (1'b0),
    .ring_in_done       (1'b0),
    .ring_in_hop        ('0),
    .ring_in_addr       ('0),
    .ring_in_data       ('0),
    .ring_out_valid     (),
    .ring_out_write     (),
    .ring_out_done      (),
    .ring_out_hop       (),
    .ring_out_addr      (),
    .ring_out_data      ()
  );

endmodule
