// ----------------------------------------------------------------------------
// d2d_neighbour_die.sv : neighbouring die lane group and its PHY
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module d2d_neighbour_die
  import d2d_ref_model::*;
#(
  parameter int OPEN_DELAY   = 0,
  parameter int WRITE_DELAY  = 7,
  parameter int DESKEW_RANGE = 16
) (
  input  logic          core_clk,
  input  int            period_ps,

  // spine and bring-up
  input  logic          spine_sync,
  input  logic [7:0]    spine_timebase,
  input  logic          arm,
  input  logic [23:0]   start_count,
  input  logic [7:0]    target_latency,

  // own tile columns
  input  logic [127:0]  tile_tx_data,
  input  logic [3:0]    tile_tx_valid,

  // extender pins
  input  logic [159:0]  dut_phy_tx,
  output logic [159:0]  dut_phy_rx,
  output logic          dut_phy_rx_clk,

  // channel to the extender
  input  int            fwd_latency,
  input  logic [79:0]   fwd_skew,
  input  logic [59:0]   fwd_bit_offset,
  input  int            fwd_phase_ps,
  input  int            drift_step_ps,
  input  logic          phy_stop,
  input  logic          phy_stop_lose,

  // channel from the extender
  input  int            ret_latency,
  input  logic [79:0]   ret_skew,
  input  logic [79:0]   ret_preskew,

  // faults on flits sent
  input  logic [159:0]  flip_mask,
  input  logic          dead_lane_en,
  input  logic [4:0]    dead_lane,
  input  logic          dead_value,
  input  logic [2:0]    marker_fault,

  // bring-up behaviour
  input  int            train_frames,
  input  int            echo_delay,
  input  logic          hide_flag,
  input  logic          retrain_now,

  // planned flits and ignored echoes
  input  logic          ignore_echo,
  input  logic          stray_echo,
  input  logic [7:0]    stray_stamp,
  input  logic          send_pair,

  // flits sent, as the extender should receive them
  output logic          sent_strobe,
  output logic [7:0]    sent_stamp,
  output logic [159:0]  sent_lanes,

  // flits taken from the extender
  output logic          rx_strobe,
  output logic [7:0]    rx_stamp,
  output received_t     rx_flit,
  output logic          rx_port_ok,
  output int            rx_port_latency
);

  typedef enum logic [2:0] {
    S_IDLE, S_TRAIN, S_MARKER, S_LOCKED, S_RUN, S_ERROR
  } lock_state_t;

  // ==========================================================================
  // Core-side state
  // ==========================================================================
  longint       cycle;
  logic [7:0]   sched;
  logic [23:0]  epoch;
  logic         armed;
  logic         started;
  lock_state_t  state;
  logic         tx_open;
  logic         rx_open;

  logic [3:0]   t1_valid;
  logic [127:0] t1_data;
  logic [4:0]   position;
  logic         marker_request;
  logic         marker_second;
  logic         echo_pending;
  logic [7:0]   echo_stamp;
  longint       echo_due;
  int           resend_gap;
  logic         answer_pending;
  logic [7:0]   second_stamp;
  logic         request_bit;
  longint       lock_marker_cycle;
  int           marker_pairs_sent;
  int           dropped_words;

  flit_t        tx_ring       [256];
  logic [7:0]   tx_ring_stamp [256];

  flit_t        rx_ring       [256];
  logic [7:0]   rx_ring_sched [256];

  // receiver training
  logic         rx_trained;
  int           search_state;
  longint       window_start;
  longint       last_frame;
  int           arrival  [LANES];
  logic         seen     [LANES];
  int           deskew   [LANES];
  int           verified;

  // receive timestamp and bring-up messages
  logic [7:0]   rx_time;
  logic         ts_valid;
  logic         have_first;
  logic         first_ok;
  logic [7:0]   first_stamp;
  logic         peer_trained;
  logic         peer_locked;
  logic         peer_request;
  int           peer_training_timer;
  logic         peer_training_last;
  logic         peer_trained_last;
  logic         w_known;
  int           latency_w;
  logic         echo_got;
  int           round_trip;
  int           framing_errors;
  int           pairs_seen;
  logic         request_pair;

  // ==========================================================================
  // PHY receive clock of the extender
  // ==========================================================================
  logic         clk_int;
  logic         stopped;
  longint       phy_cycle;
  int           phase_ps;
  logic [7:0]   wire_stamp [LANES];
  logic [7:0]   cap_sched  [256];

  initial begin
    clk_int  = 1'b0;
    stopped  = 1'b0;
    phase_ps = 0;
    @(posedge core_clk);
    phase_ps = fwd_phase_ps;
    #(fwd_phase_ps / 1000.0);
    forever begin
      int high;
      int low;
      high      = period_ps / 2;
      low       = period_ps - high + drift_step_ps;
      phase_ps += drift_step_ps;
      clk_int   = 1'b1;
      #(high / 1000.0);
      clk_int   = 1'b0;
      #(low / 1000.0);
    end
  end

  // gated on the low phase, so no glitch
  always @(negedge clk_int)
    stopped <= phy_stop;

  assign dut_phy_rx_clk = clk_int & ~stopped;

  // bytes on the wire are taken by the extender at the next visible edge
  always @(posedge clk_int) begin
    if (!stopped) begin
      logic [159:0] bytes;
      for (int l = 0; l < LANES; l++) begin
        longint     index;
        logic [15:0] pair;
        index = phy_cycle - fwd_latency - int'(fwd_skew[4*l +: 4]);
        pair  = {tx_ring[index[7:0]][8*l +: 8], tx_ring[index[7:0] - 8'd1][8*l +: 8]};
        bytes[8*l +: 8] = 8'(pair >> (8 - int'(fwd_bit_offset[3*l +: 3])));
        cap_sched[wire_stamp[l]] = sched;
        wire_stamp[l] = tx_ring_stamp[index[7:0]];
      end
      dut_phy_rx <= bytes;
      phy_cycle  <= phy_cycle + 1;
    end else if (phy_stop_lose) begin
      phy_cycle  <= phy_cycle + 1;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [7:0] raw_byte(int l, longint back);
    longint index;
    index = cycle - ret_latency - int'(ret_skew[4*l +: 4]) - back;
    return rx_ring[index[7:0]][8*l +: 8];
  endfunction

  task automatic retrain();
    rx_trained   = 1'b0;
    search_state = 0;
    verified     = 0;
    ts_valid     = 1'b0;
    have_first   = 1'b0;
    peer_trained = 1'b0;
    peer_locked  = 1'b0;
    peer_request = 1'b0;
    w_known      = 1'b0;
    echo_got     = 1'b0;
    answer_pending      = 1'b0;
    peer_training_timer = 0;
    for (int l = 0; l < LANES; l++)
      seen[l] = 1'b0;
  endtask

  task automatic request_markers();
    marker_request = 1'b1;
    resend_gap     = 0;
    answer_pending = 1'b0;
  endtask

  task automatic open_release();
    rx_open             = 1'b1;
    peer_training_timer = 0;
  endtask

  task automatic enter_train();
    state          = S_TRAIN;
    tx_open        = 1'b0;
    rx_open        = 1'b0;
    marker_request = 1'b0;
    retrain();
  endtask

  initial begin
    cycle               = 0;
    sched               = 8'h00;
    epoch               = '0;
    armed               = 1'b0;
    started             = 1'b0;
    state               = S_IDLE;
    tx_open             = 1'b0;
    rx_open             = 1'b0;
    t1_valid            = '0;
    t1_data             = '0;
    position            = '0;
    marker_request      = 1'b0;
    marker_second       = 1'b0;
    echo_pending        = 1'b0;
    echo_stamp          = '0;
    echo_due            = 0;
    resend_gap          = 0;
    second_stamp        = '0;
    lock_marker_cycle   = -1;
    peer_training_last  = 1'b0;
    peer_trained_last   = 1'b0;
    marker_pairs_sent   = 0;
    dropped_words       = 0;
    rx_time             = '0;
    peer_training_timer = 0;
    latency_w           = 0;
    round_trip          = 0;
    framing_errors      = 0;
    pairs_seen          = 0;
    last_frame          = 0;
    window_start        = 0;
    phy_cycle           = 0;
    dut_phy_rx          = '0;
    sent_strobe         = 1'b0;
    sent_stamp          = '0;
    sent_lanes          = '0;
    rx_strobe           = 1'b0;
    rx_stamp            = '0;
    rx_flit             = '0;
    rx_port_ok          = 1'b1;
    rx_port_latency     = 0;
    for (int i = 0; i < 256; i++) begin
      tx_ring[i]       = '0;
      tx_ring_stamp[i] = '0;
      rx_ring[i]       = '0;
      rx_ring_sched[i] = '0;
      cap_sched[i]     = '0;
    end
    for (int l = 0; l < LANES; l++) begin
      arrival[l]    = 0;
      deskew[l]     = 0;
      wire_stamp[l] = '0;
    end
    retrain();
  end

  // ==========================================================================
  // Core clock: receiver, controller, framer
  // ==========================================================================
  always @(posedge core_clk) begin
    flit_t      flit;
    received_t  rec;
    logic       pair_now;
    logic       pair_lock;
    logic       lock_bit;
    logic       is_marker;
    logic [7:0] stamp_now;
    logic       deadline;
    logic       link_lost;

    pair_now     = 1'b0;
    pair_lock    = 1'b0;
    request_pair = 1'b0;
    rx_strobe  <= 1'b0;

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------
    rx_ring[cycle[7:0]]       = $isunknown(dut_phy_tx) ? '0 : dut_phy_tx;
    rx_ring_sched[cycle[7:0]] = sched;
    if (peer_training_timer > 0)
      peer_training_timer--;
    if (ts_valid)
      rx_time = rx_time + 8'd1;

    if (!rx_trained) begin
      // frame hunt, window, verification
      logic hit_any;
      logic hit_all;
      hit_any = 1'b0;
      hit_all = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        logic hit;
        if (search_state == 2)
          hit = raw_byte(l, deskew[l]) == 8'hFF && raw_byte(l, deskew[l] + 1) == 8'h00;
        else
          hit = raw_byte(l, 0) == 8'hFF && raw_byte(l, 1) == 8'h00;
        hit_any |= hit;
        hit_all &= hit;
        if (search_state == 1 && hit && !seen[l]) begin
          seen[l]    = 1'b1;
          arrival[l] = int'(cycle - window_start);
        end
        if (search_state == 0 && hit) begin
          seen[l]    = 1'b1;
          arrival[l] = 0;
        end
      end
      case (search_state)
        0: if (hit_any) begin
             window_start = cycle;
             search_state = 1;
           end
        1: if (cycle - window_start == DESKEW_RANGE - 1) begin
             int latest;
             logic complete;
             latest   = 0;
             complete = 1'b1;
             for (int l = 0; l < LANES; l++) begin
               complete &= seen[l];
               if (arrival[l] > latest)
                 latest = arrival[l];
             end
             for (int l = 0; l < LANES; l++) begin
               deskew[l] = latest - arrival[l];
               seen[l]   = 1'b0;
             end
             search_state = complete ? 2 : 0;
             verified     = 0;
             last_frame   = cycle;
           end
        default: begin
          if (hit_any && hit_all) begin
            verified++;
            last_frame = cycle;
            if (verified >= train_frames)
              rx_trained = 1'b1;
          end else if (hit_any || cycle - last_frame > 64) begin
            search_state = 0;
          end
        end
      endcase
    end else begin
      for (int l = 0; l < LANES; l++)
        flit[8*l +: 8] = raw_byte(l, deskew[l]);
      rec = classify(flit);

      // marker pairs
      if (rec.kind == KIND_MARKER || (rec.kind == KIND_BAD && have_first)) begin
        if (have_first) begin
          if (first_ok && !rec.cw0_bad && rec.kind == KIND_MARKER && rec.stamp == first_stamp + 8'd1) begin
            pair_now     = 1'b1;
            pair_lock    = rec.flag;
            request_pair = rec.request;
          end else begin
            framing_errors++;
          end
          have_first = 1'b0;
        end else begin
          have_first  = 1'b1;
          first_ok    = !rec.cw0_bad;
          first_stamp = rec.stamp;
        end
      end else if (have_first) begin
        framing_errors++;
        have_first = 1'b0;
      end

      if (pair_now) begin
        rx_time      = rec.stamp;
        ts_valid     = 1'b1;
        latency_w    = int'(8'(sched - rec.stamp)) + WRITE_DELAY;
        w_known      = 1'b1;
        peer_trained = 1'b1;
        peer_locked  = pair_lock;
        peer_request = request_pair;
        echo_pending = 1'b1;
        echo_stamp   = rec.stamp;
        echo_due     = cycle + echo_delay;
        pairs_seen++;
      end

      // only the echo of the latest pair counts, and only while exchanging
      if (rec.kind == KIND_ECHO && state == S_MARKER && rec.stamp == second_stamp && !ignore_echo) begin
        echo_got   = 1'b1;
        round_trip = int'(8'(sched - rec.stamp));
      end

      if (rec.kind == KIND_STATUS) begin
        peer_training_timer = 8;
        peer_trained        = rec.flag;
      end

      // flits for the bench, with where each lane left the extender
      if (ts_valid && (rec.kind == KIND_DATA || rec.kind == KIND_MARKER)) begin
        logic       ok;
        int         worst;
        logic [7:0] stamp;
        stamp = rec.kind == KIND_MARKER ? rec.stamp : rx_time;
        ok    = 1'b1;
        worst = 0;
        for (int l = 0; l < LANES; l++) begin
          longint     index;
          logic [7:0] left;
          index = cycle - ret_latency - int'(ret_skew[4*l +: 4]) - deskew[l];
          left  = rx_ring_sched[index[7:0]];
          if (left != 8'(stamp + 8'd2 + ret_preskew[4*l +: 4]))
            ok = 1'b0;
          if (int'(8'(left - stamp + 8'd1)) > worst)
            worst = int'(8'(left - stamp + 8'd1));
        end
        rx_strobe       <= 1'b1;
        rx_stamp        <= rx_time;
        rx_flit         <= rec;
        rx_port_ok      <= ok;
        rx_port_latency <= worst;
      end
    end

    // ------------------------------------------------------------------------
    // Framer, on the controller outputs of the cycle
    // ------------------------------------------------------------------------
    if (send_pair)
      request_markers();
    lock_bit    = state == S_LOCKED || state == S_RUN;
    request_bit = !w_known || (state == S_LOCKED && !peer_locked);
    is_marker   = 1'b0;
    if (marker_second) begin
      is_marker     = 1'b1;
      flit          = marker_flit(lock_bit, request_bit, sched);
      second_stamp  = sched;
      marker_second = 1'b0;
      marker_pairs_sent++;
    end else if (state == S_TRAIN && position == 5'd0) begin
      flit = frame_flit();
    end else if (state == S_TRAIN && position >= 5'd30) begin
      flit = '0;
    end else if (echo_pending && cycle >= echo_due) begin
      flit         = echo_flit(echo_stamp);
      echo_pending = 1'b0;
    end else if (marker_request && (state != S_TRAIN || position <= 5'd28)) begin
      flit           = marker_flit(lock_bit, request_bit, sched);
      is_marker      = 1'b1;
      if (lock_bit && lock_marker_cycle < 0)
        lock_marker_cycle = cycle;
      marker_request = 1'b0;
      marker_second  = 1'b1;
    end else if (stray_echo) begin
      flit = echo_flit(stray_stamp);
    end else if (state == S_TRAIN) begin
      flit = status_flit(rx_trained && !hide_flag);
    end else if (tx_open) begin
      flit = data_flit(t1_valid, t1_data);
    end else begin
      flit = '0;
      for (int c = 0; c < COLUMNS; c++)
        dropped_words += int'(t1_valid[c]);
    end

    if (flit != frame_flit()) begin
      if (is_marker && marker_fault == 3'd1)
        flit[flit_bit(0, 3)] = ~flit[flit_bit(0, 3)];
      if (is_marker && marker_fault == 3'd2 && !marker_second) begin
        flit[flit_bit(0, 3)] = ~flit[flit_bit(0, 3)];
        flit[flit_bit(0, 5)] = ~flit[flit_bit(0, 5)];
      end
      if (is_marker && marker_fault == 3'd3 && !marker_second)
        flit = marker_flit(lock_bit, request_bit, sched + 8'd1);
      // three check bits, syndrome 41 with odd parity
      if (is_marker && marker_fault == 3'd4 && !marker_second) begin
        flit[flit_bit(0, 1)]  = ~flit[flit_bit(0, 1)];
        flit[flit_bit(0, 8)]  = ~flit[flit_bit(0, 8)];
        flit[flit_bit(0, 32)] = ~flit[flit_bit(0, 32)];
      end
      flit ^= flip_mask;
      if (dead_lane_en)
        flit[8*dead_lane +: 8] = {8{dead_value}};
    end

    tx_ring[cycle[7:0] + 8'd2]       = flit;
    tx_ring_stamp[cycle[7:0] + 8'd2] = sched;
    sent_strobe <= 1'b1;
    sent_stamp  <= sched;
    sent_lanes  <= flit;

    // ------------------------------------------------------------------------
    // Latency-lock controller
    // ------------------------------------------------------------------------
    resend_gap++;
    if (pair_now && request_pair && (state == S_MARKER || state == S_LOCKED || state == S_RUN))
      answer_pending = 1'b1;
    deadline  = !started && epoch == start_count + OPEN_DELAY;
    link_lost = !rx_trained || (peer_trained_last && !peer_trained);
    if (armed && spine_sync) begin
      // epoch zero in the cycle after the sync
      state   = S_TRAIN;
      armed   = 1'b0;
      epoch   = 24'hFFFFFF;
      started = 1'b0;
      retrain();
    end else begin
      case (state)
        S_TRAIN:
          if (deadline) begin
            state = S_ERROR;
          end else if (rx_trained && peer_trained) begin
            state = S_MARKER;
            request_markers();
          end
        S_MARKER:
          if (deadline) begin
            state = S_ERROR;
          end else if (link_lost) begin
            enter_train();
          end else if (w_known && echo_got) begin
            if (window_ok(int'(target_latency), latency_w)) begin
              // lock announced on every entry
              state = S_LOCKED;
              request_markers();
              if (started)
                open_release();
            end else begin
              state = S_ERROR;
            end
          end else if (resend_gap >= 192 || (answer_pending && resend_gap >= 32)) begin
            request_markers();
          end
        S_LOCKED:
          if (deadline) begin
            if (peer_locked) begin
              state   = S_RUN;
              tx_open = 1'b1;
              open_release();
            end else begin
              state = S_ERROR;
            end
          end else if (link_lost) begin
            enter_train();
          end else if (started && peer_locked) begin
            state   = S_RUN;
            tx_open = 1'b1;
          end else if ((resend_gap >= 192 && !peer_locked) || (answer_pending && resend_gap >= 32)) begin
            request_markers();
          end
        S_RUN:
          if (retrain_now || (peer_training_timer > 0 && !peer_training_last)) begin
            enter_train();
          end else if (answer_pending && resend_gap >= 32) begin
            request_markers();
          end
        default: ;
      endcase
      if (state != S_IDLE && epoch == start_count + OPEN_DELAY)
        started = 1'b1;
    end
    peer_training_last = peer_training_timer > 0;
    peer_trained_last  = peer_trained;

    if (arm) begin
      state          = S_IDLE;
      armed          = 1'b1;
      tx_open        = 1'b0;
      rx_open        = 1'b0;
      started        = 1'b0;
      marker_request = 1'b0;
      marker_second  = 1'b0;
      echo_pending   = 1'b0;
      lock_marker_cycle = -1;
      retrain();
    end

    // ------------------------------------------------------------------------
    // Tile port registers and counters
    // ------------------------------------------------------------------------
    t1_valid = tile_tx_valid;
    t1_data  = tile_tx_data;
    position = position + 5'd1;
    epoch    = epoch + 24'd1;
    sched    = spine_sync ? spine_timebase : sched + 8'd1;
    cycle    = cycle + 1;
  end

endmodule
