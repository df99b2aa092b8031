# ----------------------------------------------------------------------------
# d2d_lane_group.toml : sign-off configuration of the lane-group partition
# ----------------------------------------------------------------------------
include = "signoff/d2d_lane_group.limits.toml"
design  = "designs/d2d_lane_group.json"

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
# Macros and files
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[files]
synth = "build/d2d_lane_group/synth.v"
def   = "build/d2d_lane_group/placed.def"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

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
