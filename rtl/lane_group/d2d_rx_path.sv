// ----------------------------------------------------------------------------
// d2d_rx_path.sv : lane-group receive path
// ----------------------------------------------------------------------------
module d2d_rx_path #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic         phy_rx_clk,
  input  logic         phy_rx_rst_n,
  input  logic         scan_en,
  input  logic [159:0] phy_rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         enable,
  input  logic         rx_enable,
  input  logic         align_override,
  input  logic         deskew_override,
  input  logic [59:0]  align,
  input  logic [79:0]  deskew,
  input  logic         retrain,
  input  logic [7:0]   offset,
  input  logic         rx_open,
  input  logic [7:0]   sched_count,
  input  logic [7:0]   sent_time,
  output logic [127:0] tile_rx_data,
  output logic [3:0]   tile_rx_valid,
  output logic         rx_trained,
  output logic         peer_trained,
  output logic         peer_training,
  output logic         peer_locked,
  output logic         peer_request,
  output logic         ts_valid,
  output logic         loss,
  output logic         marker_seen,
  output logic [7:0]   latency,
  output logic         echo_req,
  output logic [7:0]   echo_ts,
  output logic         echo_seen,
  output logic [7:0]   round_trip,
  output logic [7:0]   occ0,
  output logic [3:0]   err_corrected,
  output logic [3:0]   err_uncorrected,
  output logic         err_slip,
  output logic         err_framing
);

  // receive domain
  logic         rx_alive;
  logic         rx_rst_n;
  logic         rx_retrain;
  logic         release_opened;
  logic         retrain_ack;
  logic [19:0]  lane_found;
  logic [19:0]  frame_aligned;
  logic [19:0]  frame_deskewed;
  logic         search_restart;
  logic [79:0]  lane_delay;
  logic         trained;
  logic [159:0] aligned;
  logic [159:0] deskewed;
  logic [159:0] flit;
  logic [39:0]  control_next;
  logic         good_marker;
  logic         good_echo;
  logic         good_status;
  logic         flag;
  logic         request;
  logic [7:0]   field_time;
  logic         write_enable;
  logic [7:0]   write_time;
  logic         peer_trained_level;
  logic         peer_training_level;
  logic         marker_toggle;
  logic [7:0]   marker_time;
  logic         marker_locked;
  logic         marker_request;
  logic         echo_toggle;
  logic [7:0]   echo_time;
  logic         framing_toggle;

  // core domain
  logic         retrain_toggle;
  logic         open_toggle;
  logic [7:0]   wts;
  logic         wts_valid;
  logic [7:0]   occupancy;
  logic [167:0] read_entry;
  logic         read_valid;
  logic         read_miss;
  logic [7:0]   read_time;
  logic         occupancy_slip;

  // ==========================================================================
  // Receive reset, enable and settings
  // ==========================================================================

  d2d_rx_setup u_setup (
    .clk               (phy_rx_clk),
    .rst_n_async       (phy_rx_rst_n),
    .scan_en           (scan_en),
    .enable            (rx_enable),
    .retrain_toggle    (retrain_toggle),
    .open_toggle       (open_toggle),
    .alive             (rx_alive),
    .domain_rst_n      (rx_rst_n),
    .retrain           (rx_retrain),
    .release_opened    (release_opened),
    .retrain_ack       (retrain_ack)
  );

  // ==========================================================================
  // R1 to R3: port registers, alignment and deskew per lane
  // ==========================================================================

  for (genvar lane = 0; lane < 20; lane++) begin : g_lane
    d2d_rx_align_lane u_align (
      .clk             (phy_rx_clk),
      .rst_n           (rx_rst_n),
      .phy_byte        (phy_rx_data[8*lane +: 8]),
      .override        (align_override),
      .override_offset (align[3*lane +: 3]),
      .restart         (search_restart),
      .aligned         (aligned[8*lane +: 8]),
      .found           (lane_found[lane]),
      .frame_hit       (frame_aligned[lane])
    );

    d2d_rx_deskew_lane #(
      .DEPTH (DESKEW_DEPTH)
    ) u_deskew (
      .clk          (phy_rx_clk),
      .rst_n        (rx_rst_n),
      .aligned      (aligned[8*lane +: 8]),
      .delay        (lane_delay[4*lane +: 4]),
      .control_next (control_next[2*lane +: 2]),
      .deskewed     (deskewed[8*lane +: 8]),
      .frame_hit    (frame_deskewed[lane])
    );

    // lane map back to codewords: lane byte bit b holds codeword b/2
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign flit[40*(bit_index/2) + 2*lane + (bit_index%2)] = deskewed[8*lane + bit_index];
    end
  end

  d2d_rx_train #(
    .DEPTH (DESKEW_DEPTH)
  ) u_train (
    .clk             (phy_rx_clk),
    .rst_n           (rx_rst_n),
    .retrain         (rx_retrain),
    .deskew_override (deskew_override),
    .deskew_setting  (deskew),
    .lane_found      (lane_found),
    .frame_aligned   (frame_aligned),
    .frame_deskewed  (frame_deskewed),
    .search_restart  (search_restart),
    .delay           (lane_delay),
    .trained         (trained)
  );

  // ==========================================================================
  // R4: control flits and receive timestamp
  // ==========================================================================

  d2d_rx_control_decode u_control (
    .clk           (phy_rx_clk),
    .trained       (trained),
    .codeword_next (control_next),
    .codeword      (flit[39:0]),
    .good_marker   (good_marker),
    .good_echo     (good_echo),
    .good_status   (good_status),
    .flag          (flag),
    .request       (request),
    .field_time    (field_time)
  );

  d2d_rx_timestamp u_timestamp (
    .clk            (phy_rx_clk),
    .rst_n          (rx_rst_n),
    .retrain        (rx_retrain),
    .release_opened (release_opened),
    .good_marker    (good_marker),
    .good_echo      (good_echo),
    .good_status    (good_status),
    .flag           (flag),
    .request        (request),
    .field_time     (field_time),
    .write_enable   (write_enable),
    .write_time     (write_time),
    .peer_trained   (peer_trained_level),
    .peer_training  (peer_training_level),
    .marker_toggle  (marker_toggle),
    .marker_time    (marker_time),
    .marker_locked  (marker_locked),
    .marker_request (marker_request),
    .echo_toggle    (echo_toggle),
    .echo_time      (echo_time),
    .framing_toggle (framing_toggle)
  );

  // ==========================================================================
  // R4 to R8: elastic buffer, timestamp crossing and release
  // ==========================================================================

  d2d_elastic_buffer u_buffer (
    .write_clk    (phy_rx_clk),
    .write_rst_n  (rx_rst_n),
    .write_enable (write_enable),
    .write_time   (write_time),
    .write_flit   (flit),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .rx_open      (rx_open),
    .loss         (loss),
    .retrain      (retrain),
    .anchor       (marker_seen),
    .anchor_time  (echo_ts),
    .offset       (offset),
    .sched_count  (sched_count),
    .wts          (wts),
    .ts_valid     (wts_valid),
    .occupancy    (occupancy),
    .read_entry   (read_entry),
    .read_valid   (read_valid),
    .read_miss    (read_miss),
    .read_time    (read_time)
  );

  // ==========================================================================
  // R9 and R10: check, correction and tile_rx port registers
  // ==========================================================================

  d2d_rx_decode u_decode (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .read_entry      (read_entry),
    .read_valid      (read_valid),
    .read_miss       (read_miss),
    .read_time       (read_time),
    .occupancy_slip  (occupancy_slip),
    .tile_rx_data    (tile_rx_data),
    .tile_rx_valid   (tile_rx_valid),
    .err_corrected   (err_corrected),
    .err_uncorrected (err_uncorrected),
    .err_slip        (err_slip)
  );

  // ==========================================================================
  // Core status and monitors
  // ==========================================================================

  d2d_rx_monitor u_monitor (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .enable              (enable),
    .retrain             (retrain),
    .rx_open             (rx_open),
    .sched_count         (sched_count),
    .wts                 (wts),
    .wts_valid           (wts_valid),
    .occupancy           (occupancy),
    .rx_alive            (rx_alive),
    .rx_trained_level    (trained),
    .peer_trained_level  (peer_trained_level),
    .peer_training_level (peer_training_level),
    .marker_toggle       (marker_toggle),
    .marker_time         (marker_time),
    .marker_locked       (marker_locked),
    .marker_request      (marker_request),
    .echo_toggle         (echo_toggle),
    .echo_time           (echo_time),
    .framing_toggle      (framing_toggle),
    .retrain_ack         (retrain_ack),
    .sent_time           (sent_time),
    .retrain_toggle      (retrain_toggle),
    .open_toggle         (open_toggle),
    .rx_trained          (rx_trained),
    .peer_trained        (peer_trained),
    .peer_training       (peer_training),
    .peer_locked         (peer_locked),
    .peer_request        (peer_request),
    .ts_valid            (ts_valid),
    .loss                (loss),
    .marker_seen         (marker_seen),
    .latency             (latency),
    .echo_req            (echo_req),
    .echo_ts             (echo_ts),
    .echo_seen           (echo_seen),
    .round_trip          (round_trip),
    .occ0                (occ0),
    .err_framing         (err_framing),
    .occupancy_slip      (occupancy_slip)
  );

endmodule
