// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of the partition scan chains
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS      = 4;
  localparam int PERIOD      = 10;
  localparam int PATTERN_LEN = 32;
  localparam int WALK_INDEX  = 16;

  // 0011 0101 and its complement, then a walking one in zeros, two bits
  // later on each chain so that chains crossed over are caught as well
  localparam logic [15:0] HEADER = 16'b0011_0101_1100_1010;

  logic              tester_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                last_one [CHAINS];
  logic              invert [CHAINS];
  int                longest;
  int                shifted;
  int                errors;
  logic              unset;
  bit                four_state;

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

  // ==========================================================================
  // Stimulus and expected output
  // ==========================================================================

  function automatic logic stream_bit(int chain, int index);
    if (index >= 0 && index < 16)
      return HEADER[15-index];
    return index == WALK_INDEX + 2 * chain;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    tester_clk = 1'b0;
    scan_in    = '0;
    errors     = 0;
    longest    = 0;

    // A variable never written reads X only in a four-state simulator, and
    // only there can the unfilled part of a chain be seen.
    four_state = $isunknown(unset);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0)
        $fatal(1, "scan_shift_tb: no length for chain %0d", chain);
      name = $sformatf("chain_invert_%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        $fatal(1, "scan_shift_tb: no polarity for chain %0d", chain);
      invert[chain] = value[0];
      last_one[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Bit k of the stream enters on rising edge k + 1 and leaves a chain of
    // n flops after edge k + n, sampled in the low phase that follows.
    for (int edge_count = 1; edge_count <= longest + PATTERN_LEN + 8; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, edge_count - 1);
      #(PERIOD / 2) tester_clk = 1'b1;
      #(PERIOD / 2) tester_clk = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if ((scan_out[chain] ^ invert[chain]) === 1'b1)
          last_one[chain] = edge_count;
        if (edge_count < length[chain]) begin
          if (four_state && !$isunknown(scan_out[chain])) begin
            if (errors < 10)
              $display("FAIL chain %0d: known output %b after %0d edges, before the chain is full",
                       chain, scan_out[chain], edge_count);
            errors++;
          end
        end else begin
          expected = stream_bit(chain, edge_count - length[chain]) ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 10)
              $display("FAIL chain %0d: output %b after %0d edges, expected %b (bit %0d of the stream)",
                       chain, scan_out[chain], edge_count, expected, edge_count - length[chain]);
            errors++;
          end
        end
      end
    end

    // the last one out is the walking one
    shifted = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int stages;
      stages = last_one[chain] - WALK_INDEX - 2 * chain;
      if (last_one[chain] < 0)
        $display("chain %0d: %0d flops counted, walking one never out", chain, length[chain]);
      else
        $display("chain %0d: %0d flops counted, walking one out after %0d edges, so %0d stages shifted",
                 chain, length[chain], last_one[chain], stages);
      if (last_one[chain] >= 0 && stages == length[chain])
        shifted += stages;
      else
        errors++;
    end
    $display("FIGURE scan_flops_shifted %0d", shifted);
    if (errors != 0)
      $fatal(1, "scan_shift_tb: %0d mismatches", errors);
    $display("PASS scan_shift_tb: %0d chains shifted (%s)", CHAINS, four_state ? "four-state" : "two-state");
    $finish;
  end

endmodule
