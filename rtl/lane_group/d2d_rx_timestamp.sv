// ----------------------------------------------------------------------------
// d2d_rx_timestamp.sv : receive timestamp, marker pairs and peer status
// ----------------------------------------------------------------------------
module d2d_rx_timestamp (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       retrain,
  input  logic       release_opened,
  input  logic       good_marker,
  input  logic       good_echo,
  input  logic       good_status,
  input  logic       flag,
  input  logic       request,
  input  logic [7:0] field_time,
  output logic       write_enable,
  output logic [7:0] write_time,
  output logic       peer_trained,
  output logic       peer_training,
  output logic       marker_toggle,
  output logic [7:0] marker_time,
  output logic       marker_locked,
  output logic       marker_request,
  output logic       echo_toggle,
  output logic [7:0] echo_time,
  output logic       framing_toggle
);

  logic [7:0] count;
  logic       valid;
  logic       pending;
  logic [7:0] expected;
  logic [7:0] expected_next;
  logic       pair;
  logic [3:0] training_timer;

  // marker pair: a correct marker, then a correct marker one count later
  assign pair = pending & good_marker & (field_time == expected);

  // The second marker's entry takes its own timestamp, and the counter runs
  // on from there.
  assign write_enable = valid | pair;
  assign write_time   = pair ? expected : count;

  always_ff @(posedge clk) begin
    count <= pair ? expected_next : count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || retrain) begin
      valid   <= 1'b0;
      pending <= 1'b0;
    end else begin
      valid   <= valid | pair;
      pending <= good_marker & !pending;
    end
  end

  always_ff @(posedge clk) begin
    expected      <= field_time + 8'd1;
    expected_next <= field_time + 8'd2;
  end

  // events for the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_toggle  <= 1'b0;
      marker_time    <= 8'd0;
      marker_locked  <= 1'b0;
      marker_request <= 1'b0;
      echo_toggle    <= 1'b0;
      echo_time      <= 8'd0;
      framing_toggle <= 1'b0;
    end else begin
      if (pair) begin
        marker_toggle  <= !marker_toggle;
        marker_time    <= expected;
        marker_locked  <= flag;
        marker_request <= request;
      end
      if (good_echo) begin
        echo_toggle <= !echo_toggle;
        echo_time   <= field_time;
      end
      if (pending && !pair) begin
        framing_toggle <= !framing_toggle;
      end
    end
  end

  // peer status: a status flit with the flag clear takes it back
  always_ff @(posedge clk) begin
    if (!rst_n || retrain) begin
      peer_trained <= 1'b0;
    end else if (pair) begin
      peer_trained <= 1'b1;
    end else if (good_status) begin
      peer_trained <= flag;
    end
  end

  // The activity window is short, so it falls soon after the neighbour
  // stops training. It also restarts when release opens. Otherwise the last
  // status flits of a retrain still show as training when the controller
  // reaches RUN, and it would retrain again without end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      training_timer <= 4'd0;
      peer_training  <= 1'b0;
    end else begin
      if (good_status) begin
        training_timer <= 4'd8;
      end else if (release_opened) begin
        training_timer <= 4'd0;
      end else if (training_timer != 4'd0) begin
        training_timer <= training_timer - 4'd1;
      end
      peer_training <= (training_timer != 4'd0);
    end
  end

endmodule
