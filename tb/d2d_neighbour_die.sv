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
  input  logic          hold_lock,
  input  logic          stale_flag,
  input  logic [1:0]    lose_lock,

  // status flits in place of idle and data flits
  input  logic          status_start,
  input  int            status_cycles,
  input  int            status_every,
  input  logic          status_flag,
  output int            status_left,

  // planned flits and ignored echoes
  input  logic          ignore_echo,
  input  logic          stray_echo,
  input  logic [7:0]    stray_stamp,
  input  logic          send_pair,
  input  logic          pair_request,

  // flits sent, as the extender should receive them
  output logic          sent_strobe,
  output logic [7:0]    sent_stamp,
  output logic [159:0]  sent_lanes,

  // flits taken from the extender
  output logic          rx_strobe,
  output logic [7:0]    rx_stamp,
  output received_t     rx_flit,
  output logic          rx_port_ok,
  output int            rx_port_latency,

  // extender's retrains, counted on the link, and its trained flag after each
  input  logic          peer_override,
  output int            peer_retrains,
  output longint        peer_retrain_cycle,
  output longint        peer_open_cycle,
  output int            peer_flag_faults,
  output int            peer_flag_frames,

  // own retrains and moves
  output int            own_retrains,
  output longint        own_marker_cycle,
  output longint        own_run_cycle,
  output int            own_latency
);

  typedef enum logic [2:0] {
    S_IDLE, S_TRAIN, S_MARKER, S_LOCKED, S_RUN, S_ERROR
  } lock_state_t;

  // cycles from the extender's phy_tx to its retrain count, less ret_latency
  localparam int LINK_SPAN = 32;

  // The neighbour meets its start count at epoch START_COUNT + OPEN_DELAY,
  // and its limit ticks keep that phase.
  localparam logic [9:0] TICK_PHASE = 10'(OPEN_DELAY);

  // Frames at the extender after a retrain before its flag may rise: two to
  // align and one to check the deskew. Frames up to RETRAIN_MARGIN cycles
  // ahead of the first training flit count, as the retrain clears the
  // receiver a little before that flit leaves.
  localparam int FRAMES_TO_TRAIN = 3;
  localparam int RETRAIN_MARGIN  = 8;

  // The model acts on a flit in the cycle in which it reaches the pins. A
  // die of this design takes it at R4 three cycles later, and its release
  // closes about 15 cycles after that, so the model's release runs
  // RELEASE_LAG cycles behind its own decisions. The lag puts the release's
  // close between L - W of 5 and 6 for a frame just ahead of the first
  // status flit, as in the design.
  localparam int RELEASE_LAG     = 12;

  // ==========================================================================
  // Core-side state
  // ==========================================================================
  longint       cycle;
  logic [7:0]   sched;
  logic [23:0]  epoch;
  logic         armed;
  logic         started;
  bit           base_rule;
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
  logic         pair_asks;
  logic         status_arrived;

  // status flit stretch
  int           stretch_left;
  int           stretch_elapsed;

  // start-count revision: lock announced, closing retrain, limit ticks
  logic         announced;
  logic         closing;
  int           limit_count;
  longint       give_up_cycle;

  // stale first flag, the state met at the start count, and the extender's
  // words that reach a closed release
  logic         stale_pending;
  lock_state_t  start_state;
  logic         start_locked;
  int           closed_words;

  // extender's retrains seen on the link
  int           retrain_count;
  longint       retrain_cycle;
  longint       open_cycle;
  longint       training_flit_cycle;
  logic         link_busy;
  logic         link_counted;
  logic         bringup_seen;

  // extender's trained flag after each counted retrain
  logic         flag_first;
  logic         flag_second;
  logic         flag_watch;
  logic         flag_low;
  longint       retrain_sent;
  longint       frame_arrivals [$];
  int           flag_faults;
  int           flag_frames;

  // own retrains and moves
  int           own_count;
  longint       marker_entry;
  longint       run_entry;
  lock_state_t  state_before;

  // release of the extender's flits: open cycles, frames written to the
  // buffer and due at the compare, and frames it would deliver as words
  logic         release_path [256];
  longint       frame_written [$];
  longint       frame_due     [$];
  logic [7:0]   frame_stamp   [$];
  int           phantom_words;
  logic [7:0]   phantom_stamp;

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
    answer_pending = 1'b0;
    for (int l = 0; l < LANES; l++)
      seen[l] = 1'b0;
  endtask

  // status slots of a stretch: positions 1 to 29 of the training sequence,
  // or one every status_every cycles
  function automatic logic stretch_slot();
    if (status_every > 0)
      return stretch_elapsed % status_every == 0;
    return position >= 5'd1 && position <= 5'd29;
  endfunction

  task automatic request_markers();
    marker_request = 1'b1;
    resend_gap     = 0;
    answer_pending = 1'b0;
  endtask

  // The peer-training window stops as the release opens, unless a status
  // flit arrives in the same cycle.
  task automatic open_release();
    rx_open = 1'b1;
    if (!status_arrived)
      peer_training_timer = 0;
  endtask

  // A status flit of the extender in the training after a counted retrain.
  // The first may still carry a 1 decided in the retrain's own cycle, the
  // second carries 0, and the flag rises only once enough frames can have
  // trained the extender's receiver.
  task automatic check_flag(logic flag, longint sent);
    int frames;
    if (flag_first) begin
      flag_first  = 1'b0;
      flag_second = flag;
      flag_low    = !flag;
    end else if (flag_second) begin
      if (flag) begin
        flag_faults++;
        flag_frames = -1;
      end
      flag_second = 1'b0;
      flag_low    = !flag;
    end else if (!flag) begin
      flag_low = 1'b1;
    end else if (flag_low) begin
      frames = 0;
      foreach (frame_arrivals[i])
        if (frame_arrivals[i] >= retrain_sent - RETRAIN_MARGIN && frame_arrivals[i] <= sent)
          frames++;
      if (!peer_override && frames < FRAMES_TO_TRAIN) begin
        flag_faults++;
        flag_frames = frames;
      end
      flag_watch = 1'b0;
    end
  endtask

  // The first training flit, when it is a status flit, can still carry the
  // flag of the cycle in which the retrain is taken.
  task automatic enter_train();
    own_count++;
    stale_pending  = stale_flag && rx_trained && !hide_flag;
    state          = S_TRAIN;
    tx_open        = 1'b0;
    rx_open        = 1'b0;
    marker_request = 1'b0;
    stretch_left   = 0;
    retrain();
  endtask

  // give-up: a closing TRAIN that the lane group does not leave
  task automatic close_train();
    enter_train();
    closing       = 1'b1;
    give_up_cycle = cycle;
  endtask

  task automatic clear_limit();
    announced   = 1'b0;
    closing     = 1'b0;
    limit_count = 0;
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
    pair_asks           = 1'b0;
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
    status_arrived      = 1'b0;
    stretch_left        = 0;
    stretch_elapsed     = 0;
    retrain_count       = 0;
    retrain_cycle       = -1;
    open_cycle          = -1;
    training_flit_cycle = -1000;
    link_busy           = 1'b0;
    link_counted        = 1'b0;
    bringup_seen        = 1'b0;
    flag_first          = 1'b0;
    flag_second         = 1'b0;
    flag_watch          = 1'b0;
    flag_low            = 1'b0;
    retrain_sent        = -1;
    flag_faults         = 0;
    flag_frames         = 0;
    own_count           = 0;
    marker_entry        = -1;
    run_entry           = -1;
    peer_flag_faults    = 0;
    peer_flag_frames    = 0;
    own_retrains        = 0;
    own_marker_cycle    = -1;
    own_run_cycle       = -1;
    own_latency         = 0;
    status_left         = 0;
    give_up_cycle       = -1;
    start_state         = S_IDLE;
    start_locked        = 1'b0;
    stale_pending       = 1'b0;
    closed_words        = 0;
    phantom_words       = 0;
    phantom_stamp       = '0;
    peer_retrains       = 0;
    peer_retrain_cycle  = -1;
    peer_open_cycle     = -1;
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
      release_path[i]  = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      arrival[l]    = 0;
      deskew[l]     = 0;
      wire_stamp[l] = '0;
    end
    clear_limit();
    retrain();
  end

  initial begin
    string rule;
    base_rule = $value$plusargs("start_rule=%s", rule) && rule == "base";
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
    logic       tick;
    logic       waiting;
    logic       give_up;
    logic       closed;
    logic       from_run;
    logic       restart;
    logic [7:0] release_at;

    pair_now       = 1'b0;
    pair_lock      = 1'b0;
    request_pair   = 1'b0;
    status_arrived = 1'b0;
    rx_strobe  <= 1'b0;

    // ------------------------------------------------------------------------
    // Receive
    // ------------------------------------------------------------------------
    rx_ring[cycle[7:0]]       = $isunknown(dut_phy_tx) ? '0 : dut_phy_tx;
    rx_ring_sched[cycle[7:0]] = sched;
    if (peer_training_timer > 0)
      peer_training_timer--;
    rx_time = rx_time + 8'd1;

    // Retrains of the extender, from its flits as they left phy_tx. A frame
    // or status flit after marker pairs or words starts one, unless it comes
    // within 8 cycles of the previous training flit, as after a pair held
    // across a restart. No errors are injected on this link, so the valids
    // and the kind in cw0 (codeword positions 35 to 38) are read from the
    // lanes without decoding.
    begin
      flit_t      launched;
      logic [3:0] code;
      logic       carries_words;
      for (int l = 0; l < LANES; l++) begin
        longint index;
        index = cycle - ret_latency - LINK_SPAN + int'(ret_preskew[4*l +: 4]);
        launched[8*l +: 8] = rx_ring[index[7:0]][8*l +: 8];
      end
      carries_words = 1'b0;
      for (int c = 0; c < COLUMNS; c++)
        carries_words |= launched[flit_bit(c, 39)];
      for (int b = 0; b < 4; b++)
        code[b] = launched[flit_bit(0, 35 + b)];
      if (launched == frame_flit() || (!carries_words && code == 4'h1)) begin
        if (link_busy && cycle - training_flit_cycle > 8) begin
          retrain_count++;
          retrain_cycle = cycle;
          flag_first    = 1'b1;
          flag_watch    = 1'b1;
          retrain_sent  = cycle - ret_latency - LINK_SPAN;
        end
        // the trained flag is cw0 data bit 27, codeword position 34
        if (launched != frame_flit() && flag_watch)
          check_flag(launched[flit_bit(0, 34)], cycle - ret_latency - LINK_SPAN);
        link_busy           = 1'b0;
        training_flit_cycle = cycle;
        link_counted        = link_counted | bringup_seen;
      end else if (carries_words) begin
        if (open_cycle < training_flit_cycle)
          open_cycle = cycle;
        link_busy = 1'b1;
      end else if (code == 4'h2) begin
        link_busy = 1'b1;
      end

      // A netlist starts from random flop values, so the extender can send
      // anything before its reset acts. Counting starts with the first
      // training flit after the first bring-up.
      if (!link_counted)
        link_busy = 1'b0;
    end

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

      // A frame is four valid words 0xFFFFFFFF to the buffer. Written while
      // the release stands open, it is read at S = t + L.
      release_at = cycle - RELEASE_LAG;
      if (rec.kind == KIND_FRAME && release_path[release_at]) begin
        frame_written.push_back(cycle);
        frame_due.push_back(cycle + longint'(8'(rx_time + target_latency - sched)));
        frame_stamp.push_back(rx_time);
      end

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

      // the extender's lock pairs lost on the way in
      if (pair_now && pair_lock && lose_lock[0])
        pair_now = 1'b0;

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
        status_arrived      = 1'b1;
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
        if (rec.kind == KIND_DATA && rec.words.valid != 4'h0 && !rx_open)
          closed_words++;
        rx_strobe       <= 1'b1;
        rx_stamp        <= rx_time;
        rx_flit         <= rec;
        rx_port_ok      <= ok;
        rx_port_latency <= worst;
      end
    end

    // a frame still open to the release at its compare is delivered
    while (frame_due.size() > 0 && frame_due[0] <= cycle) begin
      logic open;
      open = 1'b1;
      for (longint k = frame_written[0]; k <= frame_due[0]; k++) begin
        release_at = k - RELEASE_LAG;
        open &= release_path[release_at];
      end
      if (open) begin
        phantom_words += COLUMNS;
        phantom_stamp  = frame_stamp[0];
      end
      void'(frame_written.pop_front());
      void'(frame_due.pop_front());
      void'(frame_stamp.pop_front());
    end

    // ------------------------------------------------------------------------
    // Framer, on the controller outputs of the cycle
    // ------------------------------------------------------------------------
    if (send_pair) begin
      request_markers();
      pair_asks = pair_request;
    end
    if (status_start) begin
      stretch_left    = status_cycles;
      stretch_elapsed = 0;
    end
    lock_bit    = state == S_LOCKED || state == S_RUN;
    request_bit = !w_known || (state == S_LOCKED && !peer_locked) || pair_asks;
    is_marker   = 1'b0;
    if (marker_second) begin
      is_marker     = 1'b1;
      flit          = marker_flit(lock_bit, request_bit, sched);
      second_stamp  = sched;
      marker_second = 1'b0;
      pair_asks     = 1'b0;
      marker_pairs_sent++;
    end else if (state == S_TRAIN && position == 5'd0) begin
      flit = frame_flit();
      // earliest cycle at the extender's pins, lane skew aside
      frame_arrivals.push_back(cycle + 2 + fwd_latency);
      if (frame_arrivals.size() > 16)
        void'(frame_arrivals.pop_front());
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
      flit = status_flit(stale_pending || (rx_trained && !hide_flag));
    end else if (stretch_left > 0 && stretch_slot()) begin
      // a slot taken by a marker or an echo above is skipped
      flit = status_flit(status_flag);
      for (int c = 0; c < COLUMNS; c++)
        dropped_words += int'(t1_valid[c]);
    end else if (tx_open) begin
      flit = data_flit(t1_valid, t1_data);
    end else begin
      flit = '0;
      for (int c = 0; c < COLUMNS; c++)
        dropped_words += int'(t1_valid[c]);
    end
    if (stretch_left > 0) begin
      stretch_left--;
      stretch_elapsed++;
    end
    if (state == S_TRAIN)
      stale_pending = 1'b0;

    if (flit != frame_flit()) begin
      if (is_marker && marker_fault == 3'd1)
        flit[flit_bit(0, 3)] = ~flit[flit_bit(0, 3)];
      if (is_marker && marker_fault == 3'd2 && !marker_second) begin
        flit[flit_bit(0, 3)] = ~flit[flit_bit(0, 3)];
        flit[flit_bit(0, 5)] = ~flit[flit_bit(0, 5)];
      end
      if (is_marker && lose_lock[1] && lock_bit && !marker_second) begin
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
    state_before = state;
    resend_gap++;
    if (pair_now && request_pair && (state == S_MARKER || state == S_LOCKED || state == S_RUN))
      answer_pending = 1'b1;
    deadline  = !started && epoch == start_count + OPEN_DELAY;
    link_lost = !rx_trained || (peer_trained_last && !peer_trained);
    // Limit ticks of the revision. The state before this cycle's move
    // decides what is waiting, and a clear in the same cycle wins.
    tick     = !base_rule && started && epoch[9:0] == TICK_PHASE;
    waiting  = state == S_TRAIN || state == S_MARKER || (state == S_LOCKED && !peer_locked);
    give_up  = tick && waiting && !closing && limit_count == LIMIT_TICKS;
    closed   = tick && closing && limit_count == CLOSING_TICKS - 1;
    from_run = 1'b0;
    restart  = armed && spine_sync;
    if (deadline) begin
      start_state  = state;
      start_locked = peer_locked;
    end
    if (restart) begin
      // epoch zero in the cycle after the sync
      bringup_seen = 1'b1;
      state   = S_TRAIN;
      armed   = 1'b0;
      epoch   = 24'hFFFFFF;
      started = 1'b0;
      clear_limit();
      retrain();
    end else if (base_rule) begin
      case (state)
        S_TRAIN:
          if (deadline) begin
            state = S_ERROR;
          end else if (rx_trained && peer_trained) begin
            state        = S_MARKER;
            marker_entry = cycle;
            request_markers();
          end
        S_MARKER:
          if (deadline) begin
            state = S_ERROR;
          end else if (link_lost || retrain_now) begin
            enter_train();
          end else if (w_known && echo_got) begin
            // a held lock announcement waits here
            if (!hold_lock && window_ok(int'(target_latency), latency_w)) begin
              // lock announced on every entry
              state = S_LOCKED;
              request_markers();
              if (started)
                open_release();
            end else if (!hold_lock) begin
              state = S_ERROR;
            end
          end else if (resend_gap >= 192 || (answer_pending && resend_gap >= 32)) begin
            request_markers();
          end
        S_LOCKED:
          if (deadline) begin
            if (peer_locked) begin
              state     = S_RUN;
              tx_open   = 1'b1;
              run_entry = cycle;
              open_release();
            end else begin
              state = S_ERROR;
            end
          end else if (link_lost || retrain_now) begin
            enter_train();
          end else if (started && peer_locked) begin
            state     = S_RUN;
            tx_open   = 1'b1;
            run_entry = cycle;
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
    end else begin
      case (state)
        S_TRAIN:
          if (closed) begin
            state = S_ERROR;
          end else if (give_up) begin
            close_train();
          end else if (deadline && !announced) begin
            state = S_ERROR;
          end else if (rx_trained && peer_trained && !closing) begin
            state        = S_MARKER;
            marker_entry = cycle;
            request_markers();
          end
        S_MARKER:
          if (give_up) begin
            close_train();
          end else if (deadline && !announced) begin
            state = S_ERROR;
          end else if (link_lost || retrain_now) begin
            enter_train();
          end else if (w_known && echo_got) begin
            if (!hold_lock && window_ok(int'(target_latency), latency_w)) begin
              state     = S_LOCKED;
              announced = 1'b1;
              request_markers();
              if (started)
                open_release();
            end else if (!hold_lock) begin
              state = S_ERROR;
            end
          end else if (resend_gap >= 192 || (answer_pending && resend_gap >= 32)) begin
            request_markers();
          end
        // A retrain takes precedence in the start-count cycle too. Without
        // the neighbour's lock the lane group goes on, open at once.
        S_LOCKED:
          if (give_up) begin
            close_train();
          end else if (link_lost || retrain_now) begin
            enter_train();
          end else if ((deadline || started) && peer_locked) begin
            state     = S_RUN;
            tx_open   = 1'b1;
            run_entry = cycle;
            if (deadline)
              open_release();
          end else begin
            if (deadline)
              open_release();
            if ((resend_gap >= 192 && !peer_locked) || (answer_pending && resend_gap >= 32))
              request_markers();
          end
        S_RUN:
          if (retrain_now || (peer_training_timer > 0 && !peer_training_last) ||
              (peer_trained_last && !peer_trained)) begin
            enter_train();
            from_run = 1'b1;
          end else if (answer_pending && resend_gap >= 32) begin
            request_markers();
          end
        default: ;
      endcase
      if (deadline || give_up || from_run)
        limit_count = 0;
      else if (tick && waiting && limit_count != LIMIT_TICKS)
        limit_count++;
    end
    if (!restart && state != S_IDLE && epoch == start_count + OPEN_DELAY)
      started = 1'b1;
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
      stretch_left   = 0;
      lock_marker_cycle = -1;
      clear_limit();
      retrain();
    end

    // the training sequence starts at slot 1 when lock_train rises
    if (state == S_TRAIN && state_before != S_TRAIN)
      position = 5'd0;
    release_path[cycle[7:0]] = rx_open && ts_valid;

    // ------------------------------------------------------------------------
    // Tile port registers and counters
    // ------------------------------------------------------------------------
    t1_valid = tile_tx_valid;
    t1_data  = tile_tx_data;
    position = position + 5'd1;
    epoch    = epoch + 24'd1;
    sched    = spine_sync ? spine_timebase : sched + 8'd1;
    cycle    = cycle + 1;

    status_left        <= stretch_left;
    peer_retrains      <= retrain_count;
    peer_retrain_cycle <= retrain_cycle;
    peer_open_cycle    <= open_cycle;
    peer_flag_faults   <= flag_faults;
    peer_flag_frames   <= flag_frames;
    own_retrains       <= own_count;
    own_marker_cycle   <= marker_entry;
    own_run_cycle      <= run_entry;
    own_latency        <= latency_w;
  end

endmodule
