// ----------------------------------------------------------------------------
// d2d_rx_deskew_lane.sv : receive deskew pipeline per lane
// ----------------------------------------------------------------------------
module d2d_rx_deskew_lane #(
  parameter int DEPTH = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] aligned,
  input  logic [3:0] delay,
  output logic [1:0] control_next,
  output logic [7:0] deskewed,
  output logic       frame_hit
);

  logic [DEPTH-2:0][7:0] shift;
  logic [DEPTH-1:0][7:0] taps;
  logic [7:0]            selected;
  logic                  deskewed_zero;

  // delay line
  always_ff @(posedge clk) begin
    shift <= {shift[DEPTH-3:0], aligned};
  end

  assign taps = {shift, aligned};

  always_comb begin
    selected = 8'h00;
    for (int index = 0; index < DEPTH; index++) begin
      selected = selected | (taps[index] & {8{delay == 4'(index)}});
    end
  end

  // bits 0 and 1 carry codeword 0, decoded ahead of the R3 register
  assign control_next = selected[1:0];

  // deskewed byte
  always_ff @(posedge clk) begin
    deskewed <= selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskewed_zero <= 1'b0;
    end else begin
      deskewed_zero <= (deskewed == 8'h00);
    end
  end

  assign frame_hit = (deskewed == 8'hFF) & deskewed_zero;

endmodule
