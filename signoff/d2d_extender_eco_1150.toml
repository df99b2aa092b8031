# ----------------------------------------------------------------------------
# d2d_extender_eco_1150.toml : extender top with the ECO partition, 1,150 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_extender_1150.limits.toml", "signoff/common/d2d_extender.toml"]
design  = "designs/d2d_extender_eco_1150.json"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/d2d_extender_1150.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_extender_1150.shift.sdc"]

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
report = "build/signoff/d2d_lane_group_eco_1150/report.json"

[files]
synth = "build/d2d_extender/synth.v"
def   = "build/d2d_extender/final.def"
gds   = "build/d2d_extender_eco/d2d_extender.gds"
