// ----------------------------------------------------------------------------
// d2d_core_reset.sv : core reset synchronizer and west-end stage
// ----------------------------------------------------------------------------
module d2d_core_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic rst_stage1_n,
  output logic rst_n
);

  logic sync_rst_n;

  d2d_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .scan_en     (scan_en),
    .rst_n_out   (sync_rst_n)
  );

  // Stage 1 feeds the partition relays. The local copy is the second stage,
  // level with the relays, so the top and the partitions leave reset in the
  // same cycle.
  always_ff @(posedge clk) begin
    rst_stage1_n <= sync_rst_n;
  end

  always_ff @(posedge clk) begin
    rst_n <= rst_stage1_n;
  end

endmodule
