// ----------------------------------------------------------------------------
// d2d_lane_group.sv : lane-group partition top
// ----------------------------------------------------------------------------
module d2d_lane_group #(
  parameter int DESKEW_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         phy_rx_clk,
  input  logic         phy_rx_rst_n,
  input  logic [127:0] tile_tx_data,
  input  logic [3:0]   tile_tx_valid,
  output logic [127:0] tile_rx_data,
  output logic [3:0]   tile_rx_valid,
  output logic [159:0] phy_tx_data,
  input  logic [159:0] phy_rx_data,
  input  logic         sched_sync,
  input  logic [7:0]   sched_time,
  input  logic         lock_train,
  input  logic         lock_marker,
  input  logic         lock_state,
  input  logic         lock_request,
  input  logic         lock_tx_open,
  input  logic         lock_rx_open,
  input  logic         lock_retrain,
  input  logic         lock_offset_load,
  input  logic [7:0]   lock_offset,
  output logic         lock_rx_trained,
  output logic         lock_peer_trained,
  output logic         lock_peer_training,
  output logic         lock_peer_locked,
  output logic         lock_peer_request,
  output logic         lock_marker_pair,
  output logic         lock_marker_seen,
  output logic [7:0]   lock_latency,
  output logic         lock_echo_seen,
  output logic         lock_loss,
  output logic [3:0]   err_corrected,
  output logic [3:0]   err_uncorrected,
  output logic         err_slip,
  output logic         err_framing,
  output logic [2:0]   err_dropped,
  output logic         err_irq,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [3:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [3:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data
);

  // lock inputs, registered
  logic        train;
  logic        marker_request;
  logic        state_locked;
  logic        request;
  logic        tx_open;
  logic        rx_open;
  logic        retrain;
  logic        offset_load;
  logic [7:0]  offset_value;

  // schedule count
  logic [7:0]  sched_count;

  // settings
  logic        enable;
  logic        rx_enable;
  logic        align_override;
  logic        deskew_override;
  logic [7:0]  offset;
  logic [79:0] preskew;
  logic [59:0] align;
  logic [79:0] deskew;

  // receive status
  logic        rx_trained;
  logic        peer_trained;
  logic        peer_training;
  logic        peer_locked;
  logic        peer_request;
  logic        ts_valid;
  logic        loss;
  logic        marker_seen;
  logic [7:0]  latency;
  logic        echo_request;
  logic [7:0]  echo_ts;
  logic [7:0]  sent_time;
  logic        echo_seen;
  logic [7:0]  round_trip;
  logic [7:0]  occ0;
  logic [3:0]  corrected;
  logic [3:0]  uncorrected;
  logic        slip;
  logic        framing;

  // error registers
  logic [3:0]  dropped_words;
  logic        err_flags_clear;
  logic        err_mask_write;
  logic [10:0] err_flags;
  logic [10:0] err_mask;

  // scan placeholder, replaced by stitching
  assign scan_out = scan_in;

  // lock port registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      train          <= 1'b0;
      marker_request <= 1'b0;
      state_locked   <= 1'b0;
      request        <= 1'b0;
      tx_open        <= 1'b0;
      rx_open        <= 1'b0;
      retrain        <= 1'b0;
      offset_load    <= 1'b0;
    end else begin
      train          <= lock_train;
      marker_request <= lock_marker;
      state_locked   <= lock_state;
      request        <= lock_request;
      tx_open        <= lock_tx_open;
      rx_open        <= lock_rx_open;
      retrain        <= lock_retrain;
      offset_load    <= lock_offset_load;
    end
  end

  always_ff @(posedge core_clk) begin
    offset_value <= lock_offset;
  end

  // The echo request of the receive path marks every correct marker pair.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lock_rx_trained    <= 1'b0;
      lock_peer_trained  <= 1'b0;
      lock_peer_training <= 1'b0;
      lock_peer_locked   <= 1'b0;
      lock_peer_request  <= 1'b0;
      lock_marker_pair   <= 1'b0;
      lock_marker_seen   <= 1'b0;
      lock_latency       <= 8'd0;
      lock_echo_seen     <= 1'b0;
      lock_loss          <= 1'b0;
    end else begin
      lock_rx_trained    <= rx_trained;
      lock_peer_trained  <= peer_trained;
      lock_peer_training <= peer_training;
      lock_peer_locked   <= peer_locked;
      lock_peer_request  <= peer_request;
      lock_marker_pair   <= echo_request;
      lock_marker_seen   <= marker_seen;
      lock_latency       <= latency;
      lock_echo_seen     <= echo_seen;
      lock_loss          <= loss;
    end
  end

  // schedule counter
  d2d_sched_counter u_sched_counter (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .sched_sync (sched_sync),
    .sched_time (sched_time),
    .count      (sched_count)
  );

  // register ring node
  d2d_ring_node u_ring_node (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_done    (ring_in_done),
    .ring_in_hop     (ring_in_hop),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_done   (ring_out_done),
    .ring_out_hop    (ring_out_hop),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .offset_load     (offset_load),
    .offset_value    (offset_value),
    .status          ({loss, rx_open, tx_open, ts_valid, peer_locked, peer_trained, rx_trained}),
    .latency         ({occ0, round_trip, latency}),
    .err_flags       (err_flags),
    .err_mask        (err_mask),
    .err_flags_clear (err_flags_clear),
    .err_mask_write  (err_mask_write),
    .enable             (enable),
    .offset             (offset),
    .preskew            (preskew),
    .rx_enable          (rx_enable),
    .rx_align_override  (align_override),
    .rx_deskew_override (deskew_override),
    .rx_align           (align),
    .rx_deskew          (deskew)
  );

  // transmit path
  d2d_tx_path #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_tx_path (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .tile_tx_data   (tile_tx_data),
    .tile_tx_valid  (tile_tx_valid),
    .tx_open        (tx_open),
    .train          (train),
    .marker_request (marker_request),
    .lock_state     (state_locked),
    .lock_request   (request),
    .rx_trained     (rx_trained),
    .echo_request   (echo_request),
    .echo_ts        (echo_ts),
    .sched_count    (sched_count),
    .preskew        (preskew),
    .dropped_words  (dropped_words),
    .sent_time      (sent_time),
    .phy_tx_data    (phy_tx_data)
  );

  // receive path
  d2d_rx_path #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_rx_path (
    .phy_rx_clk      (phy_rx_clk),
    .phy_rx_rst_n    (phy_rx_rst_n),
    .scan_en         (scan_en),
    .phy_rx_data     (phy_rx_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .enable          (enable),
    .rx_enable       (rx_enable),
    .align_override  (align_override),
    .deskew_override (deskew_override),
    .align           (align),
    .deskew          (deskew),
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
    .echo_req        (echo_request),
    .echo_ts         (echo_ts),
    .echo_seen       (echo_seen),
    .round_trip      (round_trip),
    .occ0            (occ0),
    .err_corrected   (corrected),
    .err_uncorrected (uncorrected),
    .err_slip        (slip),
    .err_framing     (framing)
  );

  // error flags and event ports
  d2d_lane_errors u_lane_errors (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .corrected       (corrected),
    .uncorrected     (uncorrected),
    .slip            (slip),
    .framing         (framing),
    .dropped_words   (dropped_words),
    .flags_clear     (err_flags_clear),
    .mask_write      (err_mask_write),
    .write_data      (ring_in_data[10:0]),
    .flags           (err_flags),
    .mask            (err_mask),
    .err_corrected   (err_corrected),
    .err_uncorrected (err_uncorrected),
    .err_slip        (err_slip),
    .err_framing     (err_framing),
    .err_dropped     (err_dropped),
    .err_irq         (err_irq)
  );

endmodule
