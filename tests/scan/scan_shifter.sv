// ----------------------------------------------------------------------------
// scan_shifter.sv : shifts patterns through scan chains and checks them
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shifter #(
  parameter int    CHAINS = 4,
  parameter string NAME   = "scan_shift_tb"
) (
  output logic              tester_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PERIOD      = 10;
  localparam int WALK_INDEX  = 16;
  localparam int PATTERN_LEN = WALK_INDEX + 2 * CHAINS;

  // 0011 0101 and its complement, then a walking one in zeros, two bits
  // later on each chain so that chains crossed over are caught as well
  localparam logic [15:0] HEADER = 16'b0011_0101_1100_1010;

  int                length [CHAINS];
  int                last_one [CHAINS];
  logic              invert [CHAINS];
  int                longest;
  int                shifted;
  int                errors;
  logic              unset;
  bit                four_state;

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
        $fatal(1, "%s: no length for chain %0d", NAME, chain);
      name = $sformatf("chain_invert_%0d=%%d", chain);
      if (!$value$plusargs(name, value))
        $fatal(1, "%s: no polarity for chain %0d", NAME, chain);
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
      $fatal(1, "%s: %0d mismatches", NAME, errors);
    $display("PASS %s: %0d chains shifted (%s)", NAME, CHAINS, four_state ? "four-state" : "two-state");
    $finish;
  end

endmodule
