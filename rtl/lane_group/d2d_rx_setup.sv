// ----------------------------------------------------------------------------
// d2d_rx_setup.sv : receive reset, enable and settings capture
// ----------------------------------------------------------------------------
module d2d_rx_setup (
  input  logic        clk,
  input  logic        rst_n_async,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        retrain_toggle,
  input  logic        open_toggle,
  output logic        alive,
  output logic        domain_rst_n,
  output logic        retrain,
  output logic        release_opened,
  output logic        retrain_ack
);

  logic       sync_rst_n;
  logic       reset_stage;
  logic       enable_sync;
  logic       running;
  logic       retrain_sync;
  logic       retrain_seen;
  logic       open_sync;
  logic       open_seen;
  logic [2:0] ack_delay;

  // reset synchronizer and two plain stages
  d2d_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .scan_en     (scan_en),
    .rst_n_out   (sync_rst_n)
  );

  always_ff @(posedge clk) begin
    reset_stage <= sync_rst_n;
    alive       <= reset_stage;
  end

  // lane-group enable
  d2d_sync u_enable_sync (
    .clk   (clk),
    .rst_n (alive),
    .d     (enable),
    .q     (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (!alive) begin
      running <= 1'b0;
    end else begin
      running <= enable_sync;
    end
  end

  // The settings are read straight from the core's copy, which holds them
  // from before the enable rises until after the domain is back in reset.
  assign domain_rst_n = alive & running;

  // retrain request and release opening
  d2d_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (alive),
    .d     ({open_toggle, retrain_toggle}),
    .q     ({open_sync, retrain_sync})
  );

  always_ff @(posedge clk) begin
    if (!domain_rst_n) begin
      retrain_seen <= 1'b0;
      open_seen    <= 1'b0;
    end else begin
      retrain_seen <= retrain_sync;
      open_seen    <= open_sync;
    end
  end

  assign retrain        = retrain_sync ^ retrain_seen;
  assign release_opened = open_sync ^ open_seen;

  // The acknowledge trails the clear by three cycles, so the written-entry
  // flag has fallen before the core stops masking its status.
  always_ff @(posedge clk) begin
    if (!domain_rst_n) begin
      ack_delay   <= 3'b000;
      retrain_ack <= 1'b0;
    end else begin
      ack_delay   <= {ack_delay[1:0], retrain_seen};
      retrain_ack <= ack_delay[2];
    end
  end

endmodule
