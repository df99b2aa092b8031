// ----------------------------------------------------------------------------
// d2d_reset_sync.sv : asynchronous-assert reset synchronizer
// ----------------------------------------------------------------------------
module d2d_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_en,
  output logic rst_n_out
);

  logic meta;
  logic sync_q;

  // These two flops are the only ones with an asynchronous reset, and they
  // stay off the scan chains.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta   <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta   <= 1'b1;
      sync_q <= meta;
    end
  end

  // held released in shift mode
  assign rst_n_out = sync_q | scan_en;

endmodule
