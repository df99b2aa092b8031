# ----------------------------------------------------------------------------
# d2d_extender_eco.toml : extender top with the ECO partition, 1,060 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_extender.limits.toml", "signoff/common/d2d_extender.toml"]
design  = "designs/d2d_extender_eco.json"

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

# The ECO partition's abstract, timing views and layout. Its abstract has
# the base's size, pins and obstructions, so the extender's routed layout
# is the base's; only its GDS is streamed again, with the ECO partition
# merged. The levels check reads the ECO partition's own whole run of the
# same grade.
[[macro]]
name   = "d2d_lane_group"
lef    = "build/d2d_lane_group_eco/views/d2d_lane_group.lef"
lib    = { slow = "build/d2d_lane_group_eco/views/d2d_lane_group_slow.lib", typical = "build/d2d_lane_group_eco/views/d2d_lane_group_typical.lib", fast = "build/d2d_lane_group_eco/views/d2d_lane_group_fast.lib" }
gds    = "build/d2d_lane_group_eco/d2d_lane_group.gds"
report = "build/signoff/d2d_lane_group_eco/report.json"

[files]
synth = "build/d2d_extender/synth.v"
def   = "build/d2d_extender/final.def"
gds   = "build/d2d_extender_eco/d2d_extender.gds"
