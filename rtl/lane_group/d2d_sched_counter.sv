// ----------------------------------------------------------------------------
// d2d_sched_counter.sv : lane-group schedule counter
// ----------------------------------------------------------------------------
module d2d_sched_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sched_sync,
  input  logic [7:0] sched_time,
  output logic [7:0] count
);

  // The sync reaches this counter four edges after the spine port samples
  // it (top port register, west-end stage, relay, own port register), so
  // the load is advanced by four to match the top's counter.
  localparam logic [7:0] SYNC_ADVANCE = 8'd4;

  logic       sync_q;
  logic [7:0] time_q;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= sched_sync;
    end
  end

  always_ff @(posedge clk) begin
    time_q <= sched_time;
  end

  // schedule count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
    end else if (sync_q) begin
      count <= time_q + SYNC_ADVANCE;
    end else begin
      count <= count + 8'd1;
    end
  end

endmodule
