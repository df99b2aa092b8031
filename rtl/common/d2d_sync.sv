// ----------------------------------------------------------------------------
// d2d_sync.sv : two-flop synchronizer wrapper
// ----------------------------------------------------------------------------
module d2d_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // The first stage has no reset, so nothing but the flop sits between the
  // asynchronous input and the first stage, and it feeds only the second.
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= meta;
    end
  end

endmodule
