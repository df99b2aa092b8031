// ----------------------------------------------------------------------------
// d2d_relay.sv : north-channel relay stage for one partition
// ----------------------------------------------------------------------------
module d2d_relay (
  input  logic       clk,

  // west end to partition
  input  logic       core_rst_n_in,
  input  logic       sched_sync_in,
  input  logic [7:0] sched_time_in,
  input  logic       lock_train_in,
  input  logic       lock_marker_in,
  input  logic       lock_state_in,
  input  logic       lock_request_in,
  input  logic       lock_tx_open_in,
  input  logic       lock_rx_open_in,
  input  logic       lock_retrain_in,
  input  logic       lock_offset_load_in,
  input  logic [7:0] lock_offset_in,
  output logic       core_rst_n_out,
  output logic       sched_sync_out,
  output logic [7:0] sched_time_out,
  output logic       lock_train_out,
  output logic       lock_marker_out,
  output logic       lock_state_out,
  output logic       lock_request_out,
  output logic       lock_tx_open_out,
  output logic       lock_rx_open_out,
  output logic       lock_retrain_out,
  output logic       lock_offset_load_out,
  output logic [7:0] lock_offset_out,

  // partition to west end
  input  logic       lock_rx_trained_in,
  input  logic       lock_peer_trained_in,
  input  logic       lock_peer_training_in,
  input  logic       lock_peer_locked_in,
  input  logic       lock_peer_request_in,
  input  logic       lock_marker_pair_in,
  input  logic       lock_marker_seen_in,
  input  logic [7:0] lock_latency_in,
  input  logic       lock_echo_seen_in,
  input  logic       lock_loss_in,
  input  logic [3:0] err_corrected_in,
  input  logic [3:0] err_uncorrected_in,
  input  logic       err_slip_in,
  input  logic       err_framing_in,
  input  logic [2:0] err_dropped_in,
  input  logic       err_irq_in,
  output logic       lock_rx_trained_out,
  output logic       lock_peer_trained_out,
  output logic       lock_peer_training_out,
  output logic       lock_peer_locked_out,
  output logic       lock_peer_request_out,
  output logic       lock_marker_pair_out,
  output logic       lock_marker_seen_out,
  output logic [7:0] lock_latency_out,
  output logic       lock_echo_seen_out,
  output logic       lock_loss_out,
  output logic [3:0] err_corrected_out,
  output logic [3:0] err_uncorrected_out,
  output logic       err_slip_out,
  output logic       err_framing_out,
  output logic [2:0] err_dropped_out,
  output logic       err_irq_out
);

  // Plain flops with no reset or enable, so that the long wires on both
  // sides of this stage run flop to flop. Their sources are reset, so the
  // stage holds reset values while the core is in reset.

  // toward the partition
  always_ff @(posedge clk) begin
    core_rst_n_out       <= core_rst_n_in;
    sched_sync_out       <= sched_sync_in;
    sched_time_out       <= sched_time_in;
    lock_train_out       <= lock_train_in;
    lock_marker_out      <= lock_marker_in;
    lock_state_out       <= lock_state_in;
    lock_request_out     <= lock_request_in;
    lock_tx_open_out     <= lock_tx_open_in;
    lock_rx_open_out     <= lock_rx_open_in;
    lock_retrain_out     <= lock_retrain_in;
    lock_offset_load_out <= lock_offset_load_in;
    lock_offset_out      <= lock_offset_in;
  end

  // toward the west end
  always_ff @(posedge clk) begin
    lock_rx_trained_out    <= lock_rx_trained_in;
    lock_peer_trained_out  <= lock_peer_trained_in;
    lock_peer_training_out <= lock_peer_training_in;
    lock_peer_locked_out   <= lock_peer_locked_in;
    lock_peer_request_out  <= lock_peer_request_in;
    lock_marker_pair_out   <= lock_marker_pair_in;
    lock_marker_seen_out   <= lock_marker_seen_in;
    lock_latency_out       <= lock_latency_in;
    lock_echo_seen_out     <= lock_echo_seen_in;
    lock_loss_out          <= lock_loss_in;
    err_corrected_out      <= err_corrected_in;
    err_uncorrected_out    <= err_uncorrected_in;
    err_slip_out           <= err_slip_in;
    err_framing_out        <= err_framing_in;
    err_dropped_out        <= err_dropped_in;
    err_irq_out            <= err_irq_in;
  end

endmodule
