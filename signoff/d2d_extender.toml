# ----------------------------------------------------------------------------
# d2d_extender.toml : sign-off configuration of the extender top
# ----------------------------------------------------------------------------
include = "signoff/d2d_extender.limits.toml"
design  = "design.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/d2d_extender.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_extender.shift.sdc"]

# ============================================================================
# Macros and files
# ============================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "d2d_lane_group"
lef  = "build/d2d_lane_group/d2d_lane_group.lef"

[files]
synth = "build/d2d_extender/synth.v"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ============================================================================
# Port budgets beyond the locked ones
# ============================================================================

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0
