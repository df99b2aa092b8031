// ----------------------------------------------------------------------------
// d2d_rx_monitor.sv : receive status, lock measurement and loss monitor
// ----------------------------------------------------------------------------
module d2d_rx_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       retrain,
  input  logic       rx_open,
  input  logic [7:0] sched_count,
  input  logic [7:0] wts,
  input  logic       wts_valid,
  input  logic [7:0] occupancy,
  input  logic       rx_alive,
  input  logic       rx_trained_level,
  input  logic       peer_trained_level,
  input  logic       peer_training_level,
  input  logic       marker_toggle,
  input  logic [7:0] marker_time,
  input  logic       marker_locked,
  input  logic       marker_request,
  input  logic       echo_toggle,
  input  logic [7:0] echo_time,
  input  logic       framing_toggle,
  input  logic       retrain_ack,
  input  logic [7:0] sent_time,
  output logic       retrain_toggle,
  output logic       open_toggle,
  output logic       rx_trained,
  output logic       peer_trained,
  output logic       peer_training,
  output logic       peer_locked,
  output logic       peer_request,
  output logic       ts_valid,
  output logic       loss,
  output logic       marker_seen,
  output logic [7:0] latency,
  output logic       echo_req,
  output logic [7:0] echo_ts,
  output logic       echo_seen,
  output logic [7:0] round_trip,
  output logic [7:0] occ0,
  output logic       err_framing,
  output logic       occupancy_slip
);

  logic       alive_sync;
  logic       trained_sync;
  logic       peer_trained_sync;
  logic       peer_training_sync;
  logic       marker_sync;
  logic       echo_sync;
  logic       framing_sync;
  logic       ack_sync;
  logic       alive_prev;
  logic       enable_prev;
  logic       marker_last;
  logic       echo_last;
  logic       framing_last;
  logic       accept;
  logic       marker_event;
  logic       echo_event;
  logic       framing_event;
  logic       pending_raw;
  logic [1:0] pending_hold;
  logic       pending;
  logic       armed;
  logic       echo_arrived;
  logic       echo_counts;
  logic [7:0] echo_time_q;
  logic       trained_prev;
  logic       valid_prev;
  logic [7:0] wts_prev;
  logic [2:0] stall_count;
  logic       locked;
  logic       open_prev;
  logic       watching;
  logic [7:0] drift;
  logic       outside;
  logic       excursion;

  // ==========================================================================
  // Crossings from the receive clock
  // ==========================================================================

  d2d_sync #(
    .WIDTH (8)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({rx_alive, rx_trained_level, peer_trained_level, peer_training_level, marker_toggle, echo_toggle, framing_toggle, retrain_ack}),
    .q     ({alive_sync, trained_sync, peer_trained_sync, peer_training_sync, marker_sync, echo_sync, framing_sync, ack_sync})
  );

  // A receive reset clears the toggles one cycle after the alive flag
  // falls, so events are taken only while the flag and the enable are high.
  assign accept        = alive_sync & enable;
  assign marker_event  = accept & (marker_sync ^ marker_last);
  assign echo_event    = accept & (echo_sync ^ echo_last);
  assign framing_event = accept & (framing_sync ^ framing_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive_prev   <= 1'b0;
      enable_prev  <= 1'b0;
      marker_last  <= 1'b0;
      echo_last    <= 1'b0;
      framing_last <= 1'b0;
    end else begin
      alive_prev   <= alive_sync;
      enable_prev  <= enable;
      marker_last  <= marker_sync;
      echo_last    <= echo_sync;
      framing_last <= framing_sync;
    end
  end

  // ==========================================================================
  // Retrain handshake
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain_toggle <= 1'b0;
    end else if (retrain) begin
      retrain_toggle <= !retrain_toggle;
    end
  end

  // Status is masked from the request until the receive side has cleared,
  // plus two cycles for the written-entry flag to follow the acknowledge.
  assign pending_raw = retrain_toggle ^ ack_sync;
  assign pending     = pending_raw | (|pending_hold);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_hold <= 2'b00;
    end else begin
      pending_hold <= {pending_hold[0], pending_raw | retrain};
    end
  end

  // ==========================================================================
  // Status levels
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_trained    <= 1'b0;
      peer_trained  <= 1'b0;
      peer_training <= 1'b0;
      ts_valid      <= 1'b0;
    end else begin
      rx_trained    <= trained_sync & !pending & !retrain;
      peer_trained  <= peer_trained_sync & !pending & !retrain;
      peer_training <= peer_training_sync;
      ts_valid      <= wts_valid & !pending & !retrain;
    end
  end

  // ==========================================================================
  // Marker pair, lock-time measurement and echo
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_req     <= 1'b0;
      echo_ts      <= 8'd0;
      peer_locked  <= 1'b0;
      peer_request <= 1'b0;
      armed        <= 1'b0;
      marker_seen  <= 1'b0;
      latency      <= 8'd0;
    end else begin
      echo_req     <= marker_event;
      marker_seen  <= 1'b0;
      if (retrain) begin
        peer_locked  <= 1'b0;
        peer_request <= 1'b0;
        armed        <= 1'b0;
      end else if (marker_event) begin
        echo_ts      <= marker_time;
        peer_locked  <= marker_locked;
        peer_request <= marker_request;
        armed        <= 1'b1;
      end else if (armed && wts_valid && (wts == echo_ts)) begin
        armed        <= 1'b0;
        marker_seen  <= 1'b1;
        latency      <= sched_count - echo_ts;
      end
    end
  end

  // Only an echo of the latest pair sent counts, because an echo of an
  // earlier pair can still be on the link after a retrain.
  assign echo_counts = echo_arrived & (echo_time_q == sent_time);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_arrived <= 1'b0;
      echo_time_q  <= 8'd0;
      echo_seen    <= 1'b0;
      round_trip   <= 8'd0;
    end else begin
      echo_arrived <= echo_event;
      echo_seen    <= echo_counts;
      if (echo_event) begin
        echo_time_q <= echo_time;
      end
      if (echo_counts) begin
        round_trip <= sched_count - echo_time_q;
      end
    end
  end

  // framing errors and receive resets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_framing <= 1'b0;
    end else begin
      err_framing <= framing_event | (alive_prev & !alive_sync);
    end
  end

  // ==========================================================================
  // Loss of lock
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trained_prev <= 1'b0;
      valid_prev   <= 1'b0;
      stall_count  <= 3'd0;
    end else begin
      trained_prev <= trained_sync;
      valid_prev   <= wts_valid;
      if (!wts_valid || (wts != wts_prev)) begin
        stall_count <= 3'd0;
      end else if (stall_count != 3'd4) begin
        stall_count <= stall_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wts_prev <= wts;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || retrain || pending) begin
      locked <= 1'b0;
    end else if (wts_valid) begin
      locked <= 1'b1;
    end
  end

  // A receive reset or a disable also resets the receive side's retrain
  // acknowledge, which can leave the handshake pending, so the falling alive
  // flag or enable sets the loss without waiting for it.
  always_ff @(posedge clk) begin
    if (!rst_n || retrain) begin
      loss <= 1'b0;
    end else if ((alive_prev && !alive_sync) || (enable_prev && !enable)) begin
      loss <= 1'b1;
    end else if (locked && !pending) begin
      if ((stall_count == 3'd4) || (trained_prev && !trained_sync) || (valid_prev && !wts_valid)) begin
        loss <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Occupancy monitor
  // ==========================================================================

  assign drift   = occupancy - occ0;
  assign outside = (drift > 8'd5) & (drift < 8'd251);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_prev      <= 1'b0;
      open_toggle    <= 1'b0;
      watching       <= 1'b0;
      occ0           <= 8'd0;
      excursion      <= 1'b0;
      occupancy_slip <= 1'b0;
    end else begin
      open_prev      <= rx_open;
      watching       <= rx_open & open_prev;
      excursion      <= watching & rx_open & outside;
      occupancy_slip <= watching & rx_open & outside & !excursion;
      if (rx_open && !open_prev) begin
        occ0        <= occupancy;
        open_toggle <= !open_toggle;
      end
    end
  end

endmodule
