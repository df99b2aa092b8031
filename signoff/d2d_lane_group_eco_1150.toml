# ----------------------------------------------------------------------------
# d2d_lane_group_eco_1150.toml : sign-off configuration of the ECO partition, 1,150 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_lane_group_1150.limits.toml", "signoff/common/d2d_lane_group.toml",
           "signoff/common/d2d_lane_group_eco.toml"]
design  = "designs/d2d_lane_group_eco_1150.json"
# The design and bench files are the patched copies under build/eco/src,
# written by make eco-src. Mutants and coverage keep the defaults of the
# base partition, which sets neither.

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/d2d_lane_group_1150.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_lane_group_1150.shift.sdc"]
