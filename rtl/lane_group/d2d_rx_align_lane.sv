// ----------------------------------------------------------------------------
// d2d_rx_align_lane.sv : receive port register and word aligner per lane
// ----------------------------------------------------------------------------
module d2d_rx_align_lane (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] phy_byte,
  input  logic       override,
  input  logic [2:0] override_offset,
  input  logic       restart,
  output logic [7:0] aligned,
  output logic       found,
  output logic       frame_hit
);

  logic [7:0]  port_byte;
  logic [7:0]  previous;
  logic [7:0]  earlier;
  logic [22:0] history;
  logic [15:0] window;
  logic [7:0]  hit;
  logic        hit_any;
  logic [2:0]  hit_offset;
  logic        candidate_valid;
  logic [2:0]  candidate_offset;
  logic [4:0]  candidate_age;
  logic        repeat_hit;
  logic        searched;
  logic [2:0]  offset;
  logic [2:0]  select;
  logic        aligned_zero;

  // port register and history
  always_ff @(posedge clk) begin
    port_byte <= phy_byte;
    previous  <= port_byte;
    earlier   <= previous;
  end

  // the top bit of the current byte cannot start a frame edge
  assign history = {port_byte[6:0], previous, earlier};
  assign window  = {port_byte, previous};

  // frame edge: 00 then FF at one offset
  for (genvar k = 0; k < 8; k++) begin : g_hit
    assign hit[k] = (history[k+8 +: 8] == 8'hFF) & (history[k +: 8] == 8'h00);
  end

  assign hit_any = |hit;

  always_comb begin
    hit_offset = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (hit[k]) begin
        hit_offset = 3'(k);
      end
    end
  end

  // offset search: one offset must hit on two frames 32 cycles apart
  assign repeat_hit = candidate_valid & (candidate_age == 5'd31) & (hit_offset == candidate_offset);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      candidate_valid  <= 1'b0;
      candidate_offset <= 3'd0;
      candidate_age    <= 5'd0;
      searched         <= 1'b0;
      offset           <= 3'd0;
    end else if (!searched) begin
      if (hit_any) begin
        candidate_valid  <= 1'b1;
        candidate_offset <= hit_offset;
        candidate_age    <= 5'd0;
        searched         <= repeat_hit;
        offset           <= hit_offset;
      end else begin
        candidate_valid <= candidate_valid & (candidate_age != 5'd31);
        candidate_age   <= candidate_age + 5'd1;
      end
    end
  end

  assign found = searched | override;

  // aligned byte
  assign select = override ? override_offset : offset;

  always_ff @(posedge clk) begin
    aligned <= window[{1'b0, select} +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_zero <= 1'b0;
    end else begin
      aligned_zero <= (aligned == 8'h00);
    end
  end

  assign frame_hit = (aligned == 8'hFF) & aligned_zero;

endmodule
