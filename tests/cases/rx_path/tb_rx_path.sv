// ----------------------------------------------------------------------------
// tb_rx_path.sv : receive path training, lock and release check
// ----------------------------------------------------------------------------
module tb_rx_path;

  parameter  int          DEPTH    = 8;
  localparam int          RX_PHASE = 371;
  localparam logic [7:0]  TS_BASE  = 8'd40;
  parameter  logic [7:0]  MARGIN   = 8'd8;
  localparam int          SINGLE_AT = 120;
  localparam int          DOUBLE_AT = 140;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic         core_clk;
  logic         phy_rx_clk;
  logic         core_rst_n;
  logic         phy_rx_rst_n;
  logic [159:0] phy_rx_data;
  logic         enable;
  logic         override;
  logic [59:0]  align_setting;
  logic [79:0]  deskew_setting;
  logic         retrain;
  logic [7:0]   offset;
  logic         rx_open;
  logic [7:0]   sched_count;
  logic [7:0]   sent_time;
  logic [127:0] tile_rx_data;
  logic [3:0]   tile_rx_valid;
  logic         rx_trained;
  logic         peer_trained;
  logic         peer_training;
  logic         peer_locked;
  logic         peer_request;
  logic         ts_valid;
  logic         loss;
  logic         marker_seen;
  logic [7:0]   latency;
  logic         echo_req;
  logic [7:0]   echo_ts;
  logic         echo_seen;
  logic [7:0]   round_trip;
  logic [7:0]   occ0;
  logic [3:0]   err_corrected;
  logic [3:0]   err_uncorrected;
  logic         err_slip;
  logic         err_framing;

  initial begin
    core_clk = 1'b0;
    forever begin
      #471 core_clk = 1'b1;
      #472 core_clk = 1'b0;
    end
  end

  // phy_stop holds the receive clock low, as a PHY that stops
  logic phy_stop = 1'b0;

  initial begin
    phy_rx_clk = 1'b0;
    #RX_PHASE;
    forever begin
      #471 phy_rx_clk = !phy_stop;
      #472 phy_rx_clk = 1'b0;
    end
  end

  d2d_rx_path #(
    .DESKEW_DEPTH (DEPTH)
  ) u_dut (
    .phy_rx_clk      (phy_rx_clk),
    .phy_rx_rst_n    (phy_rx_rst_n),
    .scan_en         (1'b0),
    .phy_rx_data     (phy_rx_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .enable          (enable),
    .rx_enable       (enable),
    .align_override  (override),
    .deskew_override (override),
    .align           (align_setting),
    .deskew          (deskew_setting),
    .retrain         (retrain),
    .offset          (offset),
    .rx_open         (rx_open),
    .sched_count     (sched_count),
    .sent_time       (sent_time),
    .tile_rx_data    (tile_rx_data),
    .tile_rx_valid   (tile_rx_valid),
    .rx_trained      (rx_trained),
    .peer_trained    (peer_trained),
    .peer_training   (peer_training),
    .peer_locked     (peer_locked),
    .peer_request    (peer_request),
    .ts_valid        (ts_valid),
    .loss            (loss),
    .marker_seen     (marker_seen),
    .latency         (latency),
    .echo_req        (echo_req),
    .echo_ts         (echo_ts),
    .echo_seen       (echo_seen),
    .round_trip      (round_trip),
    .occ0            (occ0),
    .err_corrected   (err_corrected),
    .err_uncorrected (err_uncorrected),
    .err_slip        (err_slip),
    .err_framing     (err_framing)
  );

  // ==========================================================================
  // Codec and lane map
  // ==========================================================================

  function automatic logic [39:0] encode(input logic [32:0] value);
    logic [39:0] result;
    int          next;
    result = '0;
    next = 0;
    for (int position = 1; position < 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[position] = value[next];
        next++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      for (int position = 1; position < 40; position++) begin
        if (((position >> k) & 1) == 1 && position != (1 << k)) begin
          result[1 << k] = result[1 << k] ^ result[position];
        end
      end
    end
    result[0] = ^result[39:1];
    return result;
  endfunction

  function automatic logic [32:0] extract(input logic [39:0] codeword);
    logic [32:0] result;
    int          next;
    next = 0;
    for (int position = 1; position < 40; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[next] = codeword[position];
        next++;
      end
    end
    return result;
  endfunction

  // lane l bit b carries codeword b/2, bit 2l + b%2
  function automatic logic [159:0] lane_map(input logic [159:0] codewords);
    logic [159:0] result;
    for (int lane = 0; lane < 20; lane++) begin
      for (int b = 0; b < 8; b++) begin
        result[8*lane + b] = codewords[40*(b/2) + 2*lane + (b%2)];
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Neighbour transmitter and link, on the receive clock
  // ==========================================================================

  int          rx_cycle;
  int          lane_skew [20];
  int          lane_offset [20];
  logic [159:0] history [32];
  logic        data_mode;
  logic        marker_request;
  logic        marker_bad;
  logic [1:0]  marker_phase;
  logic [7:0]  marker_second;
  logic [7:0]  marker_sent;
  logic        echo_request;
  logic [7:0]  echo_value;
  logic        request_bit;
  logic        status_flag;
  logic        recording;
  int          data_count;
  int          pair_arrival;

  // expected release per timestamp
  logic [3:0]   expected_valid [256];
  logic [127:0] expected_data [256];
  logic [3:0]   expected_single [256];
  logic [3:0]   expected_double [256];

  always @(posedge phy_rx_clk) begin
    logic [7:0]   stamp;
    logic [32:0]  info [4];
    logic [159:0] codewords;
    logic [159:0] flit;
    logic [3:0]   single_mask;
    logic [3:0]   double_mask;
    int           position;
    logic         control;
    logic [15:0]  pair;

    stamp = TS_BASE + 8'(rx_cycle);
    position = rx_cycle % 32;
    control = 1'b0;
    single_mask = 4'd0;
    double_mask = 4'd0;
    for (int column = 0; column < 4; column++) begin
      info[column] = 33'd0;
    end

    // flit choice: marker pair, echo, training sequence or data
    if (marker_phase == 2'd1) begin
      info[0] = {1'b0, 4'h2, 1'b0, request_bit, 18'd0, marker_second};
      marker_phase <= 2'd0;
      control = 1'b1;
    end else if (marker_request && (data_mode || (position >= 1 && position <= 28))) begin
      info[0] = {1'b0, 4'h2, 1'b0, request_bit, 18'd0, stamp};
      marker_second <= marker_bad ? stamp + 8'd5 : stamp + 8'd1;
      marker_sent <= stamp + 8'd1;
      marker_phase <= 2'd1;
      marker_request <= 1'b0;
      control = 1'b1;
    end else if (echo_request && data_mode) begin
      info[0] = {1'b0, 4'h3, 1'b0, 19'd0, echo_value};
      echo_request <= 1'b0;
      control = 1'b1;
    end else if (!data_mode) begin
      if (position >= 1 && position <= 29) begin
        info[0] = {1'b0, 4'h1, status_flag, 27'd0};
      end
      control = 1'b1;
    end else begin
      for (int column = 0; column < 4; column++) begin
        if ($urandom_range(3, 0) != 0) begin
          info[column] = {1'b1, 32'($urandom())};
        end
      end
    end

    for (int column = 0; column < 4; column++) begin
      codewords[40*column +: 40] = encode(info[column]);
    end

    // A corrected bit in the first marker of the pair must still load.
    if (marker_request && !marker_bad && !recording && control && info[0][31:28] == 4'h2) begin
      codewords[5] = !codewords[5];
    end

    // bit errors in data flits
    if (data_mode && !control && data_count == SINGLE_AT) begin
      codewords[40*2 + 17] = !codewords[40*2 + 17];
      single_mask = 4'b0100;
    end
    if (data_mode && !control && data_count == DOUBLE_AT) begin
      codewords[40*1 + 20] = !codewords[40*1 + 20];
      codewords[40*1 + 21] = !codewords[40*1 + 21];
      double_mask = 4'b0010;
    end

    if (!data_mode && position == 0) begin
      flit = {160{1'b1}};
    end else begin
      flit = lane_map(codewords);
    end

    // expected release of this timestamp
    if (recording || (control && marker_phase == 2'd1)) begin
      for (int column = 0; column < 4; column++) begin
        logic [32:0] received;
        received = extract(codewords[40*column +: 40]);
        if (single_mask[column]) begin
          received = info[column];
        end
        expected_valid[stamp][column] = received[32] | double_mask[column];
        expected_data[stamp][32*column +: 32] = received[31:0];
      end
      expected_single[stamp] = single_mask;
      expected_double[stamp] = double_mask;
    end

    history[rx_cycle % 32] = flit;

    // link: whole-cycle skew, then a bit offset, per lane
    for (int lane = 0; lane < 20; lane++) begin
      logic [7:0] current;
      logic [7:0] previous;
      current = history[(rx_cycle - lane_skew[lane] + 32) % 32][8*lane +: 8];
      previous = history[(rx_cycle - lane_skew[lane] + 31) % 32][8*lane +: 8];
      pair = {current, previous} >> (8 - lane_offset[lane]);
      phy_rx_data[8*lane +: 8] <= pair[7:0];
    end

    if (data_mode && !control) begin
      data_count <= data_count + 1;
    end
    rx_cycle <= rx_cycle + 1;
  end

  // ==========================================================================
  // Schedule counter and release check, on the core clock
  // ==========================================================================

  int         core_cycle;
  int         open_age;
  int         checked;
  int         delivered;
  int         errors;
  int         framing_count;
  int         corrected_count;
  int         uncorrected_count;
  int         echo_count;
  int         marker_count;
  int         slip_count;
  int         released;
  logic       training_seen;
  logic [7:0] measured;
  logic [7:0] occupancy_at_lock;
  logic       closing;
  int         expected_slips;
  int         fall_wait;

  always @(posedge core_clk) begin
    sched_count <= sched_count + 8'd1;
    core_cycle <= core_cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 12) begin
      $display("FAIL cycle %0d S=%0d: %s", core_cycle, sched_count, message);
    end
  endtask

  always @(negedge core_clk) begin
    logic [7:0] due;
    if (core_rst_n) begin
      due = sched_count - offset - 8'd4;
      if ($isunknown({tile_rx_valid, rx_trained, peer_trained, peer_training, peer_locked, ts_valid, loss, marker_seen, echo_req, echo_seen, err_corrected, err_uncorrected, err_slip, err_framing})) begin
        fail("unknown control output");
      end
      if (err_framing) begin
        framing_count++;
      end
      if (echo_seen) begin
        echo_count++;
      end
      if (echo_req) begin
        marker_count++;
        if (echo_ts != marker_sent) begin
          fail($sformatf("echo_ts %0d, marker %0d", echo_ts, marker_sent));
        end
        if (peer_request !== request_bit) begin
          fail($sformatf("peer_request %b with a pair sent with %b", peer_request, request_bit));
        end
      end
      if (err_slip) begin
        slip_count++;
      end
      if (tile_rx_valid != 4'd0) begin
        released++;
      end
      if (peer_training) begin
        training_seen = 1'b1;
      end
      if (loss && !closing) begin
        fail("loss");
      end
      if (err_slip && !closing) begin
        fail("slip");
      end
      if (open_age >= 4 && !closing) begin
        checked++;
        if (tile_rx_valid !== expected_valid[due]) begin
          fail($sformatf("t=%0d valid %b, expected %b", due, tile_rx_valid, expected_valid[due]));
        end else if (tile_rx_data !== expected_data[due]) begin
          fail($sformatf("t=%0d data %h, expected %h", due, tile_rx_data, expected_data[due]));
        end
        if (err_corrected !== expected_single[due] || err_uncorrected !== expected_double[due]) begin
          fail($sformatf("t=%0d errors %b %b, expected %b %b", due, err_corrected, err_uncorrected, expected_single[due], expected_double[due]));
        end
        if (tile_rx_valid != 4'd0) begin
          delivered++;
        end
        corrected_count += $countones(err_corrected);
        uncorrected_count += $countones(err_uncorrected);
      end else if (!closing && tile_rx_valid !== 4'd0) begin
        fail("valid before release");
      end
      if (rx_open) begin
        open_age++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_for(ref logic signal, input int limit, input string name);
    int count;
    count = 0;
    while (signal !== 1'b1 && count < limit) begin
      @(posedge core_clk);
      count++;
    end
    if (signal !== 1'b1) begin
      fail($sformatf("timeout waiting for %s", name));
      $error("tb_rx_path: 0 passed, 1 failed");
      $finish;
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    phy_rx_rst_n = 1'b0;
    phy_rx_data = 160'd0;
    enable = 1'b0;
    retrain = 1'b0;
    offset = 8'd0;
    rx_open = 1'b0;
    sched_count = TS_BASE;
    sent_time = 8'd0;
    request_bit = 1'b1;
    status_flag = 1'b1;
    slip_count = 0;
    released = 0;
    rx_cycle = 0;
    data_count = 0;
    core_cycle = 0;
    open_age = 0;
    errors = 0;
    checked = 0;
    delivered = 0;
    framing_count = 0;
    corrected_count = 0;
    uncorrected_count = 0;
    echo_count = 0;
    marker_count = 0;
    training_seen = 1'b0;
    closing = 1'b0;
    data_mode = 1'b0;
    marker_request = 1'b0;
    marker_bad = 1'b0;
    marker_phase = 2'd0;
    marker_sent = 8'd0;
    echo_request = 1'b0;
    recording = 1'b0;
    // With +override the settings are given and training is skipped.
    override = $test$plusargs("override");
    for (int lane = 0; lane < 20; lane++) begin
      lane_skew[lane] = (lane * 3) % DEPTH;
      lane_offset[lane] = (lane * 5) % 8;
      align_setting[3*lane +: 3] = 3'(lane_offset[lane]);
      deskew_setting[4*lane +: 4] = 4'(DEPTH - 1 - lane_skew[lane]);
    end
    for (int index = 0; index < 32; index++) begin
      history[index] = 160'd0;
    end

    // resets, then the lane-group enable
    repeat (6) @(negedge core_clk);
    core_rst_n = 1'b1;
    phy_rx_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    enable = 1'b1;

    // training
    wait_for(rx_trained, 400, "rx_trained");
    wait_for(peer_trained, 100, "peer_trained");

    // marker pair, then data
    @(negedge phy_rx_clk);
    marker_request = 1'b1;
    wait_for(marker_seen, 200, "marker_seen");
    measured = latency;
    $display("tb_rx_path: W = %0d cycles, marker timestamp %0d", measured, marker_sent);
    if (measured < 8'd4 || measured > 8'd24) begin
      fail($sformatf("W = %0d out of range", measured));
    end

    // open with L - W = MARGIN, after every due entry has been written
    @(negedge core_clk);
    offset = measured + MARGIN;
    repeat (80) @(negedge core_clk);
    rx_open = 1'b1;
    repeat (60) @(posedge core_clk);
    occupancy_at_lock = occ0;
    if (int'(occ0) < int'(MARGIN) - 2 || int'(occ0) > int'(MARGIN) + 1) begin
      fail($sformatf("occ0 = %0d", occ0));
    end

    // echo, then a marker pair whose timestamps are not consecutive
    // Only the echo of the latest pair sent counts.
    sent_time = marker_sent;
    @(negedge phy_rx_clk);
    echo_value = marker_sent;
    echo_request = 1'b1;
    repeat (40) @(posedge core_clk);
    @(negedge phy_rx_clk);
    echo_value = marker_sent + 8'd3;
    echo_request = 1'b1;
    repeat (40) @(posedge core_clk);

    // Occupancy moved by 5 entries is legal, by 6 it is one slip. Moving
    // the offset moves the occupancy, and the data check pauses while the
    // release pipeline follows.
    expected_slips = slip_count;
    closing = 1'b1;
    offset = offset + 8'd5;
    repeat (8) @(negedge core_clk);
    closing = 1'b0;
    repeat (40) @(negedge core_clk);
    if (slip_count != expected_slips) begin
      fail("occupancy 5 from its lock value flagged as a slip");
    end
    expected_slips = slip_count + 1;
    closing = 1'b1;
    offset = offset + 8'd1;
    repeat (30) @(negedge core_clk);
    if (slip_count != expected_slips) begin
      fail($sformatf("occupancy 6 from its lock value gave %0d slips, expected 1", slip_count - expected_slips + 1));
    end
    offset = offset - 8'd6;
    repeat (8) @(negedge core_clk);
    closing = 1'b0;
    repeat (20) @(negedge core_clk);

    @(negedge phy_rx_clk);
    marker_bad = 1'b1;
    marker_request = 1'b1;
    repeat (160) @(posedge core_clk);

    // summary
    if (framing_count != 1) begin
      fail($sformatf("%0d framing errors, expected 1", framing_count));
    end
    if (echo_count != 1) begin
      fail($sformatf("%0d echoes, expected 1", echo_count));
    end
    if (marker_count != 1) begin
      fail($sformatf("%0d marker pairs, expected 1", marker_count));
    end
    if (corrected_count != 1 || uncorrected_count != 1) begin
      fail($sformatf("%0d corrected, %0d uncorrected, expected 1 and 1", corrected_count, uncorrected_count));
    end
    if (!training_seen || peer_training) begin
      fail("peer_training");
    end
    if (checked < 200 || delivered < 150) begin
      fail($sformatf("only %0d checked, %0d delivered", checked, delivered));
    end

    // receive reset in mid-traffic
    closing = 1'b1;
    @(negedge phy_rx_clk);
    phy_rx_rst_n = 1'b0;
    repeat (5) @(negedge phy_rx_clk);
    phy_rx_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    if (!loss || (rx_trained && !override) || ts_valid || tile_rx_valid != 4'd0 || framing_count != 2) begin
      fail($sformatf("receive reset: loss %b trained %b ts_valid %b valid %b framing %0d", loss, rx_trained, ts_valid, tile_rx_valid, framing_count));
    end

    // close, retrain, and train again
    rx_open = 1'b0;
    @(negedge core_clk);
    retrain = 1'b1;
    @(negedge core_clk);
    retrain = 1'b0;
    repeat (3) @(negedge core_clk);
    if ((rx_trained && !override) || ts_valid || loss) begin
      fail("retrain did not clear the status");
    end
    data_mode = 1'b0;
    recording = 1'b0;
    wait_for(rx_trained, 400, "rx_trained after the receive reset");

    // the peer trained flag follows the latest status flit
    wait_for(peer_trained, 100, "peer_trained after the receive reset");
    @(negedge phy_rx_clk);
    status_flag = 1'b0;
    fall_wait = 0;
    while (peer_trained && fall_wait < 100) begin
      @(negedge core_clk);
      fall_wait++;
    end
    if (peer_trained) begin
      fail("peer_trained held after status flits with the flag clear");
    end

    // a correct pair sets it again, and carries a clear request bit
    @(negedge phy_rx_clk);
    request_bit = 1'b0;
    marker_bad = 1'b0;
    marker_request = 1'b1;
    wait_for(echo_req, 200, "echo request of the pair after the retrain");
    pair_arrival = core_cycle;
    repeat (4) @(negedge core_clk);
    if (!peer_trained) begin
      fail("a correct marker pair did not set peer_trained");
    end

    // The pair switched the neighbour to data, so the activity window of
    // 8 receive cycles ends soon after the pair, whose last status flit
    // went just ahead of it. Both cross to the core the same way.
    while (peer_training && core_cycle - pair_arrival < 80) begin
      @(negedge core_clk);
    end
    $display("tb_rx_path: peer_training fell %0d cycles after the pair", core_cycle - pair_arrival);
    if (core_cycle - pair_arrival > 8) begin
      fail("peer_training held more than 8 receive cycles after the last status flit");
    end

    // Loss gates the release. A stopped receive clock freezes wts, and
    // without the gate the entries written 256 counts earlier would come
    // back as valid words.
    wait_for(ts_valid, 100, "ts_valid after the pair");
    rx_open = 1'b1;
    repeat (60) @(negedge core_clk);
    released = 0;
    repeat (40) @(negedge core_clk);
    if (released == 0 || loss) begin
      fail("no release before the receive clock stops");
    end
    phy_stop = 1'b1;
    wait_for(loss, 40, "loss after the receive clock stops");
    repeat (6) @(negedge core_clk);
    released = 0;
    repeat (320) @(negedge core_clk);
    if (released != 0) begin
      fail($sformatf("%0d words released after the loss", released));
    end
    rx_open = 1'b0;

    $display("tb_rx_path: %0d cycles checked, %0d delivered, occ0 %0d, round trip %0d", checked, delivered, occupancy_at_lock, round_trip);
    if (errors == 0) begin
      $display("tb_rx_path: 1 passed, 0 failed");
    end else begin
      $error("tb_rx_path: 0 passed, 1 failed");
    end
    $finish;
  end

  // start recording after the pair
  always @(posedge phy_rx_clk) begin
    if (marker_phase == 2'd1 && !marker_bad) begin
      data_mode <= 1'b1;
      recording <= 1'b1;
    end
  end

endmodule
