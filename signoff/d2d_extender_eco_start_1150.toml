# ----------------------------------------------------------------------------
# d2d_extender_eco_start_1150.toml : start-count revision with the ECO partition, 1,150 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_extender_1150.limits.toml", "signoff/common/d2d_extender.toml",
           "signoff/common/d2d_extender_start.toml"]
design  = "designs/d2d_extender_eco_start_1150.json"
# The design and bench files are the patched copies under build, written by
# make start-src and make eco-start-src.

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

# The routed top of the start-count revision serves both partition
# revisions; only its GDS differs, with the matching partition merged.
[[macro]]
name   = "d2d_lane_group"
lef    = "build/d2d_lane_group_eco/views/d2d_lane_group.lef"
lib    = { slow = "build/d2d_lane_group_eco/views/d2d_lane_group_slow.lib", typical = "build/d2d_lane_group_eco/views/d2d_lane_group_typical.lib", fast = "build/d2d_lane_group_eco/views/d2d_lane_group_fast.lib" }
gds    = "build/d2d_lane_group_eco/d2d_lane_group.gds"
report = "build/signoff/d2d_lane_group_eco_1150/report.json"

[files]
synth = "build/d2d_extender_start/synth.v"
def   = "build/d2d_extender_start/final.def"
gds   = "build/d2d_extender_eco_start/d2d_extender.gds"
