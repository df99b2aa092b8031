// ----------------------------------------------------------------------------
// d2d_lock_fsm.sv : latency-lock state machine for one lane group
// ----------------------------------------------------------------------------
module d2d_lock_fsm (
  input  logic       clk,
  input  logic       rst_n,

  // common controls
  input  logic       bringup_start,
  input  logic       deadline,
  input  logic       started,
  input  logic       limit_tick,
  input  logic [7:0] target_latency,

  // lane-group status, registered at the west end
  input  logic       rx_trained,
  input  logic       peer_trained,
  input  logic       peer_training,
  input  logic       peer_locked,
  input  logic       peer_request,
  input  logic       marker_pair,
  input  logic       marker_seen,
  input  logic [7:0] latency,
  input  logic       echo_seen,
  input  logic       loss,

  // lane-group commands
  output logic       lock_train,
  output logic       lock_marker,
  output logic       lock_state,
  output logic       lock_request,
  output logic       lock_tx_open,
  output logic       lock_rx_open,
  output logic       lock_retrain,
  output logic       lock_offset_load,

  // status
  output logic       locked,
  output logic       lock_error,
  output logic       running,
  output logic       error_event
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    TRAIN  = 3'd1,
    MARKER = 3'd2,
    LOCKED = 3'd3,
    RUN    = 3'd4,
    ERROR  = 3'd5
  } state_t;

  // The status inputs lag the commands by seven cycles (west end, relay,
  // partition and back), so they are ignored for a while after a retrain.
  localparam logic [3:0] HOLDOFF_CYCLES  = 4'd15;
  localparam logic [7:0] MARKER_TIMEOUT  = 8'd191;
  localparam logic [7:0] ANSWER_SPACING  = 8'd31;
  localparam logic [8:0] MARGIN_MIN      = 9'd4;
  localparam logic [8:0] MARGIN_MAX      = 9'd53;
  // After the start count a retrain gives up at the fourth limit tick, and
  // the closing retrain that follows reports the lock error at the second.
  localparam logic [1:0] LIMIT_TICKS     = 2'd3;
  localparam logic [1:0] CLOSING_TICKS   = 2'd2;

  state_t     state;
  state_t     state_next;
  logic [3:0] holdoff;
  logic [7:0] marker_timer;
  logic       latency_known;
  logic       latency_known_next;
  logic       echo_known;
  logic [7:0] latency_value;
  logic       answer_pending;
  logic       peer_training_last;
  logic       peer_trained_last;
  logic       lock_announced;
  logic       closing;
  logic [1:0] limit_count;

  logic       settled;
  logic       send_marker;
  logic       margin_ok;
  logic [8:0] margin;
  logic       answer_request;
  logic       answer_due;
  logic       timeout_due;
  logic       enter_train;
  logic       enter_locked;
  logic       peer_training_rise;
  logic       peer_trained_fall;
  logic       link_lost;
  logic       measure;
  logic       waiting;
  logic       give_up;
  logic       closed;
  logic       goes_on;

  // margin L - W
  assign margin    = {1'b0, target_latency} - {1'b0, latency_value};
  assign margin_ok = !margin[8] && (margin >= MARGIN_MIN) && (margin <= MARGIN_MAX);

  // request conditions
  assign settled            = (holdoff == 4'd0);
  assign answer_request     = marker_pair && peer_request;
  assign answer_due         = answer_pending && (marker_timer >= ANSWER_SPACING);
  assign timeout_due        = (marker_timer == MARKER_TIMEOUT);
  assign peer_training_rise = peer_training && !peer_training_last;
  assign peer_trained_fall  = peer_trained_last && !peer_trained;
  assign link_lost          = !rx_trained || peer_trained_fall;

  // retrain limit, from the start count on
  assign waiting  = (state == TRAIN) || (state == MARKER) || ((state == LOCKED) && !peer_locked);
  assign give_up  = started && limit_tick && waiting && !closing && (limit_count == LIMIT_TICKS);
  assign closed   = started && limit_tick && closing && (limit_count == CLOSING_TICKS - 2'd1);
  assign goes_on  = lock_announced || (state == LOCKED);

  // next state
  always_comb begin
    state_next  = state;
    send_marker = 1'b0;
    if (bringup_start) begin
      state_next = TRAIN;
    end else begin
      case (state)
        TRAIN: begin
          if (closed) begin
            state_next = ERROR;
          end else if (give_up) begin
            state_next = TRAIN;
          end else if (deadline && !goes_on) begin
            state_next = ERROR;
          end else if (settled && rx_trained && peer_trained && !closing) begin
            state_next  = MARKER;
            send_marker = 1'b1;
          end
        end
        MARKER: begin
          if (give_up) begin
            state_next = TRAIN;
          end else if (deadline && !goes_on) begin
            state_next = ERROR;
          end else if (link_lost) begin
            state_next = TRAIN;
          end else if (latency_known && echo_known) begin
            if (margin_ok) begin
              state_next  = LOCKED;
              send_marker = 1'b1;
            end else begin
              state_next = ERROR;
            end
          end else if (timeout_due || answer_due) begin
            send_marker = 1'b1;
          end
        end
        // A retrain takes precedence in the start-count cycle too. A lane
        // group that has announced its lock goes on after the start count,
        // since its neighbour may be running on that announcement.
        LOCKED: begin
          if (give_up) begin
            state_next = TRAIN;
          end else if (link_lost) begin
            state_next = TRAIN;
          end else if ((deadline || started) && peer_locked) begin
            state_next = RUN;
          end else if (answer_due || (timeout_due && !peer_locked)) begin
            send_marker = 1'b1;
          end
        end
        RUN: begin
          if (loss || peer_training_rise || peer_trained_fall) begin
            state_next = TRAIN;
          end else if (answer_due) begin
            send_marker = 1'b1;
          end
        end
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  assign enter_train  = (state_next == TRAIN) && ((state != TRAIN) || bringup_start || give_up);
  assign enter_locked = (state_next == LOCKED) && (state != LOCKED);

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // retrain holdoff
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 4'd0;
    end else if (enter_train) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (!settled) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // lock announced since the restart, and the closing retrain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_announced <= 1'b0;
      closing        <= 1'b0;
    end else if (bringup_start) begin
      lock_announced <= 1'b0;
      closing        <= 1'b0;
    end else begin
      if (enter_locked) begin
        lock_announced <= 1'b1;
      end
      if (give_up) begin
        closing <= 1'b1;
      end
    end
  end

  // Limit ticks of a retrain after the start count. Rounds of one fault
  // keep the count, and only a retrain from RUN starts it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_count <= 2'd0;
    end else if (bringup_start || deadline || give_up || (enter_train && (state == RUN))) begin
      limit_count <= 2'd0;
    end else if (started && limit_tick && (waiting || closing) && (limit_count != LIMIT_TICKS)) begin
      limit_count <= limit_count + 2'd1;
    end
  end

  // cycles since the last marker pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_timer <= 8'd0;
    end else if (send_marker) begin
      marker_timer <= 8'd0;
    end else if (marker_timer != 8'hFF) begin
      marker_timer <= marker_timer + 8'd1;
    end
  end

  // measured latency and echo
  assign measure            = settled && marker_seen && ((state == TRAIN) || (state == MARKER));
  assign latency_known_next = !enter_train && (latency_known || measure);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_known <= 1'b0;
    end else begin
      latency_known <= latency_known_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      echo_known <= 1'b0;
    end else if (enter_train) begin
      echo_known <= 1'b0;
    end else if (settled && echo_seen && (state == MARKER)) begin
      echo_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (measure) begin
      latency_value <= latency;
    end
  end

  // answers to marker pairs that carry the request bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
    end else if (enter_train || send_marker) begin
      answer_pending <= 1'b0;
    end else if (answer_request && ((state == MARKER) || (state == LOCKED) || (state == RUN))) begin
      answer_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_training_last <= 1'b0;
      peer_trained_last  <= 1'b0;
    end else begin
      peer_training_last <= peer_training;
      peer_trained_last  <= peer_trained;
    end
  end

  // commands, straight from flops toward the relays
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_train       <= 1'b0;
      lock_marker      <= 1'b0;
      lock_state       <= 1'b0;
      lock_request     <= 1'b0;
      lock_tx_open     <= 1'b0;
      lock_rx_open     <= 1'b0;
      lock_retrain     <= 1'b0;
      lock_offset_load <= 1'b0;
    end else begin
      lock_train       <= (state_next == TRAIN);
      lock_marker      <= send_marker;
      lock_state       <= (state_next == LOCKED) || (state_next == RUN);
      lock_request     <= !latency_known_next || ((state_next == LOCKED) && !peer_locked);
      lock_tx_open     <= (state_next == RUN);
      lock_rx_open     <= (state_next == RUN) || ((state_next == LOCKED) && started);
      lock_retrain     <= enter_train;
      lock_offset_load <= enter_locked;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 1'b0;
    end else begin
      error_event <= (state_next == ERROR) && (state != ERROR);
    end
  end

  assign locked     = (state == LOCKED) || (state == RUN);
  assign lock_error = (state == ERROR);
  assign running    = (state == RUN);

endmodule
