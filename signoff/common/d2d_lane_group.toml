# ----------------------------------------------------------------------------
# common/d2d_lane_group.toml : partition settings of every grade and revision
# ----------------------------------------------------------------------------
# Included by the sign-off configuration of each speed grade and revision of
# the partition, which add the locked limits, the design file, the modes
# and the layout's files.

# ============================================================================
# Macros and scan
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ============================================================================
# Clock-domain crossings
# ============================================================================
# The receive clock is mesochronous to the core clock with a drifting
# phase, so every path between the two passes one of the schemes below.

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_path.u_buffer.gray", "u_rx_path.u_buffer.written", "u_rx_path.u_monitor.open_toggle",
          "u_rx_path.u_monitor.retrain_toggle", "u_rx_path.u_setup.retrain_ack",
          "u_rx_path.u_timestamp.echo_toggle", "u_rx_path.u_timestamp.framing_toggle",
          "u_rx_path.u_timestamp.marker_toggle", "u_rx_path.u_timestamp.peer_trained",
          "u_rx_path.u_timestamp.peer_training", "u_rx_path.u_train.trained"]
reason = "Gray-coded write timestamp, event toggles and status levels, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.rx_enable"]
to     = ["u_rx_path.u_setup.u_enable_sync.meta"]
reason = "lane-group enable, a level through a two-flop synchronizer into the receive domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.rx_align_override", "u_ring_node.rx_deskew_override", "u_ring_node.rx_align",
          "u_ring_node.rx_deskew"]
reason = "receive copy of the overrides and lane settings, read by the receive domain only while it runs; it loads only after its enable has been clear for eight cycles, counted from the clear or from a core reset alike, when that domain is back in reset"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_path.u_timestamp.marker_time", "u_rx_path.u_timestamp.marker_locked",
          "u_rx_path.u_timestamp.marker_request", "u_rx_path.u_timestamp.echo_time"]
to     = ["u_rx_path.u_monitor.echo_ts", "u_rx_path.u_monitor.peer_locked",
          "u_rx_path.u_monitor.peer_request", "u_rx_path.u_monitor.echo_time_q"]
reason = "marker and echo fields, held in the receive domain and taken on the synchronized marker or echo toggle"

[[crossing]]
scheme = "reset"
from   = ["phy_rx_rst_n"]
to     = ["u_rx_path.u_setup.u_reset_sync.meta", "u_rx_path.u_setup.u_reset_sync.sync_q"]
reason = "asynchronous receive reset, taken only by the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_rx_path.u_setup.alive"]
reason = "synchronous receive-domain reset, which clears the synchronizers that take core signals"

# ============================================================================
# Partition port budgets
# ============================================================================
# Derived from the extender's budgets in the specification, section on port
# budgets: the partition's tile and PHY pins are the extender's ports behind
# one port buffer and the channel wire.

[[timing.port]]
name      = "tile_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "phy_tx_data*"
modes     = ["func"]
output_ns = [0.0, 0.375]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "phy_rx_data*"
modes     = ["func"]
input_ns  = [0.0, 0.340]
against   = "pin"
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.600]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0
