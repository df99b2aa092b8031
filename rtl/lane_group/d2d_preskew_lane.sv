// ----------------------------------------------------------------------------
// d2d_preskew_lane.sv : programmable transmit delay of one lane
// ----------------------------------------------------------------------------
module d2d_preskew_lane #(
  parameter int DESKEW_DEPTH = 8
) (
  input  logic       clk,
  input  logic [3:0] setting,
  input  logic [7:0] lane_in,
  output logic [7:0] lane_out
);

  localparam int SELECT_WIDTH = $clog2(DESKEW_DEPTH);
  localparam logic [3:0] LAST_TAP = 4'(DESKEW_DEPTH - 1);

  logic [SELECT_WIDTH-1:0] select;
  logic [7:0]              delayed [1:DESKEW_DEPTH-1];
  logic [7:0]              tap;

  // clamped select
  always_ff @(posedge clk) begin
    if (setting > LAST_TAP) begin
      select <= LAST_TAP[SELECT_WIDTH-1:0];
    end else begin
      select <= setting[SELECT_WIDTH-1:0];
    end
  end

  // delay line
  always_ff @(posedge clk) begin
    delayed[1] <= lane_in;
    for (int stage = 2; stage < DESKEW_DEPTH; stage++) begin
      delayed[stage] <= delayed[stage-1];
    end
  end

  // tap select
  always_comb begin
    tap = lane_in;
    for (int stage = 1; stage < DESKEW_DEPTH; stage++) begin
      if (select == SELECT_WIDTH'(stage)) begin
        tap = delayed[stage];
      end
    end
  end

  // phy_tx port register
  always_ff @(posedge clk) begin
    lane_out <= tap;
  end

endmodule
