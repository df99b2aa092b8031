# ----------------------------------------------------------------------------
# eco_abstract.tcl : LEF abstract of the ECO revision
# ----------------------------------------------------------------------------

# Drawn as the base abstract, so that the extender's layout stays valid
# for it: shapes near the edge as drawn, every layer in use blocked over
# the rest.
source flow/d2d_lane_group/setup.tcl
set eco_dir $env(FLOW_BUILD)/d2d_lane_group_eco
read_db $eco_dir/6_final.odb
write_abstract_lef -bloat_occupied_layers $eco_dir/views/d2d_lane_group.unordered.lef
