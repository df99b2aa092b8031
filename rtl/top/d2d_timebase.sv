// ----------------------------------------------------------------------------
// d2d_timebase.sv : spine sync stages, schedule and epoch counters
// ----------------------------------------------------------------------------
module d2d_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spine_sync,
  input  logic [7:0]  spine_timebase,
  input  logic        start_armed,
  output logic        sync_stage1,
  output logic [7:0]  time_stage1,
  output logic        bringup_start,
  output logic [23:0] epoch
);

  // Schedule counter rule, shared with every lane group.
  // The sync crosses three registers from the spine port to a partition's
  // sched_sync pin (port register, west-end stage, relay). The lane group
  // registers sched_sync and sched_time at its own port and loads
  // sched_time + 4 in the next cycle, so every schedule counter holds
  // spine_timebase + 4 in the fifth cycle after the one in which spine_sync
  // was high at the port. The epoch below is cleared in that same cycle.

  logic       sync_port;
  logic [7:0] time_port;
  logic       sync_relay;
  logic       sync_load;

  // spine port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_port <= 1'b0;
    end else begin
      sync_port <= spine_sync;
    end
  end

  always_ff @(posedge clk) begin
    time_port <= spine_timebase;
  end

  // west-end stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
    end else begin
      sync_stage1 <= sync_port;
    end
  end

  always_ff @(posedge clk) begin
    time_stage1 <= time_port;
  end

  // Local copies of the relay and of the partition port register, so that
  // the epoch clears in the cycle in which the partitions' counters load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_relay <= 1'b0;
      sync_load  <= 1'b0;
    end else begin
      sync_relay <= sync_stage1;
      sync_load  <= sync_relay;
    end
  end

  // epoch counter
  assign bringup_start = sync_load & start_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 24'd0;
    end else if (bringup_start) begin
      epoch <= 24'd0;
    end else begin
      epoch <= epoch + 24'd1;
    end
  end

endmodule
