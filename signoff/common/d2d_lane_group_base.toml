# ----------------------------------------------------------------------------
# common/d2d_lane_group_base.toml : layout of the partition's base revision
# ----------------------------------------------------------------------------

[files]
synth = "build/d2d_lane_group/synth.v"
def   = "build/d2d_lane_group/final.def"
gds   = "build/d2d_lane_group/d2d_lane_group.gds"
