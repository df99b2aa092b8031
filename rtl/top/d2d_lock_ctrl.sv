// ----------------------------------------------------------------------------
// d2d_lock_ctrl.sv : latency-lock controller for all lane groups
// ----------------------------------------------------------------------------
module d2d_lock_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bringup_start,
  input  logic [23:0] epoch,
  input  logic [23:0] start_count,
  input  logic [7:0]  target_latency,

  // from the relays, one bit or byte per lane group
  input  logic [7:0]  lock_rx_trained,
  input  logic [7:0]  lock_peer_trained,
  input  logic [7:0]  lock_peer_training,
  input  logic [7:0]  lock_peer_locked,
  input  logic [7:0]  lock_peer_request,
  input  logic [7:0]  lock_marker_pair,
  input  logic [7:0]  lock_marker_seen,
  input  logic [63:0] lock_latency,
  input  logic [7:0]  lock_echo_seen,
  input  logic [7:0]  lock_loss,

  // to the relays
  output logic [7:0]  lock_train,
  output logic [7:0]  lock_marker,
  output logic [7:0]  lock_state,
  output logic [7:0]  lock_request,
  output logic [7:0]  lock_tx_open,
  output logic [7:0]  lock_rx_open,
  output logic [7:0]  lock_retrain,
  output logic [7:0]  lock_offset_load,

  // status
  output logic [7:0]  locked,
  output logic [7:0]  lock_error,
  output logic [7:0]  running,
  output logic [7:0]  error_event
);

  logic [7:0]  rx_trained_q;
  logic [7:0]  peer_trained_q;
  logic [7:0]  peer_training_q;
  logic [7:0]  peer_locked_q;
  logic [7:0]  peer_request_q;
  logic [7:0]  marker_pair_q;
  logic [7:0]  marker_seen_q;
  logic [63:0] latency_q;
  logic [7:0]  echo_seen_q;
  logic [7:0]  loss_q;
  logic        started;
  logic        start_reached;
  logic        deadline;
  logic        limit_tick;

  // West-end capture of the relay outputs. No reset and no logic in front,
  // so the channel wire from the relay runs flop to flop.
  always_ff @(posedge clk) begin
    rx_trained_q    <= lock_rx_trained;
    peer_trained_q  <= lock_peer_trained;
    peer_training_q <= lock_peer_training;
    peer_locked_q   <= lock_peer_locked;
    peer_request_q  <= lock_peer_request;
    marker_pair_q   <= lock_marker_pair;
    marker_seen_q   <= lock_marker_seen;
    latency_q       <= lock_latency;
    echo_seen_q     <= lock_echo_seen;
    loss_q          <= lock_loss;
  end

  // start count of the bring-up
  assign start_reached = (epoch == start_count);
  assign deadline      = start_reached && !started;
  // every 1,024 cycles of the epoch, for the retrain limit
  assign limit_tick    = (epoch[9:0] == 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (bringup_start) begin
      started <= 1'b0;
    end else if (start_reached) begin
      started <= 1'b1;
    end
  end

  // one state machine per lane group
  for (genvar g = 0; g < 8; g++) begin : gen_group
    d2d_lock_fsm u_lock_fsm (
      .clk              (clk),
      .rst_n            (rst_n),
      .bringup_start    (bringup_start),
      .deadline         (deadline),
      .started          (started),
      .limit_tick       (limit_tick),
      .target_latency   (target_latency),
      .rx_trained       (rx_trained_q[g]),
      .peer_trained     (peer_trained_q[g]),
      .peer_training    (peer_training_q[g]),
      .peer_locked      (peer_locked_q[g]),
      .peer_request     (peer_request_q[g]),
      .marker_pair      (marker_pair_q[g]),
      .marker_seen      (marker_seen_q[g]),
      .latency          (latency_q[8*g +: 8]),
      .echo_seen        (echo_seen_q[g]),
      .loss             (loss_q[g]),
      .lock_train       (lock_train[g]),
      .lock_marker      (lock_marker[g]),
      .lock_state       (lock_state[g]),
      .lock_request     (lock_request[g]),
      .lock_tx_open     (lock_tx_open[g]),
      .lock_rx_open     (lock_rx_open[g]),
      .lock_retrain     (lock_retrain[g]),
      .lock_offset_load (lock_offset_load[g]),
      .locked           (locked[g]),
      .lock_error       (lock_error[g]),
      .running          (running[g]),
      .error_event      (error_event[g])
    );
  end

endmodule
