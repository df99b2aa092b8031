// ----------------------------------------------------------------------------
// tb_lane_group_tx.sv : lane-group transmit, ring and error unit test
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module tb_lane_group_tx #(
  parameter int DESKEW_DEPTH = 8
);

  localparam int HISTORY      = 8192;

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_OFFSET    = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_LATENCY   = 8'h03;
  localparam logic [7:0] ADDR_ERR_FLAGS = 8'h04;
  localparam logic [7:0] ADDR_ERR_MASK  = 8'h05;
  localparam logic [7:0] ADDR_PRESKEW   = 8'h08;
  localparam logic [7:0] ADDR_ALIGN     = 8'h0C;
  localparam logic [7:0] ADDR_DESKEW    = 8'h10;

  localparam logic [7:0] UNMAPPED [8] = '{8'h06, 8'h07, 8'h0B, 8'h0F, 8'h13, 8'h14, 8'h40, 8'hFF};

  // ==========================================================================
  // Device and loopback
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         phy_rx_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;
  logic [127:0] tile_tx_data = '0;
  logic [3:0]   tile_tx_valid = '0;
  logic [127:0] tile_rx_data;
  logic [3:0]   tile_rx_valid;
  logic [159:0] phy_tx_data;
  logic         sched_sync = 1'b0;
  logic [7:0]   sched_time = 8'd0;
  logic         lock_train = 1'b0;
  logic         lock_marker = 1'b0;
  logic         lock_state = 1'b0;
  logic         lock_request = 1'b0;
  logic         lock_tx_open = 1'b0;
  logic         lock_rx_open = 1'b0;
  logic         lock_retrain = 1'b0;
  logic         lock_offset_load = 1'b0;
  logic [7:0]   lock_offset = 8'd0;
  logic         lock_rx_trained;
  logic         lock_peer_trained;
  logic         lock_peer_training;
  logic         lock_peer_locked;
  logic         lock_peer_request;
  logic         lock_marker_pair;
  logic         lock_marker_seen;
  logic [7:0]   lock_latency;
  logic         lock_echo_seen;
  logic         lock_loss;
  logic [3:0]   err_corrected;
  logic [3:0]   err_uncorrected;
  logic         err_slip;
  logic         err_framing;
  logic [2:0]   err_dropped;
  logic         err_irq;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_done = 1'b0;
  logic [3:0]   ring_in_hop = 4'd0;
  logic [7:0]   ring_in_addr = 8'd0;
  logic [31:0]  ring_in_data = 32'd0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_done;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  always #471 core_clk = ~core_clk;

  // The PHY is looped back on the core clock, so the receive path sees this
  // lane group's own flits.
  d2d_lane_group #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .phy_rx_clk         (core_clk),
    .phy_rx_rst_n       (phy_rx_rst_n),
    .tile_tx_data       (tile_tx_data),
    .tile_tx_valid      (tile_tx_valid),
    .tile_rx_data       (tile_rx_data),
    .tile_rx_valid      (tile_rx_valid),
    .phy_tx_data        (phy_tx_data),
    .phy_rx_data        (phy_tx_data),
    .sched_sync         (sched_sync),
    .sched_time         (sched_time),
    .lock_train         (lock_train),
    .lock_marker        (lock_marker),
    .lock_state         (lock_state),
    .lock_request       (lock_request),
    .lock_tx_open       (lock_tx_open),
    .lock_rx_open       (lock_rx_open),
    .lock_retrain       (lock_retrain),
    .lock_offset_load   (lock_offset_load),
    .lock_offset        (lock_offset),
    .lock_rx_trained    (lock_rx_trained),
    .lock_peer_trained  (lock_peer_trained),
    .lock_peer_training (lock_peer_training),
    .lock_peer_locked   (lock_peer_locked),
    .lock_peer_request  (lock_peer_request),
    .lock_marker_pair   (lock_marker_pair),
    .lock_marker_seen   (lock_marker_seen),
    .lock_latency       (lock_latency),
    .lock_echo_seen     (lock_echo_seen),
    .lock_loss          (lock_loss),
    .err_corrected      (err_corrected),
    .err_uncorrected    (err_uncorrected),
    .err_slip           (err_slip),
    .err_framing        (err_framing),
    .err_dropped        (err_dropped),
    .err_irq            (err_irq),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_done       (ring_in_done),
    .ring_in_hop        (ring_in_hop),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_done      (ring_out_done),
    .ring_out_hop       (ring_out_hop),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data)
  );

  // ==========================================================================
  // Reference codec and lane map
  // ==========================================================================

  function automatic bit power_of_two(int value);
    return (value & (value - 1)) == 0;
  endfunction

  function automatic logic [39:0] encode(logic [32:0] info);
    logic [39:0] code;
    int          next_info;
    code      = '0;
    next_info = 0;
    for (int position = 1; position < 40; position++) begin
      if (!power_of_two(position)) begin
        code[position] = info[next_info];
        next_info++;
      end
    end
    for (int check = 0; check < 6; check++) begin
      for (int position = 1; position < 40; position++) begin
        if (!power_of_two(position) && ((position >> check) & 1) == 1) begin
          code[1 << check] = code[1 << check] ^ code[position];
        end
      end
    end
    code[0] = ^code[39:1];
    return code;
  endfunction

  function automatic logic [32:0] extract(logic [39:0] code);
    logic [32:0] info;
    int          next_info;
    info      = '0;
    next_info = 0;
    for (int position = 1; position < 40; position++) begin
      if (!power_of_two(position)) begin
        info[next_info] = code[position];
        next_info++;
      end
    end
    return info;
  endfunction

  function automatic logic [159:0] lane_map(logic [39:0] code0, logic [39:0] code1,
                                            logic [39:0] code2, logic [39:0] code3);
    logic [39:0]  code [4];
    logic [159:0] flit;
    code[0] = code0;
    code[1] = code1;
    code[2] = code2;
    code[3] = code3;
    for (int lane = 0; lane < 20; lane++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        flit[8*lane + bit_index] = code[bit_index / 2][2*lane + bit_index % 2];
      end
    end
    return flit;
  endfunction

  function automatic logic [39:0] column_code(logic [159:0] flit, int column);
    logic [39:0] code;
    for (int lane = 0; lane < 20; lane++) begin
      code[2*lane]     = flit[8*lane + 2*column];
      code[2*lane + 1] = flit[8*lane + 2*column + 1];
    end
    return code;
  endfunction

  // ==========================================================================
  // Cycle bookkeeping
  // ==========================================================================

  int           cycle = 0;
  int           errors = 0;
  logic [159:0] expected_flit [HISTORY];
  logic         rx_trained_seen [HISTORY];
  logic         lock_state_seen [HISTORY];
  logic         lock_request_seen [HISTORY];
  logic         train_seen [HISTORY];
  int           preskew_of [20];

  // schedule reference
  bit           sync_given = 1'b0;
  int           sync_cycle = 0;
  logic [7:0]   sync_time = 8'd0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic step(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  // S in a cycle, from the sync seen at the partition port in cycle p with
  // time T: S = T + 2 + (cycle - p) from cycle p + 2 on.
  function automatic logic [7:0] expected_count(int at_cycle);
    return sync_time + 8'(2 + at_cycle - sync_cycle);
  endfunction

  // Inputs are recorded at the edge that samples them, outputs between edges.
  always @(posedge core_clk) begin
    lock_state_seen[cycle % HISTORY]   = lock_state;
    lock_request_seen[cycle % HISTORY] = lock_request;
    train_seen[cycle % HISTORY]      = lock_train;
  end

  always @(negedge core_clk) begin
    rx_trained_seen[cycle % HISTORY] = dut.rx_trained;
    if (sync_given && cycle >= sync_cycle + 2) begin
      if (dut.u_sched_counter.count !== expected_count(cycle)) begin
        fail($sformatf("schedule count %0d, expected %0d", dut.u_sched_counter.count, expected_count(cycle)));
      end
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_packet(input logic write, input logic [3:0] hop, input logic [7:0] addr,
                             input logic [31:0] data, output logic [31:0] result);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_done  = 1'b0;
    ring_in_hop   = hop;
    ring_in_addr  = addr;
    ring_in_data  = data;
    step();
    ring_in_valid = 1'b0;
    ring_in_data  = 32'hDEAD_BEEF;
    if (ring_out_valid !== 1'b1 || ring_out_write !== write || ring_out_addr !== addr) begin
      fail("ring stage did not pass the packet in one cycle");
    end
    if (hop == 4'd0) begin
      if (ring_out_done !== 1'b1 || ring_out_hop !== 4'd0) begin
        fail("packet for this node not marked done");
      end
    end else begin
      if (ring_out_done !== 1'b0 || ring_out_hop !== hop - 4'd1 || ring_out_data !== data) begin
        fail("packet for a later node not passed with hop - 1");
      end
    end
    result = ring_out_data;
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] result;
    ring_packet(1'b1, 4'd0, addr, data, result);
    if (result !== data) begin
      fail("write packet data changed");
    end
  endtask

  task automatic ring_expect(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] result;
    ring_packet(1'b0, 4'd0, addr, 32'h5555_AAAA, result);
    if (result !== value) begin
      fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, result, value));
    end
  endtask

  // ==========================================================================
  // Flit monitor
  // ==========================================================================

  // data check window, in tile_tx port cycles
  bit  data_check = 1'b0;
  int  data_first = 0;
  int  data_last = 0;

  // control flit check
  bit         control_check = 1'b0;
  int         last_frame = -1;
  int         marker_half = 0;
  logic [7:0] marker_ts = 8'd0;
  logic       marker_request_bit = 1'b0;
  logic [7:0] second_marker_ts = 8'd0;
  int         second_marker_cycle = -1;
  int         pairs = 0;
  int         echoes = 0;
  int         frames = 0;
  int         statuses = 0;
  int         last_echo_cycle = -1;
  logic [7:0] last_echo_ts = 8'd0;

  always @(negedge core_clk) begin
    if (data_check) begin
      for (int lane = 0; lane < 20; lane++) begin
        int source;
        source = cycle - 3 - preskew_of[lane];
        if (source >= data_first && source <= data_last) begin
          if (phy_tx_data[8*lane +: 8] !== expected_flit[source % HISTORY][8*lane +: 8]) begin
            fail($sformatf("lane %0d byte 0x%02h, expected 0x%02h from tile_tx cycle %0d",
                           lane, phy_tx_data[8*lane +: 8], expected_flit[source % HISTORY][8*lane +: 8], source));
          end
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (control_check) begin
      logic [39:0] code [4];
      logic [32:0] info;
      int          position;
      bit          frame;
      bit          idle;
      bit          data;
      bit          training;
      frame = (phy_tx_data === {160{1'b1}});
      idle  = (phy_tx_data === {160{1'b0}});
      for (int column = 0; column < 4; column++) begin
        code[column] = column_code(phy_tx_data, column);
      end
      info = extract(code[0]);
      data = 1'b0;
      for (int column = 0; column < 4; column++) begin
        data = data | code[column][39];
      end
      position = (last_frame < 0) ? -1 : (cycle - last_frame) % 32;
      training = train_seen[(cycle - 4) % HISTORY];

      // frame and idle slots while training
      if (training && last_frame >= 0) begin
        if (position == 0 && !frame) begin
          fail("no frame flit 32 cycles after the last one");
        end
        if (position >= 30 && !idle) begin
          fail($sformatf("slot %0d before a frame is not idle", position));
        end
        if (position >= 1 && position <= 29 && (frame || idle)) begin
          fail($sformatf("slot %0d holds a frame or idle flit", position));
        end
      end

      if (frame) begin
        frames++;
        last_frame = cycle;
        if (marker_half != 0) begin
          fail("marker pair broken by a frame");
        end
      end else if (data) begin
        for (int column = 0; column < 4; column++) begin
          if (encode(extract(code[column])) !== code[column]) begin
            fail("data codeword is not a clean codeword");
          end
        end
        if (marker_half != 0) begin
          fail("marker pair broken by a data flit");
        end
      end else if (!idle) begin
        if (code[1] !== 40'd0 || code[2] !== 40'd0 || code[3] !== 40'd0) begin
          fail("control flit with nonzero codewords in columns 1 to 3");
        end
        if (encode(info) !== code[0]) begin
          fail("control codeword is not a clean codeword");
        end
        if (info[32] !== 1'b0) begin
          fail("control flit with valid set");
        end
        case (info[31:28])
          4'h1: begin
            statuses++;
            if (info[27] !== rx_trained_seen[(cycle - 3) % HISTORY] || info[26:0] !== 27'd0) begin
              fail("status flit fields");
            end
            if (marker_half != 0) begin
              fail("marker pair broken by a status flit");
            end
          end
          4'h2: begin
            if (info[25:8] !== 18'd0) begin
              fail("marker flit fields");
            end
            if (sync_given && info[7:0] !== expected_count(cycle - 2)) begin
              fail($sformatf("marker timestamp %0d, schedule count at encode %0d", info[7:0], expected_count(cycle - 2)));
            end
            if (marker_half == 0) begin
              marker_half = 1;
              marker_ts   = info[7:0];
              marker_request_bit = info[26];
              if (info[27] !== lock_state_seen[(cycle - 4) % HISTORY]) begin
                fail("first marker lock state");
              end
              if (info[26] !== lock_request_seen[(cycle - 4) % HISTORY]) begin
                fail("first marker request bit");
              end
            end else begin
              marker_half = 0;
              pairs++;
              second_marker_ts    = info[7:0];
              second_marker_cycle = cycle;
              if (info[7:0] !== marker_ts + 8'd1) begin
                fail("second marker timestamp is not the first plus one");
              end
              if (info[27] !== lock_state_seen[(cycle - 5) % HISTORY]) begin
                fail("second marker lock state differs from the first");
              end
              if (info[26] !== marker_request_bit) begin
                fail("second marker request bit differs from the first");
              end
            end
          end
          4'h3: begin
            echoes++;
            last_echo_cycle = cycle;
            last_echo_ts    = info[7:0];
            if (info[27:8] !== 20'd0) begin
              fail("echo flit fields");
            end
            if (marker_half != 0) begin
              fail("marker pair broken by an echo");
            end
          end
          4'h0: begin
            if (marker_half != 0) begin
              fail("marker pair broken by a data flit");
            end
          end
          default: fail($sformatf("unknown flit kind %0h", info[31:28]));
        endcase
      end else if (marker_half != 0) begin
        fail("marker pair broken by an idle flit");
      end
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  // Drives tile_tx for the current cycle and records the flit it must give.
  task automatic offer(input logic [3:0] valid, input logic [127:0] data);
    logic [39:0] code [4];
    tile_tx_valid = valid;
    tile_tx_data  = data;
    for (int column = 0; column < 4; column++) begin
      if (valid[column] && lock_tx_open) begin
        code[column] = encode({1'b1, data[32*column +: 32]});
      end else begin
        code[column] = 40'd0;
      end
    end
    expected_flit[cycle % HISTORY] = lane_map(code[0], code[1], code[2], code[3]);
  endtask

  function automatic logic [127:0] random_words();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int ones(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  task automatic set_preskew(input int lane, input int value);
    logic [31:0] bank;
    preskew_of[lane] = (value > DESKEW_DEPTH - 1) ? DESKEW_DEPTH - 1 : value;
    bank = dut.u_ring_node.preskew_bank[lane / 8];
    bank[4*(lane % 8) +: 4] = 4'(value);
    ring_write(ADDR_PRESKEW + 8'(lane / 8), bank);
  endtask

  // ==========================================================================
  // Lock outputs of the looped-back receive path
  // ==========================================================================

  int pair_pulses = 0;
  int pair_requests = 0;
  int echo_pulses = 0;
  int pair_cycle = -1;
  int seen_cycle = -1;

  always @(negedge core_clk) begin
    if (lock_marker_seen === 1'b1) begin
      seen_cycle = cycle;
    end
    if (lock_marker_pair === 1'b1) begin
      pair_cycle = cycle;
      pair_pulses++;
      if (lock_peer_request === 1'b1) begin
        pair_requests++;
      end
    end
    if (lock_echo_seen === 1'b1) begin
      echo_pulses++;
    end
  end

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    logic [31:0] result;
    int          marker_pulses;
    int          pulse_cycle;
    int          echo_request_cycle;
    int          turnaround;

    $display("tb_lane_group_tx at DESKEW_DEPTH %0d", DESKEW_DEPTH);
    for (int lane = 0; lane < 20; lane++) begin
      preskew_of[lane] = 0;
    end

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    // A word and a ring write in the last cycle of reset are ignored. A word
    // and a ring read in the first cycle out of reset are taken.
    step(11);
    offer(4'hF, random_words());
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_done  = 1'b0;
    ring_in_hop   = 4'd0;
    ring_in_addr  = ADDR_OFFSET;
    ring_in_data  = 32'h0000_0077;
    step();
    if (ring_out_valid !== 1'b0) begin
      fail("ring packet passed during reset");
    end
    core_rst_n    = 1'b1;
    phy_rx_rst_n  = 1'b1;
    offer(4'b0011, random_words());
    ring_in_write = 1'b0;
    ring_in_addr  = ADDR_OFFSET;
    ring_in_data  = 32'h5555_AAAA;
    step();
    ring_in_valid = 1'b0;
    offer(4'd0, random_words());
    if (ring_out_valid !== 1'b1 || ring_out_done !== 1'b1 || ring_out_data !== 32'd0) begin
      fail("ring read in the first cycle out of reset not executed, or a write in reset was taken");
    end
    if (err_dropped !== 3'd0) begin
      fail("word offered in reset counted");
    end
    if ($isunknown({lock_rx_trained, lock_peer_trained, lock_peer_training, lock_peer_locked,
                    lock_marker_seen, lock_echo_seen, lock_loss, err_corrected, err_uncorrected,
                    err_slip, err_framing, err_dropped, err_irq, ring_out_valid, tile_rx_valid,
                    phy_tx_data})) begin
      fail("control output unknown after reset");
    end
    step();
    if (err_dropped !== 3'd2) begin
      fail("words offered in the first cycle out of reset not counted as dropped");
    end
    step();

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------
    ring_expect(ADDR_CTRL, 32'd0);
    ring_expect(ADDR_OFFSET, 32'd0);
    ring_expect(ADDR_STATUS, 32'd0);
    ring_expect(ADDR_LATENCY, 32'd0);
    ring_expect(ADDR_ERR_FLAGS, 32'h0000_0400);
    ring_write(ADDR_ERR_FLAGS, 32'h0000_0400);
    ring_expect(ADDR_ERR_FLAGS, 32'd0);
    ring_expect(ADDR_ERR_MASK, 32'd0);
    for (int bank = 0; bank < 3; bank++) begin
      ring_expect(ADDR_PRESKEW + 8'(bank), 32'd0);
      ring_expect(ADDR_ALIGN + 8'(bank), 32'd0);
      ring_expect(ADDR_DESKEW + 8'(bank), 32'd0);
    end

    // all ones, then read back the implemented bits
    ring_write(ADDR_OFFSET, 32'hFFFF_FFFF);
    ring_write(ADDR_ERR_MASK, 32'hFFFF_FFFF);
    for (int bank = 0; bank < 3; bank++) begin
      ring_write(ADDR_PRESKEW + 8'(bank), 32'hFFFF_FFFF);
      ring_write(ADDR_ALIGN + 8'(bank), 32'hFFFF_FFFF);
      ring_write(ADDR_DESKEW + 8'(bank), 32'hFFFF_FFFF);
    end
    ring_expect(ADDR_OFFSET, 32'h0000_00FF);
    ring_expect(ADDR_ERR_MASK, 32'h0000_07FF);
    ring_expect(ADDR_PRESKEW + 0, 32'hFFFF_FFFF);
    ring_expect(ADDR_PRESKEW + 1, 32'hFFFF_FFFF);
    ring_expect(ADDR_PRESKEW + 2, 32'h0000_FFFF);
    ring_expect(ADDR_ALIGN + 0, 32'h7777_7777);
    ring_expect(ADDR_ALIGN + 1, 32'h7777_7777);
    ring_expect(ADDR_ALIGN + 2, 32'h0000_7777);
    ring_expect(ADDR_DESKEW + 0, 32'hFFFF_FFFF);
    ring_expect(ADDR_DESKEW + 1, 32'hFFFF_FFFF);
    ring_expect(ADDR_DESKEW + 2, 32'h0000_FFFF);

    // distinct values, to catch aliasing between banks
    ring_write(ADDR_CTRL, 32'hFFFF_FFF8);
    ring_write(ADDR_OFFSET, 32'h0000_0024);
    ring_write(ADDR_ERR_MASK, 32'h0000_0155);
    ring_write(ADDR_PRESKEW + 0, 32'h7654_3210);
    ring_write(ADDR_PRESKEW + 1, 32'hFEDC_BA98);
    ring_write(ADDR_PRESKEW + 2, 32'h0000_3579);
    ring_write(ADDR_ALIGN + 0, 32'h0123_4567);
    ring_write(ADDR_ALIGN + 1, 32'hABCD_EF01);
    ring_write(ADDR_ALIGN + 2, 32'h9999_2461);
    ring_write(ADDR_DESKEW + 0, 32'h1357_9BDF);
    ring_write(ADDR_DESKEW + 1, 32'h0246_8ACE);
    ring_write(ADDR_DESKEW + 2, 32'h8888_4321);
    ring_expect(ADDR_CTRL, 32'd0);
    ring_expect(ADDR_OFFSET, 32'h0000_0024);
    ring_expect(ADDR_ERR_MASK, 32'h0000_0155);
    ring_expect(ADDR_PRESKEW + 0, 32'h7654_3210);
    ring_expect(ADDR_PRESKEW + 1, 32'hFEDC_BA98);
    ring_expect(ADDR_PRESKEW + 2, 32'h0000_3579);
    ring_expect(ADDR_ALIGN + 0, 32'h0123_4567);
    ring_expect(ADDR_ALIGN + 1, 32'h2345_6701);
    ring_expect(ADDR_ALIGN + 2, 32'h0000_2461);
    ring_expect(ADDR_DESKEW + 0, 32'h1357_9BDF);
    ring_expect(ADDR_DESKEW + 1, 32'h0246_8ACE);
    ring_expect(ADDR_DESKEW + 2, 32'h0000_4321);
    if (dut.align[3*9 +: 3] !== 3'd0 || dut.align[3*8 +: 3] !== 3'd1 || dut.deskew[4*19 +: 4] !== 4'h4) begin
      fail("ALIGN or DESKEW lane fields not packed by lane");
    end

    // read-only and unmapped addresses
    ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ring_write(ADDR_LATENCY, 32'hFFFF_FFFF);
    ring_expect(ADDR_STATUS, 32'd0);
    ring_expect(ADDR_LATENCY, 32'd0);
    for (int index = 0; index < 8; index++) begin
      ring_write(UNMAPPED[index], 32'hFFFF_FFFF);
      ring_expect(UNMAPPED[index], 32'd0);
    end
    ring_expect(ADDR_CTRL, 32'd0);
    ring_expect(ADDR_OFFSET, 32'h0000_0024);

    // hop and done handling: neither executes here
    ring_packet(1'b1, 4'd3, ADDR_OFFSET, 32'h0000_0099, result);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_done  = 1'b1;
    ring_in_hop   = 4'd0;
    ring_in_addr  = ADDR_OFFSET;
    ring_in_data  = 32'h0000_0077;
    step();
    ring_in_valid = 1'b0;
    ring_in_done  = 1'b0;
    if (ring_out_valid !== 1'b1 || ring_out_done !== 1'b1 || ring_out_hop !== 4'd0 || ring_out_data !== 32'h0000_0077) begin
      fail("done packet not passed unchanged");
    end
    ring_expect(ADDR_OFFSET, 32'h0000_0024);

    // STATUS follows the open inputs
    lock_tx_open = 1'b1;
    lock_rx_open = 1'b1;
    step(2);
    ring_expect(ADDR_STATUS, 32'h0000_0030);
    lock_tx_open = 1'b0;
    lock_rx_open = 1'b0;

    // ------------------------------------------------------------------------
    // OFFSET: a controller load meeting a ring write wins
    // ------------------------------------------------------------------------
    // ring write at the load's port cycle plus one: same edge at the node
    lock_offset_load = 1'b1;
    lock_offset      = 8'h5A;
    step();
    lock_offset_load = 1'b0;
    lock_offset      = 8'h00;
    ring_write(ADDR_OFFSET, 32'h0000_0033);
    ring_expect(ADDR_OFFSET, 32'h0000_005A);

    // ring write in the load's own port cycle: overwritten one edge later
    ring_in_valid    = 1'b1;
    ring_in_write    = 1'b1;
    ring_in_hop      = 4'd0;
    ring_in_addr     = ADDR_OFFSET;
    ring_in_data     = 32'h0000_0044;
    lock_offset_load = 1'b1;
    lock_offset      = 8'hA5;
    step();
    ring_in_valid    = 1'b0;
    lock_offset_load = 1'b0;
    step();
    ring_expect(ADDR_OFFSET, 32'h0000_00A5);

    // ring write after the load: the ring value stays
    lock_offset_load = 1'b1;
    lock_offset      = 8'h11;
    step();
    lock_offset_load = 1'b0;
    step();
    ring_write(ADDR_OFFSET, 32'h0000_0022);
    ring_expect(ADDR_OFFSET, 32'h0000_0022);

    // ------------------------------------------------------------------------
    // Encode, lane map and pre-skew latency
    // ------------------------------------------------------------------------
    ring_write(ADDR_PRESKEW + 0, 32'd0);
    ring_write(ADDR_PRESKEW + 1, 32'd0);
    ring_write(ADDR_PRESKEW + 2, 32'd0);
    for (int lane = 0; lane < 20; lane++) begin
      set_preskew(lane, (lane * 3) % 16);
    end
    step(2);

    lock_tx_open = 1'b1;
    step(2);
    data_first = cycle;
    data_last  = cycle + 299;
    data_check = 1'b1;
    for (int index = 0; index < 300; index++) begin
      offer(4'($urandom), random_words());
      step();
    end
    offer(4'd0, random_words());
    step(DESKEW_DEPTH + 4);
    data_check = 1'b0;

    // every lane at its largest delay
    for (int lane = 0; lane < 20; lane++) begin
      set_preskew(lane, 15);
    end
    step(2);
    data_first = cycle;
    data_last  = cycle + 49;
    data_check = 1'b1;
    for (int index = 0; index < 50; index++) begin
      offer(4'hF, random_words());
      step();
    end
    offer(4'd0, random_words());
    step(DESKEW_DEPTH + 4);
    data_check = 1'b0;

    for (int lane = 0; lane < 20; lane++) begin
      set_preskew(lane, 0);
    end
    step(2);

    // ------------------------------------------------------------------------
    // Dropped words, ERR_FLAGS and err_irq
    // ------------------------------------------------------------------------
    lock_tx_open = 1'b0;
    ring_write(ADDR_ERR_FLAGS, 32'h0000_07FF);
    ring_write(ADDR_ERR_MASK, 32'h0000_0400);
    step(2);
    for (int index = 0; index < 40; index++) begin
      logic [3:0] valid;
      int         offered;
      valid = 4'($urandom);
      offered = cycle;
      offer(valid, random_words());
      step();
      offer(4'd0, random_words());
      step();
      if (err_dropped !== 3'(ones(valid))) begin
        fail($sformatf("err_dropped %0d for %0d words offered while closed", err_dropped, ones(valid)));
      end
    end
    ring_expect(ADDR_ERR_FLAGS, 32'h0000_0400);
    if (err_irq !== 1'b1) begin
      fail("err_irq not raised by a masked flag");
    end

    // a clear meeting a new drop leaves the flag set
    offer(4'b0001, random_words());
    step();
    offer(4'd0, random_words());
    ring_write(ADDR_ERR_FLAGS, 32'h0000_0400);
    ring_expect(ADDR_ERR_FLAGS, 32'h0000_0400);
    ring_write(ADDR_ERR_FLAGS, 32'h0000_0400);
    ring_expect(ADDR_ERR_FLAGS, 32'h0000_0000);
    step();
    if (err_irq !== 1'b0) begin
      fail("err_irq not cleared with its flag");
    end

    // masked off: flag set, no interrupt
    ring_write(ADDR_ERR_MASK, 32'h0000_03FF);
    offer(4'b1000, random_words());
    step();
    offer(4'd0, random_words());
    step(3);
    ring_expect(ADDR_ERR_FLAGS, 32'h0000_0400);
    if (err_irq !== 1'b0) begin
      fail("err_irq raised by an unmasked flag");
    end
    ring_write(ADDR_ERR_FLAGS, 32'h0000_07FF);

    // ------------------------------------------------------------------------
    // Marker pair replacing data while open
    // ------------------------------------------------------------------------
    sched_sync = 1'b1;
    sched_time = 8'd200;
    sync_cycle = cycle;
    sync_time  = 8'd200;
    step();
    sched_sync = 1'b0;
    sync_given = 1'b1;
    step(4);

    lock_tx_open = 1'b1;
    lock_state   = 1'b1;
    step(2);
    control_check = 1'b1;
    pulse_cycle = -1;
    for (int index = 0; index < 12; index++) begin
      offer(4'hF, random_words());
      if (index == 2) begin
        lock_marker = 1'b1;
        pulse_cycle = cycle;
      end else begin
        lock_marker = 1'b0;
      end
      if (index == 5 || index == 6) begin
        if (err_dropped !== 3'd4) begin
          fail("words displaced by a marker not counted as dropped");
        end
      end else if (index > 0 && err_dropped !== 3'd0) begin
        fail("words counted as dropped while open");
      end
      step();
    end
    offer(4'd0, random_words());
    step(6);
    if (pairs != 1 || second_marker_cycle != pulse_cycle + 5) begin
      fail($sformatf("marker pair while open: %0d pairs, second at %0d, pulse at %0d", pairs, second_marker_cycle, pulse_cycle));
    end
    lock_tx_open = 1'b0;
    lock_state   = 1'b0;
    step(4);

    // ------------------------------------------------------------------------
    // Training sequence and marker pairs in every slot
    // ------------------------------------------------------------------------
    pairs = 0;
    lock_train = 1'b1;
    step(40);
    marker_pulses = 0;
    for (int index = 0; index < 48; index++) begin
      lock_marker  = 1'b1;
      lock_request = (index % 3 == 1);
      step();
      lock_marker = 1'b0;
      marker_pulses++;
      step(7 + index % 5);
    end
    step(40);
    lock_request = 1'b0;
    if (pairs != marker_pulses) begin
      fail($sformatf("%0d marker pulses gave %0d pairs", marker_pulses, pairs));
    end
    if (frames < 15 || statuses < 300) begin
      fail($sformatf("training sequence too short: %0d frames, %0d status flits", frames, statuses));
    end

    // ------------------------------------------------------------------------
    // Echo through the looped-back receive path
    // ------------------------------------------------------------------------
    ring_write(ADDR_ALIGN + 0, 32'd0);
    ring_write(ADDR_ALIGN + 1, 32'd0);
    ring_write(ADDR_ALIGN + 2, 32'd0);
    ring_write(ADDR_DESKEW + 0, 32'd0);
    ring_write(ADDR_DESKEW + 1, 32'd0);
    ring_write(ADDR_DESKEW + 2, 32'd0);
    ring_write(ADDR_CTRL, 32'h0000_0007);
    for (int wait_cycles = 0; wait_cycles < 200 && lock_rx_trained !== 1'b1; wait_cycles++) begin
      step();
    end
    if (lock_rx_trained !== 1'b1) begin
      fail("receive path not trained with both overrides in loopback");
    end
    lock_train = 1'b0;
    step(10);

    echoes = 0;
    echo_request_cycle = -1;
    pair_pulses = 0;
    pair_requests = 0;
    echo_pulses = 0;
    lock_request = 1'b1;
    lock_marker = 1'b1;
    pulse_cycle = cycle;
    step();
    lock_marker = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 60; wait_cycles++) begin
      if (dut.echo_request === 1'b1 && echo_request_cycle < 0) begin
        echo_request_cycle = cycle;
      end
      step();
    end
    if (echoes != 1 || last_echo_ts !== second_marker_ts) begin
      fail($sformatf("%0d echoes, echo timestamp %0d, second marker %0d", echoes, last_echo_ts, second_marker_ts));
    end
    if (echo_request_cycle < 0 || last_echo_cycle != echo_request_cycle + 3) begin
      fail("echo not sent three cycles after the echo request");
    end
    if (pair_pulses != 1 || pair_requests != 1) begin
      fail($sformatf("looped pair with the request bit: %0d pair pulses, %0d with the request", pair_pulses, pair_requests));
    end
    if (pair_cycle < 0 || seen_cycle <= pair_cycle) begin
      fail($sformatf("pair pulse at %0d is not ahead of the W measurement at %0d", pair_cycle, seen_cycle));
    end
    if (echo_pulses != 1) begin
      fail($sformatf("%0d echo pulses for the echo of the latest pair", echo_pulses));
    end
    turnaround = echo_request_cycle - pulse_cycle;
    $display("echo: request %0d cycles after the marker pulse, on phy_tx %0d cycles after the second marker",
             turnaround, last_echo_cycle - second_marker_cycle);

    // Echo ahead of a marker requested in the same cycle. The first echo
    // arrives after the second pair went out, so only the second one counts.
    echoes = 0;
    pair_pulses = 0;
    pair_requests = 0;
    echo_pulses = 0;
    lock_request = 1'b0;
    lock_marker = 1'b1;
    step();
    lock_marker = 1'b0;
    step(turnaround - 2);
    lock_marker = 1'b1;
    step();
    lock_marker = 1'b0;
    step();
    if (dut.u_tx_path.u_framer.kind !== 4'h3) begin
      fail("echo did not go ahead of a marker requested with it");
    end
    step(60);
    if (echoes != 2 || last_echo_ts !== second_marker_ts) begin
      fail($sformatf("second round: %0d echoes, last echo %0d, last marker %0d", echoes, last_echo_ts, second_marker_ts));
    end
    if (pair_pulses != 2 || pair_requests != 0) begin
      fail($sformatf("looped pairs without the request bit: %0d pair pulses, %0d with the request", pair_pulses, pair_requests));
    end
    if (echo_pulses != 1) begin
      fail($sformatf("%0d echo pulses, expected one for the latest pair only", echo_pulses));
    end

    // ------------------------------------------------------------------------
    // Training sequence from each rise of lock_train
    // ------------------------------------------------------------------------
    // The slot position restarts with every rise, so the first training flit
    // is a status flit and the frame follows 31 flits later, then every 32
    // (Kelso-D2D extender specification, section 4.4).
    // Each rise comes one cycle later in a free-running 32-cycle count, so
    // the 32 rises meet every slot that such a count could hold.
    lock_marker  = 1'b0;
    lock_request = 1'b0;
    step(40);
    begin
      int rise_errors;
      int rises_failed;
      int frames_seen;
      rises_failed = 0;
      for (int rise = 0; rise < 32; rise++) begin
        int rise_cycle;
        rise_errors  = 0;
        frames_seen  = 0;
        last_frame   = -1;
        lock_train   = 1'b1;
        lock_retrain = 1'b1;
        rise_cycle   = cycle;
        step();
        lock_retrain = 1'b0;
        for (int index = 1; index < 4 + 70; index++) begin
          int  slot;
          bit  frame;
          bit  idle;
          frame = (phy_tx_data === {160{1'b1}});
          idle  = (phy_tx_data === {160{1'b0}});
          slot  = index - 4;
          if (slot < 0) begin
            if (frame) begin
              rise_errors++;
              fail($sformatf("frame %0d cycles after the rise of lock_train in cycle %0d, before training starts",
                             index, rise_cycle));
            end
          end else if (slot % 32 == 31) begin
            if (frame) begin
              frames_seen++;
            end else begin
              rise_errors++;
              if (rise_errors <= 2) begin
                fail($sformatf("training flit %0d after the rise of lock_train in cycle %0d is not the frame",
                               slot, rise_cycle));
              end
            end
          end else if (frame) begin
            rise_errors++;
            if (rise_errors <= 2) begin
              fail($sformatf("training flit %0d after the rise of lock_train in cycle %0d is a frame, due at flit 31",
                             slot, rise_cycle));
            end
          end else if (slot % 32 >= 29 && !idle) begin
            rise_errors++;
            if (rise_errors <= 2) begin
              fail($sformatf("training flit %0d after the rise of lock_train in cycle %0d is not idle",
                             slot, rise_cycle));
            end
          end else if (slot % 32 < 29 && (idle || column_code(phy_tx_data, 0)[39] !== 1'b0 ||
                                          extract(column_code(phy_tx_data, 0))[31:28] !== 4'h1)) begin
            rise_errors++;
            if (rise_errors <= 2) begin
              fail($sformatf("training flit %0d after the rise of lock_train in cycle %0d is not a status flit",
                             slot, rise_cycle));
            end
          end
          step();
        end
        lock_train = 1'b0;
        if (rise_errors != 0 || frames_seen != 2) begin
          rises_failed++;
        end
        step(23);
      end
      if (rises_failed != 0) begin
        fail($sformatf("training sequence off its slots after %0d of 32 rises of lock_train", rises_failed));
      end
    end
    last_frame = -1;

    control_check = 1'b0;
    step(4);
    if (errors == 0) begin
      $display("PASS tb_lane_group_tx");
    end else begin
      $error("FAIL tb_lane_group_tx: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("FAIL tb_lane_group_tx: timeout");
    $finish;
  end

endmodule
