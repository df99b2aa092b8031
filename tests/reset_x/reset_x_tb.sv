// ----------------------------------------------------------------------------
// reset_x_tb.sv : unknown control outputs after each reset
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module reset_x_tb;

  localparam int GROUPS       = 8;
  localparam int CORE_LOW     = 471;
  localparam int CORE_HIGH    = 472;
  localparam int RESET_CYCLES = 20;
  localparam int WATCH_CYCLES = 400;
  localparam int RX_GROUP     = 5;

  // Outputs may be unknown for at most this many core cycles after a reset
  // is released at its port. The longest path from a release to a core
  // output is the receive reset: four receive flops, a two-flop
  // synchronizer into the core and the output register, rounded up.
  localparam int SETTLE_CYCLES = 8;

  logic                core_clk;
  logic                core_rst_n;
  logic [33:0]         scan_in;
  logic [33:0]         scan_out;
  logic [GROUPS-1:0]   phy_rx_clk;
  logic [GROUPS-1:0]   phy_rx_rst_n;
  logic [127:0]        tile_tx_data [GROUPS];
  logic [3:0]          tile_tx_valid [GROUPS];
  logic [127:0]        tile_rx_data [GROUPS];
  logic [3:0]          tile_rx_valid [GROUPS];
  logic [159:0]        phy_tx_data [GROUPS];
  logic [159:0]        phy_rx_data [GROUPS];
  logic [31:0]         tile_cfg_in_data;
  logic                tile_cfg_in_valid;
  logic [31:0]         tile_cfg_out_data;
  logic                tile_cfg_out_valid;
  logic                spine_sync;
  logic [7:0]          spine_timebase;
  logic                spine_irq;

  int                  cycle;
  int                  errors;
  int                  worst_settle;

`define LANE_GROUP_PORTS(g) \
    .phy_rx_clk_``g      (phy_rx_clk[g]), \
    .phy_rx_rst_n_``g    (phy_rx_rst_n[g]), \
    .tile_tx_data_``g    (tile_tx_data[g]), \
    .tile_tx_valid_``g   (tile_tx_valid[g]), \
    .tile_rx_data_``g    (tile_rx_data[g]), \
    .tile_rx_valid_``g   (tile_rx_valid[g]), \
    .phy_tx_data_``g     (phy_tx_data[g]), \
    .phy_rx_data_``g     (phy_rx_data[g]),

  d2d_extender dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    `LANE_GROUP_PORTS(0)
    `LANE_GROUP_PORTS(1)
    `LANE_GROUP_PORTS(2)
    `LANE_GROUP_PORTS(3)
    `LANE_GROUP_PORTS(4)
    `LANE_GROUP_PORTS(5)
    `LANE_GROUP_PORTS(6)
    `LANE_GROUP_PORTS(7)
    .tile_cfg_in_data   (tile_cfg_in_data),
    .tile_cfg_in_valid  (tile_cfg_in_valid),
    .tile_cfg_out_data  (tile_cfg_out_data),
    .tile_cfg_out_valid (tile_cfg_out_valid),
    .spine_sync         (spine_sync),
    .spine_timebase     (spine_timebase),
    .spine_irq          (spine_irq)
  );

`undef LANE_GROUP_PORTS

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #CORE_LOW core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  // receive clocks at the core period, each with its own phase
  for (genvar g = 0; g < GROUPS; g++) begin : gen_rx_clock
    initial begin
      phy_rx_clk[g] = 1'b0;
      #(37 + 113 * g);
      forever begin
        #CORE_LOW phy_rx_clk[g] = 1'b1;
        #CORE_HIGH phy_rx_clk[g] = 1'b0;
      end
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Inputs, all known
  // ==========================================================================

  // Idle words are offered every cycle and change with the cycle count, so
  // the transmit side sees traffic while it is closed.
  always @(negedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      tile_tx_data[g]  <= {4{cycle[7:0] ^ 8'(g), 24'h5a3c00}};
      tile_tx_valid[g] <= 4'hf;
      phy_rx_data[g]   <= {20{8'(cycle) ^ 8'(16 * g)}};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic string unknown_outputs();
    string names;
    names = "";
    for (int g = 0; g < GROUPS; g++) begin
      if ($isunknown(tile_rx_valid[g])) names = {names, $sformatf(" tile_rx_valid_%0d", g)};
      if ($isunknown(phy_tx_data[g]))   names = {names, $sformatf(" phy_tx_data_%0d", g)};
    end
    if ($isunknown(tile_cfg_out_valid)) names = {names, " tile_cfg_out_valid"};
    if ($isunknown(spine_irq))          names = {names, " spine_irq"};
    // With scan_en = 0 the RTL passes scan_in straight through, so scan_out
    // must equal it. A netlist drives it from the last flop of a chain, which
    // may be a datapath flop without reset, and there it may stay unknown
    // until that flop is first loaded.
    if (scan_out !== scan_in)           names = {names, " scan_out"};
    return names;
  endfunction

  // Samples in the low phase of each core cycle and fails on an unknown
  // output later than the given number of cycles.
  task automatic watch(string phase, int cycles, int limit);
    int last_unknown;
    string names;
    last_unknown = 0;
    for (int elapsed = 1; elapsed <= cycles; elapsed++) begin
      @(negedge core_clk);
      names = unknown_outputs();
      if (names != "") begin
        last_unknown = elapsed;
        if (elapsed > limit) begin
          if (errors < 10)
            $display("FAIL %s: unknown in cycle %0d:%s", phase, elapsed, names);
          errors++;
        end
      end
    end
    $display("%s: last unknown in cycle %0d of %0d (limit %0d)", phase, last_unknown, cycles, limit);
    if (last_unknown > worst_settle && limit == SETTLE_CYCLES)
      worst_settle = last_unknown;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    cycle             = 0;
    errors            = 0;
    worst_settle      = 0;
    core_rst_n        = 1'b0;
    phy_rx_rst_n      = '0;
    scan_in           = 34'h2_d3c5_a96e;
    tile_cfg_in_data  = 32'h0;
    tile_cfg_in_valid = 1'b0;
    spine_sync        = 1'b0;
    spine_timebase    = 8'h0;
    for (int g = 0; g < GROUPS; g++) begin
      tile_tx_data[g]  = '0;
      tile_tx_valid[g] = '0;
      phy_rx_data[g]   = '0;
    end

    // core reset with every receive reset, from an unknown start
    watch("core reset held", RESET_CYCLES, RESET_CYCLES - 1);
    core_rst_n   = 1'b1;
    phy_rx_rst_n = '1;
    watch("core reset released", WATCH_CYCLES, SETTLE_CYCLES);

    // Receive reset of one lane group, asserted and released away from any
    // clock edge. The core runs on, so its outputs stay known throughout.
    #301;
    phy_rx_rst_n[RX_GROUP] = 1'b0;
    watch($sformatf("receive reset %0d held", RX_GROUP), RESET_CYCLES, 0);
    #205;
    phy_rx_rst_n[RX_GROUP] = 1'b1;
    watch($sformatf("receive reset %0d released", RX_GROUP), WATCH_CYCLES, SETTLE_CYCLES);

    $display("FIGURE reset_x_settle_cycles %0d", worst_settle);
    if (errors != 0)
      $fatal(1, "reset_x_tb: %0d unknown samples after the settling time", errors);
    $display("PASS reset_x_tb");
    $finish;
  end

endmodule
