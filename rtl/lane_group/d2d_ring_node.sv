// ----------------------------------------------------------------------------
// d2d_ring_node.sv : register ring stage and lane-group registers
// ----------------------------------------------------------------------------
module d2d_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        offset_load,
  input  logic [7:0]  offset_value,
  input  logic [6:0]  status,
  input  logic [23:0] latency,
  input  logic [10:0] err_flags,
  input  logic [10:0] err_mask,
  output logic        err_flags_clear,
  output logic        err_mask_write,
  output logic        enable,
  output logic [7:0]  offset,
  output logic [79:0] preskew,
  output logic        rx_enable,
  output logic        rx_align_override,
  output logic        rx_deskew_override,
  output logic [59:0] rx_align,
  output logic [79:0] rx_deskew
);

  localparam logic [7:0] ADDR_CTRL      = 8'h00;
  localparam logic [7:0] ADDR_OFFSET    = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_LATENCY   = 8'h03;
  localparam logic [7:0] ADDR_ERR_FLAGS = 8'h04;
  localparam logic [7:0] ADDR_ERR_MASK  = 8'h05;
  localparam logic [7:0] ADDR_PRESKEW   = 8'h08;
  localparam logic [7:0] ADDR_ALIGN     = 8'h0C;
  localparam logic [7:0] ADDR_DESKEW    = 8'h10;

  logic        execute;
  logic        write_hit;
  logic        read_hit;
  logic        ctrl_write;
  logic        offset_write;
  logic [2:0]  preskew_write;
  logic [2:0]  align_write;
  logic [2:0]  deskew_write;
  logic [31:0] read_data;

  logic        ctrl_enable;
  logic        ctrl_clk;
  logic [2:0]  ctrl;
  logic        offset_enable;
  logic        offset_clk;

  logic [31:0] preskew_bank [3];
  logic [23:0] align_bank   [3];
  logic [31:0] deskew_bank  [3];

  logic        align_override;
  logic        deskew_override;
  logic [59:0] align;
  logic [79:0] deskew;
  logic [2:0]  rx_idle_count;
  logic        rx_load;
  logic        rx_copy_clk;

  // packet decode
  assign execute   = ring_in_valid & !ring_in_done & (ring_in_hop == 4'd0);
  assign write_hit = execute & ring_in_write;
  assign read_hit  = execute & !ring_in_write;

  assign ctrl_write      = write_hit & (ring_in_addr == ADDR_CTRL);
  assign offset_write    = write_hit & (ring_in_addr == ADDR_OFFSET);
  assign err_flags_clear = write_hit & (ring_in_addr == ADDR_ERR_FLAGS);
  assign err_mask_write  = write_hit & (ring_in_addr == ADDR_ERR_MASK);

  for (genvar bank = 0; bank < 3; bank++) begin : g_decode
    assign preskew_write[bank] = write_hit & (ring_in_addr == ADDR_PRESKEW + 8'(bank));
    assign align_write[bank]   = write_hit & (ring_in_addr == ADDR_ALIGN + 8'(bank));
    assign deskew_write[bank]  = write_hit & (ring_in_addr == ADDR_DESKEW + 8'(bank));
  end

  // ring stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_write <= ring_in_write;
    ring_out_done  <= ring_in_done | execute;
    ring_out_addr  <= ring_in_addr;
    if (ring_in_valid & !ring_in_done & (ring_in_hop != 4'd0)) begin
      ring_out_hop <= ring_in_hop - 4'd1;
    end else begin
      ring_out_hop <= ring_in_hop;
    end
    if (read_hit) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // CTRL
  assign ctrl_enable = ctrl_write | !rst_n;

  d2d_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctrl <= 3'd0;
    end else begin
      ctrl <= ring_in_data[2:0];
    end
  end

  assign enable          = ctrl[0];
  assign align_override  = ctrl[1];
  assign deskew_override = ctrl[2];

  // OFFSET
  // A load from the lock controller in the cycle of a ring write wins, and
  // the ring write is lost.
  assign offset_enable = offset_write | offset_load | !rst_n;

  d2d_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_enable),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      offset <= 8'd0;
    end else if (offset_load) begin
      offset <= offset_value;
    end else begin
      offset <= ring_in_data[7:0];
    end
  end

  // PRESKEW, ALIGN and DESKEW banks
  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    localparam int LANES = (bank == 2) ? 4 : 8;

    logic preskew_enable;
    logic preskew_clk;
    logic align_enable;
    logic align_clk;
    logic deskew_enable;
    logic deskew_clk;
    logic [4*LANES-1:0] preskew_value;
    logic [3*LANES-1:0] align_value;
    logic [4*LANES-1:0] deskew_value;

    assign preskew_enable = preskew_write[bank] | !rst_n;
    assign align_enable   = align_write[bank] | !rst_n;
    assign deskew_enable  = deskew_write[bank] | !rst_n;

    d2d_clock_gate u_preskew_gate (
      .clk         (clk),
      .enable      (preskew_enable),
      .test_enable (scan_en),
      .gated_clk   (preskew_clk)
    );

    d2d_clock_gate u_align_gate (
      .clk         (clk),
      .enable      (align_enable),
      .test_enable (scan_en),
      .gated_clk   (align_clk)
    );

    d2d_clock_gate u_deskew_gate (
      .clk         (clk),
      .enable      (deskew_enable),
      .test_enable (scan_en),
      .gated_clk   (deskew_clk)
    );

    always_ff @(posedge preskew_clk) begin
      if (!rst_n) begin
        preskew_value <= '0;
      end else begin
        preskew_value <= ring_in_data[4*LANES-1:0];
      end
    end

    always_ff @(posedge align_clk) begin
      if (!rst_n) begin
        align_value <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          align_value[3*lane +: 3] <= ring_in_data[4*lane +: 3];
        end
      end
    end

    always_ff @(posedge deskew_clk) begin
      if (!rst_n) begin
        deskew_value <= '0;
      end else begin
        deskew_value <= ring_in_data[4*LANES-1:0];
      end
    end

    assign preskew[32*bank +: 4*LANES] = preskew_value;
    assign align[24*bank +: 3*LANES]   = align_value;
    assign deskew[32*bank +: 4*LANES]  = deskew_value;

    // read views
    assign preskew_bank[bank] = 32'(preskew_value);
    assign deskew_bank[bank]  = 32'(deskew_value);
    for (genvar lane = 0; lane < 8; lane++) begin : g_align_view
      if (lane < LANES) begin : g_present
        assign align_bank[bank][3*lane +: 3] = align_value[3*lane +: 3];
      end else begin : g_absent
        assign align_bank[bank][3*lane +: 3] = 3'd0;
      end
    end
  end

  // ==========================================================================
  // Receive-domain copy of the settings
  // ==========================================================================

  // The receive domain reads its settings from this copy whenever it runs,
  // also after a receive reset, so the copy loads only while its enable is
  // clear. A load also waits until that enable has been clear for eight
  // cycles, longer than the receive domain takes to stop, so it never
  // changes under a running domain. A core reset clears the enable like a
  // write of CTRL does, so it starts the count at 0 and the wait holds after
  // a reset as well.
  assign rx_load = !rx_enable & (rx_idle_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable     <= 1'b0;
      rx_idle_count <= 3'd0;
    end else begin
      rx_enable <= enable & (rx_enable | rx_load);
      if (rx_enable) begin
        rx_idle_count <= 3'd0;
      end else if (rx_idle_count != 3'd7) begin
        rx_idle_count <= rx_idle_count + 3'd1;
      end
    end
  end

  d2d_clock_gate u_rx_copy_gate (
    .clk         (clk),
    .enable      (rx_load),
    .test_enable (scan_en),
    .gated_clk   (rx_copy_clk)
  );

  always_ff @(posedge rx_copy_clk) begin
    rx_align_override  <= align_override;
    rx_deskew_override <= deskew_override;
    rx_align           <= align;
    rx_deskew          <= deskew;
  end

  // read mux
  always_comb begin
    read_data = 32'd0;
    case (ring_in_addr)
      ADDR_CTRL:        read_data = {29'd0, ctrl};
      ADDR_OFFSET:      read_data = {24'd0, offset};
      ADDR_STATUS:      read_data = {25'd0, status};
      ADDR_LATENCY:     read_data = {8'd0, latency};
      ADDR_ERR_FLAGS:   read_data = {21'd0, err_flags};
      ADDR_ERR_MASK:    read_data = {21'd0, err_mask};
      ADDR_PRESKEW:     read_data = preskew_bank[0];
      ADDR_PRESKEW + 1: read_data = preskew_bank[1];
      ADDR_PRESKEW + 2: read_data = preskew_bank[2];
      ADDR_ALIGN:       read_data = spread_align(align_bank[0]);
      ADDR_ALIGN + 1:   read_data = spread_align(align_bank[1]);
      ADDR_ALIGN + 2:   read_data = spread_align(align_bank[2]);
      ADDR_DESKEW:      read_data = deskew_bank[0];
      ADDR_DESKEW + 1:  read_data = deskew_bank[1];
      ADDR_DESKEW + 2:  read_data = deskew_bank[2];
      default:          read_data = 32'd0;
    endcase
  end

  // 3-bit ALIGN fields sit in 4-bit slots, top bit zero
  function automatic logic [31:0] spread_align(input logic [23:0] packed_value);
    logic [31:0] spread;
    spread = 32'd0;
    for (int lane = 0; lane < 8; lane++) begin
      spread[4*lane +: 3] = packed_value[3*lane +: 3];
    end
    return spread;
  endfunction

endmodule
