// ----------------------------------------------------------------------------
// d2d_err_counter.sv : 16-bit saturating event counter
// ----------------------------------------------------------------------------
module d2d_err_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  input  logic        clear,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {14'd0, increment};

  // A clear in the same cycle as an event restarts from that event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {13'd0, increment};
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
