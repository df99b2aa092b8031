// ----------------------------------------------------------------------------
// lane_group_stub.sv : lane-group stand-in for the top control test
// ----------------------------------------------------------------------------
// The testbench steers this model through the partition's own data pins:
// phy_rx_data[16:0] sets the lock replies and tile_tx_* injects error events.
module d2d_lane_group #(
  parameter int DESKEW_DEPTH = 8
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

  localparam int SEEN_DELAY = 24;
  localparam int ECHO_DELAY = 40;
  localparam int TRAIN_TIME = 40;

  logic [16:0] control;
  logic        control_extra_last;
  logic        train_q;
  logic        marker_q;
  logic        state_q;
  logic        request_q;
  logic        tx_open_q;
  logic        rx_open_q;
  logic        retrain_q;
  logic        offset_load_q;
  logic [7:0]  offset_q;
  logic        trained;
  logic [7:0]  train_count;
  logic [7:0]  seen_timer;
  logic [7:0]  echo_timer;
  logic [15:0] marker_count;
  logic        replied;
  logic [2:0]  ctrl_reg;
  logic [7:0]  offset_reg;
  logic [10:0] err_mask_reg;
  logic [31:0] read_value;

  assign scan_out      = scan_in;
  assign tile_rx_data  = '0;
  assign tile_rx_valid = '0;
  assign phy_tx_data   = '0;

  // port registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      control       <= '0;
      train_q       <= 1'b0;
      marker_q      <= 1'b0;
      state_q       <= 1'b0;
      request_q     <= 1'b0;
      tx_open_q     <= 1'b0;
      rx_open_q     <= 1'b0;
      retrain_q     <= 1'b0;
      offset_load_q <= 1'b0;
      offset_q      <= '0;
    end else begin
      control       <= phy_rx_data[16:0];
      train_q       <= lock_train;
      marker_q      <= lock_marker;
      state_q       <= lock_state;
      request_q     <= lock_request;
      tx_open_q     <= lock_tx_open;
      rx_open_q     <= lock_rx_open;
      retrain_q     <= lock_retrain;
      offset_load_q <= lock_offset_load;
      offset_q      <= lock_offset;
    end
  end

  // training and marker replies
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trained            <= 1'b0;
      train_count        <= '0;
      seen_timer         <= '0;
      echo_timer         <= '0;
      marker_count       <= '0;
      replied            <= 1'b0;
      control_extra_last <= 1'b0;
    end else begin
      control_extra_last <= control[14];
      if (retrain_q) begin
        trained     <= 1'b0;
        train_count <= '0;
        replied     <= 1'b0;
      end else if (train_q && !trained) begin
        train_count <= train_count + 8'd1;
        trained     <= (train_count == 8'(TRAIN_TIME));
      end
      if (marker_q) begin
        marker_count <= marker_count + 16'd1;
        // the neighbour's own pair arrives once per bring-up
        if (control[9] && !replied) begin
          seen_timer <= 8'(SEEN_DELAY);
          replied    <= 1'b1;
        end
        if (control[10]) begin
          echo_timer <= 8'(ECHO_DELAY);
        end
      end else begin
        if (seen_timer != 0) begin
          seen_timer <= seen_timer - 8'd1;
        end
        if (echo_timer != 0) begin
          echo_timer <= echo_timer - 8'd1;
        end
      end
    end
  end

  // lock and error outputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lock_rx_trained    <= 1'b0;
      lock_peer_trained  <= 1'b0;
      lock_peer_training <= 1'b0;
      lock_peer_locked   <= 1'b0;
      lock_peer_request  <= 1'b0;
      lock_marker_pair   <= 1'b0;
      lock_marker_seen   <= 1'b0;
      lock_latency       <= '0;
      lock_echo_seen     <= 1'b0;
      lock_loss          <= 1'b0;
      err_corrected      <= '0;
      err_uncorrected    <= '0;
      err_slip           <= 1'b0;
      err_framing        <= 1'b0;
      err_dropped        <= '0;
      err_irq            <= 1'b0;
    end else begin
      lock_rx_trained    <= trained && !control[16];
      lock_peer_trained  <= trained && control[8];
      lock_peer_training <= control[12];
      lock_peer_locked   <= control[11];
      lock_peer_request  <= control[15];
      lock_marker_pair   <= control[14] && !control_extra_last;
      lock_marker_seen   <= (seen_timer == 8'd1);
      lock_latency       <= control[7:0];
      lock_echo_seen     <= (echo_timer == 8'd1);
      lock_loss          <= control[13];
      err_corrected      <= tile_tx_valid;
      err_uncorrected    <= tile_tx_data[3:0];
      err_slip           <= tile_tx_data[4];
      err_framing        <= tile_tx_data[5];
      err_dropped        <= tile_tx_data[8:6];
      err_irq            <= tile_tx_data[9];
    end
  end

  // ring node with a few registers
  always_comb begin
    case (ring_in_addr)
      8'h00:   read_value = {29'd0, ctrl_reg};
      8'h01:   read_value = {24'd0, offset_reg};
      8'h02:   read_value = {27'd0, request_q, rx_open_q, tx_open_q, state_q, train_q};
      8'h05:   read_value = {21'd0, err_mask_reg};
      8'h06:   read_value = {16'd0, marker_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ring_out_valid <= 1'b0;
      ctrl_reg       <= '0;
      offset_reg     <= '0;
      err_mask_reg   <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid && !ring_in_done && (ring_in_hop == 4'd0) && ring_in_write) begin
        case (ring_in_addr)
          8'h00:   ctrl_reg     <= ring_in_data[2:0];
          8'h01:   offset_reg   <= ring_in_data[7:0];
          8'h05:   err_mask_reg <= ring_in_data[10:0];
          default: ctrl_reg     <= ctrl_reg;
        endcase
      end
      if (offset_load_q) begin
        offset_reg <= offset_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_addr  <= ring_in_addr;
    if (ring_in_valid && !ring_in_done && (ring_in_hop == 4'd0)) begin
      ring_out_done <= 1'b1;
      ring_out_hop  <= ring_in_hop;
      ring_out_data <= ring_in_write ? ring_in_data : read_value;
    end else begin
      ring_out_done <= ring_in_done;
      ring_out_hop  <= (ring_in_valid && !ring_in_done) ? ring_in_hop - 4'd1 : ring_in_hop;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
