# ----------------------------------------------------------------------------
# d2d_lane_group_1150.toml : sign-off configuration of the lane-group partition, 1,150 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_lane_group_1150.limits.toml", "signoff/common/d2d_lane_group.toml",
           "signoff/common/d2d_lane_group_base.toml"]
design  = "designs/d2d_lane_group_1150.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/d2d_lane_group_1150.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_lane_group_1150.shift.sdc"]
