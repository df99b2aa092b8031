# ----------------------------------------------------------------------------
# d2d_extender_start.toml : extender top, start-count revision, base partition, 1,060 MHz
# ----------------------------------------------------------------------------
include = ["signoff/d2d_extender.limits.toml", "signoff/common/d2d_extender.toml",
           "signoff/common/d2d_extender_start.toml"]
design  = "designs/d2d_extender_start.json"
# The design and bench files are the patched copies under build, written by
# make start-src and make eco-start-src.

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

# The routed top of the start-count revision serves both partition
# revisions; only its GDS differs, with the matching partition merged.
[[macro]]
name   = "d2d_lane_group"
lef    = "build/d2d_lane_group/views/d2d_lane_group.lef"
lib    = { slow = "build/d2d_lane_group/views/d2d_lane_group_slow.lib", typical = "build/d2d_lane_group/views/d2d_lane_group_typical.lib", fast = "build/d2d_lane_group/views/d2d_lane_group_fast.lib" }
gds    = "build/d2d_lane_group/d2d_lane_group.gds"
report = "build/signoff/d2d_lane_group/report.json"

[files]
synth = "build/d2d_extender_start/synth.v"
def   = "build/d2d_extender_start/final.def"
gds   = "build/d2d_extender_start/d2d_extender.gds"
