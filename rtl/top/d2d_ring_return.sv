// ----------------------------------------------------------------------------
// d2d_ring_return.sv : register ring return stage
// ----------------------------------------------------------------------------
module d2d_ring_return (
  input  logic        clk,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data
);

  // No reset, to keep the channel wires flop to flop. The stage empties
  // within one cycle of reset because partition 7 drives an invalid packet
  // while in reset, and the decoder only listens while a packet is out.
  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_write <= ring_in_write;
    ring_out_done  <= ring_in_done;
    ring_out_hop   <= ring_in_hop;
    ring_out_addr  <= ring_in_addr;
    ring_out_data  <= ring_in_data;
  end

endmodule
