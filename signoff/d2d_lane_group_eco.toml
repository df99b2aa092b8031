# ----------------------------------------------------------------------------
# d2d_lane_group_eco.toml : sign-off configuration of the ECO partition
# ----------------------------------------------------------------------------
include = "signoff/d2d_lane_group.limits.toml"
design  = "designs/d2d_lane_group_eco.json"

# ============================================================================
# Function
# ============================================================================
# The design and bench files are the patched copies under build/eco/src,
# written by make eco-src. Mutants and coverage keep the defaults of the
# base partition, which sets neither.

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/d2d_lane_group.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_lane_group.shift.sdc"]

# ============================================================================
# Layout of the ECO revision
# ============================================================================
# The base's routed layout, changed by flow/d2d_lane_group/eco.tcl, against
# a synthesis of the patched RTL.

[files]
synth = "build/d2d_lane_group_eco/synth.v"
def   = "build/d2d_lane_group_eco/final.def"
gds   = "build/d2d_lane_group_eco/d2d_lane_group.gds"

# New cells stand in the room of the fill and are not listed. Four spare
# flops, already on core_clk leaves and in the core chains, take the names
# of ERR_FLAGS bits 11 to 14; the tie cells that held their inputs and the
# used spare gates' inputs are removed.
[frozen]
start  = "build/d2d_lane_group/final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_SDFHx1_64", "spare_SDFHx1_65", "spare_SDFHx1_66", "spare_SDFHx1_69",
          "spare_SDFHx1_64_2131", "spare_SDFHx1_65_2132", "spare_SDFHx1_66_2135", "spare_SDFHx1_69_2134",
          "spare_tie_50",
          "u_lane_errors.flags[11]$_SDFF_PP0_", "u_lane_errors.flags[12]$_SDFF_PP0_",
          "u_lane_errors.flags[13]$_SDFF_PP0_", "u_lane_errors.flags[14]$_SDFF_PP0_"]
reason = "spare flops renamed to the new flag registers, and the tie cells freed by the spares in use removed"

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
from   = ["u_ring_node.ctrl"]
to     = ["u_rx_path.u_setup.u_enable_sync.meta"]
reason = "lane-group enable, a level through a two-flop synchronizer into the receive domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ctrl", "u_ring_node.g_bank[*].align_value", "u_ring_node.g_bank[*].deskew_value"]
to     = ["u_rx_path.u_setup.align_override_q", "u_rx_path.u_setup.deskew_override_q",
          "u_rx_path.u_setup.align_q", "u_rx_path.u_setup.deskew_q"]
reason = "overrides and lane settings, held in the core and taken once on the first cycle of the synchronized enable"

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
