// ----------------------------------------------------------------------------
// d2d_tx_framer.sv : transmit flit kind selection and control fields
// ----------------------------------------------------------------------------
module d2d_tx_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        train,
  input  logic        marker_request,
  input  logic        lock_state,
  input  logic        lock_request,
  input  logic        rx_trained,
  input  logic        echo_request,
  input  logic [7:0]  echo_ts,
  input  logic [7:0]  sched_count,
  output logic        send_data,
  output logic        send_frame,
  output logic [32:0] control_info,
  output logic [7:0]  sent_time
);

  localparam logic [3:0] KIND_NONE   = 4'h0;
  localparam logic [3:0] KIND_STATUS = 4'h1;
  localparam logic [3:0] KIND_MARKER = 4'h2;
  localparam logic [3:0] KIND_ECHO   = 4'h3;

  logic [4:0] position;
  logic [4:0] position_next;
  logic       train_prev;
  logic       train_start;
  logic       frame_slot;
  logic       idle_slot;
  logic       last_status_slot;
  logic       echo_wanted;
  logic       marker_wanted;
  logic [7:0] echo_ts_next;

  logic       echo_pending;
  logic [7:0] echo_ts_held;
  logic       marker_pending;

  logic       data_next;
  logic       frame_next;
  logic [3:0] kind_next;
  logic       flag_next;
  logic       request_next;
  logic [7:0] ts_next;
  logic       first_marker_next;
  logic       second_marker_next;

  logic [3:0] kind;
  logic       flag;
  logic       request_bit;
  logic [7:0] ts_held;
  logic       first_marker;
  logic       marker_stamp;

  // Every decision is taken one cycle ahead and registered, so the encode
  // stage only sees flops. position is the slot of the flit being encoded.

  // training slots
  // A training sequence starts at slot 1, so the status flits reach the
  // neighbour ahead of the frame. The frame is bit for bit a data flit of
  // four valid words 0xFFFFFFFF, and a neighbour still in RUN must close its
  // release on those status flits before the frame falls due.
  assign train_start      = train & !train_prev;
  assign position_next    = train_start ? 5'd1 : position + 5'd1;
  assign frame_slot       = train & (position_next == 5'd0);
  assign idle_slot        = train & (position_next[4:1] == 4'b1111);
  assign last_status_slot = train & (position_next == 5'd29);

  // pending requests
  assign echo_wanted   = echo_pending | echo_request;
  assign marker_wanted = marker_pending | marker_request;
  assign echo_ts_next  = echo_request ? echo_ts : echo_ts_held;

  // next flit kind
  always_comb begin
    data_next          = 1'b0;
    frame_next         = 1'b0;
    kind_next          = KIND_NONE;
    flag_next          = 1'b0;
    request_next       = 1'b0;
    ts_next            = 8'd0;
    first_marker_next  = 1'b0;
    second_marker_next = 1'b0;
    if (first_marker) begin
      kind_next          = KIND_MARKER;
      flag_next          = flag;
      request_next       = request_bit;
      second_marker_next = 1'b1;
    end else if (frame_slot) begin
      frame_next = 1'b1;
    end else if (idle_slot) begin
      kind_next = KIND_NONE;
    end else if (echo_wanted) begin
      kind_next = KIND_ECHO;
      ts_next   = echo_ts_next;
    end else if (marker_wanted & !last_status_slot) begin
      kind_next         = KIND_MARKER;
      flag_next         = lock_state;
      request_next      = lock_request;
      first_marker_next = 1'b1;
    end else if (train) begin
      kind_next = KIND_STATUS;
      flag_next = rx_trained;
    end else begin
      data_next = 1'b1;
    end
  end

  // request state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position       <= 5'd0;
      train_prev     <= 1'b0;
      echo_pending   <= 1'b0;
      marker_pending <= 1'b0;
    end else begin
      position       <= position_next;
      train_prev     <= train;
      echo_pending   <= echo_wanted & (kind_next != KIND_ECHO);
      marker_pending <= marker_wanted & !first_marker_next;
    end
  end

  always_ff @(posedge clk) begin
    echo_ts_held <= echo_ts_next;
  end

  // registered decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_data    <= 1'b0;
      send_frame   <= 1'b0;
      kind         <= KIND_NONE;
      flag         <= 1'b0;
      request_bit  <= 1'b0;
      ts_held      <= 8'd0;
      first_marker <= 1'b0;
      marker_stamp <= 1'b0;
    end else begin
      send_data    <= data_next;
      send_frame   <= frame_next;
      kind         <= kind_next;
      flag         <= flag_next;
      request_bit  <= request_next;
      ts_held      <= ts_next;
      first_marker <= first_marker_next;
      marker_stamp <= first_marker_next | second_marker_next;
    end
  end

  // A marker carries the schedule count of its own encode cycle.
  assign control_info = {1'b0, kind, flag, request_bit, 18'd0, ts_held | (sched_count & {8{marker_stamp}})};

  // timestamp of the latest second marker, for the echo check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_time <= 8'd0;
    end else if (marker_stamp && !first_marker) begin
      sent_time <= sched_count;
    end
  end

endmodule
