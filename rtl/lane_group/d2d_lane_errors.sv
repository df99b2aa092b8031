// ----------------------------------------------------------------------------
// d2d_lane_errors.sv : error flags, mask, interrupt and event ports
// ----------------------------------------------------------------------------
module d2d_lane_errors (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  corrected,
  input  logic [3:0]  uncorrected,
  input  logic        slip,
  input  logic        framing,
  input  logic [3:0]  dropped_words,
  input  logic        flags_clear,
  input  logic        mask_write,
  input  logic [10:0] write_data,
  output logic [10:0] flags,
  output logic [10:0] mask,
  output logic [3:0]  err_corrected,
  output logic [3:0]  err_uncorrected,
  output logic        err_slip,
  output logic        err_framing,
  output logic [2:0]  err_dropped,
  output logic        err_irq
);

  logic [2:0]  dropped_count;
  logic [10:0] events;
  logic [10:0] cleared;
  logic        mask_enable;
  logic        mask_clk;

  // dropped word count
  always_comb begin
    dropped_count = 3'd0;
    for (int column = 0; column < 4; column++) begin
      dropped_count = dropped_count + {2'd0, dropped_words[column]};
    end
  end

  // event port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected   <= 4'd0;
      err_uncorrected <= 4'd0;
      err_slip        <= 1'b0;
      err_framing     <= 1'b0;
      err_dropped     <= 3'd0;
    end else begin
      err_corrected   <= corrected;
      err_uncorrected <= uncorrected;
      err_slip        <= slip;
      err_framing     <= framing;
      err_dropped     <= dropped_count;
    end
  end

  // ERR_FLAGS
  assign events  = {|dropped_words, framing, slip, uncorrected, corrected};
  assign cleared = flags & ~(write_data & {11{flags_clear}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 11'd0;
    end else begin
      flags <= cleared | events;
    end
  end

  // ERR_MASK
  assign mask_enable = mask_write | !rst_n;

  d2d_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      mask <= 11'd0;
    end else begin
      mask <= write_data;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_irq <= 1'b0;
    end else begin
      err_irq <= |(flags & mask);
    end
  end

endmodule
