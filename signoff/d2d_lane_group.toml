# ----------------------------------------------------------------------------
# d2d_lane_group.toml : sign-off configuration of the lane-group partition, 1,060 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_lane_group.limits.toml", "signoff/common/d2d_lane_group.toml",
           "signoff/common/d2d_lane_group_base.toml"]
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
