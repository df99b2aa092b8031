# ----------------------------------------------------------------------------
# common/d2d_lane_group_eco.toml : layout of the partition's ECO revision
# ----------------------------------------------------------------------------

# The base's routed layout, changed by flow/d2d_lane_group/eco.tcl, against
# a synthesis of the patched RTL.

[files]
synth = "build/d2d_lane_group_eco/synth.v"
def   = "build/d2d_lane_group_eco/final.def"
gds   = "build/d2d_lane_group_eco/d2d_lane_group.gds"

# New cells stand in the room of the fill and are not listed. Four spare
# flops, already on core_clk leaves and in the core chains, take the names
# of ERR_FLAGS bits 11 to 14; the tie cells that held their inputs and the
# used spare gates' inputs are removed.
[frozen]
start  = "build/d2d_lane_group/final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_SDFHx1_64", "spare_SDFHx1_65", "spare_SDFHx1_66", "spare_SDFHx1_67",
          "spare_SDFHx1_64_1930", "spare_SDFHx1_65_1931", "spare_SDFHx1_66_1934", "spare_SDFHx1_67_1932",
          "u_lane_errors.flags[11]$_SDFF_PP0_", "u_lane_errors.flags[12]$_SDFF_PP0_",
          "u_lane_errors.flags[13]$_SDFF_PP0_", "u_lane_errors.flags[14]$_SDFF_PP0_"]
reason = "spare flops renamed to the new flag registers, and the tie cells freed by the spares in use removed"
