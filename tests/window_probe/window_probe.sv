// ----------------------------------------------------------------------------
// window_probe.sv : peer-training window at each release opening
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module window_probe;

  longint since [8];
  longint least;
  int     openings;
  int     misses;
  int     limit;

  initial begin
    if (!$value$plusargs("window_limit=%d", limit))
      limit = 9;
    least    = 64'h7FFF_FFFF;
    openings = 0;
    misses   = 0;
    foreach (since[g])
      since[g] = 1_000_000;
  end

  // The end of a common training has flag 1 at the opening. A new training
  // of the neighbour carries flag 0 and is not judged here.
`define WINDOW_PROBE(G)                                                                   \
  always @(posedge d2d_extender_tb.dut.u_lane_group_``G.u_rx_path.u_timestamp.clk) begin  \
    if (d2d_extender_tb.dut.u_lane_group_``G.u_rx_path.u_timestamp.good_status)           \
      since[G] <= 0;                                                                      \
    else                                                                                  \
      since[G] <= since[G] + 1;                                                           \
    if (d2d_extender_tb.dut.u_lane_group_``G.u_rx_path.u_timestamp.release_opened          \
        && d2d_extender_tb.dut.u_lane_group_``G.u_rx_path.u_timestamp.rst_n                \
        && d2d_extender_tb.dut.u_lane_group_``G.u_rx_path.u_timestamp.peer_trained) begin  \
      openings++;                                                                         \
      if (since[G] < least)                                                               \
        least = since[G];                                                                 \
      if (since[G] <= limit) begin                                                        \
        misses++;                                                                         \
        $display("PROBE MISS group %0d at %0t: opening %0d cycles after a status flit",   \
                 G, $time, since[G]);                                                     \
      end                                                                                 \
    end                                                                                   \
  end

  `WINDOW_PROBE(0)
  `WINDOW_PROBE(1)
  `WINDOW_PROBE(2)
  `WINDOW_PROBE(3)
  `WINDOW_PROBE(4)
  `WINDOW_PROBE(5)
  `WINDOW_PROBE(6)
  `WINDOW_PROBE(7)

  final
    $display("PROBE openings %0d least %0d misses %0d limit %0d", openings, least, misses, limit);

endmodule

bind d2d_extender_tb window_probe u_window_probe ();
