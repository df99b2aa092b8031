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
  // The top's epoch runs EPOCH_LAG cycles behind the bench's, so the
  // controller meets START_COUNT, and every limit tick, that much later. In
  // RUN in cycle x it sends the word offered at x + RUN_LAG, and its first
  // training flit leaves phy_tx TRAIN_LAG cycles after it decides to
  // retrain, 2 to the partition pins and 4 through the framer. The
  // neighbour decides NBR_LAG cycles after the extender.
  localparam int EPOCH_LAG       = 4;
  localparam int START_CYCLE     = START_COUNT + EPOCH_LAG;
  localparam int RUN_LAG         = OPEN_DELAY - EPOCH_LAG - 1;
  localparam int TRAIN_LAG       = 6;
  localparam int NBR_LAG         = OPEN_DELAY - EPOCH_LAG;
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
  logic         hold_lock      [GROUPS];
  logic         status_start   [GROUPS];
  int           status_cycles  [GROUPS];
  int           status_every   [GROUPS];
  logic         status_flag    [GROUPS];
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

  // planned neighbour pairs, and the extender's flits from a given cycle
  longint       pair_plan       [GROUPS][2];
  bit           pair_plan_ask   [GROUPS][2];
  longint       sync_cycle;
  longint       watch_from;
  int           frame_phase     [GROUPS];
  longint       first_echo      [GROUPS];
  longint       first_marker    [GROUPS];
  longint       first_closed    [GROUPS];
  longint       first_training  [GROUPS];
  bit           pair_held;
  flit_kind_t   tx_seq          [GROUPS][64];

  // extender retrains counted by the neighbour, and its status flits
  int           status_left     [GROUPS];
  int           retrains        [GROUPS];
  longint       retrain_cycle   [GROUPS];
  longint       open_cycle      [GROUPS];
  int           retrains_due    [GROUPS];
  string        nbr_state       [GROUPS];
  bit           status_watch    [GROUPS];
  longint       status_first    [GROUPS];
  longint       status_last     [GROUPS];
  int           status_gap      [GROUPS];
  longint       echo_to_lock;

  // neighbour's own moves, its flag check, and the extender's MARKER entries
  int           nbr_retrains    [GROUPS];
  longint       nbr_marker_at   [GROUPS];
  longint       nbr_run_at      [GROUPS];
  int           nbr_latency     [GROUPS];
  int           flag_faults     [GROUPS];
  int           flag_frames     [GROUPS];
  logic         rx_override     [GROUPS];
  longint       dut_marker_at   [GROUPS];
  int           dut_quick       [GROUPS];

  // both dies around the start count: the neighbour's planned retrain, its
  // stale first flag and lost lock pairs, and what each die did after it
  logic         nbr_stale       [GROUPS];
  logic [1:0]   lose_lock       [GROUPS];
  bit           sweep_watch;
  longint       sweep_at        [GROUPS];
  longint       dut_train_at    [GROUPS];
  bit           dut_train_exact [GROUPS];
  longint       dut_run_from    [GROUPS];
  longint       dut_open_at     [GROUPS];
  longint       dut_error_at    [GROUPS];
  longint       nbr_run_from    [GROUPS];
  longint       nbr_run_last    [GROUPS];
  longint       nbr_error_at    [GROUPS];
  longint       clash_at        [GROUPS];

  // a retrain that cannot finish: no words offered on either die, and the
  // extender's status flits
  bit           tx_mute         [GROUPS];
  bit           limit_watch     [GROUPS];
  int           limit_falls     [GROUPS];
  longint       limit_fall_at   [GROUPS];
  longint       limit_train_end [GROUPS];
  int           limit_markers   [GROUPS];
  int           limit_pairs     [GROUPS];
  int           limit_path      [GROUPS];
  longint       limit_retrain   [GROUPS];
  longint       limit_clear     [GROUPS];
  longint       limit_quiet     [GROUPS];
  longint       nbr_give_up     [GROUPS];
  bit           nbr_trained     [GROUPS];
  int           error_markers;

  // how the neighbour keeps a retrain from finishing: its receiver never
  // trains, it never echoes, or it holds its lock
  localparam int LIMIT_TRAIN  = 0;
  localparam int LIMIT_MARKER = 1;
  localparam int LIMIT_LOCKED = 2;

  // cycles from a top register read's sample to the bench seeing its answer
  int           read_lag;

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
    logic         pair_ask_on = 1'b0;

    d2d_neighbour_die #(
      .OPEN_DELAY      (OPEN_DELAY)
    ) neighbour (
      .core_clk            (core_clk),
      .period_ps           (period_ps),
      .spine_sync          (spine_sync),
      .spine_timebase      (spine_timebase),
      .arm                 (neighbour_arm),
      .start_count         (24'(START_COUNT)),
      .target_latency      (target_latency),
      .tile_tx_data        (ntx_data),
      .tile_tx_valid       (ntx_valid),
      .dut_phy_tx          (phy_tx[g]),
      .dut_phy_rx          (phy_rx[g]),
      .dut_phy_rx_clk      (phy_rx_clk[g]),
      .fwd_latency         (fwd_latency[g]),
      .fwd_skew            (fwd_skew[g]),
      .fwd_bit_offset      (fwd_bit_offset[g]),
      .fwd_phase_ps        (fwd_phase_ps[g]),
      .drift_step_ps       (drift_step_ps[g]),
      .phy_stop            (phy_stop[g]),
      .phy_stop_lose       (phy_stop_lose[g]),
      .ret_latency         (ret_latency[g]),
      .ret_skew            (ret_skew[g]),
      .ret_preskew         (ret_preskew[g]),
      .flip_mask           (flip_mask[g]),
      .dead_lane_en        (dead_lane_en[g]),
      .dead_lane           (dead_lane[g]),
      .dead_value          (dead_value[g]),
      .marker_fault        (marker_fault[g]),
      .train_frames        (train_frames[g]),
      .echo_delay          (echo_delay[g]),
      .hide_flag           (hide_flag[g]),
      .retrain_now         (nbr_retrain[g] || (sweep_watch && longint'(epoch) == sweep_at[g])),
      .hold_lock           (hold_lock[g]),
      .stale_flag          (nbr_stale[g]),
      .lose_lock           (lose_lock[g]),
      .status_start        (status_start[g]),
      .status_cycles       (status_cycles[g]),
      .status_every        (status_every[g]),
      .status_flag         (status_flag[g]),
      .status_left         (status_left[g]),
      .ignore_echo         (nbr_deaf),
      .stray_echo          (stray_on),
      .stray_stamp         (stray_stamp),
      .send_pair           (pair_on),
      .pair_request        (pair_ask_on),
      .sent_strobe         (sent_strobe),
      .sent_stamp          (sent_stamp),
      .sent_lanes          (sent_lanes),
      .rx_strobe           (rx_strobe),
      .rx_stamp            (rx_stamp),
      .rx_flit             (rx_flit),
      .rx_port_ok          (rx_port_ok),
      .rx_port_latency     (rx_port_latency),
      .peer_override       (rx_override[g]),
      .peer_retrains       (retrains[g]),
      .peer_retrain_cycle  (retrain_cycle[g]),
      .peer_open_cycle     (open_cycle[g]),
      .peer_flag_faults    (flag_faults[g]),
      .peer_flag_frames    (flag_frames[g]),
      .own_retrains        (nbr_retrains[g]),
      .own_marker_cycle    (nbr_marker_at[g]),
      .own_run_cycle       (nbr_run_at[g]),
      .own_latency         (nbr_latency[g])
    );

    // the extender's trained flag after each of its retrains
    int faults_seen = 0;

    always @(posedge core_clk)
      if (flag_faults[g] != faults_seen) begin
        faults_seen = flag_faults[g];
        if (flag_frames[g] < 0)
          fail($sformatf("group %0d: second status flit after the extender's retrain %0d carries the trained flag 1",
                         g, retrains[g]));
        else
          fail($sformatf("group %0d: trained flag 1 after the extender's retrain %0d, with only %0d frames at its pins",
                         g, retrains[g], flag_frames[g]));
      end

    // The neighbour's release must never take the extender's frame for
    // four valid words.
    int phantoms_seen = 0;

    always @(posedge core_clk)
      if (neighbour.phantom_words != phantoms_seen) begin
        phantoms_seen = neighbour.phantom_words;
        fail($sformatf("group %0d: the neighbour's release, at L - W %0d, would deliver the extender's frame of stamp %02h as four valid words 0xFFFFFFFF",
                       g, int'(target_latency) - nbr_latency[g], neighbour.phantom_stamp));
      end

    // neighbour bring-up, for the log
    int last_state = -1;
    always @(posedge core_clk)
      if (int'(neighbour.state) != last_state) begin
        last_state   = int'(neighbour.state);
        nbr_state[g] = neighbour.state.name();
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
      logic       planned;
      logic       planned_ask;
      seen        = $isunknown(phy_tx[g]) ? '0 : classify(phy_tx[g]);
      planned     = 1'b0;
      planned_ask = 1'b0;
      for (int i = 0; i < 2; i++)
        if (cycle + 1 == pair_plan[g][i]) begin
          planned     = 1'b1;
          planned_ask = pair_plan_ask[g][i];
        end
      pair_ask_on <= planned_ask;
      if (!echo_plan) begin
        pairs_out[g] = 0;
        stray_on    <= 1'b0;
        pair_on     <= planned;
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
        pair_on     <= planned || (pairs_out[g] == 3 && ahead == 8'd0);
      end
      out_marker = seen.kind == KIND_MARKER;
    end

    // status flits that the neighbour sends while watched
    always @(posedge core_clk)
      if (status_watch[g] && classify(sent_lanes).kind == KIND_STATUS) begin
        if (status_first[g] < 0)
          status_first[g] = cycle;
        else if (cycle - status_last[g] > status_gap[g])
          status_gap[g] = int'(cycle - status_last[g]);
        status_last[g] = cycle;
      end

    // The neighbour's state in each cycle, read once its edge has settled.
    // Its state at epoch x + NBR_LAG stands against the extender's at x.
    always @(negedge core_clk)
      if (sweep_watch) begin
        string now;
        now = neighbour.state.name();
        if (now == "S_RUN") begin
          if (nbr_run_last[g] != longint'(epoch) - 1)
            nbr_run_from[g] = epoch;
          nbr_run_last[g] = epoch;
        end
        if (now == "S_ERROR" && nbr_error_at[g] < 0)
          nbr_error_at[g] = epoch;
      end

    // The extender is in RUN in cycle e - RUN_LAG when the word offered at
    // epoch e is sent, so its words on phy_tx give each stretch in RUN, and
    // a training flit ends one. Its first training flit after the
    // neighbour's planned retrain gives the cycle of its own retrain. A frame
    // after idle flits may follow idle flits of the training sequence itself,
    // so it is exact only after words.
    logic [1:0] words_before = 2'b00;

    always @(posedge core_clk)
      if (sweep_watch && !$isunknown(phy_tx[g])) begin
        received_t seen;
        longint    running;
        seen    = classify(phy_tx[g]);
        running = longint'(epoch) - TX_PIPELINE - RUN_LAG;
        if (seen.kind == KIND_STATUS || seen.kind == KIND_FRAME) begin
          dut_run_from[g] = -1;
          if (dut_train_at[g] < 0 && sweep_at[g] >= 0 && longint'(epoch) >= sweep_at[g]) begin
            dut_train_at[g]    = epoch;
            dut_train_exact[g] = seen.kind == KIND_STATUS || words_before == 2'b11;
          end
        end else if (seen.kind == KIND_DATA && seen.words.valid != 4'h0) begin
          if (dut_run_from[g] < 0)
            dut_run_from[g] = running;
          if (dut_open_at[g] < 0)
            dut_open_at[g] = running;
          if (nbr_error_at[g] >= 0 && running + NBR_LAG >= nbr_error_at[g] && clash_at[g] < 0)
            clash_at[g] = running;
        end
        words_before = {words_before[0], seen.kind == KIND_DATA && seen.words.valid != 4'h0};
      end

    // The extender's trained flag in its status flits while it retrains
    // without end: the give-up retrains its receiver, so the flag falls, and
    // the lock error ends the training sequence.
    logic flag_before = 1'b0;

    always @(posedge core_clk)
      if (limit_watch[g] && !$isunknown(phy_tx[g])) begin
        received_t seen;
        seen = classify(phy_tx[g]);
        if (seen.kind == KIND_STATUS) begin
          if (flag_before && !seen.flag && longint'(epoch) > limit_clear[g] + 64) begin
            limit_falls[g]++;
            limit_fall_at[g] = epoch;
          end
          flag_before = seen.flag;
        end
        if (seen.kind == KIND_STATUS || seen.kind == KIND_FRAME)
          limit_train_end[g] = epoch;
        if (seen.kind == KIND_MARKER && longint'(epoch) >= limit_quiet[g])
          limit_markers[g]++;
        else if (seen.kind == KIND_MARKER)
          limit_pairs[g]++;
      end

    // the neighbour's give-up and receiver
    always @(posedge core_clk) begin
      nbr_give_up[g] = neighbour.give_up_cycle;
      nbr_trained[g] = neighbour.rx_trained;
    end

    // last cycle with a word on tile_rx
    always @(posedge core_clk)
      if (stop_watch && rx_valid[g] != 4'h0)
        last_rx[g] = cycle;

    // The extender's flits from watch_from on, with no pre-skew. Every marker
    // must leave as one of a pair with consecutive stamps.
    logic       pair_open  = 1'b0;
    logic [7:0] open_stamp = '0;

    always @(posedge core_clk) begin
      received_t seen;
      if (reset_acted && core_rst_n && ret_preskew[g] == '0 && !$isunknown(phy_tx[g])) begin
        seen = classify(phy_tx[g]);
        if (seen.kind == KIND_FRAME)
          frame_phase[g] = int'(cycle % 32);
        if (cycle >= watch_from) begin
          if (cycle - watch_from < 64)
            tx_seq[g][cycle - watch_from] = seen.kind;
          if (first_echo[g] < 0 && seen.kind == KIND_ECHO)
            first_echo[g] = cycle;
          if (first_marker[g] < 0 && seen.kind == KIND_MARKER)
            first_marker[g] = cycle;
          if (first_closed[g] < 0 && !(seen.kind == KIND_DATA && seen.words.valid == 4'hF))
            first_closed[g] = cycle;
          if (first_training[g] < 0 && (seen.kind == KIND_STATUS || seen.kind == KIND_FRAME))
            first_training[g] = cycle;
        end
        if (pair_open && (seen.kind != KIND_MARKER || seen.stamp != open_stamp + 8'd1))
          fail($sformatf("group %0d: marker with stamp %02h left without its second", g, open_stamp));
        pair_open  = !pair_open && seen.kind == KIND_MARKER;
        open_stamp = seen.stamp;
      end else begin
        pair_open = 1'b0;
      end
    end

    // The status lag holds a marker pair back by the retrain holdoff, so none
    // leaves within ten cycles of the first training flit. A pair held in the
    // framer across a restart is the exception.
    longint training_from = -1;
    longint training_last = -1000;

    always @(posedge core_clk) begin
      received_t seen;
      if (reset_acted && !$isunknown(phy_tx[g]) && ret_preskew[g] == '0) begin
        seen = classify(phy_tx[g]);
        if (seen.kind == KIND_FRAME || seen.kind == KIND_STATUS) begin
          // A pair sent on leaving TRAIN and training again within 8 cycles
          // is a retrain that the neighbour's count passes over.
          if (dut_marker_at[g] > training_last && cycle - training_last <= 8 && !pair_held)
            dut_quick[g]++;
          if (cycle - training_last > 64)
            training_from = cycle;
          training_last = cycle;
        end else if (seen.kind == KIND_MARKER && training_from >= 0 && cycle - training_from < 10 &&
                     !pair_held) begin
          fail($sformatf("group %0d: marker sent %0d cycles after training began", g, cycle - training_from));
        end
        // first marker of the pair sent on leaving TRAIN
        if (seen.kind == KIND_MARKER && cycle - training_last <= 16 && dut_marker_at[g] < training_last &&
            !pair_held)
          dut_marker_at[g] = cycle;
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
      if (tx_mute[g])
        return 4'h0;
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
      hold_lock[g]      = 1'b0;
      status_start[g]   = 1'b0;
      status_cycles[g]  = 0;
      status_every[g]   = 0;
      status_flag[g]    = 1'b0;
      retrains_due[g]   = 0;
      status_watch[g]   = 1'b0;
      rx_override[g]    = 1'b0;
      dut_marker_at[g]  = -1;
      dut_quick[g]      = 0;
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
    sync_cycle       = -1;
    pair_held        = 1'b0;
    echo_to_lock     = -1;
    watch_from       = 1 << 30;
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
      frame_phase[g]  = -1;
      for (int i = 0; i < 2; i++) begin
        pair_plan[g][i]     = -1;
        pair_plan_ask[g][i] = 1'b0;
      end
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
    sweep_watch      = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      nbr_stale[g]     = 1'b0;
      lose_lock[g]     = 2'b00;
      tx_mute[g]       = 1'b0;
      sweep_at[g]      = -1;
      limit_watch[g]   = 1'b0;
      limit_path[g]    = LIMIT_TRAIN;
      limit_clear[g]   = 1 << 30;
      limit_quiet[g]   = 0;
    end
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
    sync_cycle     = cycle;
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
  // count that the counters hold anyway. The sync waits for cycle sync_at.
  task automatic bring_up(int offset, logic [2:0] ctrl [GROUPS], bit keep_count = 1'b0,
                          longint sync_at = -1);
    for (int g = 0; g < GROUPS; g++) begin
      cfg_write(g, R_CTRL, {29'h0, ctrl[g]});
      rx_override[g] = ctrl[g][2:1] != 2'b00;
    end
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
    while (cycle < sync_at)
      tick();
    epoch_armed = 1'b1;
    spine_pulse(keep_count ? sched + 8'd1 : 8'hA7);
  endtask

  task automatic bring_up_plain(int offset, bit keep_count = 1'b0, longint sync_at = -1);
    logic [2:0] ctrl [GROUPS];
    for (int g = 0; g < GROUPS; g++)
      ctrl[g] = 3'b001;
    bring_up(offset, ctrl, keep_count, sync_at);
  endtask

  // waits for the start count and turns the strict checks on for the lane
  // groups that must open
  task automatic await_open(logic [7:0] expected = 8'hFF);
    int first;
    while (epoch < START_COUNT + 16)
      run_cycles(1);
    count_drops = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      strict_tx[g] = expected[g];
    run_cycles(offset_l[0] + 16);
    for (int g = 0; g < GROUPS; g++)
      strict_rx[g] = expected[g];
    first = -1;
    for (int g = 0; g < GROUPS; g++) begin
      if (!expected[g])
        continue;
      if (first < 0)
        first = g;
      if (dut_first_offer[g] < 0)
        fail($sformatf("group %0d: extender never opened tile_tx", g));
      else if (dut_first_offer[g] != nbr_first_offer[g])
        fail($sformatf("group %0d: extender opened with the word of epoch %0d, neighbour with %0d",
                       g, dut_first_offer[g], nbr_first_offer[g]));
    end
    if (expected == 8'hFF)
      $display("NOTE opened with the word offered at epoch %0d (start count %0d)",
               dut_first_offer[first], START_COUNT);
  endtask

  task automatic read_latencies(logic [7:0] groups = 8'hFF);
    logic [31:0] value;
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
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

  // lane groups in RUN, in ERROR, and in LOCKED without the neighbour's lock
  task automatic check_running(logic [7:0] running, logic [7:0] lock_error, logic [7:0] waiting = 8'h00);
    expect_reg(TOP, R_LOCK_STATUS, 32'hFFFFFF, {running, lock_error, running | waiting}, "lock status");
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
    // the neighbour at L - W = 4, the lower edge of the window
    for (int g = 0; g < GROUPS; g++) begin
      fwd_latency[g] = 10;
      ret_latency[g] = 27;
    end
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
    training_after_reset();
  endtask

  // ==========================================================================
  // Training sequence after a retrain from RUN
  // ==========================================================================
  // Every lane group retrains from RUN on a receive reset while its
  // neighbour runs on at L - W = 4, its release open. The resets are spread
  // so that the first training flits fall on eight slots around the one at
  // which a sequence counting on from the last training would send its
  // frame. Each sequence must begin with status flits, so that the
  // neighbour closes its release before the frame is due (Kelso-D2D
  // extender specification, sections 4.3 and 4.4).
  localparam int RESET_TO_TRAINING = 14;
  localparam int RESET_LOW         = 12;

  task automatic training_after_reset();
    longint reset_at   [GROUPS];
    int     phase_from [GROUPS];
    longint start;
    longint last;
    int     slot;
    bit     hit;

    start = cycle + 40;
    last  = start;
    for (int g = 0; g < GROUPS; g++) begin
      set_strict(g, 1'b0);
      phase_from[g] = frame_phase[g];
      reset_at[g]   = start;
      while ((reset_at[g] + RESET_TO_TRAINING - phase_from[g] - (g - 3) + 64) % 32 != 0)
        reset_at[g]++;
      if (reset_at[g] > last)
        last = reset_at[g];
    end
    watch_tx(start);
    while (cycle <= last + RESET_LOW) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (cycle == reset_at[g])
          phy_rx_rst_n[g] = 1'b0;
        if (cycle == reset_at[g] + RESET_LOW)
          phy_rx_rst_n[g] = 1'b1;
      end
      tick();
    end
    run_cycles(40);

    hit = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      slot = int'((first_training[g] - phase_from[g]) % 32);
      hit |= first_training[g] >= 0 && slot == 0;
      $display("NOTE group %0d: first training flit %0d cycles after the receive reset, at slot %0d of the last sequence",
               g, first_training[g] - reset_at[g], slot);
    end
    if (!hit)
      fail("no lane group began its training on the slot of the last sequence's frame");

    wait_all_running(3000);
    run_cycles(offset_l[0] + 40);
    for (int g = 0; g < GROUPS; g++)
      set_strict(g, 1'b1);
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

  // ==========================================================================
  // Marker pair crossing a retrain
  // ==========================================================================
  // Lane group A leaves TRAIN, sends its marker pair and retrains at once,
  // while B on the other die still waits in TRAIN on a trained receiver with
  // its frames on the link. B takes A's pair for A's trained flag, leaves
  // TRAIN and retrains on A's flag 0. If A's receiver trains on B's last
  // frames and A reaches MARKER before B's new training arrives, A retrains
  // again, and the exchange can go round. Both sides must run again.
  localparam int         CROSSING_LIMIT  = 3000;
  localparam int         CROSSING_LEAD   = 2000;
  localparam int         RESET_CYCLES    = 12;
  localparam int         MARKER_TIMEOUT  = 192;
  // extender first on 0, 2 and 5, neighbour first on 1, 4 and 7
  localparam logic [7:0] EXTENDER_FIRST  = 8'h25;
  localparam logic [7:0] NEIGHBOUR_FIRST = 8'h92;
  // the echo leaves phy_tx three cycles after its pair reaches the core
  localparam int         ECHO_TURNAROUND = 3;

  task automatic set_channel(int group, int forward, int back);
    fwd_latency[group] = forward;
    ret_latency[group] = back;
  endtask

  // both directions' W and the echo turnaround against the marker timeout
  task automatic check_link_limits(int group);
    logic [31:0] value;
    int          total;
    cfg_read(group, R_LATENCY, value);
    total = latency_w[group] + nbr_latency[group] + ECHO_TURNAROUND;
    if (total >= MARKER_TIMEOUT || int'(value[15:8]) >= MARKER_TIMEOUT)
      fail($sformatf("group %0d: W %0d and %0d and the echo turnaround give %0d, round trip %0d, marker timeout %0d",
                     group, latency_w[group], nbr_latency[group], total, value[15:8], MARKER_TIMEOUT));
    $display("NOTE group %0d: W %0d to the extender and %0d to the neighbour, %0d with the echo turnaround, round trip %0d",
             group, latency_w[group], nbr_latency[group], total, value[15:8]);
  endtask

  // retrains of the extender, with the short visits to MARKER that the
  // neighbour's count passes over
  function automatic int extender_retrains(int group);
    return retrains[group] + dut_quick[group];
  endfunction

  // The extender is A in dut_first: a receive reset in RUN retrains both
  // sides, and a second one follows its first marker after that training.
  // The neighbour is A in nbr_first: it retrains from RUN and hides its
  // trained flag, so the extender leaves TRAIN only on the neighbour's pair,
  // and it retrains again in the cycle after it enters MARKER.
  task automatic crossing_cases(logic [7:0] dut_first, logic [7:0] nbr_first);
    logic [7:0]  cases;
    logic [7:0]  waiting;
    longint      lead;
    longint      trigger    [GROUPS];
    longint      running_at [GROUPS];
    int          reset_left [GROUPS];
    int          dut_from   [GROUPS];
    int          quick_from [GROUPS];
    int          nbr_from   [GROUPS];
    int          dut_count  [GROUPS];
    int          nbr_count  [GROUPS];
    string       placed     [GROUPS];
    logic [31:0] value;
    bit          busy;
    bit          late;

    cases = dut_first | nbr_first;
    for (int g = 0; g < GROUPS; g++) begin
      trigger[g]    = -1;
      running_at[g] = -1;
      reset_left[g] = 0;
      if (cases[g])
        set_strict(g, 1'b0);
    end

    // lead-in, every case leaves RUN
    lead = cycle;
    for (int g = 0; g < GROUPS; g++) begin
      if (dut_first[g]) begin
        phy_rx_rst_n[g] = 1'b0;
        reset_left[g]   = RESET_CYCLES;
      end
      if (nbr_first[g]) begin
        hide_flag[g]   = 1'b1;
        nbr_retrain[g] = 1'b1;
      end
    end

    // A retrains as soon as it is seen in MARKER
    waiting = cases;
    busy    = 1'b1;
    while (busy && cycle - lead < CROSSING_LEAD) begin
      tick();
      busy = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        nbr_retrain[g] = 1'b0;
        if (reset_left[g] > 0) begin
          reset_left[g]--;
          if (reset_left[g] == 0)
            phy_rx_rst_n[g] = 1'b1;
        end

        // B may have left TRAIN, as long as its last training flits are on the link
        if (waiting[g] && dut_first[g] && reset_left[g] == 0 && dut_marker_at[g] > lead) begin
          if (nbr_state[g] == "S_TRAIN") begin
            placed[g] = "neighbour in TRAIN";
          end else begin
            placed[g] = $sformatf("neighbour %0d cycles out of TRAIN", cycle - nbr_marker_at[g]);
            if (nbr_marker_at[g] < lead || cycle - nbr_marker_at[g] > fwd_latency[g] + 3)
              fail($sformatf("group %0d: %s, in %s, as the extender left it", g, placed[g], nbr_state[g]));
          end
          phy_rx_rst_n[g] = 1'b0;
          reset_left[g]   = RESET_CYCLES;
          waiting[g]      = 1'b0;
        end

        if (waiting[g] && nbr_first[g] && nbr_marker_at[g] > lead) begin
          placed[g] = "extender in TRAIN";
          if (dut_marker_at[g] > lead)
            fail($sformatf("group %0d: extender left TRAIN before the neighbour's marker pair", g));
          nbr_retrain[g] = 1'b1;
          hide_flag[g]   = 1'b0;
          waiting[g]     = 1'b0;
        end

        if (cases[g] && !waiting[g] && trigger[g] < 0) begin
          trigger[g]    = cycle;
          dut_from[g]   = extender_retrains(g);
          quick_from[g] = dut_quick[g];
          nbr_from[g]   = nbr_retrains[g];
        end
        busy |= waiting[g] || reset_left[g] > 0 || nbr_retrain[g];
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (waiting[g] && dut_first[g])
        fail($sformatf("group %0d: extender not in MARKER %0d cycles after the lead-in", g, CROSSING_LEAD));
      if (waiting[g] && nbr_first[g])
        fail($sformatf("group %0d: neighbour not in MARKER %0d cycles after the lead-in", g, CROSSING_LEAD));
      hide_flag[g] = 1'b0;
    end
    phy_rx_rst_n = '1;

    // both sides running again
    waiting = cases & ~waiting;
    late    = 1'b0;
    while (waiting != 0 && !late) begin
      run_cycles(16);
      cfg_read(TOP, R_LOCK_STATUS, value);
      late = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        if (waiting[g] && value[16 + g] && nbr_state[g] == "S_RUN") begin
          running_at[g] = cycle;
          dut_count[g]  = extender_retrains(g) - dut_from[g];
          nbr_count[g]  = nbr_retrains[g] - nbr_from[g];
          waiting[g]    = 1'b0;
        end
        if (waiting[g] && cycle - trigger[g] < CROSSING_LIMIT)
          late = 1'b0;
      end
    end

    // and no retrain after that
    run_cycles(300);
    for (int g = 0; g < GROUPS; g++) begin
      string first;
      if (!cases[g] || trigger[g] < 0)
        continue;
      first = dut_first[g] ? "extender" : "neighbour";
      if (running_at[g] < 0) begin
        fail($sformatf("group %0d, %s first, W %0d in and %0d out: not running on both dies %0d cycles on, after %0d retrains of the extender and %0d of the neighbour, neighbour in %s",
                       g, first, latency_w[g], nbr_latency[g], cycle - trigger[g],
                       extender_retrains(g) - dut_from[g], nbr_retrains[g] - nbr_from[g], nbr_state[g]));
        continue;
      end
      if (extender_retrains(g) - dut_from[g] != dut_count[g] || nbr_retrains[g] - nbr_from[g] != nbr_count[g])
        fail($sformatf("group %0d: retrained again once both sides ran, extender %0d to %0d times, neighbour %0d to %0d",
                       g, dut_count[g], extender_retrains(g) - dut_from[g], nbr_count[g], nbr_retrains[g] - nbr_from[g]));
      $display("NOTE group %0d, %s first, W %0d in and %0d out, %s: extender retrained %0d times (%0d short), neighbour %0d times, neighbour in RUN after %0d cycles, both running by %0d",
               g, first, latency_w[g], nbr_latency[g], placed[g], dut_count[g], dut_quick[g] - quick_from[g],
               nbr_count[g], nbr_run_at[g] - trigger[g], running_at[g] - trigger[g]);
      set_strict(g, 1'b1);
      retrains_due[g] = retrains[g];
    end
    run_cycles(200);
  endtask

  // ==========================================================================
  // Retrain that cannot finish
  // ==========================================================================
  // The neighbour of a lane group retrains from RUN and the retrain cannot
  // finish. Its receiver never trains (TRAIN), so its flag stays 0 and both
  // dies wait in TRAIN, or it never echoes (MARKER), so the lane group waits
  // in MARKER, or it holds its lock (LOCKED), so the lane group waits in
  // LOCKED with its release open. Each die gives up at the tick that finds
  // three counted, retrains into a closing TRAIN and reports the lock error
  // at the second tick after. The neighbour's receiver trains once both have
  // given up, and neither closing TRAIN may leave on the flag that follows.

  // The tick that is the given count of ticks after a clear in cycle at,
  // both on a schedule whose ticks fall at the given phase of the epoch.
  function automatic longint tick_after(longint at, int ticks, int phase);
    return ((at - phase) / LIMIT_PERIOD + ticks) * LIMIT_PERIOD + phase;
  endfunction

  // the top's epoch from a read of EPOCH, against the bench's
  task automatic measure_read_lag();
    logic [31:0] value;
    cfg_read(TOP, R_EPOCH, value);
    read_lag = int'(epoch) - int'(value[23:0]) - EPOCH_LAG;
  endtask

  // a top register read, and the bench's epoch in which it sampled
  task automatic sampled_read(logic [7:0] address, output logic [31:0] value, output longint sample);
    cfg_read(TOP, address, value);
    sample = longint'(epoch) - read_lag;
  endtask

  function automatic string limit_name(int group);
    return limit_path[group] == LIMIT_TRAIN ? "TRAIN" : limit_path[group] == LIMIT_MARKER ? "MARKER" : "LOCKED";
  endfunction

  // The closing TRAIN's first flit leaves TRAIN_LAG cycles after the
  // give-up, and a status flit with the flag 0 follows within five more.
  localparam int FALL_CYCLES = 16;

  // the extender's give-up, in the bench's epoch
  function automatic longint limit_give_up(int group);
    return tick_after(limit_clear[group], LIMIT_TICKS + 1, EPOCH_LAG);
  endfunction

  // all retrains in one cycle, on the paths set in limit_path
  task automatic limit_start(logic [7:0] groups);
    measure_read_lag();

    // all clears well inside one tick window
    while ((epoch - EPOCH_LAG) % LIMIT_PERIOD < 100 || (epoch - EPOCH_LAG) % LIMIT_PERIOD > 900)
      run_cycles(1);
    watch_tx(cycle);
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      set_strict(g, 1'b0);
      tx_mute[g]         = 1'b1;
      limit_clear[g]     = 1 << 30;
      limit_quiet[g]     = limit_path[g] == LIMIT_TRAIN ? 0 : 1 << 30;
      limit_falls[g]     = 0;
      limit_fall_at[g]   = -1;
      limit_train_end[g] = -1;
      limit_markers[g]   = 0;
      limit_pairs[g]     = 0;
      limit_watch[g]     = 1'b1;
      case (limit_path[g])
        LIMIT_TRAIN:  train_frames[g] = 1 << 30;
        LIMIT_MARKER: echo_delay[g]   = 1 << 20;
        default:      hold_lock[g]    = 1'b1;
      endcase
      nbr_retrain[g] = 1'b1;
    end
    tick();
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      nbr_retrain[g]   = 1'b0;
      limit_retrain[g] = longint'(epoch) - 1;
      retrains_due[g]++;
    end

    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      await_retrains(g, 300);
      if (first_training[g] < 0) begin
        fail($sformatf("group %0d: no training flit after the neighbour's retrain", g));
        continue;
      end
      limit_clear[g] = first_training[g] + (longint'(epoch) - cycle) - TRAIN_LAG;
      // markers of the waiting state leave before the closing TRAIN's first flit
      if (limit_path[g] != LIMIT_TRAIN)
        limit_quiet[g] = limit_give_up(g) + TRAIN_LAG;
      $display("NOTE group %0d: neighbour retrained from RUN, retrain held in %s, extender retrained %0d cycles later, at the top's epoch %0d",
               g, limit_name(g), limit_clear[g] - limit_retrain[g], limit_clear[g] - EPOCH_LAG);
    end
  endtask

  task automatic limit_finish(logic [7:0] groups);
    logic [31:0] value;
    longint      sample;
    longint      give_up;
    longint      error_at;
    longint      nbr_give_up_at;
    longint      nbr_error;
    longint      to_epoch;
    int          first;
    string       waiting;

    // one tick schedule for all
    first = -1;
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      if (first < 0)
        first = g;
      else if (limit_give_up(g) != limit_give_up(first) ||
               tick_after(limit_retrain[g], 1, OPEN_DELAY) != tick_after(limit_retrain[first], 1, OPEN_DELAY))
        fail($sformatf("group %0d: retrain limit not in the tick window of group %0d", g, first));
    end
    give_up        = limit_give_up(first);
    error_at       = give_up + CLOSING_TICKS * LIMIT_PERIOD;
    nbr_give_up_at = tick_after(limit_retrain[first], LIMIT_TICKS + 1, OPEN_DELAY);
    nbr_error      = nbr_give_up_at + CLOSING_TICKS * LIMIT_PERIOD;
    to_epoch       = longint'(epoch) - cycle;

    // waiting states before the give-up
    sampled_read(R_LOCK_STATUS, value, sample);
    if (sample >= give_up)
      fail($sformatf("waiting states read at epoch %0d, give-up due at %0d", sample, give_up));
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      waiting = limit_path[g] == LIMIT_TRAIN ? "S_TRAIN" : limit_path[g] == LIMIT_MARKER ? "S_LOCKED" : "S_MARKER";
      if (nbr_state[g] != waiting)
        fail($sformatf("group %0d: neighbour in %s before the give-up, %s expected", g, nbr_state[g], waiting));
      if ((value & (32'h10101 << g)) != (limit_path[g] == LIMIT_LOCKED ? 32'h1 << g : 0))
        fail($sformatf("group %0d: lock status 0x%06h while waiting in %s", g, value[23:0], limit_name(g)));
      if (limit_path[g] == LIMIT_MARKER)
        expect_reg(g, R_STATUS, 32'h33, 32'h03, $sformatf("group %0d status waiting in MARKER", g));
      if (limit_path[g] == LIMIT_LOCKED)
        expect_reg(g, R_STATUS, 32'h37, 32'h23, $sformatf("group %0d status waiting in LOCKED", g));
      if (limit_path[g] != LIMIT_TRAIN && limit_pairs[g] < 2)
        fail($sformatf("group %0d: %0d markers sent while waiting in %s", g, limit_pairs[g], limit_name(g)));
    end

    // The give-up retrains the extender's receiver, so its flag falls. The
    // neighbour gives up two cycles later, and its training would retrain a
    // lane group that missed its own give-up some d cycles on, so the fall
    // must come within FALL_CYCLES.
    while (epoch < give_up + 100)
      run_cycles(1);
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      if (limit_falls[g] != 1 || limit_fall_at[g] < give_up || limit_fall_at[g] >= give_up + FALL_CYCLES)
        fail($sformatf("group %0d: %0d falls of the extender's flag in TRAIN, the last at epoch %0d, give-up due at %0d",
                       g, limit_falls[g], limit_fall_at[g], give_up));
      if (nbr_give_up[g] + to_epoch != nbr_give_up_at)
        fail($sformatf("group %0d: neighbour gave up at epoch %0d, due at %0d", g, nbr_give_up[g] + to_epoch,
                       nbr_give_up_at));
      $display("NOTE group %0d: extender gave up in %s at the top's epoch %0d, %0d cycles after the count's clear, flag fall on phy_tx %0d cycles later",
               g, limit_name(g), give_up - EPOCH_LAG, give_up - limit_clear[g], limit_fall_at[g] - give_up);
      $display("NOTE group %0d: neighbour gave up at epoch %0d, %0d cycles after its own clear", g, nbr_give_up_at,
               nbr_give_up_at - limit_retrain[g]);
      if (give_up - limit_clear[g] < 3 * LIMIT_PERIOD + 1 || give_up - limit_clear[g] > 4 * LIMIT_PERIOD)
        fail($sformatf("group %0d: give-up %0d cycles after the count's clear", g, give_up - limit_clear[g]));
      // the neighbour sees the give-up from MARKER or LOCKED as a retrain
      if (limit_path[g] != LIMIT_TRAIN)
        retrains_due[g]++;
      train_frames[g] = 2;
    end

    // the neighbour's receiver trains in its closing TRAIN, and no event but
    // the lock error may set the interrupt bit
    while (epoch < give_up + 400)
      run_cycles(1);
    for (int g = 0; g < GROUPS; g++)
      if (groups[g] && !nbr_trained[g])
        fail($sformatf("group %0d: neighbour's receiver untrained in its closing TRAIN", g));
    cfg_write(TOP, R_IRQ_STATUS, 32'(groups));
    cfg_sync();
    expect_reg(TOP, R_IRQ_STATUS, 32'(groups), 32'h0, "interrupt status in the closing TRAIN");

    // closing TRAIN up to the second tick, then ERROR on both dies
    while (epoch < error_at - 40)
      run_cycles(1);
    sampled_read(R_LOCK_STATUS, value, sample);
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      if (sample > error_at || (value & (32'h10101 << g)) != 0)
        fail($sformatf("group %0d: lock status 0x%06h sampled at epoch %0d, closing TRAIN due until %0d",
                       g, value[23:0], sample, error_at));
      if (nbr_state[g] != "S_TRAIN")
        fail($sformatf("group %0d: neighbour in %s before its lock error", g, nbr_state[g]));
    end
    while (epoch < error_at + 20)
      run_cycles(1);
    sampled_read(R_LOCK_STATUS, value, sample);
    for (int g = 0; g < GROUPS; g++)
      if (groups[g] && (sample <= error_at + 3 || (value & (32'h10101 << g)) != (32'h100 << g)))
        fail($sformatf("group %0d: lock status 0x%06h sampled at epoch %0d, lock error due from %0d",
                       g, value[23:0], sample, error_at + 1));
    expect_reg(TOP, R_IRQ_STATUS, 32'(groups), 32'(groups), "interrupt status after the lock errors");
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      if (nbr_state[g] != "S_ERROR")
        fail($sformatf("group %0d: neighbour in %s after its lock error was due", g, nbr_state[g]));
      if (limit_train_end[g] <= error_at || limit_train_end[g] > error_at + TRAIN_LAG + 4)
        fail($sformatf("group %0d: last training flit at epoch %0d, lock error at %0d", g, limit_train_end[g], error_at));
      if (limit_markers[g] != 0)
        fail($sformatf("group %0d: extender sent %0d markers, so it left TRAIN", g, limit_markers[g]));
      if (nbr_run_at[g] + to_epoch > limit_retrain[g])
        fail($sformatf("group %0d: neighbour ran again after its retrain", g));
      if (retrains[g] != retrains_due[g])
        fail($sformatf("group %0d: extender retrained %0d times up to its lock error, %0d expected", g,
                       retrains[g], retrains_due[g]));
      if (error_at - limit_clear[g] > RETRAIN_BOUND || nbr_error - limit_retrain[g] > RETRAIN_BOUND)
        fail($sformatf("group %0d: lock errors %0d and %0d cycles after the retrains", g,
                       error_at - limit_clear[g], nbr_error - limit_retrain[g]));
      $display("NOTE group %0d: lock error at the top's epoch %0d on the extender, %0d cycles after its give-up and %0d after its retrain",
               g, error_at - EPOCH_LAG, error_at - give_up, error_at - limit_clear[g]);
      $display("NOTE group %0d: lock error at epoch %0d on the neighbour, %0d cycles after its retrain", g, nbr_error,
               nbr_error - limit_retrain[g]);
      limit_watch[g] = 1'b0;
      echo_delay[g]  = 4;
      hold_lock[g]   = 1'b0;
      limit_path[g]  = LIMIT_TRAIN;
    end
  endtask

  // ==========================================================================
  // Lane group in MARKER at the start count
  // ==========================================================================
  // The neighbour never echoes, so the lane group resends its pair in MARKER
  // up to the start count and, never having announced its lock, stops in
  // ERROR there. The neighbour has announced its own. It goes on in LOCKED
  // with its release open, gives up at its fourth tick and reports the lock
  // error two ticks later.
  localparam int UNANNOUNCED = 6;

  // set before the restart
  task automatic unannounced_arm();
    echo_delay[UNANNOUNCED] = 1 << 20;
    tx_mute[UNANNOUNCED]    = 1'b1;
  endtask

  task automatic unannounced_start();
    logic [31:0] value;
    longint      sample;
    int          g;
    g = UNANNOUNCED;
    measure_read_lag();
    while (epoch < START_CYCLE - 400)
      run_cycles(1);
    cfg_write(TOP, R_IRQ_STATUS, 32'h1 << g);
    cfg_sync();
    expect_reg(TOP, R_IRQ_STATUS, 32'h1 << g, 32'h0, $sformatf("group %0d interrupt status before the start count", g));
    limit_clear[g]     = 1 << 30;
    limit_quiet[g]     = 0;
    limit_markers[g]   = 0;
    limit_train_end[g] = -1;
    limit_watch[g]     = 1'b1;

    // in MARKER, resending, up to the start count
    while (epoch < START_CYCLE - 60)
      run_cycles(1);
    expect_reg(g, R_STATUS, 32'h33, 32'h03, $sformatf("group %0d status in MARKER before the start count", g));
    sampled_read(R_LOCK_STATUS, value, sample);
    if (sample > START_CYCLE || (value & (32'h10101 << g)) != 0)
      fail($sformatf("group %0d: lock status 0x%06h sampled at epoch %0d, start count at %0d", g, value[23:0],
                     sample, START_CYCLE));
    if (limit_markers[g] < 2 || limit_train_end[g] >= 0)
      fail($sformatf("group %0d: %0d markers and training up to epoch %0d before the start count", g,
                     limit_markers[g], limit_train_end[g]));

    // ERROR from the start count
    while (epoch < START_CYCLE + 2)
      run_cycles(1);
    sampled_read(R_LOCK_STATUS, value, sample);
    if (sample <= START_CYCLE + 3 || sample > START_CYCLE + 40 || (value & (32'h10101 << g)) != (32'h100 << g))
      fail($sformatf("group %0d: lock status 0x%06h sampled at epoch %0d, lock error due from %0d", g, value[23:0],
                     sample, START_CYCLE + 1));
    expect_reg(TOP, R_IRQ_STATUS, 32'h1 << g, 32'h1 << g, $sformatf("group %0d interrupt status after its lock error", g));
    if (lane[UNANNOUNCED].neighbour.start_state.name() != "S_LOCKED" || lane[UNANNOUNCED].neighbour.start_locked ||
        !lane[UNANNOUNCED].neighbour.rx_open)
      fail($sformatf("group %0d: neighbour in %s at the start count, lock %0d, release open %0d", g,
                     lane[UNANNOUNCED].neighbour.start_state.name(), lane[UNANNOUNCED].neighbour.start_locked,
                     lane[UNANNOUNCED].neighbour.rx_open));
    error_markers = limit_markers[g];
    $display("NOTE group %0d: in MARKER up to the start count with %0d markers sent, ERROR from it", g, limit_markers[g]);
  endtask

  task automatic unannounced_finish();
    logic [31:0] value;
    longint      sample;
    longint      give_up;
    longint      error_at;
    longint      to_epoch;
    int          g;
    g        = UNANNOUNCED;
    give_up  = tick_after(START_COUNT + OPEN_DELAY, LIMIT_TICKS + 1, OPEN_DELAY);
    error_at = give_up + CLOSING_TICKS * LIMIT_PERIOD;
    to_epoch = longint'(epoch) - cycle;
    while (epoch < error_at + 20)
      run_cycles(1);
    if (nbr_give_up[g] + to_epoch != give_up)
      fail($sformatf("group %0d: neighbour gave up at epoch %0d, due at %0d", g, nbr_give_up[g] + to_epoch, give_up));
    if (nbr_state[g] != "S_ERROR")
      fail($sformatf("group %0d: neighbour in %s after its lock error was due", g, nbr_state[g]));
    if (nbr_run_at[g] >= sync_cycle)
      fail($sformatf("group %0d: neighbour ran after the restart", g));
    if (error_at - NBR_LAG - START_CYCLE > START_BOUND)
      fail($sformatf("group %0d: neighbour's lock error %0d cycles after the start count", g,
                     error_at - NBR_LAG - START_CYCLE));
    sampled_read(R_LOCK_STATUS, value, sample);
    if ((value & (32'h10101 << g)) != (32'h100 << g))
      fail($sformatf("group %0d: lock status 0x%06h after both lock errors", g, value[23:0]));
    // the neighbour's pairs ask for an answer, which ERROR never sends
    if (limit_markers[g] != error_markers)
      fail($sformatf("group %0d: %0d markers sent in ERROR", g, limit_markers[g] - error_markers));
    $display("NOTE group %0d: neighbour gave up at epoch %0d and reported the lock error at %0d, %0d cycles after the start count",
             g, give_up, error_at, error_at - NBR_LAG - START_CYCLE);
    limit_watch[g] = 1'b0;
    echo_delay[g]  = 4;
  endtask

  task automatic test_phy_reset();
    logic [31:0] value;
    logic [31:0] framing;
    full_valid    = 1'b0;
    valid_percent = 85;
    // short and uneven links of the crossing cases
    set_channel(2,  4, 22);
    set_channel(4,  4, 22);
    set_channel(5, 22, 20);
    set_channel(7, 22, 20);
    bring_up_plain(40);
    await_open();
    read_latencies();
    run_cycles(100);
    cfg_read(TOP, counter_address(3, K_FRAMING), framing);
    strict_rx[3]    = 1'b0;
    strict_tx[3]    = 1'b0;
    retrains_due[3]++;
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
    retrains_due[6]++;
    wait_running(6, 4000);
    run_cycles(offset_l[6] + 40);
    strict_rx[6] = 1'b1;
    strict_tx[6] = 1'b1;
    run_cycles(200);
    expect_reg(6, R_OFFSET, 32'hFF, offset_l[6], "group 6 offset kept");
    check_running(8'hFF, 8'h00);
    check_retrains("after the retrains of groups 3 and 6");
    for (int g = 0; g < GROUPS; g++)
      if (g != 3 && g != 6)
        expect_reg(g, R_ERR_FLAGS, 32'h3FF, 32'h000, $sformatf("group %0d undisturbed", g));

    // groups 3 and 6 meet their retrain limit in TRAIN and in LOCKED while
    // the others go on
    limit_path[6] = LIMIT_LOCKED;
    limit_start(8'h48);

    // marker pair crossing a retrain, short links
    for (int g = 0; g < GROUPS; g++)
      check_link_limits(g);
    crossing_cases(EXTENDER_FIRST, NEIGHBOUR_FIRST);
    check_running(8'hB7, 8'h00, 8'h40);
    check_retrains("after the crossing cases on short links");
    limit_finish(8'h48);

    // The longest links, after a restart of both dies. Every receive reset is
    // held across it, so that no word is released on the old offset and the
    // links change while no receiver listens. W is the link latency plus 12
    // into the extender and plus 9 into the neighbour, so each case's two W
    // add up to 188, and the echo turnaround takes them to 191.
    for (int g = 0; g < GROUPS; g++) begin
      set_strict(g, 1'b0);
      tx_mute[g] = 1'b0;
    end
    unannounced_arm();
    phy_rx_rst_n = '0;
    bring_up_plain(124, 1'b1);
    set_channel(0,  84,  83);
    set_channel(1,  84,  83);
    set_channel(2, 103,  64);
    set_channel(4, 103,  64);
    set_channel(5,  63, 104);
    set_channel(7,  63, 104);
    set_channel(3,  70,  70);
    set_channel(6,  70,  70);
    phy_rx_rst_n = '1;

    // group 6 stops at the start count, group 3 meets its retrain limit in
    // MARKER during the crossing cases
    unannounced_start();
    await_open(8'hBF);
    read_latencies(8'hBF);
    for (int g = 0; g < GROUPS; g++) begin
      if (g != UNANNOUNCED)
        check_link_limits(g);
      retrains_due[g] = retrains[g];
    end
    limit_path[3] = LIMIT_MARKER;
    limit_start(8'h08);
    run_cycles(200);
    crossing_cases(EXTENDER_FIRST, NEIGHBOUR_FIRST);
    check_running(8'hB7, 8'h40);
    check_retrains("after the crossing cases on the longest links");
    limit_finish(8'h08);
    unannounced_finish();
    check_running(8'hB7, 8'h48);
    check_retrains("after the lock errors of groups 3 and 6");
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
    await_open(8'h00);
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

  // ==========================================================================
  // Lane groups disabled, reset and retrained in RUN
  // ==========================================================================
  // slip events of these lane groups from here on, once their releases
  // are closed
  task automatic clear_slips(logic [7:0] groups);
    logic [31:0] value;
    int          waited;
    for (int g = 0; g < GROUPS; g++) begin
      if (!groups[g])
        continue;
      waited = 0;
      do begin
        cfg_read(g, R_STATUS, value);
        waited += 20;
      end while (value[5] && waited < 400);
      cfg_write(TOP, counter_address(g, K_SLIP), 32'h0);
      cfg_write(g, R_ERR_FLAGS, 32'h100);
      cfg_sync();
      cfg_read(g, R_STATUS, value);
      if (value[5])
        fail($sformatf("group %0d: release open again before its slip count was cleared", g));
    end
  endtask

  // the deskew of lane group g's lanes, as the receiver would find it
  function automatic logic [31:0] deskew_of(int g, int register);
    logic [31:0] value;
    int          latest;
    latest = 0;
    for (int l = 0; l < LANES; l++)
      if (int'(fwd_skew[g][4*l +: 4]) > latest)
        latest = int'(fwd_skew[g][4*l +: 4]);
    value = '0;
    for (int i = 0; i < 8; i++)
      if (8 * register + i < LANES)
        value[4*i +: 4] = 4'(latest - int'(fwd_skew[g][4*(8*register+i) +: 4]));
    return value;
  endfunction

  // waits for the lane groups to run, and names each that does not
  task automatic await_running(logic [7:0] groups, int limit, string why);
    logic [31:0] value;
    int          waited;
    waited = 0;
    do begin
      run_cycles(32);
      waited += 32;
      cfg_read(TOP, R_LOCK_STATUS, value);
    end while ((value[23:16] & groups) != groups && waited < limit);
    for (int g = 0; g < GROUPS; g++)
      if (groups[g] && !value[16 + g])
        fail($sformatf("group %0d did not return to running %s", g, why));
    $display("NOTE groups 0x%02h running again about %0d cycles %s", groups, waited, why);
  endtask

  // Lanes 0 to 7 of group 4 with no deskew, against a skew of up to 10
  localparam logic [31:0] DESKEW_WRONG = 32'h0000_0000;
  localparam int          STOP_CYCLES  = 400;

  task automatic test_disable();
    logic [31:0] value;
    logic [2:0]  ctrl [GROUPS];
    longint      stop_from;
    full_valid    = 1'b0;
    valid_percent = 85;
    for (int l = 0; l < LANES; l++) begin
      fwd_skew[0][4*l +: 4]       = 4'((l + 5) % 10);
      fwd_bit_offset[0][3*l +: 3] = 3'((3 * l + 1) % 8);
      fwd_skew[4][4*l +: 4]       = 4'((2 * l) % 11);
      fwd_bit_offset[4][3*l +: 3] = 3'((5 * l + 2) % 8);
    end

    // Groups 1, 3 and 5 on short links, so that L - W is 39 at L = 52 and a
    // retrain that reopens the release on entry to LOCKED reads up to 39
    // entries that were written before it (Kelso-D2D extender
    // specification, section 8.3). Group 4 takes its deskew from DESKEW.
    fwd_latency[1] = 1;
    fwd_latency[3] = 1;
    fwd_latency[5] = 1;
    for (int g = 0; g < GROUPS; g++)
      ctrl[g] = 3'b001;
    ctrl[4] = 3'b101;
    for (int j = 0; j < 3; j++)
      cfg_write(4, R_DESKEW0 + 8'(j), deskew_of(4, j));
    bring_up(52, ctrl);
    await_open();
    read_latencies();
    run_cycles(120);

    // Lane group 2 is disabled in mid-traffic. In the same cycles group 3
    // takes a receive reset of 29 cycles, the neighbour of group 5 retrains
    // and takes six frames to train, and the receive clock of group 1 stops
    // for STOP_CYCLES. Group 4 has DESKEW0 written while enabled and then a
    // receive reset, after which it must train on the settings taken at its
    // enable (sections 6.3 and 12.2).
    for (int g = 1; g <= 5; g++)
      set_strict(g, 1'b0);
    cfg_write(4, R_DESKEW0, DESKEW_WRONG);
    cfg_write(2, R_CTRL, 32'h0);
    cfg_sync();
    stop_from       = cycle;
    phy_stop[1]     = 1'b1;
    train_frames[5] = 6;
    nbr_retrain[5]  = 1'b1;
    phy_rx_rst_n[3] = 1'b0;
    phy_rx_rst_n[4] = 1'b0;
    tick();
    nbr_retrain[5]  = 1'b0;
    tick(11);
    phy_rx_rst_n[4] = 1'b1;
    tick(17);
    phy_rx_rst_n[3] = 1'b1;
    $display("NOTE group 3: receive reset of 29 cycles from %0d cycles after the start count, L - W %0d",
             longint'(stop_from) - sync_cycle - 5 - START_COUNT, offset_l[3] - latency_w[3]);

    // After a retrain the release holds back every entry written before
    // the one at which W is taken, so no word is delivered that the
    // neighbour did not send for its slot, and no slip is counted from the
    // reopening on (section 8.3).
    clear_slips(8'h2A);

    run_cycles(60);
    cfg_read(TOP, R_LOCK_STATUS, value);
    if (value[16 + 2] || value[8 + 2])
      fail($sformatf("group 2 lock status 0x%06h while disabled", value[23:0]));
    expect_reg(2, R_STATUS, 32'h39, 32'h00, "group 2 status while disabled");
    rx_quiet[2] = 1'b1;
    run_cycles(300);
    rx_quiet[2] = 1'b0;
    while (cycle < stop_from + STOP_CYCLES)
      run_cycles(1);
    phy_stop[1] = 1'b0;

    // enabled again, group 2 retrains alone and comes back with the others
    cfg_write(2, R_CTRL, 32'h1);
    cfg_sync();
    await_running(8'h3E, 3000, "after the disable, the receive resets, the retrain and the clock stop");
    run_cycles(offset_l[2] + 40);
    for (int g = 1; g <= 5; g++)
      set_strict(g, 1'b1);
    run_cycles(300);
    expect_reg(2, R_OFFSET, 32'hFF, offset_l[2], "group 2 offset kept over the retrain");
    for (int g = 1; g <= 5; g += 2) begin
      expect_reg(TOP, counter_address(g, K_SLIP), 32'hFFFF, 32'h0,
                 $sformatf("group %0d slips counted from the reopening of its release", g));
      expect_reg(g, R_ERR_FLAGS, 32'h100, 32'h000, $sformatf("group %0d slip flag from the reopening", g));
    end
    check_running(8'hFF, 8'h00);
    for (int g = 0; g < GROUPS; g++)
      if (g == 0 || g >= 6)
        expect_reg(g, R_ERR_FLAGS, 32'h3FF, 32'h000, $sformatf("group %0d undisturbed", g));

    // Once the enable is cleared and set again, group 4 takes DESKEW0 as
    // written, cannot train on it and stays out of RUN. With the right
    // value and the enable cleared and set once more it runs again.
    set_strict(4, 1'b0);
    cfg_write(4, R_CTRL, 32'h0);
    cfg_sync();
    run_cycles(20);
    cfg_write(4, R_CTRL, 32'h5);
    cfg_sync();
    run_cycles(100);
    rx_quiet[4] = 1'b1;
    run_cycles(500);
    cfg_read(TOP, R_LOCK_STATUS, value);
    if (value[16 + 4] || value[4])
      fail($sformatf("group 4 lock status 0x%06h on DESKEW0 of 0x%08h, taken at its enable", value[23:0],
                     DESKEW_WRONG));
    rx_quiet[4] = 1'b0;
    cfg_write(4, R_DESKEW0, deskew_of(4, 0));
    cfg_write(4, R_CTRL, 32'h0);
    cfg_sync();
    run_cycles(20);
    cfg_write(4, R_CTRL, 32'h5);
    cfg_sync();
    await_running(8'h10, 2000, "on the right DESKEW0");
    run_cycles(offset_l[4] + 40);
    set_strict(4, 1'b1);
    run_cycles(200);
    check_running(8'hFF, 8'h00);
  endtask

  // every lane group has W and the echo by then
  localparam int WINDOW_DECIDED = 1200;

  task automatic test_window();
    logic [31:0] value;
    int          measured [GROUPS];
    int          room     [GROUPS];
    int          offset;
    logic [7:0]  missed;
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
    await_open(8'h00);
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

    // Core reset again, and every lane group that stayed inside now misses
    // the window, at an edge, at W = L and beyond it. Groups 4 and 5 lock.
    // No words are offered on the others from the reset on, so their lock
    // error is the only event that can set their interrupt bits.
    missed = 8'hCF;
    room   = '{WINDOW_MIN - 1, WINDOW_MAX + 1, WINDOW_MAX + 1, WINDOW_MIN - 1,
              WINDOW_MIN, WINDOW_MAX, -3, 0};
    for (int g = 0; g < GROUPS; g++) begin
      set_strict(g, 1'b0);
      check_tx[g] = 1'b0;
      tx_mute[g]  = missed[g];
    end
    core_rst_n = 1'b0;
    xcheck_on  = 1'b0;
    tick(10);
    release_core_reset(1'b0);
    for (int g = 0; g < GROUPS; g++)
      fwd_latency[g] = 30 + (offset - room[g]) - measured[g];

    // drift of groups 0 and 1 taken back, so W is as measured
    for (int i = 0; i < 1000; i++) begin
      int left [2];
      left[0] = lane[0].neighbour.phase_ps - fwd_phase_ps[0];
      left[1] = lane[1].neighbour.phase_ps - fwd_phase_ps[1];
      for (int g = 0; g < 2; g++)
        drift_step_ps[g] = left[g] > 0 ? -10 : left[g] < 0 ? 10 : 0;
      if (left[0] == 0 && left[1] == 0)
        break;
      tick();
    end
    run_cycles(300);
    if (lane[0].neighbour.phase_ps != fwd_phase_ps[0] || lane[1].neighbour.phase_ps != fwd_phase_ps[1])
      fail($sformatf("receive phases %0d and %0d ps after the drift, %0d and %0d at the start",
                     lane[0].neighbour.phase_ps, lane[1].neighbour.phase_ps, fwd_phase_ps[0], fwd_phase_ps[1]));

    cfg_write(TOP, R_IRQ_STATUS, 32'hFF);
    cfg_sync();
    expect_reg(TOP, R_IRQ_STATUS, 32'(missed), 32'h0, "interrupt status before the second bring-up");
    for (int g = 0; g < GROUPS; g++)
      rx_quiet[g] = missed[g];
    bring_up_plain(offset);

    // ERROR as soon as W and the echo are in, long before the start count
    while (epoch < WINDOW_DECIDED)
      run_cycles(1);
    expect_reg(TOP, R_LOCK_STATUS, 32'hFFFFFF, {8'h00, missed, ~missed},
               "lock status with every other lane group beyond the window");
    expect_reg(TOP, R_IRQ_STATUS, 32'(missed), 32'(missed), "interrupt status after the lock errors");
    for (int g = 0; g < GROUPS; g++) begin
      cfg_read(g, R_LATENCY, value);
      if (offset - int'(value[7:0]) != room[g])
        fail($sformatf("group %0d: L - W is %0d, aimed at %0d", g, offset - int'(value[7:0]), room[g]));
      if (missed[g]) begin
        expect_reg(TOP, counter_address(g, K_FRAMING), 32'hFFFF, 32'h0, $sformatf("group %0d framing count", g));
        expect_reg(TOP, counter_address(g, K_DROPPED), 32'hFFFF, 32'h0, $sformatf("group %0d dropped words", g));
      end
    end
    if (epoch >= START_COUNT)
      fail("second round of window edges checked after the start count");
    for (int g = 0; g < GROUPS; g++)
      tx_mute[g] = 1'b0;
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

  task automatic watch_tx(longint from);
    for (int g = 0; g < GROUPS; g++) begin
      first_echo[g]     = -1;
      first_marker[g]   = -1;
      first_closed[g]   = -1;
      first_training[g] = -1;
    end
    watch_from = from;
  endtask

  // ==========================================================================
  // Status flits around the release opening
  // ==========================================================================
  // An echo held this long reaches the lane group after the neighbour's
  // marker pair has given it W, so the echo alone moves it to LOCKED.
  localparam int HELD_ECHO      = 60;
  // about 100 cycles in LOCKED and 250 in RUN
  localparam int STRETCH_CYCLES = 450;

  task automatic check_retrains(string when);
    for (int g = 0; g < GROUPS; g++)
      if (retrains[g] != retrains_due[g])
        fail($sformatf("group %0d retrained %0d times %s, %0d expected", g, retrains[g], when, retrains_due[g]));
  endtask

  task automatic await_retrains(int group, int limit);
    int waited;
    waited = 0;
    while (retrains[group] < retrains_due[group] && waited < limit) begin
      run_cycles(1);
      waited++;
    end
    if (retrains[group] != retrains_due[group])
      fail($sformatf("group %0d retrained %0d times, %0d expected", group, retrains[group], retrains_due[group]));
  endtask

  task automatic set_strict(int group, bit on);
    strict_rx[group] = on;
    strict_tx[group] = on;
  endtask

  task automatic watch_status(int group, bit on);
    status_watch[group] = on;
    if (on) begin
      status_first[group] = -1;
      status_last[group]  = -1;
      status_gap[group]   = 0;
    end
  endtask

  // running again, strict checks back on, and no further retrain
  task automatic settle(int group);
    logic [31:0] value;
    int          waited;
    waited = 0;
    do begin
      run_cycles(16);
      waited += 16;
      cfg_read(TOP, R_LOCK_STATUS, value);
    end while (!value[16 + group] && waited < 1500);
    if (!value[16 + group])
      fail($sformatf("group %0d not running again", group));
    run_cycles(offset_l[group] + 40);
    set_strict(group, 1'b1);
    if (retrains[group] != retrains_due[group])
      fail($sformatf("group %0d retrained %0d times once running again, %0d expected",
                     group, retrains[group], retrains_due[group]));
  endtask

  // new training of the neighbour from RUN
  task automatic neighbour_retrain(int group);
    set_strict(group, 1'b0);
    lock_cycle[group]  = -1;
    echo_cycle[group]  = -1;
    nbr_retrain[group] = 1'b1;
    tick();
    nbr_retrain[group] = 1'b0;
    retrains_due[group]++;
    await_retrains(group, 300);
  endtask

  task automatic retrain_case(int group);
    neighbour_retrain(group);
    settle(group);
    $display("NOTE group %0d: retrain count %0d after the neighbour's new training in RUN", group, retrains[group]);
  endtask

  // The neighbour, held in MARKER, sends status flits while the lane group
  // waits in LOCKED with its release open. It then announces its lock and
  // flits with the flag 1 run on into RUN. Gaps of 8 or less keep the level
  // up, so nothing retrains. Gaps of 12 let it fall between flits, and the
  // first rise in RUN retrains the lane group once. Flits with the flag 0
  // retrain it in LOCKED through the fall of the trained flag.
  task automatic stretch_case(int group, int every, bit flag);
    longint start;
    longint slot;
    longint prepared;
    int     waited;
    int     planned_gap;

    hold_lock[group]  = 1'b1;
    echo_delay[group] = HELD_ECHO;
    neighbour_retrain(group);
    prepared = retrain_cycle[group];
    waited   = 0;
    while (lock_cycle[group] < 0 && waited < 1000) begin
      run_cycles(1);
      waited++;
    end
    echo_delay[group] = 4;
    if (lock_cycle[group] < 0 || lock_echo[group] < 0) begin
      fail($sformatf("group %0d did not announce its lock after the neighbour retrained", group));
      hold_lock[group] = 1'b0;
      return;
    end
    if (echo_to_lock >= 0 && lock_cycle[group] - lock_echo[group] != echo_to_lock)
      fail($sformatf("group %0d announced its lock %0d cycles after the echo, the group before after %0d",
                     group, lock_cycle[group] - lock_echo[group], echo_to_lock));
    echo_to_lock = lock_cycle[group] - lock_echo[group];

    // flits from 30 cycles after the lock marker, well after the opening
    while (cycle < lock_cycle[group] + 30)
      run_cycles(1);
    status_flag[group]   = flag;
    status_every[group]  = every;
    status_cycles[group] = STRETCH_CYCLES;
    watch_status(group, 1'b1);
    start               = cycle;
    status_start[group] = 1'b1;
    tick();
    status_start[group] = 1'b0;

    // flag 0, retrain in LOCKED, and the neighbour's own retrain ends the stretch
    if (!flag) begin
      retrains_due[group]++;
      waited = 0;
      while (status_left[group] > 0 && waited < STRETCH_CYCLES) begin
        run_cycles(1);
        waited++;
      end
      watch_status(group, 1'b0);
      hold_lock[group] = 1'b0;
      await_retrains(group, 300);
      if (open_cycle[group] > prepared)
        fail($sformatf("group %0d opened tile_tx on status flits with the flag 0", group));
      $display("NOTE group %0d: retrained in LOCKED on status flits with the flag 0, %0d cycles apart", group, every);
      settle(group);
      return;
    end

    run_cycles(100);
    expect_reg(TOP, R_LOCK_STATUS, 32'h10001 << group, 32'h1 << group,
               $sformatf("group %0d lock status while the neighbour holds its lock", group));
    expect_reg(group, R_STATUS, 32'h30, 32'h20, $sformatf("group %0d open state in LOCKED", group));
    if (retrains[group] != retrains_due[group])
      fail($sformatf("group %0d retrained in LOCKED on status flits with the flag 1", group));

    // The lock pair leaves the cycle after a status slot, so it takes none.
    slot = every > 0 ? start + (cycle - start + every - 1) / every * every : cycle;
    while (cycle < slot + 1)
      tick();
    hold_lock[group] = 1'b0;

    waited = 0;
    while (open_cycle[group] < prepared && waited < 400) begin
      run_cycles(1);
      waited++;
    end
    if (open_cycle[group] < prepared)
      fail($sformatf("group %0d did not open tile_tx after the neighbour announced its lock", group));
    waited = 0;
    while (status_left[group] > 0 && waited < STRETCH_CYCLES) begin
      run_cycles(1);
      waited++;
    end
    watch_status(group, 1'b0);
    planned_gap = every > 0 ? every : 8;
    if (status_first[group] < 0 || status_gap[group] > planned_gap)
      fail($sformatf("group %0d: the neighbour's status flits came %0d cycles apart, at most %0d planned",
                     group, status_gap[group], planned_gap));

    if (every > 8) begin
      retrains_due[group]++;
      await_retrains(group, 300);
      if (retrain_cycle[group] < open_cycle[group])
        fail($sformatf("group %0d retrained before it ran", group));
      $display("NOTE group %0d: ran %0d cycles, then retrained once on status flits %0d cycles apart",
               group, retrain_cycle[group] - open_cycle[group], every);
    end else begin
      // the neighbour counts the first words some 40 cycles after they leave
      if (status_last[group] - open_cycle[group] < 200)
        fail($sformatf("group %0d: status flits stopped %0d cycles into RUN, 200 planned",
                       group, status_last[group] - open_cycle[group]));
      $display("NOTE group %0d: status flits at most %0d cycles apart went on %0d cycles into RUN",
               group, status_gap[group], status_last[group] - open_cycle[group]);
    end
    settle(group);
  endtask

  // A new training of the neighbour whose first status flit, with the flag 0,
  // reaches the lane group just before its release opens in the retrain
  // path. The held echo moves the lane group to LOCKED, and the lock marker
  // leaves phy_tx echo_to_lock cycles later, with R at R4 in that cycle or
  // the next. A flit sent W cycles before the lock marker is at R4 five to
  // eight receive cycles before R. A neighbour held in MARKER has not
  // announced its lock, so the lane group stays in LOCKED and retrains on
  // the fall of the trained flag. A neighbour in LOCKED has, so the lane
  // group goes on to RUN and retrains on the rise of the level.
  task automatic opening_case(int group, bit hold);
    longint predicted;
    longint target;
    longint prepared;
    bit     opened;
    int     waited;

    hold_lock[group]  = hold;
    echo_delay[group] = HELD_ECHO;
    neighbour_retrain(group);
    prepared = retrain_cycle[group];
    waited   = 0;
    while (echo_cycle[group] < 0 && waited < 1000) begin
      run_cycles(1);
      waited++;
    end
    predicted = echo_cycle[group] + echo_to_lock;
    target    = predicted - latency_w[group];
    if (echo_cycle[group] < 0 || echo_to_lock < 0 || target - 1 <= cycle) begin
      fail($sformatf("group %0d: new training not placed against the opening", group));
      hold_lock[group]  = 1'b0;
      echo_delay[group] = 4;
      return;
    end
    while (cycle < target - 1)
      tick();
    if (nbr_state[group] != (hold ? "S_MARKER" : "S_LOCKED"))
      fail($sformatf("group %0d: neighbour in %s at its new training", group, nbr_state[group]));
    watch_status(group, 1'b1);
    nbr_retrain[group] = 1'b1;
    hold_lock[group]   = 1'b0;
    echo_delay[group]  = 4;
    tick();
    nbr_retrain[group] = 1'b0;
    retrains_due[group]++;
    run_cycles(40);
    watch_status(group, 1'b0);
    if (lock_cycle[group] != predicted || status_first[group] != target + 1)
      fail($sformatf("group %0d: lock marker in cycle %0d, %0d predicted, first status flit sent in %0d, %0d planned",
                     group, lock_cycle[group], predicted, status_first[group] - 1, target));
    else
      $display("NOTE group %0d: the neighbour's new training from %s sent its first status flit %0d cycles before the lock marker",
               group, hold ? "MARKER" : "LOCKED", lock_cycle[group] - target);
    await_retrains(group, 300);
    opened = open_cycle[group] > prepared && open_cycle[group] < retrain_cycle[group];
    if (hold && opened)
      fail($sformatf("group %0d opened tile_tx without the neighbour's lock", group));
    if (opened)
      $display("NOTE group %0d: tile_tx opened %0d cycles before the retrain", group, retrain_cycle[group] - open_cycle[group]);
    else
      $display("NOTE group %0d: retrained with tile_tx closed", group);
    settle(group);
  endtask

  task automatic status_flit_cases();
    watch_lock = 1'b1;
    retrain_case(1);
    stretch_case(3, 0, 1'b1);
    stretch_case(4, 8, 1'b1);
    stretch_case(6, 8, 1'b1);
    stretch_case(5, 12, 1'b1);
    stretch_case(0, 12, 1'b0);
    opening_case(6, 1'b1);
    opening_case(7, 1'b0);
    watch_lock = 1'b0;
    run_cycles(300);
    check_retrains("after the status flit cases");
    check_running(8'hFF, 8'h00);
  endtask

  // ==========================================================================
  // Start-count sweep
  // ==========================================================================
  // The neighbour retrains k cycles before the start count, with its own k on
  // each lane group. Its first status flits reach the extender's controller
  // d cycles later, so the sweep puts their fall before, in and after the
  // start-count cycle. Both dies must end in RUN, or both in ERROR, within
  // START_BOUND cycles, and neither may run while the other is in ERROR.
  localparam int SWEEP_ROUNDS = 7;
  localparam int STALE_ROUND  = 5;
  localparam int SWEEP_FIRST  = 35;
  localparam int SWEEP_HOLD   = 200;
  localparam int LOST_GROUPS  = 6;
  // Phases of the start-count cycle in the 32-cycle count, one for the plain
  // rounds and one for each round with the stale flag 1. The neighbour's
  // training starts with status flits whatever the phase, so a stale flag
  // 1 is followed by the flag 0 in the next cycle.
  localparam int SWEEP_PHASE  = 3;
  localparam int STALE_PHASE  = 17;
  localparam int LATE_PHASE   = 19;
  // last round: the extender's lock pairs lost on the way to the neighbour,
  // and the neighbour's on the way to the extender, until after the count
  localparam int LOST_IN      = 6;
  localparam int LOST_OUT     = 7;
  localparam int LOST_UNTIL   = 100;

  int sweep_passed;
  int sweep_failed;
  int sweep_worst;
  int sweep_worst_k;
  int sweep_d_least;
  int sweep_d_most;
  int sweep_fall_first;
  int sweep_fall_last;
  int sweep_places [3];

  function automatic int sweep_offset(int round, int group);
    if (round < STALE_ROUND)
      return SWEEP_FIRST - 8 * round - group;
    return round == STALE_ROUND ? 26 - group : 25 - group;
  endfunction

  function automatic bit sweep_swept(int round, int group);
    return round < SWEEP_ROUNDS - 1 || group < LOST_GROUPS;
  endfunction

  function automatic int sweep_phase(int round);
    return round < STALE_ROUND ? SWEEP_PHASE : round == STALE_ROUND ? STALE_PHASE : LATE_PHASE;
  endfunction

  // A choice between string literals of unequal length would be padded to
  // the longer one, so each is passed as a string.
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string signed_count(longint value);
    return $sformatf("%s%0d", choose(value >= 0, "+", ""), value);
  endfunction

  function automatic string lock_state_name(logic [31:0] status, int group);
    if (status[16 + group])
      return "RUN";
    if (status[8 + group])
      return "ERROR";
    return choose(status[group], "LOCKED", "TRAIN or MARKER");
  endfunction

  // where the neighbour's training met the extender's controller
  function automatic string sweep_place(int group);
    longint fall;
    int     d;
    fall = dut_train_at[group] - TRAIN_LAG;
    d    = int'(fall - sweep_at[group]);
    if (dut_train_at[group] < 0)
      return "no retrain of the extender seen";
    if (!nbr_stale[group] && dut_train_exact[group]) begin
      if (d < sweep_d_least)
        sweep_d_least = d;
      if (d > sweep_d_most)
        sweep_d_most = d;
    end
    if (!nbr_stale[group]) begin
      if (fall - START_CYCLE < sweep_fall_first)
        sweep_fall_first = int'(fall - START_CYCLE);
      if (fall - START_CYCLE > sweep_fall_last)
        sweep_fall_last = int'(fall - START_CYCLE);
      sweep_places[fall < START_CYCLE ? 0 : fall == START_CYCLE ? 1 : 2]++;
    end
    return $sformatf("extender retrained at the start count %s (%s), d %0d%s, tile_tx %s before the retrain",
                     signed_count(fall - START_CYCLE),
                     choose(fall < START_CYCLE, "before", choose(fall == START_CYCLE, "in", "after")), d,
                     choose(dut_train_exact[group], "", " or up to 2 less"),
                     choose(dut_open_at[group] >= START_CYCLE && dut_open_at[group] <= fall, "open", "closed"));
  endfunction

  // one lane group's outcome after a round, and its line in the log
  task automatic sweep_judge(int round, int group, longint resolved, logic [31:0] status,
                             int dut_retrains, int nbr_moves);
    string  place;
    string  outcome;
    string  reason;
    longint fall;
    longint at;
    int     cycles;
    bit     swept;

    swept  = sweep_swept(round, group);
    fall   = dut_train_at[group] - TRAIN_LAG;
    reason = "";
    cycles = -1;
    if (swept)
      place = sweep_place(group);
    else
      place = choose(group == LOST_IN, "extender's lock pairs lost until after the count",
                     "neighbour's lock pairs lost until after the count");

    if (resolved < 0) begin
      outcome = $sformatf("not settled, extender %s, neighbour %s", lock_state_name(status, group),
                          nbr_state[group]);
      reason  = "neither both in RUN nor both in ERROR at the bound";
    end else begin
      if (status[16 + group])
        at = dut_run_from[group] > nbr_run_from[group] - NBR_LAG ? dut_run_from[group] :
             nbr_run_from[group] - NBR_LAG;
      else
        at = dut_error_at[group] > nbr_error_at[group] - NBR_LAG ? dut_error_at[group] :
             nbr_error_at[group] - NBR_LAG;
      cycles  = int'(at - START_CYCLE);
      outcome = $sformatf("both %s after %0d cycles", choose(status[16 + group], "RUN", "ERROR"), cycles);
      if (cycles > START_BOUND)
        reason = $sformatf("settled %0d cycles after the start count, above %0d", cycles, START_BOUND);
    end
    if (clash_at[group] >= 0)
      reason = $sformatf("extender in RUN at the start count %s with the neighbour in ERROR",
                         signed_count(clash_at[group] - START_CYCLE));
    if (dut_error_at[group] >= 0 && nbr_run_last[group] >= dut_error_at[group] + NBR_LAG)
      reason = "neighbour in RUN with the extender in ERROR";

    // one retrain of each die for the neighbour's one training, none without
    if (reason == "" && resolved >= 0 && status[16 + group] && dut_retrains != int'(swept))
      reason = $sformatf("extender retrained %0d times", dut_retrains);
    if (reason == "" && resolved >= 0 && status[16 + group] && nbr_moves != int'(swept))
      reason = $sformatf("neighbour retrained %0d times", nbr_moves);

    // The extender runs between the start count and its retrain exactly when
    // the fall reached it after the count, which checks the place above.
    if (reason == "" && swept && dut_train_at[group] >= 0 && dut_train_exact[group] && !nbr_stale[group] &&
        (dut_open_at[group] >= START_CYCLE && dut_open_at[group] <= fall) != (fall > START_CYCLE))
      reason = "tile_tx open before the retrain does not match the place of the fall";

    if (reason == "") begin
      sweep_passed++;
      if (cycles > sweep_worst) begin
        sweep_worst   = cycles;
        sweep_worst_k = swept ? sweep_offset(round, group) : -1000 - group;
      end
    end else begin
      sweep_failed++;
      fail($sformatf("group %0d, start-count round %0d: %s", group, round, reason));
    end
    if (swept)
      $display("SWEEP k %0d group %0d%s: %s; %s: %s", sweep_offset(round, group), group,
               choose(nbr_stale[group], " stale flag", ""), place, outcome, choose(reason == "", "pass", {"FAIL, ", reason}));
    else
      $display("SWEEP group %0d: %s; %s: %s", group, place, outcome, choose(reason == "", "pass", {"FAIL, ", reason}));
  endtask

  task automatic sweep_round(int round);
    logic [31:0] status;
    longint      resolved     [GROUPS];
    int          dut_from     [GROUPS];
    int          nbr_from     [GROUPS];
    int          closed_from;
    longint      sync_at;
    longint      sample;
    int          lost_step;
    bit          last;
    bit          done;

    last      = round == SWEEP_ROUNDS - 1;
    lost_step = 0;
    for (int g = 0; g < GROUPS; g++) begin
      set_strict(g, 1'b0);
      nbr_stale[g] = round >= STALE_ROUND && sweep_swept(round, g);
      lose_lock[g] = 2'b00;
    end
    if (last) begin
      lose_lock[LOST_IN]  = 2'b01;
      lose_lock[LOST_OUT] = 2'b10;
    end
    sync_at = cycle + 200;
    while ((sync_at + 1 + START_CYCLE) % 32 != sweep_phase(round))
      sync_at++;
    bring_up_plain(40, 1'b1, sync_at);

    for (int g = 0; g < GROUPS; g++) begin
      sweep_at[g]        = sweep_swept(round, g) ? START_CYCLE - sweep_offset(round, g) : -1;
      dut_train_at[g]    = -1;
      dut_train_exact[g] = 1'b0;
      dut_run_from[g]    = -1;
      dut_open_at[g]     = -1;
      dut_error_at[g]    = -1;
      nbr_run_from[g]    = -1;
      nbr_run_last[g]    = -1;
      nbr_error_at[g]    = -1;
      clash_at[g]        = -1;
      resolved[g]        = -1;
    end
    while (epoch < START_CYCLE - SWEEP_FIRST - 40)
      run_cycles(1);
    for (int g = 0; g < GROUPS; g++) begin
      if (nbr_state[g] != "S_LOCKED")
        fail($sformatf("group %0d: neighbour in %s before the start count", g, nbr_state[g]));
      dut_from[g] = retrains[g];
      nbr_from[g] = nbr_retrains[g];
    end
    closed_from = lane[LOST_IN].neighbour.closed_words;
    measure_read_lag();
    sweep_watch = 1'b1;

    // LOCK_STATUS over and over, each read taken at sample
    done = 1'b0;
    while (!done) begin
      cfg_read(TOP, R_LOCK_STATUS, status);
      sample = longint'(epoch) - read_lag;
      done   = epoch >= START_CYCLE + START_BOUND;
      for (int g = 0; g < GROUPS; g++) begin
        bit both;
        if (status[8 + g] && dut_error_at[g] < 0)
          dut_error_at[g] = sample;
        if (status[16 + g] && nbr_error_at[g] >= 0 && sample + NBR_LAG >= nbr_error_at[g] && clash_at[g] < 0)
          clash_at[g] = sample;
        both = (status[16 + g] && nbr_state[g] == "S_RUN") || (status[8 + g] && nbr_state[g] == "S_ERROR");
        if (!both || sample <= START_CYCLE)
          resolved[g] = -1;
        else if (resolved[g] < 0)
          resolved[g] = sample;
      end

      // The waiting side opens at the count. The lost pairs come through
      // again after it.
      if (last && lost_step == 0 && epoch >= START_CYCLE + 16) begin
        lost_step = 1;
        for (int g = LOST_IN; g <= LOST_OUT; g++)
          strict_tx[g] = 1'b1;
        if (lane[LOST_IN].neighbour.start_state.name() != "S_LOCKED" || lane[LOST_IN].neighbour.start_locked ||
            !lane[LOST_IN].neighbour.rx_open)
          fail($sformatf("group %0d: neighbour in %s at the start count, lock %0d, release open %0d",
                         LOST_IN, lane[LOST_IN].neighbour.start_state.name(), lane[LOST_IN].neighbour.start_locked,
                         lane[LOST_IN].neighbour.rx_open));
        if (!status[LOST_OUT] || status[16 + LOST_OUT])
          fail($sformatf("group %0d: extender not waiting in LOCKED after the start count", LOST_OUT));
      end
      if (last && lost_step == 1 && epoch >= START_CYCLE + offset_l[0] + 16) begin
        lost_step = 2;
        for (int g = LOST_IN; g <= LOST_OUT; g++)
          strict_rx[g] = 1'b1;
        expect_reg(LOST_OUT, R_STATUS, 32'h30, 32'h20, $sformatf("group %0d open state waiting in LOCKED", LOST_OUT));
      end
      if (last && lost_step == 2 && epoch >= START_CYCLE + LOST_UNTIL) begin
        lost_step = 3;
        lose_lock[LOST_IN]  = 2'b00;
        lose_lock[LOST_OUT] = 2'b00;
      end

      if (!done) begin
        done = 1'b1;
        for (int g = 0; g < GROUPS; g++)
          done &= resolved[g] >= 0 && sample - resolved[g] >= SWEEP_HOLD;
      end
    end
    sweep_watch = 1'b0;

    $display("NOTE start-count round %0d: start count in cycle %0d, %0d of its 32-cycle phase", round,
             sync_at + 1 + START_CYCLE, (sync_at + 1 + START_CYCLE) % 32);
    for (int g = 0; g < GROUPS; g++)
      sweep_judge(round, g, resolved[g], status, retrains[g] - dut_from[g], nbr_retrains[g] - nbr_from[g]);
    if (last && lane[LOST_IN].neighbour.closed_words != closed_from)
      fail($sformatf("group %0d: %0d words of the extender reached the neighbour's closed release",
                     LOST_IN, lane[LOST_IN].neighbour.closed_words - closed_from));

    // running again, words delivered both ways
    if (status[23:16] == 8'hFF) begin
      run_cycles(offset_l[0] + 40);
      for (int g = 0; g < GROUPS; g++)
        set_strict(g, 1'b1);
      run_cycles(100);
      check_running(8'hFF, 8'h00);
    end
    for (int g = 0; g < GROUPS; g++) begin
      nbr_stale[g] = 1'b0;
      sweep_at[g]  = -1;
    end
  endtask

  // The cases before the sweep left the lane groups in any state, and every
  // round starts with a restart.
  task automatic start_count_sweep();
    sweep_passed     = 0;
    sweep_failed     = 0;
    sweep_worst      = -1;
    sweep_worst_k    = 0;
    sweep_d_least    = 1 << 20;
    sweep_d_most     = -1;
    sweep_fall_first = 1 << 20;
    sweep_fall_last  = -(1 << 20);
    sweep_places     = '{0, 0, 0};
    for (int round = 0; round < SWEEP_ROUNDS; round++)
      sweep_round(round);
    for (int g = 0; g < GROUPS; g++)
      retrains_due[g] = retrains[g];
    $display("NOTE start-count sweep: the neighbour retrained %0d to %0d cycles before the start count", SWEEP_FIRST,
             sweep_offset(STALE_ROUND - 1, GROUPS - 1));
    $display("NOTE start-count sweep: d %0d to %0d without the stale flag, to the extender's retrain at the fall, seen as its first training flit on phy_tx less %0d",
             sweep_d_least, sweep_d_most, TRAIN_LAG);
    $display("NOTE start-count sweep: retrains at the controller from the start count %s to %s, %0d before, %0d in, %0d after",
             signed_count(sweep_fall_first), signed_count(sweep_fall_last), sweep_places[0], sweep_places[1],
             sweep_places[2]);
    $display("NOTE start-count sweep: %0d cases passed, %0d failed, largest cycles to the outcome %0d (%s)",
             sweep_passed, sweep_failed, sweep_worst, sweep_worst_k <= -1000 ?
             $sformatf("lost lock pair, group %0d", -1000 - sweep_worst_k) : $sformatf("k %0d", sweep_worst_k));
    if (sweep_places[0] == 0 || sweep_places[1] == 0 || sweep_places[2] == 0)
      fail("start-count sweep did not put the fall before, in and after the start-count cycle");
  endtask

  task automatic test_exchange();
    logic [31:0] framing        [GROUPS];
    longint      echo_delay_g   [GROUPS];
    longint      answer_delay_g [GROUPS];
    longint      restart_delay;
    longint      start;
    longint      meet;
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
    check_retrains("after the first bring-up");

    // Both dies restart while running. A dead lane on every link keeps the
    // receivers from finding a frame, so none may show training or a timestamp.
    for (int g = 0; g < GROUPS; g++) begin
      strict_rx[g] = 1'b0;
      strict_tx[g] = 1'b0;
    end
    // The restart delay is measured here for the meeting below. The sync is
    // placed four cycles before a frame, so the first training flit is a
    // status flit whatever the delay.
    start = cycle + 160;
    while ((start + 4 - frame_phase[0]) % 32 != 0)
      start++;
    for (int g = 0; g < GROUPS; g++)
      retrains_due[g]++;
    bring_up_plain(40, 1'b1, start);
    watch_tx(sync_cycle + 1);
    for (int g = 0; g < GROUPS; g++) begin
      dead_lane[g]    = 5'(2 * g + 3);
      dead_value[g]   = 1'b1;
      dead_lane_en[g] = 1'b1;
    end
    run_cycles(64);
    restart_delay = first_training[0] - sync_cycle;
    for (int g = 0; g < GROUPS; g++)
      if (first_training[g] < 0 || first_training[g] - sync_cycle != restart_delay ||
          (first_training[g] - frame_phase[g]) % 32 == 0)
        fail($sformatf("group %0d began training %0d cycles after the restart, group 0 after %0d",
                       g, first_training[g] - sync_cycle, restart_delay));
    for (int g = 0; g < GROUPS; g++)
      expect_reg(g, R_STATUS, 32'h7D, 32'h00, $sformatf("group %0d status after a restart with no frame", g));
    for (int g = 0; g < GROUPS; g++)
      dead_lane_en[g] = 1'b0;
    await_open();
    read_latencies();
    run_cycles(200);
    check_running(8'hFF, 8'h00);
    check_retrains("after the restart");

    // Every receive reset in one cycle. The lane groups share one channel and
    // one phase, so each must stop delivering in the same cycle.
    for (int g = 0; g < GROUPS; g++) begin
      cfg_read(TOP, counter_address(g, K_FRAMING), framing[g]);
      strict_rx[g] = 1'b0;
      strict_tx[g] = 1'b0;
      last_rx[g]   = -1;
    end
    for (int g = 0; g < GROUPS; g++)
      retrains_due[g]++;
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
    check_retrains("after every receive reset");

    status_flit_cases();

    // An echo, the answer to a request pair and a restart meet in the framer:
    // the echo takes the answer's slot, and the restart makes the next flit
    // the first of a training sequence. The held pair must leave whole in the
    // sequence's first two slots, and the idle flits and the frame must still
    // follow at slots 30, 31 and 0. The delays are measured first, from one
    // request pair in running traffic.
    for (int g = 0; g < GROUPS; g++)
      strict_tx[g] = 1'b0;
    start = cycle + 20;
    watch_tx(start);
    for (int g = 0; g < GROUPS; g++) begin
      pair_plan[g][0]     = start;
      pair_plan_ask[g][0] = 1'b1;
    end
    run_cycles(100);
    for (int g = 0; g < GROUPS; g++) begin
      echo_delay_g[g]   = first_echo[g] - start;
      answer_delay_g[g] = first_marker[g] - start;
      if (first_echo[g] < 0 || first_marker[g] < 0 || answer_delay_g[g] < echo_delay_g[g] + 2)
        fail($sformatf("group %0d: request pair echoed after %0d and answered after %0d cycles",
                       g, echo_delay_g[g], answer_delay_g[g]));
    end
    cfg_write(TOP, R_LOCK_CTRL, 32'h1);
    cfg_sync();
    for (int g = 0; g < GROUPS; g++)
      strict_rx[g] = 1'b0;

    // the echo in cycle meet on phy_tx, and slot 1 of the sequence next
    meet = cycle + 64;
    for (int g = 0; g < GROUPS; g++) begin
      pair_plan[g][0]     = meet - answer_delay_g[g];
      pair_plan_ask[g][0] = 1'b1;
      pair_plan[g][1]     = meet - echo_delay_g[g];
      pair_plan_ask[g][1] = 1'b0;
    end
    watch_tx(meet);
    pair_held = 1'b1;
    while (cycle < meet + 1 - restart_delay)
      tick();
    spine_pulse(sched + 8'd1);
    run_cycles(60);
    for (int g = 0; g < GROUPS; g++) begin
      int frame_at;
      frame_at = -1;
      for (int i = 1; i < 40 && frame_at < 0; i++)
        if (tx_seq[g][i] == KIND_FRAME)
          frame_at = i;
      if (tx_seq[g][0] != KIND_ECHO || first_marker[g] != meet + 1)
        fail($sformatf("group %0d: echo, answer and restart did not meet in the framer", g));
      else if (tx_seq[g][1] != KIND_MARKER || tx_seq[g][2] != KIND_MARKER || tx_seq[g][3] != KIND_STATUS)
        fail($sformatf("group %0d: the held marker pair did not leave whole in the first slots of the training", g));
      if (frame_at != 32 || tx_seq[g][30] != KIND_DATA || tx_seq[g][31] != KIND_DATA)
        fail($sformatf("group %0d: frame %0d flits after the first training flit, 31 due after idle flits", g,
                       frame_at - 1));
    end

    pair_held = 1'b0;
    start_count_sweep();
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
    // the start-count sweep and the retrain limit run longer
    if (test == "exchange")
      watchdog_cycles = 37000;
    if (test == "phy_reset")
      watchdog_cycles = 26000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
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
