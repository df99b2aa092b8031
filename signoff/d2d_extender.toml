# ----------------------------------------------------------------------------
# d2d_extender.toml : sign-off configuration of the extender top, 1,060 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_extender.limits.toml", "signoff/common/d2d_extender.toml"]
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
# Partition and files
# ============================================================================

# The routed partition's abstract, timing views and layout, and its own
# whole run of the same grade for the levels check.
[[macro]]
name   = "d2d_lane_group"
lef    = "build/d2d_lane_group/views/d2d_lane_group.lef"
lib    = { slow = "build/d2d_lane_group/views/d2d_lane_group_slow.lib", typical = "build/d2d_lane_group/views/d2d_lane_group_typical.lib", fast = "build/d2d_lane_group/views/d2d_lane_group_fast.lib" }
gds    = "build/d2d_lane_group/d2d_lane_group.gds"
report = "build/signoff/d2d_lane_group/report.json"

[files]
synth = "build/d2d_extender/synth.v"
def   = "build/d2d_extender/final.def"
gds   = "build/d2d_extender/d2d_extender.gds"
