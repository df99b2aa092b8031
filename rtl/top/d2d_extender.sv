// ----------------------------------------------------------------------------
// d2d_extender.sv : die-to-die extender top level
// ----------------------------------------------------------------------------
module d2d_extender (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,

  // lane group 0
  input  logic         phy_rx_clk_0,
  input  logic         phy_rx_rst_n_0,
  input  logic [127:0] tile_tx_data_0,
  input  logic [3:0]   tile_tx_valid_0,
  output logic [127:0] tile_rx_data_0,
  output logic [3:0]   tile_rx_valid_0,
  output logic [159:0] phy_tx_data_0,
  input  logic [159:0] phy_rx_data_0,

  // lane group 1
  input  logic         phy_rx_clk_1,
  input  logic         phy_rx_rst_n_1,
  input  logic [127:0] tile_tx_data_1,
  input  logic [3:0]   tile_tx_valid_1,
  output logic [127:0] tile_rx_data_1,
  output logic [3:0]   tile_rx_valid_1,
  output logic [159:0] phy_tx_data_1,
  input  logic [159:0] phy_rx_data_1,

  // lane group 2
  input  logic         phy_rx_clk_2,
  input  logic         phy_rx_rst_n_2,
  input  logic [127:0] tile_tx_data_2,
  input  logic [3:0]   tile_tx_valid_2,
  output logic [127:0] tile_rx_data_2,
  output logic [3:0]   tile_rx_valid_2,
  output logic [159:0] phy_tx_data_2,
  input  logic [159:0] phy_rx_data_2,

  // lane group 3
  input  logic         phy_rx_clk_3,
  input  logic         phy_rx_rst_n_3,
  input  logic [127:0] tile_tx_data_3,
  input  logic [3:0]   tile_tx_valid_3,
  output logic [127:0] tile_rx_data_3,
  output logic [3:0]   tile_rx_valid_3,
  output logic [159:0] phy_tx_data_3,
  input  logic [159:0] phy_rx_data_3,

  // lane group 4
  input  logic         phy_rx_clk_4,
  input  logic         phy_rx_rst_n_4,
  input  logic [127:0] tile_tx_data_4,
  input  logic [3:0]   tile_tx_valid_4,
  output logic [127:0] tile_rx_data_4,
  output logic [3:0]   tile_rx_valid_4,
  output logic [159:0] phy_tx_data_4,
  input  logic [159:0] phy_rx_data_4,

  // lane group 5
  input  logic         phy_rx_clk_5,
  input  logic         phy_rx_rst_n_5,
  input  logic [127:0] tile_tx_data_5,
  input  logic [3:0]   tile_tx_valid_5,
  output logic [127:0] tile_rx_data_5,
  output logic [3:0]   tile_rx_valid_5,
  output logic [159:0] phy_tx_data_5,
  input  logic [159:0] phy_rx_data_5,

  // lane group 6
  input  logic         phy_rx_clk_6,
  input  logic         phy_rx_rst_n_6,
  input  logic [127:0] tile_tx_data_6,
  input  logic [3:0]   tile_tx_valid_6,
  output logic [127:0] tile_rx_data_6,
  output logic [3:0]   tile_rx_valid_6,
  output logic [159:0] phy_tx_data_6,
  input  logic [159:0] phy_rx_data_6,

  // lane group 7
  input  logic         phy_rx_clk_7,
  input  logic         phy_rx_rst_n_7,
  input  logic [127:0] tile_tx_data_7,
  input  logic [3:0]   tile_tx_valid_7,
  output logic [127:0] tile_rx_data_7,
  output logic [3:0]   tile_rx_valid_7,
  output logic [159:0] phy_tx_data_7,
  input  logic [159:0] phy_rx_data_7,

  // configuration column
  input  logic [31:0]  tile_cfg_in_data,
  input  logic         tile_cfg_in_valid,
  output logic [31:0]  tile_cfg_out_data,
  output logic         tile_cfg_out_valid,

  // chip spine
  input  logic         spine_sync,
  input  logic [7:0]   spine_timebase,
  output logic         spine_irq
);

  localparam int RETURN_STAGES = 3;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // reset and timebase
  logic         rst_stage1_n;
  logic         rst_n;
  logic         sync_stage1;
  logic [7:0]   time_stage1;
  logic         bringup_start;
  logic [7:0]   sched_count;
  logic [23:0]  epoch;

  // top registers
  logic         reg_write;
  logic         reg_read;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         start_armed;
  logic [7:0]   target_latency;
  logic [23:0]  start_count;
  logic         cfg_overflow_set;
  logic         counter_clear;
  logic         counter_read;
  logic [2:0]   counter_group;
  logic [3:0]   counter_index;
  logic [15:0]  counter_rdata;
  logic [7:0]   group_event;

  // lock controller at the west end
  logic [7:0]   west_lock_train;
  logic [7:0]   west_lock_marker;
  logic [7:0]   west_lock_state;
  logic [7:0]   west_lock_tx_open;
  logic [7:0]   west_lock_rx_open;
  logic [7:0]   west_lock_retrain;
  logic [7:0]   west_lock_offset_load;
  logic [7:0]   west_lock_rx_trained;
  logic [7:0]   west_lock_peer_trained;
  logic [7:0]   west_lock_peer_training;
  logic [7:0]   west_lock_peer_locked;
  logic [7:0]   west_lock_marker_seen;
  logic [63:0]  west_lock_latency;
  logic [7:0]   west_lock_echo_seen;
  logic [7:0]   west_lock_loss;
  logic [7:0]   locked;
  logic [7:0]   lock_error;
  logic [7:0]   running;
  logic [7:0]   error_event;

  // error events at the west end
  logic [31:0]  west_err_corrected;
  logic [31:0]  west_err_uncorrected;
  logic [7:0]   west_err_slip;
  logic [7:0]   west_err_framing;
  logic [23:0]  west_err_dropped;
  logic [7:0]   west_err_irq;

  // partition pins, relay side
  logic [7:0]   part_core_rst_n;
  logic [7:0]   part_sched_sync;
  logic [63:0]  part_sched_time;
  logic [7:0]   part_lock_train;
  logic [7:0]   part_lock_marker;
  logic [7:0]   part_lock_state;
  logic [7:0]   part_lock_tx_open;
  logic [7:0]   part_lock_rx_open;
  logic [7:0]   part_lock_retrain;
  logic [7:0]   part_lock_offset_load;
  logic [63:0]  part_lock_offset;
  logic [7:0]   part_lock_rx_trained;
  logic [7:0]   part_lock_peer_trained;
  logic [7:0]   part_lock_peer_training;
  logic [7:0]   part_lock_peer_locked;
  logic [7:0]   part_lock_marker_seen;
  logic [63:0]  part_lock_latency;
  logic [7:0]   part_lock_echo_seen;
  logic [63:0]  part_lock_round_trip;
  logic [7:0]   part_lock_loss;
  logic [31:0]  part_err_corrected;
  logic [31:0]  part_err_uncorrected;
  logic [7:0]   part_err_slip;
  logic [7:0]   part_err_framing;
  logic [23:0]  part_err_dropped;
  logic [7:0]   part_err_irq;

  // Register ring. Index g enters partition g, index 8 leaves partition 7,
  // and the return stages carry it back to the decoder.
  logic [8:0]   ring_valid;
  logic [8:0]   ring_write;
  logic [8:0]   ring_done;
  logic [3:0]   ring_hop [9];
  logic [7:0]   ring_addr [9];
  logic [31:0]  ring_data [9];
  logic         return_valid [RETURN_STAGES + 1];
  logic         return_write [RETURN_STAGES + 1];
  logic         return_done [RETURN_STAGES + 1];
  logic [3:0]   return_hop [RETURN_STAGES + 1];
  logic [7:0]   return_addr [RETURN_STAGES + 1];
  logic [31:0]  return_data [RETURN_STAGES + 1];

  // ==========================================================================
  // West end
  // ==========================================================================

  // top scan chains, replaced by stitching
  assign scan_out[33:32] = scan_in[33:32];

  d2d_core_reset u_core_reset (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .rst_stage1_n (rst_stage1_n),
    .rst_n        (rst_n)
  );

  d2d_timebase u_timebase (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .spine_sync     (spine_sync),
    .spine_timebase (spine_timebase),
    .start_armed    (start_armed),
    .sync_stage1    (sync_stage1),
    .time_stage1    (time_stage1),
    .bringup_start  (bringup_start),
    .sched_count    (sched_count),
    .epoch          (epoch)
  );

  d2d_cfg_decoder u_cfg_decoder (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tile_cfg_in_data   (tile_cfg_in_data),
    .tile_cfg_in_valid  (tile_cfg_in_valid),
    .tile_cfg_out_data  (tile_cfg_out_data),
    .tile_cfg_out_valid (tile_cfg_out_valid),
    .ring_out_valid     (ring_valid[0]),
    .ring_out_write     (ring_write[0]),
    .ring_out_done      (ring_done[0]),
    .ring_out_hop       (ring_hop[0]),
    .ring_out_addr      (ring_addr[0]),
    .ring_out_data      (ring_data[0]),
    .ring_in_valid      (return_valid[RETURN_STAGES]),
    .ring_in_done       (return_done[RETURN_STAGES]),
    .ring_in_data       (return_data[RETURN_STAGES]),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .overflow_set       (cfg_overflow_set)
  );

  d2d_top_regs u_top_regs (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_rdata        (reg_rdata),
    .start_armed      (start_armed),
    .target_latency   (target_latency),
    .start_count      (start_count),
    .bringup_start    (bringup_start),
    .epoch            (epoch),
    .locked           (locked),
    .lock_error       (lock_error),
    .running          (running),
    .error_event      (error_event),
    .group_event      (group_event),
    .cfg_overflow_set (cfg_overflow_set),
    .counter_clear    (counter_clear),
    .counter_read     (counter_read),
    .counter_group    (counter_group),
    .counter_index    (counter_index),
    .counter_rdata    (counter_rdata),
    .spine_irq        (spine_irq)
  );

  d2d_lock_ctrl u_lock_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .bringup_start      (bringup_start),
    .epoch              (epoch),
    .start_count        (start_count),
    .target_latency     (target_latency),
    .lock_rx_trained    (west_lock_rx_trained),
    .lock_peer_trained  (west_lock_peer_trained),
    .lock_peer_training (west_lock_peer_training),
    .lock_peer_locked   (west_lock_peer_locked),
    .lock_marker_seen   (west_lock_marker_seen),
    .lock_latency       (west_lock_latency),
    .lock_echo_seen     (west_lock_echo_seen),
    .lock_loss          (west_lock_loss),
    .lock_train         (west_lock_train),
    .lock_marker        (west_lock_marker),
    .lock_state         (west_lock_state),
    .lock_tx_open       (west_lock_tx_open),
    .lock_rx_open       (west_lock_rx_open),
    .lock_retrain       (west_lock_retrain),
    .lock_offset_load   (west_lock_offset_load),
    .locked             (locked),
    .lock_error         (lock_error),
    .running            (running),
    .error_event        (error_event)
  );

  d2d_err_counters u_err_counters (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .err_corrected   (west_err_corrected),
    .err_uncorrected (west_err_uncorrected),
    .err_slip        (west_err_slip),
    .err_framing     (west_err_framing),
    .err_dropped     (west_err_dropped),
    .err_irq         (west_err_irq),
    .counter_clear   (counter_clear),
    .counter_read    (counter_read),
    .counter_group   (counter_group),
    .counter_index   (counter_index),
    .counter_rdata   (counter_rdata),
    .group_event     (group_event)
  );

  // ==========================================================================
  // North channel relays, one above each partition
  // ==========================================================================

  d2d_relay u_relay_0 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[0]),
    .lock_marker_in         (west_lock_marker[0]),
    .lock_state_in          (west_lock_state[0]),
    .lock_tx_open_in        (west_lock_tx_open[0]),
    .lock_rx_open_in        (west_lock_rx_open[0]),
    .lock_retrain_in        (west_lock_retrain[0]),
    .lock_offset_load_in    (west_lock_offset_load[0]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[0]),
    .sched_sync_out         (part_sched_sync[0]),
    .sched_time_out         (part_sched_time[7:0]),
    .lock_train_out         (part_lock_train[0]),
    .lock_marker_out        (part_lock_marker[0]),
    .lock_state_out         (part_lock_state[0]),
    .lock_tx_open_out       (part_lock_tx_open[0]),
    .lock_rx_open_out       (part_lock_rx_open[0]),
    .lock_retrain_out       (part_lock_retrain[0]),
    .lock_offset_load_out   (part_lock_offset_load[0]),
    .lock_offset_out        (part_lock_offset[7:0]),
    .lock_rx_trained_in     (part_lock_rx_trained[0]),
    .lock_peer_trained_in   (part_lock_peer_trained[0]),
    .lock_peer_training_in  (part_lock_peer_training[0]),
    .lock_peer_locked_in    (part_lock_peer_locked[0]),
    .lock_marker_seen_in    (part_lock_marker_seen[0]),
    .lock_latency_in        (part_lock_latency[7:0]),
    .lock_echo_seen_in      (part_lock_echo_seen[0]),
    .lock_loss_in           (part_lock_loss[0]),
    .err_corrected_in       (part_err_corrected[3:0]),
    .err_uncorrected_in     (part_err_uncorrected[3:0]),
    .err_slip_in            (part_err_slip[0]),
    .err_framing_in         (part_err_framing[0]),
    .err_dropped_in         (part_err_dropped[2:0]),
    .err_irq_in             (part_err_irq[0]),
    .lock_rx_trained_out    (west_lock_rx_trained[0]),
    .lock_peer_trained_out  (west_lock_peer_trained[0]),
    .lock_peer_training_out (west_lock_peer_training[0]),
    .lock_peer_locked_out   (west_lock_peer_locked[0]),
    .lock_marker_seen_out   (west_lock_marker_seen[0]),
    .lock_latency_out       (west_lock_latency[7:0]),
    .lock_echo_seen_out     (west_lock_echo_seen[0]),
    .lock_loss_out          (west_lock_loss[0]),
    .err_corrected_out      (west_err_corrected[3:0]),
    .err_uncorrected_out    (west_err_uncorrected[3:0]),
    .err_slip_out           (west_err_slip[0]),
    .err_framing_out        (west_err_framing[0]),
    .err_dropped_out        (west_err_dropped[2:0]),
    .err_irq_out            (west_err_irq[0])
  );

  d2d_relay u_relay_1 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[1]),
    .lock_marker_in         (west_lock_marker[1]),
    .lock_state_in          (west_lock_state[1]),
    .lock_tx_open_in        (west_lock_tx_open[1]),
    .lock_rx_open_in        (west_lock_rx_open[1]),
    .lock_retrain_in        (west_lock_retrain[1]),
    .lock_offset_load_in    (west_lock_offset_load[1]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[1]),
    .sched_sync_out         (part_sched_sync[1]),
    .sched_time_out         (part_sched_time[15:8]),
    .lock_train_out         (part_lock_train[1]),
    .lock_marker_out        (part_lock_marker[1]),
    .lock_state_out         (part_lock_state[1]),
    .lock_tx_open_out       (part_lock_tx_open[1]),
    .lock_rx_open_out       (part_lock_rx_open[1]),
    .lock_retrain_out       (part_lock_retrain[1]),
    .lock_offset_load_out   (part_lock_offset_load[1]),
    .lock_offset_out        (part_lock_offset[15:8]),
    .lock_rx_trained_in     (part_lock_rx_trained[1]),
    .lock_peer_trained_in   (part_lock_peer_trained[1]),
    .lock_peer_training_in  (part_lock_peer_training[1]),
    .lock_peer_locked_in    (part_lock_peer_locked[1]),
    .lock_marker_seen_in    (part_lock_marker_seen[1]),
    .lock_latency_in        (part_lock_latency[15:8]),
    .lock_echo_seen_in      (part_lock_echo_seen[1]),
    .lock_loss_in           (part_lock_loss[1]),
    .err_corrected_in       (part_err_corrected[7:4]),
    .err_uncorrected_in     (part_err_uncorrected[7:4]),
    .err_slip_in            (part_err_slip[1]),
    .err_framing_in         (part_err_framing[1]),
    .err_dropped_in         (part_err_dropped[5:3]),
    .err_irq_in             (part_err_irq[1]),
    .lock_rx_trained_out    (west_lock_rx_trained[1]),
    .lock_peer_trained_out  (west_lock_peer_trained[1]),
    .lock_peer_training_out (west_lock_peer_training[1]),
    .lock_peer_locked_out   (west_lock_peer_locked[1]),
    .lock_marker_seen_out   (west_lock_marker_seen[1]),
    .lock_latency_out       (west_lock_latency[15:8]),
    .lock_echo_seen_out     (west_lock_echo_seen[1]),
    .lock_loss_out          (west_lock_loss[1]),
    .err_corrected_out      (west_err_corrected[7:4]),
    .err_uncorrected_out    (west_err_uncorrected[7:4]),
    .err_slip_out           (west_err_slip[1]),
    .err_framing_out        (west_err_framing[1]),
    .err_dropped_out        (west_err_dropped[5:3]),
    .err_irq_out            (west_err_irq[1])
  );

  d2d_relay u_relay_2 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[2]),
    .lock_marker_in         (west_lock_marker[2]),
    .lock_state_in          (west_lock_state[2]),
    .lock_tx_open_in        (west_lock_tx_open[2]),
    .lock_rx_open_in        (west_lock_rx_open[2]),
    .lock_retrain_in        (west_lock_retrain[2]),
    .lock_offset_load_in    (west_lock_offset_load[2]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[2]),
    .sched_sync_out         (part_sched_sync[2]),
    .sched_time_out         (part_sched_time[23:16]),
    .lock_train_out         (part_lock_train[2]),
    .lock_marker_out        (part_lock_marker[2]),
    .lock_state_out         (part_lock_state[2]),
    .lock_tx_open_out       (part_lock_tx_open[2]),
    .lock_rx_open_out       (part_lock_rx_open[2]),
    .lock_retrain_out       (part_lock_retrain[2]),
    .lock_offset_load_out   (part_lock_offset_load[2]),
    .lock_offset_out        (part_lock_offset[23:16]),
    .lock_rx_trained_in     (part_lock_rx_trained[2]),
    .lock_peer_trained_in   (part_lock_peer_trained[2]),
    .lock_peer_training_in  (part_lock_peer_training[2]),
    .lock_peer_locked_in    (part_lock_peer_locked[2]),
    .lock_marker_seen_in    (part_lock_marker_seen[2]),
    .lock_latency_in        (part_lock_latency[23:16]),
    .lock_echo_seen_in      (part_lock_echo_seen[2]),
    .lock_loss_in           (part_lock_loss[2]),
    .err_corrected_in       (part_err_corrected[11:8]),
    .err_uncorrected_in     (part_err_uncorrected[11:8]),
    .err_slip_in            (part_err_slip[2]),
    .err_framing_in         (part_err_framing[2]),
    .err_dropped_in         (part_err_dropped[8:6]),
    .err_irq_in             (part_err_irq[2]),
    .lock_rx_trained_out    (west_lock_rx_trained[2]),
    .lock_peer_trained_out  (west_lock_peer_trained[2]),
    .lock_peer_training_out (west_lock_peer_training[2]),
    .lock_peer_locked_out   (west_lock_peer_locked[2]),
    .lock_marker_seen_out   (west_lock_marker_seen[2]),
    .lock_latency_out       (west_lock_latency[23:16]),
    .lock_echo_seen_out     (west_lock_echo_seen[2]),
    .lock_loss_out          (west_lock_loss[2]),
    .err_corrected_out      (west_err_corrected[11:8]),
    .err_uncorrected_out    (west_err_uncorrected[11:8]),
    .err_slip_out           (west_err_slip[2]),
    .err_framing_out        (west_err_framing[2]),
    .err_dropped_out        (west_err_dropped[8:6]),
    .err_irq_out            (west_err_irq[2])
  );

  d2d_relay u_relay_3 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[3]),
    .lock_marker_in         (west_lock_marker[3]),
    .lock_state_in          (west_lock_state[3]),
    .lock_tx_open_in        (west_lock_tx_open[3]),
    .lock_rx_open_in        (west_lock_rx_open[3]),
    .lock_retrain_in        (west_lock_retrain[3]),
    .lock_offset_load_in    (west_lock_offset_load[3]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[3]),
    .sched_sync_out         (part_sched_sync[3]),
    .sched_time_out         (part_sched_time[31:24]),
    .lock_train_out         (part_lock_train[3]),
    .lock_marker_out        (part_lock_marker[3]),
    .lock_state_out         (part_lock_state[3]),
    .lock_tx_open_out       (part_lock_tx_open[3]),
    .lock_rx_open_out       (part_lock_rx_open[3]),
    .lock_retrain_out       (part_lock_retrain[3]),
    .lock_offset_load_out   (part_lock_offset_load[3]),
    .lock_offset_out        (part_lock_offset[31:24]),
    .lock_rx_trained_in     (part_lock_rx_trained[3]),
    .lock_peer_trained_in   (part_lock_peer_trained[3]),
    .lock_peer_training_in  (part_lock_peer_training[3]),
    .lock_peer_locked_in    (part_lock_peer_locked[3]),
    .lock_marker_seen_in    (part_lock_marker_seen[3]),
    .lock_latency_in        (part_lock_latency[31:24]),
    .lock_echo_seen_in      (part_lock_echo_seen[3]),
    .lock_loss_in           (part_lock_loss[3]),
    .err_corrected_in       (part_err_corrected[15:12]),
    .err_uncorrected_in     (part_err_uncorrected[15:12]),
    .err_slip_in            (part_err_slip[3]),
    .err_framing_in         (part_err_framing[3]),
    .err_dropped_in         (part_err_dropped[11:9]),
    .err_irq_in             (part_err_irq[3]),
    .lock_rx_trained_out    (west_lock_rx_trained[3]),
    .lock_peer_trained_out  (west_lock_peer_trained[3]),
    .lock_peer_training_out (west_lock_peer_training[3]),
    .lock_peer_locked_out   (west_lock_peer_locked[3]),
    .lock_marker_seen_out   (west_lock_marker_seen[3]),
    .lock_latency_out       (west_lock_latency[31:24]),
    .lock_echo_seen_out     (west_lock_echo_seen[3]),
    .lock_loss_out          (west_lock_loss[3]),
    .err_corrected_out      (west_err_corrected[15:12]),
    .err_uncorrected_out    (west_err_uncorrected[15:12]),
    .err_slip_out           (west_err_slip[3]),
    .err_framing_out        (west_err_framing[3]),
    .err_dropped_out        (west_err_dropped[11:9]),
    .err_irq_out            (west_err_irq[3])
  );

  d2d_relay u_relay_4 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[4]),
    .lock_marker_in         (west_lock_marker[4]),
    .lock_state_in          (west_lock_state[4]),
    .lock_tx_open_in        (west_lock_tx_open[4]),
    .lock_rx_open_in        (west_lock_rx_open[4]),
    .lock_retrain_in        (west_lock_retrain[4]),
    .lock_offset_load_in    (west_lock_offset_load[4]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[4]),
    .sched_sync_out         (part_sched_sync[4]),
    .sched_time_out         (part_sched_time[39:32]),
    .lock_train_out         (part_lock_train[4]),
    .lock_marker_out        (part_lock_marker[4]),
    .lock_state_out         (part_lock_state[4]),
    .lock_tx_open_out       (part_lock_tx_open[4]),
    .lock_rx_open_out       (part_lock_rx_open[4]),
    .lock_retrain_out       (part_lock_retrain[4]),
    .lock_offset_load_out   (part_lock_offset_load[4]),
    .lock_offset_out        (part_lock_offset[39:32]),
    .lock_rx_trained_in     (part_lock_rx_trained[4]),
    .lock_peer_trained_in   (part_lock_peer_trained[4]),
    .lock_peer_training_in  (part_lock_peer_training[4]),
    .lock_peer_locked_in    (part_lock_peer_locked[4]),
    .lock_marker_seen_in    (part_lock_marker_seen[4]),
    .lock_latency_in        (part_lock_latency[39:32]),
    .lock_echo_seen_in      (part_lock_echo_seen[4]),
    .lock_loss_in           (part_lock_loss[4]),
    .err_corrected_in       (part_err_corrected[19:16]),
    .err_uncorrected_in     (part_err_uncorrected[19:16]),
    .err_slip_in            (part_err_slip[4]),
    .err_framing_in         (part_err_framing[4]),
    .err_dropped_in         (part_err_dropped[14:12]),
    .err_irq_in             (part_err_irq[4]),
    .lock_rx_trained_out    (west_lock_rx_trained[4]),
    .lock_peer_trained_out  (west_lock_peer_trained[4]),
    .lock_peer_training_out (west_lock_peer_training[4]),
    .lock_peer_locked_out   (west_lock_peer_locked[4]),
    .lock_marker_seen_out   (west_lock_marker_seen[4]),
    .lock_latency_out       (west_lock_latency[39:32]),
    .lock_echo_seen_out     (west_lock_echo_seen[4]),
    .lock_loss_out          (west_lock_loss[4]),
    .err_corrected_out      (west_err_corrected[19:16]),
    .err_uncorrected_out    (west_err_uncorrected[19:16]),
    .err_slip_out           (west_err_slip[4]),
    .err_framing_out        (west_err_framing[4]),
    .err_dropped_out        (west_err_dropped[14:12]),
    .err_irq_out            (west_err_irq[4])
  );

  d2d_relay u_relay_5 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[5]),
    .lock_marker_in         (west_lock_marker[5]),
    .lock_state_in          (west_lock_state[5]),
    .lock_tx_open_in        (west_lock_tx_open[5]),
    .lock_rx_open_in        (west_lock_rx_open[5]),
    .lock_retrain_in        (west_lock_retrain[5]),
    .lock_offset_load_in    (west_lock_offset_load[5]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[5]),
    .sched_sync_out         (part_sched_sync[5]),
    .sched_time_out         (part_sched_time[47:40]),
    .lock_train_out         (part_lock_train[5]),
    .lock_marker_out        (part_lock_marker[5]),
    .lock_state_out         (part_lock_state[5]),
    .lock_tx_open_out       (part_lock_tx_open[5]),
    .lock_rx_open_out       (part_lock_rx_open[5]),
    .lock_retrain_out       (part_lock_retrain[5]),
    .lock_offset_load_out   (part_lock_offset_load[5]),
    .lock_offset_out        (part_lock_offset[47:40]),
    .lock_rx_trained_in     (part_lock_rx_trained[5]),
    .lock_peer_trained_in   (part_lock_peer_trained[5]),
    .lock_peer_training_in  (part_lock_peer_training[5]),
    .lock_peer_locked_in    (part_lock_peer_locked[5]),
    .lock_marker_seen_in    (part_lock_marker_seen[5]),
    .lock_latency_in        (part_lock_latency[47:40]),
    .lock_echo_seen_in      (part_lock_echo_seen[5]),
    .lock_loss_in           (part_lock_loss[5]),
    .err_corrected_in       (part_err_corrected[23:20]),
    .err_uncorrected_in     (part_err_uncorrected[23:20]),
    .err_slip_in            (part_err_slip[5]),
    .err_framing_in         (part_err_framing[5]),
    .err_dropped_in         (part_err_dropped[17:15]),
    .err_irq_in             (part_err_irq[5]),
    .lock_rx_trained_out    (west_lock_rx_trained[5]),
    .lock_peer_trained_out  (west_lock_peer_trained[5]),
    .lock_peer_training_out (west_lock_peer_training[5]),
    .lock_peer_locked_out   (west_lock_peer_locked[5]),
    .lock_marker_seen_out   (west_lock_marker_seen[5]),
    .lock_latency_out       (west_lock_latency[47:40]),
    .lock_echo_seen_out     (west_lock_echo_seen[5]),
    .lock_loss_out          (west_lock_loss[5]),
    .err_corrected_out      (west_err_corrected[23:20]),
    .err_uncorrected_out    (west_err_uncorrected[23:20]),
    .err_slip_out           (west_err_slip[5]),
    .err_framing_out        (west_err_framing[5]),
    .err_dropped_out        (west_err_dropped[17:15]),
    .err_irq_out            (west_err_irq[5])
  );

  d2d_relay u_relay_6 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[6]),
    .lock_marker_in         (west_lock_marker[6]),
    .lock_state_in          (west_lock_state[6]),
    .lock_tx_open_in        (west_lock_tx_open[6]),
    .lock_rx_open_in        (west_lock_rx_open[6]),
    .lock_retrain_in        (west_lock_retrain[6]),
    .lock_offset_load_in    (west_lock_offset_load[6]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[6]),
    .sched_sync_out         (part_sched_sync[6]),
    .sched_time_out         (part_sched_time[55:48]),
    .lock_train_out         (part_lock_train[6]),
    .lock_marker_out        (part_lock_marker[6]),
    .lock_state_out         (part_lock_state[6]),
    .lock_tx_open_out       (part_lock_tx_open[6]),
    .lock_rx_open_out       (part_lock_rx_open[6]),
    .lock_retrain_out       (part_lock_retrain[6]),
    .lock_offset_load_out   (part_lock_offset_load[6]),
    .lock_offset_out        (part_lock_offset[55:48]),
    .lock_rx_trained_in     (part_lock_rx_trained[6]),
    .lock_peer_trained_in   (part_lock_peer_trained[6]),
    .lock_peer_training_in  (part_lock_peer_training[6]),
    .lock_peer_locked_in    (part_lock_peer_locked[6]),
    .lock_marker_seen_in    (part_lock_marker_seen[6]),
    .lock_latency_in        (part_lock_latency[55:48]),
    .lock_echo_seen_in      (part_lock_echo_seen[6]),
    .lock_loss_in           (part_lock_loss[6]),
    .err_corrected_in       (part_err_corrected[27:24]),
    .err_uncorrected_in     (part_err_uncorrected[27:24]),
    .err_slip_in            (part_err_slip[6]),
    .err_framing_in         (part_err_framing[6]),
    .err_dropped_in         (part_err_dropped[20:18]),
    .err_irq_in             (part_err_irq[6]),
    .lock_rx_trained_out    (west_lock_rx_trained[6]),
    .lock_peer_trained_out  (west_lock_peer_trained[6]),
    .lock_peer_training_out (west_lock_peer_training[6]),
    .lock_peer_locked_out   (west_lock_peer_locked[6]),
    .lock_marker_seen_out   (west_lock_marker_seen[6]),
    .lock_latency_out       (west_lock_latency[55:48]),
    .lock_echo_seen_out     (west_lock_echo_seen[6]),
    .lock_loss_out          (west_lock_loss[6]),
    .err_corrected_out      (west_err_corrected[27:24]),
    .err_uncorrected_out    (west_err_uncorrected[27:24]),
    .err_slip_out           (west_err_slip[6]),
    .err_framing_out        (west_err_framing[6]),
    .err_dropped_out        (west_err_dropped[20:18]),
    .err_irq_out            (west_err_irq[6])
  );

  d2d_relay u_relay_7 (
    .clk                    (core_clk),
    .core_rst_n_in          (rst_stage1_n),
    .sched_sync_in          (sync_stage1),
    .sched_time_in          (time_stage1),
    .lock_train_in          (west_lock_train[7]),
    .lock_marker_in         (west_lock_marker[7]),
    .lock_state_in          (west_lock_state[7]),
    .lock_tx_open_in        (west_lock_tx_open[7]),
    .lock_rx_open_in        (west_lock_rx_open[7]),
    .lock_retrain_in        (west_lock_retrain[7]),
    .lock_offset_load_in    (west_lock_offset_load[7]),
    .lock_offset_in         (target_latency),
    .core_rst_n_out         (part_core_rst_n[7]),
    .sched_sync_out         (part_sched_sync[7]),
    .sched_time_out         (part_sched_time[63:56]),
    .lock_train_out         (part_lock_train[7]),
    .lock_marker_out        (part_lock_marker[7]),
    .lock_state_out         (part_lock_state[7]),
    .lock_tx_open_out       (part_lock_tx_open[7]),
    .lock_rx_open_out       (part_lock_rx_open[7]),
    .lock_retrain_out       (part_lock_retrain[7]),
    .lock_offset_load_out   (part_lock_offset_load[7]),
    .lock_offset_out        (part_lock_offset[63:56]),
    .lock_rx_trained_in     (part_lock_rx_trained[7]),
    .lock_peer_trained_in   (part_lock_peer_trained[7]),
    .lock_peer_training_in  (part_lock_peer_training[7]),
    .lock_peer_locked_in    (part_lock_peer_locked[7]),
    .lock_marker_seen_in    (part_lock_marker_seen[7]),
    .lock_latency_in        (part_lock_latency[63:56]),
    .lock_echo_seen_in      (part_lock_echo_seen[7]),
    .lock_loss_in           (part_lock_loss[7]),
    .err_corrected_in       (part_err_corrected[31:28]),
    .err_uncorrected_in     (part_err_uncorrected[31:28]),
    .err_slip_in            (part_err_slip[7]),
    .err_framing_in         (part_err_framing[7]),
    .err_dropped_in         (part_err_dropped[23:21]),
    .err_irq_in             (part_err_irq[7]),
    .lock_rx_trained_out    (west_lock_rx_trained[7]),
    .lock_peer_trained_out  (west_lock_peer_trained[7]),
    .lock_peer_training_out (west_lock_peer_training[7]),
    .lock_peer_locked_out   (west_lock_peer_locked[7]),
    .lock_marker_seen_out   (west_lock_marker_seen[7]),
    .lock_latency_out       (west_lock_latency[63:56]),
    .lock_echo_seen_out     (west_lock_echo_seen[7]),
    .lock_loss_out          (west_lock_loss[7]),
    .err_corrected_out      (west_err_corrected[31:28]),
    .err_uncorrected_out    (west_err_uncorrected[31:28]),
    .err_slip_out           (west_err_slip[7]),
    .err_framing_out        (west_err_framing[7]),
    .err_dropped_out        (west_err_dropped[23:21]),
    .err_irq_out            (west_err_irq[7])
  );

  // ==========================================================================
  // Ring return, east end to west end
  // ==========================================================================

  assign return_valid[0] = ring_valid[8];
  assign return_write[0] = ring_write[8];
  assign return_done[0]  = ring_done[8];
  assign return_hop[0]   = ring_hop[8];
  assign return_addr[0]  = ring_addr[8];
  assign return_data[0]  = ring_data[8];

  // Stage 0 is placed nearest partition 7 and the last stage at the west end.
  for (genvar s = 0; s < RETURN_STAGES; s++) begin : gen_return
    d2d_ring_return u_ring_return (
      .clk            (core_clk),
      .ring_in_valid  (return_valid[s]),
      .ring_in_write  (return_write[s]),
      .ring_in_done   (return_done[s]),
      .ring_in_hop    (return_hop[s]),
      .ring_in_addr   (return_addr[s]),
      .ring_in_data   (return_data[s]),
      .ring_out_valid (return_valid[s + 1]),
      .ring_out_write (return_write[s + 1]),
      .ring_out_done  (return_done[s + 1]),
      .ring_out_hop   (return_hop[s + 1]),
      .ring_out_addr  (return_addr[s + 1]),
      .ring_out_data  (return_data[s + 1])
    );
  end

  // ==========================================================================
  // Lane groups
  // ==========================================================================

  d2d_lane_group u_lane_group_0 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .phy_rx_clk         (phy_rx_clk_0),
    .phy_rx_rst_n       (phy_rx_rst_n_0),
    .tile_tx_data       (tile_tx_data_0),
    .tile_tx_valid      (tile_tx_valid_0),
    .tile_rx_data       (tile_rx_data_0),
    .tile_rx_valid      (tile_rx_valid_0),
    .phy_tx_data        (phy_tx_data_0),
    .phy_rx_data        (phy_rx_data_0),
    .sched_sync         (part_sched_sync[0]),
    .sched_time         (part_sched_time[7:0]),
    .lock_train         (part_lock_train[0]),
    .lock_marker        (part_lock_marker[0]),
    .lock_state         (part_lock_state[0]),
    .lock_tx_open       (part_lock_tx_open[0]),
    .lock_rx_open       (part_lock_rx_open[0]),
    .lock_retrain       (part_lock_retrain[0]),
    .lock_offset_load   (part_lock_offset_load[0]),
    .lock_offset        (part_lock_offset[7:0]),
    .lock_rx_trained    (part_lock_rx_trained[0]),
    .lock_peer_trained  (part_lock_peer_trained[0]),
    .lock_peer_training (part_lock_peer_training[0]),
    .lock_peer_locked   (part_lock_peer_locked[0]),
    .lock_marker_seen   (part_lock_marker_seen[0]),
    .lock_latency       (part_lock_latency[7:0]),
    .lock_echo_seen     (part_lock_echo_seen[0]),
    .lock_round_trip    (part_lock_round_trip[7:0]),
    .lock_loss          (part_lock_loss[0]),
    .err_corrected      (part_err_corrected[3:0]),
    .err_uncorrected    (part_err_uncorrected[3:0]),
    .err_slip           (part_err_slip[0]),
    .err_framing        (part_err_framing[0]),
    .err_dropped        (part_err_dropped[2:0]),
    .err_irq            (part_err_irq[0]),
    .ring_in_valid      (ring_valid[0]),
    .ring_in_write      (ring_write[0]),
    .ring_in_done       (ring_done[0]),
    .ring_in_hop        (ring_hop[0]),
    .ring_in_addr       (ring_addr[0]),
    .ring_in_data       (ring_data[0]),
    .ring_out_valid     (ring_valid[1]),
    .ring_out_write     (ring_write[1]),
    .ring_out_done      (ring_done[1]),
    .ring_out_hop       (ring_hop[1]),
    .ring_out_addr      (ring_addr[1]),
    .ring_out_data      (ring_data[1])
  );

  d2d_lane_group u_lane_group_1 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .phy_rx_clk         (phy_rx_clk_1),
    .phy_rx_rst_n       (phy_rx_rst_n_1),
    .tile_tx_data       (tile_tx_data_1),
    .tile_tx_valid      (tile_tx_valid_1),
    .tile_rx_data       (tile_rx_data_1),
    .tile_rx_valid      (tile_rx_valid_1),
    .phy_tx_data        (phy_tx_data_1),
    .phy_rx_data        (phy_rx_data_1),
    .sched_sync         (part_sched_sync[1]),
    .sched_time         (part_sched_time[15:8]),
    .lock_train         (part_lock_train[1]),
    .lock_marker        (part_lock_marker[1]),
    .lock_state         (part_lock_state[1]),
    .lock_tx_open       (part_lock_tx_open[1]),
    .lock_rx_open       (part_lock_rx_open[1]),
    .lock_retrain       (part_lock_retrain[1]),
    .lock_offset_load   (part_lock_offset_load[1]),
    .lock_offset        (part_lock_offset[15:8]),
    .lock_rx_trained    (part_lock_rx_trained[1]),
    .lock_peer_trained  (part_lock_peer_trained[1]),
    .lock_peer_training (part_lock_peer_training[1]),
    .lock_peer_locked   (part_lock_peer_locked[1]),
    .lock_marker_seen   (part_lock_marker_seen[1]),
    .lock_latency       (part_lock_latency[15:8]),
    .lock_echo_seen     (part_lock_echo_seen[1]),
    .lock_round_trip    (part_lock_round_trip[15:8]),
    .lock_loss          (part_lock_loss[1]),
    .err_corrected      (part_err_corrected[7:4]),
    .err_uncorrected    (part_err_uncorrected[7:4]),
    .err_slip           (part_err_slip[1]),
    .err_framing        (part_err_framing[1]),
    .err_dropped        (part_err_dropped[5:3]),
    .err_irq            (part_err_irq[1]),
    .ring_in_valid      (ring_valid[1]),
    .ring_in_write      (ring_write[1]),
    .ring_in_done       (ring_done[1]),
    .ring_in_hop        (ring_hop[1]),
    .ring_in_addr       (ring_addr[1]),
    .ring_in_data       (ring_data[1]),
    .ring_out_valid     (ring_valid[2]),
    .ring_out_write     (ring_write[2]),
    .ring_out_done      (ring_done[2]),
    .ring_out_hop       (ring_hop[2]),
    .ring_out_addr      (ring_addr[2]),
    .ring_out_data      (ring_data[2])
  );

  d2d_lane_group u_lane_group_2 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .phy_rx_clk         (phy_rx_clk_2),
    .phy_rx_rst_n       (phy_rx_rst_n_2),
    .tile_tx_data       (tile_tx_data_2),
    .tile_tx_valid      (tile_tx_valid_2),
    .tile_rx_data       (tile_rx_data_2),
    .tile_rx_valid      (tile_rx_valid_2),
    .phy_tx_data        (phy_tx_data_2),
    .phy_rx_data        (phy_rx_data_2),
    .sched_sync         (part_sched_sync[2]),
    .sched_time         (part_sched_time[23:16]),
    .lock_train         (part_lock_train[2]),
    .lock_marker        (part_lock_marker[2]),
    .lock_state         (part_lock_state[2]),
    .lock_tx_open       (part_lock_tx_open[2]),
    .lock_rx_open       (part_lock_rx_open[2]),
    .lock_retrain       (part_lock_retrain[2]),
    .lock_offset_load   (part_lock_offset_load[2]),
    .lock_offset        (part_lock_offset[23:16]),
    .lock_rx_trained    (part_lock_rx_trained[2]),
    .lock_peer_trained  (part_lock_peer_trained[2]),
    .lock_peer_training (part_lock_peer_training[2]),
    .lock_peer_locked   (part_lock_peer_locked[2]),
    .lock_marker_seen   (part_lock_marker_seen[2]),
    .lock_latency       (part_lock_latency[23:16]),
    .lock_echo_seen     (part_lock_echo_seen[2]),
    .lock_round_trip    (part_lock_round_trip[23:16]),
    .lock_loss          (part_lock_loss[2]),
    .err_corrected      (part_err_corrected[11:8]),
    .err_uncorrected    (part_err_uncorrected[11:8]),
    .err_slip           (part_err_slip[2]),
    .err_framing        (part_err_framing[2]),
    .err_dropped        (part_err_dropped[8:6]),
    .err_irq            (part_err_irq[2]),
    .ring_in_valid      (ring_valid[2]),
    .ring_in_write      (ring_write[2]),
    .ring_in_done       (ring_done[2]),
    .ring_in_hop        (ring_hop[2]),
    .ring_in_addr       (ring_addr[2]),
    .ring_in_data       (ring_data[2]),
    .ring_out_valid     (ring_valid[3]),
    .ring_out_write     (ring_write[3]),
    .ring_out_done      (ring_done[3]),
    .ring_out_hop       (ring_hop[3]),
    .ring_out_addr      (ring_addr[3]),
    .ring_out_data      (ring_data[3])
  );

  d2d_lane_group u_lane_group_3 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .phy_rx_clk         (phy_rx_clk_3),
    .phy_rx_rst_n       (phy_rx_rst_n_3),
    .tile_tx_data       (tile_tx_data_3),
    .tile_tx_valid      (tile_tx_valid_3),
    .tile_rx_data       (tile_rx_data_3),
    .tile_rx_valid      (tile_rx_valid_3),
    .phy_tx_data        (phy_tx_data_3),
    .phy_rx_data        (phy_rx_data_3),
    .sched_sync         (part_sched_sync[3]),
    .sched_time         (part_sched_time[31:24]),
    .lock_train         (part_lock_train[3]),
    .lock_marker        (part_lock_marker[3]),
    .lock_state         (part_lock_state[3]),
    .lock_tx_open       (part_lock_tx_open[3]),
    .lock_rx_open       (part_lock_rx_open[3]),
    .lock_retrain       (part_lock_retrain[3]),
    .lock_offset_load   (part_lock_offset_load[3]),
    .lock_offset        (part_lock_offset[31:24]),
    .lock_rx_trained    (part_lock_rx_trained[3]),
    .lock_peer_trained  (part_lock_peer_trained[3]),
    .lock_peer_training (part_lock_peer_training[3]),
    .lock_peer_locked   (part_lock_peer_locked[3]),
    .lock_marker_seen   (part_lock_marker_seen[3]),
    .lock_latency       (part_lock_latency[31:24]),
    .lock_echo_seen     (part_lock_echo_seen[3]),
    .lock_round_trip    (part_lock_round_trip[31:24]),
    .lock_loss          (part_lock_loss[3]),
    .err_corrected      (part_err_corrected[15:12]),
    .err_uncorrected    (part_err_uncorrected[15:12]),
    .err_slip           (part_err_slip[3]),
    .err_framing        (part_err_framing[3]),
    .err_dropped        (part_err_dropped[11:9]),
    .err_irq            (part_err_irq[3]),
    .ring_in_valid      (ring_valid[3]),
    .ring_in_write      (ring_write[3]),
    .ring_in_done       (ring_done[3]),
    .ring_in_hop        (ring_hop[3]),
    .ring_in_addr       (ring_addr[3]),
    .ring_in_data       (ring_data[3]),
    .ring_out_valid     (ring_valid[4]),
    .ring_out_write     (ring_write[4]),
    .ring_out_done      (ring_done[4]),
    .ring_out_hop       (ring_hop[4]),
    .ring_out_addr      (ring_addr[4]),
    .ring_out_data      (ring_data[4])
  );

  d2d_lane_group u_lane_group_4 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16]),
    .phy_rx_clk         (phy_rx_clk_4),
    .phy_rx_rst_n       (phy_rx_rst_n_4),
    .tile_tx_data       (tile_tx_data_4),
    .tile_tx_valid      (tile_tx_valid_4),
    .tile_rx_data       (tile_rx_data_4),
    .tile_rx_valid      (tile_rx_valid_4),
    .phy_tx_data        (phy_tx_data_4),
    .phy_rx_data        (phy_rx_data_4),
    .sched_sync         (part_sched_sync[4]),
    .sched_time         (part_sched_time[39:32]),
    .lock_train         (part_lock_train[4]),
    .lock_marker        (part_lock_marker[4]),
    .lock_state         (part_lock_state[4]),
    .lock_tx_open       (part_lock_tx_open[4]),
    .lock_rx_open       (part_lock_rx_open[4]),
    .lock_retrain       (part_lock_retrain[4]),
    .lock_offset_load   (part_lock_offset_load[4]),
    .lock_offset        (part_lock_offset[39:32]),
    .lock_rx_trained    (part_lock_rx_trained[4]),
    .lock_peer_trained  (part_lock_peer_trained[4]),
    .lock_peer_training (part_lock_peer_training[4]),
    .lock_peer_locked   (part_lock_peer_locked[4]),
    .lock_marker_seen   (part_lock_marker_seen[4]),
    .lock_latency       (part_lock_latency[39:32]),
    .lock_echo_seen     (part_lock_echo_seen[4]),
    .lock_round_trip    (part_lock_round_trip[39:32]),
    .lock_loss          (part_lock_loss[4]),
    .err_corrected      (part_err_corrected[19:16]),
    .err_uncorrected    (part_err_uncorrected[19:16]),
    .err_slip           (part_err_slip[4]),
    .err_framing        (part_err_framing[4]),
    .err_dropped        (part_err_dropped[14:12]),
    .err_irq            (part_err_irq[4]),
    .ring_in_valid      (ring_valid[4]),
    .ring_in_write      (ring_write[4]),
    .ring_in_done       (ring_done[4]),
    .ring_in_hop        (ring_hop[4]),
    .ring_in_addr       (ring_addr[4]),
    .ring_in_data       (ring_data[4]),
    .ring_out_valid     (ring_valid[5]),
    .ring_out_write     (ring_write[5]),
    .ring_out_done      (ring_done[5]),
    .ring_out_hop       (ring_hop[5]),
    .ring_out_addr      (ring_addr[5]),
    .ring_out_data      (ring_data[5])
  );

  d2d_lane_group u_lane_group_5 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:20]),
    .scan_out           (scan_out[23:20]),
    .phy_rx_clk         (phy_rx_clk_5),
    .phy_rx_rst_n       (phy_rx_rst_n_5),
    .tile_tx_data       (tile_tx_data_5),
    .tile_tx_valid      (tile_tx_valid_5),
    .tile_rx_data       (tile_rx_data_5),
    .tile_rx_valid      (tile_rx_valid_5),
    .phy_tx_data        (phy_tx_data_5),
    .phy_rx_data        (phy_rx_data_5),
    .sched_sync         (part_sched_sync[5]),
    .sched_time         (part_sched_time[47:40]),
    .lock_train         (part_lock_train[5]),
    .lock_marker        (part_lock_marker[5]),
    .lock_state         (part_lock_state[5]),
    .lock_tx_open       (part_lock_tx_open[5]),
    .lock_rx_open       (part_lock_rx_open[5]),
    .lock_retrain       (part_lock_retrain[5]),
    .lock_offset_load   (part_lock_offset_load[5]),
    .lock_offset        (part_lock_offset[47:40]),
    .lock_rx_trained    (part_lock_rx_trained[5]),
    .lock_peer_trained  (part_lock_peer_trained[5]),
    .lock_peer_training (part_lock_peer_training[5]),
    .lock_peer_locked   (part_lock_peer_locked[5]),
    .lock_marker_seen   (part_lock_marker_seen[5]),
    .lock_latency       (part_lock_latency[47:40]),
    .lock_echo_seen     (part_lock_echo_seen[5]),
    .lock_round_trip    (part_lock_round_trip[47:40]),
    .lock_loss          (part_lock_loss[5]),
    .err_corrected      (part_err_corrected[23:20]),
    .err_uncorrected    (part_err_uncorrected[23:20]),
    .err_slip           (part_err_slip[5]),
    .err_framing        (part_err_framing[5]),
    .err_dropped        (part_err_dropped[17:15]),
    .err_irq            (part_err_irq[5]),
    .ring_in_valid      (ring_valid[5]),
    .ring_in_write      (ring_write[5]),
    .ring_in_done       (ring_done[5]),
    .ring_in_hop        (ring_hop[5]),
    .ring_in_addr       (ring_addr[5]),
    .ring_in_data       (ring_data[5]),
    .ring_out_valid     (ring_valid[6]),
    .ring_out_write     (ring_write[6]),
    .ring_out_done      (ring_done[6]),
    .ring_out_hop       (ring_hop[6]),
    .ring_out_addr      (ring_addr[6]),
    .ring_out_data      (ring_data[6])
  );

  d2d_lane_group u_lane_group_6 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[27:24]),
    .scan_out           (scan_out[27:24]),
    .phy_rx_clk         (phy_rx_clk_6),
    .phy_rx_rst_n       (phy_rx_rst_n_6),
    .tile_tx_data       (tile_tx_data_6),
    .tile_tx_valid      (tile_tx_valid_6),
    .tile_rx_data       (tile_rx_data_6),
    .tile_rx_valid      (tile_rx_valid_6),
    .phy_tx_data        (phy_tx_data_6),
    .phy_rx_data        (phy_rx_data_6),
    .sched_sync         (part_sched_sync[6]),
    .sched_time         (part_sched_time[55:48]),
    .lock_train         (part_lock_train[6]),
    .lock_marker        (part_lock_marker[6]),
    .lock_state         (part_lock_state[6]),
    .lock_tx_open       (part_lock_tx_open[6]),
    .lock_rx_open       (part_lock_rx_open[6]),
    .lock_retrain       (part_lock_retrain[6]),
    .lock_offset_load   (part_lock_offset_load[6]),
    .lock_offset        (part_lock_offset[55:48]),
    .lock_rx_trained    (part_lock_rx_trained[6]),
    .lock_peer_trained  (part_lock_peer_trained[6]),
    .lock_peer_training (part_lock_peer_training[6]),
    .lock_peer_locked   (part_lock_peer_locked[6]),
    .lock_marker_seen   (part_lock_marker_seen[6]),
    .lock_latency       (part_lock_latency[55:48]),
    .lock_echo_seen     (part_lock_echo_seen[6]),
    .lock_round_trip    (part_lock_round_trip[55:48]),
    .lock_loss          (part_lock_loss[6]),
    .err_corrected      (part_err_corrected[27:24]),
    .err_uncorrected    (part_err_uncorrected[27:24]),
    .err_slip           (part_err_slip[6]),
    .err_framing        (part_err_framing[6]),
    .err_dropped        (part_err_dropped[20:18]),
    .err_irq            (part_err_irq[6]),
    .ring_in_valid      (ring_valid[6]),
    .ring_in_write      (ring_write[6]),
    .ring_in_done       (ring_done[6]),
    .ring_in_hop        (ring_hop[6]),
    .ring_in_addr       (ring_addr[6]),
    .ring_in_data       (ring_data[6]),
    .ring_out_valid     (ring_valid[7]),
    .ring_out_write     (ring_write[7]),
    .ring_out_done      (ring_done[7]),
    .ring_out_hop       (ring_hop[7]),
    .ring_out_addr      (ring_addr[7]),
    .ring_out_data      (ring_data[7])
  );

  d2d_lane_group u_lane_group_7 (
    .core_clk           (core_clk),
    .core_rst_n         (part_core_rst_n[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:28]),
    .scan_out           (scan_out[31:28]),
    .phy_rx_clk         (phy_rx_clk_7),
    .phy_rx_rst_n       (phy_rx_rst_n_7),
    .tile_tx_data       (tile_tx_data_7),
    .tile_tx_valid      (tile_tx_valid_7),
    .tile_rx_data       (tile_rx_data_7),
    .tile_rx_valid      (tile_rx_valid_7),
    .phy_tx_data        (phy_tx_data_7),
    .phy_rx_data        (phy_rx_data_7),
    .sched_sync         (part_sched_sync[7]),
    .sched_time         (part_sched_time[63:56]),
    .lock_train         (part_lock_train[7]),
    .lock_marker        (part_lock_marker[7]),
    .lock_state         (part_lock_state[7]),
    .lock_tx_open       (part_lock_tx_open[7]),
    .lock_rx_open       (part_lock_rx_open[7]),
    .lock_retrain       (part_lock_retrain[7]),
    .lock_offset_load   (part_lock_offset_load[7]),
    .lock_offset        (part_lock_offset[63:56]),
    .lock_rx_trained    (part_lock_rx_trained[7]),
    .lock_peer_trained  (part_lock_peer_trained[7]),
    .lock_peer_training (part_lock_peer_training[7]),
    .lock_peer_locked   (part_lock_peer_locked[7]),
    .lock_marker_seen   (part_lock_marker_seen[7]),
    .lock_latency       (part_lock_latency[63:56]),
    .lock_echo_seen     (part_lock_echo_seen[7]),
    .lock_round_trip    (part_lock_round_trip[63:56]),
    .lock_loss          (part_lock_loss[7]),
    .err_corrected      (part_err_corrected[31:28]),
    .err_uncorrected    (part_err_uncorrected[31:28]),
    .err_slip           (part_err_slip[7]),
    .err_framing        (part_err_framing[7]),
    .err_dropped        (part_err_dropped[23:21]),
    .err_irq            (part_err_irq[7]),
    .ring_in_valid      (ring_valid[7]),
    .ring_in_write      (ring_write[7]),
    .ring_in_done       (ring_done[7]),
    .ring_in_hop        (ring_hop[7]),
    .ring_in_addr       (ring_addr[7]),
    .ring_in_data       (ring_data[7]),
    .ring_out_valid     (ring_valid[8]),
    .ring_out_write     (ring_write[8]),
    .ring_out_done      (ring_done[8]),
    .ring_out_hop       (ring_hop[8]),
    .ring_out_addr      (ring_addr[8]),
    .ring_out_data      (ring_data[8])
  );

endmodule
