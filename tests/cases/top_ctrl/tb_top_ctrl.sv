// ----------------------------------------------------------------------------
// tb_top_ctrl.sv : top control testbench (decoder, counters, lock)
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tb_top_ctrl;

  localparam int PERIOD_LOW  = 471;
  localparam int PERIOD_HIGH = 472;

  logic         core_clk;
  logic         core_rst_n;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;
  logic [127:0] tile_tx_data [8];
  logic [3:0]   tile_tx_valid [8];
  logic [159:0] phy_rx_data [8];
  logic [31:0]  tile_cfg_in_data;
  logic         tile_cfg_in_valid;
  logic [31:0]  tile_cfg_out_data;
  logic         tile_cfg_out_valid;
  logic         spine_sync;
  logic [7:0]   spine_timebase;
  logic         spine_irq;

  int           cycle;
  int           errors;
  logic [31:0]  responses [$];

  d2d_extender dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .phy_rx_clk_0     (core_clk),
    .phy_rx_rst_n_0   (core_rst_n),
    .tile_tx_data_0   (tile_tx_data[0]),
    .tile_tx_valid_0  (tile_tx_valid[0]),
    .tile_rx_data_0   (),
    .tile_rx_valid_0  (),
    .phy_tx_data_0    (),
    .phy_rx_data_0    (phy_rx_data[0]),
    .phy_rx_clk_1     (core_clk),
    .phy_rx_rst_n_1   (core_rst_n),
    .tile_tx_data_1   (tile_tx_data[1]),
    .tile_tx_valid_1  (tile_tx_valid[1]),
    .tile_rx_data_1   (),
    .tile_rx_valid_1  (),
    .phy_tx_data_1    (),
    .phy_rx_data_1    (phy_rx_data[1]),
    .phy_rx_clk_2     (core_clk),
    .phy_rx_rst_n_2   (core_rst_n),
    .tile_tx_data_2   (tile_tx_data[2]),
    .tile_tx_valid_2  (tile_tx_valid[2]),
    .tile_rx_data_2   (),
    .tile_rx_valid_2  (),
    .phy_tx_data_2    (),
    .phy_rx_data_2    (phy_rx_data[2]),
    .phy_rx_clk_3     (core_clk),
    .phy_rx_rst_n_3   (core_rst_n),
    .tile_tx_data_3   (tile_tx_data[3]),
    .tile_tx_valid_3  (tile_tx_valid[3]),
    .tile_rx_data_3   (),
    .tile_rx_valid_3  (),
    .phy_tx_data_3    (),
    .phy_rx_data_3    (phy_rx_data[3]),
    .phy_rx_clk_4     (core_clk),
    .phy_rx_rst_n_4   (core_rst_n),
    .tile_tx_data_4   (tile_tx_data[4]),
    .tile_tx_valid_4  (tile_tx_valid[4]),
    .tile_rx_data_4   (),
    .tile_rx_valid_4  (),
    .phy_tx_data_4    (),
    .phy_rx_data_4    (phy_rx_data[4]),
    .phy_rx_clk_5     (core_clk),
    .phy_rx_rst_n_5   (core_rst_n),
    .tile_tx_data_5   (tile_tx_data[5]),
    .tile_tx_valid_5  (tile_tx_valid[5]),
    .tile_rx_data_5   (),
    .tile_rx_valid_5  (),
    .phy_tx_data_5    (),
    .phy_rx_data_5    (phy_rx_data[5]),
    .phy_rx_clk_6     (core_clk),
    .phy_rx_rst_n_6   (core_rst_n),
    .tile_tx_data_6   (tile_tx_data[6]),
    .tile_tx_valid_6  (tile_tx_valid[6]),
    .tile_rx_data_6   (),
    .tile_rx_valid_6  (),
    .phy_tx_data_6    (),
    .phy_rx_data_6    (phy_rx_data[6]),
    .phy_rx_clk_7     (core_clk),
    .phy_rx_rst_n_7   (core_rst_n),
    .tile_tx_data_7   (tile_tx_data[7]),
    .tile_tx_valid_7  (tile_tx_valid[7]),
    .tile_rx_data_7   (),
    .tile_rx_valid_7  (),
    .phy_tx_data_7    (),
    .phy_rx_data_7    (phy_rx_data[7]),
    .tile_cfg_in_data   (tile_cfg_in_data),
    .tile_cfg_in_valid  (tile_cfg_in_valid),
    .tile_cfg_out_data  (tile_cfg_out_data),
    .tile_cfg_out_valid (tile_cfg_out_valid),
    .spine_sync         (spine_sync),
    .spine_timebase     (spine_timebase),
    .spine_irq          (spine_irq)
  );

  // ==========================================================================
  // Clock, cycle count, responses
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever begin
      #PERIOD_LOW core_clk = 1'b1;
      #PERIOD_HIGH core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (tile_cfg_out_valid === 1'b1) begin
      responses.push_back(tile_cfg_out_data);
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [31:0] header(input logic write, input logic [3:0] target, input logic [7:0] address);
    return {write, 3'd0, target, 16'd0, address};
  endfunction

  task automatic send_words(input logic [31:0] words [$]);
    foreach (words[i]) begin
      @(negedge core_clk);
      tile_cfg_in_valid = 1'b1;
      tile_cfg_in_data  = words[i];
    end
    @(negedge core_clk);
    tile_cfg_in_valid = 1'b0;
    tile_cfg_in_data  = 32'd0;
  endtask

  task automatic wait_idle();
    repeat (4) @(posedge core_clk);
    while ((dut.u_cfg_decoder.queue_count != 0) || (dut.u_cfg_decoder.packet_valid == 1'b1)) begin
      @(posedge core_clk);
    end
    repeat (2) @(posedge core_clk);
  endtask

  task automatic cfg_write(input logic [3:0] target, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] words [$];
    words.push_back(header(1'b1, target, address));
    words.push_back(data);
    send_words(words);
    wait_idle();
  endtask

  task automatic cfg_read(input logic [3:0] target, input logic [7:0] address, output logic [31:0] data);
    logic [31:0] words [$];
    int          waited;
    responses.delete();
    words.push_back(header(1'b0, target, address));
    send_words(words);
    waited = 0;
    while ((responses.size() == 0) && (waited < 300)) begin
      @(posedge core_clk);
      waited++;
    end
    check(responses.size() == 1, $sformatf("one response to read %0d/%02h", target, address));
    data = (responses.size() != 0) ? responses[0] : 32'hDEADBEEF;
    wait_idle();
  endtask

  task automatic expect_read(input logic [3:0] target, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    cfg_read(target, address, data);
    check(data === expected, $sformatf("read %0d/%02h gave %08h, expected %08h", target, address, data, expected));
  endtask

  // Release core_rst_n between edges, then return just after the given
  // rising edge counted from the release.
  task automatic reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // lock replies of the stub, phy_rx_data[15:0]
  task automatic set_control(input int group, input logic [15:0] value);
    @(negedge core_clk);
    phy_rx_data[group][15:0] = value;
  endtask

  function automatic logic [15:0] control_word(input logic [7:0] latency, input logic trains,
                                               input logic answers, input logic echoes);
    return {5'd0, echoes, answers, trains, latency};
  endfunction

  // ==========================================================================
  // Lock monitors at the partition pins
  // ==========================================================================

  localparam logic [2:0] STATE_MARKER = 3'd2;
  localparam logic [2:0] STATE_LOCKED = 3'd3;

  int marker_count [8];
  int marker_last [8];
  int marker_gap [8];
  int marker_state [8];
  int marker_request [8];
  int first_request [8];
  int retrain_count [8];
  int tx_open_rise [8];
  int retrained_since [8];
  int epoch_at_open;
  int timeout_gaps;
  int locked_gaps;
  int locked_before;
  int entry_pairs;

  always @(posedge core_clk) begin
    for (int g = 0; g < 8; g++) begin
      if (dut.part_lock_marker[g] === 1'b1) begin
        marker_gap[g]     = cycle - marker_last[g];
        marker_last[g]    = cycle;
        marker_state[g]   = int'(dut.part_lock_state[g]);
        marker_request[g] = int'(dut.part_lock_request[g]);
        if (marker_count[g] == 0) begin
          first_request[g] = marker_request[g];
        end
        marker_count[g]++;
      end
      // every entry to LOCKED sends a pair with lock state 1
      if (dut.part_lock_offset_load[g] === 1'b1) begin
        entry_pairs++;
        if ((dut.part_lock_marker[g] !== 1'b1) || (dut.part_lock_state[g] !== 1'b1)) begin
          errors++;
          $error("cycle %0d: group %0d entered LOCKED without a pair", cycle, g);
        end
      end
      if (dut.part_lock_retrain[g] === 1'b1) begin
        retrain_count[g]++;
        retrained_since[g] = 1;
      end
      if ((dut.part_lock_tx_open[g] === 1'b1) && (tx_open_rise[g] == 0)) begin
        tx_open_rise[g] = cycle;
        if (g == 0) begin
          epoch_at_open = int'(dut.epoch);
        end
      end
    end
    // lane group 6 never gets answers, so its pairs repeat on the timeout
    if ((dut.part_lock_marker[6] === 1'b1) && (marker_count[6] > 1) && (retrained_since[6] == 0)
        && (dut.u_lock_ctrl.gen_group[6].u_lock_fsm.state == STATE_MARKER)) begin
      timeout_gaps++;
      if (marker_gap[6] != 192) begin
        errors++;
        $error("cycle %0d: group 6 repeated its pair after %0d cycles", cycle, marker_gap[6]);
      end
    end
    // lane group 0 in LOCKED repeats its pair until the peer's lock state is seen
    if (dut.part_lock_marker[0] === 1'b1) begin
      if ((locked_before == 1) && (dut.u_lock_ctrl.gen_group[0].u_lock_fsm.state == STATE_LOCKED)) begin
        locked_gaps++;
        if (marker_gap[0] != 192) begin
          errors++;
          $error("cycle %0d: group 0 repeated its LOCKED pair after %0d cycles", cycle, marker_gap[0]);
        end
      end
      locked_before = (dut.u_lock_ctrl.gen_group[0].u_lock_fsm.state == STATE_LOCKED) ? 1 : 0;
    end
    for (int g = 0; g < 8; g++) begin
      if (dut.part_lock_marker[g] === 1'b1) begin
        retrained_since[g] = 0;
      end
    end
  end

  // ==========================================================================
  // Counter clear against an event
  // ==========================================================================

  int clear_cycle;
  int event_cycle;
  int meet_seen;

  always @(posedge core_clk) begin
    if ((dut.counter_clear === 1'b1) && (dut.counter_group == 3'd2) && (dut.counter_index == 4'd8)) begin
      clear_cycle = cycle;
    end
    if (dut.u_err_counters.slip_q[2] === 1'b1) begin
      event_cycle = cycle;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] words [$];
    logic [31:0] data;
    int          spine_cycle;
    int          expected;

    errors            = 0;
    cycle             = 0;
    core_rst_n        = 1'b0;
    scan_in           = '0;
    tile_cfg_in_valid = 1'b0;
    tile_cfg_in_data  = 32'd0;
    spine_sync        = 1'b0;
    spine_timebase    = 8'd0;
    timeout_gaps      = 0;
    locked_gaps       = 0;
    locked_before     = 0;
    entry_pairs       = 0;
    meet_seen         = 0;
    for (int g = 0; g < 8; g++) begin
      tile_tx_data[g]  = '0;
      tile_tx_valid[g] = '0;
      phy_rx_data[g]   = '0;
      marker_count[g]  = 0;
      marker_last[g]   = 0;
      marker_gap[g]    = 0;
      retrain_count[g] = 0;
      marker_request[g] = 0;
      first_request[g] = 0;
      retrained_since[g] = 0;
      tx_open_rise[g]  = 0;
    end

    // ------------------------------------------------------------------------
    // Reset release: a read sampled at the 4th edge is ignored
    // ------------------------------------------------------------------------
    reset_release();
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    check(dut.rst_n === 1'b0, "core logic still in reset before edge 4");
    tile_cfg_in_valid = 1'b1;
    tile_cfg_in_data  = header(1'b0, 4'd8, 8'h01);
    @(negedge core_clk);
    tile_cfg_in_valid = 1'b0;
    check(dut.rst_n === 1'b1, "core logic out of reset before edge 5");
    responses.delete();
    repeat (100) @(posedge core_clk);
    check(responses.size() == 0, "read sampled at the 4th edge after release was answered");

    // a write sampled at the 5th edge is taken
    reset_release();
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    tile_cfg_in_valid = 1'b1;
    tile_cfg_in_data  = header(1'b1, 4'd8, 8'h01);
    @(negedge core_clk);
    tile_cfg_in_data  = 32'h0000_002A;
    @(negedge core_clk);
    tile_cfg_in_valid = 1'b0;
    wait_idle();
    expect_read(4'd8, 8'h01, 32'h0000_002A);

    // a read sampled at the 5th edge is answered
    reset_release();
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    tile_cfg_in_valid = 1'b1;
    tile_cfg_in_data  = header(1'b0, 4'd8, 8'h01);
    @(negedge core_clk);
    tile_cfg_in_valid = 1'b0;
    responses.delete();
    repeat (40) @(posedge core_clk);
    check(responses.size() == 1, "read sampled at the 5th edge after release was not answered");
    check((responses.size() == 1) && (responses[0] == 32'd0), "TARGET_LATENCY not reset");

    // ------------------------------------------------------------------------
    // Ring and top registers
    // ------------------------------------------------------------------------
    cfg_write(4'd3, 8'h05, 32'h0000_05A5);
    expect_read(4'd3, 8'h05, 32'h0000_05A5);
    cfg_write(4'd0, 8'h01, 32'h0000_0033);
    expect_read(4'd0, 8'h01, 32'h0000_0033);
    cfg_write(4'd7, 8'h00, 32'h0000_0005);
    expect_read(4'd7, 8'h00, 32'h0000_0005);
    expect_read(4'd7, 8'h20, 32'h0000_0000);
    expect_read(4'd9, 8'h00, 32'h0000_0000);
    cfg_write(4'd12, 8'h05, 32'hFFFF_FFFF);
    cfg_write(4'd8, 8'h02, 32'hFF12_3456);
    expect_read(4'd8, 8'h02, 32'h0012_3456);
    cfg_write(4'd8, 8'h03, 32'hFFFF_FFFF);
    expect_read(4'd8, 8'h03, 32'h0000_0000);
    expect_read(4'd8, 8'h08, 32'h0000_0000);
    expect_read(4'd8, 8'h4B, 32'h0000_0000);

    // ------------------------------------------------------------------------
    // Back-to-back packets, in order
    // ------------------------------------------------------------------------
    cfg_write(4'd1, 8'h05, 32'h0000_0111);
    cfg_write(4'd2, 8'h05, 32'h0000_0222);
    responses.delete();
    words.delete();
    words.push_back(header(1'b0, 4'd1, 8'h05));
    words.push_back(header(1'b0, 4'd2, 8'h05));
    words.push_back(header(1'b0, 4'd8, 8'h02));
    words.push_back(header(1'b0, 4'd5, 8'h05));
    send_words(words);
    wait_idle();
    check(responses.size() == 4, "four back-to-back reads give four responses");
    check((responses.size() == 4) && (responses[0] == 32'h111) && (responses[1] == 32'h222)
          && (responses[2] == 32'h123456) && (responses[3] == 32'h0), "back-to-back responses in order");

    // write then read of one register, back to back
    responses.delete();
    words.delete();
    words.push_back(header(1'b1, 4'd4, 8'h05));
    words.push_back(32'h0000_0444);
    words.push_back(header(1'b0, 4'd4, 8'h05));
    send_words(words);
    wait_idle();
    check((responses.size() == 1) && (responses[0] == 32'h444), "read after write sees the write");

    // overflow: six reads, the last two find four unfinished packets
    responses.delete();
    words.delete();
    for (int g = 1; g <= 6; g++) begin
      words.push_back(header(1'b0, 4'(g), 8'h05));
    end
    send_words(words);
    wait_idle();
    check(responses.size() == 4, $sformatf("overflow keeps four packets, got %0d", responses.size()));
    check((responses.size() == 4) && (responses[0] == 32'h111) && (responses[1] == 32'h222)
          && (responses[2] == 32'h5A5) && (responses[3] == 32'h444), "overflow keeps the first four");
    expect_read(4'd8, 8'h06, 32'h0000_0001);
    cfg_write(4'd8, 8'h06, 32'h0000_0001);
    expect_read(4'd8, 8'h06, 32'h0000_0000);

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------
    for (int i = 0; i < 5; i++) begin
      @(negedge core_clk);
      tile_tx_data[0][1] = 1'b1;
      @(negedge core_clk);
      tile_tx_data[0][1] = 1'b0;
    end
    repeat (10) @(posedge core_clk);
    expect_read(4'd8, 8'h45, 32'd5);
    cfg_write(4'd8, 8'h45, 32'd0);
    expect_read(4'd8, 8'h45, 32'd0);

    // saturation: four dropped words a cycle in group 1, corrected column 2 in group 4
    @(negedge core_clk);
    tile_tx_data[1][8:6] = 3'd4;
    tile_tx_valid[4]     = 4'b0100;
    repeat (16390) @(posedge core_clk);
    @(negedge core_clk);
    tile_tx_data[1][8:6] = 3'd0;
    expect_read(4'd8, 8'h5A, 32'h0000_FFFF);
    repeat (65540 - 16390) @(posedge core_clk);
    @(negedge core_clk);
    tile_tx_valid[4] = 4'b0000;
    repeat (10) @(posedge core_clk);
    expect_read(4'd8, 8'h82, 32'h0000_FFFF);
    expect_read(4'd8, 8'h05, 32'h0000_0013);

    // clear against a slip event in group 2, swept over the clear's cycle
    for (int offset = 0; offset < 24; offset++) begin
      @(negedge core_clk);
      tile_tx_data[2][4] = 1'b1;
      @(negedge core_clk);
      tile_tx_data[2][4] = 1'b0;
      repeat (10) @(posedge core_clk);
      words.delete();
      words.push_back(header(1'b1, 4'd8, 8'h68));
      words.push_back(32'd0);
      fork
        send_words(words);
        begin
          repeat (offset) @(negedge core_clk);
          tile_tx_data[2][4] = 1'b1;
          @(negedge core_clk);
          tile_tx_data[2][4] = 1'b0;
        end
      join
      wait_idle();
      repeat (10) @(posedge core_clk);
      expected = (event_cycle >= clear_cycle) ? 1 : 0;
      if (event_cycle == clear_cycle) begin
        meet_seen++;
      end
      expect_read(4'd8, 8'h68, 32'(expected));
    end
    check(meet_seen == 1, "one sweep point puts the clear and the event in one cycle");

    // ------------------------------------------------------------------------
    // Latency lock
    // ------------------------------------------------------------------------
    // L = 60. Group 1 is one above the window (L - W = 54), group 3 at its
    // top (53), group 5 one below it (3) and group 7 at its bottom (4).
    // Group 4 gets no echo at first, group 6 no answer at all, and group 7
    // never sees the peer's lock state.
    cfg_write(4'd8, 8'h05, 32'h0000_00FF);
    expect_read(4'd8, 8'h05, 32'h0000_0000);
    cfg_write(4'd8, 8'h01, 32'd60);
    cfg_write(4'd8, 8'h02, 32'd2600);
    cfg_write(4'd8, 8'h04, 32'h0000_00FF);
    for (int g = 0; g < 8; g++) begin
      phy_rx_data[g][16:0] = {1'b0, control_word(8'(40 + g), 1'b1, 1'b1, 1'b1)};
    end
    phy_rx_data[1][15:0] = control_word(8'd6, 1'b1, 1'b1, 1'b1);
    phy_rx_data[3][15:0] = control_word(8'd7, 1'b1, 1'b1, 1'b1);
    phy_rx_data[4][15:0] = control_word(8'd44, 1'b1, 1'b1, 1'b0);
    phy_rx_data[5][15:0] = control_word(8'd57, 1'b1, 1'b1, 1'b1);
    phy_rx_data[6][15:0] = control_word(8'd46, 1'b1, 1'b0, 1'b0);
    phy_rx_data[7][15:0] = control_word(8'd56, 1'b1, 1'b1, 1'b1);
    cfg_write(4'd8, 8'h00, 32'd1);
    expect_read(4'd8, 8'h00, 32'd1);

    // spine sync with timebase 100
    @(negedge core_clk);
    spine_sync     = 1'b1;
    spine_timebase = 8'd100;
    spine_cycle    = cycle;
    @(negedge core_clk);
    spine_sync     = 1'b0;
    spine_timebase = 8'd0;
    while (dut.part_sched_sync[0] !== 1'b1) begin
      @(negedge core_clk);
    end
    check(cycle - spine_cycle == 3, $sformatf("sched_sync pin %0d cycles after the port", cycle - spine_cycle));
    check(dut.part_sched_time[7:0] == 8'd100, $sformatf("sched_time pin %0d with the sync", dut.part_sched_time[7:0]));
    repeat (2) @(negedge core_clk);
    check(cycle - spine_cycle == 5, "fifth cycle after the port");
    check(dut.epoch == 24'd0, "epoch cleared with the counter load");
    expect_read(4'd8, 8'h00, 32'd0);

    // bring-up to LOCKED, with the window edges
    repeat (700) @(posedge core_clk);
    expect_read(4'd8, 8'h03, {8'd0, 8'h00, 8'h22, 8'h8D});
    check(first_request[0] == 1, "first pair asks for an answer while W is unknown");
    check((marker_state[0] == 1) && (marker_request[0] == 1), "LOCKED pair with lock state 1 asks for the peer's lock");
    check(marker_state[7] == 1, "group 7 announced its lock");

    // group 4 has W but no echo; a pair without the request bit is not answered
    expected = marker_count[4];
    while (marker_count[4] == expected) begin
      @(negedge core_clk);
    end
    expected = marker_count[4];
    check(marker_request[4] == 0, "pair sent with W known carries no request");
    repeat (5) @(negedge core_clk);
    phy_rx_data[4][15:0] = control_word(8'd44, 1'b1, 1'b1, 1'b0) | 16'h4000;
    repeat (60) @(posedge core_clk);
    check(marker_count[4] == expected, "pair without the request bit answered");
    set_control(4, control_word(8'd44, 1'b1, 1'b1, 1'b0));

    // a pair with the request bit is answered once, 32 cycles after the last pair
    while (marker_count[4] == expected) begin
      @(negedge core_clk);
    end
    expected = marker_count[4];
    repeat (5) @(negedge core_clk);
    phy_rx_data[4][15:0] = control_word(8'd44, 1'b1, 1'b1, 1'b0) | 16'hC000;
    repeat (60) @(posedge core_clk);
    check(marker_count[4] == expected + 1, "pair with the request bit answered once");
    check((marker_gap[4] >= 32) && (marker_gap[4] <= 40), $sformatf("answer %0d cycles after the last pair", marker_gap[4]));
    set_control(4, control_word(8'd44, 1'b1, 1'b1, 1'b1));
    repeat (260) @(posedge core_clk);
    expect_read(4'd8, 8'h03, {8'd0, 8'h00, 8'h22, 8'h9D});
    expect_read(4'd0, 8'h01, 32'd60);
    expect_read(4'd4, 8'h01, 32'd60);
    check(timeout_gaps >= 4, $sformatf("group 6 repeated its pair on the timeout (%0d)", timeout_gaps));
    check(marker_gap[6] == 192, $sformatf("timeout gap %0d", marker_gap[6]));
    check(locked_gaps >= 2, $sformatf("group 0 repeated its LOCKED pair on the timeout (%0d)", locked_gaps));

    // an untrained receiver in LOCKED and in MARKER returns to TRAIN
    expected = retrain_count[0];
    set_control(0, control_word(8'd40, 1'b1, 1'b1, 1'b1));
    phy_rx_data[0][16] = 1'b1;
    repeat (20) @(posedge core_clk);
    check(retrain_count[0] == expected + 1, "untrained receiver in LOCKED retrains group 0");
    phy_rx_data[0][16] = 1'b0;
    expected = retrain_count[6];
    phy_rx_data[6][16] = 1'b1;
    repeat (20) @(posedge core_clk);
    check(retrain_count[6] == expected + 1, "untrained receiver in MARKER retrains group 6");
    phy_rx_data[6][16] = 1'b0;

    // the peer's trained flag falling in LOCKED returns to TRAIN
    expected = retrain_count[3];
    set_control(3, control_word(8'd7, 1'b0, 1'b1, 1'b1));
    repeat (20) @(posedge core_clk);
    check(retrain_count[3] == expected + 1, "peer trained flag falling in LOCKED retrains group 3");
    set_control(3, control_word(8'd7, 1'b1, 1'b1, 1'b1));
    repeat (300) @(posedge core_clk);
    expect_read(4'd8, 8'h03, {8'd0, 8'h00, 8'h22, 8'h9D});

    // the peer's lock state stops the repeats, except in group 7
    for (int g = 0; g < 5; g++) begin
      phy_rx_data[g][11] = 1'b1;
    end
    repeat (30) @(posedge core_clk);
    expected = marker_count[0];
    repeat (400) @(posedge core_clk);
    check(marker_count[0] == expected, "LOCKED pair repeated after the peer's lock state");
    check(retrain_count[7] == 1, "group 7 stayed locked");
    check(entry_pairs == 7, $sformatf("%0d entries to LOCKED, expected 7", entry_pairs));

    // Start count: groups 0 to 4 open. Group 7 has announced its lock but
    // has no peer lock state, so it goes on in LOCKED with its release open
    // and tile_tx closed. Group 6 never announced its lock and stops
    // (Kelso-D2D extender specification, section 11.2.1).
    while (dut.epoch < 24'd2620) begin
      @(posedge core_clk);
    end
    check(epoch_at_open == 2602, $sformatf("tx opens at the pin with epoch %0d", epoch_at_open));
    for (int g = 0; g < 8; g++) begin
      if ((g == 0) || (g == 2) || (g == 3) || (g == 4)) begin
        check(tx_open_rise[g] == tx_open_rise[0], "all lane groups open together");
      end else begin
        check(tx_open_rise[g] == 0, $sformatf("group %0d opened", g));
      end
    end
    check(dut.part_lock_rx_open[7] === 1'b1, "group 7 waits in LOCKED with its release open");
    expect_read(4'd8, 8'h03, {8'd0, 8'h1D, 8'h62, 8'h9D});
    check(spine_irq === 1'b1, "lock errors raise spine_irq");
    expect_read(4'd8, 8'h05, 32'h0000_0062);
    cfg_write(4'd8, 8'h05, 32'h0000_00FF);
    expect_read(4'd8, 8'h05, 32'h0000_0000);
    repeat (3) @(posedge core_clk);
    check(spine_irq === 1'b0, "spine_irq falls after the clear");

    // RUN answers a pair with the request bit, never one without it
    expected = marker_count[0];
    set_control(0, control_word(8'd40, 1'b1, 1'b1, 1'b1) | 16'h4800);
    repeat (60) @(posedge core_clk);
    check(marker_count[0] == expected, "RUN answered a pair without the request bit");
    set_control(0, control_word(8'd40, 1'b1, 1'b1, 1'b1) | 16'h0800);
    set_control(0, control_word(8'd40, 1'b1, 1'b1, 1'b1) | 16'hC800);
    repeat (20) @(posedge core_clk);
    check(marker_count[0] == expected + 1, "RUN did not answer a pair with the request bit");
    check((marker_state[0] == 1) && (marker_request[0] == 0), "RUN answer fields");
    set_control(0, control_word(8'd40, 1'b1, 1'b1, 1'b1) | 16'h0800);
    set_control(0, control_word(8'd40, 1'b1, 1'b1, 1'b1) | 16'hC800);
    repeat (60) @(posedge core_clk);
    check(marker_count[0] == expected + 2, "second request not answered");
    check((marker_gap[0] >= 32) && (marker_gap[0] <= 36), $sformatf("second answer after %0d cycles", marker_gap[0]));
    check(dut.part_lock_tx_open[0] === 1'b1, "group 0 stays open");
    set_control(0, control_word(8'd40, 1'b1, 1'b1, 1'b1) | 16'h0800);

    // loss in group 2 retrains it alone
    expected = retrain_count[2];
    set_control(2, control_word(8'd42, 1'b1, 1'b1, 1'b1) | 16'h2000);
    repeat (20) @(posedge core_clk);
    set_control(2, control_word(8'd42, 1'b1, 1'b1, 1'b1));
    check(retrain_count[2] == expected + 1, "loss retrains group 2");
    check(dut.part_lock_tx_open[2] === 1'b0, "group 2 closed in retrain");
    check(dut.part_lock_tx_open[3] === 1'b1, "group 3 stays open");
    repeat (200) @(posedge core_clk);
    check(dut.part_lock_rx_open[2] === 1'b1, "retrained group opens rx at once");
    check(dut.part_lock_tx_open[2] === 1'b0, "tx waits for the peer's lock state");
    check(marker_state[2] == 1, "retrain lock sends a pair with lock state 1");
    expect_read(4'd8, 8'h03, {8'd0, 8'h19, 8'h62, 8'h9D});
    set_control(2, control_word(8'd42, 1'b1, 1'b1, 1'b1) | 16'h0800);
    repeat (20) @(posedge core_clk);
    check(dut.part_lock_tx_open[2] === 1'b1, "tx opens on the peer's lock state");

    // peer training in group 3 retrains it
    expected = retrain_count[3];
    set_control(3, control_word(8'd7, 1'b1, 1'b1, 1'b1) | 16'h1800);
    repeat (20) @(posedge core_clk);
    check(retrain_count[3] == expected + 1, "peer training retrains group 3");
    set_control(3, control_word(8'd7, 1'b1, 1'b1, 1'b1) | 16'h0800);
    repeat (20) @(posedge core_clk);

    // LOCK_CTRL.start restarts every lane group, lock errors included
    for (int g = 0; g < 8; g++) begin
      retrain_count[g] = 0;
    end
    cfg_write(4'd8, 8'h00, 32'd1);
    @(negedge core_clk);
    spine_sync = 1'b1;
    @(negedge core_clk);
    spine_sync = 1'b0;
    repeat (8) @(posedge core_clk);
    for (int g = 0; g < 8; g++) begin
      check(retrain_count[g] == 1, $sformatf("start did not restart group %0d", g));
      check(dut.part_lock_train[g] === 1'b1, $sformatf("group %0d not training after the start", g));
    end
    expect_read(4'd8, 8'h03, {8'd0, 8'h00, 8'h00, 8'h00});

    if (errors == 0) begin
      $display("PASS tb_top_ctrl");
    end else begin
      $fatal(1, "FAIL tb_top_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
