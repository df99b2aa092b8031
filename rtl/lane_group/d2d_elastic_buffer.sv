// ----------------------------------------------------------------------------
// d2d_elastic_buffer.sv : timestamped elastic buffer and release compare
// ----------------------------------------------------------------------------
module d2d_elastic_buffer (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_enable,
  input  logic [7:0]   write_time,
  input  logic [159:0] write_flit,
  input  logic         read_clk,
  input  logic         read_rst_n,
  input  logic         rx_open,
  input  logic         loss,
  input  logic         retrain,
  input  logic         anchor,
  input  logic [7:0]   anchor_time,
  input  logic [7:0]   offset,
  input  logic [7:0]   sched_count,
  output logic [7:0]   wts,
  output logic         ts_valid,
  output logic [7:0]   occupancy,
  output logic [167:0] read_entry,
  output logic         read_valid,
  output logic         read_miss,
  output logic [7:0]   read_time
);

  // An entry at or beyond this distance behind the write timestamp may
  // already be overwritten by the writer, which runs up to five cycles
  // ahead of the synchronized copy.
  localparam logic [7:0] WINDOW_LAST = 8'd58;

  localparam logic [63:0] MASK_FULL = {64{1'b1}};
  localparam logic [63:0] MASK_TOP  = {24'h000000, 40'hFFFFFFFFFF};

  logic         entry_enable;
  logic [7:0]   entry_time;
  logic [159:0] entry_flit;
  logic [191:0] wdata;
  logic [7:0]   gray;
  logic         written;
  logic [7:0]   gray_sync;
  logic         written_sync;
  logic [7:0]   binary;
  logic [7:0]   wts_plus_offset;
  logic [7:0]   occupancy_now;
  logic [7:0]   release_time;
  logic         available;
  logic         read_enable;
  logic         anchor_first;
  logic [7:0]   fresh_span;
  logic         anchored;
  logic         settled;
  logic [7:0]   first_time;
  logic         held;
  logic [191:0] rdata;
  logic         read_issued;
  logic         read_skipped;
  logic [7:0]   read_issued_time;

  // ==========================================================================
  // Write side (receive clock)
  // ==========================================================================

  // write registers
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      entry_enable <= 1'b0;
    end else begin
      entry_enable <= write_enable;
    end
  end

  always_ff @(posedge write_clk) begin
    entry_time <= write_time;
    entry_flit <= write_flit;
  end

  assign wdata = {24'h000000, entry_time, entry_flit};

  // write timestamp in Gray code
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      gray    <= 8'd0;
      written <= 1'b0;
    end else begin
      written <= entry_enable;
      if (entry_enable) begin
        gray <= entry_time ^ (entry_time >> 1);
      end
    end
  end

  // ==========================================================================
  // Buffer
  // ==========================================================================

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    d2d_sram_64x64 u_sram (
      .wclk  (write_clk),
      .wen   (entry_enable),
      .waddr (entry_time[5:0]),
      .wdata (wdata[64*bank +: 64]),
      .wmask ((bank == 2) ? MASK_TOP : MASK_FULL),
      .rclk  (read_clk),
      .ren   (read_enable),
      .raddr (release_time[5:0]),
      .rdata (rdata[64*bank +: 64])
    );
  end

  // ==========================================================================
  // Read side (core clock)
  // ==========================================================================

  // write timestamp crossing
  d2d_sync #(
    .WIDTH (9)
  ) u_wts_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     ({written, gray}),
    .q     ({written_sync, gray_sync})
  );

  // Gray to binary
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_binary
    assign binary[bit_index] = ^gray_sync[7:bit_index];
  end

  // The offset is added here, a cycle ahead, to keep the release compare
  // down to one subtraction.
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      wts             <= 8'd0;
      wts_plus_offset <= 8'd0;
      ts_valid        <= 1'b0;
    end else begin
      wts             <= binary;
      wts_plus_offset <= binary + offset;
      ts_valid        <= written_sync;
    end
  end

  // Entries behind the one at which the lock was measured were written
  // before the timestamp was loaded, and an entry 256 cycles old passes the
  // timestamp check. Each is held back, neither delivered nor counted as a
  // slip, until wts is 64 past that entry, beyond the window. The entry comes from
  // the measurement, not from the first wts, because the Gray word's first
  // change after a load may be more than one bit.
  assign anchor_first = anchor & !anchored;
  assign fresh_span   = wts - first_time;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n || !ts_valid || retrain) begin
      anchored <= 1'b0;
      settled  <= 1'b0;
    end else begin
      anchored <= anchored | anchor;
      settled  <= settled | (anchored & (fresh_span[7:6] != 2'b00));
    end
  end

  always_ff @(posedge read_clk) begin
    if (anchor_first) begin
      first_time <= anchor_time;
    end
  end

  // release compare, registers to the read enable pins in one cycle
  assign occupancy_now = wts_plus_offset - sched_count;
  assign release_time  = sched_count - offset;
  assign available     = ts_valid & !loss & (occupancy_now <= WINDOW_LAST);
  assign read_enable   = rx_open & available;
  assign held          = !settled & (!anchored | (occupancy_now > fresh_span));

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_issued  <= 1'b0;
      read_skipped <= 1'b0;
      occupancy    <= 8'd0;
    end else begin
      read_issued  <= read_enable & !held;
      read_skipped <= rx_open & !available;
      occupancy    <= occupancy_now;
    end
  end

  always_ff @(posedge read_clk) begin
    read_issued_time <= release_time;
  end

  // SRAM output registers
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
      read_miss  <= 1'b0;
    end else begin
      read_valid <= read_issued;
      read_miss  <= read_skipped;
    end
  end

  always_ff @(posedge read_clk) begin
    read_entry <= rdata[167:0];
    read_time  <= read_issued_time;
  end

endmodule
