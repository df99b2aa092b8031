// ----------------------------------------------------------------------------
// tb_lock_ctrl.sv : lock controller across the epoch's wrap
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_lock_ctrl;

  localparam int          PERIOD      = 943;
  localparam logic [23:0] START_COUNT = 24'd2048;
  localparam int          LATENCY     = 20;
  localparam int          TRAIN_TIME  = 40;
  localparam int          PAIR_DELAY  = 20;
  localparam int          ECHO_DELAY  = 30;
  // group 1's neighbour stops training this far before the wrap, so that
  // its limit ticks fall at 0, 1,024, 2,048 (the start count again) and
  // 3,072, where it must give up
  localparam int          RETRAIN_AT  = 924;
  localparam int          RETRAINED   = 1;

  logic        clk;
  logic        rst_n;
  logic        bringup_start;
  logic [23:0] epoch;
  logic [7:0]  rx_trained;
  logic [7:0]  peer_trained;
  logic [7:0]  peer_training;
  logic [7:0]  peer_locked;
  logic [7:0]  peer_request;
  logic [7:0]  marker_pair;
  logic [7:0]  marker_seen;
  logic [63:0] latency;
  logic [7:0]  echo_seen;
  logic [7:0]  loss;
  logic [7:0]  lock_train;
  logic [7:0]  lock_marker;
  logic [7:0]  lock_state;
  logic [7:0]  lock_request;
  logic [7:0]  lock_tx_open;
  logic [7:0]  lock_rx_open;
  logic [7:0]  lock_retrain;
  logic [7:0]  lock_offset_load;
  logic [7:0]  locked;
  logic [7:0]  lock_error;
  logic [7:0]  running;
  logic [7:0]  error_event;

  int          errors;
  logic [7:0]  neighbour_trains;
  int          retrains   [8];
  int          markers    [8];
  longint      retrain_at [8];
  longint      error_at   [8];

  d2d_lock_ctrl dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .bringup_start      (bringup_start),
    .epoch              (epoch),
    .start_count        (START_COUNT),
    .target_latency     (8'd40),
    .lock_rx_trained    (rx_trained),
    .lock_peer_trained  (peer_trained),
    .lock_peer_training (peer_training),
    .lock_peer_locked   (peer_locked),
    .lock_peer_request  (peer_request),
    .lock_marker_pair   (marker_pair),
    .lock_marker_seen   (marker_seen),
    .lock_latency       (latency),
    .lock_echo_seen     (echo_seen),
    .lock_loss          (loss),
    .lock_train         (lock_train),
    .lock_marker        (lock_marker),
    .lock_state         (lock_state),
    .lock_request       (lock_request),
    .lock_tx_open       (lock_tx_open),
    .lock_rx_open       (lock_rx_open),
    .lock_retrain       (lock_retrain),
    .lock_offset_load   (lock_offset_load),
    .locked             (locked),
    .lock_error         (lock_error),
    .running            (running),
    .error_event        (error_event)
  );

  // ==========================================================================
  // Clock and epoch
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD - PERIOD / 2) clk = 1'b0;
    end
  end

  // The epoch is cleared with the restart, as the top clears it at the sync.
  always @(posedge clk)
    epoch <= bringup_start ? 24'd0 : epoch + 24'd1;

  // ==========================================================================
  // Lane groups and their neighbours
  // ==========================================================================
  // Each partition trains its receiver some cycles into TRAIN. The neighbour
  // mirrors the controller: it is trained while neighbour_trains is set, and
  // it answers every marker pair with its own, of the same lock state, and
  // with an echo.
  for (genvar g = 0; g < 8; g++) begin : lane
    int train_count = 0;
    int pair_timer  = 0;
    int echo_timer  = 0;
    logic pair_lock = 1'b0;

    always @(posedge clk) begin
      if (!rst_n || lock_retrain[g]) begin
        train_count    <= 0;
        rx_trained[g]  <= 1'b0;
        peer_locked[g] <= 1'b0;
        pair_timer     <= 0;
        echo_timer     <= 0;
      end else begin
        if (lock_train[g] && train_count < TRAIN_TIME)
          train_count <= train_count + 1;
        rx_trained[g] <= train_count == TRAIN_TIME;
        if (lock_marker[g]) begin
          pair_timer <= PAIR_DELAY;
          echo_timer <= ECHO_DELAY;
          pair_lock  <= lock_state[g];
        end else begin
          if (pair_timer > 0)
            pair_timer <= pair_timer - 1;
          if (echo_timer > 0)
            echo_timer <= echo_timer - 1;
        end
        if (pair_timer == 1)
          peer_locked[g] <= pair_lock;
      end
      peer_trained[g] <= rst_n && neighbour_trains[g] && rx_trained[g];
      marker_pair[g]  <= rst_n && pair_timer == 1;
      marker_seen[g]  <= rst_n && pair_timer == 1;
      echo_seen[g]    <= rst_n && echo_timer == 1;
    end

    assign latency[8*g +: 8] = 8'(LATENCY);

    always @(posedge clk) begin
      if (lock_retrain[g]) begin
        retrains[g]++;
        retrain_at[g] = longint'(epoch);
      end
      if (lock_marker[g])
        markers[g]++;
      if (error_event[g])
        error_at[g] = longint'(epoch);
    end
  end

  assign peer_training = 8'h00;
  assign peer_request  = 8'h00;
  assign loss          = 8'h00;

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic void check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $error("epoch %0d: %s", epoch, message);
    end
  endfunction

  // Every lane group but the retrained one keeps running, whatever the
  // epoch does, with the same commands in every cycle.
  bit watch_run = 1'b0;

  always @(posedge clk)
    if (watch_run)
      for (int g = 0; g < 8; g++)
        if (g != RETRAINED)
          check(running[g] && lock_tx_open[g] && lock_rx_open[g] && lock_state[g] && !lock_train[g] &&
                !lock_retrain[g] && !lock_request[g] && !lock_marker[g] && !error_event[g],
                $sformatf("group %0d left RUN, or its commands changed", g));

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    longint wrap_tick;
    errors           = 0;
    rst_n            = 1'b0;
    bringup_start    = 1'b0;
    epoch            = '0;
    neighbour_trains = 8'hFF;
    foreach (retrains[g]) begin
      retrains[g]   = 0;
      markers[g]    = 0;
      retrain_at[g] = -1;
      error_at[g]   = -1;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // bring-up, every lane group running at the start count
    bringup_start = 1'b1;
    @(negedge clk);
    bringup_start = 1'b0;
    while (epoch < START_COUNT - 16)
      @(negedge clk);
    check(locked == 8'hFF && running == 8'h00, $sformatf("locked 0x%02h, running 0x%02h before the start count",
                                                         locked, running));
    while (epoch < START_COUNT + 16)
      @(negedge clk);
    check(running == 8'hFF && lock_error == 8'h00, $sformatf("running 0x%02h after the start count", running));

    // Many cycles in RUN, passed over: the epoch goes on close to its wrap.
    epoch     = 24'hFFFFFF - 24'd2000;
    watch_run = 1'b1;
    @(negedge clk);

    // group 1's neighbour stops training, and the fall retrains group 1
    while (epoch != 24'hFFFFFF - 24'(RETRAIN_AT - 1))
      @(negedge clk);
    neighbour_trains[RETRAINED] = 1'b0;
    repeat (20) @(negedge clk);
    check(retrains[RETRAINED] == 2 && lock_train[RETRAINED] && !running[RETRAINED],
          $sformatf("group %0d not retrained from RUN, %0d retrains", RETRAINED, retrains[RETRAINED]));

    // across the wrap and the start count again, no give-up before the
    // fourth tick
    wrap_tick = 3 * 1024;
    while (epoch != 24'(wrap_tick - 8))
      @(negedge clk);
    check(retrains[RETRAINED] == 2, $sformatf("group %0d gave up before its fourth tick", RETRAINED));
    check(lock_train[RETRAINED] && !lock_error[RETRAINED], $sformatf("group %0d not waiting in TRAIN", RETRAINED));
    repeat (16) @(negedge clk);
    check(retrains[RETRAINED] == 3 && retrain_at[RETRAINED] == wrap_tick + 1,
          $sformatf("group %0d: give-up retrain at epoch %0d, due at %0d", RETRAINED, retrain_at[RETRAINED],
                    wrap_tick + 1));
    check(lock_train[RETRAINED], $sformatf("group %0d left TRAIN at its give-up", RETRAINED));

    // the closing TRAIN does not leave on the neighbour's flag
    neighbour_trains[RETRAINED] = 1'b1;
    while (epoch != 24'(wrap_tick + 2 * 1024 - 8))
      @(negedge clk);
    check(lock_train[RETRAINED] && !lock_error[RETRAINED] && markers[RETRAINED] == 2,
          $sformatf("group %0d left its closing TRAIN, %0d markers", RETRAINED, markers[RETRAINED]));
    repeat (16) @(negedge clk);
    check(lock_error[RETRAINED] && !lock_train[RETRAINED] && error_at[RETRAINED] == wrap_tick + 2 * 1024 + 1,
          $sformatf("group %0d: lock error at epoch %0d, due at %0d", RETRAINED, error_at[RETRAINED],
                    wrap_tick + 2 * 1024 + 1));
    check(lock_error == 8'h01 << RETRAINED && running == ~(8'h01 << RETRAINED),
          $sformatf("lock errors 0x%02h, running 0x%02h", lock_error, running));
    watch_run = 1'b0;

    if (errors == 0) begin
      $display("PASS tb_lock_ctrl");
    end else begin
      $fatal(1, "FAIL tb_lock_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
