// ----------------------------------------------------------------------------
// tb_rx_settings_copy.sv : receive settings copy held across a core reset
// ----------------------------------------------------------------------------
// The receive domain reads the copied settings with no register of its own,
// so the copy must hold while the domain runs, also across a core reset
// (specification, section 6.3).
`timescale 1ps/1ps

module tb_rx_settings_copy;

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_ALIGN  = 8'h0C;
  localparam logic [7:0] ADDR_DESKEW = 8'h10;

  // Core edges fall on multiples of 500 ps, receive edges on 7 + 530 n ps,
  // so no two edges meet and each core cycle moves the receive phase 60 ps.
  localparam int CORE_HALF = 500;
  localparam int RX_HALF   = 530;
  localparam int RX_START  = 7;
  localparam int RESETS    = 24;

  logic         core_clk = 1'b0;
  logic         phy_rx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         phy_rx_rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic [127:0] tile_rx_data;
  logic [3:0]   tile_rx_valid;
  logic [159:0] phy_tx_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [7:0]   ring_in_addr = 8'd0;
  logic [31:0]  ring_in_data = 32'd0;

  always #CORE_HALF core_clk = ~core_clk;

  initial begin
    #RX_START;
    forever #RX_HALF phy_rx_clk = ~phy_rx_clk;
  end

  d2d_lane_group dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .phy_rx_clk         (phy_rx_clk),
    .phy_rx_rst_n       (phy_rx_rst_n),
    .tile_tx_data       ('0),
    .tile_tx_valid      (4'd0),
    .tile_rx_data       (tile_rx_data),
    .tile_rx_valid      (tile_rx_valid),
    .phy_tx_data        (phy_tx_data),
    .phy_rx_data        ('0),
    .sched_sync         (1'b0),
    .sched_time         (8'd0),
    .lock_train         (1'b0),
    .lock_marker        (1'b0),
    .lock_state         (1'b0),
    .lock_request       (1'b0),
    .lock_tx_open       (1'b0),
    .lock_rx_open       (1'b0),
    .lock_retrain       (1'b0),
    .lock_offset_load   (1'b0),
    .lock_offset        (8'd0),
    .lock_rx_trained    (),
    .lock_peer_trained  (),
    .lock_peer_training (),
    .lock_peer_locked   (),
    .lock_peer_request  (),
    .lock_marker_pair   (),
    .lock_marker_seen   (),
    .lock_latency       (),
    .lock_echo_seen     (),
    .lock_loss          (),
    .err_corrected      (),
    .err_uncorrected    (),
    .err_slip           (),
    .err_framing        (),
    .err_dropped        (),
    .err_irq            (),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_done       (1'b0),
    .ring_in_hop        (4'd0),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (),
    .ring_out_write     (),
    .ring_out_done      (),
    .ring_out_hop       (),
    .ring_out_addr      (),
    .ring_out_data      ()
  );

  // ==========================================================================
  // The copy and the receive domain's reset
  // ==========================================================================

  // {rx_align_override, rx_deskew_override, rx_align, rx_deskew}
  logic [141:0] copy;
  logic         domain_rst_n;

  assign copy = {dut.u_ring_node.rx_align_override, dut.u_ring_node.rx_deskew_override,
                 dut.u_ring_node.rx_align, dut.u_ring_node.rx_deskew};
  assign domain_rst_n = dut.u_rx_path.u_setup.domain_rst_n;

  int           errors = 0;
  int           reported = 0;
  int           run_edges = 0;
  logic [141:0] held;
  logic [141:0] started;
  logic         running_at_edge = 1'b0;
  realtime      last_rx_rise = 0;

  task automatic fail(string message);
    errors++;
    if (reported < 10) begin
      $display("FAIL tb_rx_settings_copy at %0t ps: %s", $time, message);
      reported++;
    end
  endtask

  function automatic string show(logic [141:0] value);
    return $sformatf("align_override %b deskew_override %b align %h deskew %h",
                     value[141], value[140], value[139:80], value[79:0]);
  endfunction

  // Every change of the copy: none while the domain runs. Copy and domain
  // reset change on edges of different clocks, which never meet.
  always @(copy) begin
    if (domain_rst_n === 1'b1) begin
      fail($sformatf("receive settings copy changed while the receive domain ran (domain_rst_n = 1): %s -> %s",
                     show(held), show(copy)));
    end else begin
      started = copy;
    end
    held = copy;
  end

  // Every receive clock edge: a domain that ran before the edge reads the
  // copy it had when it came out of reset. The domain's reset changes just
  // after rising edges, so its value at the falling edge is the one that the
  // next rising edge sees.
  always @(negedge phy_rx_clk) begin
    running_at_edge = (domain_rst_n === 1'b1);
    if (!running_at_edge) begin
      started = copy;
    end
  end

  always @(posedge phy_rx_clk) begin
    last_rx_rise = $realtime;
    if (running_at_edge) begin
      run_edges++;
      if (copy !== started) begin
        fail($sformatf("receive clock edge read a changed settings copy while the domain ran: %s, started with %s",
                       show(copy), show(started)));
      end
    end
  end

  // ==========================================================================
  // Ring writes and the stimulus
  // ==========================================================================

  task automatic step(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_write(input logic [7:0] addr, input logic [31:0] data);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr  = addr;
    ring_in_data  = data;
    step();
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_data  = 32'd0;
  endtask

  int phases [RESETS];

  initial begin
    int wait_cycles;
    int edges_before;

    step(6);
    core_rst_n   = 1'b1;
    phy_rx_rst_n = 1'b1;
    step(4);

    for (int round = 0; round < RESETS; round++) begin
      logic [31:0] align_word;
      logic [31:0] deskew_word;

      // settings other than 0, different in each round
      align_word  = 32'h1357_2461 + 32'h0101_0101 * 32'(round % 6);
      deskew_word = 32'h3152_4231 + 32'h1010_1010 * 32'(round % 4);
      for (int bank = 0; bank < 3; bank++) begin
        ring_write(ADDR_ALIGN + 8'(bank), align_word ^ (32'h0100_0010 * 32'(bank)));
        ring_write(ADDR_DESKEW + 8'(bank), deskew_word ^ (32'h0010_0100 * 32'(bank)));
      end
      ring_write(ADDR_CTRL, 32'h0000_0007);

      wait_cycles = 0;
      while (domain_rst_n !== 1'b1 && wait_cycles < 100) begin
        step();
        wait_cycles++;
      end
      if (domain_rst_n !== 1'b1) begin
        fail($sformatf("round %0d: receive domain not out of reset 100 cycles after CTRL = 7", round));
      end
      if (copy[141:140] !== 2'b11 || copy[139:80] !== dut.u_ring_node.align || copy[79:0] !== dut.u_ring_node.deskew ||
          copy[139:80] === '0 || copy[79:0] === '0) begin
        fail($sformatf("round %0d: copy does not hold the written settings: %s", round, show(copy)));
      end

      // Each extra core cycle moves the reset 60 ps along the receive
      // period of 1060 ps, so the rounds meet every part of it.
      step(4 + (round * 7) % 18);
      phases[round] = int'($realtime - last_rx_rise);

      edges_before = run_edges;
      core_rst_n = 1'b0;
      step(1 + round % 4);
      core_rst_n = 1'b1;

      // The domain must have run past the start of the reset for the round
      // to test anything, and must stop before the copy loads again.
      step(14);
      if (run_edges == edges_before) begin
        fail($sformatf("round %0d: receive domain ran no edge after the core reset began", round));
      end
      if (domain_rst_n !== 1'b0) begin
        fail($sformatf("round %0d: receive domain still out of reset after the core reset", round));
      end
      if (copy !== '0) begin
        fail($sformatf("round %0d: copy did not take the reset settings after the core reset: %s", round, show(copy)));
      end
      $display("round %0d: core reset %0d ps after a receive edge, %0d cycles long, domain ran %0d receive edges into it",
               round, phases[round], 1 + round % 4, run_edges - edges_before);
    end

    step(4);
    if (errors == 0) begin
      $display("tb_rx_settings_copy: %0d core resets, 1 passed, 0 failed", RESETS);
    end else begin
      $fatal(1, "FAIL tb_rx_settings_copy: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "FAIL tb_rx_settings_copy: timeout");
  end

endmodule
