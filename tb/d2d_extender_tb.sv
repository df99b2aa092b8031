// ----------------------------------------------------------------------------
// d2d_extender_tb.sv : self-checking top-level testbench of the extender
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module d2d_extender_tb;
  import d2d_ref_model::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int DESKEW_DEPTH    = 12;
  localparam int TX_LATENCY_MAX  = DESKEW_DEPTH + 4;
  localparam int START_COUNT     = 2048;
  localparam int RESET_TO_ACCEPT = 5;
  // the first word sent is the one offered at epoch START_COUNT + OPEN_DELAY
  localparam int OPEN_DELAY      = 6;
  localparam int TOP             = 8;
  localparam int SYNC_PERIOD     = 256;

  // lane group registers
  localparam logic [7:0] R_CTRL      = 8'h00;
  localparam logic [7:0] R_OFFSET    = 8'h01;
  localparam logic [7:0] R_STATUS    = 8'h02;
  localparam logic [7:0] R_LATENCY   = 8'h03;
  localparam logic [7:0] R_ERR_FLAGS = 8'h04;
  localparam logic [7:0] R_ERR_MASK  = 8'h05;
  localparam logic [7:0] R_PRESKEW0  = 8'h08;
  localparam logic [7:0] R_ALIGN0    = 8'h0C;
  localparam logic [7:0] R_DESKEW0   = 8'h10;

  // top registers
  localparam logic [7:0] R_LOCK_CTRL      = 8'h00;
  localparam logic [7:0] R_TARGET_LATENCY = 8'h01;
  localparam logic [7:0] R_START_COUNT    = 8'h02;
  localparam logic [7:0] R_LOCK_STATUS    = 8'h03;
  localparam logic [7:0] R_IRQ_MASK       = 8'h04;
  localparam logic [7:0] R_IRQ_STATUS     = 8'h05;
  localparam logic [7:0] R_CFG_STATUS     = 8'h06;
  localparam logic [7:0] R_EPOCH          = 8'h07;

  // counter numbers
  localparam int K_CORRECTED   = 0;
  localparam int K_UNCORRECTED = 4;
  localparam int K_SLIP        = 8;
  localparam int K_FRAMING     = 9;
  localparam int K_DROPPED     = 10;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real    period_ns;
  int     period_ps;
  logic   core_clk;
  string  test;
  int     watchdog_cycles;
  bit     verbose;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    core_clk  = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Extender pins
  // ==========================================================================
  logic         core_rst_n;
  logic         scan_en;
  logic [33:0]  scan_in;
  wire  [33:0]  scan_out;
  logic [7:0]   phy_rx_rst_n;
  wire          phy_rx_clk   [GROUPS];
  logic [127:0] tx_data      [GROUPS];
  logic [3:0]   tx_valid     [GROUPS];
  wire  [127:0] rx_data      [GROUPS];
  wire  [3:0]   rx_valid     [GROUPS];
  wire  [159:0] phy_tx       [GROUPS];
  wire  [159:0] phy_rx       [GROUPS];
  logic [31:0]  cfg_in_data;
  logic         cfg_in_valid;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  logic         spine_sync;
  logic [7:0]   spine_timebase;
  wire          spine_irq;

  d2d_extender dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .phy_rx_clk_0       (phy_rx_clk[0]),
    .phy_rx_rst_n_0     (phy_rx_rst_n[0]),
    .tile_tx_data_0     (tx_data[0]),
    .tile_tx_valid_0    (tx_valid[0]),
    .tile_rx_data_0     (rx_data[0]),
    .tile_rx_valid_0    (rx_valid[0]),
    .phy_tx_data_0      (phy_tx[0]),
    .phy_rx_data_0      (phy_rx[0]),
    .phy_rx_clk_1       (phy_rx_clk[1]),
    .phy_rx_rst_n_1     (phy_rx_rst_n[1]),
    .tile_tx_data_1     (tx_data[1]),
    .tile_tx_valid_1    (tx_valid[1]),
    .tile_rx_data_1     (rx_data[1]),
    .tile_rx_valid_1    (rx_valid[1]),
    .phy_tx_data_1      (phy_tx[1]),
    .phy_rx_data_1      (phy_rx[1]),
    .phy_rx_clk_2       (phy_rx_clk[2]),
    .phy_rx_rst_n_2     (phy_rx_rst_n[2]),
    .tile_tx_data_2     (tx_data[2]),
    .tile_tx_valid_2    (tx_valid[2]),
    .tile_rx_data_2     (rx_data[2]),
    .tile_rx_valid_2    (rx_valid[2]),
    .phy_tx_data_2      (phy_tx[2]),
    .phy_rx_data_2      (phy_rx[2]),
    .phy_rx_clk_3       (phy_rx_clk[3]),
    .phy_rx_rst_n_3     (phy_rx_rst_n[3]),
    .tile_tx_data_3     (tx_data[3]),
    .tile_tx_valid_3    (tx_valid[3]),
    .tile_rx_data_3     (rx_data[3]),
    .tile_rx_valid_3    (rx_valid[3]),
    .phy_tx_data_3      (phy_tx[3]),
    .phy_rx_data_3      (phy_rx[3]),
    .phy_rx_clk_4       (phy_rx_clk[4]),
    .phy_rx_rst_n_4     (phy_rx_rst_n[4]),
    .tile_tx_data_4     (tx_data[4]),
    .tile_tx_valid_4    (tx_valid[4]),
    .tile_rx_data_4     (rx_data[4]),
    .tile_rx_valid_4    (rx_valid[4]),
    .phy_tx_data_4      (phy_tx[4]),
    .phy_rx_data_4      (phy_rx[4]),
    .phy_rx_clk_5       (phy_rx_clk[5]),
    .phy_rx_rst_n_5     (phy_rx_rst_n[5]),
    .tile_tx_data_5     (tx_data[5]),
    .tile_tx_valid_5    (tx_valid[5]),
    .tile_rx_data_5     (rx_data[5]),
    .tile_rx_valid_5    (rx_valid[5]),
    .phy_tx_data_5      (phy_tx[5]),
    .phy_rx_data_5      (phy_rx[5]),
    .phy_rx_clk_6       (phy_rx_clk[6]),
    .phy_rx_rst_n_6     (phy_rx_rst_n[6]),
    .tile_tx_data_6     (tx_data[6]),
    .tile_tx_valid_6    (tx_valid[6]),
    .tile_rx_data_6     (rx_data[6]),
    .tile_rx_valid_6    (rx_valid[6]),
    .phy_tx_data_6      (phy_tx[6]),
    .phy_rx_data_6      (phy_rx[6]),
    .phy_rx_clk_7       (phy_rx_clk[7]),
    .phy_rx_rst_n_7     (phy_rx_rst_n[7]),
    .tile_tx_data_7     (tx_data[7]),
    .tile_tx_valid_7    (tx_valid[7]),
    .tile_rx_data_7     (rx_data[7]),
    .tile_rx_valid_7    (rx_valid[7]),
    .phy_tx_data_7      (phy_tx[7]),
    .phy_rx_data_7      (phy_rx[7]),
    .tile_cfg_in_data   (cfg_in_data),
    .tile_cfg_in_valid  (cfg_in_valid),
    .tile_cfg_out_data  (cfg_out_data),
    .tile_cfg_out_valid (cfg_out_valid),
    .spine_sync         (spine_sync),
    .spine_timebase     (spine_timebase),
    .spine_irq          (spine_irq)
  );

  // ==========================================================================
  // Neighbour and channel settings per lane group
  // ==========================================================================
  int           fwd_latency    [GROUPS];
  logic [79:0]  fwd_skew       [GROUPS];
  logic [59:0]  fwd_bit_offset [GROUPS];
  int           fwd_phase_ps   [GROUPS];
  int           drift_step_ps  [GROUPS];
  logic         phy_stop       [GROUPS];
  logic         phy_stop_lose  [GROUPS];
  int           ret_latency    [GROUPS];
  logic [79:0]  ret_skew       [GROUPS];
  logic [79:0]  ret_preskew    [GROUPS];
  logic [159:0] flip_mask      [GROUPS];
  logic         dead_lane_en   [GROUPS];
  logic [4:0]   dead_lane      [GROUPS];
  logic         dead_value     [GROUPS];
  logic [2:0]   marker_fault   [GROUPS];
  int           train_frames   [GROUPS];
  int           echo_delay     [GROUPS];
  logic         hide_flag      [GROUPS];
  logic         nbr_retrain    [GROUPS];
  logic         nbr_deaf;
  logic [7:0]   target_latency;
  logic         neighbour_arm;

  // ==========================================================================
  // Bench state
  // ==========================================================================
  longint       cycle;
  logic [7:0]   sched;
  logic [23:0]  epoch;
  logic         epoch_armed;
  int           errors;
  int           error_prints;

  d2d_scoreboard sb [GROUPS];

  int           offset_l        [GROUPS];
  bit           strict_rx       [GROUPS];
  bit           strict_tx       [GROUPS];
  bit           rx_quiet        [GROUPS];
  bit           check_tx        [GROUPS];
  bit           latency_check   [GROUPS];
  int           latency_w       [GROUPS];
  bit           traffic_on;
  bit           full_valid;
  bit           bait_on;
  int           valid_percent;
  bit           xcheck_on;
  bit           reset_acted;
  bit           count_drops;

  int unsigned  offered_words   [GROUPS];
  int unsigned  offered_before  [GROUPS][256];
  int unsigned  dropped_expect  [GROUPS];
  int           dut_first_offer [GROUPS];
  int           nbr_first_offer [GROUPS];
  int unsigned  exp_corrected   [GROUPS][COLUMNS];
  int unsigned  exp_uncorrected [GROUPS][COLUMNS];
  int unsigned  missing         [GROUPS];
  int unsigned  delivered       [GROUPS];
  int unsigned  sent_count      [GROUPS];

  bit           window_on;
  longint       window_cycles;
  int unsigned  window_rx_words [GROUPS];
  int unsigned  window_tx_words [GROUPS];
  int           worst_tx_latency;
  int           worst_rx_latency;

  logic [31:0]  response_queue [$];
  int unsigned  responses_expected;

  // forced tile_tx valids and the lock announcements seen on phy_tx
  bit           force_on;
  logic [3:0]   forced_valid    [GROUPS];
  bit           watch_lock;
  longint       echo_cycle      [GROUPS];
  longint       lock_cycle      [GROUPS];
  longint       lock_echo       [GROUPS];
  bit           lock_late       [GROUPS];

  // echo plan against the extender's marker pairs, and stops of delivery
  bit           echo_plan;
  int           pairs_out       [GROUPS];
  bit           stop_watch;
  longint       last_rx         [GROUPS];

  function automatic void fail(string text);
    errors++;
    if (error_prints < 40) begin
      error_prints++;
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
    end
  endfunction

  // ==========================================================================
  // Schedule count, epoch, spine
  // ==========================================================================
  // The count reads spine_timebase in the cycle after the sync is sampled.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    sched <= spine_sync ? spine_timebase : sched + 8'd1;
    if (spine_sync && epoch_armed) begin
      epoch       <= '0;
      epoch_armed <= 1'b0;
    end else begin
      epoch <= epoch + 24'd1;
    end
  end

  // ==========================================================================
  // Configuration packets
  // ==========================================================================
  always @(posedge core_clk) begin
    if (xcheck_on && $isunknown(cfg_out_valid))
      fail("tile_cfg_out_valid unknown");
    if (reset_acted && cfg_out_valid === 1'b1) begin
      if (responses_expected == 0)
        fail($sformatf("read response 0x%08h that no packet asked for", cfg_out_data));
      else
        responses_expected--;
      response_queue.push_back(cfg_out_data);
    end
  end

  // stimulus changes on the falling edge, clear of every sampling edge
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  function automatic logic [31:0] header(bit write, int target, logic [7:0] address);
    return {write, 3'b000, 4'(target), 16'h0000, address};
  endfunction

  task automatic cfg_word(logic [31:0] word);
    cfg_in_valid = 1'b1;
    cfg_in_data  = word;
    tick();
    cfg_in_valid = 1'b0;
    cfg_in_data  = '0;
  endtask

  int unsigned cfg_unsynced;

  task automatic cfg_wait_responses(int count, output logic [31:0] words [$]);
    int waited;
    waited = 0;
    while (response_queue.size() < count && waited < 400) begin
      tick();
      waited++;
    end
    if (response_queue.size() < count)
      fail($sformatf("%0d read responses missing", count - response_queue.size()));
    words = {};
    while (words.size() < count && response_queue.size() > 0)
      words.push_back(response_queue.pop_front());
  endtask

  task automatic cfg_read(int target, logic [7:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    responses_expected++;
    cfg_word(header(1'b0, target, address));
    cfg_wait_responses(1, words);
    value        = words.size() > 0 ? words[0] : 32'hDEAD_BEEF;
    cfg_unsynced = 0;
  endtask

  task automatic cfg_sync();
    logic [31:0] value;
    cfg_read(TOP, R_CFG_STATUS, value);
  endtask

  // At most three writes stand in the decoder queue before a read drains it.
  task automatic cfg_write(int target, logic [7:0] address, logic [31:0] value);
    cfg_word(header(1'b1, target, address));
    cfg_word(value);
    cfg_unsynced++;
    if (cfg_unsynced >= 3)
      cfg_sync();
  endtask

  task automatic expect_reg(int target, logic [7:0] address, logic [31:0] mask,
                            logic [31:0] expected, string what);
    logic [31:0] value;
    cfg_read(target, address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: target %0d address 0x%02h read 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, target, address, value, expected, mask));
  endtask

  function automatic logic [7:0] counter_address(int group, int kind);
    return 8'h40 + 8'(16 * group + kind);
  endfunction

  // ==========================================================================
  // Lane groups: neighbour, traffic, checks
  // ==========================================================================
  for (genvar g = 0; g < GROUPS; g++) begin : lane
    logic         sent_strobe;
    logic [7:0]   sent_stamp;
    logic [159:0] sent_lanes;
    logic         rx_strobe;
    logic [7:0]   rx_stamp;
    received_t    rx_flit;
    logic         rx_port_ok;
    int           rx_port_latency;
    logic [127:0] ntx_data;
    logic [3:0]   ntx_valid;
    logic         stray_on    = 1'b0;
    logic [7:0]   stray_stamp = '0;
    logic         pair_on     = 1'b0;

    d2d_neighbour_die #(
      .OPEN_DELAY      (OPEN_DELAY)
    ) neighbour (
      .core_clk        (core_clk),
      .period_ps       (period_ps),
      .spine_sync      (spine_sync),
      .spine_timebase  (spine_timebase),
      .arm             (neighbour_arm),
      .start_count     (24'(START_COUNT)),
      .target_latency  (target_latency),
      .tile_tx_data    (ntx_data),
      .tile_tx_valid   (ntx_valid),
      .dut_phy_tx      (phy_tx[g]),
      .dut_phy_rx      (phy_rx[g]),
      .dut_phy_rx_clk  (phy_rx_clk[g]),
      .fwd_latency     (fwd_latency[g]),
      .fwd_skew        (fwd_skew[g]),
      .fwd_bit_offset  (fwd_bit_offset[g]),
      .fwd_phase_ps    (fwd_phase_ps[g]),
      .drift_step_ps   (drift_step_ps[g]),
      .phy_stop        (phy_stop[g]),
      .phy_stop_lose   (phy_stop_lose[g]),
      .ret_latency     (ret_latency[g]),
      .ret_skew        (ret_skew[g]),
      .ret_preskew     (ret_preskew[g]),
      .flip_mask       (flip_mask[g]),
      .dead_lane_en    (dead_lane_en[g]),
      .dead_lane       (dead_lane[g]),
      .dead_value      (dead_value[g]),
      .marker_fault    (marker_fault[g]),
      .train_frames    (train_frames[g]),
      .echo_delay      (echo_delay[g]),
      .hide_flag       (hide_flag[g]),
      .retrain_now     (nbr_retrain[g]),
      .ignore_echo     (nbr_deaf),
      .stray_echo      (stray_on),
      .stray_stamp     (stray_stamp),
      .send_pair       (pair_on),
      .sent_strobe     (sent_strobe),
      .sent_stamp      (sent_stamp),
      .sent_lanes      (sent_lanes),
      .rx_strobe       (rx_strobe),
      .rx_stamp        (rx_stamp),
      .rx_flit         (rx_flit),
      .rx_port_ok      (rx_port_ok),
      .rx_port_latency (rx_port_latency)
    );

    // neighbour bring-up, for the log
    int last_state = -1;
    always @(posedge core_clk)
      if (int'(neighbour.state) != last_state) begin
        last_state = int'(neighbour.state);
        if (verbose)
          $display("NOTE group %0d neighbour %s at epoch %0d", g, neighbour.state.name(), epoch);
      end

    // The neighbour's latest echo, and the first marker with lock state 1
    // that the extender sends, as it stands on phy_tx with no pre-skew.
    flit_kind_t last_kind;

    always @(posedge core_clk) begin
      received_t seen;
      if (watch_lock) begin
        if (classify(sent_lanes).kind == KIND_ECHO)
          echo_cycle[g] = cycle;
        seen = $isunknown(phy_tx[g]) ? '0 : classify(phy_tx[g]);
        if (lock_cycle[g] < 0 && seen.kind == KIND_MARKER && seen.flag) begin
          lock_cycle[g] = cycle;
          lock_echo[g]  = echo_cycle[g];
          lock_late[g]  = last_kind == KIND_ECHO || last_kind == KIND_MARKER;
        end
        last_kind = seen.kind;
      end else begin
        last_kind = KIND_DATA;
      end
    end

    // The first marker pair that the neighbour takes after a bring-up was sent
    // before any echo could have come back, so it carries lock state 0.
    bit first_marker_due = 1'b0;

    always @(posedge core_clk) begin
      if (neighbour_arm) begin
        first_marker_due <= 1'b1;
      end else if (first_marker_due && rx_strobe && rx_flit.kind == KIND_MARKER) begin
        first_marker_due <= 1'b0;
        if (rx_flit.flag)
          fail($sformatf("group %0d: first marker pair sent with lock state 1", g));
      end
    end

    // Echo plan. The extender resends its pair every 192 cycles while no echo
    // comes back, so each pair tells the stamps of the next. Ahead of the third
    // pair the neighbour sends echoes that carry its first stamp, and with the
    // fourth it sends a pair of its own on the same stamps. Neither may count
    // as the echo of the extender's pair.
    longint     pair_cycle = -1;
    logic [7:0] pair_stamp = '0;
    logic       out_marker = 1'b0;

    always @(posedge core_clk) begin
      received_t  seen;
      logic [7:0] next_stamp;
      logic [7:0] ahead;
      seen = $isunknown(phy_tx[g]) ? '0 : classify(phy_tx[g]);
      if (!echo_plan) begin
        pairs_out[g] = 0;
        stray_on    <= 1'b0;
        pair_on     <= 1'b0;
      end else begin
        if (seen.kind == KIND_MARKER && !out_marker) begin
          if ((pairs_out[g] == 2 || pairs_out[g] == 3) &&
              (cycle != pair_cycle + 192 || seen.stamp != pair_stamp + 8'd192))
            fail($sformatf("group %0d: marker pair %0d left at stamp %02h, planned at %02h",
                           g, pairs_out[g] + 1, seen.stamp, pair_stamp + 8'd192));
          pairs_out[g]++;
          pair_cycle = cycle;
          pair_stamp = seen.stamp;
        end
        // cycles from the next one to the first marker of the next pair
        next_stamp   = pair_stamp + 8'd192;
        ahead        = next_stamp - (sched + 8'd1);
        stray_stamp <= next_stamp;
        stray_on    <= pairs_out[g] == 2 && ahead >= 8'd1 && ahead <= 8'd40;
        pair_on     <= pairs_out[g] == 3 && ahead == 8'd0;
      end
      out_marker = seen.kind == KIND_MARKER;
    end

    // last cycle with a word on tile_rx
    always @(posedge core_clk)
      if (stop_watch && rx_valid[g] != 4'h0)
        last_rx[g] = cycle;

    // The status lag holds a marker pair back by the retrain holdoff, so none
    // leaves within ten cycles of the first training flit.
    longint training_from = -1;
    longint training_last = -1000;

    always @(posedge core_clk) begin
      received_t seen;
      if (reset_acted && !$isunknown(phy_tx[g]) && ret_preskew[g] == '0) begin
        seen = classify(phy_tx[g]);
        if (seen.kind == KIND_FRAME || seen.kind == KIND_STATUS) begin
          if (cycle - training_last > 64)
            training_from = cycle;
          training_last = cycle;
        end else if (seen.kind == KIND_MARKER && training_from >= 0 && cycle - training_from < 10) begin
          fail($sformatf("group %0d: marker sent %0d cycles after training began", g, cycle - training_from));
        end
      end
    end

    // Every 64 cycles the neighbour's words put 00, F0, 0F on lane 16, a frame
    // edge four bits off the lane's alignment, which a trained aligner ignores.
    function automatic logic [127:0] bait_data(int step);
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      for (int c = 0; c < COLUMNS; c++) begin
        bit high;
        high = (step == 1 && c >= 2) || (step == 2 && c < 2);
        data[32*c + 26 +: 6] = high ? 6'b000011 : 6'b000010;
      end
      return data;
    endfunction

    // traffic on both dies
    function automatic logic [3:0] pick_valid();
      logic [3:0] valid;
      if (force_on)
        return forced_valid[g];
      if (!traffic_on)
        return 4'h0;
      if (full_valid || (epoch >= START_COUNT - 64 && epoch <= START_COUNT + 64))
        return 4'hF;
      for (int c = 0; c < COLUMNS; c++)
        valid[c] = ($urandom % 100) < valid_percent;
      return valid;
    endfunction

    always @(posedge core_clk) begin
      sb[g].record_offer(sched, tx_valid[g], tx_data[g], cycle);
      offered_before[g][sched] = offered_words[g];
      if (count_drops)
        for (int c = 0; c < COLUMNS; c++)
          offered_words[g] += int'(tx_valid[g][c]);
      tx_valid[g] <= pick_valid();
      tx_data[g]  <= {$urandom, $urandom, $urandom, $urandom};
      if (bait_on && cycle % 64 < 3) begin
        ntx_valid <= 4'hF;
        ntx_data  <= bait_data(int'(cycle % 64));
      end else begin
        ntx_valid <= pick_valid();
        ntx_data  <= {$urandom, $urandom, $urandom, $urandom};
      end
    end

    // flits sent by the neighbour
    always @(posedge core_clk) begin
      if (sent_strobe) begin
        sb[g].record_sent(sent_stamp, sent_lanes, cycle - 1);
        if (nbr_first_offer[g] < 0 && deliver(sent_lanes).valid != 4'h0 && neighbour.tx_open)
          nbr_first_offer[g] = int'(epoch) - 2;
      end
    end

    // extender transmit, seen at the neighbour
    always @(posedge core_clk) begin
      logic [3:0]   valid;
      logic [127:0] data;
      if (rx_strobe && check_tx[g] && (rx_flit.kind == KIND_DATA || rx_flit.kind == KIND_MARKER)) begin
        if (!rx_port_ok)
          fail($sformatf("group %0d: %s flit %02h (stamp field %02h) left phy_tx off its pre-skew schedule, count now %02h",
                         g, rx_flit.kind.name(), rx_stamp, rx_flit.stamp, sched));
        if (rx_port_latency > TX_LATENCY_MAX)
          fail($sformatf("group %0d: transmit latency %0d above %0d", g, rx_port_latency, TX_LATENCY_MAX));
        if (rx_port_latency > worst_tx_latency)
          worst_tx_latency = rx_port_latency;
      end
      if (rx_strobe && check_tx[g] && rx_flit.kind == KIND_DATA) begin
        if (!sb[g].offered_for(rx_stamp, cycle, valid, data)) begin
          if (rx_flit.words.valid != 4'h0)
            fail($sformatf("group %0d: extender sent words %h with timestamp %02h that were never offered",
                           g, rx_flit.words.valid, rx_stamp));
        end else if (rx_flit.words.valid == valid && rx_flit.words.data == data) begin
          if (valid != 4'h0) begin
            sent_count[g]++;
            if (dut_first_offer[g] < 0) begin
              dut_first_offer[g] = int'(epoch) - int'(8'(sched - rx_stamp)) - 1;
              dropped_expect[g]  = offered_before[g][8'(rx_stamp - 8'd1)];
            end
            if (window_on)
              window_tx_words[g] += $countones(valid);
          end
        end else if (rx_flit.words.valid == 4'h0) begin
          if (strict_tx[g] && valid != 4'h0 && dut_first_offer[g] >= 0 &&
              int'(epoch) - int'(8'(sched - rx_stamp)) - 1 > dut_first_offer[g])
            fail($sformatf("group %0d: words %h offered for timestamp %02h were dropped", g, valid, rx_stamp));
        end else begin
          fail($sformatf("group %0d: timestamp %02h carried %h/%h, offered %h/%h", g, rx_stamp,
                         rx_flit.words.valid, rx_flit.words.data, valid, data));
        end
      end
    end

    // extender receive, at tile_rx
    always @(posedge core_clk) begin
      delivery_t  due;
      logic [7:0] stamp;
      if (xcheck_on && $isunknown(rx_valid[g]))
        fail($sformatf("group %0d: tile_rx_valid unknown", g));
      if (xcheck_on && $isunknown(phy_tx[g]))
        fail($sformatf("group %0d: phy_tx_data unknown", g));
      stamp = sched - 8'(offset_l[g]) - 8'(RELEASE_DELAY);
      due   = sb[g].expected_rx(sched, offset_l[g], cycle);
      if (rx_quiet[g] && rx_valid[g] !== 4'h0)
        fail($sformatf("group %0d: tile_rx_valid %h while the lane group must be closed", g, rx_valid[g]));
      for (int c = 0; c < COLUMNS && reset_acted; c++) begin
        if (rx_valid[g][c] === 1'b1) begin
          if (!due.valid[c])
            fail($sformatf("group %0d column %0d: word %08h delivered at count %02h with nothing due",
                           g, c, rx_data[g][32*c +: 32], sched));
          else if (rx_data[g][32*c +: 32] !== due.data[32*c +: 32])
            fail($sformatf("group %0d column %0d: delivered %08h at count %02h, due %08h",
                           g, c, rx_data[g][32*c +: 32], sched, due.data[32*c +: 32]));
          else begin
            delivered[g]++;
            if (window_on)
              window_rx_words[g]++;
          end
        end else if (due.valid[c]) begin
          missing[g]++;
          if (strict_rx[g])
            fail($sformatf("group %0d column %0d: word %08h due at count %02h not delivered",
                           g, c, due.data[32*c +: 32], sched));
        end
      end
      // every released codeword counts, idle slots too
      if (strict_rx[g])
        for (int c = 0; c < COLUMNS; c++) begin
          exp_corrected[g][c]   += int'(due.corrected[c]);
          exp_uncorrected[g][c] += int'(due.uncorrected[c]);
        end
      if (latency_check[g] && due.valid != 4'h0) begin
        int latency;
        latency = int'(8'(stamp + 8'(latency_w[g]) + 8'(RELEASE_DELAY) - neighbour.cap_sched[stamp]));
        if (latency > worst_rx_latency)
          worst_rx_latency = latency;
        if (latency > RX_LATENCY_MAX)
          fail($sformatf("group %0d: receive latency %0d above %0d", g, latency, RX_LATENCY_MAX));
      end
    end
  end

  // ==========================================================================
  // Procedures
  // ==========================================================================
  task automatic set_defaults();
    for (int g = 0; g < GROUPS; g++) begin
      fwd_latency[g]    = 6;
      fwd_skew[g]       = '0;
      fwd_bit_offset[g] = '0;
      fwd_phase_ps[g]   = 150 + 90 * g;
      drift_step_ps[g]  = 0;
      phy_stop[g]       = 1'b0;
      phy_stop_lose[g]  = 1'b1;
      ret_latency[g]    = 5;
      ret_skew[g]       = '0;
      ret_preskew[g]    = '0;
      flip_mask[g]      = '0;
      dead_lane_en[g]   = 1'b0;
      dead_lane[g]      = '0;
      dead_value[g]     = 1'b0;
      marker_fault[g]   = 3'd0;
      train_frames[g]   = 2;
      echo_delay[g]     = 4;
      hide_flag[g]      = 1'b0;
      nbr_retrain[g]    = 1'b0;
      offset_l[g]       = 0;
      strict_rx[g]      = 1'b0;
      strict_tx[g]      = 1'b0;
      rx_quiet[g]       = 1'b0;
      check_tx[g]       = 1'b1;
      latency_check[g]  = 1'b0;
      latency_w[g]      = 0;
      offered_words[g]  = 0;
      dropped_expect[g] = 0;
      dut_first_offer[g] = -1;
      nbr_first_offer[g] = -1;
      missing[g]        = 0;
      delivered[g]      = 0;
      sent_count[g]     = 0;
      window_rx_words[g] = 0;
      window_tx_words[g] = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        exp_corrected[g][c]   = 0;
        exp_uncorrected[g][c] = 0;
      end
      sb[g] = new(g);
    end
    target_latency   = 8'd40;
    neighbour_arm    = 1'b0;
    nbr_deaf         = 1'b0;
    echo_plan        = 1'b0;
    stop_watch       = 1'b0;
    traffic_on       = 1'b0;
    force_on         = 1'b0;
    watch_lock       = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      forced_valid[g] = '0;
      echo_cycle[g]   = -1;
      lock_cycle[g]   = -1;
      lock_echo[g]    = -1;
      lock_late[g]    = 1'b0;
      pairs_out[g]    = 0;
      last_rx[g]      = -1;
    end
    full_valid       = 1'b1;
    bait_on          = 1'b0;
    valid_percent    = 80;
    xcheck_on        = 1'b0;
    reset_acted      = 1'b0;
    count_drops      = 1'b0;
    window_on        = 1'b0;
    worst_tx_latency = 0;
    worst_rx_latency = 0;
  endtask

  task automatic release_core_reset(bit probe);
    logic [31:0] value;
    core_rst_n = 1'b1;
    tick(RESET_TO_ACCEPT - 2);
    if (probe) begin
      // sampled one edge early, so it must be ignored
      cfg_in_valid   = 1'b1;
      cfg_in_data    = header(1'b1, TOP, R_TARGET_LATENCY);
      spine_sync     = 1'b1;
      spine_timebase = 8'h11;
    end
    tick();
    count_drops = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      offered_words[g] = 0;
    if (probe) begin
      cfg_in_data    = header(1'b1, TOP, R_IRQ_MASK);
      spine_timebase = 8'h5C;
      tick();
      spine_sync     = 1'b0;
      cfg_in_data    = 32'h0000_005A;
      tick();
      cfg_in_valid   = 1'b0;
      cfg_in_data    = '0;
      tick(2);
      xcheck_on = 1'b1;
      expect_reg(TOP, R_TARGET_LATENCY, 32'hFF, 32'h00, "packet one edge before reset release");
      expect_reg(TOP, R_IRQ_MASK, 32'hFF, 32'h5A, "packet at the first edge after reset release");
      cfg_write(TOP, R_IRQ_MASK, 32'h0);
    end else begin
      tick(4);
      xcheck_on = 1'b1;
    end
  endtask

  task automatic power_up();
    core_rst_n     = 1'b0;
    phy_rx_rst_n   = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
    cfg_in_valid   = 1'b0;
    cfg_in_data    = '0;
    spine_sync     = 1'b0;
    spine_timebase = '0;
    epoch_armed    = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      tx_valid[g] = '0;
      tx_data[g]  = '0;
    end
    // outputs are judged once the held reset has reached every flop
    tick(20);
    reset_acted  = 1'b1;
    phy_rx_rst_n = '1;
    tick(4);
    traffic_on = 1'b1;
    release_core_reset(1'b1);
  endtask

  task automatic spine_pulse(logic [7:0] value);
    spine_sync     = 1'b1;
    spine_timebase = value;
    tick();
    spine_sync     = 1'b0;
  endtask

  // consistent syncs, as the spine repeats them
  task automatic run_cycles(int count);
    for (int i = 0; i < count; i++) begin
      if (sched == 8'hFF && epoch_armed == 1'b0 && i > 0) begin
        spine_sync     = 1'b1;
        spine_timebase = sched + 8'd1;
        tick();
        spine_sync     = 1'b0;
      end else begin
        tick();
      end
    end
  endtask

  // A restart in mid-traffic keeps the schedule, so its sync carries the
  // count that the counters hold anyway.
  task automatic bring_up(int offset, logic [2:0] ctrl [GROUPS], bit keep_count = 1'b0);
    for (int g = 0; g < GROUPS; g++)
      cfg_write(g, R_CTRL, {29'h0, ctrl[g]});
    cfg_write(TOP, R_TARGET_LATENCY, offset);
    cfg_write(TOP, R_START_COUNT, START_COUNT);
    cfg_write(TOP, R_LOCK_CTRL, 32'h1);
    cfg_sync();
    target_latency = 8'(offset);
    neighbour_arm  = 1'b1;
    tick();
    neighbour_arm  = 1'b0;
    tick(3);
    for (int g = 0; g < GROUPS; g++) begin
      offset_l[g]        = offset;
      dut_first_offer[g] = -1;
      nbr_first_offer[g] = -1;
      check_tx[g]        = 1'b1;
    end
    epoch_armed = 1'b1;
    spine_pulse(keep_count ? sched + 8'd1 : 8'hA7);
  endtask

  task automatic bring_up_plain(int offset, bit keep_count = 1'b0);
    logic [2:0] ctrl [GROUPS];
    for (int g = 0; g < GROUPS; g++)
      ctrl[g] = 3'b001;
    bring_up(offset, ctrl, keep_count);
  endtask

  // waits for the start count and turns the strict checks on
  task automatic await_open(bit expect_all = 1'b1);
    while (epoch < START_COUNT + 16)
      run_cycles(1);
    count_drops = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      strict_tx[g] = expect_all;
    run_cycles(offset_l[0] + 16);
    for (int g = 0; g < GROUPS; g++)
      strict_rx[g] = expect_all;
    if (expect_all) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (dut_first_offer[g] < 0)
          fail($sformatf("group %0d: extender never opened tile_tx", g));
        else if (dut_first_offer[g] != nbr_first_offer[g])
          fail($sformatf("group %0d: extender opened with the word of epoch %0d, neighbour with %0d",
                         g, dut_first_offer[g], nbr_first_offer[g]));
      end
      $display("NOTE opened with the word offered at epoch %0d (start count %0d)",
               dut_first_offer[0], START_COUNT);
    end
  endtask

  task automatic read_latencies();
    logic [31:0] value;
    for (int g = 0; g < GROUPS; g++) begin
      cfg_read(g, R_LATENCY, value);
      latency_w[g] = int'(value[7:0]);
      if (!window_ok(offset_l[g], latency_w[g]))
        fail($sformatf("group %0d: running with W %0d outside the window for L %0d", g, latency_w[g], offset_l[g]));
      if (value[15:8] <= value[7:0])
        fail($sformatf("group %0d: round trip %0d not above W %0d", g, value[15:8], value[7:0]));
      if (int'(value[23:16]) < offset_l[g] - latency_w[g] - 1 || int'(value[23:16]) > offset_l[g] - latency_w[g] + 1)
        fail($sformatf("group %0d: occupancy at lock %0d, L - W is %0d", g, value[23:16], offset_l[g] - latency_w[g]));
      $display("NOTE group %0d: W %0d, round trip %0d, occupancy at lock %0d", g, value[7:0], value[15:8], value[23:16]);
    end
  endtask

  task automatic check_running(logic [7:0] running, logic [7:0] lock_error);
    expect_reg(TOP, R_LOCK_STATUS, 32'hFFFFFF, {running, lock_error, running}, "lock status");
    for (int g = 0; g < GROUPS; g++)
      if (running[g])
        expect_reg(g, R_STATUS, 32'h7F, 32'h3F, $sformatf("group %0d status", g));
  endtask

  task automatic check_counters(int group, bit drops);
    logic [31:0] value;
    for (int c = 0; c < COLUMNS; c++) begin
      expect_reg(TOP, counter_address(group, K_CORRECTED + c), 32'hFFFF,
                 exp_corrected[group][c], $sformatf("group %0d corrected count column %0d", group, c));
      expect_reg(TOP, counter_address(group, K_UNCORRECTED + c), 32'hFFFF,
                 exp_uncorrected[group][c], $sformatf("group %0d uncorrected count column %0d", group, c));
    end
    if (drops)
      expect_reg(TOP, counter_address(group, K_DROPPED), 32'hFFFF,
                 dropped_expect[group] > 65535 ? 65535 : dropped_expect[group],
                 $sformatf("group %0d dropped words", group));
  endtask

  task automatic measure_window(int length);
    for (int g = 0; g < GROUPS; g++) begin
      window_rx_words[g] = 0;
      window_tx_words[g] = 0;
    end
    $display("FIGURE steady_start_ns %0d", int'($realtime));
    window_on = 1'b1;
    run_cycles(length);
    window_on = 1'b0;
    $display("FIGURE steady_end_ns %0d", int'($realtime));
    window_cycles = length;
  endtask

  function automatic int least_bits(int unsigned words [GROUPS]);
    int least;
    least = 1 << 30;
    for (int g = 0; g < GROUPS; g++)
      if (int'((64'(words[g]) * 32) / window_cycles) < least)
        least = int'((64'(words[g]) * 32) / window_cycles);
    return least;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    full_valid = 1'b1;
    bait_on    = 1'b1;
    bring_up_plain(40);
    await_open();
    read_latencies();
    for (int g = 0; g < GROUPS; g++)
      latency_check[g] = 1'b1;
    run_cycles(64);
    measure_window(512);
    $display("FIGURE tx_payload_bits_per_cycle %0d", least_bits(window_tx_words));
    $display("FIGURE rx_payload_bits_per_cycle %0d", least_bits(window_rx_words));
    if (least_bits(window_tx_words) != 128 || least_bits(window_rx_words) != 128)
      fail("payload below 128 bits per cycle in the steady window");
    run_cycles(64);
    check_running(8'hFF, 8'h00);
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(g, R_ERR_FLAGS, 32'h7FF, 32'h400, $sformatf("group %0d error flags", g));
      check_counters(g, 1'b1);
    end
  endtask

  task automatic test_bringup();
    logic [31:0] value;
    full_valid    = 1'b0;
    bait_on       = 1'b1;
    valid_percent = 70;
    for (int g = 0; g < GROUPS; g++) begin
      fwd_latency[g]  = 3 + 5 * g;
      ret_latency[g]  = 30 - 4 * g;
      train_frames[g] = (g % 4 == 0) ? 1 : 3 * g;
      echo_delay[g]   = 2 + 9 * g;
      hide_flag[g]    = g == 2 || g == 5;
    end
    bring_up_plain(60);
    await_open();
    read_latencies();
    for (int g = 1; g < GROUPS; g++) begin
      int step;
      step = (latency_w[g] - fwd_latency[g]) - (latency_w[0] - fwd_latency[0]);
      if (step < -1 || step > 1)
        fail($sformatf("group %0d: W %0d does not follow its channel latency %0d", g, latency_w[g], fwd_latency[g]));
    end
    run_cycles(300);
    check_running(8'hFF, 8'h00);
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(g, R_ERR_FLAGS, 32'h7FF, 32'h400, $sformatf("group %0d error flags", g));
      check_counters(g, 1'b1);
    end
  endtask

  task automatic test_skew();
    logic [2:0] ctrl [GROUPS];
    for (int g = 0; g < GROUPS; g++) begin
      ctrl[g] = 3'b001;
      for (int l = 0; l < LANES; l++) begin
        int skew;
        int preskew;
        skew    = (l + g) % DESKEW_DEPTH;
        preskew = (3 * l + g) % 16;
        fwd_skew[g][4*l +: 4]       = 4'(skew);
        fwd_bit_offset[g][3*l +: 3] = 3'((l + 3 * g) % 8);
        ret_skew[g][4*l +: 4]       = 4'((l * 5 + g) % 4);
        ret_preskew[g][4*l +: 4]    = 4'(preskew >= DESKEW_DEPTH ? DESKEW_DEPTH - 1 : preskew);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 3; j++) begin
        logic [31:0] preskew;
        preskew = '0;
        for (int i = 0; i < 8; i++)
          if (8 * j + i < LANES)
            preskew[4*i +: 4] = 4'((3 * (8 * j + i) + g) % 16);
        cfg_write(g, R_PRESKEW0 + 8'(j), preskew);
        expect_reg(g, R_PRESKEW0 + 8'(j), 32'hFFFFFFFF, j == 2 ? preskew & 32'hFFFF : preskew,
                   $sformatf("group %0d pre-skew %0d", g, j));
      end
    end
    // lane groups 4 and 6 take their alignment and deskew from registers
    for (int g = 4; g < GROUPS; g += 2) begin
      int latest;
      latest = 0;
      for (int l = 0; l < LANES; l++)
        if (int'(fwd_skew[g][4*l +: 4]) > latest)
          latest = int'(fwd_skew[g][4*l +: 4]);
      for (int j = 0; j < 3; j++) begin
        logic [31:0] align;
        logic [31:0] deskew;
        align  = '0;
        deskew = '0;
        for (int i = 0; i < 8; i++) begin
          if (8 * j + i < LANES) begin
            align[4*i +: 3]  = fwd_bit_offset[g][3*(8*j+i) +: 3];
            deskew[4*i +: 4] = 4'(latest - int'(fwd_skew[g][4*(8*j+i) +: 4]));
          end
        end
        cfg_write(g, R_ALIGN0 + 8'(j), align | 32'h8888_8888);
        expect_reg(g, R_ALIGN0 + 8'(j), 32'hFFFFFFFF, j == 2 ? align & 32'hFFFF : align,
                   $sformatf("group %0d align %0d", g, j));
        cfg_write(g, R_DESKEW0 + 8'(j), deskew);
      end
      ctrl[g] = 3'b111;
    end

    // With both overrides the receiver is trained as soon as the settings are
    // taken, before the neighbour sends any frame.
    for (int g = 4; g < GROUPS; g += 2)
      cfg_write(g, R_CTRL, 32'h7);
    cfg_sync();
    run_cycles(40);
    for (int g = 0; g < GROUPS; g++)
      expect_reg(g, R_STATUS, 32'h1, 32'(ctrl[g] == 3'b111), $sformatf("group %0d trained before any frame", g));

    full_valid = 1'b1;
    bring_up(40, ctrl);
    await_open();
    read_latencies();
    run_cycles(300);
    check_running(8'hFF, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      expect_reg(g, R_ERR_FLAGS, 32'h7FF, 32'h400, $sformatf("group %0d error flags", g));
  endtask

  task automatic wait_running(int group, int limit);
    logic [31:0] value;
    int          waited;
    waited = 0;
    do begin
      run_cycles(8);
      waited += 8;
      cfg_read(TOP, R_LOCK_STATUS, value);
    end while (value[16 + group] && waited < 400);
    if (value[16 + group])
      fail($sformatf("group %0d never left running", group));
    do begin
      run_cycles(32);
      waited += 32;
      cfg_read(TOP, R_LOCK_STATUS, value);
    end while (!value[16 + group] && waited < limit);
    if (!value[16 + group])
      fail($sformatf("group %0d did not return to running", group));
    else
      $display("NOTE group %0d running again after about %0d cycles", group, waited);
  endtask

  // receive clocks of lane groups 0, 1 and 6
  task automatic hold_clocks(int cycles);
    phy_stop[0] = 1'b1;
    phy_stop[1] = 1'b1;
    phy_stop[6] = 1'b1;
    tick(cycles);
    phy_stop[0] = 1'b0;
    phy_stop[1] = 1'b0;
    phy_stop[6] = 1'b0;
  endtask

  task automatic test_drift();
    logic [31:0] value;
    int          held [3];
    held = '{0, 1, 6};
    full_valid = 1'b0;
    valid_percent = 90;
    for (int g = 0; g < GROUPS; g++)
      fwd_latency[g] = 10;
    bring_up_plain(40);
    await_open();
    read_latencies();

    // slow drift over two whole periods and back, no slip
    drift_step_ps[0] = 8;
    drift_step_ps[3] = -6;
    run_cycles(2 * period_ps / 8);
    drift_step_ps[0] = 0;
    run_cycles(2 * period_ps / 6 - 2 * period_ps / 8);
    drift_step_ps[3] = 0;
    drift_step_ps[0] = -8;
    run_cycles(2 * period_ps / 8);
    drift_step_ps[0] = 0;
    run_cycles(64);

    // The receive clock holds while the data waits. Four entries stay inside
    // the monitor's limit, seven are one excursion beyond it. W stays as
    // measured, since no marker pair comes.
    phy_stop_lose[0] = 1'b0;
    phy_stop_lose[1] = 1'b0;
    phy_stop_lose[6] = 1'b0;
    hold_clocks(2);
    run_cycles(40);
    hold_clocks(2);
    run_cycles(64);
    foreach (held[i])
      expect_reg(held[i], R_ERR_FLAGS, 32'h100, 32'h000, $sformatf("group %0d slip flag after a four-entry slip", held[i]));
    hold_clocks(2);
    run_cycles(40);
    hold_clocks(1);
    run_cycles(64);
    foreach (held[i]) begin
      int g;
      g = held[i];
      expect_reg(g, R_ERR_FLAGS, 32'h100, 32'h100, $sformatf("group %0d slip flag after a seven-entry slip", g));
      expect_reg(TOP, counter_address(g, K_SLIP), 32'hFFFF, 32'h1, $sformatf("group %0d slip count", g));
      expect_reg(g, R_LATENCY, 32'hFF, latency_w[g], $sformatf("group %0d W after the slips", g));
    end
    for (int g = 2; g < GROUPS; g++)
      if (g != 6)
        expect_reg(g, R_ERR_FLAGS, 32'h100, 32'h000, $sformatf("group %0d slip flag", g));
    phy_stop_lose[0] = 1'b1;
    cfg_write(0, R_ERR_FLAGS, 32'h100);

    // Stopped receive clocks: data lost, the lane groups must retrain alone.
    // Release of group 0 stops on the loss (12 cycles after the stop), well
    // before the entries already written run out.
    strict_rx[0] = 1'b0;
    strict_tx[0] = 1'b0;
    strict_rx[2] = 1'b0;
    strict_tx[2] = 1'b0;
    strict_rx[5] = 1'b0;
    strict_tx[5] = 1'b0;
    phy_stop[0]  = 1'b1;
    phy_stop[2]  = 1'b1;
    phy_stop[5]  = 1'b1;
    run_cycles(14);
    rx_quiet[0]  = 1'b1;
    run_cycles(26);
    phy_stop[0]  = 1'b0;
    phy_stop[2]  = 1'b0;
    phy_stop[5]  = 1'b0;
    rx_quiet[0]  = 1'b0;
    begin
      int waited;
      bit untrained;
      waited    = 0;
      untrained = 1'b0;
      while (!untrained && waited < 300) begin
        cfg_read(0, R_STATUS, value);
        untrained = !value[0];
        waited += 17;
      end
      if (!untrained)
        fail("group 0 receiver still trained after the retrain that its loss started");
    end
    wait_running(2, 3000);
    begin
      int waited;
      waited = 0;
      do begin
        run_cycles(32);
        waited += 32;
        cfg_read(TOP, R_LOCK_STATUS, value);
      end while (!(value[16] && value[16 + 5]) && waited < 3000);
      if (!value[16])
        fail("group 0 did not return to running");
      if (!value[16 + 5])
        fail("group 5 did not return to running");
    end
    expect_reg(0, R_ERR_FLAGS, 32'h100, 32'h100, "group 0 slip flag after release stopped on the loss");
    run_cycles(offset_l[2] + 40);
    strict_rx[0] = 1'b1;
    strict_tx[0] = 1'b1;
    strict_rx[2] = 1'b1;
    strict_tx[2] = 1'b1;
    strict_rx[5] = 1'b1;
    strict_tx[5] = 1'b1;
    expect_reg(0, R_OFFSET, 32'hFF, offset_l[0], "group 0 offset kept over a retrain");
    expect_reg(2, R_OFFSET, 32'hFF, offset_l[2], "group 2 offset kept over a retrain");
    run_cycles(200);
    check_running(8'hFF, 8'h00);
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int          framed [4];
    framed = '{2, 3, 5, 7};
    full_valid    = 1'b0;
    valid_percent = 75;
    // first marker pair: single errors on groups 0 and 1, a double error in
    // the second marker on group 2, timestamps not consecutive on group 3,
    // three errors with syndrome 41 in the first marker on group 5
    marker_fault[0] = 3'd1;
    marker_fault[1] = 3'd1;
    marker_fault[2] = 3'd2;
    marker_fault[3] = 3'd3;
    marker_fault[5] = 3'd4;
    // group 7 corrupts every pair until a retry just meets the start count
    marker_fault[7] = 3'd2;
    bring_up_plain(40);
    begin
      int first [6];
      for (int g = 0; g < 6; g++)
        first[g] = g == 4 ? 1 : -1;
      while (epoch < 1800 && (first[0] < 0 || first[1] < 0 || first[2] < 0 || first[3] < 0 || first[5] < 0)) begin
        tick();
        if (first[0] < 0 && lane[0].neighbour.marker_pairs_sent > 0) begin first[0] = 1; marker_fault[0] = 3'd0; end
        if (first[1] < 0 && lane[1].neighbour.marker_pairs_sent > 0) begin first[1] = 1; marker_fault[1] = 3'd0; end
        if (first[2] < 0 && lane[2].neighbour.marker_pairs_sent > 0) begin first[2] = 1; marker_fault[2] = 3'd0; end
        if (first[3] < 0 && lane[3].neighbour.marker_pairs_sent > 0) begin first[3] = 1; marker_fault[3] = 3'd0; end
        if (first[5] < 0 && lane[5].neighbour.marker_pairs_sent > 0) begin first[5] = 1; marker_fault[5] = 3'd0; end
      end
    end
    while (epoch < START_COUNT - 300)
      tick();
    marker_fault[7] = 3'd0;
    while (epoch < START_COUNT && lane[7].neighbour.lock_marker_cycle < 0)
      tick();
    $display("NOTE group 7 neighbour announced its lock at epoch %0d after retries", epoch);
    if (epoch < START_COUNT - 300 || epoch >= START_COUNT)
      fail("group 7: the late retry did not lock before the start count");
    await_open();
    read_latencies();
    foreach (framed[i]) begin
      int g;
      g = framed[i];
      cfg_read(TOP, counter_address(g, K_FRAMING), value);
      if (value[15:0] == 0)
        fail($sformatf("group %0d: a marker pair with uncorrectable errors was not counted as framing", g));
      expect_reg(g, R_ERR_FLAGS, 32'h200, 32'h200, $sformatf("group %0d framing flag", g));
      cfg_write(g, R_ERR_FLAGS, 32'h200);
      expect_reg(g, R_ERR_FLAGS, 32'h200, 32'h000, $sformatf("group %0d framing flag cleared", g));
    end

    // single errors on group 4, double errors with the valid bit and single
    // errors on group 5, three errors with syndrome 40 or 41 on group 2
    for (int i = 0; i < 24; i++) begin
      int column;
      int position;
      column   = i % 4;
      position = (i * 7) % 40;
      flip_mask[4] = '0;
      flip_mask[4][flit_bit(column, position)] = 1'b1;
      flip_mask[5] = '0;
      if (i % 2) begin
        flip_mask[5][flit_bit((i / 2) % 4, (i * 7 + 3) % 40)] = 1'b1;
      end else begin
        flip_mask[5][flit_bit((i / 2) % 4, 39)] = 1'b1;
        flip_mask[5][flit_bit((i / 2) % 4, (i * 5 + 1) % 39)] = 1'b1;
      end
      flip_mask[2] = '0;
      flip_mask[2][flit_bit(column, 1)] = 1'b1;
      flip_mask[2][flit_bit(column, 8)] = 1'b1;
      flip_mask[2][flit_bit(column, (i % 2) ? 32 : 33)] = 1'b1;
      flip_mask[0] = '0;
      if (i % 2) begin
        flip_mask[0][flit_bit(column, position)] = 1'b1;
        flip_mask[0][flit_bit((column + 1) % 4, (position + 11) % 40)] = 1'b1;
      end else begin
        flip_mask[0][flit_bit((i / 2) % 4, 39)] = 1'b1;
        flip_mask[0][flit_bit((i / 2) % 4, (i * 5 + 1) % 39)] = 1'b1;
      end
      tick();
      flip_mask[0] = '0;
      flip_mask[2] = '0;
      flip_mask[4] = '0;
      flip_mask[5] = '0;
      run_cycles(5);
    end

    // dead lane on group 6, stuck at zero then at one
    dead_lane[6]    = 5'd7;
    dead_value[6]   = 1'b0;
    dead_lane_en[6] = 1'b1;
    run_cycles(20);
    dead_value[6]   = 1'b1;
    run_cycles(20);
    dead_lane_en[6] = 1'b0;
    run_cycles(offset_l[0] + 20);

    for (int g = 0; g < GROUPS; g++)
      check_counters(g, 1'b0);
    expect_reg(4, R_ERR_FLAGS, 32'h0FF, 32'h00F, "group 4 error flags");
    expect_reg(5, R_ERR_FLAGS, 32'h0FF, 32'h0FF, "group 5 error flags");
    expect_reg(2, R_ERR_FLAGS, 32'h0FF, 32'h0F0, "group 2 error flags");

    // each flag of group 0 cleared alone by writing one
    begin
      logic [10:0] left;
      left = 11'h4FF;
      expect_reg(0, R_ERR_FLAGS, 32'h7FF, 32'(left), "group 0 error flags");
      for (int b = 0; b < 11; b++) begin
        if (left[b]) begin
          cfg_write(0, R_ERR_FLAGS, 32'(1) << b);
          left[b] = 1'b0;
          expect_reg(0, R_ERR_FLAGS, 32'h7FF, 32'(left), $sformatf("group 0 error flags after clearing bit %0d", b));
        end
      end
    end

    // A clear of group 4's first counter leaves group 0's alone while group 0
    // counts a double error in column 3 of every flit.
    flip_mask[0][flit_bit(3, 3)] = 1'b1;
    flip_mask[0][flit_bit(3, 5)] = 1'b1;
    run_cycles(offset_l[0] + 10);
    expect_reg(TOP, counter_address(0, K_CORRECTED), 32'hFFFF, exp_corrected[0][0],
               "group 0 corrected count column 0 while column 3 counts");
    cfg_write(TOP, counter_address(4, K_CORRECTED), 32'h0);
    exp_corrected[4][0] = 0;
    expect_reg(TOP, counter_address(4, K_CORRECTED), 32'hFFFF, 32'h0, "group 4 corrected count column 0 cleared");
    expect_reg(TOP, counter_address(0, K_CORRECTED), 32'hFFFF, exp_corrected[0][0],
               "group 0 corrected count column 0 after a clear of group 4's");
    flip_mask[0] = '0;
    run_cycles(offset_l[0] + 10);
    check_counters(0, 1'b0);
    check_counters(4, 1'b0);
    check_running(8'hFF, 8'h00);
  endtask

  task automatic test_phy_reset();
    logic [31:0] value;
    logic [31:0] framing;
    full_valid    = 1'b0;
    valid_percent = 85;
    bring_up_plain(40);
    await_open();
    read_latencies();
    run_cycles(100);
    cfg_read(TOP, counter_address(3, K_FRAMING), framing);
    strict_rx[3]    = 1'b0;
    strict_tx[3]    = 1'b0;
    phy_rx_rst_n[3] = 1'b0;
    tick(12);
    phy_rx_rst_n[3] = 1'b1;
    cfg_read(3, R_STATUS, value);
    if (value[0])
      fail("group 3 still trained after its receive reset");
    // the loss is cleared again by the retrain it starts
    run_cycles(16);
    cfg_read(TOP, R_LOCK_STATUS, value);
    if (value[16 + 3])
      fail("group 3 still running after its receive reset");
    wait_running(3, 4000);
    run_cycles(offset_l[3] + 40);
    strict_rx[3] = 1'b1;
    strict_tx[3] = 1'b1;
    run_cycles(200);
    expect_reg(TOP, counter_address(3, K_FRAMING), 32'hFFFF, framing + 1, "group 3 framing count after its receive reset");
    expect_reg(3, R_OFFSET, 32'hFF, offset_l[3], "group 3 offset kept");

    // the neighbour of group 6 retrains on its own
    strict_rx[6]   = 1'b0;
    strict_tx[6]   = 1'b0;
    nbr_retrain[6] = 1'b1;
    tick();
    nbr_retrain[6] = 1'b0;
    wait_running(6, 4000);
    run_cycles(offset_l[6] + 40);
    strict_rx[6] = 1'b1;
    strict_tx[6] = 1'b1;
    run_cycles(200);
    expect_reg(6, R_OFFSET, 32'hFF, offset_l[6], "group 6 offset kept");
    check_running(8'hFF, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      if (g != 3 && g != 6)
        expect_reg(g, R_ERR_FLAGS, 32'h3FF, 32'h000, $sformatf("group %0d undisturbed", g));
  endtask

  // every register of the lane groups and the top set before a core reset
  task automatic write_registers();
    for (int g = 0; g < GROUPS; g++) begin
      cfg_write(g, R_CTRL, 32'h7);
      cfg_write(g, R_OFFSET, 32'hFF);
      cfg_write(g, R_ERR_MASK, 32'h7FF);
      for (int j = 0; j < 3; j++) begin
        cfg_write(g, R_PRESKEW0 + 8'(j), 32'hFFFF_FFFF);
        cfg_write(g, R_ALIGN0 + 8'(j), 32'hFFFF_FFFF);
        cfg_write(g, R_DESKEW0 + 8'(j), 32'hFFFF_FFFF);
      end
    end
    cfg_write(TOP, R_TARGET_LATENCY, 32'hFF);
    cfg_write(TOP, R_START_COUNT, 32'hFF_FFFF);
    cfg_write(TOP, R_IRQ_MASK, 32'hFF);
    cfg_sync();
  endtask

  // Dropped words are counted as soon as reset ends, so that counter and
  // its flag are left out.
  task automatic check_reset_values();
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(g, R_CTRL, 32'hFFFFFFFF, 0, $sformatf("group %0d control reset value", g));
      expect_reg(g, R_OFFSET, 32'hFFFFFFFF, 0, $sformatf("group %0d offset reset value", g));
      expect_reg(g, R_ERR_MASK, 32'hFFFFFFFF, 0, $sformatf("group %0d error mask reset value", g));
      expect_reg(g, R_STATUS, 32'hFFFFFFFF, 0, $sformatf("group %0d status reset value", g));
      expect_reg(g, R_ERR_FLAGS, 32'hFFFFFBFF, 0, $sformatf("group %0d error flags reset value", g));
      for (int j = 0; j < 3; j++) begin
        expect_reg(g, R_PRESKEW0 + 8'(j), 32'hFFFFFFFF, 0, $sformatf("group %0d pre-skew %0d reset value", g, j));
        expect_reg(g, R_ALIGN0 + 8'(j), 32'hFFFFFFFF, 0, $sformatf("group %0d align %0d reset value", g, j));
        expect_reg(g, R_DESKEW0 + 8'(j), 32'hFFFFFFFF, 0, $sformatf("group %0d deskew %0d reset value", g, j));
      end
      for (int k = K_CORRECTED; k < K_DROPPED; k++)
        expect_reg(TOP, counter_address(g, k), 32'hFFFFFFFF, 0, $sformatf("group %0d counter %0d reset value", g, k));
    end
    expect_reg(TOP, R_LOCK_CTRL, 32'hFFFFFFFF, 0, "lock control reset value");
    expect_reg(TOP, R_TARGET_LATENCY, 32'hFFFFFFFF, 0, "target latency reset value");
    expect_reg(TOP, R_START_COUNT, 32'hFFFFFFFF, 0, "start count reset value");
    expect_reg(TOP, R_LOCK_STATUS, 32'hFFFFFFFF, 0, "lock status reset value");
    expect_reg(TOP, R_IRQ_MASK, 32'hFFFFFFFF, 0, "interrupt mask reset value");
    expect_reg(TOP, R_CFG_STATUS, 32'hFFFFFFFF, 0, "configuration status reset value");
    if (spine_irq !== 1'b0)
      fail("spine_irq not low after reset");
  endtask

  // status, error flags and framing counts, all clear after a core reset
  task automatic check_reset_quiet(string when);
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(g, R_STATUS, 32'hFFFFFFFF, 0, $sformatf("group %0d status %s", g, when));
      expect_reg(g, R_ERR_FLAGS, 32'h3FF, 0, $sformatf("group %0d error flags %s", g, when));
      expect_reg(TOP, counter_address(g, K_FRAMING), 32'hFFFF, 0, $sformatf("group %0d framing count %s", g, when));
    end
  endtask

  task automatic test_core_reset();
    full_valid    = 1'b0;
    valid_percent = 85;

    // A core reset of one cycle while every receiver is trained on its
    // overrides and holds no timestamp: nothing may count as a loss.
    for (int g = 0; g < GROUPS; g++)
      cfg_write(g, R_CTRL, 32'h7);
    cfg_sync();
    run_cycles(40);
    for (int g = 0; g < GROUPS; g++)
      expect_reg(g, R_STATUS, 32'hFF, 32'h01, $sformatf("group %0d trained on its overrides", g));
    core_rst_n = 1'b0;
    xcheck_on  = 1'b0;
    tick();
    release_core_reset(1'b0);
    run_cycles(50);
    check_reset_quiet("after a one-cycle core reset");

    bring_up_plain(40);
    await_open();
    run_cycles(100);
    for (int g = 0; g < GROUPS; g++) begin
      strict_rx[g] = 1'b0;
      strict_tx[g] = 1'b0;
      check_tx[g]  = 1'b0;
    end
    write_registers();
    core_rst_n = 1'b0;
    xcheck_on  = 1'b0;
    tick(3);
    for (int g = 0; g < GROUPS; g++)
      rx_quiet[g] = 1'b1;
    tick(10);
    release_core_reset(1'b1);
    run_cycles(50);
    check_reset_values();

    // A second core reset inside every receive reset. The framing events of
    // the receive resets fall before it, and none may follow its release.
    phy_rx_rst_n = '0;
    run_cycles(20);
    core_rst_n = 1'b0;
    xcheck_on  = 1'b0;
    tick(10);
    release_core_reset(1'b0);
    run_cycles(20);
    phy_rx_rst_n = '1;
    run_cycles(50);
    check_reset_quiet("after a core reset inside the receive resets");

    for (int g = 0; g < GROUPS; g++)
      rx_quiet[g] = 1'b0;
    bring_up_plain(44);
    await_open();
    read_latencies();
    run_cycles(200);
    check_running(8'hFF, 8'h00);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] words [$];
    check_reset_values();

    // write and read back
    for (int g = 0; g < GROUPS; g++) begin
      cfg_write(g, R_OFFSET, 32'hFFFF_FF00 | 32'(g * 17 + 3));
      cfg_write(g, R_ERR_MASK, 32'hFFFF_FFFF);
      cfg_write(g, R_STATUS, 32'hFFFF_FFFF);
      cfg_write(g, 8'h06, 32'h1234_5678);
      cfg_write(g, R_DESKEW0 + 8'd2, 32'hFFFF_FFFF);
    end
    for (int g = 0; g < GROUPS; g++) begin
      expect_reg(g, R_OFFSET, 32'hFFFFFFFF, 32'(g * 17 + 3), "offset write");
      expect_reg(g, R_ERR_MASK, 32'hFFFFFFFF, 32'h7FF, "error mask write");
      expect_reg(g, R_STATUS, 32'hFFFFFFFF, 0, "status is read-only");
      expect_reg(g, 8'h06, 32'hFFFFFFFF, 0, "unmapped address");
      expect_reg(g, R_DESKEW0 + 8'd2, 32'hFFFFFFFF, 32'hFFFF, "deskew lanes 20 to 23 absent");
    end
    cfg_write(TOP, R_TARGET_LATENCY, 32'hFFFF_FF2C);
    cfg_write(TOP, R_START_COUNT, 32'hFFFF_FFFF);
    cfg_write(9, R_CTRL, 32'h7);
    expect_reg(TOP, R_TARGET_LATENCY, 32'hFFFFFFFF, 32'h2C, "target latency");
    expect_reg(TOP, R_START_COUNT, 32'hFFFFFFFF, 32'hFFFFFF, "start count");
    expect_reg(9, R_CTRL, 32'hFFFFFFFF, 0, "target above 8");
    expect_reg(15, R_CTRL, 32'hFFFFFFFF, 0, "target 15");
    expect_reg(TOP, 8'h3F, 32'hFFFFFFFF, 0, "unmapped top address");

    // packets back to back: read, write, read of the written register
    responses_expected += 2;
    cfg_word(header(1'b0, 3, R_OFFSET));
    cfg_word(header(1'b1, 3, R_OFFSET));
    cfg_word(32'h0000_00C4);
    cfg_word(header(1'b0, 3, R_OFFSET));
    cfg_wait_responses(2, words);
    if (words.size() != 2 || words[0] !== 32'(3 * 17 + 3) || words[1] !== 32'hC4)
      fail("back-to-back packets out of order");
    cfg_sync();

    // a burst beyond the queue: what is answered is in order, and a loss sets overflow
    for (int g = 0; g < GROUPS; g++)
      cfg_write(g, R_OFFSET, 32'(g + 1));
    cfg_sync();
    responses_expected += 12;
    for (int i = 0; i < 12; i++)
      cfg_word(header(1'b0, i % 8, R_OFFSET));
    begin
      int waited;
      waited = 0;
      while (waited < 300) begin
        tick();
        waited++;
      end
    end
    begin
      int answered;
      answered = response_queue.size();
      responses_expected = 0;
      for (int i = 0; i < answered; i++) begin
        value = response_queue.pop_front();
        if (i > 0 && value[7:0] == 8'h0)
          fail("burst response out of order");
      end
      cfg_read(TOP, R_CFG_STATUS, value);
      if (value[0] != (answered < 12))
        fail($sformatf("%0d of 12 burst reads answered, overflow flag %0d", answered, value[0]));
      $display("NOTE %0d of 12 back-to-back reads answered", answered);
      cfg_write(TOP, R_CFG_STATUS, 32'h1);
      expect_reg(TOP, R_CFG_STATUS, 32'h1, 32'h0, "overflow cleared by writing one");
    end

    // Bring-up, then the meeting cases with traffic running. The neighbour of
    // group 7 never finishes training, so that group meets the start count
    // in training and stops with a lock error.
    for (int g = 0; g < GROUPS; g++)
      cfg_write(g, R_ERR_MASK, 32'h0);
    full_valid      = 1'b1;
    train_frames[7] = 1 << 30;
    bring_up_plain(40);
    await_open(1'b0);
    for (int g = 0; g < GROUPS - 1; g++) begin
      strict_tx[g] = 1'b1;
      strict_rx[g] = 1'b1;
    end
    rx_quiet[7] = 1'b1;
    expect_reg(TOP, R_LOCK_STATUS, 32'hFFFFFF, 32'h7F807F, "lock status with group 7 untrained at the start count");
    cfg_read(TOP, R_EPOCH, value);
    if (int'(value[23:0]) > int'(epoch) || int'(value[23:0]) < int'(epoch) - 40)
      fail($sformatf("epoch read %0d at bench epoch %0d", value[23:0], epoch));

    // increment and clear of one counter: a double error in column 0 of every flit
    flip_mask[0][flit_bit(0, 3)] = 1'b1;
    flip_mask[0][flit_bit(0, 5)] = 1'b1;
    run_cycles(offset_l[0] + 10);
    cfg_write(TOP, counter_address(0, K_UNCORRECTED), 32'h0);
    cfg_read(TOP, counter_address(0, K_UNCORRECTED), value);
    if (value[15:0] == 16'h0)
      fail("counter read zero right after a clear while it counts every cycle");
    flip_mask[0] = '0;

    // error interrupt through the masks
    cfg_write(0, R_ERR_MASK, 32'h0F0);
    cfg_write(TOP, R_IRQ_MASK, 32'h01);
    cfg_sync();
    run_cycles(8);
    if (spine_irq !== 1'b1)
      fail("spine_irq low with an unmasked error event pending");
    cfg_write(TOP, R_IRQ_MASK, 32'h00);
    cfg_sync();
    run_cycles(8);
    if (spine_irq !== 1'b0)
      fail("spine_irq high with every lane group masked");

    // interrupt status cleared by writing one, where group 7 still drops words
    cfg_write(0, R_ERR_MASK, 32'h0);
    cfg_write(0, R_ERR_FLAGS, 32'h7FF);
    expect_reg(TOP, R_IRQ_STATUS, 32'h81, 32'h81, "interrupt status of groups 0 and 7");
    cfg_write(TOP, R_IRQ_STATUS, 32'hFF);
    expect_reg(TOP, R_IRQ_STATUS, 32'hFF, 32'h80, "interrupt status after writing ones");
    run_cycles(100);
  endtask

  task automatic test_disable();
    logic [31:0] value;
    int          waited;
    full_valid    = 1'b0;
    valid_percent = 85;
    for (int l = 0; l < LANES; l++) begin
      fwd_skew[0][4*l +: 4]       = 4'((l + 5) % 10);
      fwd_bit_offset[0][3*l +: 3] = 3'((3 * l + 1) % 8);
      fwd_skew[4][4*l +: 4]       = 4'((2 * l) % 11);
      fwd_bit_offset[4][3*l +: 3] = 3'((5 * l + 2) % 8);
    end
    bring_up_plain(40);
    await_open();
    read_latencies();
    run_cycles(100);

    // lane group 2 disabled in mid-traffic
    strict_rx[2] = 1'b0;
    strict_tx[2] = 1'b0;
    cfg_write(2, R_CTRL, 32'h0);
    cfg_sync();
    run_cycles(60);
    cfg_read(TOP, R_LOCK_STATUS, value);
    if (value[16 + 2] || value[8 + 2])
      fail($sformatf("group 2 lock status 0x%06h while disabled", value[23:0]));
    expect_reg(2, R_STATUS, 32'h39, 32'h00, "group 2 status while disabled");
    rx_quiet[2] = 1'b1;
    run_cycles(300);
    rx_quiet[2] = 1'b0;

    // enabled again, it retrains alone and comes back
    cfg_write(2, R_CTRL, 32'h1);
    cfg_sync();
    waited = 0;
    do begin
      run_cycles(32);
      waited += 32;
      cfg_read(TOP, R_LOCK_STATUS, value);
    end while (!value[16 + 2] && waited < 3000);
    if (!value[16 + 2])
      fail("group 2 did not return to running after it was enabled again");
    else
      $display("NOTE group 2 running again about %0d cycles after it was enabled", waited);
    run_cycles(offset_l[2] + 40);
    strict_rx[2] = 1'b1;
    strict_tx[2] = 1'b1;
    run_cycles(300);
    expect_reg(2, R_OFFSET, 32'hFF, offset_l[2], "group 2 offset kept over the retrain");
    check_running(8'hFF, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      if (g != 2)
        expect_reg(g, R_ERR_FLAGS, 32'h3FF, 32'h000, $sformatf("group %0d undisturbed", g));
  endtask

  task automatic test_window();
    logic [31:0] value;
    int          measured [GROUPS];
    int          room     [GROUPS];
    int          offset;
    full_valid = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      fwd_latency[g] = 30;
      ret_latency[g] = 4;
    end
    bring_up_plain(60);
    await_open();
    read_latencies();
    for (int g = 0; g < GROUPS; g++)
      measured[g] = latency_w[g];

    // core reset, then each lane group at or beyond a window edge
    for (int g = 0; g < GROUPS; g++) begin
      strict_rx[g] = 1'b0;
      strict_tx[g] = 1'b0;
    end
    core_rst_n = 1'b0;
    xcheck_on  = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      check_tx[g] = 1'b0;
    tick(10);
    release_core_reset(1'b0);
    room   = '{WINDOW_MIN, WINDOW_MAX, WINDOW_MIN, WINDOW_MAX,
              WINDOW_MIN - 1, WINDOW_MAX + 1, WINDOW_MIN, WINDOW_MAX};
    offset = measured[0] + 30;
    for (int g = 0; g < GROUPS; g++) begin
      fwd_latency[g] = 30 + (offset - room[g]) - measured[g];
      ret_latency[g] = offset - 45;
    end
    run_cycles(300);
    bring_up_plain(offset);
    await_open(1'b0);
    for (int g = 0; g < GROUPS; g++) begin
      if (room[g] >= WINDOW_MIN && room[g] <= WINDOW_MAX) begin
        strict_tx[g] = 1'b1;
        strict_rx[g] = 1'b1;
      end else begin
        rx_quiet[g] = 1'b1;
      end
    end
    expect_reg(TOP, R_LOCK_STATUS, 32'hFFFFFF, 32'hCF30CF, "lock status at the window edges");
    for (int g = 0; g < GROUPS; g++)
      if (strict_rx[g] && (dut_first_offer[g] < 0 || nbr_first_offer[g] != dut_first_offer[g]))
        fail($sformatf("group %0d: no common opening at the window edge", g));
    for (int g = 0; g < 4; g++) begin
      cfg_read(g, R_LATENCY, value);
      latency_w[g] = int'(value[7:0]);
      if (offset - latency_w[g] != room[g])
        fail($sformatf("group %0d: L - W is %0d, aimed at %0d", g, offset - latency_w[g], room[g]));
    end
    run_cycles(100);

    // two entries of drift towards each edge
    drift_step_ps[0] = 10;
    drift_step_ps[1] = -10;
    run_cycles(2 * period_ps / 10);
    drift_step_ps[0] = 0;
    drift_step_ps[1] = 0;
    run_cycles(offset + 60);
    for (int g = 0; g < 4; g++)
      expect_reg(g, R_ERR_FLAGS, 32'h100, 32'h000, $sformatf("group %0d slip after two entries of drift", g));
  endtask

  // waits until every lane group runs again
  task automatic wait_all_running(int limit);
    logic [31:0] value;
    int          waited;
    waited = 0;
    do begin
      run_cycles(32);
      waited += 32;
      cfg_read(TOP, R_LOCK_STATUS, value);
    end while (value[23:16] != 8'hFF && waited < limit);
    if (value[23:16] != 8'hFF)
      fail($sformatf("lane groups 0x%02h not running again", ~value[23:16]));
  endtask

  task automatic test_exchange();
    logic [31:0] framing [GROUPS];
    full_valid = 1'b1;

    // echoes held back, stray echoes and pairs on the extender's stamps
    for (int g = 0; g < GROUPS; g++)
      echo_delay[g] = 1 << 20;
    nbr_deaf   = 1'b1;
    echo_plan  = 1'b1;
    watch_lock = 1'b1;
    bring_up_plain(40);
    begin
      bit done;
      do begin
        run_cycles(16);
        done = 1'b1;
        for (int g = 0; g < GROUPS; g++)
          done &= pairs_out[g] >= 4;
      end while (!done && epoch < START_COUNT - 800);
      if (!done)
        fail("the extender sent fewer than four marker pairs while its echoes were held back");
    end
    run_cycles(100);
    for (int g = 0; g < GROUPS; g++) begin
      if (lock_cycle[g] >= 0)
        fail($sformatf("group %0d announced its lock with every echo held back", g));
      expect_reg(g, R_LATENCY, 32'hFF00, 32'h0, $sformatf("group %0d round trip with every echo held back", g));
    end
    expect_reg(TOP, R_LOCK_STATUS, 32'hFF, 32'h0, "lock status with every echo held back");
    echo_plan  = 1'b0;
    nbr_deaf   = 1'b0;
    watch_lock = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      echo_delay[g] = 4;
    await_open();
    read_latencies();
    run_cycles(200);
    check_running(8'hFF, 8'h00);

    // Both dies restart while running. A dead lane on every link keeps the
    // receivers from finding a frame, so none may show training or a timestamp.
    for (int g = 0; g < GROUPS; g++) begin
      strict_rx[g] = 1'b0;
      strict_tx[g] = 1'b0;
    end
    bring_up_plain(40, 1'b1);
    for (int g = 0; g < GROUPS; g++) begin
      dead_lane[g]    = 5'(2 * g + 3);
      dead_value[g]   = 1'b1;
      dead_lane_en[g] = 1'b1;
    end
    run_cycles(64);
    for (int g = 0; g < GROUPS; g++)
      expect_reg(g, R_STATUS, 32'h7D, 32'h00, $sformatf("group %0d status after a restart with no frame", g));
    for (int g = 0; g < GROUPS; g++)
      dead_lane_en[g] = 1'b0;
    await_open();
    read_latencies();
    run_cycles(200);
    check_running(8'hFF, 8'h00);

    // Every receive reset in one cycle. The lane groups share one channel and
    // one phase, so each must stop delivering in the same cycle.
    for (int g = 0; g < GROUPS; g++) begin
      cfg_read(TOP, counter_address(g, K_FRAMING), framing[g]);
      strict_rx[g] = 1'b0;
      strict_tx[g] = 1'b0;
      last_rx[g]   = -1;
    end
    stop_watch   = 1'b1;
    phy_rx_rst_n = '0;
    run_cycles(12);
    phy_rx_rst_n = '1;
    run_cycles(20);
    stop_watch   = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      if (last_rx[g] < 0 || last_rx[g] != last_rx[0])
        fail($sformatf("group %0d delivered its last word in cycle %0d after the receive reset, group 0 in %0d",
                       g, last_rx[g], last_rx[0]));
    wait_all_running(4000);
    run_cycles(offset_l[0] + 40);
    for (int g = 0; g < GROUPS; g++) begin
      strict_rx[g] = 1'b1;
      strict_tx[g] = 1'b1;
    end
    run_cycles(200);
    check_running(8'hFF, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      expect_reg(TOP, counter_address(g, K_FRAMING), 32'hFFFF, framing[g] + 1,
                 $sformatf("group %0d framing count after its receive reset", g));
  endtask

  // ==========================================================================
  // Meeting cases
  // ==========================================================================
  localparam int EVENT_DROPPED   = 0;
  localparam int EVENT_CORRECTED = 1;

  function automatic int event_counter(int kind);
    return kind == EVENT_DROPPED ? K_DROPPED : K_CORRECTED;
  endfunction

  function automatic int event_size(int kind);
    return kind == EVENT_DROPPED ? 3 : 1;
  endfunction

  // one error event of lane group 0: three dropped words, or a corrected
  // error in column 0 of one flit from the neighbour
  task automatic drive_event(int kind, bit on);
    if (kind == EVENT_DROPPED)
      forced_valid[0] = on ? 4'b1011 : 4'b0000;
    else
      flip_mask[0] = on ? 160'(1) << flit_bit(0, 9) : '0;
  endtask

  // An event in cycle event_cycle (none if negative) and one packet whose
  // last word is in cycle word_cycle. A word driven while cycle reads c is
  // sampled at the edge that ends cycle c.
  task automatic planned_packet(int kind, longint event_cycle, bit write, int target,
                                logic [7:0] address, logic [31:0] data, longint word_cycle);
    longint last;
    last = event_cycle > word_cycle ? event_cycle : word_cycle;
    if ((event_cycle >= 0 && event_cycle < cycle) || word_cycle - longint'(write) < cycle)
      fail("planned packet or event already past");
    if (!write)
      responses_expected++;
    while (cycle <= last) begin
      if (cycle == event_cycle)
        drive_event(kind, 1'b1);
      if (write && cycle == word_cycle - 1) begin
        cfg_in_valid = 1'b1;
        cfg_in_data  = header(1'b1, target, address);
      end else if (cycle == word_cycle) begin
        cfg_in_valid = 1'b1;
        cfg_in_data  = write ? data : header(1'b0, target, address);
      end
      tick();
      cfg_in_valid = 1'b0;
      cfg_in_data  = '0;
      drive_event(kind, 1'b0);
    end
  endtask

  // counter of lane group 0 read lead cycles after one event, from zero
  task automatic counter_trial(int kind, int lead, output int value);
    logic [31:0] words [$];
    longint      start;
    tick(130);
    cfg_write(TOP, counter_address(0, event_counter(kind)), 32'h0);
    cfg_sync();
    start = cycle + 2;
    planned_packet(kind, start, 1'b0, TOP, counter_address(0, event_counter(kind)), '0, start + lead);
    cfg_wait_responses(1, words);
    value = words.size() > 0 ? int'(words[0][15:0]) : -1;
  endtask

  // A counter clear whose data word is in cycle w executes on the edge at
  // which a read with its header in cycle w samples (both are top register
  // accesses), so the increment of an event in cycle e meets the clear of
  // a data word in cycle e + lead - 1, lead being the first read lead that
  // sees the event.
  task automatic counter_meeting(int kind, int high);
    int          low;
    int          value;
    logic [31:0] count;
    longint      start;
    string       name;
    name = kind == EVENT_DROPPED ? "dropped-word" : "corrected";
    low  = 0;
    counter_trial(kind, high, value);
    if (value != event_size(kind))
      fail($sformatf("%s counter read %0d %0d cycles after one event", name, value, high));
    counter_trial(kind, low, value);
    if (value != 0)
      fail($sformatf("%s counter read %0d as the event happened", name, value));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      counter_trial(kind, middle, value);
      if (value == 0)
        low = middle;
      else
        high = middle;
      if (value != 0 && value != event_size(kind))
        fail($sformatf("%s counter read %0d after one event", name, value));
    end
    $display("NOTE %s count first seen by a read %0d cycles after the event", name, high);

    // clear one edge before, on and one edge after the increment
    for (int shift = -1; shift <= 1; shift++) begin
      tick(130);
      drive_event(kind, 1'b1);
      tick();
      drive_event(kind, 1'b0);
      tick(130);
      start = cycle + 4;
      planned_packet(kind, start, 1'b1, TOP, counter_address(0, event_counter(kind)), '0,
                     start + high - 1 + shift);
      tick(130);
      cfg_read(TOP, counter_address(0, event_counter(kind)), count);
      if (int'(count[15:0]) != (shift <= 0 ? event_size(kind) : 0))
        fail($sformatf("%s counter read %0d after a clear %0d edges from its increment of %0d",
                       name, count[15:0], shift, event_size(kind)));
    end
  endtask

  // The controller raises lock_offset_load with the lock_marker of the lock
  // announcement, whose first marker is on phy_tx 4 cycles after the pin
  // cycle n with no pre-skew. The echo that completes the exchange fixes n:
  // groups 6 and 7 give the delay from the neighbour's echo to the
  // announcement, then groups 0, 1 and 2, with the same channel and later
  // echoes, get a ring write to OFFSET at their node in n + 1, n and n + 2.
  // A write whose last word is in cycle w is at node g in cycle w + 4 + g,
  // from R = 16 (4 stages to node 0, 8 nodes, 3 return stages, response).
  task automatic offset_meeting();
    int          step         [3];
    logic [7:0]  written      [3];
    longint      planned_echo [3];
    longint      planned_word [3];
    bit          placed       [3];
    longint      delay;
    longint      free_from;
    logic [31:0] value;
    step    = '{1, 0, 2};
    written = '{8'hC1, 8'hC2, 8'hC3};
    for (int g = 0; g < GROUPS; g++)
      fwd_phase_ps[g] = 200;
    echo_delay[6] = 20;
    echo_delay[7] = 20;
    echo_delay[0] = 50;
    echo_delay[1] = 80;
    echo_delay[2] = 110;
    for (int i = 0; i < 3; i++) begin
      planned_echo[i] = -1;
      planned_word[i] = -1;
      placed[i]       = 1'b0;
    end
    delay     = -1;
    free_from = 0;
    watch_lock = 1'b1;
    bring_up_plain(40);

    while (epoch < START_COUNT - 100 && (lock_cycle[0] < 0 || lock_cycle[1] < 0 || lock_cycle[2] < 0)) begin
      if (delay < 0 && lock_cycle[6] >= 0 && lock_cycle[7] >= 0) begin
        delay = lock_cycle[6] - lock_echo[6];
        if (lock_echo[6] < 0 || lock_late[6] || lock_late[7] || lock_cycle[7] - lock_echo[7] != delay)
          fail("groups 6 and 7 announced their lock off one schedule after the echo");
        $display("NOTE lock announced %0d cycles after the neighbour's echo", delay);
      end
      for (int i = 0; i < 3; i++) begin
        if (delay >= 0 && lock_cycle[i] < 0 && echo_cycle[i] >= 0 && echo_cycle[i] != planned_echo[i]) begin
          planned_echo[i] = echo_cycle[i];
          planned_word[i] = echo_cycle[i] + delay - 4 + step[i] - 4 - i;
          placed[i]       = 1'b0;
          if (planned_word[i] - 1 < cycle || planned_word[i] - 1 < free_from)
            planned_word[i] = -1;
        end
      end
      cfg_in_valid = 1'b0;
      cfg_in_data  = '0;
      for (int i = 0; i < 3; i++) begin
        if (planned_word[i] >= 0 && cycle == planned_word[i] - 1) begin
          cfg_in_valid = 1'b1;
          cfg_in_data  = header(1'b1, i, R_OFFSET);
        end else if (planned_word[i] >= 0 && cycle == planned_word[i]) begin
          cfg_in_valid = 1'b1;
          cfg_in_data  = 32'(written[i]);
          placed[i]    = 1'b1;
          free_from    = cycle + 16;
        end
      end
      tick();
    end
    cfg_in_valid = 1'b0;
    cfg_in_data  = '0;
    tick(40);

    for (int i = 0; i < 3; i++) begin
      if (lock_cycle[i] < 0)
        fail($sformatf("group %0d did not lock in time", i));
      else if (lock_late[i] || !placed[i] || lock_echo[i] != planned_echo[i] ||
               lock_cycle[i] - lock_echo[i] != delay)
        fail($sformatf("group %0d: ring write not placed against the offset load", i));
      $display("NOTE group %0d: offset load on the pin in cycle %0d, ring write at the node in cycle %0d",
               i, lock_cycle[i] - 4, planned_word[i] + 4 + i);
      expect_reg(i, R_OFFSET, 32'hFF, step[i] < 2 ? 32'd40 : 32'(written[i]),
                 $sformatf("group %0d offset after a ring write in n + %0d", i, step[i]));
    end
    watch_lock = 1'b0;
    cfg_write(2, R_OFFSET, 32'd40);
    cfg_sync();
  endtask

  task automatic test_meetings();
    full_valid = 1'b1;
    force_on   = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      forced_valid[g] = '0;
    counter_meeting(EVENT_DROPPED, 24);
    force_on   = 1'b0;
    offset_meeting();
    await_open();
    read_latencies();
    counter_meeting(EVENT_CORRECTED, 200);
    run_cycles(100);
    check_running(8'hFF, 8'h00);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    cycle          = 0;
    sched          = '0;
    epoch          = '0;
    errors         = 0;
    error_prints   = 0;
    cfg_unsynced   = 0;
    responses_expected = 0;
    set_defaults();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    watchdog_cycles = 16000;
    // lane groups compared cycle by cycle share one receive phase
    if (test == "exchange")
      for (int g = 0; g < GROUPS; g++)
        fwd_phase_ps[g] = 330;
    power_up();
    case (test)
      "workload":   test_workload();
      "bringup":    test_bringup();
      "skew":       test_skew();
      "drift":      test_drift();
      "errors":     test_errors();
      "phy_reset":  test_phy_reset();
      "core_reset": test_core_reset();
      "registers":  test_registers();
      "window":     test_window();
      "disable":    test_disable();
      "meetings":   test_meetings();
      "exchange":   test_exchange();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    cfg_sync();
    for (int g = 0; g < GROUPS; g++)
      if (strict_rx[g] && (delivered[g] < 500 || sent_count[g] < 100))
        fail($sformatf("group %0d: only %0d words delivered and %0d sent", g, delivered[g], sent_count[g]));
    $display("NOTE worst transmit latency %0d, worst receive latency %0d", worst_tx_latency, worst_rx_latency);
    for (int g = 0; g < GROUPS; g++)
      $display("NOTE group %0d: %0d words delivered, %0d not delivered outside strict checks, %0d sent",
               g, delivered[g], missing[g], sent_count[g]);
    if (worst_tx_latency > 0)
      $display("FIGURE tx_latency_cycles %0d", worst_tx_latency);
    if (worst_rx_latency > 0)
      $display("FIGURE rx_latency_cycles %0d", worst_rx_latency);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  always @(posedge core_clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog after %0d cycles", cycle);
      $finish;
    end

endmodule
